Run 14: area and power recovery trials
======================================

Each change was judged at placement or global routing on run 13's causes, then in full builds through GDS with the sign-off command's slack, electrical, clocks and power checks. The builds ran in scratch folders from the scripts of the day, one change at a time where the stage allowed it.

Repair at placement
-------------------

On run 13's placement before its repair, each variant ran the repair at placement and the setup repair, with placement estimates at SS. The trial sizing raised registers too; the flow leaves them at their size (see below).

.. list-table::
   :header-rows: 1

   * - Variant
     - Repair buffers
     - WNS after setup repair (ps)
   * - As built (run 13)
     - 4,815
     - +41.1
   * - Nets of 60 um or more on M4 to M7
     - 4,740
     - +40.4
   * - Drivers of nets over the limit take the next drive strength, up to four rounds
     - 4,064
     - +47.0
   * - Sizing, nets of 100 um or more on M4 to M7
     - 3,994
     - +50.6
   * - Sizing, BUFx4 and below barred in the repair
     - 3,418
     - +28.9
   * - Sizing, 60 um nets on M4 to M7, BUFx4 and below barred
     - 3,188
     - +56.5
   * - The same with BUFx5 and below barred
     - 3,018
     - +44.2
   * - The same without port buffers (939 fewer cells)
     - 3,103
     - +41.3
   * - The same with the repair planning every net anew
     - 3,267
     - 
   * - The same with buffer pruning off
     - 3,096
     - 

The sizing cured the weak drivers of short nets, the layer range took 230 buffers off and gave back 28 ps of slack beside the larger buffers, and the larger buffers covered a net with fewer stages. The flow keeps all four, and ports get a buffer only where one is still needed. An estimate of 25 ohm/um for signal wires in place of the platform's 32 (the mean of run 13's routed layers) gave 3,932 repair buffers at global routing and 1,770 more logic cells from the setup repair, so the platform's value stays. Sizing registers as well as gates (build P1) came out 630 placed cells above build f1 once the tree and hold repair were in, so registers keep their size.

Hold
----

On run 13's placement, through global routing:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold repair
     - Hold buffers
     - Hold WNS at FF after repair (ps)
   * - B0 (run 13 again)
     - clock tree and global routing, BUFx2 and BUFx4
     - 2,868
     - +7.1
   * - A
     - global routing only, delay cells freed
     - 2,721
     - +8.8
   * - A2
     - as A, only the ends under the 5 ps margin
     - 622
     - +5.2

Build f1, which repaired hold as A2 does, missed hold by 3.7 ps at FF at three ends in the sign-off command, since the repair leaves ends right at the margin and the extraction moves a few below it. Stage ``11_eco`` extracts the routed design, repairs the ends under the margin in each mode with the same 5 ps, and routes the touched nets again: 7 to 11 cells in builds f3 and f6, no router violation, and the sign-off slack check passed. Run 17 moved the ECO onto the sign-off command's own extraction (design review finding 16).

Clock tree and synthesis
------------------------

On one placement, BUFx16f in the tree's buffer list gave 1,198 tree buffers against 1,260, clusters of 32 sinks 1,155, and a 40 um cluster span 1,158 with 3,200 more logic cells from the setup repair. None was kept: the gains lay within the spread between placements. Synthesis aimed at area alone gave 51,342 cells, and synthesis at its highest effort 51,315, against 51,315, so the synthesized netlist was already as small as this RTL allowed.

Clock gates
-----------

The 56 clock gates of commit eca8744 (1,612 flip-flops, see run 13) took synthesis from 51,315 to 49,979 cells, because the hold multiplexers of those registers went away. On the gated netlist (build f5) the setup repair after the tree, with setup already met, rebuffered 1,804 nets with pairs of inverters for 0.1 to 0.2% of area, 1,800 cells more. The clock-tree stage now repairs setup only where the tree broke it.

Not tried
---------

The 17 select nets of fanout 257 that feed the 256-bit multiplexers still took 7 to 10 buffers each after these changes, about 150 in all. A copy of each select register for every quarter of its loads would still leave 64 loads over about 130 um to each copy, so it was not tried for so few cells. The registers that drive the other high-fanout nets were left alone for the same reason.

Full builds
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Content
     - Placed cells
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Sign-off checks run
   * - f1
     - run 13's netlist; sizing, layers, larger buffers, no port buffers, hold once
     - 57,056
     - +14.8 (flow)
     - -3.7
     - slack failed (hold), electrical failed (19 ports meet logic)
   * - f3
     - f1 with ports that meet logic buffered, the hold ECO and a ``scan_en`` tree
     - 57,086
     - 
     - 
     - slack, electrical passed
   * - f6
     - f3 on the gated netlist, setup repair after the tree only where broken, ``scan_en`` leaves of 68 pins
     - 55,440
     - +19.4 (flow)
     - +5.3 (flow)
     - slack, electrical, clocks and power passed; standard cells 27.2 mW

Build f6 is commit 132a86a's flow on commit eca8744's RTL, and run 15 is its full sign-off.
