Specification
=============

``rtx_port`` is one Interlaken retransmit exerciser port of the network-processor test ASIC, which carries four of them. It emulates a chip-to-chip Interlaken link with the retransmit extension toward the device under test: 8 lanes at 25.78 Gb/s behind an external PCS that owns 64b/67b coding and lane framing. The block is built on ASAP7 with the seven-layer stack (M1 to M7), runs its core at 1.2 GHz (833 ps) from release 1.4 and at 1.0 GHz before, and holds about 56,400 placed standard cells (planned as 50,000, see Data flow) and 11 SRAM macros. It is implemented and signed off flat, as one level.

What is visible at the ports and registers is defined in the Interface document. This document is the plan: units, clocks, resets, pipeline, memories, floorplan, power grid and test.

Data flow
---------

The transmit side reads burst descriptors from script memory, fills their payload from per-slot PRBS31 generators, encodes bursts and control words, records every beat in the retransmit buffer and stripes the beats onto the lanes. The receive side checks the device's stream, extracts its flow-control calendar and retransmit requests, and exports bursts to the capture engine.

The PCS interface moves one beat of four 64-bit words each way in each cycle, 256 Gb/s against the 197 Gb/s that eight lanes carry after 64b/67b coding (8 x 25.78 x 64 / 67). The PCS therefore takes a transfer in at most 77% of cycles at the lane rate with the core at 1.0 GHz, and in at most 64% at 1.2 GHz (release 1.4).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 22 42 16

   * - Unit
     - Module
     - Function
     - Storage
   * - Register port
     - ``reg_port``
     - Four-phase front end on ``reg_clk``, toggle handshake into the core
     - flip-flops
   * - Control and status
     - ``csr``
     - Configuration, counters, script memory window, fault register access
     - flip-flops
   * - Script sequencer
     - ``script_sequencer``
     - Walks descriptors, loops and waits, issues bursts under XON
     - 1 x 256x64
   * - Payload generator
     - ``payload_generator``
     - 16 PRBS31 slots, two read ports of four words
     - flip-flops
   * - Encoder
     - ``burst_encoder``, ``crc24_beat``
     - Burst and idle control words, CRC24, sequence numbers
     - flip-flops
   * - Replay controller
     - ``replay_controller``, ``beat_fifo``
     - Beat FIFO, buffer access, sequence table, window, rewind, hold, output select
     - flip-flops
   * - Retransmit buffer
     - ``retransmit_buffer``
     - 512 beats, one access a cycle
     - 8 x 256x64, 2 x 256x34
   * - Striper
     - ``lane_striper``, ``fault_table``
     - Control-word finishing, CRC24 patch, fault injection, lane groups, ready latency
     - flip-flops
   * - Receive checker
     - ``receive_checker``, ``crc24_beat``
     - CRC24, sequence, payload and framing checks, calendar and request extraction
     - flip-flops
   * - Capture
     - ``capture_port``
     - Capture beats with words in place, FIFO, valid/ready
     - flip-flops
   * - Wrappers
     - ``sram_256x64``, ``sram_256x34``, ``clock_gate``, ``sync_bit``, ``reset_sync``, ``metal_tie`` (release 1.2)
     - The only modules that name kit cells or macros
     -

``FAULT_ENTRIES`` sets the number of fault entries, from 8 to 32. It is the one parameter that moves area much, and it is set once from the first synthesis so that the placed design comes nearest to 50,000 cells.

The first synthesis with 16 entries gave 55,591 cells, so ``FAULT_ENTRIES`` is 8, the smallest setting. The planned size of 50,000 placed cells is exceeded by about 12%, because slew repair, the clock tree, hold repair and the enable tree add about 6,000 cells to the synthesized netlist, and the spare cells add 513. The figures below are those of run 36 (release 1.4, laid out from ``rtl/`` by the flow at 833 ps), with release 1.3 (run 32) in brackets where they differ, as ``make cell-classes`` (``flow/cell_classes.py``) counts them on the final DEF. A smaller placed count would still leave 8 entries the nearest setting.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Logic of the synthesized netlist, after sizing
     - 32,801 (32,104)
   * - Flip-flops
     - 16,892
   * - Clock gates, 11 of them on the macros
     - 390
   * - Slew and timing repair buffers, for the 160 ps data slew limit and setup
     - 3,017 (3,284)
   * - ``scan_en`` tree: 256 leaves and 16 branches
     - 272
   * - Hold buffers, the hold ECO's included
     - 1,054 (1,382)
   * - Clock tree buffers, macro leaves included
     - 1,345 (1,349)
   * - Port buffers, at ports that would otherwise meet logic
     - 29 (26)
   * - Ties of the synthesized netlist and of its repairs
     - 39
   * - Revision ties
     - 8
   * - Spare cells, 19 clusters of 27
     - 513
   * - Placed cells
     - 56,360 (56,259)
   * - Taps, besides
     - 3,998

