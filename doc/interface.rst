Interface
=========

``rtx_port`` sends a stream of bursts toward the device under test, keeps every sent beat for retransmission, replays from a burst that the device requests, and checks and captures the device's own stream. This document defines everything that can be seen at its ports and registers. The testbench and the reference model are written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 1.2 GHz (833 ps)
   * - ``rst_n``
     - 1
     - in
     - 
     - Core reset, active low, asserted asynchronously
   * - ``pcs_tx_data``
     - 256
     - out
     - ``clk``
     - Transmit lane words, slot k in bits 64k+63 to 64k
   * - ``pcs_tx_ctrl``
     - 4
     - out
     - ``clk``
     - Control flag of each transmit word
   * - ``pcs_tx_group``
     - 1
     - out
     - ``clk``
     - Lane group of the transfer
   * - ``pcs_tx_valid``
     - 1
     - out
     - ``clk``
     - A transfer takes place in this cycle
   * - ``pcs_tx_ready``
     - 1
     - in
     - ``clk``
     - The PCS takes a transfer two cycles later
   * - ``pcs_rx_data``
     - 256
     - in
     - ``clk``
     - Receive lane words, slot k in bits 64k+63 to 64k
   * - ``pcs_rx_ctrl``
     - 4
     - in
     - ``clk``
     - Control flag of each receive word
   * - ``pcs_rx_group``
     - 1
     - in
     - ``clk``
     - Lane group of the received transfer
   * - ``pcs_rx_valid``
     - 1
     - in
     - ``clk``
     - A received transfer is present
   * - ``cap_data``
     - 256
     - out
     - ``clk``
     - Received words in place
   * - ``cap_keep``
     - 4
     - out
     - ``clk``
     - Word k is burst data
   * - ``cap_sop``
     - 4
     - out
     - ``clk``
     - Word k is a control word that starts a burst
   * - ``cap_eop``
     - 4
     - out
     - ``clk``
     - Word k is a control word that ends a burst
   * - ``cap_channel``
     - 24
     - out
     - ``clk``
     - Channel of word k in bits 6k+5 to 6k
   * - ``cap_status``
     - 8
     - out
     - ``clk``
     - Check results of the beat
   * - ``cap_valid``
     - 1
     - out
     - ``clk``
     - A capture beat is offered
   * - ``cap_ready``
     - 1
     - in
     - ``clk``
     - The capture engine takes an offered beat in this cycle
   * - ``reg_clk``
     - 1
     - in
     - 
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - 
     - Register port reset, active low, asserted asynchronously
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Request of the four-phase handshake
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - ``reg_clk``
     - Register address in 32-bit words
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - Acknowledge of the four-phase handshake
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - Read data, valid while reg_ack is high
   * - ``reg_error``
     - 1
     - out
     - ``reg_clk``
     - The access failed, valid while reg_ack is high
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``reg_clk``
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - 1
     - in
     - 
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     - ``clk``, ``reg_clk``
     - Scan chain inputs, chain 0 on reg_clk
   * - ``scan_out``
     - 16
     - out
     - ``clk``, ``reg_clk``
     - Scan chain outputs, 0 while scan_mode is 0

Every input is registered before it fans out, except ``cap_ready``, which acts on the capture output register in the same cycle. Every output comes from a flip-flop, apart from ``scan_out``. In functional operation ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is ignored.

Words, beats and lanes
----------------------

A word is 64 bits with a control flag. A word whose flag is 0 is a data word, and one whose flag is 1 is a control word. A beat is four words in slots 0 to 3, and slot 0 comes first in stream order.

Beats alternate between lane group 0 (lanes 0 to 3) and lane group 1 (lanes 4 to 7), so slot k of a beat in group g is carried on lane 4g + k. After a core reset the first transfer is in group 0, and the group changes after each transfer. The same order is expected on receive, where a beat whose group does not alternate is a framing error.

Control words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``sop``
     - A burst starts after this word
   * - 62
     - ``eop``
     - This word ends the burst before it
   * - 61
     - ``reset_calendar``
     - The calendar field holds page 0
   * - 60
     - ``request``
     - Retransmit request. Only set where ``sop`` is 0
   * - 59:52
     - ``seq``
     - Sequence number of the starting burst where ``sop`` is 1, the requested sequence number where ``request`` is 1, else 0
   * - 51:46
     - ``channel``
     - Channel of the starting burst where ``sop`` is 1, else 0
   * - 45:40
     - reserved
     - 0
   * - 39:24
     - ``calendar``
     - XON bits of the current calendar page. Bit 24 + i is channel 16p + i of page p, and 1 means XON
   * - 23:0
     - ``crc24``
     - CRC24 of the segment that ends with this word

