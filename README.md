# rtx_port

rtx_port is one Interlaken retransmit exerciser port of a network-processor test ASIC. It sends bursts from a script toward the device under test over eight 25.78 Gb/s lanes behind an external PCS, keeps the last 512 beats for retransmission, replays from any burst that the device requests, injects faults on an exact lane and burst, and checks and captures the device's stream. It is built flat on ASAP7 with the seven-layer stack (M1 to M7), at 1.0 GHz up to release 1.3 and at 1.2 GHz in release 1.4, with about 56,000 placed cells (513 of them spare cells) and 11 SRAM macros, each clocked only in the cycles in which it is accessed.

![Routed rtx_port, run 36](doc/layout.png)

The picture shows the routed layout of run 36 (release 1.4) without the power grid: the macro row along the north edge (script RAM at the west end, four slot columns of buffer macros with the flag pair in the middle), the transmit logic below it, and the receive and capture logic in the east 30%. The second picture, from the same run, marks the 19 clusters of spare cells (gates blue, inverters and buffers yellow, flip-flops green, ties magenta) and the revision ties (red rings).

![Spare cells and revision ties, run 36](doc/spares.png)

**Status: release 1.4, the 1.2 GHz grade, is signed off at commit 6f2c1ea (run 37).** It is the function of release 1.3 with `clk` at 833 ps at SS, laid out anew on every layer on the release 1.3 floorplan, and reads `REVISION` 0x01040000: setup +18.2 ps at SS, hold +4.8 ps at FF, 74.87 mW of macro power and 32.50 mW of standard-cell power on the workload at 833 ps, 56,360 placed cells. Its first build, commit c3df2b4 (run 36), has the same layout and was not signed off, because one check of the testbench's own in the capture run fails at 833 ps with seed 1. The capture run's eighth-beat trials are now aimed from the slip that the earlier trials measured (Test plan, Release 1.4, Capture port), tb/pending is empty, and `make signoff` and `make release` give SIGNOFF PASS with no own step failed. Release 1.3 is signed off at commit 80aece9 (run 33), and the Release section lists every release commit.

**Flat chip-level timing: release 1.4 meets the hold targets set for release 1.5, so no release 1.5 is cut.** In a flat top of four copies of the final netlist, each with its own parasitics, clocked through a stand-in chip tree at the signed-off and at the 80 ps clock-port slew, hold inside every copy is the block's own, 4.75 ps at FF, at every corner, mode and slew: the flat loss is 0.00 ps (run 38, on release 1.4's database). Commit 366dfbb adds that flat timing (`make flat-timing`) to `make signoff` and `make release` and changes no RTL, constraint, flow or bench file; signed off again there in run 39, with release 1.4's final DEF, `REVISION` and views. Port paths do lose hold in the flat top, down to -3.50 ps at `scan_in[0]` at FF in the shift mode with 80 ps at the clock port, which stays with the chip level (Integration notes, Clocks and resets).

**Scan control timed in the shift mode: release 1.4 is signed off again at commit 0042857 (run 42).** The shift constraints no longer hold `scan_en` and `scan_mode` by case analysis, so their 4 ns budgets are timed at every SE pin, clock-gate test enable and `scan_out` port, with every path from them bounded by the shift period and hold checked against each register's own clock. On release 1.4's layout `scan_en` meets setup by 4,793 ps at SS and hold by 22.6 ps at FF, and its tree takes 151 to 741 ps at SS from the port to those pins (run 41, `make scan-enable`). The layout's hold rounds hold `scan_mode` at 1, since their estimate of its `scan_out` paths takes no reconvergence credit, so the flow rebuilds release 1.4's final DEF, `REVISION` and views exactly.

## Targets

