Integration notes
=================

``rtx_port`` is delivered as a hardened block for the test ASIC, which places four copies. These notes give what the chip level needs to place, connect, time and test it.

Flat chip-level timing of release 1.4 (commit 366dfbb)
------------------------------------------------------

Release 1.4 is timed flat in a top of four copies, as the test ASIC times its ports (Clocks and resets). Hold inside each copy is the block's own at every corner, mode and clock-port slew up to 80 ps, so the layout, ``REVISION`` and views stay those of release 1.4 (commit 6f2c1ea), and no release 1.5 is cut. Commit 366dfbb changes no RTL, constraint, flow or bench file: it adds the flat timing to ``make signoff`` and ``make release``, and was signed off again in run 39 with the same final DEF. The notes below on the chip tree and the port paths are new.

Changes in release 1.4
----------------------

Release 1.4 (commit 6f2c1ea, run 37) is the 1.2 GHz grade of release 1.3: the same function, ports, port budgets in picoseconds, floorplan, macro row, pins and power grid plan, with ``clk`` at 833 ps, laid out anew on every layer. Its layout is that of its first build, commit c3df2b4 (run 36), which was not signed off because one run of the testbench failed a check of its own at 833 ps; with that run's trials aimed (Test plan, Release 1.4, Capture port) the release is signed off, and the final DEF and every figure below are those of run 36. The hand-off views to take are those of commit 6f2c1ea. For the chip it changes these things:

- ``clk`` runs at up to 1.2 GHz (833 ps) in the functional mode. The crossings and raw resets are bounded by 833 ps. ``reg_clk`` and the shift mode stay at 100 MHz.
- The block takes 107.4 mW on the workload at 1.2 GHz against 99.8 mW at 1.0 GHz (run 36): 74.9 mW in the macros, 60.0 mW of it the specification's declared powers, and 32.5 mW in the standard cells. The four ports of the test ASIC take 429.4 mW, 30.1 mW more than release 1.3's.
- ``REVISION`` reads 0x01040000 (major 1, minor 4, metal revision 0). Every revision bit is on its ``TIELOx1``.
- Every view is new and must replace the release 1.3 views together. The timing models are written at 833 ps and give every port's setup and hold slack within 0.7 ps of the flat block at SS, TT and FF (run 36).
- The reference pins of the port budgets are ``u_burst_encoder.delayed_ctrl[0]$_DFF_P_/CLK`` for ``clk`` and ``u_reg_port.reg_reset$_DFF_P_/CLK`` for ``reg_clk``, and the clock insertion delays are those of the table in Clocks and resets.
- The 513 spare cells lie in the 19 clusters of release 1.3, all of them free, and every standard cell is at most 28.7 um from a spare of each kind (run 36).

Changes in release 1.3
----------------------

Release 1.3 (commit 80aece9, signed off in run 33) is a new layout of every layer, on the outline, pins, macro row and power grid plan of release 1.2. The block's ports, timing budgets and programmer-visible registers are those of release 1.2.1 but ``REVISION``. For the chip it changes these things:

- Each macro's clock stops in the cycles in which it is not accessed (Specification, Macro clock gates). On the workload the macros take 72.9 mW in place of 91.1 mW, and with the register gates of release 1.3 (Specification, Clock tree) the block takes 99.8 mW in place of 118.3 mW, so the four ports of the test ASIC take 73.8 mW less (runs 32 and 33). Of the macro figure, 60.0 mW are the specification's declared powers for the IR analysis, which do not change with the activity.
- ``REVISION`` reads 0x01030000 (major 1, minor 3, metal revision 0). Every revision bit is on its ``TIELOx1`` again.
- The 513 spare cells lie in the 19 clusters of release 1.2, all of them free: a metal-only change of release 1.3 starts from the full set. Every standard cell is at most 28.8 um from a spare of each kind (runs 32 and 33).
- Every view is new and must replace the release 1.2.1 views together. The timing models, netlist, parasitics and GDS are those of the new layout.
- The timing models are written with the router timing each input of a gate on its own, as the sign-off timer does, and give every port's setup and hold slack within 0.6 ps of the flat block at SS, TT and FF (run 33). The parasitics and the models come from the sign-off extractor's reading of the final DEF. The chip level is to time them with a timer that does the same. One that times inputs carrying one signal as switching together reads less hold at some ports: on the first release 1.3 layout ``cap_ready`` then had 76.5 ps in place of 82.2 ps at SS (run 28), still far above the limit.

