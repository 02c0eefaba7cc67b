Run 34: release 1.3 laid out at 833 ps
======================================

Development clone of commit 4b702be (release 1.3's RTL, REVISION still 0x01030000) with ``clk`` at 833 ps in the functional constraints, the crossing and reset bounds at 833 ps and ``design.json`` at 0.833 ns, and no other change. Synthesis and every layout stage ran from an empty build folder with eight threads. The setup census of each stage (``setup_census`` in the flow, read by ``flow/path_classes.py``) lists the endpoints under 50 ps at SS with the unit and kind of each end, the logic depth and the share of the path delay in wires. The trial then ran to the final stage, and the sign-off command checked slack, electrical, clocks, power, IR drop and corners on it.

Where release 1.3's layout stands at 833 ps
-------------------------------------------

On the release 1.3 layout (run 33) every functional setup slack at SS falls by 166.7 ps at 833 ps. Its sign-off endpoint list has 292 endpoints under 166.7 ps, so the layout would fail on 292 endpoints, with a worst slack of -106.5 ps (Design review, finding 40). The classes of run 33 closest to the new period:

::

    start                 end                       count   WNS at 1000 ps
    u_script_ram macro    u_script_sequencer          148    60.2
    u_lane_striper        u_lane_striper             1506    60.3
    u_receive_checker     u_receive_checker gate        8    61.6
    u_replay_controller   u_replay_controller       14830    76.5
    u_burst_encoder       u_burst_encoder            2041    82.8
    u_csr                 u_lane_striper              124    86.0
    port                  u_capture_port gate           1   146.1

Synthesis
---------

With the period at 833 ps, synthesis gave 50,049 cells with 5.6% SLVT and, by ideal clocks and fan-out wires, a worst slack of -105.6 ps and -10,487 ps of TNS, against 49,753 cells and 3.0% SLVT at 1000 ps.

Failing endpoints at placement, before the repair
-------------------------------------------------

The census taken after the slew repair and before the setup repair of the placement stage (ideal clocks, placement wires) holds 207 failing endpoints, WNS -109.3 ps and TNS -3,949.3 ps:

.. list-table:: Failing endpoints at placement before the setup repair, by class (run 34)
   :header-rows: 1

   * - Start
     - End
     - Count
     - WNS (ps)
     - TNS (ps)
     - Logic cells (median)
     - Buffers (median)
     - Wire share
     - Worst endpoint
   * - ``u_receive_checker``
     - ``u_receive_checker``
     - 42
     - -109.3
     - -820.9
     - 8
     - 4
     - 2%
     - ``request_seq[4]``
   * - ``u_replay_controller``
     - ``u_replay_controller``
     - 33
     - -74.5
     - -1,104.0
     - 9
     - 4
     - 2%
     - ``oldest_address[7]``
   * - script RAM read data
     - ``u_script_sequencer``
     - 10
     - -73.0
     - -421.1
     - 10.5
     - 2.5
     - 10%
     - ``predict_target``
   * - ``u_burst_encoder``
     - ``u_payload_generator``
     - 117
     - -37.3
     - -1,509.3
     - 9
     - 4
     - 3%
     - ``g_slot[13].value[1]``
   * - ``u_csr``
     - ``u_csr``
     - 4
     - -25.4
     - -91.1
     - 5
     - 5
     - 3%
     - ``host_rdata[2]``
   * - ``u_script_sequencer``
     - ``u_script_sequencer``
     - 1
     - -2.9
     - -2.9
     - 7
     - 5
     - 4%
     - ``exec_words[4]``

Every class is cell delay: wires take 2 to 10% of the path, and the paths have 5 to 11 logic cells with 2 to 5 buffers, in cells that synthesis and the placement had sized for 1000 ps. The causes by class:

- Receive checker: the request verdict, the checker's CRC24 output compared with the received field and gated with the candidate, into ``request_seq`` and ``rx_request_seq`` (Design review, finding 43).
- Replay controller: the window walk, from ``walk_index`` and the arrival sequence through the window compare into ``oldest_address`` and ``walk_index`` (finding 40).
- Script RAM: the macro's 240 ps of clock to output (218 ps with the 10% derate) ahead of the loop compare, the jump select and the 8-bit increment into ``fetch_address`` and ``predict_target`` (finding 41). The 10% wire share is the read data's run from the macro pins.
- Encoder to payload generator: the source stall, the encoder's advance decision fanned out to the 16 PRBS slots' load enables (117 endpoints, 4 buffers on the way).
- CSR: the read multiplexer into ``host_rdata`` and the 32-bit counters.

The placement's own setup repair cleared every class: 17,921 cells resized (6,269 up and 9,555 to another threshold voltage) and 1,923 buffers inserted, 455 removed, for 0.7% more area. After it the worst endpoint had +22.2 ps.

Global route
------------

On global-route wires, after the tree and its repair, six endpoints of one class failed before the stage's repair:

::

    route_global: setup WNS -15.3 ps at SS, TNS -63.4 ps, hold WNS -48.2 ps at FF and -74.7 ps at SS
    u_replay_controller  u_replay_controller  6  -15.3  -63.4  14 logic cells, 5 buffers, 4% wire  walk_index[7]

The stage's repair resized 12,406 cells (8,091 of them to another threshold voltage) and inserted 359 buffers:

::

    route_global: setup WNS 12.2 ps at SS, TNS 0.0 ps, hold WNS 5.1 ps at FF and 18.4 ps at SS
    route_global: overflow 0, usage 22.63% of the adjusted tracks

Sign-off of the trial
---------------------

The final stage gave 57,786 placed cells (SLVT 4.7% by the project's cell check). The sign-off command on the final layout (``--only slack,electrical,clocks,power,ir,corners``) passed all six checks:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=106.97 period_ns=0.833 setup_slack_ns=0.026588 hold_slack_ns=0.005173

.. list-table:: Classes nearest the period at sign-off, SS, func (run 34 against run 33)
   :header-rows: 1

   * - Start
     - End
     - WNS at 1000 ps, run 33 (ps)
     - WNS at 833 ps, run 34 (ps)
   * - port (``cap_ready``)
     - ``u_capture_port``
     - +168.6
     - +26.6
   * - ``u_receive_checker``
     - ``u_request_seq_gate`` enable
     - +61.6
     - +28.4
   * - ``u_replay_controller``
     - ``u_replay_controller``
     - +76.5
     - +29.5
   * - ``u_receive_checker``
     - ``u_receive_checker``
     - +92.8
     - +32.2
   * - ``u_lane_striper``
     - ``u_lane_striper``
     - +60.3
     - +32.6
   * - ``u_csr``
     - ``u_csr``
     - +100.1
     - +33.4
   * - script RAM read data
     - ``u_script_sequencer``
     - +60.2
     - +33.7
   * - port (``cap_ready``)
     - ``u_capture_port`` output gate enable
     - +146.1
     - +38.6
   * - ``u_burst_encoder``
     - ``u_burst_encoder`` (CRC24 loop)
     - +82.8
     - +39.0

67 endpoints have less than 50 ps of setup slack at SS, none in run 33. The other figures of the trial: clock skew 37.0 ps, port registers 20.5 ps from the mean, 74.88 mW of macro power and 32.08 mW of standard-cell power on the workload at 833 ps, IR drop 1.24%.

Decision
--------

Every class that fails at 833 ps on release 1.3's sizing is cell delay, and the flow's setup repairs at placement and at global route close it with sizing and threshold voltage alone, with SLVT at 4.7% of cells against the 32% limit. No RTL change and no stage split is needed, so ``REPLAY_LATENCY`` stays at 10 cycles, and no repair option or placement constraint is added. Release 1.4 takes the flow as it stands. The structural fixes that the review proposed for the script RAM path, the request verdict and control-word finishing (findings 41, 43 and 44) were not tried. Not run in this trial: the bench, coverage, mutants, the gate-level runs, equivalence, DRC and LVS, which the release run makes.
