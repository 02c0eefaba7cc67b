# rtx_port

rtx_port is one Interlaken retransmit exerciser port of a network-processor test ASIC. It sends bursts from a script toward the device under test over eight 25.78 Gb/s lanes behind an external PCS, keeps the last 512 beats for retransmission, replays from any burst that the device requests, injects faults on an exact lane and burst, and checks and captures the device's stream. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz, with about 56,000 placed cells (513 of them spare cells, 10 of which release 1.2.1 wires) and 11 SRAM macros.

![Routed rtx_port, run 23](doc/layout.png)

The picture shows the routed layout of run 23 (release 1.2.1) without the power grid: the macro row along the north edge (script RAM at the west end, four slot columns of buffer macros with the flag pair in the middle), the transmit logic below it, and the receive and capture logic in the east 30%. The second picture, from the same run, marks the 19 clusters of spare cells (gates blue, inverters and buffers yellow, flip-flops green, ties magenta, the 10 that release 1.2.1 wires white) and the revision ties (red rings).

![Spare cells and revision ties, run 23](doc/spares.png)

**Status: release 1.2.1 is signed off at commit b26a4b1 by run 25.** Release 1.2.1 is a change in the metal layers alone on the routed release 1.2 layout: `STATUS` bit 5 (`capture_full`) reports a full capture path, and `REVISION` reads 0x01020001. `make start` rebuilds the release 1.2 layout from its commit (5fc39df) in build/start and checks its final DEF against eco/start.txt; the change wires 10 spare cells and moves one revision tie's net, with no cell added, removed, moved or resized, and changes the masks of V1 to V6 and M2 to M7 only (Engineering changes, Release 1.2.1 metal-only change). From a fresh clone of b26a4b1 with an empty build folder, `make signoff` and `make release` give SIGNOFF PASS. The `[frozen]` check keeps base layers, placement, clock tree, pins, pin order, outline, ports and M1, and its `except` list names the 34 nets whose V1 vias on cell pins the change adds, removes or moves, each judged by `make eco-compare`; the project's mask comparison finds the M1 mask and every layer below unchanged. Releases 1.0, 1.1 and 1.2 were signed off too and are listed under Release.

## Targets

