Run 07: macro clock leaves under the clock-path slew limit
==========================================================

The clock-tree check of the new constraints read the slew at every pin of both trees at SS, TT and FF in both modes. On run 04's layout, and on run 06's, seven pins were over the 80 ps clock-path limit at SS, all of them outputs of the ``BUFx4`` leaves that drive the macro clock pins:

::

    func  SS  80 ps  20083 pins  worst 83.4 ps at macro_clock_47159/Y  7 over

Each macro leaf copied the master of the nearest register leaf. It is now a ``BUFx8``, and the feed search still puts each macro within 12 ps of the registers' mean arrival.

Run 07 (run 06's placement, ``BACKEND_DIR`` build/run07, 6 threads) then met the limit with 16.7 ps to spare. The sign-off command with ``--only slack,electrical,clocks`` passed all three groups on it:

::

    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        42 of 42 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 723 s
    figures: period_ns=1 setup_slack_ns=0.0524 hold_slack_ns=0.008459

.. list-table:: Clock trees of run 07, mode ``func``
   :header-rows: 1

   * - Corner
     - ``clk`` latency min / mean / max (ps)
     - Skew (ps)
     - Worst clock-path slew (ps)
   * - SS
     - 371.5 / 383.4 / 407.7
     - 36.2
     - 63.3 at a macro leaf input
   * - TT
     - 272.2 / 281.0 / 297.7
     - 25.5
     - 48.8
   * - FF
     - 213.6 / 221.7 / 235.1
     - 21.5
     - 44.0

The skew at SS rose from 26.6 ps in run 04 to 36.2 ps, inside the 50 ps limit. It rests on the tree builder's result for the new placement, since the chains no longer steer the tree.

A reading of the layout's SPEF onto its DEF in OpenROAD left 86 names unmatched, all inside the kept ``reset_sync`` and ``sync_bit`` modules, whose cells and nets the linker names with a ``/``. The first stage now renames them with a ``.``, as every other flattened level is named, and the same flow then gave a layout that is equal line for line once the names are mapped, with no unmatched name. This is in run 08 onwards.

Not run here: the sign-off command in full.
