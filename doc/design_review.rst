Design review
=============

The plan was reviewed against the requirements before any design work (findings 1 to 10), a second reading of the plan gave findings 11 to 14, a reading of the closed design gave finding 15, a reading of the changes of release 1.1 (clock gates, ports without buffers, hold repair) gave findings 16 to 18, a reading of the plan of release 1.2 (the revision register and spare cells as an ECO) gave findings 19 to 28, a reading of the plan of release 1.2.1 (a metal-only change on spare cells) gave findings 29 to 31, the release run of release 1.2.1 gave finding 32, a reading of the plan of release 1.3 (macro clocks stopped by clock gates) gave findings 33 to 39, a reading of the plan of release 1.4 (the release 1.3 design at 833 ps) gave findings 40 to 49, its first sign-off run gave findings 50 and 51, a sweep of the capture run over periods and seeds after the fix of finding 51 gave finding 52, and a reading of the integration notes of release 1.4 against the chip that carries four ports gave finding 53. Each finding is a failing case worked through the plan step by step. The fixes of findings 1 to 15 are in the Specification and the Interface documents, each with a directed test in the top-level testbench (Test plan), and the later findings name the run or check that shows their fix. The status column gives the result of the release sign-off run (run 12), and for findings 16 to 18, 19 to 28, 29 to 31 and 32 that of runs 17, 21, 23 and 25.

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
   * - 19
     - The ECO traces each changed cone back to registers, ports, macros and tie cells, and joins leaves only to the nets of registers and ports. Both metal revision ties are therefore leaves with no rule. The ``TIEHIx1`` of each pair drives no load, so it lies in no cone and is never copied, and it has no connected pin to give it a start location. Synthesis with the release 1.1 settings keeps both cells of a ``metal_tie`` with ``keep`` (a four-bit trial left the four ``TIEHIx1`` outputs on unread nets), but the final layout holds no ``TIEHIx1`` of the revision. Equivalence and the structure check pass, because an unloaded cell changes no function. The first metal change then needs a new cell in the base layers.
     - high
     - The ECO copies every cell under ``metal_tie`` by its hierarchical name, not through a cone, sets it ``dont_touch`` before the sweep, and places each pair abutted near the ``host_rdata`` registers. The plan states that the sweep passes over ``dont_touch`` cells.
     - A check of the final DEF that finds for each metal bit one ``TIEHIx1`` and one ``TIELOx1`` abutted, the bit net on the ``TIELOx1`` and the ``TIEHIx1`` output open, with a self-test on a DEF that lacks one ``TIEHIx1``
     - passing: the patch copies each new cell that the RTL names, the ties are ``dont_touch`` before the sweep and each ``TIEHIx1`` starts on its partner; the revision tie check finds the four pairs 0.00 um apart with metal revision 0 (run 21), and its self-test fails on a missing ``TIEHIx1``
   * - 20
     - ``select`` bits 6, 7 and 31 are constant 0 in release 1.1, so synthesis leaves no register for them (the netlist holds ``select[0]`` to ``[5]`` and ``[8]`` to ``[30]``). The plan changes the decode through the unmapped list, and ``LISTED`` feeds both ``select`` and ``invalid``. Setting its bit 6 makes ``select[6]`` a live register. That register has no name in the database to match, needs a sink on the frozen clock tree and a place in a scan chain, and would unbalance the fifteen core chains.
     - medium
     - The patch leaves the mask of ``select`` as in release 1.1 and gives ``invalid`` a mask of its own that lists 0x006, with bit 6 added to ``READ_ONLY``. The ECO stops if the new netlist holds a register that the release 1.1 netlist lacks.
     - Register lists of both synthesized netlists compared in 13_eco_logic, and a patch that sets bit 6 of ``LISTED`` must stop it
     - passing: ``invalid`` has its own mask (``MAPPED``), and the equivalence checker and the patch found no new register (run 21); a patch that sets bit 6 of ``LISTED`` and reads ``select[6]`` stopped the ECO at the list of differences (run 21 record)
   * - 21
     - Spare flip-flops have their clock pins tied low. The timer's setup check reports such a pin as an unclocked register pin (a ``DFFHQNx1`` with ``CLK`` on a ``TIELOx1`` gives "There is 1 unclocked register/latch pin"). The sign-off ``constrained`` check requires that check to be clean, so two flip-flops in each cluster fail sign-off. The Specification (Test) also says that every flip-flop but the synchronizer stages is scanned.
     - high
     - Spare flip-flops are clocked from ungated leaf nets of ``clk`` in 13_eco_logic, with D tied low. They are listed under the ``[frozen]`` exceptions as added clock-tree sinks, and the clock slew and skew are checked as for release 1.1. The Specification (Test) names the spare flip-flops as outside scan.
     - Sign-off ``constrained`` and ``frozen`` on the ECO layout, and the clock tree check
     - passing: ``constrained``, ``clocks`` and ``frozen`` pass (run 21); the first layout hung the flip-flops on trunk nets and read 193.6 ps of skew in the clock-tree check, so they now join nets whose every load is a register clock pin (29.9 ps)
   * - 22
     - A later fix that uses a spare flip-flop joins its clock to the nearest leaf net. 364 clock gates serve 15,248 of the 16,884 scan flip-flops, so the nearest leaf is most likely a gated clock, for example a counter's, which opens only on its events. A retimed bit on it then changes only when that unrelated counter counts. The added sink also breaks ``clock_tree`` in that change's own ``[frozen]`` check.
     - medium
     - The spare flip-flops stay on ungated leaf nets of ``clk`` from release 1.2 (finding 21), and a fix that needs another clock or enable moves the clock pin to the gate of the register whose timing it follows.
     - A trace of each spare flip-flop's clock pin to ``clk`` through buffers only, on the final DEF
     - fixed in the flow: ``flow/spares.tcl`` takes only nets that trace to ``clk`` through buffers; no separate check of the final DEF
   * - 23
     - Every standard cell must lie within about 30 um of a spare of each kind (the spare distance check allows 32 um). In the release 1.1 layout, 518 standard cells (hold buffers and the gates at the macro pins) stand in the channels between macros above y = 48 um, up to y = 87.75 um, while the cell strip under the macro row ends at y = 45.98 um. A cluster in that strip is at least 41.8 um from a cell at the top of a channel, so the check fails unless clusters are put into the channels that the Floorplan keeps for hold buffers. The plan gives neither the cluster sites nor their number.
     - medium
     - The plan gives the cluster sites and count. About six clusters go along the middle of the strip under the macros (23 um of reach each side at 22 um height), about six in two rows over the east 30%, and one small cluster near the top of each wide channel. That makes about 18 clusters of 27 cells, or 490 spares, under the 600 cap.
     - Spare distance check on the 13_eco_logic DEF, with the count of spares
     - passing: 19 clusters, six of them in the channels, and the largest distance is 29.0 um (run 21)
   * - 24
     - 14_eco_timing repairs hold on the sign-off extraction of the 13_eco_logic layout and then routes again. The router also moves neighbouring wires and clock trunks, and no extraction or repair follows before the final layout. Release 1.1 signed off at +4.9 ps of hold at FF, so an end that the repair left at its 5 ps margin has under 5 ps to lose to a moved clock trunk. It can then read negative at sign-off with no round left to repair it.
     - medium
     - 14_eco_timing is repeated (sign-off extraction, repair, incremental route) until the sign-off extraction shows no setup or hold end under 0, up to a stated number of rounds. The wires of unchanged nets are held as special nets while only the changed nets are routed.
     - Sign-off slack on the final ECO layout, and the ``nets_rerouted`` figure of ``frozen`` against the count of changed nets
     - passing at sign-off (hold +5.2 ps at FF, run 21) with one round; rounds are not repeated, and the wires of unchanged nets are not held
   * - 25
     - The ``[frozen]`` exceptions are said to list the dead gates of the old cones and the filler cells. If the dead gates are found by comparing the two synthesized netlists, the list lacks the hold and repair buffers (``HB*xp67``, ``BUF*``) that fed the disconnected D pins and die with them, since no synthesized netlist has them. The fill stage also places ``DECAP`` cells, which "filler cells" leaves unclear. The configuration keeps one ``reason`` for the whole table, so a reason for each cell cannot be given there.
     - medium
     - 13_eco_logic writes every removed start cell by kind (dead logic, dead hold and repair buffers, fill and decap). The exceptions are patterns by kind, with the reason for each kind in a comment beside it and one ``reason`` for the table.
     - Sign-off ``frozen`` on the ECO layout, and a self-test in which one locked cell is moved and ``placement`` fails
     - passing: ``frozen`` with 136 listed removed cells and 38 added sinks (run 21); fill and decap cells are not counted by the check, and the removed cells come from the logic stage's report
   * - 26
     - The testbench and the netlist simulation take library cells from behavioural models beside the macros' (the clock gate's is one), and the patch adds ``TIEHIx1`` and ``TIELOx1`` with no model. Without a model, the bench fails to elaborate, or the RTL check reads the tie outputs as undriven, which it takes as 0. That passes in release 1.2 only because every metal bit is 0. At the first metal change, a bit moved to ``TIEHIx1`` reads 1 in the netlist and 0 in the RTL, so the RTL check fails on the change that it is meant to pass.
     - medium
     - The patch adds models of both tie cells to the design's file list, and the bench checks ``REVISION`` against the value that the model computes from the revision parameters.
     - Bench read of ``REVISION`` on the RTL and both netlists, and a mutant in which ``TIEHIx1`` gives 0
     - passing: the sign-off bench check takes both cells from Liberty, and a copy with one bit on its ``TIEHIx1`` read 1 (test plan, Release 1.2); the own four-state simulator gets both models from the patched ``tb/models``
   * - 27
     - Synthesis leaves the buffers of 50 high-fanout nets to the layout, so in the database a leaf register's output can drive a buffer tree. Repair may also insert inverter pairs, which ``[frozen]`` logic allows. A leaf joined to a branch of that tree reads through extra delay, or after one inverter of a pair it reads the complement. A leaf joined at the root adds load to a driver that 14_eco_timing cannot resize, because unchanged cells are ``dont_touch``.
     - low
     - Each leaf is joined at the net of the register's ``QN`` pin, found by the register's instance name (the scan swap keeps names and polarity). Load that it cannot carry is buffered by the repair.
     - Sign-off ``equiv`` on the ECO netlist, and the electrical check on the joined nets
     - passing: leaves join the ``QN`` nets; ``equiv``, ``rtl`` and ``electrical`` pass (run 21)
   * - 28
     - The Interface says that a read of ``REVISION`` returns the same value in every cycle after power-up, reset included. The register side takes no access during either reset, and an access pending across a core reset is answered with ``reg_error`` and read data 0 (Interface, Resets). So a read of ``REVISION`` can return 0, and "reset included" cannot be tested.
     - low
     - The Interface says that ``REVISION`` has no reset and reads the same in every access that does not fail, and that a failed read of it returns 0 as for any failed access.
     - Bench reads of ``REVISION`` in the first access after each reset, and one pending across a core reset
     - fixed in the Interface
   * - 29
     - The plan edits ``rtl/`` and ``tb/`` in place and builds the start from the release 1.2 commit, where the requirements ask that the frozen design's RTL and scripts stay as they are, with the change as a patch in ``eco/`` on a copy. In a clone without history (``git clone --depth 1``, or an exported tree) ``make start`` cannot check out the commit, so no layout is built.
     - high
     - The change request asks for plain source in ``rtl/`` and a start rebuilt from the release 1.2 commit or archived, and archived routed views are kept out of the repository, so the source stays folded. The frozen design's RTL and scripts stay as they are at its commit. ``make start`` checks that the commit is present and stops with a message naming it, and the README says that a clone with history is needed.
     - ``make start`` in a clone without the commit, and a full build of the start in run 23 with the release 1.2 DEF's sha256
     - fixed in the flow: ``make start`` names the missing commit; not run on a shallow clone
   * - 30
     - The slew buffer for ``eco_056871/C2`` moves only that pin. The net of ``u_receive_checker.g_page[2].xon[0]`` also drives a ``BUFx4`` and the scan input of the next chain flip-flop, so the x1 flip-flop still drives them and a new branch to the buffer, and the rerouted net changes the hold of that chain link in shift mode, which no hold cell can mend.
     - medium
     - The buffer sits at the cluster nearest the driver (4.5 um), so the flip-flop's wires stay short, and the timing stage reports the slews at every pin of every net that the patch made or joined, in both modes.
     - 14_metal_timing slews of both nets at SS, and shift hold at FF
     - passing: 48.2 ps at ``eco_056871/C2`` and 74.2 ps on the flip-flop's net at SS, no slew violation, shift hold +5.2 ps at FF (run 23)
   * - 31
     - The hold argument covers only the replaced inverter. ``select[2]`` was never in bit 5's cone, and its new path (``QN``, NOR2, NAND2, NAND2, D) is shorter than its earlier paths into ``host_rdata``, launched from an ungated leaf and captured on the answer gate, which costs hold.
     - low
     - The timing stage reports the worst hold through the patch at FF in both modes. The far ``select[2]`` tap also comes over two spare buffers.
     - 14_metal_timing hold through the patch at FF
     - passing: +96.0 ps at FF in both modes (run 23)
   * - 32
     - The release bars fail on an item that the configuration can state. Release 1.2.1 held the ``M1`` item of ``[frozen]`` as a tool row, while the sign-off command reports each V1 via's M1 shape as a change on M1, as its definition of a listed layer (wires, vias and fill) says, and gives the ``except`` list for a change that is meant to be there. ``make release`` at 7212aa5 gave SIGNOFF FAIL on that row alone (run 24).
     - high
     - ``except`` names the 34 nets that the ``M1`` item reports, in four groups with their reason; ``make eco-compare`` fails unless each of them differs on M1 only by vias whose M1 shape lies inside an M1 pin shape of the start, no M1 wire changed, and the list names exactly the nets whose M1-layer shapes differ. The row is removed from ``tb/pending``.
     - ``frozen`` alone on the run 24 layout (9 of 9 items), ``make eco-compare`` and its self-test, and the release run from a fresh clone (run 25)
     - fixed in the configuration: frozen 9 of 9 items and SIGNOFF PASS at the release bars (run 25)
   * - 33
     - The plan drives each macro clock pin (25 fF, about 27 fF with its wire) from the gate of the clock-gate wrapper, an ``ICGx1``. At SS its Liberty gives about 385 ps of rising slew there, over the 80 ps clock-path limit and the macro's own 227 ps, and about 195 ps from ``CLK`` to ``GCLK``. The tree script accepts a macro feed only with a lead of 20 to 150 ps, so with a ``BUFx8`` leaf and that gate every candidate is refused, and the leaf stays silently on the nearest register leaf, about 200 ps late.
     - high
     - The clock-tree stage gives each macro's gate the x8 cell of its flavour (``ICGx8DC``), places it just outside the macro's pin edge beside the clock pin, hangs it with its ``BUFx8`` leaf on the tree net that brings the macro pin behind the gate nearest the registers' mean, with a lead of 40 to 250 ps, and stops where no tree net qualifies.
     - ``cts:`` lines of each macro's arrival, the project's clock-tree check at every corner and mode, and the sign-off clocks and electrical checks
     - fixed in the flow; see the release 1.3 records (runs 32 and 33)
   * - 34
     - The enable's setup budget shrinks and the plan gives no figure. ``ENA`` is checked at the gate's ``CLK``, which the clock reaches one gate delay before the macro pin that stands at the registers' mean, so the path from ``tx_advance`` through the AND to the five gates of a bank loses that delay (about 70 ps with an x8 gate) against the former ``ce_in`` path, in a block whose worst setup slack was 45 to 52 ps.
     - medium
     - The Specification (Clock tree) states the budget, and the placed and routed timing at the gates' ``ENA`` pins and the macros' inputs is read in the release record.
     - timing at ``*u_clock_gate*/ENA`` at SS after the tree and on the sign-off extraction
     - see the release 1.3 records (runs 32 and 33)
   * - 35
     - The release 1.2.1 model holds ``REVISION_VALUE`` 0x01020001, and the bench compares ``REVISION`` after every reset, so every run fails on the new value 0x01030000.
     - medium
     - ``REVISION_VALUE`` of the model, the one model line outside the locked bench, is 0x01030000, and the Interface gives the new value.
     - the bench on the RTL (15 of 15 items)
     - fixed
   * - 36
     - The sign-off configuration is still release 1.2.1's: the layout under sign-off is the metal-only change's, ``[frozen]`` keeps the release 1.2 placement and clock tree, and ``placed_cells`` is held at exactly 56,060, all of which a new layout with 11 more gates fails.
     - medium
     - The configuration reads the flow's own final layout, has no ``[frozen]`` table, and holds the release 1.3 goals.
     - ``signoff validate`` and the release run
     - fixed in the configuration
   * - 37
     - An assertion bound into the macro models that every macro clock edge has ``ce_in`` at 1 is false by design in shift, where the test enable opens every gate, and the bench may not look inside the design, so the locked bench cannot carry it.
     - low
     - The project's own check (``make check-macro-clocks``) runs the locked bench's workload, reset and replay runs with a monitor on every macro and fails on an edge without an access or an access without an edge while ``scan_en`` is 0. Its self-test sees a copy with one gate enabled a cycle late fail.
     - ``make check-macro-clocks`` and its self-test on the RTL and on the final netlist
     - see the release 1.3 records (runs 32 and 33)
   * - 38
     - Gating further registers where an enable already exists changes the RTL beyond ``REVISION``, with no list of the registers for review, coverage and mutants.
     - low
     - The power census lists every register without a clock gate with its share of held cycles, and the release record names each one that gets a gate and the reason for each that does not. No port or programmer-visible register changes.
     - power census of the release 1.3 layout
     - fixed: the Specification (Clock tree) names the 15 gates, the registers behind existing gates and the reason for each ungated register, ``hold_count`` included (run 31); coverage and mutants in the run 32 record
   * - 39
     - The power check reads the whole workload run, script load and drain included, while the prediction assumes steady traffic, so the two can differ by the idle share of the run.
     - low
     - The prediction takes each macro's access rate over the same whole run, as the project's macro clock check counts it.
     - the rate table of ``make check-macro-clocks`` against the per-macro power of the sign-off run
     - see the release 1.3 records (runs 32 and 33)
   * - 40
     - The release 1.3 layout at 833 ps: every functional setup slack falls by 166.7 ps, and 292 endpoints of run 33 have less than that, so the layout fails with a worst slack of -106.5 ps and about -9.2 ns of TNS.
     - high
     - A new layout of every layer at 833 ps, with synthesis and the setup repairs of placement and global route working at the grade's period, and the failing endpoints listed by class before any change (run 34).
     - run 34, the first trial; sign-off slack at SS in the release run
     - fixed without an RTL change: sizing and threshold voltage closed every class (run 34: +26.6 ps at sign-off; run 36: +18.2 ps)
   * - 41
     - The script RAM's read path into ``fetch_address``: 833 - 30 - 34.2 - 18.2 - 239.8 = 510.8 ps are left for the logic after the macro, which took 617.6 ps in run 33.
     - high
     - Proposed: count the loop down and compare with zero, and compute the address increments in parallel (carry select). Taken: the flow's sizing and threshold voltage at 833 ps, since the class is cell delay (10.5 logic cells, 10% of the delay in wires).
     - sign-off setup at SS on ``fetch_address`` and ``predict_target``
     - met at +33.7 ps (run 34) and +48.5 ps (run 36); the RTL change was not made
   * - 42
     - The encoder's one-cycle CRC24 loop, -57.7 ps state to state and -83.9 ps terms to state at 833 ps, while the receive checker's copy of the same module keeps +128.2 ps.
     - high
     - The loop stays in one cycle, as the requirements ask. Its cells are sized for the grade by the setup repairs; no region or placement constraint was needed.
     - sign-off setup at SS on ``u_burst_encoder.u_crc24_beat``; the bench's replay and receive runs
     - met at +39.0 ps (run 34) and +70.2 ps (run 36)
   * - 43
     - The request verdict (the checker's CRC24 compare gated with the candidate) into the enable of ``u_request_seq_gate``, -105.1 ps at 833 ps, and into ``rx_request_seq``, -73.9 ps.
     - high
     - Proposed: enable the gate from a registered term, register the compare's other operand a cycle ahead, or split the stage (``REPLAY_LATENCY`` 11). Taken: sizing at 833 ps, which met both ends, so the gate and the latency of 10 cycles stay.
     - sign-off setup at SS on the enable and on ``rx_request_seq``; ``bench_replay_cycles``
     - met at +28.4 ps and +32.2 ps (run 34) and at +55.9 ps and +65.8 ps (run 36); replay latency 10 cycles
   * - 44
     - Control-word finishing in the striper, ``page_count`` and the calendar registers into ``stage_word``, -106.4 ps at 833 ps, and the four-cycle latency margin shared with finding 43.
     - high
     - Proposed: register the calendar fields and their CRC24 term a cycle ahead. Taken: sizing at 833 ps, with no stage split, so the margin stays unused.
     - sign-off setup at SS on ``u_lane_striper.g_slot[*].stage_word``; the bench's flow and replay runs
     - met at +32.6 ps (run 34) and +47.5 ps (run 36)
   * - 45
     - ``cap_ready`` behind its 450 ps input delay into the capture output gate's enable: 146.1 - 166.7 = -20.6 ps at 833 ps, and a later gate clock is bounded by sign-off's 41.65 ps rule on port registers.
     - high
     - The enable logic in front of the gate is sized for the grade by the setup repairs; the port budget, the gate and the registered skid path stay.
     - sign-off setup at SS on the enable and on ``skid_count``; sign-off clocks on port registers
     - met at +38.6 ps, and ``cap_ready`` to ``skid_count`` at +26.6 ps (run 34); +60.2 ps and +18.2 ps in run 36, the latter the block's worst end
   * - 46
     - A configuration left with ``clk`` at 1.0 ns in ``design.json`` passes sign-off against an 833 ps constraint file, because the specification's ``period_ns`` of 1.0 is the longest allowed period, while the bench, the gate-level runs and the power workload run at 1 GHz.
     - medium
     - ``design.json`` gives ``clk`` 0.833 ns, and a goal holds ``period_ns`` to at most 0.833. The project's own bench runs (macro clock check, known outputs) take the same period.
     - sign-off goals; the workload's throughput (about 297.9 Gb/s at 833 ps against 248.2 Gb/s at 1 ns)
     - fixed in the configuration (run 36: 297.9 and 298.0 Gb/s)
   * - 47
     - The standard-cell power goal of 28.3 mW fails at 1.2 times the switching: 26.846 x 1.2 + 0.046 = 32.26 mW before any repair. The macros take about 75.2 mW against 78.0 mW.
     - medium
     - The release 1.4 goal is 34.0 mW, release 1.3's 28.3 mW scaled by the clock; the macro goal of 78.0 mW stays. The Specification (Power) gives 0.13 + 3.23 x r mW for each macro at 1.2 GHz.
     - sign-off power on the workload at 833 ps
     - met: 32.08 mW and 74.88 mW in run 34, 32.50 mW and 74.87 mW in run 36
   * - 48
     - The crossing and reset bounds of 1000 ps give "one core period" as their reason, which is 1.2 periods at 833 ps and false in the shift mode, and the Specification's 50 ps skew limit is "5% of the core period", which is 41.65 ps at 833 ps.
     - low
     - The bounds are 833 ps, the functional core period, in both modes, with the reason that the other clock reads a qualified word two or more of its edges after the first synchronizer stage. The skew limit stays at 50 ps, and the Specification states sign-off's rule of 41.65 ps for the port registers beside it.
     - sign-off sdc, exceptions and clocks; the own clock-tree check
     - fixed
   * - 49
     - Figures of the documents that hold only at 1.0 GHz: the PCS takes a transfer in 77% of cycles (64% at 1.2 GHz), the capture port needs 0.77 beats a cycle (0.64), the macro gates' enable budget is about 840 ps (673 ps), and the clock table gives 1.0 ns. The locked bench's lane-rate pattern takes ``pcs_tx_ready`` in 3 cycles of 4, which is 1.17 times the lane rate at 1.2 GHz.
     - low
     - The Specification, Interface and Integration notes restate the figures for 833 ps. The bench is locked, so its lane-rate runs stay as they are and now run above the lane rate; the Test plan says so.
     - reading of the documents against the release 1.4 figures
     - fixed in the documents; the bench pattern stands as written
   * - 50
     - In run 35 the macro feed search put the leaf buffers of three macros on one leaf net, driven by a ``BUFx6f`` with seven other loads, and its far loads reached 91.4 ps of clock-path slew at SS once routed, over the 80 ps limit. The sign-off command's clocks check, which judges register clock pins at TT, passed it.
     - medium
     - The tree stage checks each net that takes a feed at SS and steps its driver up through the tree buffers until its loads meet 80 ps on the stage's wires.
     - the project's clock-tree check at every corner and mode
     - fixed: 66.3 ps at SS (run 36)
   * - 51
     - The locked bench's capture run places the eighth beat of its nine ``capture_full`` trials from the rise of ``reg_req``, so the offsets it reaches follow the phase of ``reg_clk`` against ``clk``. At 833 ps with seed 1 one trial slips a cycle and the offset -1 is never reached, and the bench's own check of that fails; coverage and mutants, which need every run to pass, cannot run.
     - high
     - None in the design, whose cycle behaviour is release 1.3's. The tests file (commit 673ca7e) adds up to 8 trials after the nine while -1 or 0 is missing, each aimed at it with the slip that the earlier trials predict (Test plan, Release 1.4, Capture port); every check stays, and ``tb/pending`` is empty.
     - ``make capture-runs``: 20 of 20 passes at 0.8 to 1.0 ns with seeds 1 to 5, a fail of the bench's check with the aiming off, STATUS failures only with a planted one-cycle shift, 5 of 5 on release 1.3's RTL; the sign-off bench, coverage, mutant and gate-level checks
     - fixed: SIGNOFF PASS at commit 6f2c1ea (run 37)
   * - 52
     - Two more checks of the bench's own miss at some periods and seeds. Over 0.75 to 1.20 ns with seeds 1 to 11 (506 runs), the 40 random ``cap_ready`` trials of the ``capture`` run gave fewer than 4 full or 4 other reads in 24 runs, and the single ``cap_ready`` pulse of ``capture_full ready in the sampled cycle`` was placed one cycle off the sampled cycle in 3, which follows the phase of ``reg_clk`` against ``clk`` as finding 51 did. No failed check of those runs was a ``STATUS`` check, and neither miss happens at a period and seed that sign-off runs.
     - low
     - None: the tests file was open for the eighth-beat change alone. With the release 1.3 tests file the same checks missed in 22 and 3 of the same runs.
     - the sweep of ``make capture-runs`` (run 37)
     - open: the bench's
   * - 53
     - The integration notes told the chip level, which times four copies of the block flat, to expect its worst inner hold paths near zero or below, from the 4 to 6 ps that the sign-off command's notes on closing report for an ASAP7 block in flat chip-level timing, and said that this was not tried. A hand-off that warns of hold misses that it has not measured leaves the chip level to find the margin.
     - medium
     - ``make flat-timing`` (``checks/flat_timing.py``): a top of four copies of the final netlist with their own parasitics, clocked through a stand-in chip tree at the signed-off and the 80 ps clock-port slew, timed at SS, TT and FF in both modes with the sign-off timer and settings against the block alone, which reproduces the sign-off command's worst slacks. On release 1.4 (run 38) hold inside every copy equals the block's own, 4.75 ps at FF, at every corner, mode and slew: the chip tree and the copy's trunk are common to both clock paths of every inner path, and the reconvergence credit takes their derates back. The loss of about 5 ps that the notes report shows on the port paths, whose budgets count from a reference pin with no credit for the chip tree, and on a timer without the credit. Release 1.4 meets the targets, so no release 1.5 is cut; the integration notes give the measured figures and what the chip level must hold. ``make signoff`` and ``make release`` run the flat timing, and CI its self-test.
     - ``make flat-timing`` in ``make signoff`` and ``make release``; its self-test of 14 cases in CI
     - fixed: inner hold 4.75 ps flat and alone (runs 38 and 39); port hold in the flat top stays with the chip level (Integration notes, Clocks and resets)
   * - 54
     - The Integration notes gave ``scan_en`` and ``scan_mode`` in the shift mode a budget of 4 ns against each clock, but the shift constraints held both at 1 by case analysis, so the timer started no path at either port and the budget was met by the declared delay alone. The change of ``scan_en`` between the last shift edge and the capture edge, through a tree of 272 buffers to 16,884 SE pins and 390 clock-gate test enables, was timed at no corner, and no report gave its insertion.
     - medium
     - The shift constraints leave both ports free. Every path from them is bounded by the shift period with the 4 ns budget in its arrival, since the crossing bound of the functional period would hold the launch against the other clock to 833 ps, and hold is checked against each register's own clock. The layout's hold rounds in the shift mode hold ``scan_mode`` alone, since the flow's estimate of its ``scan_out`` paths reads 6 to 7 ps short where the sign-off timing gives 42 ps. ``make scan-enable`` reports every path from both ports with the tree's insertion, and the Integration notes give it.
     - the sign-off command's timing of the shift mode at SS, TT and FF; ``make scan-enable``
     - fixed: on ``scan_en`` 4,793 ps of setup at SS and 22.6 ps of hold at FF, on ``scan_mode`` 42.3 ps of hold at FF, release 1.4's layout unchanged (runs 40 and 41)