Figures are from runs 24 and 25 (release 1.2.1, the metal-only change on the rebuilt release 1.2 layout, with one final DEF) unless another run is named, with release 1.2 (runs 21 and 22) in brackets where they differ.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, uncertainty 30 ps | 1.0 GHz | setup slack +24.0 ps, TNS 0; +216.6 ps through the change (flow, run 23) |
| Hold at every corner, uncertainty 10 ps | slack >= 0 | +4.9 ps (worst, FF, at the script RAM's data pin, as in release 1.1); +96.0 ps through the change (flow, run 23) |
| Register-port clock, asynchronous | 100 MHz | met, crossings proved by the crossing check |
| Scan shift mode | 100 MHz | setup +766.6 ps, hold +4.9 ps; 16 chains shift in the own simulation |
| Full scan and clock gating | every flop but the 4 reset synchronizers and the 38 spare flip-flops | 16,884 scan flops in 16 chains, 364 clock gates over 15,248 of them |
| PCS, capture and register port budgets | 350 ps, 450 ps, 5 ns | met; port registers within 9.6 ps of the mean arrival |
| Clock skew and slew (specification, Clock tree) | 50 ps; 80 ps on clock paths, 160 ps on data | skew 29.9 ps at SS; clock-path slew 62.7 ps at SS at a spare flip-flop's clock pin (own clock check); data slew 158.2 ps at SS on a `select` net of `csr` (159 ps at the pin that release 1.2.1 buffers, now 48.2 ps) |
| Outline | 4:1, 52% starting utilization, die area 32,500 to 32,560 um2 | die 360.72 x 90.18 um (4.000:1, 32,530 um2), 52.16% (run 02) |
| Pin sides | as planned | held by checks/floorplan_targets.py in CI |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | no net above M7; own GDS layer check passes |
| Static IR drop, 6 mW per 256x64 and 3 mW per 256x34 | <= 2.5% per rail | VDD 1.57% (11.0 mV), VSS 1.47% (10.3 mV) (sign-off) |
| SLVT share | <= 32% of cells | 4.6% (2,592 of 56,060) |
| Placed cells (release 1.2.1 goal) | equal to release 1.2's 56,060 | 56,060; 0 cells added, removed, moved or resized, fill and decap included |
| Standard-cell power on the workload at TT (release 1.2.1 goal) | at most 28.3 mW | 27.2 mW (27.22); the macros add 91.1 mW |
| Frozen layout (release 1.2.1) | base layers, placement, clock tree, pins, pin order, outline and ports of release 1.2, M1 unchanged | 9 of 9 items pass (run 25), M1 with the 34 nets of the change's V1 vias excepted, each via's M1 shape inside a cell pin (own DEF comparison); masks changed V1 to V6 and M2 to M7 only (own XOR); 100 nets with new wires, 77 of them unchanged nets |
| Spare cells | about 1% of the placed cells, within about 30 um of every cell | 513 in 19 clusters, 10 used and 503 free; at most 29.0 um from any standard cell to a spare of each kind, and 57.0 um to a free `BUFx6f` (own check) |
| Replay latency without contention | <= 14 cycles | 10 cycles (`bench_replay_cycles`) |
| Sustained transmit and receive | >= 197 Gb/s | 248.2 and 248.2 Gb/s |
| CRC24 over a full beat | one cycle | one beat a cycle in `crc24_beat`, met at 1.0 GHz |
| DRC, LVS, routing | no error | 0 judged markers, LVS clean, 0 router violations |

## What is closed and what is open

Closed: the specification and interface, the protocol models (both pass, four broken variants fail), the RTL, the testbench (eleven runs in Verilator and in the four-state simulator, 99.79% of lines and 99.22% of branches, 96.7% and 95% of mutants), the constraints of both modes, the technology set-up, the flow to GDS with its hold ECO, the release 1.2 ECO with its spare cells, the release 1.2.1 metal-only change, the hand-off views with their checks, and the sign-off of releases 1.0 to 1.2.1. rtl/ and tb/ hold the release 1.2.1 source as plain files, the release 1.2 patches folded in. The frozen designs' RTL and scripts stay at their release commits, from which make rebuilds them.

Open, and listed where they stand:

- The router cannot hold the wires of other nets, so the release 1.2.1 change routed 77 unchanged nets again beside the 23 changed ones, on M2 to M7. Their V1 vias on cell pins stand in the `[frozen]` table's `except` list with the change's own nets.
- The worst data slew is 158.2 ps, 1.8 ps inside the 160 ps limit, at a gate that the `QN` net of `csr`'s `select[12]` drives. Release 1.2.1 gave release 1.2's worst pin (159 ps) a spare buffer (now 48.2 ps), but 37 pins between 150 and 160 ps on the `select` nets of `csr` got no margin. The worst clock-path slew, 62.7 ps, is at a spare flip-flop's clock pin.
- After release 1.2.1 a cell can lie up to 57.0 um from the nearest free `BUFx6f` spare (clusters 5, 13 and 15 have none left), against 28.4 um or less for every other kind.
- The logic difference of release 1.2.1 handles an added or a removed term at each endpoint and a revision tie move; another kind of change stops the patch script. Its literals are chosen on simulated patterns, and the proof is the sign-off equivalence on the final netlist.
- The placed design holds about 56,000 cells against the planned 50,000: 3,202 slew repair buffers, 272 in the `scan_en` tree, 871 hold buffers (552 of them on the port inputs, which the minimum input delay of 0 needs), 1,324 clock tree buffers, 28 port buffers and 513 spare cells come on top of the synthesized logic, and FAULT_ENTRIES is already at its smallest setting. The specification states the size with its breakdown.
- The release 1.1 flow keeps the router's own extraction for its reports, since the scripts of the frozen layout stay as they are. Its hold ECO reads the sign-off command's extraction, as before.
- Every timing figure that touches the SRAM macros is an estimate, since their Liberty is typical only, and the macros are black boxes in the GDS, DRC and LVS, since the kit has only their abstracts. Each macro's Liberty power (2.82 mW) sits on its clock pin, whether the macro is accessed or not, and the sign-off command adds the specification's declared figures on top, so the 91.1 mW of macro power is 31.1 mW from Liberty and 60.0 mW declared.
- The kit has one set of RC rules, so the slow and fast corners share it, and the two SPEF views are the same extraction.
- The clock tree's trunk nets are routed with double spacing, but the DEF leaves the rule out, because the sign-off command reads the DEF with the kit's nine-layer technology and refuses a rule without M8 and M9 (ODB-0387). The wires are as routed, and the sign-off routing check judges them by the default rules.
- The hand-off IR report and the sign-off command solve the grid differently at the macros, so their figures differ by up to 10%. The sign-off command's figure is the judged one.
- Two mutants survive that change nothing the specification defines at the ports (Test plan, Mutants). No mutant of the draw falls on the new `capture_full` logic, whose checks were seen to fail on changed copies instead. How the 8 beats of a full capture path divide between queue, skid and output register cannot be seen at the ports.
- The DRC deck ran on the windows that the sign-off command draws, not on the whole die.

## Release

Release 1.0 is commit 0e44f5d. From a fresh clone with an empty build folder, `.ci/run` passed (5 of 5 steps, 356 s), `make signoff` gave SIGNOFF PASS with 0 of 8 own steps failed (1,480 s), `make handoff` found every view up to date, and `make release`, which runs `signoff run signoff/rtx_port.toml --release`, gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with `release: 0 of 8 steps failed` (1,284 s). Its figures are those of run 13 in the before-and-after table of the run 17 record, and run 13 rebuilt it from an empty folder at commit 979faa9, which adds only documents to it. The record of its release run is that of run 12.

Release 1.1 is commit 40b28d1. From a fresh clone with an empty build folder, `.ci/run` passed (5 of 5 steps, 513 s), `make signoff` gave SIGNOFF PASS with the release 1.1 goals and 0 of 8 own steps failed (2,185 s), `make handoff` found every view up to date, and `make release` gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with `release: 0 of 8 steps failed` (1,535 s). Its figures are those of runs 17 and 18: 55,452 placed cells against 61,538, and 27.2 mW of standard-cell power against 31.4 mW. Nothing stands in tb/pending. The record is that of run 18. Run 19 rebuilt its final layout from 40b28d1 in a fresh clone.

Release 1.2 is commit 5fc39df, the engineering change of run 21 on the release 1.1 layout. From a fresh clone with an empty build folder, `.ci/run` passed (6 of 6 steps, 473 s), `make signoff` gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` with the release 1.2 goals and `signoff: 0 of 12 steps failed` (2,279 s), `make handoff` found every view up to date, and `make release` gave `SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults` with `release: 0 of 12 steps failed` (1,430 s). The `[frozen]` check passed on placement, clock tree, pins, outline and ports against the release 1.1 layout. Its figures are those of run 21: 56,060 placed cells with 513 spares (goal at most 56,513), 27.22 mW of standard-cell power (at most 28.3), setup +24.0 ps and hold +4.9 ps. Nothing stands in tb/pending. The record is that of run 22.

Release 1.2.1 is commit 7212aa5, the metal-only change of runs 23 and 24 on the release 1.2 layout. From a fresh clone of 33fc3c7 with an empty build folder, `.ci/run` passed (6 of 6 steps, 461 s), and `make signoff` rebuilt the release 1.2 layout from its commit with the release 1.2 final DEF's sha256 and gave `SIGNOFF OPEN rtx_port (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record` with `signoff: 1 of 16 steps failed` (2,858 s). The failed step was the known-output simulation of the synthesized netlist, whose netlist a makefile line expanded empty; 7212aa5 mends that line alone, and in the same clone moved to it the step passed, `make handoff` found every view up to date, and `make release` gave `SIGNOFF FAIL rtx_port (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults` with `release: 1 of 16 steps failed` (1,647 s). The release bars leave nothing open, so the `M1` tool row fails there, and the one failed step is the sign-off run; every own step passed. That commit is not signed off: the `M1` item of the `[frozen]` check stands open as a tool row in tb/pending, with the mask comparison in its place. Its figures are those of run 24: 56,060 placed cells, none added, removed, moved or resized, 10 spares wired, 27.22 mW of standard-cell power, setup +24.0 ps and hold +4.9 ps, masks V1 to V6 and M2 to M7. The record is that of run 24.

Release 1.2.1 is signed off at commit b26a4b1, which changes only the sign-off configuration, the DEF comparison and documents against 7212aa5. From a fresh clone of b26a4b1 with an empty build folder, in one pass at that commit (run 25), `.ci/run` passed (6 of 6 steps, 467 s), `make signoff` rebuilt the release 1.2 layout with its final DEF's sha256 and gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` with `signoff: 0 of 17 steps failed` (2,956 s), `make handoff` found every view up to date, and `make release` gave `SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults` with `release: 0 of 17 steps failed` (1,775 s). The final DEF's sha256 (c36fb1e8...) is that of run 24, and `runs/signoff.csv` is unchanged. The `[frozen]` check passed 9 of 9 items with the 34 nets of the change's V1 vias in `except`; its figures `cells_added 1` and `cells_removed 1` are the revision tie pair of bit 0, whose `TIEHIx1` is connected only in the final layout and whose `TIELOx1` only in the start. Nothing stands in tb/pending. The record is that of run 25.

Each release is rebuilt from its commit in a clone with history beside this one, for example `git worktree add ../rtx_port-1.2 5fc39df` and `make signoff` in it; release 1.2.1's own `make start` does that for release 1.2.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement, the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan target check, and the self-tests of the cell, spare, revision tie and mask checks, and ends with a passed/failed count. Other targets:

| Target | What it does |
|---|---|
| `make platform` | writes the seven-layer ASAP7 variant under build/platform |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, scan swap, macros, pins, taps, grid and placement into build/pnr |
| `make picture` | layout pictures of the grid and the placement |
| `make final gds` | the release 1.1 layout in build/pnr: clock trees, routing, the sign-off command's extraction of the routed stage and the hold ECO on it, fill and the GDS |
| `make census` | the buffers that the layout added, by the net each serves, and the hold buffers by stage, mode and path kind |
| `make power-census` | standard-cell power by group and unit, macro power, and the flip-flops behind each clock gate, with the sign-off run's activity |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, flat SDC, scan description and IR report into build/handoff, with their checks |
| `make signoff` | everything from an empty build to the release 1.2.1 GDS in build/eco, the release 1.2 start included, the sign-off command whole with `--record`, and the project's own checks, hand-off included |
| `make release` | the same with the sign-off command's release bars (`--release`) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

The project's own checks, which `make signoff` and `make release` run after the sign-off command: the scan shift simulation through all 16 chains and its self-test, the four-state known-output simulation on the RTL and the synthesized netlist and its self-test, the spare distance (all spares, then the free ones) and revision tie checks on the final DEF and their self-tests, the mask comparison with the release 1.2 GDS and its self-test, the clock-tree check (skew, and the slew at every clock-tree pin at SS, TT and FF in both modes) and its self-test, the GDS layer check and its self-test, the SLVT and cell check and its self-test, and the hand-off views with their checks (abstract against the DEF, each corner's timing model against the block's flat timing within 2 ps, parasitics annotation, flat constraints against their sources, the scan trace's self-test and the IR limit).

The checks of the hand-off views, with what each leaves out (details in Integration notes, Checks of the views):

| Report | Compares | Leaves out |
|---|---|---|
| `abstract.rpt` | the LEF with the routed DEF: size, ports, directions, uses, pin shapes and layers | the shapes inside the obstructions |
| `liberty.rpt`, `liberty_SS/TT/FF.rpt` | each corner's timing model, alone, with the block's flat timing at that corner: setup and hold slack of every timed port within 2 ps | `rst_n`, `reg_rst_n` and `scan_in`, the shift mode, port drivers and loads |
| `parasitics.rpt` | each SPEF read on the netlist view, every loaded net annotated | the parasitic values |
| `func_constraints.rpt`, `shift_constraints.rpt` | the worst slacks under each flat SDC and under its sources | constraints that change no worst slack |
| `scan_description.rpt` | the chain trace on a cut chain and a loop, which it must refuse | the shift itself (the scan shift check) |
| `ir.rpt`, `ir_limit.rpt` | each rail's drop from the router's solver with the workload's activity against 2.5%, beside the sign-off figure | current density |

Release 1.2.1 has its own targets: `make start` (the release 1.2 layout rebuilt from its commit in build/start, against eco/start.txt; it needs a clone with history), `eco-patch` (the changed endpoints from the equivalence checker and the patch in spare cells), `eco-metal`, `eco-timing` (the report of 14_metal_timing), `eco-final`, `eco-gds`, `eco-compare` (cells, connections, nets and each M1-layer difference against the start, and the `[frozen]` except list) and its self-test, `check-masks` (the XOR of the two GDS files) and its self-test, `check-spares-free` (distances to the spares left), `eco-picture` and `spare-map`. `make signoff` runs all of them but the two pictures. Releases 1.0, 1.1 and 1.2 are rebuilt from their commits: `git worktree add ../rtx_port-1.2 5fc39df` (or 40b28d1, 0e44f5d) and `make signoff` there.

build/ is a link to a folder outside the checkout on the development machine, and an ordinary folder elsewhere.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), the team's synthesis, layout, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD (pictures, view checks and the released extraction) and KLayout (GDS), OpenSTA, Verilator, Python 3, git (to rebuild the release 1.2 start from its commit) and, for the protocol models, rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with units, clocks, clock tree, pipeline, memories, floorplan, spare cells and revision ties, power grid and test
- [doc/eco.rst](doc/eco.rst): the engineering changes, release 1.2.1 on the release 1.2 layout and release 1.2 on the release 1.1 layout
- [doc/interface.rst](doc/interface.rst): ports, formats, replay rules, registers and resets
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and the rules they settled
- [doc/test_plan.rst](doc/test_plan.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the run table and records
