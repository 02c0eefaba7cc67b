Run 20: the flow's extraction against the sign-off extraction on the macro clock paths
=======================================================================================

Since release 1.1 the flow's own extraction has clocked the macros 6 to 12 ps earlier than the sign-off command's extraction of the same layout (design review finding 16). This run compares both on the routed stage of the release 1.1 layout of run 19 (``build/pnr/10_route_detail``): the flow's ``10_route_detail.spef`` against the sign-off command's extraction of ``10_route_detail_signoff.def`` (its SS, FF and TT files are byte for byte the same). Arrivals were read with the open timer, one corner a session, on ``constraints/func.sdc``.

Cause
-----

The two come from different extraction engines. The flow extracts in the router's session, and the router has its own engine. The sign-off command runs OpenROAD's extractor. With the same layout, rules file and cut resistances they build different RC networks on the long M4 and M5 clock wires. OpenROAD's extractor makes one resistor per wire segment (816 ohm on ``clknet_1_0_0_clk``), splits the ground capacitance between the two ends and puts all of the segment's coupling at the far end. On the 62 clock-path resistors of 100 ohm or more, 57.3 fF of coupling sits at the far end and 3.5 fF at the near end. The router's engine cuts the same wires into pieces of about 48 ohm with the capacitance spread along them. It also finds less coupling: over the 42 nets of the paths, 225.3 fF in all (51.0 coupling, 174.3 ground) against 231.4 fF (72.6, 158.8). Resistance agrees within 1.2%.

Summed along each path, the Elmore wire delay is 7 to 11 ps higher on the sign-off extraction, about 70% of it from where the capacitance sits and 1.6 to 3.1 ps from the higher totals. In the timer, 5 to 8 ps of the later arrival is wire delay and 1.3 to 3.8 ps is cell delay from the larger load (SS, early). The router's timer reads the sign-off file within 0.7 ps of the open timer, so the timers play no part.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - Hypothesis
     - Measurement
     - Result
   * - The cut resistances are stored in the wrong unit, so the flow's vias are near 0 ohm
     - A session set up as the flow's holds ``V1=17.2 ... V6=8.2`` ohm per cut after the platform's RC settings, and both files have 17.2 ohm via resistors. Total resistance on the 42 nets: 33,120 against 33,501 ohm
     - false for the flow; a session without Liberty would store 0.0172 ohm
   * - The seven-layer rules file and LEF, corner scaling or the clock rule left out of the sign-off DEF change the capacitance
     - OpenROAD's extractor on the seven-layer LEF and rules gives ``Extract 58648 nets, 671981 rsegs, 671981 caps, 954162 ccs``, sign-off's line, and a file with 0 lines differing from sign-off's. The clock rule is worth at most 0.35 ps, the other way
     - false
   * - The engine builds another network on long segments
     - Every extraction setting of the router (coupling model, context depth, segment resistance, engine version) moves each path by 0.3 ps or less, or away from sign-off. OpenROAD's extractor run as the flow would run it gives the sign-off file
     - confirmed

Clock arrival at the macros
---------------------------

Early arrival at each macro's ``clk`` pin in ps: the flow's extraction, the sign-off extraction, and OpenROAD's extractor run by the flow (``flow/extract.tcl``).

.. list-table::
   :header-rows: 1

   * - Macro
     - FF flow
     - FF sign-off
     - FF by ``flow/extract.tcl``
     - SS flow
     - SS sign-off
     - SS by ``flow/extract.tcl``
   * - ``g_bank[0].g_slot[0]``
     - 208.92
     - 219.12
     - 219.12
     - 351.23
     - 363.34
     - 363.34
   * - ``g_bank[0].g_slot[1]``
     - 211.26
     - 219.11
     - 219.11
     - 358.24
     - 367.69
     - 367.69
   * - ``g_bank[0].g_slot[2]``
     - 210.65
     - 217.50
     - 217.50
     - 354.22
     - 362.09
     - 362.09
   * - ``g_bank[0].g_slot[3]``
     - 205.79
     - 214.59
     - 214.59
     - 348.46
     - 359.09
     - 359.09
   * - ``g_bank[0].flags``
     - 208.66
     - 214.88
     - 214.88
     - 352.42
     - 359.65
     - 359.65
   * - ``g_bank[1].g_slot[0]``
     - 208.49
     - 218.74
     - 218.74
     - 350.79
     - 362.96
     - 362.96
   * - ``g_bank[1].g_slot[1]``
     - 211.67
     - 218.90
     - 218.90
     - 358.59
     - 367.41
     - 367.41
   * - ``g_bank[1].g_slot[2]``
     - 211.27
     - 216.94
     - 216.94
     - 354.81
     - 361.48
     - 361.48
   * - ``g_bank[1].g_slot[3]``
     - 206.17
     - 213.59
     - 213.59
     - 349.33
     - 358.10
     - 358.10
   * - ``g_bank[1].flags``
     - 209.38
     - 215.60
     - 215.60
     - 353.07
     - 360.30
     - 360.30
   * - script RAM
     - 202.24
     - 211.45
     - 211.45
     - 343.89
     - 354.71
     - 354.71

Some nets of the paths, flow against sign-off (total capacitance, coupling, resistance, and Elmore delay from driver to the load on the path):

.. list-table::
   :header-rows: 1

   * - Net
     - C fF
     - Coupling fF
     - R ohm
     - Elmore ps
   * - ``clknet_0_clk`` to ``clkbuf_1_0_0_clk``
     - 14.78 / 15.94
     - 2.95 / 3.44
     - 1,621 / 1,628
     - 12.24 / 13.96
   * - ``clknet_1_0_0_clk`` to ``clkbuf_2_0_0_clk``
     - 10.69 / 11.44
     - 3.64 / 5.29
     - 1,026 / 1,031
     - 5.45 / 7.94
   * - ``clknet_2_0_0_clk`` to ``clkbuf_3_1_0_clk``
     - 23.89 / 25.23
     - 8.50 / 11.22
     - 2,283 / 2,294
     - 7.89 / 11.12
   * - ``clknet_leaf_0_clk`` to ``clkbuf_5_0_0_clk``
     - 18.92 / 19.66
     - 7.22 / 8.71
     - 2,314 / 2,338
     - 7.09 / 9.43
   * - ``clknet_leaf_46_clk`` to ``macro_clock_541428``
     - 12.74 / 14.07
     - 2.13 / 2.81
     - 1,684 / 1,698
     - 10.32 / 11.86

Fix
---

The released layout takes its parasitics from OpenROAD's extractor. The final stage of the ECO (``flow/eco_final.tcl``) writes the sign-off DEF and runs ``flow/extract.tcl`` on it in an OpenROAD session, which reads the Liberty first so that the platform's cut resistances are stored in ohms, stops if any cut holds less than 1 ohm, and writes the SPEF that the final reports, the hand-off parasitics and the clock-tree check read. The stop was seen to fail on a bad input (a session in ohm units ends ``cut layer V1 holds 0.0172 ohm per cut``). The hold repair of the ECO keeps reading the sign-off command's own extraction. The release 1.1 flow (``flow/route_detail.tcl``, ``flow/final.tcl``) keeps the router's extraction, because the scripts of the frozen layout stay as they are. The release 1.2 result is in run 21.

The clock-tree check (``checks/clock_tree.py``) used to extract in an OpenROAD session without Liberty, in which the cuts have 0 ohm (3.6% of the resistance on the macro clock paths). It now reads the released SPEF.

Not checked: register clock pins were not tabulated, and only this rebuild's routed stage was measured.
