Run 30: release 1.3 signed off from a fresh clone
==================================================

Commit d943bad, cloned into an empty folder beside the checkout, in one pass: ``.ci/run`` with an empty HOME, ``make signoff``, ``make handoff`` and ``make release``. Against release 1.3's first release commit 3a68060 (run 28) it changes only the writing of the hand-off timing models (the router times each gate input on its own, as the sign-off timer does; run 29), the empty ``tb/pending`` and documents.

::

    ci: 6 passed, 0 failed                                                            (465 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 14 steps failed                                                     (1,945 s)
    make handoff: every view up to date                                               (1 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: 0 of 14 steps failed                                                     (1,401 s)

The hand-off model comparison, which failed in run 28, passed at every corner:

::

    pass: rtx_port_SS.lib gives every port's setup and hold slack within 2 ps of the flat block at SS (1816 checks, 18 ports left out)
    pass: rtx_port_TT.lib gives every port's setup and hold slack within 2 ps of the flat block at TT (1816 checks, 18 ports left out)
    pass: rtx_port_FF.lib gives every port's setup and hold slack within 2 ps of the flat block at FF (1816 checks, 18 ports left out)
    arc: SS setup worst difference   -0.6 ps at pcs_tx_data[202] (flat 390.9, model 390.2)
    arc: SS hold  worst difference   -0.3 ps at pcs_tx_data[145] (flat 124.1, model 123.8)
    arc: TT setup worst difference   -0.5 ps at pcs_tx_data[215] (flat 472.6, model 472.1)
    arc: TT hold  worst difference   -0.4 ps at pcs_tx_data[129] (flat 79.9, model 79.5)
    arc: FF setup worst difference   -0.4 ps at pcs_tx_data[202] (flat 514.4, model 514.0)
    arc: FF hold  worst difference   -0.2 ps at pcs_tx_data[136] (flat 53.4, model 53.2)

The final DEF's sha256 is 1ba0fa5f..., the same as run 28's, and ``runs/signoff.csv`` is unchanged by the run. The figures of the release run's report equal run 28's to the last digit (setup 0.038629 ns, hold 0.004914 ns, 100.10 mW, 72.93 mW of macro power, 27.17 mW of standard-cell power, 56,113 placed cells, 11,005.8 um2, 533,809 um of wire), so the side-by-side table of the run 28 record stands for release 1.3, and the layout pictures of run 28 are those of this layout. The release run's checks, in the order in which they ended:

::

    PASS  lock 3 of 3       PASS  placement 4 of 4   PASS  size 2 of 2        PASS  grid 7 of 7
    PASS  structure 7 of 7  PASS  design 14 of 14    PASS  lvs 7 of 7         PASS  parasitics 3 of 3
    PASS  electrical 13/13  PASS  slack 42 of 42     PASS  corners 11 of 11   PASS  equiv 6 of 6
    PASS  crossings 11/11   PASS  bench 15 of 15     PASS  exceptions 3 of 3  PASS  clocks 16 of 16
    PASS  constrained 19/19 PASS  sdc 21 of 21       PASS  coverage 3 of 3    PASS  routing 6 of 6
    PASS  macros 11 of 11   PASS  rtl 7 of 7         PASS  power 4 of 4       PASS  gatesim 22 of 22
    PASS  drc 3 of 3        PASS  ir 2 of 2          PASS  mutants 2 of 2     PASS  goals 8 of 8
    PASS  record 19 of 19   N/A   frozen, antenna, rebuilt, levels, faults

Nothing stands in ``tb/pending``. The branch coverage of 505 of 509 (99.21%) against release 1.2.1's 506 of 510 (99.22%) stays a listed miss of the release's coverage target; the sign-off bar of 90% is met.