A burst is a control word with ``sop`` set, followed by its payload data words, and it is ended by the next control word, which has ``eop`` set. One control word can end one burst and start the next. A payload holds 4 to 32 data words, so a beat holds at most one control word with ``sop`` set. Data words appear only inside bursts. Idle control words (``sop`` and ``eop`` at 0) fill the stream between bursts.

A segment is the words from the one after the previous control word up to and including this control word. The CRC24 uses the polynomial x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1 (0x328B63). The register starts at all ones for each segment, each word enters most significant bit first, the control word enters with its ``crc24`` field at zero, and the field holds the register after the last bit, not inverted. The ``crc24`` of a lone all-zero control word is 0xCFBB28. The control flags are not covered.

The calendar pages rotate. The first control word that a side sends after its core reset carries page 0, each control word carries the next page modulo 4, and ``reset_calendar`` is set exactly on page 0. A receiver takes page 0 from every control word with ``reset_calendar`` set and counts pages from there.

Payload
~~~~~~~

Payload words come from one of 16 PRBS31 generators (x^31 + x^28 + 1), chosen by the burst's descriptor. Each generator's bit sequence continues from burst to burst, each payload word takes the next 64 bits, and the first bit goes into bit 63. Every bit b(n) of the sequence is therefore b(n-31) xor b(n-28). The receive checker tests that rule across the payload of each burst, starting from the burst's first 31 bits, so it needs no seed. A generator's state is the last 31 bits of its sequence with the newest in bit 0, so the next bit is state bit 30 xor state bit 27. After a core reset the state of generator s is 0x12345670 + s. These 31 bits stand ahead of the generator's first payload bit and are never sent, so the first payload bit is bit 30 xor bit 27 of 0x12345670 + s. The first payload word after a core reset is 0x072DCBE07C8729C7 for generator 0 and 0x072DCBF27C8728C3 for generator 1.

Transmit port
-------------

``pcs_tx_ready`` has a ready latency of two cycles. A transfer takes place in cycle t exactly when ``pcs_tx_ready`` was 1 in cycle t-2 and the core was out of reset in cycles t-2 to t, and ``pcs_tx_valid`` is 1 exactly in such a cycle. Every transfer carries a full beat. While ``pcs_tx_valid`` is 0, ``pcs_tx_data``, ``pcs_tx_ctrl`` and ``pcs_tx_group`` keep their values. ``pcs_tx_ctrl`` and ``pcs_tx_group`` are 0 after a core reset, and ``pcs_tx_data`` is undefined until the first transfer.

When there is nothing to send, a transfer carries an idle beat of four idle control words.

New traffic
~~~~~~~~~~~

The script sequencer reads descriptors from script memory and starts one burst at a time. It starts a burst only when the channel is XON in the far end's calendar (``RX_CALENDAR``), no replay is pending or running, and no retransmit request toward the device is waiting. Each burst gets the next sequence number (0 after a core reset, then counting modulo 256) when it starts. Back-to-back bursts share control words, so at most one control word separates the payloads of consecutive bursts that are ready in time. The repeats of one ``BURST`` descriptor and the bursts of consecutive ``BURST`` descriptors are ready in time. Whether other bursts share a control word is free.

A new burst of channel c starts on ``pcs_tx_data`` at most ``XOFF_REACTION`` cycles after the cycle in which the control word carrying the XOFF bit for c is on ``pcs_rx_data``, and none starts later while c stays XOFF. That is 32 cycles with ``pcs_tx_ready`` held at 1, and it grows by one for each cycle without a transfer. It covers the receive pipeline, the sequencer and encoder, the eight-beat FIFO and the output pipeline. Bursts that have already started are always completed.

The time also grows by one for each transfer in which a rewind keeps the FIFO from being read (see Replay): a replayed beat, the resent beat of a suppressed start, and an idle beat sent while an accepted request waits to take effect or a replay holds. A burst that the sequencer admitted under XON before the XOFF took effect therefore waits in the FIFO behind a rewind and leaves after it, however long the rewind lasts. This includes the burst whose start step 1 suppressed and that is sent again without an XON check after an abandoned hold.

