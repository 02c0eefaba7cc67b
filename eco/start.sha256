# sha256sum of build/pnr/final.def as make final builds it at the release 1.1 commit 40b28d1 (run 19)
27345ee8a6ea14dfca4a7e7c9b176ffb2b41f6d474a8a2ed2767e6ebce7119e7  build/pnr/final.def
