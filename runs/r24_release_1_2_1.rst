Run 24: release 1.2.1 from a fresh clone
========================================

Commit 33fc3c7, cloned into an empty folder beside the checkout. ``.ci/run`` (461 s) gave ``ci: 6 passed, 0 failed``. ``make signoff`` (2,858 s) rebuilt the release 1.2 layout from its commit in ``build/start``, checked it against ``eco/start.txt``, made the change and ran the sign-off command whole with ``--record`` and the 15 own steps:

::

    start build/start/source/build/eco/final.def of commit 5fc39dfe8964267cfd091b016b5cb499258a3df7: sha256 c55e0e66e308110663b80e32099838c35f82a9d7a6f3577e7f54df1ee94cd931, expected c55e0e66e308110663b80e32099838c35f82a9d7a6f3577e7f54df1ee94cd931, placed cells 56060, expected 56060
    SIGNOFF OPEN rtx_port (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    == checks: failed
    signoff: 1 of 16 steps failed

The failed own step was the known-output simulation of the synthesized netlist. Its prerequisite names the netlist through a variable of ``mk/flow.mk``, which make reads after ``mk/checks.mk``, so it expanded empty and the check was given the cell listing as its netlist (``known outputs: FAILED: the simulation did not run the bench to its end``). Commit 7212aa5 expands it late. The clone was moved to that commit, which changes that makefile line alone, the step ran again and passed (``known outputs: build/synth/rtx_port.v check passed``), ``make handoff`` found every view up to date, and ``make release`` ran on the same build folder (1,647 s):

::

    FAIL  frozen       7 of 8 items passed, 176 s
            fail layer/M1: 34 changes: ... [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rtx_port (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    release: 1 of 16 steps failed

The release bars leave nothing open, so the tool row of the ``M1`` item fails there. Every own step of the release passed, and the record check found the run's figures within 2% of those that ``make signoff`` wrote.

The final DEF (sha256 ``c36fb1e8...``), the patch and the GDS are those of run 23. The start is the release 1.2 layout again, so the release 1.2 commit was built three times with one result.

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 83 s
    OPEN  frozen       7 of 8 items passed, 127 s
            fail layer/M1: 34 changes: _003641_ (VIA12 new at 223.101 27.891), ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  bench        15 of 15 items passed, 331 s
    PASS  rtl          7 of 7 items passed, 610 s
    PASS  routing      6 of 6 items passed, 824 s
    PASS  coverage     3 of 3 items passed, 826 s
    PASS  gatesim      22 of 22 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  power        4 of 4 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1139 s
    PASS  goals        8 of 8 items passed, 0 s

``frozen`` passes base layers, placement, clock tree, pins, pin order, outline and ports against the release 1.2 final DEF, with no exception. Its figures are ``cells_added 1``, ``cells_removed 1``, ``cells_moved 0``, ``cells_resized 0`` and ``nets_rerouted 100``. The two netlists hold the same instances, and the added and removed cell are the revision tie pair of bit 0, whose ``TIEHIx1`` is connected only in the final layout and whose ``TIELOx1`` only in the start (traced for run 25). The ``M1`` item is open as in run 23 (tool row in ``tb/pending``). The goals are the placed cells, exactly 56,060, and the standard cells' power, at most 28.3 mW.

Spares
------

=====================  ==========  =====  ==========  =====  ======  =====  =====
Spare kind             Cluster 4   5      6           13     15      16     Left
=====================  ==========  =====  ==========  =====  ======  =====  =====
NAND2x1                2                                                    55
NOR2x1                 1                                                    56
BUFx2                              1      1                  1       1      34
BUFx6f                             1                  1      1              16
=====================  ==========  =====  ==========  =====  ======  =====  =====

Every other kind is left whole. ``check-spares-free`` on the free spares alone: every kind within 28.4 um of every standard cell but ``BUFx6f``, 57.0 um at most. The check on all spares still finds 29.0 um (limit 32).

Release 1.2 against release 1.2.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (runs 21 and 22)
     - Release 1.2.1 (run 24)
   * - Placed cells by class: logic, flip-flops, clock gates, tree buffers, hold cells (scan link, functional, port), port buffers, enable tree, repair buffers, ties
     - 32,909, 16,930, 364, 1,324, 70 + 250 + 552, 28, 272, 3,282, 79 (flow classes)
     - the same
   * - Placed cells (goal)
     - 56,060
     - 56,060 (exactly 56,060); 0 added, removed, moved or resized, fill and decap included
   * - Spares used
     - 
     - 10: 2 ``NAND2x1``, 1 ``NOR2x1``, 4 ``BUFx2``, 3 ``BUFx6f``
   * - Nets rewired, unchanged nets routed again and their layers
     - 
     - 23 (10 new); 77 unchanged, with new wires on M2 77, M3 77, M4 72, M5 64, M6 43, M7 23
   * - Setup WNS and TNS at SS
     - +24.0 ps, 0
     - +24.0 ps, 0 (+216.6 ps through the change, flow)
   * - Hold WNS at FF
     - +4.9 ps
     - +4.9 ps (+96.0 ps through the change, flow)
   * - Shift setup and hold
     - +766.6 ps, +4.9 ps
     - +766.6 ps, +4.9 ps
   * - Worst clock-path slew at SS (own clock check)
     - 62.7 ps, at ``spare_c09_25/CLK``
     - 62.7 ps, the same pin
   * - Worst data slew at SS (flow, on the sign-off extraction)
     - 159 ps, at ``eco_056871/C2``
     - 158.2 ps, at ``eco_057303/A1``; ``eco_056871/C2`` 48.2 ps
   * - Skew of ``clk`` at SS
     - 29.9 ps
     - 29.9 ps
   * - Standard-cell power: clock, sequential, combinational, total
     - 5.23, 12.32, 9.67, 27.22 mW
     - 5.23, 12.32, 9.67, 27.22 mW
   * - Macro power
     - 91.1 mW
     - 91.1 mW
   * - IR drop VDD, VSS
     - 1.57%, 1.47%
     - 1.57%, 1.47%
   * - DRC
     - 0 judged (38,150 stock markers)
     - 0 judged (38,156 stock markers)
   * - Router violations, global-route overflow
     - 0, one gcell edge over the adjusted capacity with free tracks
     - 0; the incremental global route stored no congestion marker
   * - Coverage, mutants
     - 99.79%, 99.21%; 96.7%, 95%
     - 99.79%, 99.22%; 96.7%, 95%
   * - Masks changed
     - every layer (cells added and removed)
     - V1 to V6 and M2 to M7; M1 and below unchanged (own XOR)

The own checks of ``make signoff``: scan shift through all 16 chains (the chains of release 1.2, from the start's listing), known outputs on the RTL (and, after the fix, on the synthesized netlist), clock tree (skew 29.9 ps, clock-path slew 62.7 ps), GDS layers, SLVT and cells, spare distance on all spares and on the free ones, revision ties (four pairs 0.00 um apart, metal revision 1), the comparison with the start, the mask comparison (V1 to V6 and M2 to M7) and its self-test, and the hand-off views with their checks.

Left unchecked: the ``M1`` item of ``frozen``, which stands open as a tool row with the mask comparison in its place; the data slews between 150 and 160 ps on the ``select`` nets of ``csr``, which got no margin; and the rule by which ``frozen`` counts one cell added and one removed.
