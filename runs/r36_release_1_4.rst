Run 36: release 1.4 at 833 ps
=============================

Commit c3df2b4, cloned into an empty folder beside the checkout, in one pass: ``.ci/run`` with an empty ``HOME``, ``make signoff``, ``make handoff`` and ``make release``, then the reports (``make census``, ``make power-census``, ``make replay-power``, ``make bench-phase``, ``make macro-pins``, ``make clock-arrivals``). The flow ran with its default threads, four up to placement and eight after. The final DEF (8be6c7bb...) is that of the tree fix's trial in the run 35 record.

::

    ci: 6 passed, 0 failed                                                          (371 s)
    SIGNOFF OPEN rtx_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 14 steps failed                                                   (2,063 s)
    make handoff: every view up to date                                             (2 s)
    SIGNOFF FAIL rtx_port (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults
    release: 1 of 14 steps failed                                                   (1,417 s)

Every check of the layout passes. The four open checks are the locked bench's capture run at 833 ps with seed 1, its gate-level runs, and coverage and mutants, which need every run to pass (run 35, ``tb/pending``). The release bars leave nothing open, so the sign-off run of ``make release`` fails on them and is its one failed step, and release 1.4 is not signed off. Every own step passed under both commands, the record check among the release bars (19 of 19 figures within 2% of the run table that ``make signoff`` recorded).

The capture run at seed 2
-------------------------

``make bench-phase`` ran the bench, coverage, mutant and gate-level checks with the capture run at seed 2 on the same RTL and netlists. Every item passed but the four rows of ``tb/pending``, which have nothing under them there:

::

    FAIL  bench        15 of 16 items passed
        fail pending/run/test=capture: nothing fails under the pending row rtx_port:bench:run/test=capture: remove the row
    FAIL  coverage     3 of 4 items passed
    FAIL  gatesim      22 of 23 items passed
    FAIL  mutants      2 of 3 items passed
    bench-phase: every item passed but the rows of tb/pending, which have nothing under them with seed 2

Lines are 99.79% and branches 99.20% (496 of 500, as in release 1.3), and the mutants 29 of 30 and 19 of 20 (96.7% and 95%), the same two survivors as in release 1.3. These are not sign-off figures: the sign-off configuration keeps the capture run at seed 1.

Release 1.4 beside release 1.3
-------------------------------

Release 1.3 is run 33 (commit 80aece9, at 1000 ps), whose layout is run 32's. Timing is the sign-off command's, power is on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 32 and 33)
     - Release 1.4 (run 36)
   * - Period of ``clk``
     - 1000 ps
     - 833 ps
   * - WNS and TNS at SS in ``func``
     - +60.2 ps, 0
     - +18.2 ps, 0
   * - Endpoints under 50 ps at SS in ``func``
     - 0
     - 5
   * - Setup at SS, TT, FF in ``func``
     - +60.2, +245.4, +324.2 ps
     - +18.2, +127.2, +184.2 ps
   * - Hold at SS, TT, FF in ``func``
     - +20.4, +12.6, +4.8 ps
     - +18.0, +10.4, +4.8 ps
   * - Setup at SS, TT, FF in ``shift``
     - +761.7, +838.7, +880.7 ps
     - +535.6, +632.1, +686.2 ps
   * - Hold at SS, TT, FF in ``shift``
     - +20.4, +12.6, +4.8 ps
     - +15.3, +10.4, +4.8 ps
   * - Placed cells
     - 56,259
     - 56,360
   * - Synthesized cells
     - 49,579
     - 49,924
   * - SLVT share (own cell check)
     - 3.6%
     - 5.6% (3,131 cells)
   * - Standard-cell area
     - 11,007 um2
     - 11,044 um2
   * - Macro power, expected and measured
     - 73.0 and 72.94 mW
     - 74.9 and 74.87 mW
   * - Standard-cell power (clock, sequential, combinational)
     - 26.89 mW (5.06, 12.04, 9.79)
     - 32.50 mW (6.46, 14.38, 11.65)
   * - Block power
     - 99.83 mW
     - 107.36 mW
   * - Energy per cycle on the workload
     - 99.8 pJ
     - 89.4 pJ
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.18%
     - 1.25%, 1.21%
   * - Clock skew at SS (own check)
     - 33.5 ps
     - 28.0 ps
   * - Port registers from the mean at SS (sign-off, limit 5% of the period)
     - 15.0 ps (limit 50)
     - 11.9 ps (limit 41.65)
   * - Macros from the registers' mean at SS
     - within 6.0 ps
     - within 14.4 ps
   * - Worst clock-path slew at SS (own check)
     - 72.4 ps
     - 66.3 ps
   * - Worst data slew at SS
     - 142.3 ps
     - 131.0 ps
   * - DRC, router, overflow
     - 0 judged (38,820 stock markers), 0, 0
     - 0 judged (37,850 stock markers), 0, 0
   * - Spare distance
     - 28.8 um
     - 28.7 um
   * - Throughput and replay latency
     - 248.2 and 248.2 Gb/s, 10 cycles
     - 297.9 and 298.0 Gb/s, 10 cycles

