Test plan
=========

The top-level testbench ``rtx_port_tb`` drives ``rtx_port`` at its ports only and checks it against a reference model written from the interface specification. It runs in the simulator that sign-off uses and in the project's four-state simulator, and each run selects one test with ``+test=NAME``. Every run has a watchdog, prints a ``BENCH FAIL`` line naming the check and the cycle for each failure, and ends with ``BENCH PASS`` when nothing failed.

Reference model
---------------

The model is a set of classes in ``tb/rtx_port_model.sv``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Function
   * - ``far_end``
     - Receives every transfer on ``pcs_tx_*`` as the device would. It checks lane group order, the CRC24 of every control word over its segment, reserved bits, calendar pages and ``reset_calendar``, the calendar bits against ``TX_CALENDAR``, burst framing and length, sequence order with replays, every payload word against the PRBS31 stream of its generator from the generator's start state, fault masks on the exact lane and burst, requests toward the device, and the XOFF reaction time, which leaves out stalled cycles and the transfers of a rewind that do not read the FIFO. It keeps the content of every burst by sequence number, so that each replayed burst must equal its first sending, and it counts ring writes so that it can give the verdict of a request under the window rules.
   * - ``script_model``
     - Expands the script memory into the expected list of bursts (channel, generator, length), with repeats, waits, counted jumps and ``END``.
   * - ``device``
     - Makes the device's stream on ``pcs_rx_*``: bursts with shared control words, idle control words carrying the device calendar, retransmit requests, and injected errors (wrong CRC24, unexpected sequence number, broken payload, a missing ``eop``, a stray data word, a repeated lane group).
   * - ``receive_model``
     - Applies the receive checker's rules to every driven beat. It gives the counter values, ``RX_CALENDAR``, the requests toward the device, the verdict on each retransmit request, and the expected capture beats.
   * - ``capture_checker``
     - Compares every capture beat taken on ``cap_*`` with the model, checks that an offered beat stays unchanged until it is taken, accounts for dropped beats flagged in ``cap_status[6]``, and fails when the port stays idle while a received beat waits.

CRC24 is computed by the model's own function. It is checked at start-up against the bitwise form and against the value 0xCFBB28 of a lone all-zero control word.

The register host drives the four-phase handshake at the falling edges of ``reg_clk``, which runs at 10.03 ns so that its phase against ``clk`` drifts through every value. A monitor fails an acknowledge that rises without a request or falls while the request is still high. A second monitor keeps the times of the recent rising edges of both clocks and checks that ``reg_ack`` rises exactly at the edge that the answer time rules of the Interface document give, for every access whose ``reg_req`` rises after both resets were last asserted, also the first access after each reset. Counters are read at quiet points and compared exactly with the model.

