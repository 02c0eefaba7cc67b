Engineering changes
===================

Releases 1.2 and 1.2.1 were made as changes on routed layouts. Release 1.3 lays ``rtl/`` out anew on every layer, with the spare cells and revision ties laid by the flow, so the scripts of these changes are no longer in the tree. Each builds from its release commit (5fc39df and b26a4b1).

Release 1.2.1 metal-only change
-------------------------------

Release 1.2.1 makes ``STATUS`` bit 5 (``capture_full``) report a full capture path and sets the metal revision to 1, so that ``REVISION`` reads 0x01020001 (Interface, Register map and Capture port). It is made in the metal layers alone, on the routed release 1.2 layout: every cell of release 1.2, fill and decap included, keeps its place and its master, the logic change is wired from spare cells, and the revision bit moves from one tie of its pair to the other. Only V1 to V6 and M2 to M7 change.

Sources and start
~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` hold the plain source of release 1.2.1: the release 1.2 patches are folded in, and the change is made there, so that a later derivative starts from ``rtl/``. The requirements ask that the frozen design's RTL and scripts stay as they are so that make rebuilds its database. That holds at the release 1.2 commit, from which the start is built, and the change itself is the difference of ``rtl/`` against that commit.

The start is the release 1.2 layout, rebuilt by ``make start`` in ``build/start``: a clone of this repository at the release 1.2 commit runs its own ``make eco-final eco-gds``, about 11 minutes. The start is rebuilt rather than archived because the requirements keep routed databases, netlists and GDS out of the repository. ``eco/start.txt`` names the commit, the final DEF's sha256 and its 56,060 placed cells, and ``make start`` stops where the rebuild differs, and in a clone that lacks the commit's history. Runs 21 and 22 built the release 1.2 commit twice with the same final DEF, and the rebuild in this checkout gave that DEF again (run 23).

Logic difference
~~~~~~~~~~~~~~~~

The RTL change is one output of ``capture_port`` (its ``full`` condition) read by ``csr`` into bit 5 of ``STATUS``, and ``REVISION_METAL`` set to 1. The equivalence checker compares the synthesized netlists of releases 1.2 and 1.2.1 with registers paired by name and lists two endpoints, the D pins of ``host_rdata[0]`` and ``host_rdata[5]`` of ``csr``.

``flow/metal_patch.py`` computes the change at each listed endpoint on the start's final netlist. It simulates both netlists bit-parallel on 32,768 random states of the registers, ports and macro outputs, which the two share by name, and on states found by justifying each endpoint back to them with the old and new values differing and equal. The justified states are needed because a read-data bit changes only where every other source of that bit is quiet, which random states almost never give.

- A revision bit whose loads sit on the other tie of its pair in the new netlist is moved: the net of bit 0 is cut from its ``TIELOx1`` and joined to its ``TIEHIx1``. ``host_rdata[0]`` then equals the new netlist.
- Any other difference must be an added term (new = old OR g) or a removed one, or the script stops. g is found as a product of literals, each the function of a start net or its complement, taking at each step the literal that rules out the most patterns. A net whose cone reaches a register or port outside the endpoint's old and new cones is no candidate, because it can match the patterns only by chance. For ``host_rdata[5]`` the product is ``select[2]`` (``STATUS`` selected), NOT (``access_write`` OR ``invalid``) and ``full``.
- old OR g is mapped onto NAND2, NOR2 and INV spares as the cheapest tree over the nets of each function and of its complement: NAND2(NOT old, NAND2(NOR2(``access_write`` OR ``invalid``, NOT ``select[2]``), ``full``)). NOT old is the start's ``AO32x1`` output ahead of the endpoint's inverter, which is left without a load.
- The patched start netlist is simulated against the new netlist on random and justified states of other seeds, and the script stops where an endpoint still differs. An early version took an unrelated read-data net as a literal and was stopped there. The proof is the sign-off equivalence: ``rtl`` proves the final netlist equal to the release 1.2.1 RTL, and ``equiv`` with the resynthesized release 1.2.1 netlist.

Spare assignment and wiring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three gates take free spares of the cluster nearest the endpoint (cluster 4). A tap is joined directly where its driver reaches the cluster, 25 um for each unit of drive, shared among every four loads that the net already has, and otherwise over spare buffers: a ``BUFx2`` at the cluster nearest the tap's driver, so that the start net gains a short branch only, then a ``BUFx6f`` (or a ``BUFx2`` where none is left) at each cluster within the last buffer's reach. ``access_write`` OR ``invalid`` comes from its ``OR2x6`` 12 um away. NOT ``select[2]`` is the ``QN`` net of ``select[2]``, whose ``SDFHx4`` already drives about 20 loads and lies 72 um away, over a ``BUFx2`` at cluster 6 and a ``BUFx6f`` at cluster 5. ``full`` is the ``INVx1`` output next to the capture registers, 230 um away, over a ``BUFx2`` at cluster 16, a ``BUFx2`` at cluster 15, a ``BUFx6f`` at cluster 13 and a ``BUFx2`` at cluster 5.

The pin of the worst data slew of release 1.2 (``eco_056871/C2``, 159 ps) is listed in ``eco/slew_margin.txt`` and takes a spare ``BUFx6f`` at cluster 15, 4.5 um from its driver, a receive-checker flip-flop 68 um away. The flip-flop keeps its other two loads (a ``BUFx4`` and the scan input of the next chain flip-flop) on short wires. A used spare's inputs are cut from its cluster's tie. Ten spares are used in all (report ``patch.txt`` of the patch stage).

ECO stages
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - start
     - The release 1.2 layout, rebuilt from its commit and checked against ``eco/start.txt``.
   * - synthesis
     - ``rtl/`` with the release 1.2 synthesis settings. Its netlist is ``files.synth`` of release 1.2.1.
   * - changed endpoints
     - The equivalence checker on the release 1.2 and 1.2.1 synthesized netlists, registers paired by name.
   * - patch
     - ``flow/metal_patch.py`` as above: a Tcl list of pins to cut from their nets and join to others.
   * - 13_metal
     - Reads the start database and applies the patch. It lifts ``dont_touch`` from the spares, ties and nets that it rewires and sets it again, checks that every touched net has one driver and that no cell was added, removed, moved or resized, removes the wires of the changed nets and routes them again with global and detailed routing in incremental mode.
   * - sign-off parasitics
     - The sign-off command's extraction of 13_metal at SS and FF.
   * - 14_metal_timing
     - Times the layout on that extraction at both corners in both modes: worst setup and hold, slew, capacitance and fanout, the paths through the patch and the slews at every pin of the nets that it made or joined. No repair runs, because any repair adds cells. A miss is mended in the patch, by its rules or a pin in ``eco/slew_margin.txt``.
   * - final
     - Writes the database, DEF and netlist, and the SPEF by the sign-off extractor, as release 1.2 does.

The router has no way to hold the wires of other nets. It rerouted 77 unchanged nets next to the 23 changed ones (``make eco-compare``), and every one of the 100 stays on M2 to M7.

Frozen check
~~~~~~~~~~~~

The sign-off configuration's ``[frozen]`` table names the release 1.2 final DEF as its start, keeps ``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and ``ports``, and lists ``M1`` under ``layers``: wires, vias and fill on M1. A ``VIA12`` has an M1 shape, so each V1 via that the change adds, removes or moves is a change on M1 by that definition. The ``except`` list names the 34 nets whose M1-layer shapes differ, as the ``M1`` item reports them, in four groups with the reason beside them:

- the nets whose pins the patch changes (14: the 4 start nets that gain or lose a pin and the 10 new nets of the spares);
- the spare inputs cut from their cluster ties (6 cluster tie nets);
- the revision tie's net of bit 0 (1);
- the neighbours that the incremental route moved, with their pins unchanged (13).

``make eco-compare`` judges each of them from the two DEFs: it reads every net's M1 wires and its vias with an M1 shape (the technology LEF's ``VIA12`` and every ``via1`` via), and fails where an M1 wire differs, where a via added, removed or moved has an M1 shape outside the M1 pin shapes of the start's cells on that net (from the cell LEFs and the start's places and orientations), or where the ``except`` list does not name exactly the nets whose M1-layer shapes differ. In run 24's layout it finds 93 new and 86 removed ``VIA12`` on 36 nets, every M1 shape inside a pin and no M1 wire at all. Two of the 36 nets, ``_023671_`` and ``_051850_``, only take over a spare's input via that stays in place (it was on the cluster tie), which is no change of the M1 shapes, and the ``M1`` item does not report them either. Its self-test sees a via moved 0.3 um off its pin and an added M1 wire fail, and the change itself pass (``make eco-compare-self-test``). The ``M1`` item then judges M1 on every other net, and the mask comparison below judges the M1 mask as a whole.

Up to run 24 the table had no exceptions, the ``M1`` item failed, and ``tb/pending`` held it as a tool row. That row did not describe a fault of the sign-off command, which reports a via's M1 shape as it says it will and gives the ``except`` list for a change that is meant to be there, and it failed the release bars (Design review, finding 32).

The check's figures ``cells_added 1`` and ``cells_removed 1`` are the revision tie pair of bit 0. The instance listings that the check writes for the start and the final layout (name, master, place, orientation) are equal, and so are the instances of its two netlists. The connections differ for that pair alone: in the start the ``TIEHIx1`` of bit 0 (``u_csr.g_metal[0].u_tie.u_high``) has no connection and the ``TIELOx1`` drives the bit's net; in the final layout the ``TIEHIx1`` drives it and the ``TIELOx1`` has no connection. ``make eco-compare`` lists it so: of the 56,048 cells with a connection, one is connected only in the final layout and one only in the start, these two. An idle tie is the design of the revision bits (both ties of each pair are kept, and the other eleven idle ties of the start stay idle), so nothing is undone. The ``placement`` item, which judges removed cells, passes, and an ``except`` entry that matches no failure fails the check, so the pair is named here and not in the list.

Masks
~~~~~

``checks/mask_diff.py`` (``make check-masks``) compares the release 1.2 and 1.2.1 GDS layer by layer by XOR in KLayout, texts included, and lists each layer that differs with its changed area. It fails where a layer outside V1 to V6 and M2 to M7 differs. Its self-test must see a copy with one cell moved, one with an added M1 shape and a missing file fail, and a wire change pass. In run 23 it lists V1 to V6 and M2 to M7 and nothing else, M1 and the cell layers unchanged.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

On the sign-off extraction of 13_metal the worst path through the patch has 216.6 ps of setup slack at SS and 96.0 ps of hold slack at FF, in both modes. The new short path from ``select[2]`` now passes two buffers, and the path from ``access_write`` and ``invalid`` passes three spare gates against the four cells of the old path, with the release 1.2 hold margin far from it. No path through the patch limits the block, whose worst setup and hold stay those of release 1.2 (23.9 ps and 5.2 ps in the flow's report).

Scan
~~~~

The new gates and buffers sit between scan flip-flops and outside the chains, like any logic. In shift mode they carry no chain, and a chain's capture cycle would test them as any logic of their cones. No pattern set is made for this block, so they are as untested at manufacturing test as the rest.

Release 1.2 engineering change
------------------------------

Release 1.2 adds the read-only ``REVISION`` register at 0x006 (Interface, Register map) and lays spare cells for later changes in the metal layers alone. Both are made as an engineering change (ECO) on the routed release 1.1 layout: its placement, clock tree, pins and outline stay, and the new and changed cells go into free sites. The release 1.1 RTL and flow scripts stay as they are, so that ``make`` rebuilds the release 1.1 layout from them. The register change is a patch on a copy of the RTL and the testbench, and the ECO is a set of scripted stages on the rebuilt database.

Start database
~~~~~~~~~~~~~~

The start is the final database of the release 1.1 flow (``build/pnr/final``), rebuilt by ``make`` from the committed release 1.1 RTL and scripts. The ECO stages check it before they begin (``make eco-start``): its DEF must have the sha256 that a build of the release 1.1 commit gives, kept in ``eco/start.sha256``, and 55,452 placed cells. A start that differs stops the ECO. Run 19 built the release 1.1 commit and this checkout side by side and found the same DEF.

Register change
~~~~~~~~~~~~~~~

The patch changes ``csr`` and adds ``metal_tie``. ``REVISION`` is decoded from the held access address, so it needs no select flip-flop and adds no sink to the clock tree. Its value is ``{8'd1, 8'd2, 12'd0, metal}``. An access to 0x006 is no longer an unmapped access. A write to it fails with ``reg_error``, as for any read-only register, and the read data of a failed access is 0.

Each of the four metal revision bits comes from a ``metal_tie`` instance. It holds one ``TIEHIx1`` and one ``TIELOx1`` cell, both kept (``keep`` in the RTL, ``dont_touch`` in the ECO stages), and the bit's net is joined to the ``TIELOx1`` output (Specification, Spare cells and revision ties). The synthesis keeps both cells because their instances carry ``keep``. The ECO copies every new cell that the RTL names, the unloaded ``TIEHIx1`` included, sets the ties ``dont_touch`` before any dead cell is removed, and starts each ``TIEHIx1`` on its partner, so that the two are placed side by side.

The registers whose next state changes are ``invalid`` of ``csr`` (0x006 leaves the unmapped list) and ``host_rdata`` bits 24 and 17 (the major and minor revision). ``host_rdata`` bits 3 to 0 keep their function, since the metal revision is 0 as the read data of the former unmapped access was, but their new cones hold the revision ties, so they are changed too. Every other register keeps its fan-in.

ECO stages
~~~~~~~~~~

The ECO runs after the release 1.1 ``final`` stage, in ``build/eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - synthesis
     - The patched RTL is synthesized with the release 1.1 synthesis settings (49,911 cells). Its netlist is ``files.synth`` of release 1.2.
   * - changed endpoints
     - The equivalence checker compares the two synthesized netlists with registers paired by name and lists the endpoints that differ: ``invalid``, ``host_rdata[17]`` and ``host_rdata[24]``. Synthesis of the whole design restructures the cones of 7,143 of the 36,262 endpoints without changing their function, so a comparison by structure alone would copy 26,404 cells.
   * - patch
     - ``flow/eco_patch.py`` adds the endpoints that a new kept cell reaches (``host_rdata`` bits 3 to 0) and traces each changed endpoint's cone in the new netlist back to registers, ports and every net whose cone the start netlist already has, found by structure. Only the cells in between are copied: 210 for the 7 endpoints, 8 revision ties among them. The result is a Tcl patch of new cells, their connections and the endpoints' new drivers.
   * - 13_eco_logic
     - Reads the start database and removes the fill and decap cells. Applies the patch: new cells with new names, leaves joined to the database nets of the register pins and ports that they name (a register's ``QN`` net, which the scan swap keeps), and each changed endpoint moved to its new driver. Gates that no longer drive a load are removed (136). Spare cells are added (``flow/spares.tcl``). Every unchanged cell is LOCKED, the new cells start at the mean of the pins that they join, and detailed placement puts them into free sites. Nets whose pins changed lose their wires, and global and detailed routing run incrementally.
   * - sign-off parasitics
     - The sign-off command extracts the routed 13_eco_logic layout at SS and FF, as for the release 1.1 hold ECO.
   * - 14_eco_timing
     - Reads those parasitics and repairs slew, capacitance, setup and hold (5 ps margin) with the unchanged cells ``dont_touch``, so that repair adds buffers and sizes only new cells. New cells are placed and routed incrementally as above.
   * - 15_fill
     - Fills the free sites again and connects the supplies.
   * - final
     - Writes the final database, DEF and netlist as release 1.1 does, and the SPEF by the sign-off command's extractor (run 20).

The sign-off configuration's ``[frozen]`` table names the start DEF and keeps ``placement``, ``clock_tree``, ``pins``, ``outline`` and ``ports``. Its ``except`` list names the 136 removed cells, as 13_eco_logic reports them, and the 38 spare flip-flops, which are new sinks of the clock tree, with the reason of each group beside it. The check does not count fill and decap cells, which the fill stage lays again around the new cells.

Spare cells
~~~~~~~~~~~

The spare cells are laid by the logic stage (``flow/spares.tcl``), as the Specification gives them (Spare cells and revision ties).

Extraction correlation
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 found that the flow's extraction clocks the macros 6 to 12 ps earlier than the sign-off command's extraction does. Run 20 compared the two net by net on the clock paths to the macros and found the cause in the extraction engine: the router spreads a long segment's coupling along the wire, the sign-off extractor puts it at the segment's far end. The released layout takes its SPEF from the sign-off extractor. The hold repair keeps reading the sign-off command's own extraction.

Targets
~~~~~~~

Placed cells at most 56,000 plus the spare count (56,513), standard-cell power (``power_mw`` less ``macro_power_mw``) at most 28.3 mW, and every release 1.1 figure still met. The outline, the macros, ``FAULT_ENTRIES``, the constraints and the 5 ps hold margin are those of release 1.1. Run 21 met them with 56,060 placed cells and 27.22 mW, setup +24.0 ps at SS and hold +4.9 ps at FF, and its record sets every figure beside release 1.1's.
