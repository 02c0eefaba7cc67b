Release notes
=============

A release of rtx_port is a commit, built from a fresh clone with an empty build folder. ``.ci/run`` runs the CI steps, ``make signoff`` builds the block to GDS and runs the sign-off command with ``--record`` and the project's own checks, ``make handoff`` writes the hand-off views, and ``make release`` runs the sign-off command with its release bars (``signoff run signoff/rtx_port.toml --release``) and the own checks again. A commit is signed off when both ``make signoff`` and ``make release`` give SIGNOFF PASS with no own step failed. Releases 1.2 and 1.2.1 are engineering changes on the routed layout of the release before them (Engineering changes), and release 1.3 is laid out anew on every layer.

Where a release was built at more than one commit, every commit is given here, and the last is the release. The figures of each run stand in the run table of Runs.

Release 1.0
-----------

Release 1.0 is commit 0e44f5d, built in run 12.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 5 of 5 steps
     - 356
   * - ``make signoff``
     - SIGNOFF PASS, 0 of 8 own steps failed
     - 1,480
   * - ``make handoff``
     - every view up to date
     -
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``release: 0 of 8 steps failed``
     - 1,284

Run 13 rebuilt release 1.0 from an empty build folder at commit 979faa9, which adds only documents to 0e44f5d. The figures of release 1.0 are those of run 13, which the before-and-after table of the run 17 record sets beside release 1.1: 61,538 placed cells and 31.4 mW of standard-cell power. The release run is recorded in run 12.

Release 1.1
-----------

Release 1.1 is commit 40b28d1, built in run 18. It lowers the placed cells and the standard-cell power of release 1.0, and ``make signoff`` judges it with the release 1.1 goals.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 5 of 5 steps
     - 513
   * - ``make signoff``
     - SIGNOFF PASS with the release 1.1 goals, 0 of 8 own steps failed
     - 2,185
   * - ``make handoff``
     - every view up to date
     -
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``release: 0 of 8 steps failed``
     - 1,535

The figures are those of runs 17 and 18: 55,452 placed cells against 61,538 in release 1.0, and 27.2 mW of standard-cell power against 31.4 mW. Nothing stands in tb/pending. The release run is recorded in run 18. Run 19 rebuilt the final layout of 40b28d1 in a fresh clone.

Release 1.2
-----------

