Run 33: release 1.3 from a fresh clone, with the released parasitics from the sign-off extractor
=================================================================================================

Commit 80aece9, cloned into an empty folder beside the checkout, in one pass: ``.ci/run`` with an empty HOME, ``make signoff``, ``make handoff`` and ``make release``. Against ba872ee (run 32) the full flow's final stage writes the released parasitics with the sign-off extractor (``flow/extract.tcl`` in OpenROAD on the final DEF) in place of the router's own extraction; the layout is unchanged.

::

    ci: 6 passed, 0 failed                                                            (492 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 14 steps failed                                                     (2,120 s)
    make handoff: every view up to date                                               (2 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: 0 of 14 steps failed                                                     (1,562 s)

Why the change
--------------

Release 1.2's change released OpenROAD's extraction (run 20: the router's extractor spreads a long wire's coupling along it and clocked the macros 6 to 12 ps early). When release 1.3 made the full flow the default build, its final stage, that of release 1.1, went back to the router's extraction, and so did the hand-off SPEF, the timing models written from it, the clock-tree check and the power census. On run 32's layout the sign-off timer reading the hand-off netlist, SPEF and ``rtx_port_func.sdc`` gave a worst hold slack of +3.35 ps at FF, where the sign-off command gives +4.77 ps on its own extraction of the same DEF, and 3.6 ps of hold at a flag macro's write data (from ``written_flags[26]`` behind ``u_write_gate``, by ``make macro-pins`` on run 32's views). Both are met, but the views did not time the block as its sign-off does.

What the run shows
------------------

The final DEF's sha256 is 77449c4b..., that of runs 31 and 32, so every sign-off figure is run 32's (``runs/signoff.csv`` is unchanged by the run). The hand-off SPEF is now written by OpenROAD, and the flow's final report gives the sign-off command's clock arrivals (clk 364.6 ps and reg_clk 159.4 ps at SS, against 364.7 and 159.4 in the sign-off report). The own clock-tree check on the released parasitics:

::

    | func  | SS | clk     |     16839 |     11 |   352.7 |   364.7 |   386.2 |   33.5 |   87.0 |      6.0 |
    | func  | SS | reg_clk |        91 |      0 |   156.9 |   159.4 |   160.1 |    3.2 |   23.7 |      0.0 |
    | func | SS | 80 | 20421 | 72.4 | macro_clock_149711/A | 0 |
    PASS

The skew, 33.5 ps at SS, is the sign-off command's ``clock_skew`` figure of the same layout (33.5 ps); run 32's 31.2 ps came from the router's extraction. The timing models pass the comparison with the flat block on the new SPEF:

::

    arc: SS setup worst difference   -0.6 ps at pcs_tx_data[59] (flat 373.5, model 372.9)
    arc: SS hold  worst difference   -0.2 ps at pcs_tx_data[55] (flat 147.2, model 147.0)
    arc: TT setup worst difference   -0.4 ps at pcs_tx_data[86] (flat 497.8, model 497.4)
    arc: TT hold  worst difference   -0.1 ps at pcs_tx_data[50] (flat 101.8, model 101.7)
    arc: FF setup worst difference   -0.5 ps at pcs_tx_data[49] (flat 516.4, model 516.0)
    arc: FF hold  worst difference    0.1 ps at reg_rdata[21] (flat 92.0, model 92.1)

The constraint files name new reference registers, the registers nearest the mean on this extraction: ``u_replay_controller.g_table[118].value[12]`` for ``clk`` and ``u_reg_port.reg_rdata[20]`` for ``reg_clk``.

Timing at the macro pins
------------------------

As in run 29, the worst setup slack at SS and hold slack at FF over the 11 macros at their address, chip enable, write enable and write data pins, on the paths from their read data pins, and at their gates' enables, in ps. "Placed" is the router on run 32's ``8_cts.odb`` (the same database as this run's) with placement estimates and propagated clocks, before the hold repair; "routed" is the sign-off timer on this run's hand-off netlist, SPEF and ``rtx_port_func.sdc``:

::

                       address   enable  write en   data in  read data  gate ENA
    placed, setup SS     389.3    382.7     396.4     550.6   91.8 (a)     264.8
    routed, setup SS     371.4    389.8     381.9     498.8   60.2 (a)     271.5
    placed, hold FF        5.0     25.4       5.5   -26.2 (b)    179.2     117.2
    routed, hold FF        9.5     25.2      17.4    4.8 (c)     177.5     116.0

(a) the script RAM's read data into the sequencer, the block's worst setup path (the sign-off command's +60.2 ps); the buffer macros' read data have 504.1 ps or more once routed. (b) before the hold repair. (c) the script RAM's write data, the block's worst hold end at FF (sign-off: +4.8 ps). The gates keep 271 ps of setup and 116 ps of hold at their enables.

The routed rows come from ``make macro-pins`` (``flow/macro_pins.tcl``), which writes every macro's row to ``reports/macro_pins.rpt`` in the release folder. The placed rows were read by the router on the database and have no make target.

The figures of the run 32 record stand for release 1.3 but the own clock-tree check's, which are the ones above: skew 33.5 ps, clock-path slew 72.4 ps, macros within 6.0 ps of the registers' mean at SS. Nothing stands in ``tb/pending``.