The test ASIC carries four ports, so its flat top holds four times these cells; the flat chip-level timing (``make flat-timing``) times such a top of four copies of the final netlist with a stand-in chip tree of 10 buffers (Clock tree).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - Core
     - ``clk``
     - 0.833 ns (1.2 GHz; 1.0 ns up to release 1.3)
     - 10 ns
   * - Register port
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Both clocks take 30 ps of setup and 10 ps of hold uncertainty and 5% OCV derates on cells and nets. The macros have only a typical Liberty view, so their cell delays take a 10% derate, and figures that rest on them are estimates. The functional mode is ``func``. The shift mode is ``shift``, with both clocks at 100 MHz from the tester. While shifting ``scan_en`` and ``scan_mode`` are 1, but the mode leaves them free and times them against their budgets, so that the change of ``scan_en`` between shift and capture is timed at every scan flip-flop and clock gate. Capture uses the functional clocks and is not a timed mode of this block.

Each domain has its own reset, asserted asynchronously and released by ``reset_sync``. All other flip-flops reset synchronously, because ASAP7's scan flip-flops have no asynchronous reset. The synchronized core reset is registered once for each region (control, source, replay, output, receive, capture, handshake), so that its fan-out meets the core clock. Each reset is carried into the other domain by ``sync_bit``, two flip-flops of the receiving clock that pass both edges, so that no flip-flop of a running domain sees an asynchronous edge. These four synchronizers are the only flip-flops without scan.

The crossings are the register request toggle (``sync_bit`` into ``clk``), the acknowledge toggle (``sync_bit`` into ``reg_clk``), the address, write data, read data and error, which the handshake holds stable while they are sampled (qualified), and the two reset copies. Nothing else crosses.

The minimum reset length of 8 ``reg_clk`` cycles (80 ns) is set by the slowest chain. A core reset reaches the register side through ``sync_bit`` within 2 ``reg_clk`` cycles, the register side then clears its toggle within one more, and that value reaches the core through ``sync_bit`` within 2 ``clk`` cycles. Both handshake sides are therefore idle and equal about 32 ns after the reset starts, well before the core leaves reset. The 80 ns leave margin for the release of each ``reset_sync`` (2 cycles) and the copy's release in the other domain.

Clock tree
~~~~~~~~~~

Each clock has its own tree of ``BUFx4`` to ``BUFx12`` buffers on M4 to M7, built after placement. Clock skew, the spread of the register clock arrivals of one clock at one corner, is at most 50 ps, 5% of the 1.0 ns period of the releases up to 1.3, and the 1.2 GHz grade keeps that limit. The registers at ports are held closer by sign-off, to 5% of the period from the mean arrival (41.65 ps at 833 ps). The tree builder is given 30 ps, so that routing and the macro leaves keep inside the limit.

From release 1.3 each macro is clocked through a clock gate of its own, in its SRAM wrapper (Macro clock gates). The gates' clock pins are taken off the clock net before the tree is built, so that the tree builder makes no separate macro tree. Each gate then gets a ``BUFx8`` leaf buffer beside it, fed from the tree net that brings the macro's clock pin, behind the gate, nearest the registers' mean arrival at SS, because a leaf wire that runs out to a macro clocks it up to 100 ps late. The gate is the ``ICGx8DC`` cell of its flavour and stands just outside the macro's pin edge beside the clock pin, since an ``ICGx1`` would give about 385 ps of slew into the 25 fF clock pin at SS. Up to release 1.2.1 the macros' clock pins had the ``BUFx8`` leaf buffer alone.

The cell tables are characterized at input slews of 5, 10, 20, 40, 80, 160 and 320 ps. Up to 80 ps the steps are 40 ps or less, and a delay read there stays within the densely characterized part, so 80 ps is the slew limit on every pin of a clock path (buffers, clock gates and register and macro clock pins), at every corner. Data pins may reach 160 ps, the last point below the end of the tables, so that no delay rests on the widest step or on extrapolation. Both limits are set in the constraints of both modes, and the tree is built to meet the clock limit at SS.