The bench's model of ``fakeram_256x64`` takes two plusargs, ``+ram_flip_word=HEX`` and ``+ram_flip_bit=N``. Every write of that word value is stored with bit N inverted. The word is chosen by its value rather than by a macro instance, because instance names differ between the RTL and the netlists and a payload word of the PRBS31 streams appears only once in the buffer. Without the plusargs the model is the plain macro, and its ports and timing are the same either way, so sign-off's gate-level runs use it unchanged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run
     - Coverage
     - Design review
     - Figures
   * - ``workload``
     - Endless script of 31- and 32-word bursts with ``pcs_tx_ready`` high, the device sending 32-word bursts back to back in every cycle, capture enabled with ``cap_ready`` high. Throughput is measured over 20,000 cycles, then every counter and every capture beat is checked. This run gives the switching activity for power.
     - 
     - ``tx_gbps``, ``rx_gbps``
   * - ``replay``
     - Requests on an empty window after power-up and after each reset, uncontended replays with their latency, unsent and just-sent numbers, overwritten numbers (one before ``oldest``, and one 127 bursts back) with the PCS stalled so that ``STATUS`` stands still, a full replay of the ring from ``oldest``, the window bounded at 255 bursts, requests with ``replay_enable`` at 0, and a request with a wrong CRC24. The first replayed control word always ended the previous burst on its first sending, so its CRC24 must be computed afresh. Two runs of 255 bursts (4 and 6 payload words) are then replayed from every sequence number, newest first, each request redirecting the replay of the one before, so that every table entry but two starts a replay in two start slots that differ in both bits.
     - 4, CRC24 of the first replayed control word
     - ``replay_cycles``
   * - ``rewind``
     - A request at each beat offset of a burst in flight for each of the four start slots, a second request at offsets 0 to 15 cycles into a replay, and twelve trials from reset in which the beat that ends one burst is the one written over the first beat of the requested burst, with the request moved one cycle a trial from 14 cycles to 3 cycles ahead of that burst's first beat. An accepted request must be served with a boundary beat short of the overwrite, and a rejected one must leave the stream unchanged and keep its count in ``REQ_ACCEPTED``. Six more trials from reset request the oldest burst 13 to 8 cycles before the payload beat that is written over its first beat is sent, one cycle a trial, so that the request meets that write inside the block. Requests 9 cycles or more ahead pass the check on arrival and count in ``REQ_ACCEPTED``, the one 8 cycles ahead is rejected there. A replay must start from a boundary beat ahead of the overwriting beat.
     - 2, 10, request overwritten by the boundary beat
     - 
   * - ``backpressure``
     - ``pcs_tx_ready`` repeating 1, 1, 1, 0 with one control word at most between bursts checked, random low stretches of up to 300 cycles, and replays under both patterns. ``pcs_tx_valid`` is checked against ``pcs_tx_ready`` two cycles earlier in every cycle.
     - 1
     - 
   * - ``flow``
     - XOFF during new traffic with the reaction time checked, XOFF at each boundary of a five-burst replay, a hold of 700 cycles, the hold limit expiring with nothing and with two bursts replayed, a held replay abandoned after the boundary beat suppressed a burst start, and calendar changes on both sides during a replay. In four more trials, one for each slot of the boundary beat's ending word, the channel of the suppressed burst turns XOFF 10 cycles into the hold on channel 30. That burst must be the first to start after the hold, in the slot of the converted end, 100 to 108 cycles after the boundary beat and more than ``XOFF_REACTION`` cycles after its XOFF, and its channel must start nothing more in the next 300 cycles while the sequencer stays busy.
     - 3, 6, 9, abandoned hold after a suppressed start
     - 
   * - ``resets``
     - The register reset alone in every ``reg_clk`` cycle of a write, and just before each ``clk`` edge of the handshake, the core reset alone in every cycle, both together, and both at the minimum length of 80 ns from four states (a replay pending, capture full, the PCS stalled, channels in XOFF). After each reset the first access starts in the first ``reg_clk`` cycle, registers and traffic are checked, and a request on the empty window is rejected. The first access after a register reset alone, with ``reg_req`` raised 50 ps after the release and at each of the next five falling edges, must be answered at the ninth rising edge of ``reg_clk`` after the release, or six edges after ``reg_req`` where that is later. The first access after a core reset alone is raised in the reset and up to two cycles after it, and the monitor checks its answer against the core reset's copy in the ``reg_clk`` domain.
     - 5, 4, reset copy just before a ``clk`` edge
     - 
   * - ``registers``
     - Reset value and read-back of every register, fault entries, failing accesses to unlisted addresses and read-only registers, the script memory window, every descriptor type, ``tx_enable`` cleared during an endless script, script access refused while the sequencer runs, and counters cleared by a write. The start of the burst after each ``WAIT`` is checked to the cycle and slot, for a wait of 300 cycles and for waits of 0 to 12 cycles after bursts of 4 to 31 words that end before and after the wait has run.
     - 
     - 
   * - ``faults``
     - Every fault entry from ``PARAMS`` armed on its own lane and burst, two entries on one word, an entry firing in a replayed sending, and entries on lanes that a 4-word burst does not reach, which must wait 256 bursts for the next burst with that number.
     - 
     - 
   * - ``receive``
     - Good bursts, a wrong CRC24 on an idle word and on an ending word, an unexpected sequence number, also after zero to three idle beats, payload errors, a missing ``eop``, with the ending word in each slot a burst ended by a wrong CRC24, one ended by a start without ``eop`` and a stray ``eop`` before a good burst, a stray data word, a repeated lane group, a request with a wrong CRC24, one waiting request with a second error, requests disabled, calendar pages with a restarted page count and a page with a wrong CRC24, and requests toward the device during back-to-back traffic.
     - 
     - 
   * - ``capture``
     - The shortest bursts back to back at the lane rate and in every cycle with ``cap_ready`` high, ``cap_ready`` toggling every cycle, random gaps, a full capture FIFO with the drop count and flag, and capture disabled. ``STATUS.capture_full`` against the sampled cycle: an empty, a seven-beat and a full path, ``cap_ready`` high in one cycle around the sampled cycle, the admission latency of one take, the eighth beat admitted at offsets -5 to 3 from the sampled cycle with aimed trials until -1 and 0 are reached (Release 1.4, Capture port), and random ``cap_ready``.
     - 7, 8
     - 
   * - ``parity``
     - Run with ``+ram_flip_word=fa8ea1325df75141 +ram_flip_bit=17``, the last payload word of burst 1 after power-up, which shares its beat with the start of burst 2. Its first sending must be clean. Replays of bursts 1 and 0 must carry the word with bit 17 inverted, the replay of burst 2 turns it into an idle control word, and the replay of burst 3 does not read its beat. ``PARITY_ERRORS`` must count 3, one for each read of that beat, and every other counter and word must be as without the error.
     - 
     - 

