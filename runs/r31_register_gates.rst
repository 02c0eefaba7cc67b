Run 31: clock gates for the idle registers, the fourth and fifth layouts
========================================================================

Development worktree from commit bfd2c09 with the register gates of run 26's layout C put back into ``rtl/`` (the RTL of commit 8f94da1 in those six files), each layout from an empty build folder by the full flow, four threads for the stages up to placement and eight after, as in a release run. The project's clock-tree check judges the routed tree (limit 50 ps).

Layout A: the 16 gates, and no skew spent on data paths
--------------------------------------------------------

Run 26 gave the tree builder ``-max_skew`` 20 and 15 in place of 30, and both built the tree of layout C. Its log of layout C's kind says why: 51 to 54 ps are kept back "for what cells, legalizing and routing may add to a tree with skew on purpose", which takes up any such limit. Layout A also told the tree builder to spend no skew on the data paths:

::

    [INFO CTS-0911] The tree is balanced: -useful_skew leaves 0 ps to spend, too little for its cells.
    [WARNING CTS-0912] The tree of clk has a skew of 23.0 ps, and routing may add 28.5 ps. That passes -max_skew.
    | func  | SS | clk     |     16839 |     11 |   394.9 |   414.6 |   447.1 |   52.2 |  111.3 |      8.0 |
    FAIL: func SS: clk skew 52.2 ps over 50.0 ps

The routed registers' arrivals are those of layout C to the tenth of a picosecond, so the option did not change the tree, and it was not kept.

Where the skew comes from
-------------------------

The sign-off timer on layout A's netlist and extraction, each register's clock arrival at SS (midway between early and late, as the check counts it), grouped by the cell that drives its clock pin:

::

    driver                                registers   earliest   latest
    clkbuf_0__017897_/Y                          16     446.6     447.1
    clkbuf_leaf_89_clk/Y                         38     435.6     437.1
    clkbuf_leaf_88_clk/Y                         22     432.6     436.8
    clkbuf_leaf_99_clk/Y (earliest leaf)          .     394.9        .

The arrivals come from ``make clock-arrivals`` (``flow/clock_arrivals.tcl``), whose listing gives each register's arrival and the driver of its clock pin, and whose report gives the spread of each clock gate's branch. Layout A's build folder is not kept, so these figures cannot be read again.

``_017897_`` is the gated clock of the replay controller's ``hold_count`` (16 bits). Its branch is clocked 10.0 ps after the latest other register, and without it the same tree spreads its registers over 42.2 ps. Every other gated branch lies inside the spread of the free leaves.

Layout B: 15 gates, hold_count on the free clock
------------------------------------------------

``hold_count`` returns to its release 1.3 form (commit ba872ee); the other 15 gates and the five registers behind existing gates stay.

::

    [WARNING CTS-0912] The tree of clk has a skew of 13.4 ps, and routing may add 27.7 ps. That passes -max_skew.
    | func  | SS | clk     |     16839 |     11 |   350.3 |   362.9 |   381.6 |   31.2 |   85.3 |      6.8 |
    | func  | SS | reg_clk |        91 |      0 |   151.3 |   155.3 |   156.1 |    4.7 |   25.0 |      0.0 |
    PASS

The sign-off command on layout B (``--only slack,electrical,clocks,power,ir,corners``) passed all six checks:

::

    figures: power_mw=99.829 period_ns=1 setup_slack_ns=0.06019 hold_slack_ns=0.004772

.. list-table:: Standard-cell power on the workload at TT, mW, by the sign-off command's instance table
   :header-rows: 1

   * - Cells
     - Run 30 (no register gates)
     - Layout B (15 gates)
   * - flip-flops
     - 12.200
     - 12.041
   * - clock tree buffers
     - 4.959
     - 4.809
   * - clock gates
     - 0.237
     - 0.248
   * - hold cells
     - 0.191
     - 0.312
   * - other logic
     - 9.584
     - 9.482
   * - all standard cells
     - 27.171
     - 26.892

The gates take 0.28 mW off the standard cells. Their branches cost hold cells: layout B has 1,382 hold cells against 903 (56,259 placed cells against 56,113, within the goal of 56,513), 0.12 mW of the saving. The tree of ``reg_clk`` came out deeper (latency 155 ps at SS against 67 ps, and 154.8 ps in release 1.2.1; the tree builder joined its far cells in twos to fours, ``CTS-0995``), which the port budgets of ``reg_clk`` (5 ns) absorb.

Layout B's RTL, commit ba872ee, is the release 1.3 RTL from run 32 on.
