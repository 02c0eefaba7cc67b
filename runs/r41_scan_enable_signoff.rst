Run 41: release 1.4 signed off with scan_en and scan_mode timed in the shift mode
===================================================================================

``make signoff`` in the working checkout at commit 0042857, whose build folder held run 40's database. The layout was built again from the clock tree on, since the shift constraints and the hold rounds' scripts had changed, and ``make scan-enable`` (commit 525167f) then listed the paths from the two ports on the hand-off views of that run. The final DEF is release 1.4's (sha256 8be6c7bb...dcc9), so the layout, ``REVISION`` 0x01040000 and the hand-off views other than ``rtx_port_shift.sdc`` are unchanged.

Verdicts::

    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  constrained  19 of 19 items passed, 1365 s
    PASS  sdc          21 of 21 items passed, 1365 s
    figures: ... setup_slack_ns=0.018242 hold_slack_ns=0.004751 timed_endpoints=88262 exceptions=11 excepted_endpoints=52246 max_delays_ns=10.833 ...
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    flat timing: PASS, 0 faults
    signoff: 0 of 16 steps failed

Against run 39, the last sign-off with the earlier shift constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 41
   * - Paths from ``scan_en``, ``scan_mode`` in the shift mode
     - none at any corner
     - 34,548 and 32 path ends at each corner (17,274 and 16 hold ends)
   * - Timed endpoints, endpoints under exceptions, exceptions
     - 70,988, 376, 12
     - 88,262, 52,246, 11
   * - Longest bound (``max_delays_ns``)
     - 0.833
     - 10.833
   * - Worst slack of each mode and corner, sign-off command
     - ``func`` setup +18.24 ps at SS, hold +4.75 ps at FF; ``shift`` setup +535.60 ps at SS, hold +4.75 ps at FF
     - unchanged at every corner and mode
   * - Flat timing: inner hold, flat loss, worst port hold
     - 4.75 ps at FF, 0.00 ps, -3.50 ps at ``scan_in[0]`` (FF, shift, 80 ps)
     - unchanged

The paths gained in the shift mode are those from the two ports: a setup end and a hold end at every SE pin, clock-gate test enable and ``scan_out`` port, and the new bound covers them, so they count among the endpoints under exceptions. No worst slack moved, because the paths that bind in the shift mode are still the scan input and crossing paths.

The paths from the two ports
----------------------------

``make scan-enable`` on the hand-off netlist and parasitics with ``constraints/shift.sdc``, one corner a session. Setup is the bound of the shift period with the budget (4 ns after the reference pin's arrival) in the arrival; hold is the clocked check against each register's clock. Slack and delay in ps; the delay counts from the port after its driving cell.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ends
     - Worst setup
     - Worst hold
     - Delay from the port, setup paths
     - Delay from the port, hold paths
   * - SS
     - ``scan_en``, 16,797 ``clk`` registers
     - 4,818.4
     - 45.0 (``u_burst_encoder.burst_slot[0]``)
     - 150.7 to 737.4
     - 125.8 to 589.1
   * - SS
     - ``scan_en``, 390 clock gates
     - 4,793.5 (``u_receive_checker.u_request_seq_gate``)
     - 174.4
     - 162.3 to 741.0
     - 134.2 to 592.2
   * - SS
     - ``scan_en``, 87 ``reg_clk`` registers
     - 5,242.7
     - 198.1
     - 275.8 to 299.3
     - 233.3 to 252.1
   * - SS
     - ``scan_mode``, 16 ``scan_out``
     - 1,486.8
     - 86.4
     - 122.1 to 124.0
     - 96.4 to 97.9
   * - TT
     - ``scan_en``, ``clk`` registers, gates, ``reg_clk`` registers
     - 5,159.3, 5,151.5, 5,440.1
     - 32.5, 125.2, 142.1
     - 108.9 to 513.0
     - 91.4 to 429.5
   * - TT
     - ``scan_mode``
     - 1,623.9
     - 58.3
     - 87.1 to 89.0
     - 68.3 to 69.5
   * - FF
     - ``scan_en``, ``clk`` registers, gates, ``reg_clk`` registers
     - 5,346.3, 5,347.3, 5,555.3
     - 22.6 (``u_burst_encoder.gen_a_slot[3]``), 97.5, 107.5
     - 85.6 to 396.0
     - 71.8 to 330.7
   * - FF
     - ``scan_mode``
     - 1,701.4
     - 42.3 (``scan_out[0]``)
     - 68.3 to 70.3
     - 52.3 to 53.4

Run 40 found no path from either port with the earlier constraints. The worst hold path of ``scan_en`` at FF, from ``build/pnr/reports/scan_enable_paths.rpt``::

    0.00  199.55  v input external delay
    1.05  200.61  v scan_en (in)
   16.06  216.67  v port_buffer_240991/Y (BUFx2_ASAP7_75t_L)
   26.46  243.13  v scan_en_branch_0/Y (BUFx24_ASAP7_75t_L)
   25.29  268.42  v scan_en_leaf_6/Y (BUFx16f_ASAP7_75t_L)
    5.50  273.93  v u_burst_encoder.gen_a_slot[3]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_SL)
          242.75  clock gen_a_slot[3]/CLK with 10 ps uncertainty; hold time 8.62
           22.56  slack (MET)

It sits behind the first branch, which no buffer of the port net's slew chain precedes, and the register's clock comes 33 ps after the reference pin's. The hand-off flat constraints, which name one reference pin for SS and FF, give the same slacks within 0.5 ps.

Not checked here: a fresh clone and ``make release``, which run 42 runs.