Output finishing
~~~~~~~~~~~~~~~~

Every control word that leaves the block, new, replayed or made at the output, is finished in the last stages before the pins: its ``calendar`` field and ``reset_calendar`` bit are set from ``TX_CALENDAR`` and the output page counter, and a waiting retransmit request toward the device is placed in the first control word with ``sop`` at 0 (``request`` set, ``seq`` the requested number), which counts ``REQ_SENT``. The encoder stores these fields as zero.

A control word's ``crc24`` is computed afresh over the finished word alone when no data word precedes it in its segment on the wire. That is so for idle control words made at the output, for data words turned into idle control words, and for the first control word of a replay. Every other control word keeps the CRC24 of its segment, corrected by the CRC of the bits that finishing changed, so it stays correct for the words the device receives.

Fault injection
~~~~~~~~~~~~~~~

Each of the ``FAULT_ENTRIES`` entries holds a lane, a sequence number and a 64-bit mask. While the entry is armed, the first data word of burst ``seq`` that leaves on that lane, in a new or a replayed sending, is sent XOR the mask. The entry then disarms, and ``FAULTS_INJECTED`` counts one. Where several armed entries hit one word, the word is sent XOR the OR of their masks, and each entry disarms and counts. A burst of fewer than eight payload words may not reach every lane, and the entry then waits for a later burst with that number.

Replay
------

The block keeps its last 512 beats of new traffic, written in order into a ring as they leave the beat FIFO, and a table that gives for each sequence number the beat and word of the burst's starting control word and its channel. The window is the range of sequence numbers from ``oldest`` to ``last`` (``STATUS``). ``last`` is the burst whose start was last written to the buffer. ``oldest`` moves forward when a beat is written over the first beat of the oldest burst, and when the window would otherwise hold 256 bursts. Only beats that hold a word of a burst are written, so the window does not age while the link is idle. After a core reset the window is empty, and it stays non-empty from the first burst start written until the next core reset.

A retransmit request is a received control word with ``request`` set and a correct CRC24. It is taken while ``CONTROL.replay_enable`` is 1, and rejected and counted in ``REQ_REJECTED`` otherwise. A request for ``s`` is accepted when the window is not empty and ``oldest <= s <= last`` in sequence arithmetic modulo 256 (``s - oldest <= last - oldest``), and counted in ``REQ_ACCEPTED`` when it arrives. Otherwise it is rejected and counted in ``REQ_REJECTED``. With ``pcs_tx_ready`` held at 1, the check on arrival sees the window after the writes of the beats that are on ``pcs_tx_data`` up to 8 cycles after the request word is on ``pcs_rx_data``, and before the writes of later beats. A burst whose starting control word is in the beat on ``pcs_tx_data`` 8 cycles after the request word is not yet in the window, so a request for it is rejected. Whatever ``pcs_tx_ready`` does, the access stage decides each beat, new or replayed, in a cycle in which the output advances, and the beat leaves on ``pcs_tx_data`` in the sixth transfer after that cycle. The check on arrival is made 3 cycles after the request word is on ``pcs_rx_data``. It sees the burst starts decided up to 2 cycles earlier and the overwrites decided up to 1 cycle earlier. An accepted request takes effect at the first burst boundary decided 4 or more cycles after the request word. A request that is accepted on arrival and fails the second check where it takes effect, for example at a boundary beat that overwrites its burst, keeps its count in ``REQ_ACCEPTED`` and is counted in ``REQ_REJECTED`` as well. A control word with ``request`` set and a wrong CRC24 is ignored and counted in ``REQ_CRC_IGNORED``.

An accepted request is served as a rewind at a burst boundary:

1. If a burst is open on the wire, its remaining beats are sent as new beats up to the beat that holds its ending control word. In that beat alone, the ending control word loses its start fields (``sop``, ``seq``, ``channel``) and keeps ``eop``, and the words after it become idle control words. The beat is written to the buffer whole. Because no new burst starts while a request waits to take effect, the beat may end the open burst without starting the next, and its ending control word then has ``eop`` alone, followed by idle control words. If that beat's write overwrites the first beat of the requested burst, or moves ``oldest`` past it, the request is rejected and counted instead, and the beat is sent unchanged.
2. The replay then sends the buffered beats from the requested burst's first beat through the last beat written, and sends the last beat whole. In the first replayed beat, the words ahead of the requested burst's starting control word become idle control words, and that control word loses ``eop``. The burst whose start step 1 suppressed is checked as every replayed burst, so on XOFF the replay holds before it.
3. New beats then follow from the FIFO, which continues the stream where step 1 left it.

