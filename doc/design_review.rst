Design review
=============

The plan was reviewed against the requirements before any design work (findings 1 to 10), a second reading of the plan gave findings 11 to 14, a reading of the closed design gave finding 15, and a reading of the changes of release 1.1 (clock gates, ports without buffers, hold repair) gave findings 16 to 18. Each finding is a failing case worked through the plan step by step. Every fix is in the Specification and the Interface documents, and every case has a directed test in the top-level testbench (Test plan). The status column gives the result of the release sign-off run (run 12).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - With ``pcs_tx_ready`` at 1, 1, 1, 0 only the access stage and later stalled, so a four-entry beat FIFO overflowed by cycle 16 and a beat was lost on every later ready-low cycle.
     - high
     - Source stall: sequencer, generator and encoder stall on the registered level of an eight-entry FIFO, almost full at three free entries.
     - ``backpressure``; pipeline model
     - passing
   * - 2
     - A request arrived with a burst half written. Cutting it needed a CRC24 that only the encoder held, the replay read unwritten beats, and resuming sent the burst's tail without its start.
     - high
     - Rewind at a burst boundary: the burst on the wire completes, its end becomes an idle control word with the end fields, the replay runs through the last beat written, then the FIFO resumes.
     - ``rewind``; message model
     - passing
   * - 3
     - The flow-control gate acted two reads after the access, so beats of an XOFF burst reached the pins without a start or were dropped.
     - high
     - The sequence table holds each burst's channel, XON is checked before each replayed burst's first beat is read, and new bursts are gated in the sequencer before a sequence number is given.
     - ``flow``; pipeline model
     - passing
   * - 4
     - One wrap bit saw a burst's age only modulo 1,024 beats, and after a core reset every entry aliased to beat 0, so a replay sent unknown control flags.
     - high
     - Oldest and last registers bound the window, which is empty after reset, and a request outside it is rejected and counted.
     - ``replay``, ``resets``; message model; four-state run
     - passing
   * - 5
     - A core reset alone cleared half of the toggle handshake, so the register side saw a false acknowledge and the core repeated the last access. A register reset alone made the core read address 0 unasked.
     - high
     - Each reset is synchronized into the other domain and resets the handshake on both sides, ``reg_ack`` stays low while the core is in reset, a cut request gets ``reg_error``.
     - ``resets``
     - passing
   * - 6
     - A replay held by XOFF kept writing idle beats and overwrote the held burst, and an XOFF that never ended stopped all channels.
     - high
     - Idle beats of a hold are made at the output and never written, the FIFO is not read, and a hold limit abandons the replay.
     - ``flow``
     - passing
   * - 7
     - Packing every burst from word 0 needed two capture beats for the shortest bursts, over one capture beat a cycle at the lane rate.
     - high
     - One capture beat for each received beat that holds burst data or a burst boundary, words in place with per-word flags, at most 0.77 beats a cycle.
     - ``capture``
     - passing
   * - 8
     - A registered ``cap_ready`` limits a valid/ready stream to one beat every two cycles.
     - high
     - ``cap_ready`` drives the output register's clock-gate enable directly, and a two-entry skid lets the FIFO pop from a registered copy.
     - ``capture``; placed timing of the ``cap_ready`` paths
     - passing in the bench; placed timing met at SS (run 2)
   * - 9
     - Replayed control words carried stale calendar, Reset Calendar and request fields, and inserted idle words shifted the far end's page count.
     - medium
     - Every outgoing control word is finished at the output from the current state with one page counter, and the encoder stores those fields as zero.
     - ``flow``
     - passing
   * - 10
     - A request during the replay of another burst cut that burst in the middle, so the far end saw a CRC24 error that was never injected.
     - medium
     - A request during a replay takes effect at the replay's next burst boundary.
     - ``rewind``; message model
     - passing
   * - 11
     - An accepted request for the oldest burst passed the window check, then the boundary beat of step 1 overwrote that burst's first beat, and the replay sent beats of a newer burst as the requested one without counting anything.
     - high
     - The window is checked again where a request takes effect, counting the boundary beat's own write, and a request that fails is rejected and counted with the beat sent unchanged.
     - ``rewind``; broken model variants ``messages-no-recheck`` and ``pipeline-no-recheck``
     - passing
   * - 12
     - The first replayed control word had ended the previous burst, so its stored CRC24 covered that burst's payload, and patching only its changed bits left a CRC24 error at the device on every replay.
     - high
     - The CRC24 is computed afresh over the finished word alone wherever no data word precedes it in its segment on the wire: idle words made at the output, data words turned idle, and the first control word of a replay.
     - ``replay``
     - passing
   * - 13
     - A held replay was abandoned after the boundary beat had suppressed the start of the next burst, whose tail then followed from the FIFO without a start.
     - high
     - After an abandon, the last written beat is sent again from the suppressed start before the FIFO resumes.
     - ``flow``; broken model variant ``messages-hold-resume``
     - passing
   * - 14
     - A reset copy that asserted asynchronously changed the input of a synchronously reset flip-flop of the running domain inside its setup window, so a configuration word could load in part.
     - high
     - Both reset copies pass through two flip-flops of the receiving clock on both edges, the handshake toggles are reset only once the copy has acted, and the minimum reset is 80 ns.
     - ``resets`` (register reset 4 ps before each ``clk`` edge of a write); crossing check at sign-off
     - passing in the bench; the crossing check on the placed netlist of run 02 takes both reset copies as synchronizers
   * - 15
     - A replay held on channel A suppressed the start of burst B of channel C, XOFF for C arrived during the hold, and the hold limit then expired, so B's start left long after the XOFF reaction time that the XOFF rule states.
     - medium
     - The XOFF reaction time grows by one for each transfer in which a rewind keeps the FIFO from being read, so that a burst admitted under XON, the resent start of B included, leaves behind the rewind.
     - ``flow`` (four trials of the case)
     - passing
   * - 16
     - The hold ECO repaired to 5 ps on the flow's own extraction, which clocks a buffer macro 11.7 ps earlier than the sign-off extraction does, so a macro data pin at +5.3 ps in the flow would read -0.7 ps at sign-off. Run 15 read +0.5 ps there.
     - medium
     - The hold ECO reads the sign-off command's own extraction of the routed stage, and repairs to the same 5 ps on it.
     - runs 15 and 17; sign-off slack check
     - passing: +4.9 ps of hold at sign-off in run 17, against +0.5 ps in run 15
   * - 17
     - With the port buffers gone, an output port may be driven by an x1 inverter, and a chip-level wire heavier than the constraints' 4 fF load would break the 160 ps slew limit that the block was signed off against, while no view states that load.
     - medium
     - The integration notes give the driving cell and load that every port was signed off with, the drivers of the outputs, and that a heavier load needs a chip-level buffer.
     - sign-off electrical check on the block's constraints
     - documented
   * - 18
     - The specification called each gate's enable exactly the register's change condition, yet the upper half of the script sequencer's count opens on every wait cycle without changing, and an 11-bit control word of the fault table is gated although narrower registers were said to stay ungated.
     - low
     - The specification states that an enable covers every cycle in which its register can change, and no narrow-register rule. The extra openings cost power only.
     - bench, equivalence and mutants of run 17
     - passing