.. list-table:: Power of each macro on the workload, Liberty part (mW)
   :header-rows: 1

   * - Macros
     - Release 1.3 expected and measured
     - Release 1.4 expected and measured
   * - ``g_bank[0]``, 4 data and 1 flag
     - 1.28; 1.273 to 1.283
     - 1.47; 1.466 to 1.475
   * - ``g_bank[1]``, 4 data and 1 flag
     - 1.27; 1.261 to 1.267
     - 1.46; 1.451 to 1.458
   * - ``u_script_ram``
     - 0.22; 0.219
     - 0.23; 0.234

Classes at 833 ps
-----------------

The classes that failed at placement in the first trial (run 34), by their worst endpoint at sign-off:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Run 34, placement before repair
     - Fix
     - Release 1.3 at 1000 ps (run 33)
     - Release 1.4 at 833 ps (run 36)
   * - ``u_receive_checker`` to ``u_receive_checker`` (request verdict)
     - -109.3 ps, 42 ends
     - sizing and threshold voltage
     - +92.8 ps
     - +65.8 ps
   * - ``u_replay_controller`` to ``u_replay_controller`` (window walk)
     - -74.5 ps, 33 ends
     - sizing and threshold voltage
     - +76.5 ps
     - +55.4 ps
   * - script RAM read data to ``u_script_sequencer``
     - -73.0 ps, 10 ends
     - sizing and threshold voltage
     - +60.2 ps
     - +48.5 ps
   * - ``u_burst_encoder`` to ``u_payload_generator`` (source stall)
     - -37.3 ps, 117 ends
     - sizing, threshold voltage and buffering
     - +154.2 ps
     - +73.6 ps
   * - ``u_csr`` to ``u_csr`` (read multiplexer, counters)
     - -25.4 ps, 4 ends
     - sizing and threshold voltage
     - +100.1 ps
     - +105.5 ps
   * - ``u_script_sequencer`` to ``u_script_sequencer``
     - -2.9 ps, 1 end
     - sizing and threshold voltage
     - +157.1 ps
     - +83.4 ps

The worst endpoint of release 1.4 is ``cap_ready`` into ``u_capture_port.skid_count[1]`` (+18.2 ps), which kept more than 50 ps at placement in run 34 and carries, once routed, a 52 ps hold delay cell that the port's minimum input delay of 0 calls for (run 35 record). The lane striper's finishing stage (+47.5 ps), the script RAM's read path (+48.5 ps) and the encoder's CRC24 loop (+70.2 ps) follow.

The reports
-----------

``make macro-pins`` (``flow/macro_pins.tcl``) on the hand-off netlist, SPEF and constraints, worst over the 11 macros, in ps:

::

    macro pins: SS setup    201.0    251.8     273.8    332.4       48.5     135.4  worst of 11 macros
    macro pins: FF hold     14.6     16.7      25.8      4.8      175.6     108.8  worst of 11 macros

The columns are address, enable, write enable, data in, read data and the gate's enable. Release 1.3 had 371.4, 389.8, 381.9, 498.8, 60.2 and 271.5 ps of setup and 9.5, 25.2, 17.4, 4.8, 177.5 and 116.0 ps of hold (run 33). The script RAM's read path (+48.5 ps) is the one macro path near the period, and the gates' enables keep 135.4 ps of setup against the Specification's budget of about 673 ps.

``make clock-arrivals`` (``flow/clock_arrivals.tcl``) gives ``clk`` 353.4 / 363.6 / 381.4 ps at SS over 16,839 registers in 380 branches, spread 28.0 ps, and ``reg_clk`` 141.7 / 144.0 / 145.1 ps, the figures of the own clock-tree check.

``make power-census`` reproduces the sign-off power figures, and ``make replay-power`` gives the replay run's power (Specification, Power): 80.92 mW for the block, 66.73 mW of it in the macros and 14.19 mW in the standard cells. Each buffer macro takes 3.22 to 3.23 mW per unit of its access rate at its clock pin, whether the accesses are reads (the replay run, 49% and 63% reads in banks 0 and 1) or writes (the workload), so the Specification keeps its statement that replays do not change the macro power at a given share of advancing cycles.

``make cell-classes`` (``flow/cell_classes.py``) gives the placed cells by class for the Specification's size table: logic 32,801, flip-flops 16,892, clock gates 390, slew and timing repair buffers 3,017, ``scan_en`` tree 272, hold buffers 1,054, clock tree buffers 1,345, port buffers 29, ties 39, revision ties 8 and spares 513, 56,360 in all (release 1.3: 32,104, 3,284 repair, 1,382 hold, 1,349 tree and 26 port buffers).

Not run here: flat chip-level timing, and a workload with replays under load.