Where step 1 suppressed a burst start, one idle beat may separate the converted beat from the first replayed beat.

Before the first beat of each replayed burst is read, the burst's channel is checked against ``RX_CALENDAR``. The check is made in the cycle in which the access stage decides the beat holding the burst's starting control word, and sees the XOFF of a control word that is on ``pcs_rx_data`` 4 or more cycles before that cycle, and not that of a later one. With ``pcs_tx_ready`` held at 1 that is 10 cycles before the beat is on ``pcs_tx_data``. If it is XOFF, the replay stops at that burst boundary: the beat holding that burst's starting control word is sent with that word's start fields cleared, its ``eop`` kept where it ends the previous burst, and the words after it idle, as in step 1, and the replay holds. While it holds, idle beats are sent. They are not written to the buffer, and the FIFO is not read. When the channel is XON again the replay restarts from that burst as in step 2, and with ``pcs_tx_ready`` held at 1 the beat holding its starting control word is on ``pcs_tx_data`` 10 cycles after the XON word is on ``pcs_rx_data``. A replay that has held for ``HOLD_LIMIT`` cycles is abandoned at the next transfer and counted in ``REPLAY_ABANDONED``. Where the hold limit falls due in the transfer in which a request takes effect or the held channel is XON again, the request or the restart wins and nothing is abandoned. If the last beat written holds the start of a burst that step 1 suppressed, that beat is then sent again from that burst's starting control word, as in step 2 and without an XON check, because that burst was admitted when it started and its tail waits in the FIFO. The XOFF reaction time (see New traffic) allows for this. New beats follow.

A request accepted during a replay takes effect at the replay's next burst boundary, as in step 1, and the replay continues from the newly requested burst. A request accepted during a hold takes effect at once, because a hold sits at a burst boundary. A request accepted while another waits to take effect replaces it, and the replaced one is not counted again. Every request's window is checked when it arrives and again where it takes effect, and one that fails the second check is rejected and counted. A request with a wrong CRC24 changes nothing that is pending, running or holding.

Every beat is written to the buffer with a parity bit for each word over the word's 64 bits. Each time a beat is read back (a replayed beat or the resent beat of a suppressed start) and the parity of any of its words fails, ``PARITY_ERRORS`` counts one, also where that word becomes an idle control word in the first replayed beat. The beat is sent as it was read and the replay goes on, so a corrupted payload word reaches the device under the CRC24 of the burst's first sending. New beats are not read from the buffer and are not checked.

Without contention (no burst on the wire, the channel XON, ``pcs_tx_ready`` held at 1), the first replayed beat is on ``pcs_tx_data`` ``REPLAY_LATENCY`` cycles after the cycle in which the request word is on ``pcs_rx_data``. ``REPLAY_LATENCY`` is 10 cycles, against a limit of 14.

Receive port
------------

The PCS cannot be stalled on receive, so ``pcs_rx_valid`` alone marks a received beat. The receive checker checks every received beat:

- The CRC24 of every control word. A wrong one counts ``RX_CRC_ERRORS``, and the word's fields are not used.
- The sequence number of every burst start against the expected one, which is the previous start's number plus one. A different number counts ``RX_SEQ_ERRORS``. The first start after a core reset sets the expected number without a check.
- The payload of every burst against the PRBS31 rule. A word that breaks it counts ``RX_PAYLOAD_ERRORS``, once for each burst.
- Framing. A data word outside a burst, a control word without ``eop`` that ends a burst, and a beat whose group does not alternate each count ``RX_FRAMING_ERRORS``.

The checker does not check the payload length. Bursts of fewer than 4 or more than 32 payload words are outside this specification, and their counts are not defined.