Changes in release 1.2.1
------------------------

Release 1.2.1 is a change in the metal layers alone on the release 1.2 layout. Every cell, fill and decap cell of release 1.2 keeps its place and master, and the outline, pins, macros, power grid, clock tree and scan chains are those of release 1.2. For the chip it changes these things:

- ``STATUS`` bit 5 (``capture_full``) reads 1 while the capture path is full, so that a capture beat would be dropped (Interface, Capture port).
- ``REVISION`` reads 0x01020001: the metal revision is 1.
- The masks of V1 to V6 and M2 to M7 change, and M1, the cells and every layer below are unchanged, as ``checks/mask_diff.py`` finds by XOR of the two GDS files (run 23). A fab that holds the release 1.2 masks needs new masks for those twelve layers only.
- Ten spares are used (three gates and seven buffers, in clusters 4, 5, 6, 13, 15 and 16), and 503 are left for a further change. Every kind is left in every cluster but ``BUFx6f`` in clusters 5, 13 and 15, so that a cell can now lie up to 57.0 um from the nearest free ``BUFx6f`` (check ``check-spares-free``, run 23), and up to 28.4 um from a free spare of any other kind.
- The timing views, netlist, parasitics and GDS are those of the changed layout and must replace the release 1.2 views together.

Changes in release 1.2
----------------------

Release 1.2 keeps the outline, pins, macros, power grid, placement and clock tree of release 1.1. For the chip it changes three things:

- ``REVISION`` at 0x006 reads 0x01020000 (Interface, Register map). Software tells builds of the block apart by it, and its metal revision field counts the changes made in the metal layers alone. An access to 0x006 no longer fails.
- 513 spare cells in 19 clusters lie in free sites over the standard-cell area (Specification, Spare cells and revision ties). They are outside the scan chains, so the chain lengths and the scan description are those of release 1.1. The 38 spare flip-flops are clocked from leaf nets of ``clk`` and take part in the block's clock power.
- The timing views, netlist, parasitics and GDS are those of the changed layout, and must replace the release 1.1 views together.

A fix found after tape-out can be made in the metal layers alone. It is drawn on the release's final database: the spares of the nearest cluster are cut from their cluster's tie and joined to the signals of the fix, and only the changed nets are routed again. The block's signal wires run on M2 to M7 and reach the cell pins on M1 through V1, so such a change touches the masks of V1 to V6 and M2 to M7 that its wires cross, and leaves M1 and all layers below it as they are. The metal revision of ``REVISION`` is raised in the same change by moving one bit's net from its ``TIELOx1`` to the ``TIEHIx1`` beside it. The chip level must then take the block's new GDS and views, and rerun its own checks on them.

Views
-----