Each clock enters the block at its port and meets one buffer there (``clkbuf_0_clk``, ``clkbuf_0_reg_clk``), so every path inside the block reaches both of its registers through that buffer, and a chip tree in front of it is common to both clock paths. Timed flat in a top of four copies (``make flat-timing``), with a stand-in chip tree that adds about 45 ps of insertion at FF at the signed-off clock-port slew (10.6 ps on ``clk`` at FF, 21.7 ps at SS) and 84 ps at the 80 ps limit, hold inside every copy is the block's own at every corner and mode, 4.75 ps at FF, since the reconvergence credit takes back the derates on the common part (runs 38 and 39). The block's clock ports take the clock-path limit of 80 ps, within which that holds and the timing models stay within 1.41 ps of the flat netlists at the chip level. The port budgets, which count from a reference pin, get no such credit, so their hold in a flat top falls by 11 to 12% of the chip tree's insertion at FF (Integration notes, Clocks and resets).

The 38 spare flip-flops are sinks of the ``clk`` tree too (Spare cells and revision ties). From release 1.3 they join ``clk`` before the tree is built, so the tree builder puts them on leaves that no clock gate drives and balances them with the other registers. In release 1.2 the ECO hung them on existing leaf nets after the tree was built.

The scan chains are stitched again once the tree is built, so that the flip-flops on one leaf net are neighbours in a chain. A link between flip-flops on two leaf nets carries the skew between those leaves into its hold check. The chains are still balanced, and chain 0 stays on ``reg_clk``.

A register that holds its value on most cycles is clocked through a clock gate whose enable covers every cycle in which the register can change, reset included, and the register takes a new value on every edge that the gate passes. The registers that stay ungated change on most cycles of the workload, or are a few bits wide with no load condition of their own.

The power census of the first release 1.3 layout lists 45 ungated registers of 8 bits or more that hold their value in at least 90% of the workload's cycles, 592 bits with 0.78 mW of clock-pin power. Those with a load condition in the RTL are clocked through 15 new gates, or behind a gate that the unit already has, each enabled by the register's own load condition with the reset cycles added where the register has a reset:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Gate, enable
     - Registers
   * - ``burst_encoder``
     - ``u_accept_gate``, a command accepted (``accept``); the beat stage's existing gate
     - ``burst_slot``, ``next_seq``; the plan stage ``plan_ctrl``, ``plan_sop``, ``plan_eop``, ``plan_seq``, ``plan_channel``, ``plan_open``, ``plan_from_a``, ``plan_from_b``
   * - ``csr``
     - ``u_decode_gate``, the decode phase; ``u_script_start_gate``, ``u_hold_limit_gate``, ``u_script_addr_gate``, a write to that register
     - ``select``, ``select_fault``, ``invalid``, ``command_write``, ``command_read``; ``script_start``, ``hold_limit``, ``script_addr``
   * - ``fault_table``
     - ``u_burst_seq_gate``, a beat loaded with a word left; ``u_held_gate``, a beat loaded
     - ``burst_seq``; ``held_group``, ``held_first``, ``held_burst``
   * - ``receive_checker``
     - ``u_request_seq_gate``, a request word found; the capture path's existing gate
     - ``rx_request_seq``; ``burst_seq``, ``burst_channel``, ``burst_payload_error``, ``expected_seq``
   * - replay controller
     - ``u_hold_entry_gate``, a hold entered; ``u_next_entry_gate``, the next entry loaded; ``u_read_address_gate``, a start or a replay step; ``u_last_gate``, the window's last burst settled; ``u_oldest_address_gate``, the oldest burst moved; ``u_stage_gate``, the access stage advancing (``tx_advance``)
     - ``hold_entry``; ``next_entry``; ``read_address``; ``last``; ``oldest_address``; the stage kinds and treatments of the access, macro and read stages
   * - ``script_sequencer``
     - ``u_arrival_gate``, a descriptor fetch issued
     - ``arrived_address``, ``arrived_predicted``

