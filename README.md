# rtx_port

rtx_port is one Interlaken retransmit exerciser port of a network-processor test ASIC. It sends bursts from a script toward the device under test over eight 25.78 Gb/s lanes behind an external PCS, keeps the last 512 beats for retransmission, replays from any burst that the device requests, injects faults on an exact lane and burst, and checks and captures the device's stream. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz, with about 55,500 placed cells and 11 SRAM macros.

![Routed rtx_port, run 17](doc/layout.png)

The picture shows the routed layout of run 17 without the power grid: the macro row along the north edge (script RAM at the west end, four slot columns of buffer macros with the flag pair in the middle), the transmit logic below it, and the receive and capture logic in the east 30%.

**Status: signed off.** `make signoff` from a fresh clone with an empty build folder (run 17, commit 663ba4c) gave SIGNOFF PASS (28 checks passed, the rest not applicable) with the release 1.1 goals of at most 56,000 placed cells and 28.3 mW of standard-cell power, and all eight steps of the project's own checks, hand-off included, passed. Release 1.1 recovers area and power from release 1.0 without changing what the block does: the RTL gained 56 clock gates (commit eca8744), and the layout repairs slew and hold at their causes (runs 13 to 17). The die outline of 360.72 x 90.18 um is unchanged. Releases 1.0 and 1.1 are listed under Release.

## Targets

