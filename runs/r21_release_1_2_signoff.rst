Run 21: release 1.2 sign-off, the ECO on the release 1.1 layout
================================================================

Commit a6bab40, cloned into an empty folder beside the checkout, ``make signoff`` (2,686 s): the release 1.1 layout rebuilt in ``build/pnr`` (its DEF equal to run 19's, ``27345ee8...``), the patched RTL synthesized, the ECO stages in ``build/eco``, the sign-off command whole with ``--record``, and the twelve own steps. The result is ``SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and ``signoff: 0 of 12 steps failed``. The final DEF (sha256 ``c55e0e66...``) is the same as that of the development build, from which the layout and spare pictures come.

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  frozen       6 of 6 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 217 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  crossings    11 of 11 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  macros       11 of 11 items passed, 315 s
    PASS  bench        15 of 15 items passed, 499 s
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  routing      6 of 6 items passed, 691 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  exceptions   3 of 3 items passed, 740 s
    PASS  constrained  19 of 19 items passed, 740 s
    PASS  clocks       16 of 16 items passed, 741 s
    PASS  sdc          21 of 21 items passed, 742 s
    PASS  power        4 of 4 items passed, 1167 s
    PASS  gatesim      22 of 22 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The ECO
-------

The equivalence checker, with the two synthesized netlists' registers paired by name, found three endpoints that compute differently: ``u_csr.host_rdata[17]``, ``u_csr.host_rdata[24]`` and ``u_csr.invalid``. Synthesis had restructured the cones of 7,143 of the 36,262 endpoints without changing their function. The patch took the seven endpoints (the three and ``host_rdata`` bits 3 to 0, which the revision ties now drive) and copied 210 cells, 8 revision ties among them:

::

    eco_patch: 7 of 36262 endpoints changed, 0 removed, 210 cells copied
    eco: start of 59461 cells, 85210 fill and decap cells removed
    eco: 210 cells copied from the new netlist, 136 dead cells removed
    eco: 513 spare cells in 19 clusters
    eco: 706 nets routed again
    eco: 0 violations left after routing
    eco: func setup WNS 23.9 ps at SS, hold WNS 5.2 ps at FF and 13.9 ps at SS after 21 cells
    eco: shift hold WNS 5.2 ps at FF and 13.9 ps at SS after 0 cells

The incremental global route of the logic stage left ``an overflow of 53``, which its reroute passes brought to one gcell edge over the adjusted capacity with free tracks left (``GRT-9010``), and detailed routing ended with 0 violations in both stages. On the sign-off extraction of the logic stage, hold was +0.4 ps at FF before the timing stage. That stage added 20 slew buffers on nets that the new cones load and 1 hold cell. The ECO stages took 10 to 50 s each, and the sign-off extraction of the logic stage 203 s.

``flow/eco_compare.py`` on the start and final DEFs:

::

    cells removed 136, added 744, moved 0, resized 0
      added: cells of the changed cones 210
      added: repair and hold cells of the timing stage 21
      added: spare cells 513
    nets with new wiring 1190 of 58781, new nets among them 246
    nets with new wires on: M2 1190, M3 1187, M4 1019, M5 735, M6 451, M7 265
    nets with new vias: VIA12 1190, VIA23 1187, VIA34 1019, VIA45 735, VIA56 451, VIA67 265
    fill and decap cells 85210 -> 84923

The ``frozen`` check counts 721 cells added, 136 removed, 0 resized, 0 moved and 1,323 nets rerouted. It counts the added cells and the rerouted nets its own way, and both counts differ from the script's. No wire on M1 changed: M1 appears only as the lower layer of the V1 vias at pins.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Release 1.2 (run 21)
   * - Logic of the synthesized netlist
     - 32,462
     - 32,330 (130 dead gates and 2 remapped gates removed)
   * - Flip-flops, clock gates
     - 16,892, 364
     - 16,892, 364
   * - Slew repair buffers
     - 3,206
     - 3,202 (4 on the old cones removed)
   * - ``scan_en`` tree, clock tree, port buffers, ties
     - 272, 1,324, 28, 33
     - 272, 1,324, 28, 33
   * - Hold buffers
     - 871
     - 871
   * - ECO: cells of the changed cones
     - 
     - 210 (202 gates and buffers, 8 revision ties)
   * - ECO: cells of the timing stage
     - 
     - 21 (20 slew buffers, 1 hold cell)
   * - Spare cells
     - 
     - 513 (19 clusters of 27)
   * - Placed cells (goal)
     - 55,452 (at most 56,000)
     - 56,060 (at most 56,513)
   * - Start cells moved or resized
     - 
     - 0 and 0
   * - Setup WNS and TNS at SS
     - +25.9 ps, 0
     - +24.0 ps, 0
   * - Hold WNS at FF
     - +4.9 ps
     - +4.9 ps (the same path to the script RAM)
   * - Shift setup and hold
     - +766.0 ps, +4.9 ps
     - +766.6 ps, +4.9 ps
   * - Worst clock-path slew at SS (own clock check)
     - 54.2 ps
     - 62.7 ps, at ``spare_c09_25/CLK``
   * - Worst data slew at SS
     - 138.3 ps
     - 159 ps, at ``eco_056871/C2``
   * - Skew of ``clk`` at SS
     - 29.7 ps
     - 29.9 ps
   * - Standard-cell power: clock, sequential, combinational, total
     - 5.20, 12.30, 9.70, 27.2 mW
     - 5.23, 12.32, 9.67, 27.22 mW
   * - Macro power
     - 91.1 mW
     - 91.1 mW
   * - IR drop VDD, VSS
     - 1.57%, 1.47%
     - 1.57%, 1.47%
   * - DRC
     - 0 judged (37,812 stock markers)
     - 0 judged (38,150 stock markers)
   * - Router violations, global-route overflow
     - 0, 0
     - 0, one gcell edge over the adjusted capacity with free tracks
   * - Coverage, mutants
     - 99.79%, 99.21%; 96.7%, 95%
     - 99.79%, 99.21%; 96.7%, 95%

The worst data slew of 159 ps, 1 ps inside the 160 ps limit, is on a pin of a new read-data gate that a receive-checker flip-flop in the east 30% drives over a long wire. The repair of the timing stage buffers only nets that break the limit, and every start cell is ``dont_touch`` there, so it left this one. A slew margin on the nets of the new cones was not tried. The clock-path slew of 62.7 ps is at a spare flip-flop whose leaf net runs out to its cluster.

The own checks: scan shift through all 16 chains, known outputs on the patched RTL and the release 1.2 netlist, clock tree (skew 29.9 ps at SS, clock-path slew 62.7 ps), GDS layers, SLVT and cells (4.6%), spare distance (29.0 um at most, to a ``BUFx6f``), revision ties (four pairs 0.00 um apart, metal revision 0), hand-off views and their checks, each with its self-test where it has one.

The ECO was seen to stop on a bad input. A copy of the RTL patch that sets bit 6 of ``LISTED`` and reads ``REVISION`` through ``select[6]`` makes a new register, and the run of ``make eco-patch`` on it in a scratch checkout ended at the list of differences, before any layout stage:

::

    INCONCLUSIVE (mode strict)
      diagnosis (unchecked): registers without partner (none found): candidate u_csr.select[6]$_DFFE_PP_
    eco: the checker gave exit 2, not a list of differences

Not checked: the patch script's own stop on an endpoint without a match in the start netlist, which that run did not reach.