``make handoff`` builds the views below into ``build/handoff/`` from the final database of the released layout (``RELEASE_DIR``, by default ``build/pnr``, the full flow's layout of ``rtl/``; release 1.2.1's commit builds its metal-only change in ``build/eco``), after the whole flow from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``rtx_port.gds``
     - the final GDS, unchanged
   * - Abstract
     - ``rtx_port.lef``
     - the final database, with every pin and a full obstruction on each of M1 to M7
   * - Timing, one file for each corner
     - ``rtx_port_SS.lib``, ``rtx_port_TT.lib``, ``rtx_port_FF.lib``
     - the final database with its extracted parasitics, one corner in each session, each gate input timed on its own
   * - Netlist with scan
     - ``rtx_port.v``
     - the final netlist, without taps and fill
   * - Parasitics
     - ``rtx_port_SS.spef``, ``rtx_port_FF.spef``
     - the final DEF extracted by the sign-off extractor (OpenROAD's, with the platform's rules)
   * - Constraints, one file for each mode
     - ``rtx_port_func.sdc``, ``rtx_port_shift.sdc``
     - the mode's constraints with the sourced files written in place
   * - Scan chains
     - ``rtx_port.scan``
     - the netlist view, traced from each ``scan_out`` back through the SI pins
   * - Static IR drop
     - ``reports/ir.rpt``, ``reports/ir.png``
     - the final database, its extraction, ``rtx_port_func.sdc`` and the sign-off run of the same layout

The technology set-up script (``flow/setup_platform.py``) writes the seven-layer variant of the ASAP7 platform that every view was made with. The chip level must use the same variant.

The platform's extraction rules describe one process corner, so the two parasitics files hold the same extraction under the names of the corners that they serve.

The constraint files stand alone. Each port budget is counted from the clock pin of one register, chosen on the routed design as the register whose clock arrival lies nearest the mean of its clock at SS and FF, and the file names that pin as ``-reference_pin``. The clocks are propagated. The drivers and loads of the ports (``set_driving_cell`` and ``set_load``) stay in these files, but the timing models are written without them, so that the driver of ``clk`` is not counted into every arc.

The timing models carry the block's own clock tree as clock tree paths of ``clk`` and ``reg_clk``. OpenSTA counts that latency only on a propagated clock, and with ideal clocks it times the block as if its tree were ideal too. The SRAM macros have a typical view only, which stands in at all three corners. The model writer times each input of a gate on its own, as the sign-off timer does, and not inputs that carry one signal as switching together, which gives such a gate a shorter early delay (Changes in release 1.3).

The setup and hold arcs of the models hold the block's on-chip variation derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM macros). The clock-to-output and clock tree arcs hold none, because the model writer leaves the derates out of delay arcs. The chip level must therefore derate the delay arcs of the ``rtx_port`` cell with its design-wide ``set_timing_derate -cell_delay`` values, as it derates its own cells, and must give the cell no ``-cell_check`` derate. With 0.95 and 1.05 the models then time every port within 2 ps of the flat block with its derates. Timed without any derate, the clock-to-output arcs come out 5% short of the flat block's. The models leave out path exceptions that name ``-through`` or ``-to`` points, which in these constraints are the bounds between ``clk`` and ``reg_clk``.

Checks of the views
-------------------

``make handoff`` also checks the views, and fails where a check fails. Each check writes its report into ``build/handoff/reports/``.

.. list-table::
   :header-rows: 1

   * - Report
     - Compares
     - Leaves out
   * - ``abstract.rpt``
     - the abstract with the routed DEF: size, every port with its direction, use and pin shapes, and the layers of pins and obstructions
     - the shapes inside the obstructions
   * - ``liberty.rpt``, ``liberty_SS.rpt``, ``liberty_TT.rpt``, ``liberty_FF.rpt``
     - the ports of each timing model with those of the netlist, then at each corner the setup and hold slack of every timed port through that corner's model against the flat netlist with its extraction, both under ``rtx_port_func.sdc``
     - ``rst_n``, ``reg_rst_n`` and ``scan_in``, the shift mode, and the drivers and loads of the ports
   * - ``parasitics.rpt``
     - each parasitics file read on the netlist view, with every loaded net annotated
     - the values of the parasitics
   * - ``func_constraints.rpt``, ``shift_constraints.rpt``
     - the worst slacks of the routed design under each flat constraint file and under its sources
     - constraints that change no worst slack
   * - ``scan_description.rpt``
     - the trace behind ``rtx_port.scan`` on two broken copies of the netlist, one chain cut and one loop, which it must refuse
     - the shift itself, which ``make check-scan-shift`` simulates
   * - ``ir_limit.rpt``
     - the worst drop of each rail in ``ir.rpt``, as the router's solver gives it, with the 2.5% limit
     - current density

