Run 05: causes of the hold buffers
==================================

Run 04 placed 65,571 cells, of which 8,954 were hold buffers. The clock-tree stage of run 04 was run again on its own placement and stopped before any repair, and the hold slack of every endpoint at FF in mode ``func`` was read with the clock skew between launch and capture register and the credit for the common clock path.

The common path is credited. Every hold path of the repair sessions carries its ``clock reconvergence pessimism`` line (median 21.4 ps on scan links), so the 5% derates are not charged twice to the shared part of the tree.

The scan links are the cause. The chains were stitched at global placement, before the tree existed, and 10,965 of the 16,868 links joined flip-flops on different leaf nets. A link on one leaf has about 10 ps of skew, a link between two leaves 20 to 45 ps:

.. list-table:: Scan links of run 04 before repair, FF, ``func`` (endpoints under 30 ps)
   :header-rows: 1

   * - Launch to capture skew (ps)
     - Links
     - Median hold slack (ps)
     - Links under the 10 ps margin
   * - -45 to -35
     - 114
     - -0.7
     - 100
   * - -35 to -25
     - 2,378
     - 5.9
     - 1,965
   * - -25 to -15
     - 7,638
     - 15.0
     - 1,591
   * - -15 to -5
     - 4,457
     - 23.5
     - 9

Of the 3,665 scan links under the margin, 3,658 joined two leaves. The functional paths had 11 endpoints under it, the inputs 309 (each about 33 ps short, which the zero minimum input delay against the mean arrival asks for) and the macro pins 497.

The margin was larger than the drift it covers. The hold slack of each endpoint as the repair estimates it at global routing was compared with the figure of the sign-off command's own extraction of the routed run 04 layout (the same figure, 8.49 ps worst, that sign-off reported as 8.3 ps). Among the 563 endpoints estimated under 15 ps, the extracted slack was at most 4.3 ps lower and 0.2 ps lower at the median, so the repair margin is now 5 ps in place of 10.

Fix. The clock-tree stage stitches the chains again once the tree is built: the flip-flops of one leaf net are walked together, leaf groups follow one another in bands from south to north, the chains stay balanced, and buffers that only served the old links are removed. The same stage run on run 06's placement left 927 links between leaves, and 187 scan endpoints under 10 ps before repair where there had been 3,665.

The first run with both changes (run 05, PNR_DIR build/run05, 8 threads, signed off with --only slack,electrical,clocks at setup +53.8 ps and hold +5.0 ps) then placed 67,077 cells with 3,292 hold buffers. The new data slew limit made the placer's own repair passes keep 6,900 inverters and buffers during global placement, which is the subject of run 06.

Not run here: the sign-off command in full.