Figures
-------

``tx_gbps`` is the number of payload words that leave on ``pcs_tx_data`` in the measurement window, times 64, divided by the window in nanoseconds. ``rx_gbps`` is the number of payload words driven on ``pcs_rx_data`` in the same window, times 64, divided by the window. Every one of them must be counted in ``RX_BURSTS`` and captured. ``replay_cycles`` is the largest number of cycles from the request word on ``pcs_rx_data`` to the first replayed beat on ``pcs_tx_data`` over the uncontended requests of the ``replay`` run, and each of them is checked against ``REPLAY_LATENCY``.

Mutants
-------

The mutants check of sign-off (``signoff run signoff/rtx_port.toml --only lock,design,bench,coverage,mutants``), run on commit ea2b950 with this testbench, catches 29 of 30 mutants drawn over all modules (96.7%) and 19 of 20 in control logic (95.0%). The coverage check of the same run gives 99.78% of lines and 99.22% of branches. With the 56 clock gates of commit eca8744 the testbench, unchanged and now among the locked files, gives the same 29 of 30 and 19 of 20 with the same two survivors, 99.79% of lines and 99.21% of branches (run 17): five covered hold branches became gate enables, and the same four branches stay uncovered. In the mutants run on commit eca8744 the seven mutants drawn on the new gating logic were all caught. The answer time rule of the first access after a register reset kills the mutant that releases the register reset one cycle sooner (the first stage of ``u_reg_reset_sync`` stuck at 1), which answers that access at the eighth rising edge of ``reg_clk`` in place of the ninth. The replays from every table entry kill a start slot bit of entry 90 stuck at 1. Two mutants survive, and neither changes anything at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - Clock of the table entry 207 gate inverted, so the entry is written half a cycle early
     - The entry then holds its new value during the cycle in which it is written, and nothing reads an entry in that cycle. A request for that burst arriving then is rejected on arrival, because the newest start is not yet in the window, and the replay walk waits one idle beat after a boundary beat that starts a burst. The oldest burst's successor, which the walk port also reads, cannot be the burst being written, because the window would then hold two bursts and drop none.
   * - ``opcode != OP_JUMP`` stuck at 0 in the sequencer's ``is_end``, so fetch runs past ``END``
     - At most two script words past ``END`` are read into the descriptor queue behind it. ``END`` still stops the sequencer when it is loaded and clears the queue, and a ``JUMP`` resolved past ``END`` changes only the loop count and the jump target buffer, which the next start clears. The script memory serves the register port only while the sequencer is stopped, so no access sees the extra reads.

Limits of the testbench
-----------------------

A write to ``FAULT_CTRL[e]`` in the cycle in which the entry fires, and a counter event in the cycle of its clearing write, are not aimed at. The parity run corrupts one payload word. A corrupted control word, several failing words in one beat, and a corruption in the flag macros are not tried. The check on arrival of a request is aimed at only with ``pcs_tx_ready`` held at 1, and the ``WAIT`` timing only between ``BURST`` descriptors with ``pcs_tx_ready`` held at 1. The XOFF reaction after a rewind is aimed at only for the suppressed start itself. A burst that waits in the FIFO behind a rewind while its own channel turns XOFF is held to the same rule by the far-end model but is not set up on purpose. Answer times are checked as simulation shows them, where no synchronizer takes the extra edge that an input changing within its window can cost. The release 1.1 figures on this page come from the sign-off bench check (``signoff run signoff/rtx_port.toml --only lock,design,bench``) and the mutants run above, both run on the RTL and testbench of commit b2b8fe6.

