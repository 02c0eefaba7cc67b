Run 12: release 1.0
===================

Commit 0e44f5d, cloned into an empty folder beside the checkout, with these steps in turn:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``.ci/run`` (``make ci THREADS=8``, empty HOME)
     - 356 s
     - ``ci: 5 passed, 0 failed``
   * - ``make signoff``
     - 1,480 s
     - SIGNOFF PASS, 28 passed; ``signoff: 0 of 8 steps failed``; ``runs/signoff.csv`` rewritten with the same figures
   * - ``make handoff``
     - 2 s
     - every view and check already made by ``make signoff``, and up to date
   * - ``make release`` (``signoff run signoff/rtx_port.toml --release``, then the own checks)
     - 1,284 s
     - SIGNOFF PASS, 29 passed with ``record``; ``release: 0 of 8 steps failed``

The verdict lines of the release run:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    11 of 11 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  corners      11 of 11 items passed, 303 s
    PASS  bench        15 of 15 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  macros       11 of 11 items passed, 381 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  constrained  19 of 19 items passed, 832 s
    PASS  clocks       16 of 16 items passed, 833 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  sdc          21 of 21 items passed, 833 s
    PASS  gatesim      22 of 22 items passed, 931 s
    PASS  drc          3 of 3 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 1034 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS

Every figure equals that of run 11 (setup +44.9 ps, hold +7.3 ps, shift setup +741.9 ps, IR drop 1.57% on VDD and 1.47% on VSS, 122.5 mW, 61,538 placed cells, 0 judged DRC markers), so the README's target table stands for the release. The record check compared 16 figures with ``runs/signoff.csv`` and found each within its bound. The hand-off IR report of the release build read 10.0 mV (1.43%) on VDD and 9.6 mV (1.38%) on VSS.

Not run: the Murphi models (``make model``, outside CI and sign-off), antenna rules (the kit has none), and DRC outside the windows that the sign-off command draws. Nothing stands in ``signoff/pending``.
