# release 1.2: make start builds eco-final and eco-gds in a clone at this commit and compares its final DEF
commit 5fc39dfe8964267cfd091b016b5cb499258a3df7
sha256 c55e0e66e308110663b80e32099838c35f82a9d7a6f3577e7f54df1ee94cd931
cells 56060