Release 1.2
-----------

Release 1.2 adds the read-only ``REVISION`` register at 0x006 (Interface, Register map). The release 1.1 testbench in ``tb/`` stays as it is. The release 1.2 testbench is ``eco/revision_tb.patch``, applied to the patched copy of the RTL and the testbench after ``eco/revision_rtl.patch``. Every run and check of release 1.1 stays, and the one check that changes is the list of unmapped addresses in the ``registers`` run, which loses 0x006 and keeps 0x007.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Change
   * - Reference model
     - ``REG_REVISION`` (0x006) and ``REVISION_VALUE`` (0x01020000, major revision 1, minor revision 2, metal revision 0). A change in the metal layers alone that raises the metal revision must raise ``REVISION_VALUE`` with it.
   * - Every reset
     - Each power-up, core reset and register reset that a run applies is followed by a read of ``REVISION``, which must return 0x01020000 without ``reg_error``. The read comes right after the first access that follows the reset, so that the tests' own first access keeps its timing. The first accesses after a register reset in ``resets`` drive the handshake by hand, so the read follows each of them directly, and a run whose last reset had no access after it reads the register before its verdict. A reset that asserts while the read for the previous reset is still owed fails the run as a testbench error. Because every run reads the register, sign-off's gate-level runs check it on both netlists.
   * - ``registers``
     - ``REVISION`` is read among the reset values. A write of 0xFEFDFFFF to it must fail with ``reg_error`` and read data 0, and a later read must still return 0x01020000, as for the other read-only registers.
   * - Tie cell models
     - ``tb/models`` gains ``TIEHIx1_ASAP7_75t_L`` (output 1) and ``TIELOx1_ASAP7_75t_L`` (output 0) for the four-state simulator, which needs a model of every cell that ``metal_tie`` instantiates. The sign-off bench check takes both cells from the kit's Liberty by itself, as it does for ``ICGx1_ASAP7_75t_R``, so the bench files of the design description do not list them.

The figures below come from scratch runs of the sign-off bench, coverage and mutants checks (``--only design,bench,coverage,mutants``) on the RTL with ``eco/revision_rtl.patch`` applied and this testbench, set against run 17 of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 17)
     - Release 1.2
   * - Bench runs passed
     - 11 of 11
     - 11 of 11
   * - ``tx_gbps``, ``rx_gbps``
     - 248.2, 248.2
     - 248.2, 248.2
   * - ``replay_cycles``
     - 10
     - 10
   * - Lines covered
     - 99.79%
     - 99.79% (1405 of 1408)
   * - Branches covered
     - 99.21%
     - 99.21% (505 of 509)
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

The uncovered lines and branches are those of release 1.1, and the two survivors are the two described under Mutants. The ``metal_tie`` select on ``VALUE`` is switched off by its parameter and is not counted. ``REVISION`` is read 76 times in ``resets``, 19 times in ``rewind``, 4 times in ``replay`` and once in each other run. No mutant of the draw falls on the new decode, so each new check was seen to fail on a changed copy of the RTL or the testbench instead:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Failure
   * - Release 1.1 RTL, 0x006 unmapped
     - ``REVISION after a reset reads 00000000 with reg_error 1`` in every run
   * - Metal revision bit 0 joined to the ``TIEHIx1`` output
     - ``REVISION after a reset reads 01020001``, so the simulation reads the tie-high cell as 1
   * - 0x006 left out of the read-only set
     - ``write of 006 did not fail`` in ``registers``
   * - Read after a register reset left out in ``resets``
     - ``a reset asserted before REVISION was read after the last one``, five times

The ``registers`` and ``resets`` runs also pass in the four-state simulator with the two tie models. The gate-level runs on the release 1.2 netlists, and the other nine runs in the four-state simulator, were not part of these scratch runs.

Release 1.2.1
-------------

