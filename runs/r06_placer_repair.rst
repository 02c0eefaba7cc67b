Run 06: the placer's own repair passes
======================================

Run 05 (PNR_DIR build/run05, 8 threads) placed 67,077 cells where run 04 had 65,571, although its hold buffers fell from 8,954 to 3,292. The logic cells had grown from 35,518 to 41,198.

The growth came from global placement. Timing-driven placement repairs the netlist twice, at overflows of about 0.3 and 0.18, and keeps the result. Under the new 160 ps data slew limit the first pass, on a half-spread placement with long estimated wires, kept 754 um2 (7.5% of the cell area), both passes together 802 um2 (7.9%), and the placement ended with 10,690 ``rebuffer`` cells against 3,845 in run 04.

Fix. Global placement keeps none of its repair passes (``-keep_resize_below_overflow 0``); nets are still weighted by slack. The repair after placement then buffered 2,546 nets with 4,815 buffers for the slew limit, on the final wires.

Run 06 (PNR_DIR build/run06, 6 threads, from run 05's netlist) placed 61,380 cells with 2,684 hold buffers. Setup at SS after detailed routing fell from 42.4 to 14.6 ps in the flow's own timing, with the 32-bit counter of ``csr`` the worst path as in run 02.

The clock check of the new constraints found the macro clock leaves over the 80 ps clock-path limit at SS (83 ps at the output of each ``BUFx4`` leaf into a macro clock pin, in run 04 as well), which is the subject of run 07.

Not run here: the sign-off command.
