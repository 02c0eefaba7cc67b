Run 42: release 1.4 signed off again at commit 0042857, from a fresh clone
============================================================================

A fresh clone of commit 0042857 with an empty build folder, each command with an empty ``HOME``: ``.ci/run``, ``make signoff``, ``make handoff`` and ``make release``, one after the other. Its ``.ci/run`` and most of its ``make signoff`` ran beside run 41's ``make signoff`` in the working checkout, which lengthened both.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Time (s)
   * - ``.ci/run``
     - ``ci: 6 passed, 0 failed``
     - 778
   * - ``make signoff``
     - ``SIGNOFF PASS rtx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``; ``flat timing: PASS, 0 faults``; ``signoff: 0 of 16 steps failed``
     - 5,645
   * - ``make handoff``
     - every view up to date
     - 3
   * - ``make release``
     - ``SIGNOFF PASS rtx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``; record 19 of 19, goals 9 of 9; ``flat timing: PASS, 0 faults``; ``release: 0 of 16 steps failed``
     - 4,101

The clone has no locked limits beside it, so ``lock`` was not applicable there; it passed in run 41. The final DEF's sha256 is 8be6c7bb...dcc9, release 1.4's, and ``make signoff`` recorded the same ``runs/signoff.csv`` as run 41: the figures of run 37 but for 88,262 timed endpoints, 52,246 endpoints under exceptions, 11 exceptions and a longest bound of 10.833 ns. The flat timing gave the tables of run 41 in both commands.

Not run here: ``make scan-enable``, whose figures (run 41) rest on the same final DEF and parasitics.