Release 1.2.1 adds bit 5 of ``STATUS`` (``capture_full``) and sets the metal revision to 1 (Interface, Register map and Capture port). The testbench in ``tb/`` is the release 1.2.1 testbench. Every run and check of release 1.2 stays, and two expectations change. ``REVISION`` must read 0x01020001 after every reset, among the reset values of ``registers`` and after the failed write. Bit 5 of every ``STATUS`` read in every run is compared with the model.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Change
   * - Reference model
     - ``REVISION_VALUE`` is 0x01020001. The class ``capture_path`` follows the number of beats in the capture path cycle by cycle. A capture beat is admitted to the path, or dropped, ``CAPTURE_ADMIT_CYCLES`` (4) cycles after its beat is on ``pcs_rx_data``. It is dropped where the path holds 8 beats in that cycle, and a beat taken in a cycle leaves at the end of that cycle. The capture port must fit this latency: a run fails on a beat offered while the model holds none, on 8 beats held without one offered, on a beat admitted to an empty path that is not offered exactly ``CAPTURE_OFFER_CYCLES`` (7) cycles after ``pcs_rx_data``, and on a beat whose fate at the port (taken, or skipped ahead of a beat flagged in ``cap_status[6]``) differs from the model's decision.
   * - ``STATUS`` reads
     - The sampled cycle of a read is the ``clk`` cycle that ends at rising edge ``CAPTURE_FULL_CLK_EDGES`` (the sixth) after the launch, one cycle before the core's answer. The answer time monitor gives the launch, and the edge is taken from the same history of ``clk`` edges. Bit 5 must equal the model's full condition in the sampled cycle. Each run prints the reads checked, how many of them read 1, and the beats that the model admitted and dropped.
   * - ``capture``
     - The steps below follow the release 1.2 steps of the run. Bursts sent from slot 0 give a known number of capture beats (a 26-word burst gives 7, a 6-word burst 2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Check
   * - ``capture_full empty``
     - Capture enabled and nothing received. Bit 5 reads 0.
   * - ``capture_full seven beats``
     - ``cap_ready`` held at 0 and 7 capture beats received. Bit 5 reads 0.
   * - ``capture_full full``
     - Two more beats: the eighth fills the path and the ninth is dropped. Bit 5 reads 1. Four more beats are dropped, bit 5 still reads 1, a beat is still offered, and ``CAP_DROPPED`` has risen by 5 while ``cap_ready`` is still 0.
   * - ``capture_full drained``
     - ``cap_ready`` at 1 until the path is empty. Bit 5 reads 0, the next beat carries ``cap_status[6]`` after the 5 dropped beats, and every counter matches.
   * - ``capture_full ready in the sampled cycle``
     - A full path with ``cap_ready`` at 1 in one cycle only, placed from the launch of the read. With the pulse in the sampled cycle bit 5 reads 1, because the beat leaves only at the end of that cycle, and a plain read that follows reads 0 with 7 beats. After a refill, the pulse in the cycle before the sampled cycle gives 0, and after another refill the pulse in the cycle after it, in which the core answers, gives 1. Each pulse must take one beat, and the bench checks that the read sampled the cycle that the pulse was placed against.
   * - ``capture admission latency``
     - A full path, back-to-back 32-word bursts received in every cycle, and ``cap_ready`` at 1 for one cycle. The take leaves room in the next cycle only, so the path must give exactly 9 beats after the pulse, and the last of them must be the beat received 4 cycles before the cycle after the take.
   * - ``capture_full eighth beat around the sampled cycle``
     - Seven beats held, and the eighth placed from the rise of ``reg_req``, 1.5 ``reg_clk`` periods ahead of the launch, so that it is admitted from 5 cycles before to 3 cycles after the sampled cycle, one cycle later in each of nine trials. Bit 5 must read 1 where the eighth beat was admitted before the sampled cycle and 0 otherwise. The trials must include an admission in the cycle before the sampled cycle and one in it, and the run prints the offsets reached.
   * - ``capture_full random cap_ready``
     - 40 reads while 4-word bursts arrive at the lane rate and ``cap_ready`` is 1 in 80% and in 50% of cycles, five reads at a time, each checked against the model. Both values of bit 5 must occur at least four times, and the dropped beats and counters must match at the end.

A read whose sampled cycle falls in a core reset, or in the first cycle after one, cannot be launched, because the register side launches no access until the core reset has left its synchronizer and then its copy in the ``reg_clk`` domain. The value of bit 5 there is not checked. The reads that follow core resets in ``replay``, ``rewind`` and ``resets`` check bit 5 at 0, among them the read after both resets with ``cap_ready`` held at 0 before them.

The figures below come from the sign-off bench check (``signoff run signoff/rtx_port.toml --only lock,design,bench``) and its coverage and mutants checks (``--only lock,design,bench,coverage,mutants``), both on the release 1.2.1 RTL and this testbench in the development checkout of run 23. Run 24 repeats them in the release sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Bench runs passed
     - 11 of 11
     - 11 of 11
   * - ``tx_gbps``, ``rx_gbps``
     - 248.2, 248.2
     - 248.2, 248.2
   * - ``replay_cycles``
     - 10
     - 10
   * - Lines covered
     - 99.79% (1405 of 1408)
     - 99.79% (1405 of 1408)
   * - Branches covered
     - 99.21% (505 of 509)
     - 99.22% (506 of 510)
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

The uncovered lines and branches, and the two survivors, are those of release 1.2. Bit 5 is compared with the model in 136 reads over the 11 runs, 58 of them in ``capture``, of which 17 read 1. In ``capture`` the model admits 10,264 beats and drops 664, and the eighth beat is admitted at every offset from 5 cycles before to 3 cycles after the sampled cycle. No mutant of the draw falls on the new logic, so the new checks were seen to fail on changed copies of the RTL, each run with the sign-off bench check:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failure
   * - Bit 5 sampled one cycle late: for a read of ``STATUS``, the answer takes ``capture_full`` as it stands in the answer cycle in place of the bit registered at the sixth edge
     - 13 failures in ``capture``, the first ``STATUS capture_full 0 in a read that samples cycle 19049 (capture_full ready in the sampled cycle), the path was full then``. The pulse in the sampled cycle reads 0, the eighth beat admitted in the sampled cycle reads 1, and 9 of the 40 random reads differ. The other 10 runs pass.
   * - Bit 5 of ``STATUS`` tied to 0
     - 27 failures in ``capture``, the first ``STATUS capture_full 0 in a read that samples cycle 17204 (capture_full full), the path was full then``, and ``random cap_ready gave 0 full and 40 other STATUS reads``. The other 10 runs pass, because none of their reads finds a full path.

The division of the 8 beats between queue, skid and output register cannot be seen at the ports. A full condition that counts a different division is therefore seen only where the path holds 7 beats in another division, as after a take, which the pulse reads and the random reads reach. The placement of the eighth beat rests on the phase of ``reg_clk`` against ``clk``, so the offsets reached are checked in each run rather than set. All 11 runs of this testbench also pass in the four-state simulator on the release 1.2.1 RTL. The gate-level runs on the release 1.2.1 netlists were not part of these runs.

Release 1.3
-----------

Release 1.3 clocks each macro through its own clock gate (Specification, Macro clock gates) and reads ``REVISION`` 0x01030000. The testbench of release 1.2.1 is locked and runs unchanged. The one line of the reference model that changes is ``REVISION_VALUE``:

.. code-block:: diff

   -  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd2, 12'd0, 4'd1};
   +  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd3, 12'd0, 4'd0};

