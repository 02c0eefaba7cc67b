Run 25: release 1.2.1 signed off from a fresh clone
===================================================

Commit b26a4b1, cloned into an empty folder beside the checkout, in one pass at that commit. It changes only the sign-off configuration, the DEF comparison of ``make eco-compare`` and documents against run 24: the ``[frozen]`` table lists in ``except`` the 34 nets that the ``M1`` item reported in run 24, and the tool row of ``tb/pending`` is gone (Design review, finding 32).

::

    ci: 6 passed, 0 failed                                                            (467 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 0 of 17 steps failed                                                     (2,956 s)
    make handoff: every view up to date                                               (1 s)
    SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release: 0 of 17 steps failed                                                     (1,775 s)

``make start`` rebuilt the release 1.2 layout from its commit with the release 1.2 final DEF (sha256 ``c55e0e66...``, 56,060 placed cells), and the change gave the final DEF of runs 23 and 24 again (sha256 ``c36fb1e8...``). ``runs/signoff.csv`` is unchanged by the run, since every figure equals run 24's.

Frozen check
------------

::

    PASS  frozen       9 of 9 items passed, 148 s
            pass layer/M1: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: layer/M1: frozen.except allows 34 changes
    figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=100

The ``except`` list came from the project's comparison of the two DEFs, not from the failure text, which prints five names. ``flow/eco_compare.py`` first found 36 nets whose M1-layer items differ. A trial with 34 of them listed failed with two names left over, ``_023672_`` and ``spare_c13_tie`` (``VIA12 gone``), and two listed names that matched no change, ``_023671_`` and ``_051850_``. Each of the latter takes over a spare input's ``VIA12`` that stays in place, moved from the cluster tie's net, so the M1 shapes do not change there, and the check judges shapes. The comparison now counts a net only where its M1 shapes differ, which gives the 34 that the item reports, and ``make eco-compare`` fails unless the ``except`` list names exactly those:

::

    nets with an M1-layer difference 36: vias with an M1 shape new 93, gone 86; M1 wires changed 0
    nets whose M1-layer shapes differ 34; nets whose vias stay in place on another net only 2
    m1: every M1-layer difference is a via whose M1 shape lies inside an M1 pin shape of the start; no M1 wire changed
    m1: the frozen except list of signoff/rtx_port.toml names exactly these 34 nets
    self-test: a via moved 0.3 um off its pin on _000001_ fails, as it must
    self-test: an M1 wire added on _000001_ fails, as it must

The 34 are 14 nets whose pins the patch changes (4 start nets and the 10 new spare nets), 6 cluster tie nets whose spare inputs were cut, the net of the bit-0 revision tie, and 13 neighbours that the incremental route moved. A copy of the configuration without ``_004501_`` failed the comparison (``changed but not listed ['_004501_']``).

The figures ``cells_added 1`` and ``cells_removed 1`` are the revision tie pair of bit 0. The instance listings of the check's folder (``start.txt`` and ``final.txt``: name, master, place, orientation) are byte for byte equal, and so are the instances and masters of its two netlists (``start.v`` and ``final.v``, 144,993 each). Their connections differ at 14 instances, all of them spares, patch loads or the pair, and the pair alone changes between having no connection and having one: ``u_csr.g_metal[0].u_tie.u_high`` has none in the start and drives the bit's net in the final layout, ``u_low`` the other way round. ``make eco-compare`` finds the same from the DEFs (56,048 connected cells in both, one connected only in each). The pair's idle tie is the design of the revision bits, so nothing was undone, and no ``except`` entry names it, since the ``placement`` item passes and an entry that matches no failure fails the check.

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on the same build folder, and then the 16 own steps:

::

    PASS  frozen       9 of 9 items passed, 176 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 250 s
    PASS  bench        15 of 15 items passed, 716 s
    PASS  coverage     3 of 3 items passed, 803 s
    PASS  power        4 of 4 items passed, 1013 s
    PASS  gatesim      22 of 22 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release: 0 of 17 steps failed

With nothing open, the release bars pass. Every figure is that of run 24 (setup +24.0 ps at SS, hold +4.9 ps at FF, 27.22 mW of standard-cell power, 56,060 placed cells, IR 1.57% and 1.47%), and the record check found them within 2% of those of ``runs/signoff.csv``.