In the timing model comparison the flat session measures each port's slack and the arrival of each reference pin at that corner. The model session loads that corner's model alone under a top with the block as its one cell, and puts a virtual clock in place of each reference pin, arriving late on setup and early on hold as the reference pin does. The model session applies the design-wide delay derates of the constraints, as a chip level does, and leaves out those that name the block's own cells, whose effect the model's setup and hold arcs already hold. A difference above 2 ps between the two slacks of any port fails the check. ``rst_n``, ``reg_rst_n`` and ``scan_in`` are bounded by ``set_max_delay -ignore_clock_latency``, which cannot take the block's clock latency out of a model's setup arc, so they are not compared. TT has no parasitics file of its own and is compared on the one extraction.

Placement and pins
------------------

The block is a 4:1 rectangle. Its south long edge faces the PCS and carries ``pcs_tx_*`` over the west 70% and ``pcs_rx_*`` over the east 30%. Its north long edge faces the capture engine and carries ``cap_*`` over the east 30%. The west short edge carries the register port, the clocks, the resets and the scan ports. The east edge has no pins, so copies can abut there. The block uses M1 to M7 only, and its supply pins are the M7 straps.

Clocks and resets
-----------------

``clk`` runs at 1.2 GHz (833 ps) from release 1.4, at 1.0 GHz up to release 1.3, and ``reg_clk`` at 100 MHz, asynchronous to each other. In the shift mode both run at 100 MHz. ``rst_n`` and ``reg_rst_n`` are asserted asynchronously and must each be held for at least 80 ns. Each clock has its own tree inside the block, so the chip level delivers each clock to its port and balances the block's insertion delay below against its own registers.

.. list-table:: Clock insertion delay at the register clock pins, mode ``func``, run 36 (own clock-tree check on the released parasitics, midway between early and late, derates included)
   :header-rows: 1

   * - Clock
     - Corner
     - Min / mean / max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 353.4 / 363.6 / 381.4
     - 28.0
   * - ``clk``
     - TT
     - 258.6 / 268.5 / 281.4
     - 22.7
   * - ``clk``
     - FF
     - 204.9 / 213.9 / 224.7
     - 19.7
   * - ``reg_clk``
     - SS
     - 141.7 / 144.0 / 145.1
     - 3.5
   * - ``reg_clk``
     - TT
     - 104.2 / 107.6 / 109.1
     - 4.9
   * - ``reg_clk``
     - FF
     - 82.9 / 86.8 / 88.4
     - 5.6

From release 1.3 each macro is clocked through its own clock gate, an ``ICGx8DC`` beside the macro's clock pin, and in release 1.4 the macros are clocked within 14.4 ps of the registers' mean arrival of ``clk`` at SS (run 36; 6.0 ps in release 1.3). The skew limit is 50 ps, and the registers of ``clk`` spread over 28.0 ps at SS. Both constraint files limit the slew on every clock-path pin to 80 ps and on every data pin to 160 ps, and the worst clock-path slew of run 36 is 66.3 ps at SS, the worst data slew 131.0 ps. Of the 16,884 scan flip-flops, most are clocked through the block's 390 clock gates, 11 of which clock the macros. ``reg_clk`` reaches its registers 144.0 ps after its port at SS (159.4 ps in release 1.3), and the chip level balances it to the figures above. The tree's trunk nets are routed with double spacing on M4 to M7. The DEF leaves that rule out, because a reader that loads the kit's nine-layer technology refuses a rule without M8 and M9, so the wires in the DEF and the GDS are as routed and the database alone holds the rule.