A burst that ends on a correct CRC24 with no payload or framing error counts ``RX_BURSTS``. Every control word ends an open burst, also one with a wrong CRC24, which counts a CRC error, is marked in ``cap_eop`` and ``cap_status``, and starts nothing. ``RX_PAYLOAD_ERRORS`` counts at the end of the burst. A control word with ``eop`` set while no burst is open has its ``eop`` ignored. A lane-group error counts only in ``RX_FRAMING_ERRORS`` and does not mark the burst that it falls in. After a core reset the first segment starts at the first received word and the first beat must be in group 0, so a far end that keeps sending across the reset shows at most one CRC24 error, a framing error for each data word received before the first burst start with a correct CRC24, and one for a first beat in group 1.

The calendar bits of each control word with a correct CRC24 set the XON state of the page's 16 channels (``RX_CALENDAR``). After a core reset every channel is XON, and a control word with a wrong CRC24 only advances the page.

When ``CONTROL.request_enable`` is 1, a burst that ends with a CRC24, payload or framing error raises a retransmit request toward the device for that burst's sequence number, and a sequence error raises one for the expected number. A data word outside any burst raises none. The word that raises the request is the ending control word of the failing burst, or the starting control word of the burst with the sequence error. The request waits (``STATUS`` bit 3) from 4 cycles after that word is on ``pcs_rx_data``, and with ``pcs_tx_ready`` held at 1 it leaves at the earliest in the beat on ``pcs_tx_data`` 6 cycles after that word. Only one request waits at a time, and a later error while one waits raises none. Where one beat raises several, the first in word order is kept, and within one word the request for the burst that it ends. Where one beat holds several requests from the device, the last is taken, and the others are neither served nor counted.

Capture port
------------

While ``CONTROL.capture_enable`` is 1, each received beat that holds a payload word, a starting control word or an ending control word becomes one capture beat, with its words in place:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``cap_data``
     - The received words as they arrived
   * - ``cap_keep[k]``
     - Word k is a payload word
   * - ``cap_sop[k]``
     - Word k is a control word that starts a burst
   * - ``cap_eop[k]``
     - Word k is a control word that ends a burst
   * - ``cap_channel[6k+5:6k]``
     - The channel of the burst that word k starts, ends or belongs to, else 0. A word that ends one burst and starts the next shows the starting burst's channel
   * - ``cap_status[3:0]``
     - Word k is a control word with a wrong CRC24
   * - ``cap_status[4]``
     - A burst start in this beat has an unexpected sequence number
   * - ``cap_status[5]``
     - A payload word in this beat breaks the PRBS31 rule
   * - ``cap_status[6]``
     - At least one capture beat was dropped before this one
   * - ``cap_status[7]``
     - 0

A beat is offered with ``cap_valid`` and taken in a cycle in which ``cap_valid`` and ``cap_ready`` are both 1. An offered beat and its fields stay unchanged until it is taken. The block can offer a beat in every cycle. Capture beats keep the order of reception. The capture path holds 8 beats in all (queue, skid and output register), which absorb gaps in ``cap_ready``. A capture beat is admitted to the path, or dropped, 4 cycles after its beat is on ``pcs_rx_data``, and is first offered 7 cycles after it. When it is full, a new capture beat is dropped, counted in ``CAP_DROPPED``, and flagged in ``cap_status[6]`` of the next beat that is queued.

The path is full in a cycle in which it holds 8 beats: 5 in the queue, 2 in the skid and one offered with ``cap_valid`` at 1. A capture beat that arrives in such a cycle is dropped, whatever ``cap_ready`` is in that cycle, because the beat taken in that cycle leaves its place only at the cycle's end. ``STATUS.capture_full`` shows this condition as it stands in the ``clk`` cycle that ends at the sixth rising edge of ``clk`` after the launch of a read of ``STATUS``, one cycle before the core's answer (Register port), because the read data is registered at that edge. It is 0 while the core is in reset and in the first cycle after, since the path is then empty. With ``cap_ready`` held at 0, the path is full once 8 capture beats have arrived, and it stays full until a beat is taken.

Register port
-------------

An access follows the four-phase handshake. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block performs the access in the core and raises ``reg_ack`` with ``reg_rdata`` and ``reg_error``. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is 1, and starts no new access until ``reg_ack`` is 0. ``reg_rdata`` and ``reg_error`` are valid while ``reg_ack`` is 1, and ``reg_rdata`` is 0 for a write or a failed access.