A first trial gave the replay controller's hold count a 16th gate (run 26). The tree then clocked that branch's 16 registers at 447.1 ps at SS, 10.0 ps after the latest other register, and the routed tree spread the registers of ``clk`` over 52.2 ps, over the 50 ps limit; the tree builder's ``-max_skew`` of 20 and 15 ps and a tree without skew spent on the data paths gave the same tree (runs 26 and 31). Without that one gate the routed tree spreads them over 31.2 ps (run 31). The remaining ungated registers of the census, and the reasons, are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - ``hold_count`` of the replay controller
     - its gate's branch came 10 ps after the latest register and took the clock skew over 50 ps (above)
   * - ``answer_rdata``, ``reg_rdata``, ``host_wdata``, ``host_addr`` of ``reg_port``
     - ``reg_port`` has no test enable, and three of them are on ``reg_clk`` at 0.002 to 0.005 mW each
   * - ``pending_seq``, ``pending_entry`` of the replay controller
     - their load condition holds on nearly every cycle, and a narrower one needs the window compare on the received sequence, a long path from the input ports
   * - ``loop_count``, ``known_jump``, ``known_target``, ``fetch_address``, ``ram_address`` of the sequencer
     - their load conditions come from the script RAM's read data, which arrives late in the cycle, and ``ram_address`` drives the macro
   * - ``armed`` of the fault table
     - each bit loads on its own condition, so it would take 8 gates of one bit
   * - ``events_q``, ``cb_channel``, ``arrival_seq``, ``window_count``, ``request_seq``, ``oldest``, ``next_seq``, ``hold_seq``, ``walk_index``
     - no load condition in the RTL, so a gate would need a new enable

Macro clock gates
~~~~~~~~~~~~~~~~~

A macro takes its inputs at the rising edge of its clock only while ``ce_in`` is high, and its read data holds until the next such edge. Each SRAM wrapper therefore gates its macro's clock with the macro's own chip enable, so the macro gets an edge in exactly the cycles in which it is read or written and sees every edge that it used before. The gate's latch takes the enable during the low phase before the edge, the same value that the macro samples at that edge, so the macros behave as with a free clock.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Macros
     - Clocked in the cycles in which
   * - ``u_script_ram``
     - ``ram_enable`` of the sequencer is set: a host access to script memory or a descriptor fetch. ``ram_enable`` is a flip-flop.
   * - Bank b of the buffer: four ``u_buffer_data`` and ``u_buffer_flags``
     - the access stage advances (``tx_advance``) with an access registered for bank b (``bank_enable[b]``), a write of the new beat or a replay read. Both are flip-flops, joined by one AND gate.

The buffer makes one access in each advancing cycle, so one bank is clocked and the other stopped, and neither is clocked in a stalled cycle. The data and flag macros of one bank have one enable and are clocked together. A read that stalls keeps its data at the macro output, which the stopped clock holds, and the first stalled cycle copies it aside as before (Pipeline). A write followed by a read of the same row in the next cycle gives two clocked edges, and back-to-back reads of one bank give one edge each, as with a free clock. During a reset ``bank_enable`` and ``ram_enable`` are 0, so the macros are stopped, and the first access after the reset ends is clocked at the first advancing edge after the enable is loaded.

The gates' test enable is ``scan_en``, as for every other gate of the block. In shift mode every macro is clocked on every shift edge with the enables that the chains shift through, so the macros' contents are lost after a shift, as before release 1.3. ``shift`` leaves ``scan_en`` free, so the timer clocks the macros and the registers behind every gate in that mode too. Capture runs with ``scan_en`` at 0 and gates the macros as in the functional mode.

The enable is checked for setup at the gate's clock pin. The tree clocks that pin about one gate delay before the macro pin, which stands at the registers' mean, so the enable's budget is one period less that delay, the 30 ps of uncertainty and the gate's setup time: about 840 ps at SS at 1.0 ns and about 673 ps at 833 ps, from the two flip-flops through the AND gate. The enable's hold is checked at the same early pin and is easier than the hold of ``ce_in`` at the macro.

Hold is repaired once, after global routing, whose clock estimate follows the routes. The repair uses the delay cells (``HB1xp67`` to ``HB4xp67``) and pads only the ends under a margin of 5 ps, the largest drop from that estimate to the extracted figure seen in run 05. The routed design is then extracted by the sign-off command, and the ends that routing took under the same margin on that extraction are repaired and routed again (the hold ECO). The flow's own extraction clocks the macros up to 12 ps earlier than the sign-off extraction, so the ECO reads the latter. A port input needs 40 to 55 ps of delay against the minimum input delay of 0, which two delay cells give.