Hold inside the block is met with the 5 ps margin of its hold repair: the worst hold slack is +4.8 ps (4.751 ps) at FF in the functional mode and in the shift mode (run 36, as in runs 32 and 33). The timing models hold no path inside the block, so a chip level that times through them does not see these paths. Timed flat, in a top of four copies of the final netlist, each with its own parasitics, the paths inside each copy keep exactly that slack (``make flat-timing``, runs 38 and 39):

.. list-table:: Flat chip-level timing of four copies, release 1.4, worst slack in ps (all four copies alike; alone / flat at the signed-off clock-port slew / flat at 80 ps)
   :header-rows: 1

   * - Corner, mode
     - Inner hold
     - Inner setup
     - Port hold
     - Port setup
   * - SS ``func``
     - 18.02 / 18.02 / 18.02
     - 47.47 / 47.47 / 47.47
     - 49.31 / 39.51 / 34.92
     - 18.24 / 7.71 / 3.66
   * - SS ``shift``
     - 18.02 / 18.02 / 18.02
     - 9,214.47, unchanged
     - 15.29 / 5.49 / 0.90
     - 609.45, unchanged
   * - TT ``func``
     - 10.39 / 10.39 / 10.39
     - 179.69, unchanged
     - 24.37 / 17.44 / 13.32
     - 127.24 / 120.02 / 115.90
   * - TT ``shift``
     - 10.39 / 10.39 / 10.39
     - 9,346.69, unchanged
     - 10.64 / 3.67 / -0.80
     - 683.45, unchanged
   * - FF ``func``
     - 4.75 / 4.75 / 4.75
     - 245.49, unchanged
     - 10.99 / 5.63 / 1.63 (``pcs_tx_ready``)
     - 184.20 / 178.84 / 174.84
   * - FF ``shift``
     - 4.75 / 4.75 / 4.75
     - 9,412.49, unchanged
     - 5.99 / 0.73 / -3.50 (``scan_in[0]``)
     - 725.19, unchanged

The chip tree of that top is a stand-in: each chip clock port drives a ``BUFx12_ASAP7_75t_L`` root over 1 fF and 10 ohm, the root four ``BUFx4_ASAP7_75t_L`` leaf buffers over a 40 fF, 100 ohm trunk, and each leaf buffer one copy's clock port over a 20 ohm leaf wire whose capacitance sets the slew at the port: the slew at which the block is signed off (21.7, 14.4 and 10.6 ps on ``clk`` and 16.5, 11.0 and 8.2 ps on ``reg_clk`` at SS, TT and FF, with the ``BUFx2_ASAP7_75t_R`` driver of the constraints), or the 80 ps clock-path limit. The tree adds about 45 ps of insertion at FF at the signed-off slew and 84 ps at 80 ps. The top is timed with the constraints' derates on the chip tree too, with reconvergence pessimism removal, and with each port's budget against the same reference pin of its own copy. The sign-off command's notes on closing report hold inside an ASAP7 block 4 to 6 ps worse flat than alone; here the inner paths lose nothing, because every inner path reaches both of its registers through the copy's clock port and the first buffer behind it, so the chip tree and the block's trunk are common to both clock paths and the reconvergence credit takes their derates back. A timer without the credit gives 5.3 ps of loss at the signed-off slew and 9.3 ps at 80 ps (FF, run 38).

The port paths do lose: their budgets count from the reference pin's clock arrival, early on hold for the launch outside and late at the capture register, with no credit for the chip tree between them, so their hold falls by the derates' spread over the chip tree's insertion, 11 to 12% of it at FF (5.4 ps at FF and 9.8 ps at SS at the signed-off slew). ``scan_in[0]`` then reads -3.50 ps of hold at FF in the shift mode with 80 ps at the clock port, and TT -0.80 ps. The budgets and their hold rule are those of release 1.4; the chip level times its own paths into the block from its own registers, with the credit that their common tree earns. For the figures above to stand, the chip level must:

- deliver each clock to the block's clock port on one net from its tree, and keep the slew at that port at 80 ps or less at every corner (the Specification's clock-path limit); within that range the inner hold of each copy is the block's own;
- time the block with reconvergence pessimism removal and the constraints' derates, and each gate input on its own, as the sign-off timer does;
- time its own paths into and out of the block from its own registers, so that their common tree earns its credit. Timed against virtual clocks at the reference pins, as the budgets are, port hold falls by 11 to 12% of the chip tree's insertion at FF, and ``scan_in[0]`` then needs 3.5 ps more hold at FF in the shift mode where the clock-port slew is 80 ps.

In the same top the hand-off timing models, with each copy's reference pins replaced by virtual clocks that arrive when the flat top's reference pins do, give every compared port within 1.41 ps of the flat netlists at SS, TT and FF, at both clock-port slews (``reg_req`` the worst at each). The models therefore hold at the chip level from the signed-off slew to 80 ps.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func``, input and output delay
     - Mode ``shift``
   * - ``pcs_rx_*``, ``pcs_tx_ready``, ``pcs_tx_*``
     - ``clk``
     - 350 ps max, 0 min
     - 4 ns max, 0 min
   * - ``cap_ready``, ``cap_*``
     - ``clk``
     - 450 ps max, 0 min
     - 4 ns max, 0 min
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``reg_clk``
     - 5 ns max, 0 min
     - 4 ns max, 0 min
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - ``scan_in`` bounded to 833 ps with no hold check, ``scan_out`` at 0
     - 4 ns max, 0 min
   * - ``scan_in[1..15]``, ``scan_out[1..15]``
     - ``clk``
     - ``scan_in`` bounded to 833 ps with no hold check, ``scan_out`` at 0
     - 4 ns max, 0 min
   * - ``scan_en``, ``scan_mode``
     - both
     - held at 0
     - 4 ns max, 0 min against each clock
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - bounded to 833 ps, no hold
     - as ``func``

Every budget is counted from the clock arrival at one register's clock pin, the one whose arrival lies nearest the mean of its clock at every corner. Both modes use the same pins, which the flat constraint files name as ``-reference_pin``: ``u_burst_encoder.delayed_ctrl[0]$_DFF_P_/CLK`` for ``clk`` and ``u_reg_port.reg_reset$_DFF_P_/CLK`` for ``reg_clk`` (run 36; release 1.3 used ``u_replay_controller.g_table[118].value[12]$_DFF_P_/CLK`` and ``u_reg_port.reg_rdata[20]$_DFFE_PP_/CLK``). ``cap_ready`` reaches the capture output register's clock-gate enable in the same cycle and so needs its full budget at the chip level. A minimum input delay of 0 against the mean arrival costs the inputs about 50 ps of hold at FF inside the block, which two delay cells behind each input port already pay. The block's ports have no buffers of their own. Each input meets one cell, a delay cell on 274 of the 332 inputs and a buffer on the rest, and each output is driven by one inverter or buffer, an ``INVx1`` on 429 of the 613 outputs (run 28). 108 ports that would otherwise meet logic or several cells have a buffer (run 28; 28 in release 1.1). The block is signed off with every input driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF, under the 160 ps slew limit at SS. A chip-level load above 4 fF, or a wire that an ``INVx1`` cannot drive within that limit, needs a buffer at the chip level.

In the shift mode every path from ``scan_en`` and ``scan_mode`` is bounded by the shift period with the 4 ns budget in its arrival, and its hold is checked against the clock of its register. ``scan_en`` drives a tree of 16 branch and 256 leaf buffers to the SE pins of the 16,884 scan flip-flops and the test enables of the 390 clock gates. ``scan_mode`` reaches only the 16 ``scan_out`` gates. The hand-off timing models are written from the functional constraints, which hold both at 0, so they have no arcs for them, and the chip level builds the enable tree of its four ports against these figures (``make scan-enable``, run 41; the delays count from the port after its driving cell):

