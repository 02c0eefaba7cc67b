Run 35: the first full sign-off at 833 ps
=========================================

Commit 908be3b (``REVISION`` 0x01040000, ``clk`` at 833 ps, the setup census in the flow), cloned into an empty folder, ``make signoff`` in one pass with the flow's default threads (four up to placement, eight after). It is the layout of run 34 remade from the release 1.4 RTL, and the first run of the locked bench at 0.833 ns.

::

    SIGNOFF FAIL rtx_port (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 2 of 14 steps failed

The two failed steps are the sign-off run and the project's clock-tree check. Every other own step passed, the hand-off views and their checks among them.

Layout and timing
-----------------

With four threads at placement the layout differs from run 34's and came out smaller: 56,335 placed cells against 57,786, and synthesis gave 49,924 cells. The sign-off figures:

::

    figures: bench_tx_gbps=297.9 bench_rx_gbps=298 bench_replay_cycles=10 synth_cells=49924 die_area_um2=32530
      cell_area_um2=11023 power_mw=107.25 period_ns=0.833 setup_slack_ns=0.037279 hold_slack_ns=0.004877
      standard_cell_power_mw=32.383
    PASS  slack        42 of 42 items passed
    PASS  goals        9 of 9 items passed

Setup is +37.3 ps at SS, hold +4.9 ps at FF, the macros take 74.86 mW and the standard cells 32.38 mW, and the workload's throughput is 297.9 and 298.0 Gb/s, 1.2 times that of release 1.3.

The locked bench's capture run
------------------------------

One run of the locked bench fails on the RTL, and with it coverage and mutants, which need every run to pass, and the gate-level runs of the same test:

::

    FAIL  bench        14 of 15 items passed
        fail run/test=capture: BENCH FAIL capture_full eighth beat around the sampled cycle: bench: the eighth beat
        was never admitted in the cycle before the sampled cycle or in it (cycle 25934)
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      20 of 22 items passed

The run's nine trials hold seven beats in the capture path, place the eighth from the rise of ``reg_req``, and read ``STATUS`` (bit 5, ``capture_full``). The bench requires the eighth beat to be admitted in the cycle before the sampled cycle in one trial and in the sampled cycle in another. Its log gives the offsets reached:

::

    eighth capture beat admitted at -5 -4 -3 -2 0 1 2 3 cycles from the sampled cycle

The trials are one ``clk`` cycle apart in their plan, but each spans a ``reg_clk`` handshake, so the phase of ``reg_clk`` against ``clk`` moves from trial to trial, and at 833 ps one trial slips by a cycle and -1 is never reached. Every ``STATUS`` value that the run read matched the model; the one failing check is the bench's own check of its placement. The same run on the RTL in the simulator gave:

.. list-table:: The capture run of the locked bench by period and seed (RTL)
   :header-rows: 1

   * - Period and seed
     - Offsets reached
     - Result
   * - 1.0 ns, seed 1
     - -5 to 3
     - BENCH PASS
   * - 0.833 ns, seed 1
     - -5 -4 -3 -2 0 1 2 3
     - BENCH FAIL
   * - 0.833 ns, seeds 2, 3 and 5
     - -5 to 3
     - BENCH PASS
   * - 0.833 ns, seed 4
     - -5 -4 -2 -1 0 1 2 3
     - BENCH PASS
   * - 0.9 ns, seed 1
     - -5 -4 -3 -2 -1 1 2
     - BENCH FAIL
   * - 0.8 ns, seed 1
     - -6 -5 -3 -1 1 3
     - BENCH FAIL

The seed sets the start of ``reg_clk``. The failure follows the phase that the bench gives the clocks, not the design, whose cycle behaviour at the ports is that of release 1.3. The bench is locked, so the run stays as it is, and the four failing items stand in ``tb/pending`` with this reason. ``make bench-phase`` runs the sign-off command's bench, coverage, mutants and gate-level checks once more with the capture run at seed 2 (``flow/bench_variant.py`` writes that copy of ``design.json``), so that coverage and mutants are measured at 833 ps. Those figures are not sign-off figures.

Clock-path slew
---------------

The project's clock-tree check failed on the slew limit of the clock paths:

::

    func SS over the limit: macro_clock_139693/A 91.4 ps rise, limit 80 ps
    func SS over the limit: macro_clock_639698/A 91.3 ps rise, limit 80 ps
    func SS over the limit: macro_clock_939701/A 90.0 ps rise, limit 80 ps
    func SS over the limit: u_script_sequencer.u_rdata_gate.u_cell/CLK 83.9 ps rise, limit 80 ps
    FAIL: func SS: 11 clock-tree pins over the clock-path slew limit of 80 ps, worst 91.4 ps (rise) at macro_clock_139693/A

All 11 pins are loads of one leaf net, ``clknet_leaf_12_clk``, driven by a ``BUFx6f`` under the macro row. The macro feed search had put the leaf buffers of three macros on it, each up to 64 um from the driver, beside its seven other loads. On the tree stage's wires its far loads read 101.8 ps. The sign-off command's clocks check judges the register clock pins at TT (41.8 ps) and does not see these pins.

The fix is in the tree stage (commit ba6c244): after the feeds are placed, each net that took one is checked at SS, and one whose loads pass 80 ps on the stage's wires gets the next larger tree buffer as its driver until they meet that. A first form of the fix, which passed over any feed net that the new feed would take past 70 ps, clocked two macros 23 and 29 ps after the registers' mean, and was dropped.

The fix on run 35's placement
-----------------------------

The same build folder from the tree stage on, with the fix (development clone of c3df2b4, eight threads):

::

    cts: clknet_5_0__f_clk at 85.7 ps of slew with its feeds, driver clkbuf_5_0__f_clk from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    cts: clknet_leaf_12_clk at 101.7 ps of slew with its feeds, driver clkbuf_leaf_12_clk from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    cts: clknet_leaf_12_clk at 87.9 ps of slew with its feeds, driver clkbuf_leaf_12_clk from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    route_global: setup WNS 9.0 ps at SS, TNS 0.0 ps, hold WNS 5.2 ps at FF and 12.2 ps at SS
    route_global: overflow 0, usage 22.38% of the adjusted tracks
    
The macros stand 8.7 ps before to 5.1 ps after the registers' mean at the tree stage. The project's clock-tree check then passed on the routed layout, and the sign-off command passed slack, electrical, clocks and corners:

::

    | func  | SS | clk     |     16839 |     11 |   353.4 |   363.6 |   381.4 |   28.0 |   80.2 |     14.4 |
    | func | SS | 80 | 20413 | 66.3 | macro_clock_039692/A | 0 |
    PASS
    figures: period_ns=0.833 setup_slack_ns=0.018242 hold_slack_ns=0.004751

.. list-table:: Run 35 and its tree fix
   :header-rows: 1

   * - Figure
     - Run 35
     - With the fix
   * - Worst clock-path slew at SS, own check
     - 91.4 ps (11 pins over 80 ps)
     - 66.3 ps
   * - Clock skew at SS, own check
     - 33.8 ps
     - 28.0 ps
   * - Setup at SS, sign-off
     - +37.3 ps
     - +18.2 ps
   * - Hold at FF, sign-off
     - +4.9 ps
     - +4.8 ps
   * - Endpoints under 50 ps at SS
     - 11
     - 5
   * - Placed cells
     - 56,335
     - 56,360
   * - SLVT share
     - 6.0%
     - 5.6%

The worst setup end with the fix is ``cap_ready`` into ``u_capture_port.skid_count[1]`` (+18.2 ps): behind the 450 ps input delay, an inverter, an ``AO22x2``, two ``FAx1`` stages, an ``AND2x2`` and a 52 ps hold delay cell that the port's minimum input delay of 0 calls for. The register is clocked at 334.8 ps early against 389.2 ps late at the reference pin. The lane striper and the script RAM's read path follow at +47.5 and +48.5 ps. The release run (run 36) builds this layout from an empty folder.