Figures are from run 37 (release 1.4, commit 6f2c1ea), whose layout and sign-off figures are those of run 36 (commit c3df2b4, the same final DEF), with release 1.3 (runs 32 and 33, commit 80aece9, at 1.0 GHz) in brackets where they differ. The flat timing rows come from run 38 (on run 37's database) and run 39 (commit 366dfbb, the same final DEF), and the scan control row from runs 40 to 42 (commit 0042857, the same final DEF), whose other sign-off figures equal run 37's.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, uncertainty 30 ps | 1.2 GHz, 833 ps (release 1.4 goal; 1.0 GHz in the requirements) | setup slack +18.2 ps at 833 ps, TNS 0 (+60.2 ps at 1000 ps) |
| Hold at every corner, uncertainty 10 ps | slack >= 0 | +4.8 ps at FF (+4.8) |
| Hold inside the block in a flat top of four copies, at SS, TT and FF, both modes, at the signed-off and the 80 ps clock-port slew (release 1.5 target) | at least the block's own figure, 4.751 ps (+4.8), flat; that plus the largest flat loss alone | 4.75 ps flat in every copy and 4.75 ps alone at FF; flat loss 0.00 ps everywhere (runs 38 and 39) |
| Hand-off timing models in the flat top, every compared port at both clock-port slews | within 2 ps of the flat netlists | within 1.41 ps at SS, TT and FF (runs 38 and 39) |
| Register-port clock, asynchronous | 100 MHz | met, crossings proved by the crossing check |
| Scan shift mode | 100 MHz | setup +535.6 ps, hold +4.8 ps (+761.7, +4.8); 16 chains shift in the own simulation |
| `scan_en` and `scan_mode` in the shift mode (Integration notes, Clocks and resets) | 4 ns max, 0 min against each clock, timed | `scan_en`: setup +4,793 ps at SS, hold +22.6 ps at FF at 17,274 pins; `scan_mode`: hold +42.3 ps at FF (run 41; no path before, run 40) |
| Full scan and clock gating | every flop but the 4 reset synchronizers and the 38 spare flip-flops | 16,884 scan flops in 16 chains; 390 clock gates, 11 of them on the macros |
| PCS, capture and register port budgets | 350 ps, 450 ps, 5 ns | met; port registers within 11.9 ps of the mean arrival at SS in `func`, against 41.65 ps (15.0 ps) |
| Clock skew and slew (specification, Clock tree) | 50 ps; 80 ps on clock paths, 160 ps on data | skew 28.0 ps at SS (33.5); clock-path slew 66.3 ps at SS (72.4); data slew 131.0 ps at SS (142.3) |
| Outline | 4:1, 52% starting utilization, die area 32,500 to 32,560 um2 | die 360.72 x 90.18 um (4.000:1, 32,530 um2), 52.16% (run 02) |
| Pin sides | as planned | held by checks/floorplan_targets.py in CI |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | no net above M7; own GDS layer check passes |
| Static IR drop, 6 mW per 256x64 and 3 mW per 256x34 | <= 2.5% per rail | VDD 1.25% (8.7 mV), VSS 1.21% (8.5 mV) (1.21%, 1.18%) (sign-off) |
| SLVT share | <= 32% of cells | 5.6% (3,131 of 56,360) (3.6%) |
| Macro power on the workload at TT (release 1.4 goal) | at most 78.0 mW | 74.87 mW (72.94 at 1.0 GHz), 74.9 mW predicted from the access rates |
| Standard-cell power on the workload at TT (release 1.4 goal) | at most 34.0 mW | 32.50 mW (26.89 at 1.0 GHz) |
| Placed cells (release 1.4 goal) | at most 58,000 with the spares | 56,360 (56,259) |
| Spare cells | about 1% of the placed cells, within 32 um of every cell | 513 in 19 clusters, all free; at most 28.7 um from any standard cell to a spare of each kind (own check) |
| Replay latency without contention | <= 14 cycles | 10 cycles (`bench_replay_cycles`) |
| Sustained transmit and receive | >= 197 Gb/s | 297.9 and 298.0 Gb/s at 833 ps (248.2 and 248.2 at 1 ns) |
| CRC24 over a full beat | one cycle | one beat a cycle in `crc24_beat`, met at 833 ps |
| Testbench, coverage and mutants | every run passes; coverage and mutants at the limits | 11 of 11 runs on the RTL and every gate-level run on both netlists; lines 99.79%, branches 99.20% (496 of 500), mutants 29 of 30 and 19 of 20; tb/pending empty (run 37) |
| DRC, LVS, routing | no error | 0 judged markers, LVS clean, 0 router violations |

## What is closed and what is open

Closed: the specification and interface, the protocol models (both pass, four broken variants fail), the RTL, the testbench (eleven runs in Verilator and in the four-state simulator, locked since release 1.2.1 but for the reference model's `REVISION` line and, in release 1.4, the capture run's eighth-beat trials), the constraints of both modes, the technology set-up, the flow to GDS with its spare cells, revision ties and hold ECO, the macro clock gates with their own check, the hand-off views with their checks, the register gates of the idle registers with a load condition but one, the sign-off of releases 1.0 to 1.4 (release 1.3 in run 33, release 1.4 in run 37 and again with the flat timing in run 39), hold inside the block in flat chip-level timing of four copies (0.00 ps of flat loss at every corner, mode and clock-port slew, runs 38 and 39), and the timing of `scan_en` and `scan_mode` against their shift budgets (runs 40 to 42). The frozen designs' RTL and scripts stay at their release commits, from which make rebuilds them.

Open, and listed where they stand:

- Two more checks of the testbench's own miss at periods and seeds that sign-off does not run (Design review, finding 52): in a sweep of the capture run over 0.75 to 1.20 ns with seeds 1 to 11 (506 runs, run 37), the random `cap_ready` trials gave fewer than 4 full or 4 other `STATUS` reads in 24 runs, and the single `cap_ready` pulse around the sampled cycle was placed one cycle off in 3. No failed check of those runs was a `STATUS` check. The tests file was open for the eighth-beat change alone, so both stay.
- The locked bench's lane-rate pattern (`pcs_tx_ready` in 3 cycles of 4) is the lane rate at 1.0 GHz and 1.17 times it at 1.2 GHz, so its lane-rate runs now run above the lane rate.
- Of the 45 idle registers of 8 bits or more in the power census, those with a load condition are gated but the replay controller's `hold_count`: its gated branch came 10 ps after the latest register and took the clock skew to 52.2 ps, over the 50 ps limit (run 31). The rest have no load condition of their own, or the reasons that the Specification (Clock tree) gives. The 15 gates save 0.28 mW of standard-cell power, less than the 0.98 mW of the first trial's estimate, since the new tree took 479 more hold cells.
- Branch coverage is 496 of 500 (99.20%, run 32, and the same at 833 ps in run 37) against 506 of 510 (99.22%) in release 1.2.1, 0.02 points under the target of release 1.3, which was release 1.2.1's figure or more. The same three lines and four branches are uncovered; the gate enables of release 1.3 take the place of 9 covered load branches, and the macro gates of one more. Lines are 1,421 of 1,424 (99.79%) and the mutants 29 of 30 and 19 of 20, equal to release 1.2.1's. The bench was locked but for the capture run's eighth-beat trials, so no test was added for them.
- The placed design holds about 56,000 cells against the planned 50,000: slew repair buffers, the `scan_en` tree, hold buffers (most of them on the port inputs, which the minimum input delay of 0 needs), clock tree buffers, port buffers and 513 spare cells come on top of the synthesized logic, and FAULT_ENTRIES is already at its smallest setting. The specification states the size with its breakdown.
- Every timing figure that touches the SRAM macros is an estimate, since their Liberty is typical only, and the macros are black boxes in the GDS, DRC and LVS, since the kit has only their abstracts. Each macro's Liberty power is 1.345 pJ at each clock edge and 0.13 mW of leakage, and the sign-off command adds the specification's declared figures on top, so of the 74.87 mW of macro power 60.0 mW are declared and do not follow the clock gates.
- The workload holds no replay. `make replay-power` runs the power check and census on the bench's replay run instead (run 36, Specification, Power). A replay read costs a macro what a write costs, so the macro power follows the share of accessed cycles, reads and writes alike.
- Port hold in the flat chip-level top. The flat timing closed the question of hold inside the block (0.00 ps of flat loss, runs 38 and 39), but the port paths, whose budgets count from a reference pin with no reconvergence credit for the chip tree, lose 11 to 12% of the chip tree's insertion at FF: 5.4 ps at FF and 9.8 ps at SS at the signed-off clock-port slew, and `scan_in[0]` reads -3.50 ps at FF and -0.80 ps at TT in the shift mode with 80 ps at the clock port. The budgets and their hold rule are release 1.4's; the chip level times its paths into the block from its own registers (Integration notes, Clocks and resets).
- The chip tree of the flat timing is a stand-in with stated wire loads (a `BUFx12` root, four `BUFx4` leaves), not the test ASIC's tree, and each copy's clock port is held to one slew in each run; the figures stand for a chip tree that reaches each clock port on one net, within the 80 ps limit.
- The kit has one set of RC rules, so the slow and fast corners share it, and the two SPEF views are the same extraction.
- The clock tree's trunk nets are routed with double spacing, but the DEF leaves the rule out, because the sign-off command reads the DEF with the kit's nine-layer technology and refuses a rule without M8 and M9 (ODB-0387). The wires are as routed, and the sign-off routing check judges them by the default rules.
- The hand-off IR report and the sign-off command solve the grid differently at the macros. On release 1.4 (run 37) the hand-off report reads 10.01 mV (1.43%) on VDD and 9.64 mV (1.38%) on VSS, both at a macro, against the sign-off command's 8.72 mV (1.25%) and 8.48 mV (1.21%): 15% and 14% higher. The router's solver spreads each macro's current evenly over the M4 stripes of its supply pins and does not join them inside the macro, so the stripes above the last M6 strap draw their share through the M5 straps alone, where the sign-off solver takes each macro's pin as one node; the sign-off solver also takes each macro at its Liberty power plus the specification's figure (74.87 mW against 60.00 mW). On the standard cells at equal power the two agree within about 10%. The sign-off command's figure is the judged one (Integration notes, Power).
- Two mutants survive that change nothing the specification defines at the ports (Test plan, Mutants). How the 8 beats of a full capture path divide between queue, skid and output register cannot be seen at the ports.
- The DRC deck ran on the windows that the sign-off command draws, not on the whole die.
- The layout's own timing takes no reconvergence credit between the launch and the capture at one reference pin, so on a path from an input port to an output port it reads the pin's latency early and late, 33 ps apart at FF. Its hold rounds in the shift mode therefore hold `scan_mode` at 1, since they would pad its 16 `scan_out` paths for a miss of 6 to 7 ps where the sign-off timing gives +42.3 ps (run 41). If a later layout breaks hold on those paths, only the sign-off command shows it.
- Every path from `scan_en` and `scan_mode` carries the shift period as a bound, which the sign-off command checks with the budget's reference latency in the arrival and no capture latency, so the setup figure of `scan_en` (+4,793 ps at SS) is that bound's and not the clocked check's. Hold stays the clocked check.

## Release

Every release below was built from a fresh clone with an empty build folder. The full verdict lines, the times, what each release changed and the cause of each failure are given in [doc/release_notes.rst](doc/release_notes.rst).

| Commit | Release | Run | Verdicts of `make signoff` and `make release` | Figures that the release changed |
|---|---|---|---|---|
| 0e44f5d | 1.0 | 12 | SIGNOFF PASS; 0 of 8 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 8 steps failed | first release, 61,538 placed cells and 31.4 mW of standard-cell power (run 13) |
| 40b28d1 | 1.1 | 18 | SIGNOFF PASS; 0 of 8 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 8 steps failed | 55,452 placed cells (61,538), 27.2 mW of standard-cell power (31.4) |
| 5fc39df | 1.2 | 22 | SIGNOFF PASS, 29 passed; 0 of 12 steps failed<br>SIGNOFF PASS, 30 passed; 0 of 12 steps failed | change on the release 1.1 layout with 513 spares, 56,060 placed cells, 27.22 mW of standard-cell power, setup +24.0 ps, hold +4.9 ps |
| 7212aa5 | 1.2.1, failed | 24 | SIGNOFF OPEN, 28 passed; 1 of 16 steps failed (at 33fc3c7)<br>SIGNOFF FAIL, 29 passed; 1 of 16 steps failed | metal-only change on the release 1.2 layout, 10 spares wired, masks V1 to V6 and M2 to M7. Not signed off, because the `M1` item of the frozen check stands open |
| b26a4b1 | 1.2.1 | 25 | SIGNOFF PASS, 29 passed; 0 of 17 steps failed<br>SIGNOFF PASS, 30 passed; 0 of 17 steps failed | layout of 7212aa5, frozen check 9 of 9 with the change's 34 nets excepted |
| 3a68060 | 1.3, failed | 28 | SIGNOFF PASS, 28 passed; 1 of 14 steps failed<br>SIGNOFF PASS, 29 passed; 1 of 14 steps failed | new layout of every layer, 56,113 placed cells, 72.93 mW of macro and 27.17 mW of standard-cell power, setup +38.6 ps, hold +4.9 ps. Not signed off, because the hand-off timing models give `cap_ready` up to 5.6 ps less hold slack than the flat block |
| d943bad | 1.3 | 30 | SIGNOFF PASS, 28 passed; 0 of 14 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 14 steps failed | layout of 3a68060, hand-off models within 0.6 ps of the flat block |
| ba872ee | 1.3 | 32 | SIGNOFF PASS, 28 passed; 0 of 14 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 14 steps failed | 15 register gates, 56,259 placed cells, 72.94 mW of macro and 26.89 mW of standard-cell power, setup +60.2 ps, hold +4.8 ps |
| 80aece9 | 1.3 | 33 | SIGNOFF PASS, 28 passed; 0 of 14 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 14 steps failed | layout of ba872ee with the released parasitics from the sign-off extractor, own clock skew 33.5 ps |
| c3df2b4 | 1.4, not signed off | 36 | SIGNOFF OPEN, 24 passed, open: bench, coverage, mutants, gatesim; 0 of 14 steps failed<br>SIGNOFF FAIL, 25 passed; 1 of 14 steps failed | 1.2 GHz grade, new layout of every layer: 833 ps, setup +18.2 ps, hold +4.8 ps, 74.87 mW of macro and 32.50 mW of standard-cell power, 56,360 placed cells, 297.9 and 298.0 Gb/s. Not signed off, because the locked bench's capture run fails one of its own checks at 833 ps (tb/pending) |
| 6f2c1ea | 1.4 | 37 | SIGNOFF PASS, 28 passed; 0 of 14 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 14 steps failed | layout of c3df2b4 (the same final DEF) with the capture run's eighth-beat trials aimed and tb/pending empty; lines 99.79%, branches 99.20%, mutants 29 of 30 and 19 of 20 |
| 366dfbb | 1.4, flat timing | 39 | SIGNOFF PASS, 28 passed; 0 of 16 steps failed<br>SIGNOFF PASS, 29 passed; 0 of 16 steps failed | release 1.4's layout (the same final DEF), views and `REVISION`, with the flat chip-level timing in both commands: inner hold 4.75 ps flat and alone at FF, flat loss 0.00 ps; no release 1.5 |
| 0042857 | 1.4, scan control timed | 42 | SIGNOFF PASS, 27 passed; 0 of 16 steps failed<br>SIGNOFF PASS, 28 passed; 0 of 16 steps failed | release 1.4's layout (the same final DEF), views other than the shift constraints, and `REVISION`, with `scan_en` and `scan_mode` timed in the shift mode: `scan_en` setup +4,793 ps at SS, hold +22.6 ps at FF; the sign-off command's `lock` check not applicable in the clone (passed in run 41) |

Releases 1.2.1, 1.3 and 1.4 were built at more than one commit, and the last row of each is the release. Release 1.4 is signed off at 6f2c1ea, again at 366dfbb, which adds the flat timing, and again at 0042857, which times the scan control in the shift mode; all three build the same layout.

Each release is rebuilt from its commit in a clone with history beside this one, for example `git worktree add ../rtx_port-1.4 6f2c1ea` for release 1.4 as first signed off, `git worktree add ../rtx_port-1.3 80aece9` for release 1.3 at 1.0 GHz or `git worktree add ../rtx_port-1.2.1 b26a4b1` for release 1.2.1, and `make signoff` in it. Release 1.2.1's own `make start` rebuilds release 1.2 from 5fc39df in its build folder.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement, the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan target check, and the self-tests of the cell, spare, revision tie and macro clock checks, of the capture runs' judgement and of the flat chip-level timing, and ends with a passed/failed count. Other targets:

| Target | What it does |
|---|---|
| `make platform` | writes the seven-layer ASAP7 variant under build/platform |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, scan swap, macros, pins, taps, grid and placement into build/pnr |
| `make picture` | layout pictures of the grid and the placement |
| `make final gds` | the layout in build/pnr: clock trees with the macro gates at their macros, routing, the sign-off command's extraction of the routed stage and the hold ECO on it, fill, the released parasitics from the sign-off extractor, and the GDS |
| `make census` | the buffers that the layout added, by the net each serves, and the hold buffers by stage, mode and path kind |
| `make power-census` | standard-cell power by group and unit, macro power, and the flip-flops behind each clock gate, with the sign-off run's activity |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, flat SDC, scan description and IR report into build/handoff, with their checks |
| `make signoff` | everything from an empty build to the GDS in build/pnr, the sign-off command whole with `--record`, and the project's own checks, hand-off included |
| `make check-macro-clocks` | the macro clock check on the RTL and the final netlist, with each macro's access rate |
| `make spare-map` | the picture of the spare cells and revision ties |
| `make release` | the same with the sign-off command's release bars (`--release`) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make flat-timing` | the flat chip-level timing: four copies of the final netlist with their own parasitics under a stand-in chip tree, at SS, TT and FF in both modes and at two clock-port slews, against the block alone, and the hand-off timing models in the same top, into build/flat; it reads the hand-off views and the sign-off run's `report.json`, so it runs after `make signoff` (`FLAT_OPTIONS='--corner FF'` for a short run) |
| `make capture-runs` | the bench's capture run on the RTL at 0.8 to 1.0 ns with seeds 1 to 5, with its eighth-beat aiming off, with a planted one-cycle shift of `capture_full`, and on release 1.3's RTL from git, each against its expectation (`CAPTURE_PERIODS`, `CAPTURE_SEEDS` widen it) |
| `make replay-power` | the sign-off power check and the power census with the activity of the bench's replay run |
| `make scan-enable` | every timed path from `scan_en` and `scan_mode` in the shift mode at SS, TT and FF, by the budget's and the register's clock, with the worst slack and the delay from the port to each end |
| `make macro-pins`, `make clock-arrivals`, `make cell-classes` | timing at the macro pins, each register's clock arrival by clock-gate branch, and the placed cells by class, as the records give them |

The project's own checks, which `make signoff` and `make release` run after the sign-off command: the scan shift simulation through all 16 chains and its self-test, the four-state known-output simulation on the RTL and the synthesized netlist and its self-test, the spare distance and revision tie checks on the final DEF and their self-tests, the macro clock check (no macro clock edge without an access and no access without an edge, on the RTL and the final netlist, with each macro's rate) and its self-test, the clock-tree check (skew, and the slew at every clock-tree pin at SS, TT and FF in both modes) and its self-test, the GDS layer check and its self-test, the SLVT and cell check and its self-test, the hand-off views with their checks, and the flat chip-level timing on the hand-off views and the sign-off run's figures, with its self-test (abstract against the DEF, each corner's timing model against the block's flat timing within 2 ps, parasitics annotation, flat constraints against their sources, the scan trace's self-test and the IR limit).

