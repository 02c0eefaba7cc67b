Release 1.2 engineering change
==============================

Release 1.2 adds the read-only ``REVISION`` register at 0x006 (Interface, Register map) and lays spare cells for later changes in the metal layers alone. Both are made as an engineering change (ECO) on the routed release 1.1 layout: its placement, clock tree, pins and outline stay, and the new and changed cells go into free sites. The release 1.1 RTL and flow scripts stay as they are, so that ``make`` rebuilds the release 1.1 layout from them. The register change is a patch on a copy of the RTL and the testbench, and the ECO is a set of scripted stages on the rebuilt database.

Start database
--------------

The start is the final database of the release 1.1 flow (``build/pnr/final``), rebuilt by ``make`` from the committed release 1.1 RTL and scripts. The ECO stages check it before they begin: its DEF must have the sha256 that the release 1.1 commit gives, and 55,452 placed cells. The expected checksum is kept with the ECO scripts, with the run that produced it. A start that differs stops the ECO.

Register change
---------------

The patch changes ``csr`` and adds ``metal_tie``. ``REVISION`` is decoded from the held access address, so it needs no select flip-flop and adds no sink to the clock tree. Its value is ``{8'd1, 8'd2, 12'd0, metal}``. An access to 0x006 is no longer an unmapped access. A write to it fails with ``reg_error``, as for any read-only register, and the read data of a failed access is 0.

Each of the four metal revision bits comes from a ``metal_tie`` instance. It holds one ``TIEHIx1`` and one ``TIELOx1`` cell, both kept (``keep`` in the RTL, ``dont_touch`` in the ECO stages), and the bit's net is joined to the ``TIELOx1`` output. A metal change of the revision moves each changed bit's net from one tie output to the other, which changes M1 to M3 and their vias only. The synthesis keeps both cells because their instances carry ``keep``, and the ECO copies them as cells of the changed cones and sets them ``dont_touch``, so no repair removes or merges them.

The logic that changes is the next state of the ``invalid`` register of ``csr`` (0x006 leaves the unmapped list) and of ``host_rdata`` bits 24, 17 and 3 to 0 (the read data of the new register). Every other register keeps its fan-in.

ECO stages
----------

The ECO runs after the release 1.1 ``final`` stage, in ``build/eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - synthesis
     - The patched RTL is synthesized with the release 1.1 synthesis settings. Its netlist is ``files.synth`` of release 1.2.
   * - 13_eco_logic
     - Reads the start database and removes the filler cells. Compares the new netlist with the release 1.1 synthesized netlist, endpoint by endpoint: a register's D input, a macro input or an output port, named by its register, macro pin or port. The fan-in cone of an endpoint, traced back to registers, ports, macros and tie cells, is compared by structure. Each endpoint whose cone differs is disconnected from its old driver, the new cone is copied from the new netlist with new cell names, and its leaves are joined to the database nets of the registers and ports that they name. Gates that no longer drive a load are removed. Spare cells are added. Every unchanged cell is LOCKED, the new cells get a start location at the mean of their pins, and detailed placement puts them into free sites. Nets of moved or new pins lose their wires, and global and detailed routing run incrementally.
   * - sign-off parasitics
     - The sign-off command extracts the routed 13_eco_logic layout at SS and FF, as for the release 1.1 hold ECO.
   * - 14_eco_timing
     - Reads those parasitics and repairs slew, capacitance, setup and hold (5 ps margin) with the unchanged cells ``dont_touch``, so that repair adds buffers and sizes only new cells. New cells are placed and routed incrementally as above.
   * - 15_fill
     - Fills the free sites again and connects the supplies.
   * - final
     - Writes the final database, DEF, netlist and SPEF, as release 1.1 does.

The sign-off configuration's ``[frozen]`` table names the start DEF and keeps ``placement``, ``clock_tree``, ``pins``, ``outline`` and ``ports``. Cells of the start that the ECO removes (the gates of the old cones that went dead, and the filler cells) are listed under ``except`` with their reason.

Spare cells
-----------

The spare cells are laid by the logic stage (``flow/spares.tcl``), as the Specification gives them (Spare cells and revision ties).

Extraction correlation
----------------------

Release 1.1 found that the flow's extraction clocks the macros 6 to 12 ps earlier than the sign-off command's extraction does. Release 1.2 compares the two extractions net by net on the clock paths to the macros (resistance, ground and coupling capacitance, and the delay to each macro clock pin), finds the cause, and fixes it or records why it stays. The hold repair keeps using the sign-off command's extraction.

Targets
-------

Placed cells at most 56,000 plus the spare count, standard-cell power (``power_mw`` less ``macro_power_mw``) at most 28.3 mW, and every release 1.1 figure still met. The outline, the macros, ``FAULT_ENTRIES``, the constraints and the 5 ps hold margin are those of release 1.1.
