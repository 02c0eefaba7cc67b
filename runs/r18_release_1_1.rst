Run 18: release 1.1
===================

Commit 40b28d1, cloned into an empty folder beside the checkout, with these steps in turn:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``.ci/run`` (``make ci THREADS=8``, empty HOME)
     - 513 s
     - ``ci: 5 passed, 0 failed``
   * - ``make signoff``
     - 2,185 s
     - SIGNOFF PASS, 28 passed; ``signoff: 0 of 8 steps failed``; ``runs/signoff.csv`` rewritten with the figures that it already held
   * - ``make handoff``
     - 2 s
     - every view and check already made by ``make signoff``, and up to date
   * - ``make release`` (``signoff run signoff/rtx_port.toml --release``, then the own checks)
     - 1,535 s
     - SIGNOFF PASS, 29 passed with ``record``; ``release: 0 of 8 steps failed``

The verdict lines of the release run:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    11 of 11 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  electrical   13 of 13 items passed, 227 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  corners      11 of 11 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 238 s
    PASS  macros       11 of 11 items passed, 478 s
    PASS  bench        15 of 15 items passed, 660 s
    PASS  coverage     3 of 3 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  sdc          21 of 21 items passed, 711 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  gatesim      22 of 22 items passed, 1087 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  rtl          7 of 7 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1238 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 17's: 55,452 placed cells, 27.2 mW of standard-cell power, setup +25.9 ps at SS, hold +4.9 ps at FF, so the flow repeats exactly at its pinned thread counts. The hand-off views were rebuilt from the new database by ``make signoff``, and their checks passed: the abstract against the DEF, each corner's timing model, written in a session of its own, against the flat block within 2 ps, the parasitics annotation, the flat constraints, the scan trace and its self-test, and the IR report (VDD 10.0 mV, VSS 9.6 mV, against the sign-off command's 11.0 and 10.3 mV).