The checks of the hand-off views, with what each leaves out (details in Integration notes, Checks of the views):

| Report | Compares | Leaves out |
|---|---|---|
| `abstract.rpt` | the LEF with the routed DEF: size, ports, directions, uses, pin shapes and layers | the shapes inside the obstructions |
| `liberty.rpt`, `liberty_SS/TT/FF.rpt` | each corner's timing model, alone, with the block's flat timing at that corner: setup and hold slack of every timed port within 2 ps | `rst_n`, `reg_rst_n` and `scan_in`, the shift mode, port drivers and loads |
| `parasitics.rpt` | each SPEF read on the netlist view, every loaded net annotated | the parasitic values |
| `func_constraints.rpt`, `shift_constraints.rpt` | the worst slacks under each flat SDC and under its sources | constraints that change no worst slack |
| `scan_description.rpt` | the chain trace on a cut chain and a loop, which it must refuse | the shift itself (the scan shift check) |
| `ir.rpt`, `ir_limit.rpt` | each rail's drop from the router's solver with the workload's activity against 2.5%, beside the sign-off figure | current density |

Release 1.2.1's metal-only change, with its `make start`, patch, comparison and mask check, is built from its commit b26a4b1; releases 1.0, 1.1, 1.2 and 1.3 from 0e44f5d, 40b28d1, 5fc39df and 80aece9, each with `git worktree add ../rtx_port-X COMMIT` and `make signoff` there.

build/ is a link to a folder outside the checkout on the development machine, and an ordinary folder elsewhere.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), the team's synthesis, layout, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, view checks, the flat chip-level timing and the released extraction) and KLayout (GDS), OpenSTA, Verilator, Python 3, git (to rebuild earlier releases from their commits) and, for the protocol models, rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with units, clocks, clock tree, pipeline, memories, floorplan, spare cells and revision ties, power grid and test
- [doc/eco.rst](doc/eco.rst): the engineering changes of releases 1.2 and 1.2.1, which release 1.3 lays out anew
- [doc/interface.rst](doc/interface.rst): ports, formats, replay rules, registers and resets
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and the rules they settled
- [doc/test_plan.rst](doc/test_plan.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and their tests
- [doc/release_notes.rst](doc/release_notes.rst): the commits, runs, verdicts and figures of the releases
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the run table and records
