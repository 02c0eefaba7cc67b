Run 15: make signoff of release 1.1 from a fresh clone
======================================================

Commit face7d5, cloned into an empty folder beside the checkout, ``make signoff`` with 8 threads for the sign-off command and the stages after placement and 4 for synthesis and placement. The layout equals build f6 of run 14 cell for cell. The sign-off command ran with ``--record`` and rewrote ``runs/signoff.csv``:

::

    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        42 of 42 items passed, 680 s
    PASS  power        4 of 4 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  clocks       16 of 16 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1533 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_tx_gbps=248.2 bench_rx_gbps=248.2 bench_replay_cycles=10 synth_cells=49979 die_area_um2=32530
      core_area_um2=30601 cell_area_um2=10932 wire_length_um=5.4306e+05 power_mw=118.26 period_ns=1
      setup_slack_ns=0.02592 hold_slack_ns=0.000518 ... standard_cell_power_mw=27.202
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold end at FF is a data pin of a retransmit buffer macro (``wd_in[53]``), at +0.5 ps. The flow's own extraction reads +6.5 ps there: the sign-off extraction puts the macro's clock pin 11.7 ps later and the launching register's 6.7 ps later, which the hold ECO, repairing to 5 ps on the flow's extraction, does not see. Release 1.0's padding of ends that already met the margin had hidden that difference (+7.3 ps).

Before and after
----------------

Run 13 is release 1.0 as rebuilt. Power is on the workload at TT, timing at SS for setup and FF for hold, both from the sign-off command unless the clock check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (release 1.0)
     - Run 15 (release 1.1)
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
     - 859 (67, 240, 552)
   * - Clock tree buffers
     - 1,387
     - 1,324
   * - Port buffers
     - 941
     - 28
   * - Placed cells (goal at most 56,000)
     - 61,538
     - 55,440
   * - Standard-cell area (um2)
     - 11,564 (61%)
     - 11,049 (59%)
   * - Setup WNS and TNS at SS, ``func``
     - +44.9 ps, 0
     - +25.9 ps, 0
   * - Hold at FF
     - +7.3 ps
     - +0.5 ps
   * - Shift setup and hold
     - +741.9 ps, +7.3 ps
     - +766.0 ps, +0.5 ps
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

The standard cells' power fell by 4.2 mW (13%): the flip-flops by 1.92 mW and the clock tree by 0.96 mW, nearly all of it from the 56 new clock gates, the slew buffers by 0.47 mW, and the hold and port buffers by 1.16 mW. The upsized drivers put 0.31 mW on the logic. The IR drop is set by the macros' declared power, which did not change. The sign-off command counts 37,812 markers of the stock classes that it does not judge, against 33,208.

Macro power
-----------

From ``make power-census`` on run 15's final netlist, with the workload's activity as the sign-off run recorded it (the census reads the router's extraction, and its totals lie within 0.3% of the sign-off command's):

.. list-table::
   :header-rows: 1

   * - Macros
     - Chip enable high
     - Write enable high
     - Liberty: clock pin, switching, leakage (mW each)
     - Declared (mW each)
   * - 8 buffer data macros, ``fakeram_256x64``
     - 42 to 43% of cycles
     - 85%
     - 2.690, 0.004 to 0.010, 0.129
     - 6.0
   * - 2 buffer flag macros, ``fakeram7_256x34``
     - 42 to 43%
     - 85%
     - 2.690, 0.000, 0.129
     - 3.0
   * - Script RAM, ``fakeram_256x64``
     - 3.3%
     - 0%
     - 2.690, 0.001, 0.129
     - 6.0

The block's own accesses show only in the switching column, at most 0.01 mW a macro. The clock pin takes the same 2.69 mW on every macro whether it is accessed or not, because the kit's models charge each clock pulse regardless of the chip enable, so the 31.1 mW from Liberty follows from the block clocking every macro on every cycle. The other 60.0 mW are the figures that the specification declares for the IR analysis, which the sign-off command adds on top. No macro clock is gated, which the models would reward by up to 2.69 mW a macro (the script RAM is idle on 97% of the cycles), but macro power is no target of this release.
