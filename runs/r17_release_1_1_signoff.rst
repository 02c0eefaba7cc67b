Run 17: make signoff of release 1.1 with the hold ECO on the sign-off extraction
================================================================================

Design review finding 16 showed that run 15's hold ECO repaired on the flow's own extraction, which clocks the macros earlier than the sign-off extraction, so the 5 ps margin could end below 0 at a macro data pin. The ECO now reads the SS and FF files of the sign-off command's parasitics check, run on the routed stage by ``make`` (commit 5ab4b88). Run 16, the release run of commit 89a8a48, was stopped for it after ``.ci/run`` had passed (5 of 5, 523 s).

Commit 663ba4c, cloned into an empty folder beside the checkout, ``make signoff`` with the default threads. The layout equals run 15's up to the hold ECO, which now put in 23 cells in place of 11 (15 on register-to-register ends, 6 on scan links, 1 on a macro data pin), all in the ``func`` round, and routed them with no violation. The sign-off command ran with ``--record`` and rewrote ``runs/signoff.csv``:

::

    PASS  slack        42 of 42 items passed, 365 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_tx_gbps=248.2 bench_rx_gbps=248.2 bench_replay_cycles=10 synth_cells=49979 die_area_um2=32530
      core_area_um2=30601 cell_area_um2=10933 wire_length_um=5.4307e+05 power_mw=118.26 period_ns=1
      setup_slack_ns=0.02592 hold_slack_ns=0.004912 ... standard_cell_power_mw=27.204
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold end is now the script RAM's ``wd_in[16]`` at +4.9 ps at FF in both modes, and the worst setup path, from ``u_csr.events_q[15]`` to a statistics counter, keeps +25.9 ps at SS.

Before and after
----------------

Run 13 is release 1.0 as rebuilt; power is on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.0)
     - Run 17 (release 1.1)
   * - Logic of the synthesized netlist, after sizing
     - 33,904
     - 32,462
   * - Flip-flops and clock gates
     - 16,892 and 308
     - 16,892 and 364
   * - Slew repair buffers and the ``scan_en`` tree
     - 5,205
     - 3,206 and 272
   * - Hold buffers (scan link, functional, port)
     - 2,868 (435, 1,275, 1,158)
     - 871 (69, 250, 552)
   * - Clock tree buffers
     - 1,387
     - 1,324
   * - Port buffers
     - 941
     - 28
   * - Placed cells (goal at most 56,000)
     - 61,538
     - 55,452
   * - Standard-cell area (um2)
     - 11,564 (61%)
     - 11,050 (59%)
   * - Setup WNS and TNS at SS, ``func``
     - +44.9 ps, 0
     - +25.9 ps, 0
   * - Hold at FF
     - +7.3 ps
     - +4.9 ps
   * - Shift setup and hold
     - +741.9 ps, +7.3 ps
     - +766.0 ps, +4.9 ps
   * - Clock skew at SS (clock check)
     - 36.0 ps
     - 30.9 ps
   * - Worst clock-path slew at SS (clock check)
     - 63.4 ps
     - 54.2 ps
   * - Worst data slew at SS
     - 141.9 ps
     - 138.3 ps
   * - Standard-cell power: clock, sequential, combinational (goal at most 28.3 mW)
     - 31.4 mW: 6.16, 14.22, 11.03
     - 27.2 mW: 5.20, 12.30, 9.70
   * - Macro power: Liberty, declared
     - 91.1 mW: 31.1, 60.0
     - 91.1 mW: 31.1, 60.0
   * - Static IR drop, VDD and VSS
     - 1.57%, 1.47%
     - 1.57%, 1.47%
   * - DRC markers judged, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - Lines, branches, mutants (all, control)
     - 99.78%, 99.22%, 96.7%, 95%
     - 99.79%, 99.21%, 96.7%, 95%

The standard cells' power fell by 4.2 mW (13%), as in run 15. The sign-off command counts 37,812 markers of the stock classes that it does not judge, against 33,208 in run 13.
