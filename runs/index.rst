Runs
====

One row for each run that decided something. Timing is at the SS corner in mode ``func`` with 5% OCV and the clock uncertainties; before the clock tree it uses ideal clocks. Area is the standard-cell area, taps included and macros left out: the design area that the layout tool reports less the 7,070 um2 of the 11 macros. The utilization in brackets counts both over the 30,600 um2 core. Cells are placed cells without taps and fill, as the sign-off command counts them.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 9 9 8 7 12 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 01
     - 261cf53 with 16 entries
     - synthesis
     - -84.7 (estimate)
     - -5,568 (estimate)
     -
     -
     -
     - 9,322
     - 55,591 synthesized
   * - 02
     - 7172a9c
     - detailed placement
     - +37.9
     - 0
     - +16.9
     -
     -
     - 10,648 (58%)
     - 51,124 synthesized, 55,982 placed

   * - 03
     - 71eb5cd on run 02's placement
     - GDS
     - +72.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 11,668 (61%)
     - 66,765 placed
   * - 04
     - 99e8633
     - full sign-off
     - +60.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 11,545 (61%)
     - 50,508 synthesized, 65,571 placed
   * - 05
     - 3aebf08 without the placer and macro-leaf changes
     - GDS; sign-off slack, electrical, clocks
     - +53.8
     - 0
     - +5.0 (FF)
     - 0
     -
     - 11,643 (61%)
     - 51,315 synthesized, 67,077 placed
   * - 06
     - 3aebf08 without the macro-leaf change
     - GDS
     - +14.5 (flow)
     - 0
     - +8.2 (FF, flow)
     - 0
     -
     - 11,502 (61%)
     - 61,380 placed
   * - 07
     - 3aebf08 on run 06's placement
     - GDS; sign-off slack, electrical, clocks
     - +52.4
     - 0
     - +8.5 (FF)
     - 0
     -
     - 11,539 (61%)
     - 61,317 placed
   * - 08
     - ea2b950
     - sign-off but lock and record
     - +52.4
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 11,539 (61%)
     - 51,315 synthesized, 61,317 placed
   * - 09
     - 68ffd7f
     - sign-off but lock and record
     - +17.3
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 11,564 (61%)
     - 61,546 placed
   * - 10
     - 06bce7b
     - sign-off but lock and record
     - +44.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 11,564 (61%)
     - 61,538 placed
   * - 11
     - 22d87eb, fresh clone
     - full sign-off, SIGNOFF PASS
     - +44.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 11,564 (61%)
     - 51,315 synthesized, 61,538 placed
   * - 12
     - 0e44f5d, fresh clone
     - release, SIGNOFF PASS with ``--release``
     - +44.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 11,564 (61%)
     - 51,315 synthesized, 61,538 placed
   * - 13
     - 979faa9, empty build
     - full sign-off, SIGNOFF PASS; own checks not counted
     - +44.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 11,564 (61%)
     - 51,315 synthesized, 61,538 placed
   * - 14
     - build f6: eca8744's RTL, 132a86a's flow
     - GDS; sign-off slack, electrical, clocks, power
     - +25.9
     - 0
     - +0.5 (FF)
     - 0
     -
     - 11,049 (59%)
     - 49,979 synthesized, 55,440 placed
   * - 15
     - face7d5, fresh clone
     - full sign-off, SIGNOFF PASS with the release 1.1 goals
     - +25.9
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 11,049 (59%)
     - 49,979 synthesized, 55,440 placed
   * - 16
     - 89a8a48, fresh clone
     - ``.ci/run`` passed; stopped for design review finding 16
     -
     -
     -
     -
     -
     -
     -
   * - 17
     - 663ba4c, fresh clone
     - full sign-off, SIGNOFF PASS with the release 1.1 goals
     - +25.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,050 (59%)
     - 49,979 synthesized, 55,452 placed
   * - 18
     - 40b28d1, fresh clone
     - release, SIGNOFF PASS with ``--release``
     - +25.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,050 (59%)
     - 49,979 synthesized, 55,452 placed
   * - 19
     - 40b28d1 and 829837e, fresh builds
     - release 1.1 final layout rebuilt as the ECO's start, DEFs equal
     - 
     - 
     - 
     - 0
     - 
     - 
     - 55,452 placed
   * - 20
     - 829837e, routed stage of run 19
     - extraction correlation on the macro clock paths (flow 6 to 12 ps early, cause found)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 21
     - a6bab40, fresh clone
     - release 1.2 ECO, full sign-off, SIGNOFF PASS with the release 1.2 goals
     - +24.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,997 (sign-off cell area)
     - 49,911 synthesized, 56,060 placed (513 spares)
   * - 22
     - 5fc39df, fresh clone
     - release 1.2, SIGNOFF PASS with ``--release``
     - +24.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,997 (sign-off cell area)
     - 49,911 synthesized, 56,060 placed (513 spares)
   * - 23
     - development checkout (layout of 15f5b0c)
     - release 1.2.1 metal-only change on the rebuilt release 1.2 layout; sign-off without the bench, frozen M1 item open
     - +24.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,997 (sign-off cell area)
     - 49,753 synthesized, 56,060 placed (513 spares, 10 used)
   * - 24
     - 33fc3c7, fresh clone
     - release 1.2.1: ci, make signoff (SIGNOFF OPEN, frozen M1 item a tool row), handoff, and make release (SIGNOFF FAIL on that item alone)
     - +24.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,997 (sign-off cell area)
     - 49,753 synthesized, 56,060 placed (513 spares, 10 used)
   * - 25
     - b26a4b1, fresh clone
     - release 1.2.1 signed off: ci, make signoff (SIGNOFF PASS, frozen M1 with the change's 34 nets excepted), handoff, and make release (SIGNOFF PASS)
     - +24.0
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 10,997 (sign-off cell area)
     - 49,753 synthesized, 56,060 placed (513 spares, 10 used)
   * - 26
     - development checkout (release 1.3 branch)
     - release 1.3 layout trials: macro gates at the macros, setup repair of failing paths only, spares after the placement repairs, a 10% slew margin at global route, register gates tried and taken out (clock skew 52.2 ps)
     - +51.4 (layout B)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 11,044 (sign-off cell area, layout B)
     - 49,925 synthesized, 56,334 placed (layout B)
   * - 27
     - 9ad9253 and 8f94da1, fresh clone
     - release runs stopped in their first steps when run 26 found a macro clocked 65 ps late and then the skew of the register gates
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 28
     - 3a68060, fresh clone
     - release 1.3: ci, make signoff (SIGNOFF PASS; the hand-off SS model check fails at cap_ready), handoff, and make release (SIGNOFF PASS at the release bars)
     - +38.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,006 (sign-off cell area)
     - 49,925 synthesized, 56,113 placed (513 spares)
   * - 29
     - dcdac84 and df236cf on run 28's build folder
     - hand-off models written again with the router timing gate inputs one by one, as the sign-off timer does: every port within 0.6 ps of the flat block at SS, TT and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 30
     - d943bad, fresh clone
     - release 1.3 signed off: ci, make signoff (SIGNOFF PASS, 0 of 14 own steps failed), handoff, and make release (SIGNOFF PASS at the release bars, 0 of 14 failed); final DEF equal to run 28's
     - +38.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,006 (sign-off cell area)
     - 49,925 synthesized, 56,113 placed (513 spares)
   * - 31
     - development worktree from bfd2c09
     - register gates again: no skew spent on data paths gave the same 52.2 ps; the hold count's gated branch found 10 ps late; 15 gates without it: skew 31.2 ps, 26.89 mW of standard-cell power
     - +60.2 (layout B)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 
     - 49,579 synthesized, 56,259 placed (layout B)
   * - 32
     - ba872ee, fresh clone
     - release 1.3 with the register gates signed off: ci, make signoff (SIGNOFF PASS, 0 of 14 own steps failed), handoff, and make release (SIGNOFF PASS at the release bars, 0 of 14 failed); final DEF equal to run 31's layout B
     - +60.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,007 (sign-off cell area)
     - 49,579 synthesized, 56,259 placed (513 spares)
   * - 33
     - 80aece9, fresh clone
     - release 1.3 signed off with the released parasitics from the sign-off extractor: ci, make signoff (SIGNOFF PASS, 0 of 14 own steps failed), handoff, and make release; final DEF equal to run 32's, own clock skew 33.5 ps
     - +60.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,007 (sign-off cell area)
     - 49,579 synthesized, 56,259 placed (513 spares)
   * - 34
     - 4b702be with ``clk`` at 833 ps, development clone
     - first trial at 833 ps: 207 endpoints failing at placement before the setup repair (WNS -109.3), 6 at global route (-15.3), closed by sizing and threshold voltage; sign-off slack, electrical, clocks, power, IR and corners on the final layout
     - +26.6
     - 0
     - +5.2 (FF)
     - 0
     - not run
     - 11,146 (flow, final)
     - 50,049 synthesized, 57,786 placed
   * - 35
     - 908be3b, fresh clone
     - release 1.4 RTL, make signoff: SIGNOFF FAIL on the locked bench's capture run at 833 ps (bench, coverage, mutants, gate-level runs) and the own clock-tree check (91.4 ps of clock-path slew on one leaf net with three macro feeds); tree fix tried on the same placement (+18.2 ps, 66.3 ps of clock-path slew)
     - +37.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,023 (sign-off cell area)
     - 49,924 synthesized, 56,335 placed (513 spares)
   * - 36
     - c3df2b4, fresh clone
     - release 1.4: ci, make signoff (SIGNOFF OPEN on the four tb/pending rows of the locked capture run, 0 of 14 own steps failed), handoff, make release (SIGNOFF FAIL at the release bars on the same four checks, 1 of 14 steps failed); make bench-phase with the capture run at seed 2
     - +18.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,044 (sign-off cell area)
     - 49,924 synthesized, 56,360 placed (513 spares)
   * - 37
     - 6f2c1ea, fresh clone
     - release 1.4 signed off: ci, make signoff (SIGNOFF PASS, 0 of 14 own steps failed), handoff, make release (SIGNOFF PASS at the release bars, 0 of 14 steps failed); the capture run's eighth-beat trials aimed, tb/pending empty; final DEF of run 36; make capture-runs and its sweep at 1859237
     - +18.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,044 (sign-off cell area)
     - 49,924 synthesized, 56,360 placed (513 spares)
   * - 38
     - 8584be3 to 72dc3c9, on run 37's database
     - flat chip-level timing of release 1.4, the baseline: four copies at SS, TT and FF, both modes, signed-off and 80 ps clock-port slews; inner hold 4.75 ps flat and alone at FF (flat loss 0.00 ps everywhere), port hold down to -3.50 ps (``scan_in[0]``, FF, shift, 80 ps); timing models within 1.41 ps in the flat top
     - +18.2
     - 0
     - +4.8 (FF; 4.75 flat)
     -
     -
     -
     - 4 x 56,360 placed in the flat top
   * - 39
     - 366dfbb, fresh clone (72dc3c9 first, stopped after CI)
     - release 1.4 signed off again with the flat chip-level timing among the own checks: ci, make signoff (SIGNOFF PASS, 0 of 16 own steps failed), handoff, make release (SIGNOFF PASS at the release bars, 0 of 16 steps failed); final DEF of runs 36 and 37; flat tables equal to run 38
     - +18.2
     - 0
     - +4.8 (FF; 4.75 flat)
     - 0
     - 0
     - 11,044 (sign-off cell area)
     - 49,924 synthesized, 56,360 placed (513 spares)
   * - 40
     - 5c3b971 to 8b1be5c, on release 1.4's database
     - ``scan_en`` and ``scan_mode`` in the shift mode: no path with the earlier constraints; a false path (trial 1) and a bound from the clocks (trial 2) for the launch against the other clock failed the sign-off command's exceptions check; the layout rebuilt exactly with the hold rounds holding ``scan_mode``; the ``scan_en`` tree's insertion
     - +18.2
     - 0
     - +4.8 (FF)
     -
     -
     -
     - 56,360 placed
   * - 41
     - 0042857, working checkout; ``make scan-enable`` at 525167f
     - make signoff with both ports timed in the shift mode (SIGNOFF PASS, 0 of 16 own steps failed); final DEF of release 1.4; ``scan_en`` setup +4,793 ps at SS, hold +22.6 ps at FF, ``scan_mode`` hold +42.3 ps at FF
     - +18.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,044 (sign-off cell area)
     - 49,924 synthesized, 56,360 placed (513 spares)
   * - 42
     - 0042857, fresh clone
     - release 1.4 signed off again with the scan control timed in the shift mode: ci, make signoff (SIGNOFF PASS, 0 of 16 own steps failed), handoff, make release (SIGNOFF PASS at the release bars, 0 of 16 steps failed); final DEF of runs 36 to 41
     - +18.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 11,044 (sign-off cell area)
     - 49,924 synthesized, 56,360 placed (513 spares)

DRC counts markers outside the rules that stock ASAP7 blocks also break (31,081 such markers in run 04, not judged). Records: ``r01_trial_synthesis.rst``, ``r02_first_placement.rst``, ``r03_first_route.rst``, ``r04_first_signoff.rst``, ``r05_hold_causes.rst``, ``r06_placer_repair.rst``, ``r07_macro_clock_leaves.rst``, ``r08_closure_signoff.rst``, ``r11_fresh_signoff.rst``, ``r12_release.rst``, ``r13_release_1_0_census.rst``, ``r14_recovery_trials.rst``, ``r15_release_1_1_signoff.rst``, ``r17_release_1_1_signoff.rst``, ``r18_release_1_1.rst``, ``r19_release_1_1_start.rst``, ``r20_extraction_correlation.rst``, ``r21_release_1_2_signoff.rst``, ``r22_release_1_2.rst``, ``r23_release_1_2_1_change.rst``, ``r24_release_1_2_1.rst``, ``r25_release_1_2_1_signoff.rst``, ``r26_release_1_3_trials.rst``, ``r28_release_1_3.rst``, ``r29_handoff_model_timing.rst``, ``r30_release_1_3.rst``, ``r31_register_gates.rst``, ``r32_release_1_3.rst``, ``r33_release_1_3.rst``, ``r34_first_trial_833.rst``, ``r35_signoff_833.rst``, ``r36_release_1_4.rst``, ``r37_release_1_4.rst``, ``r38_flat_timing_baseline.rst``, ``r39_release_1_4_flat_timing.rst``, ``r40_scan_enable_timing.rst``, ``r41_scan_enable_signoff.rst``, ``r42_release_1_4_scan_enable.rst``. Figures marked flow come from the flow's own timing of its extraction, the others from the sign-off command.
