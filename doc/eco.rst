Release 1.2 engineering change
==============================

Release 1.2 adds the read-only ``REVISION`` register at 0x006 (Interface, Register map) and lays spare cells for later changes in the metal layers alone. Both are made as an engineering change (ECO) on the routed release 1.1 layout: its placement, clock tree, pins and outline stay, and the new and changed cells go into free sites. The release 1.1 RTL and flow scripts stay as they are, so that ``make`` rebuilds the release 1.1 layout from them. The register change is a patch on a copy of the RTL and the testbench, and the ECO is a set of scripted stages on the rebuilt database.

Start database
--------------

The start is the final database of the release 1.1 flow (``build/pnr/final``), rebuilt by ``make`` from the committed release 1.1 RTL and scripts. The ECO stages check it before they begin (``make eco-start``): its DEF must have the sha256 that a build of the release 1.1 commit gives, kept in ``eco/start.sha256``, and 55,452 placed cells. A start that differs stops the ECO. Run 19 built the release 1.1 commit and this checkout side by side and found the same DEF.

Register change
---------------

The patch changes ``csr`` and adds ``metal_tie``. ``REVISION`` is decoded from the held access address, so it needs no select flip-flop and adds no sink to the clock tree. Its value is ``{8'd1, 8'd2, 12'd0, metal}``. An access to 0x006 is no longer an unmapped access. A write to it fails with ``reg_error``, as for any read-only register, and the read data of a failed access is 0.

Each of the four metal revision bits comes from a ``metal_tie`` instance. It holds one ``TIEHIx1`` and one ``TIELOx1`` cell, both kept (``keep`` in the RTL, ``dont_touch`` in the ECO stages), and the bit's net is joined to the ``TIELOx1`` output (Specification, Spare cells and revision ties). The synthesis keeps both cells because their instances carry ``keep``. The ECO copies every new cell that the RTL names, the unloaded ``TIEHIx1`` included, sets the ties ``dont_touch`` before any dead cell is removed, and starts each ``TIEHIx1`` on its partner, so that the two are placed side by side.

The registers whose next state changes are ``invalid`` of ``csr`` (0x006 leaves the unmapped list) and ``host_rdata`` bits 24 and 17 (the major and minor revision). ``host_rdata`` bits 3 to 0 keep their function, since the metal revision is 0 as the read data of the former unmapped access was, but their new cones hold the revision ties, so they are changed too. Every other register keeps its fan-in.

ECO stages
----------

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
-----------

The spare cells are laid by the logic stage (``flow/spares.tcl``), as the Specification gives them (Spare cells and revision ties).

Extraction correlation
----------------------

Release 1.1 found that the flow's extraction clocks the macros 6 to 12 ps earlier than the sign-off command's extraction does. Run 20 compared the two net by net on the clock paths to the macros and found the cause in the extraction engine: the router spreads a long segment's coupling along the wire, the sign-off extractor puts it at the segment's far end. The released layout takes its SPEF from the sign-off extractor. The hold repair keeps reading the sign-off command's own extraction.

Targets
-------

Placed cells at most 56,000 plus the spare count (56,513), standard-cell power (``power_mw`` less ``macro_power_mw``) at most 28.3 mW, and every release 1.1 figure still met. The outline, the macros, ``FAULT_ENTRIES``, the constraints and the 5 ps hold margin are those of release 1.1. Run 21 met them with 56,060 placed cells and 27.22 mW, setup +24.0 ps at SS and hold +4.9 ps at FF, and its record sets every figure beside release 1.1's.