The bench cannot see the macro clocks, because it may not look inside the design, and a late gate does not always reach the ports: a copy of the RTL with the flag macros' enables registered once before their gates passes the workload run and fails only ``resets`` and ``replay``. The project's own check ``checks/macro_clocks.py`` (``make check-macro-clocks``) therefore runs the bench's ``workload``, ``resets`` (seed 3) and ``replay`` runs with ``tests/macro_clock_monitor.sv`` bound to every fakeram model, on the RTL and on the released netlist. With ``scan_en`` at 0 and after the first reset, it fails on a macro clock edge while ``ce_in`` is 0 (a wasted edge), on a ``clk`` edge with ``ce_in`` at 1 that the macro clock does not follow (a lost access), on a second macro edge in one cycle, on an edge away from a ``clk`` edge, on an unknown enable or clock, and on a run that does not end in ``BENCH PASS``. It counts each macro's edges, reads and writes over the workload run, which give the access rates of the Specification (Power). Its self-test copies the RTL with the script RAM's enable registered once before its gate, and the check must fail on it: 5 wasted edges and 6 lost accesses in the workload run, 54 and 72 in ``resets``, 13 and 19 in ``replay``. The bench fails all three runs of that copy as well.

In run 28 the bench passed 11 of 11 runs on the release 1.3 RTL (248.2 and 248.2 Gb/s, replay 10 cycles), and every gate-level run passed on the synthesized and the final netlist. Coverage is 1,405 of 1,408 lines (99.79%) and 505 of 509 branches (99.21%), the same three lines and four branches uncovered as in release 1.2.1, with one covered branch fewer, and the mutants are caught as in release 1.2.1 (29 of 30, 19 of 20). The macro clock check passed on the RTL and the final netlist with the rates of the Specification (Power). Run 30, the release run of commit d943bad, repeated the bench, coverage, mutants and gate-level runs with the same results, and the macro clock check and its self-test passed again. With the register gates of commit ba872ee (run 32) the bench passed 11 of 11 runs (248.2 and 248.2 Gb/s, replay 10 cycles), every gate-level run passed, the mutants stayed at 29 of 30 and 19 of 20 with the same two survivors, and coverage is 1,421 of 1,424 lines (99.79%) and 496 of 500 branches (99.20%): the same three lines and four branches are uncovered, and the gates' enables take the place of 9 covered load branches. Branch coverage is thus 0.02 points under release 1.2.1's 99.22%, a miss of the release 1.3 target that stays listed; the locked bench cannot take a new test.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz grade of release 1.3 and reads ``REVISION`` 0x01040000. The testbench of release 1.3 is locked but for the reference model and the tests file. The one line of the reference model that changes is ``REVISION_VALUE``, and the tests file changes in the eighth-beat trials of the capture run alone (below):