An access is launched at the second rising edge of ``reg_clk`` at which ``reg_req`` is 1. The core answers at the seventh rising edge of ``clk`` after the launch, or at the eleventh for a write of 1 or 2 to ``SCRIPT_CMD`` that does not fail, and ``reg_ack`` rises at the fourth rising edge of ``reg_clk`` after the answer. A write other than to ``SCRIPT_CMD`` takes effect at the sixth rising edge of ``clk`` after the launch, and a read returns what the register holds in the cycle that ends at that edge. Seven ``clk`` cycles are shorter than one ``reg_clk`` cycle, so an access takes six rising edges of ``reg_clk`` from the rise of ``reg_req``. At 833 ps eleven ``clk`` cycles (9.2 ns) are shorter than one ``reg_clk`` cycle too, so a script command also takes six. These counts hold where the input of a synchronizer does not change within the setup and hold window of its first flip-flop. Where it does, each of the two crossings can take one edge of its receiving clock more.

An access to an address that the map does not list, a write to a read-only register, and a script memory access while the sequencer is busy fail with ``reg_error`` and have no effect. A register write and an event of the core that change one register in the same cycle are resolved as the map says.

Register map
~~~~~~~~~~~~

Addresses are in 32-bit words. Access RO is read-only, WO write-only and RW read and write, and RC is read without change and cleared by a write of any value. Bits outside the listed fields read 0, and writes to them are ignored. Counters are 32 bits, wrap and start at 0 after a core reset. A clearing write drops the event that the counter would count in the cycle that begins at the sixth rising edge of ``clk`` after the launch, and the counters count their events in the cycles given after the map.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x494C4B52
   * - 0x001
     - ``CONTROL``
     - RW
     - Bit 0 ``tx_enable``, bit 1 ``replay_enable``, bit 2 ``request_enable``, bit 3 ``capture_enable``. Reset 0. ``replay_enable`` is read at the check on arrival, ``request_enable`` in the cycle before the request would wait, and ``capture_enable`` where the capture beat is admitted or dropped
   * - 0x002
     - ``STATUS``
     - RO
     - Bit 0 sequencer busy, bit 1 replay running, bit 2 replay holding, bit 3 request toward the device waiting, bit 4 window empty, bit 5 capture path full (``capture_full``), bits 15:8 ``oldest``, bits 23:16 ``last``. Bits 1 and 2 are never both 1
   * - 0x003
     - ``SCRIPT_START``
     - RW
     - Bits 7:0, the first descriptor. Reset 0
   * - 0x004
     - ``HOLD_LIMIT``
     - RW
     - Bits 15:0, the longest hold in cycles. Reset 4096
   * - 0x005
     - ``PARAMS``
     - RO
     - Bits 7:0 ``FAULT_ENTRIES``
   * - 0x006
     - ``REVISION``
     - RO
     - Bits 31:24 major revision (1), bits 23:16 minor revision (4), bits 3:0 metal revision (0). Bits 15:4 are 0, so the register reads 0x01040000
   * - 0x008
     - ``SCRIPT_ADDR``
     - RW
     - Bits 7:0, the script memory word of the next access. Reset 0
   * - 0x009
     - ``SCRIPT_DATA_LO``
     - RW
     - Bits 31:0 of the script word. Reset 0
   * - 0x00A
     - ``SCRIPT_DATA_HI``
     - RW
     - Bits 63:32 of the script word. Reset 0
   * - 0x00B
     - ``SCRIPT_CMD``
     - WO
     - Write 1 to write ``SCRIPT_DATA_HI`` and ``SCRIPT_DATA_LO`` to the script word, or 2 to read it into them. Other values do nothing. Reads return 0. Any write fails while the sequencer is busy or ``tx_enable`` is 1
   * - 0x00C
     - ``TX_CALENDAR_LO``
     - RW
     - XON bits of channels 31 to 0 that the block sends. Reset all ones
   * - 0x00D
     - ``TX_CALENDAR_HI``
     - RW
     - XON bits of channels 63 to 32. Reset all ones
   * - 0x00E
     - ``RX_CALENDAR_LO``
     - RO
     - XON state of channels 31 to 0 at the device
   * - 0x00F
     - ``RX_CALENDAR_HI``
     - RO
     - XON state of channels 63 to 32 at the device
   * - 0x010
     - ``TX_BURSTS``
     - RC
     - New bursts started
   * - 0x011
     - ``TX_REPLAYS``
     - RC
     - Replays that sent their first beat, each restart after a hold included, the resend of a suppressed start not included
   * - 0x012
     - ``REQ_ACCEPTED``
     - RC
     - Retransmit requests accepted on arrival
   * - 0x013
     - ``REQ_REJECTED``
     - RC
     - Retransmit requests rejected
   * - 0x014
     - ``REQ_CRC_IGNORED``
     - RC
     - Retransmit requests ignored for a wrong CRC24
   * - 0x015
     - ``REPLAY_ABANDONED``
     - RC
     - Replays abandoned at the hold limit
   * - 0x016
     - ``RX_BURSTS``
     - RC
     - Bursts received without error
   * - 0x017
     - ``RX_CRC_ERRORS``
     - RC
     - Control words received with a wrong CRC24
   * - 0x018
     - ``RX_SEQ_ERRORS``
     - RC
     - Burst starts received with an unexpected sequence number
   * - 0x019
     - ``RX_PAYLOAD_ERRORS``
     - RC
     - Bursts received with a payload error
   * - 0x01A
     - ``RX_FRAMING_ERRORS``
     - RC
     - Framing errors received
   * - 0x01B
     - ``REQ_SENT``
     - RC
     - Retransmit requests sent toward the device
   * - 0x01C
     - ``CAP_DROPPED``
     - RC
     - Capture beats dropped
   * - 0x01D
     - ``FAULTS_INJECTED``
     - RC
     - Fault entries fired
   * - 0x01E
     - ``PARITY_ERRORS``
     - RC
     - Beats read from the buffer whose parity failed
   * - 0x100 + 4e
     - ``FAULT_CTRL[e]``
     - RW
     - Bit 31 ``armed``, bits 10:8 ``lane``, bits 7:0 ``seq``. Reset 0
   * - 0x101 + 4e
     - ``FAULT_MASK_LO[e]``
     - RW
     - Bits 31:0 of the mask. Reset 0
   * - 0x102 + 4e
     - ``FAULT_MASK_HI[e]``
     - RW
     - Bits 63:32 of the mask. Reset 0