Pipeline
--------

Transmit and receive are beat pipelines of 256 bits plus flags. Stalls act through clock-gate enables driven from registered signals. The planned stalls and bypasses are these and no others:

1. Output stall. The path from the buffer access stage to the pins advances only in cycles in which the ready-latency register says that the PCS will take a transfer.
2. Source stall. The sequencer, generator and encoder stall on the registered level of the eight-entry beat FIFO, which is almost full at three free entries. The FIFO covers PCS back-pressure and replays.
3. Hold. While a replay holds, the output sends idle beats made at the output stage. They are not written to the buffer, and the FIFO is not read.
4. The sequence table has no bypass. A request can only name a burst inside the window.

The retransmit buffer is single-ported, so the access stage makes exactly one access in each advancing cycle. It writes the new beat that enters the transmit stream in that cycle or reads one replayed beat. New beats pass two flip-flop stages that match the macro's read latency, so both kinds reach the output select in the same cycle.

.. list-table:: Replay path without contention
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Request word on ``pcs_rx_data``, input register
   * - 1
     - Word classification, CRC24 data terms
   * - 2
     - CRC24 loop closes, request verdict
   * - 3
     - Request registered at the replay controller
   * - 4
     - Sequence table lookup, window and XON check
   * - 5
     - Buffer address and enable registered at the macros
   * - 6
     - Read data registered
   * - 7
     - Output select and idle conversion
   * - 8
     - Control-word finishing and CRC24 patch
   * - 9
     - Fault XOR into the output register
   * - 10
     - First replayed beat on ``pcs_tx_data``

The limit is 14 cycles. The margin of four cycles is kept for a split of the table lookup or of the finishing stage where placed timing needs it, and the Interface document states the latency that the design has.

The 1.2 GHz grade (release 1.4) runs this pipeline unchanged. At 833 ps the first layout's failing endpoints were all cell delay, in the request verdict, the window walk, the script RAM's read path, the source stall and the register read multiplexer, and the setup repairs of placement and global route closed them by sizing and threshold voltage (run 34). No stage was split, so the replay latency stays at 10 cycles and the four-cycle margin is still unused.

CRC24 closes in one cycle by splitting the update. The data terms of each word position are computed a stage ahead from the beat alone. The loop then holds only the 24-bit state, ``S' = M^k * S xor D``, where k counts the words since the last control word in the beat, and a control word restarts the state. The encoder and the receive checker share one ``crc24_beat`` module.

The capture port needs at most 0.77 beats a cycle at the lane rate at 1.0 GHz, and 0.64 at 1.2 GHz. ``cap_ready`` drives the output register's clock-gate enable directly, because a registered ready would halve the rate, and a two-entry skid lets the FIFO pop from a registered copy.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_script_ram``
     - ``fakeram_256x64``
     - 1
     - Script descriptors
   * - ``u_buffer_data`` in ``g_bank[b].g_slot[s]``
     - ``fakeram_256x64``
     - 8
     - Beat data, two banks of four slots
   * - ``u_buffer_flags`` in ``g_bank[b]``
     - ``fakeram7_256x34``
     - 2
     - Control flags, start and end masks, sequence, channel and parity of each beat

The macros have typical-only Liberty (clock to output 218 ps) and abstract views. Their pins all lie on M4 on one edge. For IR drop each 256x64 macro is taken as 6 mW and each 256x34 macro as 3 mW.

Power
-----

The block's power on the workload is dominated by the macros. Each macro's Liberty model takes 1.345 pJ at each clock edge, rising and falling, and 0.129 mW of leakage, so a macro clocked on every cycle takes 2.69 mW at its clock pin at 1.0 GHz and 3.23 mW at 1.2 GHz, and about 2.82 and 3.36 mW in all (run 13). The specification's declared powers for the IR analysis, 6 mW for each 256x64 and 3 mW for each 256x34 macro (60.0 mW for the eleven), come on top in the sign-off figure and do not change with the clock. Up to release 1.2.1 every macro was clocked on every cycle, which gave 91.1 mW of macro power.

From release 1.3 a macro takes clock power only in the cycles in which it is accessed (Macro clock gates), so its power is 0.13 mW + 3.23 mW x r at 1.2 GHz (2.69 mW x r at 1.0 GHz), where r is its share of clocked cycles. The project's macro clock check counts each macro's edges over the whole workload run, the same window that the sign-off power figure reads. The workload runs for a fixed time, and its script load on ``reg_clk`` takes more core cycles at 833 ps, so its rates are slightly lower than at 1.0 ns:

.. list-table:: Macro access rates and power on the workload at 833 ps (run 36)
   :header-rows: 1
   :widths: 32 10 12 16 16 14

   * - Macros
     - Count
     - Rate
     - Liberty power each, expected (mW)
     - Liberty power each, measured (mW)
     - Declared each (mW)
   * - ``g_bank[0]`` data and flags
     - 4 + 1
     - 0.417
     - 1.47
     - 1.466 to 1.475
     - 6 and 3
   * - ``g_bank[1]`` data and flags
     - 4 + 1
     - 0.412
     - 1.46
     - 1.451 to 1.458
     - 6 and 3
   * - ``u_script_ram``
     - 1
     - 0.032
     - 0.23
     - 0.234
     - 6

The workload writes one beat in each advancing cycle and holds no replay, so the banks' rates add up to the share of advancing cycles (83% at 833 ps, 85% at 1.0 ns), and the script RAM is read only to fetch descriptors. The expected macro power at 833 ps is 60.0 + 14.9 = 74.9 mW, and the sign-off power check of run 36 measures 74.87 mW, against the goal of at most 78.0 mW. The eleven gates are ``ICGx8DC`` cells clocked on every cycle, whose own power is counted with the standard cells' clock power.

.. list-table:: Power on the workload at TT by the sign-off power check (mW)
   :header-rows: 1

   * - Group
     - Release 1.3, 1.0 GHz (run 32)
     - Release 1.4, 1.2 GHz (run 36)
   * - Macros, declared
     - 60.00
     - 60.00
   * - Macros, Liberty
     - 12.94
     - 14.87
   * - Standard cells, clock
     - 5.06
     - 6.46
   * - Standard cells, sequential
     - 12.04
     - 14.38
   * - Standard cells, combinational
     - 9.79
     - 11.65
   * - Standard cells
     - 26.89
     - 32.50
   * - Block
     - 99.83
     - 107.36
   * - Energy per cycle (pJ)
     - 99.8
     - 89.4

The standard cells take 1.21 times release 1.3's power, a little more than the clock's 1.2, because the setup repairs at 833 ps gave more cells a larger drive or a lower threshold voltage (SLVT 5.6% against 3.6%). Their goal of at most 34.0 mW is release 1.3's 28.3 mW scaled by the clock. In release 1.2.1 the macros took 91.1 mW and the standard cells 27.22 mW, and release 1.3 without the register gates of the Clock tree section measured 72.93 and 27.17 mW (run 28).

A replay read takes the place of a write in the same cycle, because the buffer makes exactly one access in each advancing cycle (Pipeline), so replays leave the macro power as it is at a given share of advancing cycles. The workload holds no replay, so ``make replay-power`` runs the sign-off power check and the power census on the bench's replay run as well (run 36). There the buffer macros of bank 0 are clocked in 14.0% of the cycles, half of them reads, and those of bank 1 in 18.8%, 63% of them reads, and each takes 0.451 and 0.607 mW at its clock pin, 3.22 and 3.23 mW per unit of rate, as the workload's writes take (3.23 mW). A replayed read therefore costs a macro what a write costs. The replay run is a short directed test with long idle stretches, so its totals (66.73 mW for the macros, 6.73 mW of it from Liberty, and 14.19 mW for the standard cells, against 74.87 and 32.50 mW on the workload) say nothing of a loaded link.

Floorplan
---------

The die is a 4:1 rectangle between the PCS on the south long edge and the capture engine on the north long edge. Its size follows from the trial synthesis at a starting utilization of 52%, counting standard cells and macros over the core:

``core area = (standard cell area + macro area) / 0.52``, ``core height = sqrt(core area / 4)``, ``core width = 4 x core height``.

The macro area is 9 x 16.72 x 42 + 2 x 8.93 x 42 = 7,070 um2. The trial netlist of run 02 holds 8,890 um2 of standard cells, so the core needs (8,890 + 7,070) / 0.52 = 30,693 um2. With 2.16 um (eight rows) between core and die on every side, a 4:1 die then rounds to 318 rows of 0.27 um and 6,600 sites of 0.054 um: a core of 356.40 x 85.86 um inside a die of 360.72 x 90.18 um (4.000:1), at 52.16% starting utilization.

