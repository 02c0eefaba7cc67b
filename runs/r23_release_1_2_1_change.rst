Run 23: release 1.2.1, the metal-only change on the release 1.2 layout
======================================================================

The development build of release 1.2.1 in the checkout. The release 1.2 commit was built in a clone with an empty build folder (``make eco-final eco-gds``, 610 s): its final DEF has the sha256 of runs 21 and 22 (``c55e0e66...``) and 56,060 placed cells. ``rtl/`` was synthesized (49,753 cells), the equivalence checker listed the changed endpoints, and ``flow/metal_patch.py``, 13_metal, the sign-off extraction, 14_metal_timing, final, the GDS, the comparison with the start and the mask comparison followed. The sign-off command then ran whole on the layout (``build/signoff/dev121``) while the bench was still being brought to the corrected Interface text, so bench, coverage, mutants, gate-level runs, power and IR did not run on it. Run 24 runs everything from a fresh clone.

Change
------

::

    u_csr.host_rdata[0]$_DFF_P_ D
    u_csr.host_rdata[5]$_DFF_P_ D
    tie u_csr.g_metal[0].u_tie: bit moved from u_csr.g_metal[0].u_tie.u_low to u_csr.g_metal[0].u_tie.u_high on net eco_net_022061
    patterns: 1136 justified and 32768 random
    endpoint u_csr.host_rdata[0]$_DFF_P_ D: equal after the tie moves
    endpoint u_csr.host_rdata[5]$_DFF_P_ D: added term of 3 literals, 88 of 33904 patterns
    patched endpoints equal the new netlist on 1557 justified and 2 x 32768 random patterns of other seeds
    metal_patch: 10 spares used, 7 start nets touched

The three literals are ``select[2]``, NOT (``access_write`` OR ``invalid``) and ``full``, and the patch is NAND2(NOT old, NAND2(NOR2(``access_write`` OR ``invalid``, NOT ``select[2]``), ``full``)) in cluster 4. Its first version took another read-data bit's D net as a literal, because on purely random states that net covered the 47 justified patterns of the added term. The check on patterns of other seeds stopped it (``host_rdata[5] D still differs after the patch (seed 20)``). Two rules followed: justified patterns with equal old and new values are added, which expose a term that is too wide, and a net whose cone reaches registers outside the endpoint's cones is no candidate.

The first layout took NOT (``access_write`` OR ``invalid``) from an ``INVx1`` 50 um away and broke the slew limit at the new NAND2 (``spare_c04_1/A 160.0 161.3 -1.3 (VIOLATED)``). Taps are now judged by their driver's reach (25 um for each unit of drive, shared among every four loads of the net), which takes the ``OR2x6`` output 12 um away instead, and brings the ``QN`` of ``select[2]``, whose ``SDFHx4`` drives about 20 loads, over two spare buffers. The worst pin on the nets that the patch made or joined is then 97.6 ps at SS. The slew buffer of ``eco_056871/C2`` first went to cluster 17, 33 um on the far side of its driver, because the ``full`` chain had taken cluster 15's ``BUFx6f``, so slew pins are now served before the logic.

=====================  ========  =====  ========  =====  ======  =====
Spare kind             Cluster 4  5      6         13     15      16
=====================  ========  =====  ========  =====  ======  =====
NAND2x1                2
NOR2x1                 1
BUFx2                            1      1                1       1
BUFx6f                           1                1      1
=====================  ========  =====  ========  =====  ======  =====

Layout
------

13_metal: ``metal: dont_touch lifted and set again on 14 cells and nets``, 23 nets routed again, ``metal: 0 violations left after routing``. The comparison with the start (``make eco-compare``):

::

    cells removed 0, added 0, moved 0, resized 0
    nets with new wiring 100 of 58791, new nets among them 10
    nets whose pins changed 23; unchanged nets routed again 77
    unchanged nets with new wires on: M2 77, M3 77, M4 72, M5 64, M6 43, M7 23
    fill and decap cells 84923 -> 84923

14_metal_timing on the sign-off extraction:

::

    metal: func setup WNS 23.9 ps at SS and 298.1 ps at FF, TNS 0.0 ps, hold WNS 5.2 ps at FF and 13.9 ps at SS
    metal: func 0 slew, 0 capacitance and 0 fanout violations
    metal: func through the patch: setup slack 216.6 ps at SS, hold slack 96.0 ps at FF
    metal: shift setup WNS 766.6 ps at SS and 892.1 ps at FF, TNS 0.0 ps, hold WNS 5.2 ps at FF and 13.9 ps at SS
    metal: shift through the patch: setup slack 9216.6 ps at SS, hold slack 96.0 ps at FF

``eco_056871/C2`` now reads 48.2 ps at SS (159 ps in release 1.2), and the flip-flop's own net 74.2 ps. The worst data slew of the block is now 158.2 ps at ``eco_057303/A1``, on the ``QN`` net of ``select[12]``, one of the ``select`` nets of ``csr`` that release 1.2's cones load. 37 pins of release 1.2 lie between 150 and 160 ps, all on such nets, and none was given margin.

Masks (``make check-masks``):

::

    mask_diff: masks changed: M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
    mask_diff: PASS, every changed layer is one of V1 V2 V3 V4 V5 V6 M2 M3 M4 M5 M6 M7

Sign-off
--------

::

    OPEN  frozen       7 of 8 items passed, 168 s
            fail layer/M1: 34 changes: _003641_ (VIA12 new at 223.101 27.891), _003813_ (VIA12 new at 305.289 23.877), ...
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 259 s
    PASS  routing      6 of 6 items passed, 539 s
    PASS  rtl          7 of 7 items passed, 607 s
    PASS  drc          3 of 3 items passed, 714 s
    SIGNOFF FAIL rtx_port (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; open: frozen

Every kept item of ``frozen`` passes: base layers, placement, clock tree, pins, pin order, outline and ports. The ``M1`` item counts each ``VIA12`` of a changed net as an M1 change. A change that wires a spare must drop a V1 via onto every M1 pin that it joins, its output pin at least, so no such change can pass the item, and the 77 rerouted neighbours add their own moved vias. The XOR of the two GDS files finds the M1 mask unchanged, since each via's M1 enclosure lies inside its pin, and the router drew no M1 wire. The item stands in ``tb/pending`` as a tool row. The check's figures are ``cells_added 1``, ``cells_removed 1``, ``cells_moved 0``, ``cells_resized 0`` and ``nets_rerouted 100``. Both netlists hold the same 144,993 instances. The added and removed cell are the revision tie pair of bit 0: its ``TIEHIx1`` (``u_high``) has a connection only in the final layout and its ``TIELOx1`` (``u_low``) only in the start, and no other instance changes from connected to unconnected or back (traced for run 25, Engineering changes, Frozen check).

The bench failed its ``capture`` run in this run: the bench then checked ``capture_full`` one cycle later than the RTL registers it. The Interface gave the read's last cycle, while the read data is registered at the sixth rising edge of ``clk`` after the launch, one cycle before the core's answer. The Interface now states that edge, and the bench follows it (Test plan, Release 1.2.1).

Left unchecked in this run: the bench, coverage and mutants (run in the bench's own runs, Test plan), the gate-level runs, power and IR, which run 24 covers.