.. code-block:: diff

   -  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd3, 12'd0, 4'd0};
   +  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd4, 12'd0, 4'd0};

Every run takes ``+period_ns=0.833`` from ``design.json``, on the RTL and on the netlists, and the project's own benches follow: the macro clock check passes the same period to the locked bench, and the known-output bench clocks the core at 833 ps. The workload's throughput is counted in time, so it reads 297.9 and 298.0 Gb/s, 1.2 times the 248.2 Gb/s of release 1.3, and the replay latency stays at 10 cycles.

The bench's lane-rate pattern, ``pcs_tx_ready`` repeating 1, 1, 1, 0, was the lane rate at 1.0 GHz. At 1.2 GHz the lanes need 64% of the cycles, so the runs that use that pattern now run about 1.17 times above the lane rate. The bench is locked and the pattern stays.

In run 36 the bench passed 10 of 11 runs on the release 1.4 RTL in the sign-off configuration (297.9 and 298.0 Gb/s, replay 10 cycles), and every gate-level run but the capture run passed on both netlists. The macro clock check and its self-test passed on the RTL and on the final netlist at 833 ps, with the access rates of the Specification (Power).

Capture port: the eighth-beat trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``capture`` run holds seven beats in the capture path, places the eighth, and reads ``STATUS``, whose bit 5, ``capture_full``, must give the path as it stood in the cycle that ends at the sixth ``clk`` edge of the read (Interface, Register map). The bench's own check asks that one trial admit the eighth beat in the cycle before that sampled cycle (offset -1, ``capture_full`` 1) and one in the sampled cycle (offset 0, ``capture_full`` 0), so that a shift of the sampled cycle by one either way fails a ``STATUS`` check.

The nine trials request offsets -5 to 3. Each places the burst from the rise of ``reg_req``, with a lead that takes the ``reg_clk`` handshake as 1.5 periods of ``reg_clk``, so the offset seen is the one requested plus a slip of -1, 0 or 1 cycles that follows the phase of ``reg_clk`` against ``clk``. At 833 ps with seed 1 the trial that requests -1 sees -2, and in the release 1.3 tests file no trial reached -1 (run 35): the check failed at 0.8, 0.833 and 0.9 ns with seed 1, though every ``STATUS`` value matched the model.

