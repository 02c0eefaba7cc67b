Runs 08 to 10: closure layouts under the sign-off command
=========================================================

Three layouts were taken through the sign-off command with every check but ``lock`` and ``record``, each from a worktree of its commit with the configuration pointed at the run's folder, at 8 threads. All three passed the 27 checks that apply.

Run 08 (commit ea2b950) is run 07's flow with the synchronizer names fixed. Its layout is run 07's, line for line once the names are mapped.

Run 09 (commit 68ffd7f) adds double spacing on the trunk nets of the clock tree. The rule routes with no overflow and no router violation, the skew and the clock-path slew stay as they were, and the DEF that sign-off reads leaves the rule out, as the record of the change gives. Setup at SS fell from 52.4 to 17.3 ps, with a 32-bit counter of ``script_sequencer`` the worst path in place of one of ``csr``, and the hold buffers rose by 229. The rule stays, because it routes, as the specification's plan for the tree asks.

Run 10 (commit 06bce7b, from synthesis) adds one VSS strap on M6 near the north core edge. The flow's own drop analysis of the hand-off had put VSS at 2.58% at the north-west corner of the script RAM, where the pattern of M6 straps ended 9 um below the core edge on VSS and the macro's supply bars reached VSS only over the 0.12 um M5 straps. The sign-off command's drop on VSS fell from 1.79% to 1.47%:

::

    PASS  ir           2 of 2 items passed, 1132 s
      drop/VDD  1.5729 % (at most 2.5), 11 mV at u_replay_controller.u_retransmit_buffer.g_bank[1].u_buffer_flags.u_macro
      drop/VSS  1.4674 % (at most 2.5), 10.3 mV at u_script_ram.u_macro
    PASS  slack        42 of 42 items passed, 334 s
      setup/func/SS  0.044932 ns, u_csr.counter[7][0]$_DFF_P_/QN to u_csr.counter[7][31]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed, 331 s
      slew/func/SS   0 pins over; worst u_replay_controller.g_table[243].u_entry_gate.u_cell/SE 0.1419 ns (at most 0.16)
    SIGNOFF PARTIAL run10 (not signed off): 27 passed; not applicable: frozen, antenna, rebuilt, levels, faults; not run: lock, record

.. list-table:: Closure, run 04 against run 10 (sign-off figures unless marked)
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 10
   * - Placed cells
     - 65,571
     - 61,538
   * - Hold buffers (flow's count)
     - 8,954
     - 2,868
   * - Setup WNS and TNS, ``func``, SS
     - +60.3 ps, 0
     - +44.9 ps, 0
   * - Hold, worst corner (FF)
     - +8.3 ps
     - +7.3 ps
   * - Setup, ``shift``, SS
     - +760.3 ps
     - +741.9 ps
   * - Hold, ``shift``, FF
     - +8.3 ps
     - +7.3 ps
   * - Worst clock-path slew, SS (own clock check)
     - 83.4 ps (no limit set then; 80 ps now)
     - 63.4 ps (80 ps)
   * - Worst data slew, SS
     - 265.3 ps (Liberty's 320 ps)
     - 141.9 ps (160 ps)
   * - Clock skew, ``clk``
     - 26.9 ps
     - 37.1 ps (50 ps)
   * - Power on the workload, TT
     - 120.9 mW
     - 122.5 mW
   * - Static IR drop, VDD / VSS
     - 1.58% / 1.79%
     - 1.57% / 1.47%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Global-route overflow (flow)
     - 0
     - 0

.. list-table:: Cell breakdown, run 04 against run 10 (the flow's count of the final database)
   :header-rows: 1

   * - Cells
     - Run 04
     - Run 10
   * - Logic
     - 35,518
     - 33,904
   * - Flip-flops
     - 16,892
     - 16,892
   * - Clock gates
     - 308
     - 308
   * - Clock tree buffers
     - 1,281
     - 1,387
   * - Hold buffers on scan links, functional paths, ports
     - 6,480, 1,347, 1,127
     - 435, 1,275, 1,158
   * - Hold buffers inserted at the clock tree (``func``), global routing (``func``), global routing (``shift``)
     - 6,070, 1,903, 1,237 (256 of them later removed)
     - 1,248, 1,297, 323
   * - Repair buffers
     - 1,644
     - 5,205
   * - Port buffers
     - 941
     - 941
   * - Ties
     - 33
     - 33
   * - Placed cells
     - 65,571
     - 61,538
   * - Taps, besides
     - 3,998
     - 3,998

The hold buffers of run 10 are 435 on scan links, 1,275 on functional paths (most of them into the macros' pins, which ask 50 ps of hold) and 1,158 behind the input ports, whose minimum input delay of 0 against the mean clock arrival leaves about 35 ps to make up at FF. By mode, 1,248 went in at the clock-tree stage in ``func``, 1,297 at global routing in ``func`` and 323 in ``shift``.

Not run here: ``lock`` and ``record``, which need the checkout itself and a recorded file, and the project's own checks, which ran on run 10 separately (hand-off, scan shift, known outputs, clock tree, GDS layers, cells).