RTL freeze. The RTL is frozen at commit aa71d7d with this outline, which the flow keeps for every later netlist (``FLOORPLAN_ROWS`` and ``FLOORPLAN_SITES``). After the freeze an RTL change needs a reason from a report, a review or a failing test, given in its commit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Contents
   * - West
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_*``
   * - South, west 70%
     - ``pcs_tx_*``, slot k's 65 pins under slot k's buffer macros
   * - South, east 30%
     - ``pcs_rx_*``
   * - North, east 30%
     - ``cap_*``
   * - East
     - none

The macros stand in one row flush with the north core edge over the west 70%. The script RAM is at the west end, next to the register port and the sequencer. The buffer follows as four slot columns, each holding bank 0 and bank 1 of one slot with their pin edges facing a shared channel (MY and R0), and the two flag macros stand as a pair in the middle, between slots 1 and 2. The generator, encoder and replay controller sit below the flag pair, so that the 256-bit new-beat bus runs east and west over at most two slot columns. Each slot's output stage and fault XOR sit under its column, above its pins. The receive checker and capture fill the east 30% from the south edge to the north edge. Channels are kept free of logic by soft blockages over their length and mouths, and are wide enough for about five hold buffers on each macro input. Soft blockages bind only global placement, so the spare cells of release 1.2 that detailed placement put into the channels sit inside them (Spare cells and revision ties).

Spare cells and revision ties
-----------------------------

Spare cells let a fix found after tape-out be made in the metal layers alone. Their mix follows from the fixes that this block is likely to need. Most fixes of a control block are an added term in a decode or an enable (NAND2, NOR2, AOI21, OAI21, AOI22, OAI22), an inverted or gated signal (INV, AND from NAND and INV), a corrected parity or CRC term (XOR2), a changed select (a 2:1 multiplexer, built from AO22 and INV since the library has no multiplexer cell), a delay or a stronger drive on a long net (BUF and INV at two drive strengths), and a retimed or held bit (a flip-flop). Tie cells give the constants that a fix may need.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Per cluster
     - Use
   * - ``NAND2x1``
     - 3
     - decode terms, AND with an inverter
   * - ``NOR2x1``
     - 3
     - decode terms, OR with an inverter
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - added enable or clear terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-term selects
   * - ``AO22x1``
     - 2
     - 2:1 multiplexer with a spare inverter
   * - ``XOR2x1``
     - 2
     - parity and CRC terms
   * - ``INVx1``, ``INVx4``
     - 3 and 1
     - inversion, drive
   * - ``BUFx2``, ``BUFx6f``
     - 2 and 1
     - delay, drive on long nets
   * - ``DFFHQNx1``
     - 2
     - retimed or held bits
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants for a fix, and the ties of the spares' inputs

Each cluster holds 27 cells: the mix above and the ``TIELOx1`` that ties the inputs of the cluster. The clusters are laid by the floorplan's geometry, found by query: one row of clusters at mid-height of the strip under the macro row, 35.5 um apart, one cluster at mid-height of each channel of the macro row that is at least 5 um wide and of the gap at its west end, and two rows of three over the east 30%. This gives 19 clusters and 513 spare cells, 0.9% of the placed cells. A cell of the strip is then at most about 28 um from its cluster's point, and a cell at the top of a channel about 21 um.

The spares are laid in the placement stage, after global placement and the repairs and before detailed placement, which puts them into legal places around their cluster's point. Laid ahead of the repairs, they changed the repairs' choices (424 fewer other cells and 21 ps less setup slack at placement in a trial), though no timed path reaches them. Every input of a spare is tied to its cluster's ``TIELOx1``, outputs are open, and spares are outside the scan chains. Every spare but the flip-flops is ``dont_touch``, and so are the cluster tie nets, so that no repair, scan stitch or fill touches them. The clock pins of the spare flip-flops are on the clock tree, on leaves of ``clk`` that no clock gate drives. They are not ``dont_touch``, because the tree builder moves each clock pin onto its leaf and refuses a ``dont_touch`` cell, and with D tied and ``QN`` open no repair has a path through them. A flip-flop with a tied clock would be an unclocked register, which the sign-off timing refuses, and a flip-flop on a gated leaf would change only when an unrelated gate opens. A fix that needs a spare flip-flop in a gated domain takes its clock from the gate of the register that it follows. The 38 spare flip-flops cost clock power, and they add a sink to 19 leaf nets.