Figures are from run 17 at commit 663ba4c unless another run is named.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, uncertainty 30 ps | 1.0 GHz | setup slack +25.9 ps, TNS 0 |
| Hold at every corner, uncertainty 10 ps | slack >= 0 | +4.9 ps (worst, FF, at the script RAM's data pin) |
| Register-port clock, asynchronous | 100 MHz | met, crossings proved by the crossing check |
| Scan shift mode | 100 MHz | setup +766.0 ps, hold +4.9 ps; 16 chains shift in the own simulation |
| Full scan and clock gating | every flop but the 4 reset synchronizers | 16,884 scan flops in 16 chains, 364 clock gates over 15,248 of them |
| PCS, capture and register port budgets | 350 ps, 450 ps, 5 ns | met; port registers within 9.5 ps of the mean arrival |
| Clock skew and slew (specification, Clock tree) | 50 ps; 80 ps on clock paths, 160 ps on data | skew 29.7 ps (sign-off), 30.9 ps at SS (own clock check); clock-path slew 54.2 ps at SS (own clock check); data slew 138.3 ps at SS |
| Outline | 4:1, 52% starting utilization, die area 32,500 to 32,560 um2 | die 360.72 x 90.18 um (4.000:1, 32,530 um2), 52.16% (run 02) |
| Pin sides | as planned | held by checks/floorplan_targets.py in CI |
| Layers | M1 to M7, no shape on M8, M9, V7, V8 | no net above M7; own GDS layer check passes |
| Static IR drop, 6 mW per 256x64 and 3 mW per 256x34 | <= 2.5% per rail | VDD 1.57% (11.0 mV), VSS 1.47% (10.3 mV) (sign-off) |
| SLVT share | <= 32% of cells | 4.7% (2,596 of 55,452) |
| Placed cells (release 1.1 goal) | at most 56,000 | 55,452 (61,538 in release 1.0) |
| Standard-cell power on the workload at TT (release 1.1 goal) | at most 28.3 mW | 27.2 mW (31.4 mW in release 1.0); the macros add 91.1 mW |
| Replay latency without contention | <= 14 cycles | 10 cycles (`bench_replay_cycles`) |
| Sustained transmit and receive | >= 197 Gb/s | 248.2 and 248.2 Gb/s |
| CRC24 over a full beat | one cycle | one beat a cycle in `crc24_beat`, met at 1.0 GHz |
| DRC, LVS, routing | no error | 0 judged markers, LVS clean, 0 router violations |

## What is closed and what is open

Closed: the specification and interface, the protocol models (both pass, four broken variants fail), the RTL, the testbench (eleven runs in Verilator and in the four-state simulator, 99.79% of lines and 99.21% of branches, 96.7% and 95% of mutants), the constraints of both modes, the technology set-up, the flow to GDS with its hold ECO, the hand-off views with their checks, and the sign-off. The testbench is among the locked files and was not changed for release 1.1.

Open, and listed where they stand:

- The placed design holds about 55,500 cells against the planned 50,000: 3,206 slew repair buffers, 272 in the `scan_en` tree, 871 hold buffers (552 of them on the port inputs, which the minimum input delay of 0 needs), 1,324 clock tree buffers and 28 port buffers come on top of the synthesized netlist of 49,979, and FAULT_ENTRIES is already at its smallest setting. The specification states the size with its breakdown.
- The flow's own extraction clocks the macros up to 12 ps earlier than the sign-off extraction, so the hold ECO repairs on the sign-off command's extraction of the routed stage, which `make final` runs for it (about 4 minutes). The cause of the difference is not found.
- Every timing figure that touches the SRAM macros is an estimate, since their Liberty is typical only, and the macros are black boxes in the GDS, DRC and LVS, since the kit has only their abstracts. Each macro's Liberty power (2.82 mW) sits on its clock pin, whether the macro is accessed or not, and the sign-off command adds the specification's declared figures on top, so the 91.1 mW of macro power is 31.1 mW from Liberty and 60.0 mW declared.
- The kit has one set of RC rules, so the slow and fast corners share it, and the two SPEF views are the same extraction.
- The clock tree's trunk nets are routed with double spacing, but the DEF leaves the rule out, because the sign-off command reads the DEF with the kit's nine-layer technology and refuses a rule without M8 and M9 (ODB-0387). The wires are as routed, and the sign-off routing check judges them by the default rules.
- The hand-off IR report and the sign-off command solve the grid differently at the macros (the router spreads a macro's current over its supply bars, the sign-off command takes each pin as one node), so their figures differ by up to 10%. The sign-off command's figure is the judged one.
- Two mutants survive that change nothing the specification defines at the ports (doc/test_plan.rst).
- The DRC deck ran on the windows that the sign-off command draws, not on the whole die.

## Release

Release 1.0 is commit 0e44f5d. From a fresh clone with an empty build folder, `.ci/run` passed (5 of 5 steps, 356 s), `make signoff` gave SIGNOFF PASS with 0 of 8 own steps failed (1,480 s), `make handoff` found every view up to date, and `make release`, which runs `signoff run signoff/rtx_port.toml --release`, gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with `release: 0 of 8 steps failed` (1,284 s). Its figures are those of run 13 in the before-and-after table of the run 17 record, and run 13 rebuilt it from an empty folder at commit 979faa9, which adds only documents to it. The record of its release run is that of run 12.

Release 1.1 is commit 40b28d1. From a fresh clone with an empty build folder, `.ci/run` passed (5 of 5 steps, 513 s), `make signoff` gave SIGNOFF PASS with the release 1.1 goals and 0 of 8 own steps failed (2,185 s), `make handoff` found every view up to date, and `make release` gave `SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with `release: 0 of 8 steps failed` (1,535 s). Its figures equal those of run 17 in the table above: 55,452 placed cells against 61,538, and 27.2 mW of standard-cell power against 31.4 mW. Nothing stands in tb/pending. The record is that of run 18.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants through `signoff`, the flow through placement, the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan target check, and ends with a passed/failed count. Other targets:

| Target | What it does |
|---|---|
| `make platform` | writes the seven-layer ASAP7 variant under build/platform |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, scan swap, macros, pins, taps, grid and placement into build/pnr |
| `make picture` | layout pictures of the grid and the placement |
| `make final gds` | clock trees, routing, the sign-off command's extraction of the routed stage and the hold ECO on it, fill and the GDS |
| `make census` | the buffers that the layout added, by the net each serves, and the hold buffers by stage, mode and path kind |
| `make power-census` | standard-cell power by group and unit, macro power, and the flip-flops behind each clock gate, with the sign-off run's activity |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, flat SDC, scan description and IR report into build/handoff, with their checks |
| `make signoff` | everything from an empty build to GDS, the sign-off command whole with `--record`, and the project's own checks, hand-off included |
| `make release` | the same with the sign-off command's release bars (`--release`) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

The project's own checks, which `make signoff` and `make release` run after the sign-off command: the scan shift simulation through all 16 chains and its self-test, the four-state known-output simulation on the RTL and the synthesized netlist and its self-test, the clock-tree check (skew, and the slew at every clock-tree pin at SS, TT and FF in both modes) and its self-test, the GDS layer check and its self-test, the SLVT and cell check and its self-test, and the hand-off views with their checks (abstract against the DEF, each corner's timing model against the block's flat timing within 2 ps, parasitics annotation, flat constraints against their sources, the scan trace's self-test and the IR limit).

The checks of the hand-off views, with what each leaves out (details in doc/integration.rst, Checks of the views):

| Report | Compares | Leaves out |
|---|---|---|
| `abstract.rpt` | the LEF with the routed DEF: size, ports, directions, uses, pin shapes and layers | the shapes inside the obstructions |
| `liberty.rpt`, `liberty_SS/TT/FF.rpt` | each corner's timing model, alone, with the block's flat timing at that corner: setup and hold slack of every timed port within 2 ps | `rst_n`, `reg_rst_n` and `scan_in`, the shift mode, port drivers and loads |
| `parasitics.rpt` | each SPEF read on the netlist view, every loaded net annotated | the parasitic values |
| `func_constraints.rpt`, `shift_constraints.rpt` | the worst slacks under each flat SDC and under its sources | constraints that change no worst slack |
| `scan_description.rpt` | the chain trace on a cut chain and a loop, which it must refuse | the shift itself (the scan shift check) |
| `ir.rpt`, `ir_limit.rpt` | each rail's drop from the router's solver with the workload's activity against 2.5%, beside the sign-off figure | current density |

build/ is a link to a folder outside the checkout on the development machine, and an ordinary folder elsewhere.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), the team's synthesis, layout, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures, GDS, view checks), OpenSTA, Verilator, Python 3 and, for the protocol models, rumur.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with units, clocks, clock tree, pipeline, memories, floorplan, power grid and test
- [doc/interface.rst](doc/interface.rst): ports, formats, replay rules, registers and resets
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and the rules they settled
- [doc/test_plan.rst](doc/test_plan.rst): the testbench and its runs
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the run table and records
