Run 39: release 1.4 signed off with the flat chip-level timing
==============================================================

Commit 366dfbb, cloned into an empty folder beside the checkout, in one pass with an empty ``HOME`` for every step: ``.ci/run``, ``make signoff``, ``make handoff`` and ``make release``, then ``make census``, ``make power-census`` and ``make cell-classes``. Against 6f2c1ea (run 37) the commit adds the flat chip-level timing (``checks/flat_timing.py``, ``checks/flat_timing.tcl``, ``mk/flat.mk``, the small case in ``tests/cases/flat``) to ``make signoff``, ``make release`` and, by its self-test, to CI, and changes documents and ``tools/README.rst``. RTL, constraints, flow and bench are those of run 37.

The pass was first started at 72dc3c9, the commit before. Its ``.ci/run`` failed one step of six, the self-tests, because the flat timing's self-test handed the sessions paths relative to a folder that they do not run in, and all 14 cases stopped at the session script; the pass was stopped there. Commit 366dfbb hands every file to the sessions by its absolute path, and the pass below ran from the start.

::

    ci: 6 passed, 0 failed                                                          (438 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    flat timing: PASS, 0 faults                                                     (933 s)
    signoff: 0 of 16 steps failed                                                   (2,751 s)
    make handoff: every view up to date                                             (2 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    flat timing: PASS, 0 faults                                                     (1,005 s)
    release: 0 of 16 steps failed                                                   (2,393 s)

Both commands give SIGNOFF PASS with no own step failed. Under the release bars the record check passed 19 of 19 figures and the goals check 9 of 9. The flat timing of ``make release`` (on ``build/signoff/release/report.json``) gave the same tables as that of ``make signoff``.

The final DEF's sha256 is 8be6c7bbbb25e81618d4b762f6cfde8e4d176c90216cd9f2a81403359392dcc9, that of runs 36 and 37, and ``make signoff`` recorded the same 17 figures in ``runs/signoff.csv``, which is unchanged. Of the 98 figures of the sign-off run's ``report.json`` only the simulator's time differs from run 37's. Every layout figure of release 1.4 therefore stands: setup +18.2 ps at SS, hold +4.8 ps (4.751 ps) at FF, 74.87 mW of macro and 32.50 mW of standard-cell power, 56,360 placed cells, lines 99.79%, branches 99.20%, mutants 29 of 30 and 19 of 20 with the same two survivors. The hand-off views are written from this database, and their checks passed under both commands.

The flat timing in the sign-off run
-----------------------------------

``make signoff`` ran the flat timing after the hand-off views, on their constraints and timing models and on the sign-off run's ``report.json``, with six sessions side by side of two threads each. Its tables equal run 38's (the baseline on run 37's database) in every figure, the block alone against the sign-off command included:

::

    Block alone against the sign-off command (worst slack, ps)
    corner mode       setup  sign-off      hold  sign-off
    SS     func       18.24     18.24     18.02     18.02
    SS     shift     535.60    535.60     15.29     15.29
    TT     func      127.24    127.24     10.39     10.39
    TT     shift     632.12    632.12     10.39     10.39
    FF     func      184.20    184.20      4.75      4.75
    FF     shift     686.23    686.23      4.75      4.75

From ``build/flat/rtx_port/flat_timing.rpt``, the rows of ``port0`` (the other three copies give the same figures in every session):

::

    Inner and port paths, flat against the block alone (slack in ps; endpoints are those of the inner paths)
    corner mode   slew   scope  port slew     setup  d setup     hold  d hold      ends s/h  port set  d port port hold  d port  worst port hold at
    SS     func   -      alone  21.7/16.5     47.47             18.02          34560/34560      18.24             49.31          reg_write
    SS     func   signed port0  21.7/16.5     47.47     0.00    18.02   -0.00  34560/34560       7.71  -10.53     39.51   -9.80  reg_write
    SS     func   limit  port0  80.0/80.0     47.47     0.00    18.02   -0.00  34560/34560       3.66  -14.58     34.92  -14.39  reg_write
    SS     shift  -      alone  21.7/16.5   9214.47             18.02          34560/34560     609.45             15.29          scan_in[0]
    SS     shift  signed port0  21.7/16.5   9214.47     0.00    18.02   -0.00  34560/34560     609.45    0.00      5.49   -9.80  scan_in[0]
    SS     shift  limit  port0  80.0/80.0   9214.47     0.00    18.02   -0.00  34560/34560     609.45    0.00      0.90  -14.39  scan_in[0]
    TT     func   -      alone  14.4/11.0    179.69             10.39          34560/34560     127.24             24.37          pcs_tx_ready
    TT     func   signed port0  14.4/11.0    179.69    -0.00    10.39    0.00  34560/34560     120.02   -7.22     17.44   -6.93  pcs_tx_ready
    TT     func   limit  port0  80.0/80.0    179.69     0.00    10.39   -0.00  34560/34560     115.90  -11.34     13.32  -11.05  pcs_tx_ready
    TT     shift  -      alone  14.4/11.0   9346.69             10.39          34560/34560     683.45             10.64          scan_in[0]
    TT     shift  signed port0  14.4/11.0   9346.69     0.00    10.39    0.00  34560/34560     683.45    0.00      3.67   -6.96  scan_in[0]
    TT     shift  limit  port0  80.0/80.0   9346.69     0.00    10.39   -0.00  34560/34560     683.45    0.00     -0.80  -11.44  scan_in[0]
    FF     func   -      alone   10.6/8.2    245.49              4.75          34560/34560     184.20             10.99          pcs_tx_ready
    FF     func   signed port0   10.6/8.2    245.49     0.00     4.75   -0.00  34560/34560     178.84   -5.36      5.63   -5.36  pcs_tx_ready
    FF     func   limit  port0  80.0/80.0    245.49     0.00     4.75   -0.00  34560/34560     174.84   -9.36      1.63   -9.36  pcs_tx_ready
    FF     shift  -      alone   10.6/8.2   9412.49              4.75          34560/34560     725.19              5.99          scan_in[0]
    FF     shift  signed port0   10.6/8.2   9412.49     0.00     4.75   -0.00  34560/34560     725.19    0.00      0.73   -5.27  scan_in[0]
    FF     shift  limit  port0  80.0/80.0   9412.49    -0.00     4.75   -0.00  34560/34560     725.19    0.00     -3.50   -9.50  scan_in[0]

    Largest flat loss of inner hold against the block alone, over copies and slews (ps)
    FF     func       0.00
    FF     shift      0.00
    SS     func       0.00
    SS     shift      0.00
    TT     func       0.00
    TT     shift      0.00

The worst inner hold paths at FF are those of run 38 with the same figures; its record lists the 20 of ``func`` at the signed-off slew. The timing models in the same top, each copy's reference pins replaced by virtual clocks:

::

    Timing models against the flat top at FF, func, limit clock-port slew (clk 80.4 ps at the model pin against 80.0 ps flat, reg_clk 80.4 ps at the model pin against 80.0 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.12 ps at port0 reg_req (flat 4853.31, model 4852.19)
      worst hold difference +1.28 ps at port0 reg_req (flat 37.32, model 38.60)
    --
    Timing models against the flat top at FF, func, signed clock-port slew (clk 10.3 ps at the model pin against 10.6 ps flat, reg_clk 8.2 ps at the model pin against 8.2 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.25 ps at port0 reg_req (flat 4857.54, model 4856.28)
      worst hold difference +1.41 ps at port0 reg_req (flat 41.55, model 42.96)
    --
    Timing models against the flat top at SS, func, limit clock-port slew (clk 80.1 ps at the model pin against 80.0 ps flat, reg_clk 80.1 ps at the model pin against 80.0 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.05 ps at port0 reg_req (flat 4748.58, model 4747.53)
      worst hold difference +1.19 ps at port0 reg_req (flat 79.52, model 80.72)
    --
    Timing models against the flat top at SS, func, signed clock-port slew (clk 21.5 ps at the model pin against 21.7 ps flat, reg_clk 16.5 ps at the model pin against 16.5 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.10 ps at port0 reg_req (flat 4753.17, model 4752.07)
      worst hold difference +1.22 ps at port0 reg_req (flat 84.11, model 85.34)
    --
    Timing models against the flat top at TT, func, limit clock-port slew (clk 80.2 ps at the model pin against 80.0 ps flat, reg_clk 80.3 ps at the model pin against 80.0 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.28 ps at port0 reg_req (flat 4817.26, model 4815.98)
      worst hold difference +1.08 ps at port0 reg_req (flat 52.51, model 53.59)
    --
    Timing models against the flat top at TT, func, signed clock-port slew (clk 14.1 ps at the model pin against 14.4 ps flat, reg_clk 11.0 ps at the model pin against 11.0 ps flat): 7248 checks of 4 copies, 0 over 2.0 ps
      worst setup difference -1.38 ps at port0 reg_req (flat 4821.73, model 4820.35)
      worst hold difference +1.16 ps at port0 reg_req (flat 56.99, model 58.15)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target (release 1.5)
     - Limit
     - Run 39
   * - Hold inside every copy of the flat top, every corner, mode and clock-port slew
     - at least 4.75 ps, the block's own release 1.4 figure (4.751 ps, +4.8 at one decimal) at the report's 0.01 ps
     - 4.75 ps at FF, 10.39 ps at TT, 18.02 ps at SS, in both modes and at both slews
   * - Hold inside the block alone
     - at least 4.75 ps plus the largest flat loss at that corner and mode (0.00 ps everywhere, run 38)
     - 4.75 ps at FF, 10.39 ps at TT, 18.02 ps at SS
   * - Sign-off command's hold limit
     - 0, unchanged
     - +4.8 ps, SIGNOFF PASS
   * - Port paths
     - release 1.4's budgets and hold rule
     - unchanged; ``cap_ready`` into the capture skid count keeps +18.2 ps of setup at SS
   * - Setup at 833 ps at SS, every other sign-off item
     - as release 1.4
     - +18.2 ps; SIGNOFF PASS in both commands
   * - Placed cells; standard-cell power on the workload
     - at most 58,000; at most 34.0 mW
     - 56,360; 32.50 mW

Both hold targets are met by the release 1.4 layout as it stands, so the layout, ``REVISION`` (0x01040000) and the views stay those of release 1.4, and no release 1.5 is cut.

Cost against release 1.4
------------------------

None: the final DEF is release 1.4's. ``make census``, ``make cell-classes`` and ``make power-census`` on this database gave release 1.4's tables (run 37): ``census.md`` and every file of the power census are byte for byte those of run 37, and the cell classes give the same 56,360 placed cells (32,801 of logic). So the cost of the hold targets against release 1.4 is nothing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs 36 and 37)
     - Run 39
   * - Hold cells, by path kind
     - 1,054: 560 on port nets, 337 at macro pins, 155 on other nets, 2 on a long and a high-fanout net
     - the same
   * - Hold cells, by stage and mode (largest groups)
     - 766 at global route in ``func``, 116 at the clock tree, 63 at both, 27 in the ECO's ``func`` step, 23 at global route in ``shift``
     - the same
   * - Placed cells
     - 56,360
     - the same
   * - Standard-cell power on the workload at TT
     - 32.50 mW
     - the same
   * - Worst setup slack at SS in ``func``
     - +18.2 ps
     - the same
   * - Endpoints under 50 ps at SS in ``func``
     - 5 (run 36)
     - the same layout, not counted again

Release 1.4's goals stay met: 56,360 placed cells against at most 58,000, and 32.50 mW of standard-cell power against at most 34.0 mW.