The largest distance from any standard cell to the nearest spare of each kind, between cell centres, is at most 32 um. In run 32 it is 28.8 um (to a ``DFFHQNx1``) at most. Every spare input but the flip-flops' clock pins is tied, so the spares add leakage and that clock load. ``checks/spare_distance.py`` measures the distance on the final DEF and fails above the limit. ``make spare-map`` draws the spares from the final DEF (``flow/spare_map.py``), as in the picture below of run 28: standard cells light grey, macros mid-grey, spare gates blue, spare inverters and buffers yellow, spare flip-flops green, spare ties magenta, and the revision ties ringed in red.

.. image:: spares.png
   :alt: Spare cells and revision ties of release 1.3

Release 1.2.1 wired 10 spares of the release 1.2 layout (Engineering changes, Release 1.2.1 metal-only change). Release 1.3 is laid out anew, so all 513 spares are free.

A change in the metal layers alone uses the spares of the nearest cluster: the spare's inputs are cut from the cluster's tie and joined to the signals of the fix, its output is joined to the load, and the wires of the changed nets are drawn again. Signal wires run on M2 to M7 and reach the cells' M1 pins through V1, so such a change touches the masks of V1 to V6 and M2 to M7 that its wires cross, and M1 and every layer below it stay.

Each of the four metal revision bits of ``REVISION`` comes from a ``metal_tie`` pair: one ``TIEHIx1`` and one ``TIELOx1``, kept by synthesis (``keep``) and by every later step (``dont_touch`` from the floorplan stage on, with their nets), and placed side by side: after global placement the tie that drives no load starts on its partner, and detailed placement puts the two next to each other. The bit's net joins the ``TIELOx1`` output in a new release (1.2 and 1.3), so the metal revision is 0. A metal change raises the revision by moving the net of each bit that changes from one tie output to the other, which is a wire of about 1 um on M2 with its V1 vias beside the pair. ``checks/revision_ties.py`` reads the pairs, their distance and the tie that drives each bit from the final DEF, and compares the value with the one that the RTL states.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. The grid uses M1 and M2 followpins, M5 straps (also over the macros, joining their M4 supply pins), M6 straps and M7 straps. The M7 straps are the block's supply pins, since M8 and M9 are removed from the stack. M6 carries both straps and the east-west buses, so its strap pitch in the bus band under the macro row is set from the IR analysis and the global-route congestion together. Static IR drop is at most 2.5% on each rail. This block is the only level, so the whole budget is its own.

Test
----

Full scan covers every flip-flop except the stages of the four reset synchronizers and, from release 1.2, the 38 spare flip-flops, whose inputs are tied. There are 16 chains. Chain 0 holds the ``reg_clk`` domain, and fifteen balanced chains hold the core domain, so that no chain crosses clocks. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement. Once the clock tree is built the chains are stitched again, so that flip-flops on one leaf net are neighbours (see Clock tree). No chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` cells behind ``clock_gate``, with their test enable on ``scan_en``. The scan outputs are gated by ``scan_mode``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level
     - ``rtx_port``, flat, the only level
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``clk``, ``reg_clk``
   * - Resets
     - ``rst_n``, ``reg_rst_n``, active low, asynchronous
   * - Corners
     - ASAP7 SS, TT, FF
   * - Port prefixes
     - ``pcs_``, ``cap_``, ``reg_``, ``scan_``
   * - Bench figures
     - ``tx_gbps`` and ``rx_gbps`` (sustained workload, at least 197), ``replay_cycles`` (replay without contention, at most 14)

The block is signed off as one flat level, so flat timing across a hierarchy does not apply to it.

.. list-table:: Worst slack of release 1.4 at 833 ps by mode and corner, sign-off command (run 36; release 1.3 at 1000 ps, run 33, in brackets)
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +18.2 ps (+60.2)
     - +127.2 ps (+245.4)
     - +184.2 ps (+324.2)
   * - ``func`` hold
     - +18.0 ps (+20.4)
     - +10.4 ps (+12.6)
     - +4.8 ps (+4.8)
   * - ``shift`` setup
     - +535.6 ps (+761.7)
     - +632.1 ps (+838.7)
     - +686.2 ps (+880.7)
   * - ``shift`` hold
     - +15.3 ps (+20.4)
     - +10.4 ps (+12.6)
     - +4.8 ps (+4.8)
