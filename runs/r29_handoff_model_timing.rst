Run 29: the hand-off models timed as the sign-off timer times the block, and the macro pins
===========================================================================================

Run 28's build folder (release 1.3, commit 3a68060), read again. First the hold path of ``cap_ready`` at SS in the router and in the sign-off timer, each timing the hand-off netlist with the hand-off SPEF and ``timing_model.sdc``, the constraints that the models are written from. Then the three models written again from run 28's final database with the change of commits dcdac84 and df236cf, and the hand-off timing checks run on them by the commands that ``make handoff`` gives.

The cause
---------

The two timers agree on the clock paths and on every data stage of the path but one, the falling output of ``_084343_`` (``OAI22x1``, input ``A1`` rising), at the same input slew (19.65 ps) and load (3.17 fF). The router's ``report_edges`` of that gate gives the same late delays as the sign-off timer's and shorter early ones:

::

    arc A1 ^ -> Y v, when (!A2*B1)*B2     early   late
    sign-off timer                        17.74   19.88
    router, default                       12.82   19.88
    router, inputs one by one             17.75   19.88

    path cap_ready -> u_capture_port.skid_read, hold at SS   _084343_/Y   slack
    sign-off timer                                            16.86        82.18
    router, default                                           12.18        76.52
    router, inputs one by one                                 16.86 (a)    82.19

(a) the path's arrival is 451.87 ps in both. The early figures of the path carry the 5% early derate.

Both tables come from ``make model-diagnosis`` (``tools/model_diagnosis.tcl``), which times the hold path from ``cap_ready`` in the sign-off timer and in the router, by default and with its inputs one by one, and gives each gate's delay on the path and its arcs.

By default the router times the inputs of a gate that carry one signal as switching together, and so gives such a gate a shorter early delay: ``_084343_``'s inputs ``A2`` and ``B2`` carry ``_019166_`` and its buffered copy. The sign-off timer, which also times the chip level, times each input on its own. With the router set to do the same (``time_as_signoff_timer`` in the tools' model script), its path equals the sign-off timer's to 0.01 ps. The difference of run 28 therefore lay in that one setting of the router's timer, not in the views, the parasitics or the model writer.

The models again
----------------

::

    handoff: rtx_port_SS.lib at SS
    handoff: rtx_port_TT.lib at TT
    handoff: rtx_port_FF.lib at FF
    arc: SS setup worst difference   -0.6 ps at pcs_tx_data[202] (flat 390.9, model 390.2)
    arc: SS hold  worst difference   -0.3 ps at pcs_tx_data[145] (flat 124.1, model 123.8)
    pass: rtx_port_SS.lib gives every port's setup and hold slack within 2 ps of the flat block at SS (1816 checks, 18 ports left out)
    arc: TT setup worst difference   -0.5 ps at pcs_tx_data[215] (flat 472.6, model 472.1)
    arc: TT hold  worst difference   -0.4 ps at pcs_tx_data[129] (flat 79.9, model 79.5)
    pass: rtx_port_TT.lib gives every port's setup and hold slack within 2 ps of the flat block at TT (1816 checks, 18 ports left out)
    arc: FF setup worst difference   -0.4 ps at pcs_tx_data[202] (flat 514.4, model 514.0)
    arc: FF hold  worst difference   -0.2 ps at pcs_tx_data[136] (flat 53.4, model 53.2)
    pass: rtx_port_FF.lib gives every port's setup and hold slack within 2 ps of the flat block at FF (1816 checks, 18 ports left out)
    pass: rtx_port_SS.lib reads, with 945 ports of the netlist's 945, every direction equal
    pass: rtx_port_TT.lib reads, with 945 ports of the netlist's 945, every direction equal
    pass: rtx_port_FF.lib reads, with 945 ports of the netlist's 945, every direction equal

``cap_ready`` now reads 82.2 ps of hold at SS through the model and flat (50.9 at TT, 31.8 at FF, both ways). The tolerance stays 2 ps, and the check failed on run 28's models, as it must on a model that misses by more. The three models and their checks took 35 s. The layout stages keep the router's default, which reads hold on such gates the more cautiously; the flat block's sign-off is unchanged by this run, which read the views of run 28 and wrote only new models beside them.

The handoff-liberty row leaves ``tb/pending``. A chip level that times with inputs switching together would read ``cap_ready``'s hold at SS as 76.5 ps (run 28); every limit is met either way.

Timing at the macro pins
------------------------

The same build folder, read at the pins of each of the 11 macros, where the gate in front of each macro's clock moves its clock edge: the worst setup slack at SS and hold slack at FF at the address, chip enable, write enable and write data pins, on the paths that start at the read data pins, and at the gate's enable (``ENA``). "Placed" is the database after the clock tree (``8_cts.odb``) timed by the router on placement estimates with propagated clocks, before the hold repair of the global-route stage; "routed" is the sign-off timer on the hand-off netlist, SPEF and ``rtx_port_func.sdc``; that SPEF is the router's extraction, which release 1.3 handed off until run 33. Each figure is the worst over the 11 macros, in ps:

::

                       address   enable  write en   data in  read data  gate ENA
    placed, setup SS     394.9    382.0     399.5     564.7   84.7 (a)     262.4
    routed, setup SS     410.4    393.4     426.9     536.4   88.6 (a)     274.2
    placed, hold FF        9.3     23.3      12.1   -19.1 (b)    173.7     118.8
    routed, hold FF       12.1     16.9       5.9       6.2      175.0     111.1

(a) the script RAM's read data, which the sequencer decodes in the same cycle (Specification, Clock tree); the buffer macros' read data have 508.5 ps (placed) and 533.6 ps (routed) or more. (b) the flag macro of bank 0, before the hold repair; every data pin of every macro meets the 5 ps hold margin once routed.

The routed rows come from ``make macro-pins`` (``flow/macro_pins.tcl``), whose report gives every macro's row. The placed rows were read by the router on the database and have no make target.

Setup at the macros is 393 ps or more at every input and 88.6 ps on the script RAM's read path, and the gates' enables keep 274 ps of setup and 111 ps of hold, so the gate's delay in front of the macro clock costs no path its limit. The tightest hold at a macro, 5.9 ps at the script RAM's write enable, is the hold repair's 5 ps margin.