Release 1.2 is commit 5fc39df, built in run 22. It is the engineering change of run 21 on the release 1.1 layout, which adds the ``REVISION`` register and lays the spare cells (Engineering changes, Release 1.2 engineering change).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 473
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` with the release 1.2 goals, ``signoff: 0 of 12 steps failed``
     - 2,279
   * - ``make handoff``
     - every view up to date
     -
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults``, ``release: 0 of 12 steps failed``
     - 1,430

The ``[frozen]`` check passed on placement, clock tree, pins, outline and ports against the release 1.1 layout. The figures are those of run 21: 56,060 placed cells with 513 spares (goal at most 56,513), 27.22 mW of standard-cell power (goal at most 28.3 mW), setup +24.0 ps and hold +4.9 ps. Nothing stands in tb/pending. The release run is recorded in run 22.

Release 1.2.1
-------------

Release 1.2.1 is the metal-only change of runs 23 and 24 on the release 1.2 layout (Engineering changes, Release 1.2.1 metal-only change). It was first built at commit 7212aa5, which is not signed off, and is signed off at commit b26a4b1.

Commit 7212aa5
~~~~~~~~~~~~~~

The clone was made at 33fc3c7 and moved to 7212aa5 after ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
     - Time (s)
   * - 33fc3c7
     - ``.ci/run``
     - passed, 6 of 6 steps
     - 461
   * - 33fc3c7
     - ``make signoff``
     - ``SIGNOFF OPEN rtx_port (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record``, ``signoff: 1 of 16 steps failed``
     - 2,858
   * - 7212aa5
     - known-output simulation of the synthesized netlist
     - passed
     -
   * - 7212aa5
     - ``make handoff``
     - every view up to date
     -
   * - 7212aa5
     - ``make release``
     - ``SIGNOFF FAIL rtx_port (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults``, ``release: 1 of 16 steps failed``
     - 1,647

``make signoff`` rebuilt the release 1.2 layout from its commit, with the sha256 of the release 1.2 final DEF. The step that failed at 33fc3c7 was the known-output simulation of the synthesized netlist, whose netlist a makefile line expanded empty. Commit 7212aa5 mends that line alone, and the step passed there.

The release bars leave nothing open, so the ``M1`` tool row of the ``[frozen]`` check fails under ``make release``. The one failed step is the sign-off run, and every own step passed. 7212aa5 is not signed off, because the ``M1`` item stands open as a tool row in tb/pending, with the mask comparison in its place.

The figures are those of run 24: 56,060 placed cells, none added, removed, moved or resized, 10 spares wired, 27.22 mW of standard-cell power, setup +24.0 ps and hold +4.9 ps. Only masks V1 to V6 and M2 to M7 change. The run is recorded in run 24.

Commit b26a4b1
~~~~~~~~~~~~~~

Commit b26a4b1 changes only the sign-off configuration, the DEF comparison and documents against 7212aa5. It was built in one pass at that commit (run 25).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 467
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, ``signoff: 0 of 17 steps failed``
     - 2,956
   * - ``make handoff``
     - every view up to date
     -
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults``, ``release: 0 of 17 steps failed``
     - 1,775

``make signoff`` rebuilt the release 1.2 layout with the sha256 of its final DEF. The final DEF of release 1.2.1 has the sha256 of run 24 (c36fb1e8...), and ``runs/signoff.csv`` is unchanged. The ``[frozen]`` check passed 9 of 9 items with the 34 nets of the change's V1 vias in ``except``. Its figures ``cells_added 1`` and ``cells_removed 1`` are the revision tie pair of bit 0, whose ``TIEHIx1`` is connected only in the final layout and whose ``TIELOx1`` only in the start. Nothing stands in tb/pending. The release run is recorded in run 25.

Release 1.3
-----------

Release 1.3 clocks each SRAM macro only in the cycles in which it is read or written, through a clock gate at the macro, gives 15 more clock gates to idle registers that load under a condition, and sets ``REVISION`` to 0x01030000. It is a new layout of every layer, made by ``make`` from ``rtl/`` on the floorplan of release 1.2, with the spare cells and revision ties laid in the flow. The trials that set the flow are recorded in run 26.

Release 1.3 was built at four commits. 3a68060 failed one own step. d943bad was signed off without the register gates and ba872ee with them. 80aece9 mends the parasitics that ba872ee handed off and is the release.

At every commit ``make signoff`` gave ``SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``make release`` gave ``SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The own steps and the times differ:

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - ``.ci/run``
     - ``make signoff``
     - ``make release``
   * - 3a68060
     - 28
     - 6 of 6 steps passed, 515 s
     - ``signoff: 1 of 14 steps failed``, 1,816 s
     - ``release: 1 of 14 steps failed``, 1,492 s
   * - d943bad
     - 30
     - 6 of 6 steps passed, 465 s
     - ``signoff: 0 of 14 steps failed``, 1,945 s
     - ``release: 0 of 14 steps failed``, 1,401 s
   * - ba872ee
     - 32
     - 6 of 6 steps passed, 477 s
     - ``signoff: 0 of 14 steps failed``, 1,885 s
     - ``release: 0 of 14 steps failed``, 1,413 s
   * - 80aece9
     - 33
     - 6 of 6 steps passed, 492 s
     - ``signoff: 0 of 14 steps failed``, 2,120 s
     - ``release: 0 of 14 steps failed``, 1,562 s

``make handoff`` found every view up to date at d943bad, ba872ee and 80aece9. The layouts give these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 3a68060 and d943bad (runs 28 and 30)
     - ba872ee and 80aece9 (runs 32 and 33)
   * - Macro power on the workload at TT
     - at most 78.0 mW
     - 72.93 mW
     - 72.94 mW
   * - Standard-cell power on the workload at TT
     - at most 28.3 mW
     - 27.17 mW
     - 26.89 mW
   * - Placed cells
     - at most 56,513
     - 56,113
     - 56,259
   * - Setup slack
     -
     - +38.6 ps
     - +60.2 ps
   * - Hold slack
     -
     - +4.9 ps
     - +4.8 ps
   * - Final DEF sha256
     -
     - 1ba0fa5f...
     - 77449c4b...

The macro power predicted from the access rates is 73.0 mW.

Commit 3a68060
~~~~~~~~~~~~~~

Commit 3a68060 is the first build of release 1.3 (run 28). The step that failed under both ``make signoff`` and ``make release`` is the hand-off views. Their timing models give ``cap_ready`` 5.6, 4.2 and 3.7 ps less hold slack than the flat block at SS, TT and FF, over the 2 ps that the check allows. Every other own step passed. The router timed two inputs of one gate as switching together, which the sign-off timer does not (run 29). 3a68060 is not signed off. The run is recorded in run 28, with the figures of release 1.2.1 beside those of release 1.3.

Commit d943bad
~~~~~~~~~~~~~~

Commit d943bad changes against 3a68060 only the writing of the hand-off timing models, the empty tb/pending and documents. The router now times each input of a gate on its own, as the sign-off timer does (run 29), and the timing models give every port within 0.6 ps of the flat block at SS, TT and FF. It was built in one pass at that commit (run 30). The final DEF and the figures are those of run 28. d943bad has no register gates beyond those of release 1.2.1. Nothing stands in tb/pending. The records are those of runs 28, 29 and 30.

Commit ba872ee
~~~~~~~~~~~~~~

Commit ba872ee adds to d943bad the clock gates of the idle registers that load under a condition (15 gates, run 31) and nothing else. It was built in one pass at that commit (run 32), and the timing models give every port within 0.7 ps of the flat block. Nothing stands in tb/pending. Its hand-off SPEF, and the timing models and own checks read on it, came from the router's extraction, which gave 1.4 ps less hold than the sign-off command (run 33). The release run is recorded in run 32, with release 1.2.1 and run 30 beside it figure by figure.

Commit 80aece9
~~~~~~~~~~~~~~

Commit 80aece9 changes against ba872ee only the released parasitics of the final stage, which the sign-off extractor now writes on the final DEF, and the tool notes in ``tools/``. It was built in one pass at that commit (run 33). The final DEF and every sign-off figure are those of run 32. The own clock-tree check now reads the parasitics of the sign-off extractor and gives 33.5 ps of skew at SS, which is the figure of the sign-off command, and the timing models give every port within 0.6 ps of the flat block. Nothing stands in tb/pending. The release run is recorded in run 33, with the figures of run 32.

Release 1.4
-----------

Release 1.4 is the 1.2 GHz grade of release 1.3: the same function with ``clk`` at 833 ps at SS, laid out anew on every layer on the release 1.3 floorplan, with ``REVISION`` at 0x01040000. The first trial at 833 ps (run 34) found every failing class in cell delay, and the flow's setup repairs closed them by sizing and threshold voltage, so no RTL change and no stage split was needed. The first sign-off run (run 35) found a clock-path slew miss on one leaf net that three macro feeds shared, which the tree stage now mends, and a run of the testbench that fails a check of its own at 833 ps.

Release 1.4 was built at two commits. c3df2b4 (run 36) is not signed off, because of that run. 6f2c1ea (run 37) aims the run's trials, has the same final DEF, and is the release.

Commit c3df2b4
~~~~~~~~~~~~~~

Commit c3df2b4 was built in one pass (run 36).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 371
   * - ``make signoff``
     - ``SIGNOFF OPEN rtx_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record``, ``signoff: 0 of 14 steps failed``
     - 2,063
   * - ``make handoff``
     - every view up to date
     - 2
   * - ``make release``
     - ``SIGNOFF FAIL rtx_port (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults``, ``release: 1 of 14 steps failed``
     - 1,417

The failed step of ``make release`` is its sign-off run, since the release bars leave nothing open, and every own step passed. The four open checks are the locked bench's capture run, which misses one offset of its own placement check at 833 ps with seed 1, its runs on the synthesized and final netlists, and coverage and mutants, which need every run to pass. They stood in tb/pending. With that run at seed 2 (``make bench-phase``, a target of that commit) every item passed: 11 of 11 runs on the RTL, every gate-level run on both netlists, lines 99.79%, branches 99.20%, mutants 29 of 30 and 19 of 20. Every check of the layout passes: setup +18.2 ps at SS, hold +4.8 ps at FF, 74.87 mW of macro power (goal at most 78.0), 32.50 mW of standard-cell power (at most 34.0), 56,360 placed cells (at most 58,000), 297.9 and 298.0 Gb/s, replay latency 10 cycles. The final DEF's sha256 is 8be6c7bb.... The records are those of runs 34, 35 and 36, and run 36's sets release 1.4 beside release 1.3 figure by figure.

Commit 6f2c1ea
~~~~~~~~~~~~~~

Commit 6f2c1ea changes against c3df2b4 the capture run's eighth-beat trials in the tests file, which now aims up to 8 further trials at a missing offset -1 or 0 with the slip that the earlier trials predict (Test plan, Release 1.4, Capture port), the empty tb/pending, the removal of ``make bench-phase`` with ``flow/bench_variant.py``, and documents. RTL, constraints and flow are those of c3df2b4. It was built in one pass at that commit (run 37).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 480
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, ``signoff: 0 of 14 steps failed``
     - 1,949
   * - ``make handoff``
     - every view up to date
     - 2
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``release: 0 of 14 steps failed``
     - 1,397

The final DEF's sha256 is 8be6c7bb..., that of c3df2b4, and the 17 recorded figures are those of run 36, so every layout figure above stands. The bench passes 11 of 11 runs on the RTL and every gate-level run on both netlists, and coverage (lines 99.79%, branches 496 of 500) and mutants (29 of 30, 19 of 20, the two survivors of release 1.3) equal release 1.3's. Nothing stands in tb/pending. The capture run over periods and seeds, with its aiming off, with a planted fault and on release 1.3's RTL, is in the run 37 record (``make capture-runs``). The record is that of run 37.

Commit 366dfbb: release 1.4 with the flat chip-level timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 was to lay out the 1.2 GHz grade again with the hold margin that flat chip-level timing of four copies calls for. The flat timing (``make flat-timing``, Integration notes, Clocks and resets) measured no loss of hold inside the block on release 1.4's database (run 38): 4.75 ps at FF in every copy, equal to the block alone, at every corner, mode and clock-port slew. Release 1.4 therefore meets both hold targets of release 1.5, and its layout, ``REVISION`` and views stay. Commit 366dfbb adds the flat timing to ``make signoff`` and ``make release`` and its self-test to CI; it changes no RTL, constraint, flow or bench file. It was built in one pass (run 39) with an empty ``HOME``, after a first pass at 72dc3c9 whose ``.ci/run`` failed the flat timing's self-test on relative paths and was stopped.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 438
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, ``signoff: 0 of 16 steps failed``
     - 2,751
   * - ``make handoff``
     - every view up to date
     - 2
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``release: 0 of 16 steps failed``
     - 2,393

The final DEF's sha256 is 8be6c7bb..., that of runs 36 and 37, and every recorded figure is run 37's. The flat timing passed in both commands with the same tables: inner hold 4.75 ps flat and alone at FF, flat loss 0.00 ps, port hold down to -3.50 ps at ``scan_in[0]`` (FF, shift, 80 ps at the clock port), and the timing models within 1.41 ps of the flat netlists in the same top.

Commit 0042857: release 1.4 with the scan control timed in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints held ``scan_en`` and ``scan_mode`` at 1 by case analysis, so their budgets of 4 ns against each clock timed no path (run 40). Commit 0042857 leaves both free in the shift mode, bounds every path from them by the shift period with the budget in its arrival, and keeps their hold checked against each register's clock; the layout's hold rounds in the shift mode hold ``scan_mode`` at 1, so the flow rebuilds release 1.4's final DEF, and ``REVISION`` and the views other than ``rtx_port_shift.sdc`` stay. It was built in one pass from a fresh clone with an empty ``HOME`` for every step (run 42). The clone has no locked limits beside it, so the sign-off command's ``lock`` check was not applicable there; it passed in run 41 in the working checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``.ci/run``
     - passed, 6 of 6 steps
     - 778
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, ``signoff: 0 of 16 steps failed``
     - 5,645
   * - ``make handoff``
     - every view up to date
     - 3
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``; record 19 of 19, goals 9 of 9; ``flat timing: PASS, 0 faults``; ``release: 0 of 16 steps failed``
     - 4,101

The final DEF's sha256 is 8be6c7bb..., that of runs 36, 37 and 39, and the recorded figures are run 37's but for those of the exceptions: 88,262 timed endpoints (70,988), 52,246 under exceptions (376), 11 exceptions (12) and a longest bound of 10.833 ns (0.833). In the shift mode ``scan_en`` meets setup by 4,793 ps at SS and hold by 22.6 ps at FF, and ``scan_mode`` hold by 42.3 ps at FF (run 41). Its ``make signoff`` ran beside the one of run 41 for most of its length, which lengthened its time.