.. list-table:: ``scan_en`` and ``scan_mode`` in the shift mode
   :header-rows: 1

   * - Corner
     - ``scan_en`` to SE and test enable pins, late
     - ``scan_en`` to those pins, early
     - ``scan_en`` worst setup, hold
     - ``scan_mode`` to ``scan_out``
     - ``scan_mode`` worst setup, hold
   * - SS
     - 151 to 741 ps
     - 126 to 592 ps
     - 4,793 ps, 45.0 ps
     - 96 to 124 ps
     - 1,487 ps, 86.4 ps
   * - TT
     - 109 to 513 ps
     - 91 to 430 ps
     - 5,152 ps, 32.5 ps
     - 68 to 89 ps
     - 1,624 ps, 58.3 ps
   * - FF
     - 86 to 396 ps
     - 72 to 331 ps
     - 5,346 ps, 22.6 ps
     - 52 to 70 ps
     - 1,701 ps, 42.3 ps

The spread of the ``scan_en`` insertion comes from the chain of six buffers that the slew repair put on the port net along the die, which the 16 branches tap from none to six buffers down. It costs little against the budget of 4 ns at 100 MHz. The worst hold of ``scan_en`` falls on the registers behind the first branch, which no chain buffer precedes.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - request toggle of the register port
     - ``clk``
     - two-flip-flop synchronizer (``sync_bit``)
   * - acknowledge toggle
     - ``reg_clk``
     - two-flip-flop synchronizer (``sync_bit``)
   * - address, write flag and write data
     - ``clk``
     - qualified: held from the launch of an access until the next, read only after the synchronized request toggle
   * - read data and error
     - ``reg_clk``
     - qualified: held from the answer until the next, taken only once the synchronized acknowledge toggle matches
   * - synchronized core reset, synchronized register reset
     - the other clock
     - ``sync_bit``, which retimes both edges
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - asynchronous assertion, release through ``reset_sync``

Each crossing path carries ``set_max_delay -ignore_clock_latency`` of the functional core period (833 ps from release 1.4, in both modes) with its hold check removed, and the chip level needs no constraint of its own between the two clocks.

These estimates and limits stay with the views:

- Every timing figure that touches the SRAM macros rests on their typical-only Liberty, which stands in at all three corners with a 10% derate, so those figures are estimates.
- The platform has one set of RC rules, so the SS and FF parasitics views are the same extraction.
- The net and cell names of the reset synchronizers use a ``.`` between levels, as every other name of the flat netlist does, so the DEF, the netlist and the SPEF name them alike.

Power
-----

The static IR drop of the block itself is at most 2.5% on each rail, with the macros taken at 6 mW for each 256x64 and 3 mW for each 256x34. The chip grid must connect to every M7 strap. At a chip level that adds its own drop, the two shares must be agreed so that their sum stays within the chip's budget.

``reports/ir.rpt`` gives the worst drop of ``VDD`` and ``VSS`` in mV and as a share of the supply, with its place on the die, the instance at that node and the nearest macro, and the worst drop at a standard cell. For a macro the place is the solver's point for the instance, and the drop is that of its worst pin node. The router's static analysis solves each rail on the final database at the typical corner (0.7 V). Each rail is fed over its block pins, which are the full length of every M7 strap, since the block has no pads or bumps of its own. The layer resistances are those that the database holds, which are the kit's values per square and per cut, and no RC settings are read, so the platform's estimation figures play no part. The report lists the resistances that it used. ``reports/ir.png`` shows both rails (``VDD`` above ``VSS``) with the macros outlined and the worst node crossed. Its scale runs from blue at no drop to red at the limit, and magenta marks nodes above the limit.

The standard cells' power comes from the switching activity of the workload as the sign-off run's power check recorded it (``activity/activity.tcl`` in ``SIGNOFF_OUT``, by default ``build/signoff/rtx_port``, named by ``IR_ACTIVITY``). The values are read from that file and set with ``set_power_activity``, and the timer computes each cell's power from them at the typical corner. Each macro takes the specification's figure in place of its Liberty power. The report fails if the file is missing, if one of its lines does not read, or if fewer than 95% of its pins and ports are found in the design.

