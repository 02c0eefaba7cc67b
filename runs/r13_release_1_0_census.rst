Run 13: census of release 1.0
=============================

Commit 979faa9, which differs from release 1.0 (0e44f5d) only in documents, was built from an empty folder with ``make signoff``. The sign-off command gave the figures of runs 11 and 12 exactly:

::

    figures: bench_tx_gbps=248.2 bench_rx_gbps=248.2 bench_replay_cycles=10 synth_cells=51315 die_area_um2=32530
      core_area_um2=30601 cell_area_um2=11447 wire_length_um=5.6079e+05 power_mw=122.48 period_ns=1
      setup_slack_ns=0.044932 hold_slack_ns=0.007339 ...
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks are not counted. They ran after the layout scripts had been changed for run 14 in the same checkout, so make rebuilt the back end under them, and the scan and hand-off steps failed on that mixed layout (``signoff: 2 of 8 steps failed``). Run 12's own checks stand for release 1.0.

The buffer census (``flow/buffer_census.py``, ``make census``) traced each buffer that the layout added to the net of the synthesized netlist that it serves. The stage, mode and slack before repair of the hold buffers come from the clock-tree and global-routing stages run again on this placement with the census added, which gave the same 61,538 cells.

Repair buffers
--------------

All 4,904 repair buffers were put in for slew (``load_slew``), 4,815 of them by the repair at placement. None was put in for capacitance, fanout or setup.

.. list-table::
   :header-rows: 1

   * - Class of the served net
     - Nets
     - Buffers
     - Median fanout
     - Median half-perimeter (um)
     - Drivers x1 or x2
   * - Short nets (the rest)
     - 1,541
     - 1,632
     - 7
     - 41
     - 1,439
   * - High fanout (32 loads or more)
     - 369
     - 1,279
     - 60
     - 80
     - 169
   * - ``scan_en`` and the resets
     - 3
     - 957
     - 
     - 
     - 
   * - Macro pins
     - 374
     - 576
     - 3
     - 88
     - 207
   * - Long nets (100 um or more)
     - 164
     - 296
     - 6
     - 117
     - 122
   * - Port nets
     - 143
     - 164
     - 1
     - 124
     - 56

``scan_en`` alone took 950 buffers for its 17,192 pins, most of them BUFx3 and BUFx5. Nets of 60 um or more took 2,530 of the 4,904, and their routed wire lay 48 to 66% on M5 to M7. The repair chose BUFx3 1,514 times and BUFx2 698 times. The 17 nets of fanout 257 (the select lines of the 256-bit multiplexers) took 10 to 16 buffers each.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Stage and mode
     - Path kind
     - Buffers
     - Slack before repair (ps)
     - Capture clock later than launch (ps)
   * - clock tree, ``func``
     - port input
     - 873
     - -35.3 median, -38.8 worst
     - 261 (the port's clock is the mean arrival)
   * - clock tree, ``func``
     - macro data pins
     - 145
     - not listed by the census's path search
     - 
   * - clock tree, ``func``
     - scan link and register to register
     - 230
     - most met the 5 ps margin
     - 30
   * - global routing, ``func``
     - scan link and register to register
     - 1,148
     - 1,123 met the margin, 25 were under it (worst -9.6)
     - 31
   * - global routing, ``func``
     - port input and macro data pins
     - 149
     - -35.1 median
     - 261
   * - global routing, ``shift``
     - port input, scan link
     - 323
     - -34.8 median at ports
     - 262

The cause is two-fold. Hold was repaired twice: 1,140 of the 1,248 clock-tree buffers sat on nets that global routing padded again, because the clock nets' estimate moves once they are routed. And the repair at global routing pads ends that already meet the margin unless told not to: with hold left to global routing alone (run 14, build A), 330 ends were under 5 ps there, yet 1,706 got buffers. The port inputs need about 40 ps at FF and 50 at SS against the 0 min input delay, which chains of three to five BUFx2 gave, since the delay cells (``HB*xp67``) were barred with the other small cells.

Power
-----

On the workload at TT the sign-off command gave 122.5 mW: 91.1 mW for the macros and 31.4 mW for the standard cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Flip-flops
     - 12.62
     - 1.59
     - 14.22
   * - Netlist logic
     - 2.72
     - 4.14
     - 6.87
   * - Clock tree buffers and clock gates
     - 2.45
     - 3.71
     - 6.16
   * - Repair buffers
     - 0.69
     - 2.10
     - 2.80
   * - Hold buffers
     - 0.64
     - 0.25
     - 0.89
   * - Port buffers
     - 0.19
     - 0.27
     - 0.46

Leakage is 0.03 mW of the standard cells at TT. By unit, the replay controller took 3.83 mW, the receive checker 2.69, the burst encoder 2.34, the lane striper 1.95, the capture port 1.79 and the CSR block 0.98, besides the flat logic and the added cells. Of the 16,884 scan flip-flops, 13,636 (81%) were behind one of the 308 clock gates. About 2,200 flip-flops were clocked on every cycle while their data stood still, each at about 1.2 uW: the fault table's masks and control words (0.73 mW), the statistics counters (0.58 mW), the script queue and the script RAM's data words, the transmit calendar and the receive XON pages.

The gates' enables, read from the same activity, show that the largest gates seldom close: the encoder's beat gate (892 flip-flops, 1.44 mW of clock power behind it) was enabled on every cycle, the buffer write gate (290) and the select and checker data gates (256 each) on 99.5% of cycles, and the macro and read stage gates (260 each) on 85%. Only the capture queue entries (enabled on 17% of cycles), the beat FIFO entries (11%), the skid entries (42%) and the payload slot gates (0.5 to 22%) held their registers still for much of the workload. ``make power-census`` lists every gate with its enable activity, its flip-flops and the clock power behind it.

Each macro took 2.82 mW from its Liberty model, 2.69 mW of it at the clock pin whether the macro was accessed or not, and 0.13 mW of leakage. The eleven make 31.1 mW. The other 60.0 mW are the powers that the specification declares for the IR analysis (6 mW for each 256x64 and 3 mW for each 256x34), which the sign-off command adds.
