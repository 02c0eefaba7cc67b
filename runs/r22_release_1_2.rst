Run 22: release 1.2
===================

Commit 5fc39df, cloned into an empty folder beside the checkout, with these steps in turn:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``.ci/run`` (``make ci THREADS=8``, empty HOME)
     - 473 s
     - ``ci: 6 passed, 0 failed``
   * - ``make signoff``
     - 2,279 s
     - SIGNOFF PASS, 29 passed; ``signoff: 0 of 12 steps failed``; ``runs/signoff.csv`` rewritten with the figures that it already held
   * - ``make handoff``
     - 3 s
     - every view and check already made by ``make signoff``, and up to date
   * - ``make release`` (``signoff run signoff/rtx_port.toml --release``, then the own checks)
     - 1,430 s
     - SIGNOFF PASS, 30 passed with ``record``; ``release: 0 of 12 steps failed``

The release 1.1 layout rebuilt in ``build/pnr`` has the digest of run 19 (``27345ee8...``), and the release 1.2 layout in ``build/eco`` that of run 21 (``c55e0e66...``), so the figures are those of run 21. The hand-off views were rebuilt from the ECO database and their checks passed (abstract, Liberty at SS, TT and FF within 2 ps of flat timing, parasitics, constraints, scan description, IR).

The verdict lines of the release run:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  frozen       6 of 6 items passed, 149 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  corners      11 of 11 items passed, 202 s
    PASS  crossings    11 of 11 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  macros       11 of 11 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 477 s
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  exceptions   3 of 3 items passed, 656 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  sdc          21 of 21 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 700 s
    PASS  bench        15 of 15 items passed, 734 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  gatesim      22 of 22 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1166 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The ``frozen`` check of the release run:

::

    PASS  frozen       6 of 6 items passed, 149 s
            note: placement: frozen.except allows 136 changes
            note: clock_tree: frozen.except allows 38 changes

Its items are ``placement``, ``clock_tree``, ``pins``, ``outline`` and ``ports`` against ``build/pnr/final.def``, with 721 cells added, 136 removed, 0 resized, 0 moved and 1,323 nets rerouted. The ``rtl`` check proved 51,816 of 52,038 compare points and rests the other 222 (CRC terms of the burst encoder) on 20,000 random cycles, as its note says. Nothing stands in tb/pending or signoff/pending.