The sign-off figures are the judged ones. The report sets them beside its own, read from the sign-off run's ``report.json``, with the power and corner that they rest on, and it fails if that run was made on another ``final.def``. The two solvers agree within about 10% on the standard cells at equal power, but not at the macros. The router's solver spreads a macro's current evenly over the M4 stripes of its supply pins and does not join the stripes inside the macro, whereas the sign-off solver takes each macro's pin as one node. Where a macro's stripes reach a rail only through the M5 straps, the router therefore gives the higher drop. That was so for VSS at the north edge until the grid gained a VSS strap there (run 10), when the router read 2.58% on VSS. On run 17 the two solvers agree within 10% on both rails (VDD 10.0 mV against 11.0, VSS 9.6 mV against 10.3). The sign-off also adds the specification's figure to each macro's Liberty power, which takes the macros to 91 mW against 60 mW in the report. The report notes both causes on any rail that differs by more than 10%.

Test
----

There are 16 scan chains: ``scan_in[0]`` to ``scan_out[0]`` on ``reg_clk``, and 15 balanced chains on ``clk``. The scan outputs are 0 while ``scan_mode`` is 0. ASAP7's scan flip-flops have only an inverted output, so a chain may invert the shifted data.

To shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run at 100 MHz from the tester, rising together. Each rising edge moves every chain by one flop, and ``scan_out`` shows the output of the last flop of its chain through the ``scan_mode`` gate, so it can be strobed before the next edge. ``rst_n`` and ``reg_rst_n`` are held high, with both clocks running, from at least 80 ns before the first shift until the last unload. The stages of the reset synchronizers lie outside the chains and cannot be loaded, so they must have released the synchronized resets by then.

Hold between ``clk`` and ``reg_clk`` is not checked in either mode. In capture, pulse ``clk`` and ``reg_clk`` in separate capture cycles, or mask the ``clk`` flops that take data from ``reg_clk`` (the core's copies of the access address, write data and write flag, and the request synchronizer's first stage).

``rtx_port.scan`` describes the chains as the netlist view has them. It is traced from each ``scan_out`` port back through the output buffer, the ``scan_mode`` gate and every SI pin to ``scan_in``, and the trace fails if a chain does not reach its own ``scan_in``, a flop is reached twice, a chain mixes clocks, or a scan flop lies on no chain. Lines that start with ``#`` are comments. Each chain starts with a header line and ends with ``end chain N``:

.. code-block:: text

   chain 0 clock reg_clk scan_in scan_in[0] scan_out scan_out[0] length 87 inversion 1
   0 1 u_reg_port.host_addr[3]$_DFFE_PP_
   1 0 u_reg_port.reg_reset$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``clock``
     - the clock port that clocks every flop of the chain, on its rising edge
   * - ``length``
     - the number of flops, and the number of shifts that loads the chain
   * - ``inversion`` (header)
     - 1 if a bit at ``scan_in`` reaches ``scan_out`` inverted after ``length`` shifts
   * - position
     - 0 for the flop whose SI is driven from ``scan_in``, up to ``length`` - 1 for the flop that drives ``scan_out``
   * - ``inversion`` (position)
     - 1 if the flop's QN output holds the complement of the bit that was shifted in at ``scan_in``, counting every inverting cell and flop output between them
   * - flop
     - the instance name in ``rtx_port.v``, where names with other characters than letters, digits, ``_`` and ``$`` are escaped identifiers

The bit shifted in first ends at position ``length`` - 1. A chain is loaded with bit b for position k by applying b XOR (inversion of k) at ``scan_in`` in shift cycle ``length`` - 1 - k. The QN output of position k is seen at ``scan_out`` after ``length`` - 1 - k further shifts, inverted where the header's inversion and that of position k differ.