.. list-table:: Cycle in which each counter counts, with ``pcs_tx_ready`` held at 1
   :header-rows: 1
   :widths: 45 55

   * - Counters
     - Count includes the event from
   * - ``RX_BURSTS``, ``RX_CRC_ERRORS``, ``RX_SEQ_ERRORS``, ``RX_PAYLOAD_ERRORS``, ``RX_FRAMING_ERRORS``, ``REQ_CRC_IGNORED``, ``REQ_ACCEPTED``, and ``REQ_REJECTED`` for a rejection on arrival
     - 6 cycles after the deciding word, or the beat whose group does not alternate, is on ``pcs_rx_data``
   * - ``CAP_DROPPED``
     - 7 cycles after the dropped beat is on ``pcs_rx_data``
   * - ``TX_BURSTS``
     - 3 cycles after the encoder takes the burst from the sequencer. That is 9 cycles before the burst's starting control word is on ``pcs_tx_data`` when the beat FIFO is empty, and earlier by one for each beat ahead of it in the FIFO, each cycle without a transfer and each beat of a rewind
   * - ``TX_REPLAYS``, ``REPLAY_ABANDONED``, and ``REQ_REJECTED`` for a rejection where the request takes effect
     - 3 cycles before the beat decided at that point is on ``pcs_tx_data`` (for ``TX_REPLAYS`` the first replayed beat)
   * - ``PARITY_ERRORS``
     - the cycle in which the beat read is on ``pcs_tx_data``
   * - ``REQ_SENT``
     - 1 cycle after the control word that carries the request is on ``pcs_tx_data``
   * - ``FAULTS_INJECTED``
     - 2 cycles after the transfer of the faulted beat, also with gaps in ``pcs_tx_ready``

Fault entries exist for e below ``FAULT_ENTRIES``. A write to ``FAULT_CTRL[e]`` in the cycle in which entry e fires takes the written value, and the fault is still applied and counted. ``armed`` reads 0 once the entry has fired.

``REVISION`` tells one build of the block from another. The major and minor revisions change with each release of the block. The metal revision is 0 in a release and is increased by each later change made in the metal layers alone, so that it reads the number of such changes. ``REVISION`` has no reset and returns the same value in every read that does not fail.

