Run 28: release 1.3 from a fresh clone
======================================

Commit 3a68060, cloned into an empty folder beside the checkout, in one pass: ``.ci/run``, ``make signoff``, ``make handoff`` and ``make release``. The layout is ``rtl/`` of release 1.3 laid out by the full flow, with the macro clock gates, the spares and the revision ties (runs 26 and 27 decided its settings).

::

    ci: 6 passed, 0 failed                                                            (515 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == handoff: failed
    signoff: 1 of 14 steps failed                                                     (1,816 s)
    fail: cap_ready hold slack at SS is 82.2 ps flat and 76.5 ps through the model    (make handoff, 3 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == handoff: failed
    release: 1 of 14 steps failed                                                     (1,492 s)

The sign-off command passed every check, at the release bars too, and every own step passed but the hand-off views: the timing model of SS gives ``cap_ready`` 76.5 ps of hold slack where the flat block has 82.2 ps, 5.6 ps beyond the check's 2 ps. Since make stops at that corner, the TT and FF models were checked afterwards in the same build folder (below). Release 1.3 is therefore not signed off.

Hand-off model at SS
--------------------

The worst hold path from ``cap_ready`` runs through its port buffer, an ``OA21x2``, an ``OAI22x1`` and a hold cell to ``u_capture_port.skid_read``. The router, which writes the models, and the sign-off timer, which the check runs, give the same clock paths to 0.1 ps, and differ on the data path:

::

    sign-off timer:  17.0  379.4 v _084343_/Y (OAI22x1_ASAP7_75t_L)   72.5  451.9 v hold47254/Y (HB3xp67_ASAP7_75t_R)
    router:          12.3  374.7 v _084343_/Y (OAI22x1_ASAP7_75t_L)   71.5  446.2 v hold47254/Y (HB3xp67_ASAP7_75t_R)

The router's path gives exactly the model's 76.5 ps, so the model is true to the router's own timing, and it is 5.6 ps pessimistic against the sign-off timer: a chip level that reads it sees less hold margin at ``cap_ready`` than the block has. A model written by OpenROAD from the same DEF, tried as a stand-in, missed the flat block by up to 28.9 ps (``cap_ready`` setup 200.2 against 171.3, and 20 ps of hold on ``cap_channel``), so the router's models stay. The router timing the hand-off netlist with the hand-off SPEF, the check's own inputs, in place of its database gives the same 12.3 ps and 76.5 ps, so the difference lies in the two timers' delay of that gate (output slew 23.0 ps in the router against 26.1 ps in the sign-off timer), not in the views. The item stands in ``tb/pending`` under the project's own key.

``make -k handoff`` in the same folder then compared the TT and FF models too. They fail at the same port and pass elsewhere:

::

    arc: SS hold  worst difference   -5.6 ps at cap_ready (flat 82.2, model 76.5)
    arc: TT hold  worst difference   -4.2 ps at cap_ready (flat 50.9, model 46.7)
    arc: FF hold  worst difference   -3.7 ps at cap_ready (flat 31.8, model 28.1)
    arc: SS setup worst difference   -0.6 ps at pcs_tx_data[202] (flat 390.9, model 390.2)

Every other port of every corner is within 0.7 ps. The abstract, the parasitics, both flat constraint files, the scan description and the IR limit passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (runs 24, 25)
     - Release 1.3 (run 28)
   * - Placed cells: logic, flip-flops, clock gates
     - 56,060: 32,330, 16,892, 364
     - 56,113: 32,378, 16,892, 375 (11 on the macros)
   * - Slew repair, hold, clock tree, port buffers
     - 3,202, 871, 1,324, 28
     - 3,249, 903, 1,382, 108
   * - Spares, revision ties, other ties, taps
     - 513 (10 used), 8, 33, 3,998
     - 513 (all free), 8, 33, 3,998
   * - Power on the workload at TT: all, macros, standard cells
     - 118.28, 91.06, 27.22 mW
     - 100.10, 72.93, 27.17 mW
   * - Standard cells: clock, sequential, combinational
     - 5.23, 12.32, 9.67 mW
     - 5.20, 12.20, 9.77 mW
   * - Macros, Liberty part, predicted and measured
     - 31.1 mW, every macro 2.82 mW
     - 12.9 and 12.93 mW: bank 0 1.28 (predicted) and 1.27 to 1.28 (measured) each, bank 1 1.27 and 1.26 to 1.27, script RAM 0.22 and 0.22
   * - Setup WNS and TNS at SS, func
     - +24.0 ps, 0
     - +38.6 ps, 0
   * - Hold at FF
     - +4.9 ps
     - +4.9 ps
   * - Shift setup and hold
     - +766.6 ps, +4.9 ps
     - +775.4 ps, +4.9 ps
   * - Clock skew at SS (own check), port registers from the mean
     - 29.9 ps, 9.6 ps
     - 32.0 ps, 14.4 ps
   * - Worst clock-path slew at SS (own check), data slew at SS
     - 62.7 ps, 158.2 ps
     - 64.6 ps at ``clkbuf_3_3__f_clk/A``, 141.9 ps at ``load_slew42112/A``
   * - Macros from the registers' mean arrival at SS
     - 6.3 ps or less
     - 9.2 ps or less
   * - IR drop VDD, VSS
     - 1.57%, 1.47%
     - 1.22%, 1.18%
   * - DRC, LVS, router violations, overflow
     - 0 judged, clean, 0, 0
     - 0 judged (41,711 markers of stock classes), clean, 0, 0
   * - SLVT share
     - 4.6%
     - 3.1% (1,743 cells)
   * - Spare distance, largest
     - 29.0 um (BUFx6f), 57.0 um to a free BUFx6f
     - 28.5 um (XOR2x1)
   * - Coverage, mutants
     - 99.79% and 99.22%, 29 of 30 and 19 of 20
     - 99.79% and 99.21% (505 of 509 branches: the same three lines and four branches uncovered, one covered branch fewer), 29 of 30 and 19 of 20
   * - Bench: throughput, replay latency
     - 248.2 and 248.2 Gb/s, 10 cycles
     - 248.2 and 248.2 Gb/s, 10 cycles

The release 1.3 goals pass: macro power 72.93 mW (at most 78.0), standard-cell power 27.17 mW (at most 28.3) and 56,113 placed cells (at most 56,513). The macro clock check passed on the RTL and on the final netlist, with the rates of the Specification (Power), and its self-test failed the late copy as it must. The skew and spare distance pass their own checks (50 ps, 32 um).

The model's diff against release 1.2.1 is its one line: ``REVISION_VALUE`` from ``{8'd1, 8'd2, 12'd0, 4'd1}`` to ``{8'd1, 8'd3, 12'd0, 4'd0}``.
