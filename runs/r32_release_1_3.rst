Run 32: release 1.3 with the register gates, from a fresh clone
================================================================

Commit ba872ee, cloned into an empty folder beside the checkout, in one pass: ``.ci/run`` with an empty HOME, ``make signoff``, ``make handoff`` and ``make release``. Against d943bad (run 30) it adds the clock gates of the idle registers that load under a condition, 15 gates and five registers behind existing gates, with the replay controller's ``hold_count`` left on the free clock (run 31; Specification, Clock tree). Nothing else changes, so the final DEF is that of run 31's layout B (sha256 77449c4b...).

::

    ci: 6 passed, 0 failed                                                            (477 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 14 steps failed                                                     (1,885 s)
    make handoff: every view up to date                                               (1 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: 0 of 14 steps failed                                                     (1,413 s)

Every own step passed, the hand-off model comparison at every corner within 0.7 ps:

::

    arc: SS setup worst difference   -0.7 ps at pcs_tx_data[23] (flat 364.4, model 363.7)
    arc: SS hold  worst difference   -0.2 ps at reg_rdata[1] (flat 178.3, model 178.1)
    arc: TT setup worst difference   -0.4 ps at pcs_tx_data[20] (flat 460.4, model 460.0)
    arc: TT hold  worst difference   -0.1 ps at pcs_tx_data[16] (flat 133.2, model 133.1)
    arc: FF setup worst difference   -0.4 ps at pcs_tx_data[13] (flat 502.6, model 502.2)
    arc: FF hold  worst difference    0.1 ps at pcs_tx_data[13] (flat 91.2, model 91.3)

``runs/signoff.csv`` holds this run's figures, and ``doc/layout.png`` and ``doc/spares.png`` are drawn from its final DEF. The hand-off SPEF of this run, and so its timing models, its own clock-tree check (31.2 ps of skew) and its power census, came from the router's extraction; run 33 releases the sign-off extractor's in its place, on the same layout.

Figures
-------

Release 1.3 as signed off in run 30 (no register gates; its layout is run 28's) beside this run, and release 1.2.1. The placed cells by class come from ``make cell-classes`` (``flow/cell_classes.py``) on each final DEF, and the macros' distance from the registers' mean from the project's clock-tree check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (runs 24, 25)
     - Release 1.3, runs 28 and 30
     - Release 1.3, run 32
   * - Placed cells: logic, flip-flops, clock gates
     - 56,060: 32,330, 16,892, 364
     - 56,113: 32,378, 16,892, 375 (11 on the macros)
     - 56,259: 32,104, 16,892, 390 (11 on the macros)
   * - Slew repair, hold, clock tree, port buffers
     - 3,202, 871, 1,324, 28
     - 3,249, 903, 1,382, 108
     - 3,284, 1,382, 1,349, 26
   * - Spares, revision ties, other ties, taps
     - 513 (10 used), 8, 33, 3,998
     - 513 (all free), 8, 33, 3,998
     - 513 (all free), 8, 39, 3,998
   * - Power on the workload at TT: all, macros, standard cells
     - 118.28, 91.06, 27.22 mW
     - 100.10, 72.93, 27.17 mW
     - 99.83, 72.94, 26.89 mW
   * - Standard cells: clock, sequential, combinational
     - 5.23, 12.32, 9.67 mW
     - 5.20, 12.20, 9.77 mW
     - 5.06, 12.04, 9.79 mW
   * - Macros, Liberty part: predicted and measured
     - 31.1 mW, every macro 2.82 mW
     - 12.9 and 12.93 mW
     - 12.9 and 12.94 mW: bank 0 1.28 (predicted) and 1.273 to 1.283 (measured) each, bank 1 1.27 and 1.261 to 1.267, script RAM 0.22 and 0.219
   * - Setup WNS and TNS at SS, func
     - +24.0 ps, 0
     - +38.6 ps, 0
     - +60.2 ps, 0
   * - Hold at FF
     - +4.9 ps
     - +4.9 ps
     - +4.8 ps
   * - Shift setup and hold
     - +766.6 ps, +4.9 ps
     - +775.4 ps, +4.9 ps
     - +761.7 ps, +4.8 ps
   * - Clock skew at SS (own check), port registers from the mean (func, SS)
     - 29.9 ps, 9.6 ps
     - 32.0 ps, 14.4 ps
     - 31.2 ps, 15.0 ps
   * - Worst clock-path slew at SS (own check), data slew at SS
     - 62.7 ps, 158.2 ps
     - 64.6 ps, 141.9 ps
     - 70.2 ps at ``macro_clock_149711/A``, 142.3 ps at ``load_slew50086/A``
   * - Macros from the registers' mean arrival at SS
     - 6.3 ps or less
     - 9.2 ps or less
     - 6.8 ps or less
   * - ``reg_clk`` mean register arrival at SS
     - 154.8 ps
     - 67.4 ps
     - 155.3 ps
   * - IR drop VDD, VSS
     - 1.57%, 1.47%
     - 1.22%, 1.18%
     - 1.21%, 1.18%
   * - DRC, LVS, router violations, overflow
     - 0 judged, clean, 0, 0
     - 0 judged (41,711 markers of stock classes), clean, 0, 0
     - 0 judged (38,820 markers of stock classes), clean, 0, 0
   * - SLVT share
     - 4.6%
     - 3.1%
     - 3.6% (2,022 cells)
   * - Spare distance, largest
     - 29.0 um
     - 28.5 um (XOR2x1)
     - 28.8 um (DFFHQNx1)
   * - Coverage: lines, branches
     - 1,405 of 1,408, 506 of 510 (99.22%)
     - 1,405 of 1,408, 505 of 509 (99.21%)
     - 1,421 of 1,424 (99.79%), 496 of 500 (99.20%)
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two survivors
   * - Bench: throughput, replay latency
     - 248.2 and 248.2 Gb/s, 10 cycles
     - 248.2 and 248.2 Gb/s, 10 cycles
     - 248.2 and 248.2 Gb/s, 10 cycles

The release 1.3 goals pass: macro power 72.94 mW (at most 78.0), standard-cell power 26.89 mW (at most 28.3) and 56,259 placed cells (at most 56,513). The macro clock check and its self-test passed on the RTL and on the final netlist. The skew and spare distance pass their own checks (50 ps, 32 um). The same three lines and four branches stay uncovered; the gates' enables take the place of 9 covered load branches, so branch coverage is 0.02 points under release 1.2.1's, a listed miss of the release's coverage target.

The 15 gates take 0.28 mW off the standard cells (26.89 against 27.17 mW); the tree and the flip-flops save 0.30 mW and the logic 0.10 mW, and the 479 more hold cells cost 0.12 mW of it. The ``reg_clk`` tree came out deeper than in run 30 (the tree builder joins far cells in twos to fours, ``CTS-0995``), with the latency of release 1.2.1 (155.3 against 154.8 ps at SS); its port budgets are counted from its own reference register, so they hold, and the Integration notes give the new latencies.

The model's diff against release 1.2.1 is its one line: ``REVISION_VALUE`` from ``{8'd1, 8'd2, 12'd0, 4'd1}`` to ``{8'd1, 8'd3, 12'd0, 4'd0}``.