Setting ``tx_enable`` starts the sequencer at ``SCRIPT_START``. Clearing it stops the sequencer after the burst that it is starting, and the sequencer is busy until then. A burst that XOFF, a replay or a waiting request holds back is not started.

Script descriptors
~~~~~~~~~~~~~~~~~~

Each script memory word is one descriptor:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Operation (bits 63:60)
     - Fields
   * - 0 ``END``
     - The sequencer stops and is no longer busy. It starts again only when ``tx_enable`` is cleared and set
   * - 1 ``BURST``
     - Bits 53:48 channel, bits 43:40 generator, bits 36:32 payload words minus 1 (values below 3 are taken as 3), bits 15:0 further bursts. It starts bits 15:0 plus 1 bursts alike
   * - 2 ``WAIT``
     - Bits 31:0, cycles in which no burst starts
   * - 3 ``JUMP``
     - Bits 7:0 target, bits 31:16 count. With count 0 it always jumps. Otherwise it jumps count times and then falls through, and counts again the next time it is reached. Counted loops must not nest. A ``JUMP`` with count 0 may enclose a counted loop
   * - others
     - As ``END``

With ``pcs_tx_ready`` held at 1 since the beat FIFO was last empty, both channels XON and no request or replay in the way, the burst of a ``BURST`` descriptor that follows a ``WAIT`` of n cycles starts on ``pcs_tx_data`` max(n, 1) + 1 cycles after the start of the burst before the ``WAIT``. Where the ending control word of that burst leaves later, the next burst starts in that word. The sequencer counts the ``WAIT`` from its own start of that burst, so beats that an earlier stall left in the FIFO (at most five) make the gap on ``pcs_tx_data`` shorter by up to their number.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is asserted asynchronously and released through a synchronizer in its own domain. Each reset is carried into the other domain through two flip-flops of that domain's clock, on both edges, so it acts there synchronously. The core is in reset from the second rising edge of ``clk`` after ``rst_n`` falls, and out of reset from the cycle that begins at the third rising edge of ``clk`` after ``rst_n`` rises (one edge later where ``rst_n`` changes within the synchronizer's window).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Its own domain
     - The other domain
   * - ``rst_n`` alone
     - Every core register, counter, table, FIFO and the window return to their reset values. No transfer, capture beat or request is made while it lasts
     - The register side holds ``reg_ack`` at 0 and takes no new access. An access already passed to the core and not yet answered is answered with ``reg_error`` at 1 once both domains are out of reset. An answered access keeps its answer, and ``reg_ack`` returns to 1 after the reset while ``reg_req`` is still 1
   * - ``reg_rst_n`` alone
     - The handshake returns to idle and ``reg_ack`` is 0. An access in progress is dropped without an answer
     - The core's side of the handshake returns to idle. Core traffic, registers and counters are unaffected. A write that was passed to the core is either performed whole or not at all
   * - both
     - As for each alone
     -

Each reset must be held for at least 8 ``reg_clk`` cycles (80 ns). That covers the synchronizers of both domains and the return of the handshake on both sides. The first access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises, and it is answered once the core is out of reset.

The register side takes ``reg_req`` again from the fourth rising edge of ``reg_clk`` after ``reg_rst_n`` rises (two edges for its synchronizer and one for its registered reset). With the core running, an access whose ``reg_req`` rises before that edge is launched at the fifth and answered (``reg_ack`` rising) at the ninth rising edge of ``reg_clk`` after ``reg_rst_n`` rises, and a later one as any access. After a core reset the register side launches no access before the third rising edge of ``reg_clk`` after the second rising edge of ``clk`` after ``rst_n`` rises, which is where the core reset leaves its synchronizer and then its copy in the ``reg_clk`` domain. An access whose ``reg_req`` was sampled high at an earlier edge is launched at that edge, and a later one as any access. Each synchronizer on these paths can take one edge of its clock more, as for an access, where its input changes within the window of its first flip-flop.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Meaning
   * - ``FAULT_ENTRIES``
     - 8
     - Fault entries, set once between 8 and 32 from the first synthesis
   * - ``REPLAY_LATENCY``
     - 10 cycles
     - Request word on ``pcs_rx_data`` to first replayed beat on ``pcs_tx_data``
   * - ``XOFF_REACTION``
     - 32 cycles
     - XOFF on ``pcs_rx_data`` to the last possible new burst start of that channel