From release 1.4 (commit 673ca7e) the test adds trials after the nine while -1 or 0 has not been seen, up to ``EIGHTH_BEAT_EXTRA_TRIALS`` (8). Each is aimed at the missing offset with the slip that the earlier trials predict: the slip that most often followed the last trial's slip in the trials so far, or the last slip where none has or where two tie. The phase moves by about the same step from one trial to the next, so the slips either hold for many trials or alternate; a first form that aimed from the last slip alone aimed the wrong way in turn on an alternating run and needed 6 further trials at 0.8 ns with seed 3, where the prediction needs 1 (run 37 record). Every check and message of the test stays, the nine requested offsets stay, and the check that -1 and 0 were both reached follows the further trials and fails as before when the bound is spent. The log gives each trial's requested and seen offset, the offsets reached and the number of aimed trials. ``design.json`` keeps every run and seed of release 1.3, with the capture run at seed 1.

``make capture-runs`` (``checks/capture_runs.py``) runs ``+test=capture`` on the RTL in four sets, each with its expectation, and ``make ci`` runs its self-test, which must refuse written logs of a pass without offset -1, a run without a verdict line, a fault run that fails a check of the bench's own, and the like. In run 37 (commit 1859237) all 28 runs met their expectation:

.. list-table:: The capture run on the RTL (``make capture-runs``, run 37)
   :header-rows: 1
   :widths: 34 22 44

   * - Set
     - Periods and seeds
     - Result
   * - release 1.4 RTL, aimed trials
     - 0.8, 0.833, 0.9 and 1.0 ns, seeds 1 to 5
     - 20 of 20 BENCH PASS, every run reaching -1 and 0, with 0 to 2 aimed trials (2 at 0.833 ns with seed 1)
   * - aiming off (``EIGHTH_BEAT_EXTRA_TRIALS`` = 0)
     - 0.833 ns, seed 1
     - BENCH FAIL on the one check ``bench: the eighth beat was never admitted in the cycle before the sampled cycle or in it`` (cycle 25934, as in run 35), offsets -5 -4 -3 -2 0 1 2 3
   * - planted fault: ``capture_full`` registered one cycle late into ``STATUS`` in a scratch copy of ``rtl/csr.sv``
     - 0.833 and 1.0 ns, seed 1
     - BENCH FAIL with 11 and 10 failed checks, every one a ``STATUS capture_full`` check and none of the bench's own, 2 of them in the eighth-beat trials (offset -1 read 0)
   * - release 1.3 RTL (commit 80aece9) with this tests file
     - 1.0 ns, seeds 1 to 5
     - 5 of 5 BENCH PASS, with 0 or 1 aimed trial

At 0.833 ns with seed 1 the planted fault is caught in the eighth-beat trials only through an aimed trial, since none of the nine reaches -1 there.

A sweep of the same target over 0.75 to 1.20 ns in steps of 10 ps with seeds 1 to 11 (``make capture-runs CAPTURE_PERIODS=$(seq -s, 0.75 0.01 1.20) CAPTURE_SEEDS=$(seq -s, 1 11)``, 506 aimed runs, run 37) reached -1 and 0 in every run, with at most 4 aimed trials (328 runs needed none, 138 one, 32 two, 6 three, 2 four). The release 1.3 tests file, run on the same RTL and points outside the make targets, missed -1 or 0 in 178 of the 506. The sweep found two other checks of the bench's own that miss at periods and seeds that sign-off does not run, where no failed check was a ``STATUS`` check: the random ``cap_ready`` trials gave fewer than 4 full or 4 other reads of 40 in 24 runs (22 with the release 1.3 tests file), and the ``cap_ready`` pulse of ``capture_full ready in the sampled cycle`` was placed one cycle off the sampled cycle in 3 (3 with the release 1.3 tests file). The tests file is open for the eighth-beat change alone, so both stay as they are and are listed (Design review, finding 52).

In run 37, the release run of commit 6f2c1ea, the bench passed 11 of 11 runs on the RTL (297.9 and 298.0 Gb/s, replay 10 cycles), and every gate-level run passed on both netlists. Coverage is 1,421 of 1,424 lines (99.79%) and 496 of 500 branches (99.20%), the same three lines and four branches uncovered as in release 1.3, and the mutants are caught as in release 1.3 (29 of 30, 19 of 20, the same two survivors). The macro clock check and its self-test passed on the RTL and on the final netlist at 833 ps.
