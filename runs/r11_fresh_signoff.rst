Run 11: make signoff from a fresh clone
======================================

Commit 22d87eb, cloned into an empty folder beside the checkout, ``make signoff`` with the default threads (4 for synthesis and placement, 8 for the stages after placement and for the sign-off command). It took 28 min 28 s: synthesis to GDS in about 5 minutes (clock tree 69 s, global routing 17 s, detailed routing 13 s), the sign-off command in 18 minutes, and the project's own checks and hand-off after it. ``make ci`` (``.ci/run`` with an empty HOME) passed on the same commit in a second clone in 431 s, with all five steps passed.

The sign-off command ran with ``--record`` and rewrote ``runs/signoff.csv``. Its verdict lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  crossings    11 of 11 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  macros       11 of 11 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   13 of 13 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  slack        42 of 42 items passed, 206 s
    PASS  corners      11 of 11 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  bench        15 of 15 items passed, 485 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 709 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  sdc          21 of 21 items passed, 710 s
    PASS  power        4 of 4 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 900 s
    PASS  gatesim      22 of 22 items passed, 938 s
    PASS  ir           2 of 2 items passed, 950 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  routing      6 of 6 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 1091 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS

The own checks ended with ``signoff: 0 of 8 steps failed``: scan shift through all 16 chains and its self-test, known outputs on the RTL and the synthesized netlist and its self-test, the clock-tree check (skew 36.0 ps, worst clock-path slew 63.4 ps at SS, 0 pins over 80 ps) and its self-test, the GDS layer check and its self-test, the cell check (SLVT 1.6%) and its self-test, and the hand-off views with their checks. The hand-off IR report read 10.0 mV (1.43%) on VDD and 9.6 mV (1.38%) on VSS, with the sign-off command's 11.0 and 10.3 mV beside them as the judged figures.

The layout equals run 10's: every figure of the sign-off command and of the clock-tree check is the same, so the flow repeats exactly at its pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup, ``func`` SS
     - +44.9 ps, TNS 0
     - >= 0
   * - Hold, worst corner and mode
     - +7.3 ps (FF)
     - >= 0
   * - Setup and hold, ``shift``
     - +741.9 ps (SS), +7.3 ps (FF)
     - >= 0
   * - Clock skew, port registers from the mean, clock-pin slew at TT
     - 37.1 ps, 19.5 ps, 39.6 ps
     - 50 ps (specification), 30 ps and 60 ps (sign-off command)
   * - Worst clock-path and data slew, SS
     - 63.4 ps, 141.9 ps
     - 80 ps, 160 ps
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.47%
     - 2.5%
   * - Power on the workload, TT
     - 122.5 mW
     -
   * - Placed cells, standard-cell area
     - 61,538, 11,447 um2
     -
   * - Die area
     - 32,530 um2
     - 32,500 to 32,560 um2
   * - DRC markers judged, router violations, overflow
     - 0, 0, 0
     - 0
   * - Mutants caught, all and control
     - 96.7%, 95%
     - 85%, 70%
   * - Line and branch coverage
     - 99.78%, 99.22%
     - 90%

The DRC deck ran on the windows that the sign-off command draws, and marked 33,208 places outside the rules that stock ASAP7 blocks also break, which are not judged. The macros are black boxes in the GDS, DRC and LVS, and every timing figure that touches them is an estimate.
