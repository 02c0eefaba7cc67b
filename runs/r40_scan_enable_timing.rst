Run 40: scan_en and scan_mode in the shift mode, on release 1.4's database
==========================================================================

Release 1.4's final database (final DEF sha256 8be6c7bb...dcc9, rebuilt from commit 5c3b971 on a new build machine, the DEF of runs 36, 37 and 39) was timed by the sign-off command (``signoff run --only timing``, six jobs) with the shift constraints as they stood and with two trial versions that leave ``scan_en`` and ``scan_mode`` free, and ``flow/scan_enable.tcl`` (``make scan-enable``, commit 8b1be5c) listed every path from the two ports at SS, TT and FF on the netlist of that database and the sign-off command's extraction.

Before: no path
---------------

The shift constraints held both ports at 1 by case analysis, so their input delays of 4 ns against each clock timed nothing. ``flow/scan_enable.tcl`` with those constraints::

    scan enable: shift SS scan_en: 0 timed path ends
    scan enable: shift SS scan_mode: 0 timed path ends
    scan enable: shift TT scan_en: 0 timed path ends
    scan enable: shift FF scan_en: 0 timed path ends
    scan enable: shift FF scan_mode: 0 timed path ends

The sign-off timing passed, with 70,988 timed endpoints and 376 endpoints under exceptions.

Trials
------

Both trials remove the two case analyses from the shift constraints and keep the input delays.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - The launch against the other clock
     - Sign-off timing
   * - 1
     - ``set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks reg_clk]``, and the reverse
     - ``FAIL constrained``: "clk to reg_clk: no bound on the paths to u_reg_port.ack_seen$_DFF_P_/SE ... and 85 more; reg_clk to clk: ... and 17185 more". ``FAIL exceptions``: "2 of 12 exceptions match no path in any mode"
   * - 2
     - ``set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through`` the ports' first loads ``-to [get_clocks reg_clk]``, and the reverse (commit bfb23bd)
     - ``PASS constrained``. ``FAIL exceptions``: "2 of 12 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:42, set_max_delay at constraints/shift.sdc:43"

Without an exception the launch of each port's budget against ``clk`` reaches the ``reg_clk`` registers, and the crossing bound of the functional period (833 ps, common to both modes) then holds a path whose arrival already holds 4 ns. A false path removes the bound that the sign-off command wants on every path between the clocks. The bound of trial 2 is applied by the timer, which reports those paths under ``max_delay 10000``, but the command's coverage of an exception searches its paths with its ``-from``, ``-through`` and ``-to`` alone, and the timer's search matches no input port's launch to a ``-from`` clock. A session of the sign-off timer showed it on the placed database: ``-through`` the first loads gave 34,580 path ends, ``-through`` the loads ``-to [get_clocks reg_clk]`` 176, and ``-from [get_clocks clk] -through`` the loads none. Commit 14b143a therefore bounds every path from the two ports by the shift period (``set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en scan_mode}]``), which keeps the 4 ns budget in the arrival, and leaves hold to the clocked check against each register's clock. Run 41 signs that version off.

The paths of trial 2
--------------------

The delay from the port after its driving cell to the SE pins and test enables is the insertion of the ``scan_en`` tree. ``flow/scan_enable.tcl`` at commit 8b1be5c read the constraints without the flag that sets propagated clocks, so its slacks were those of ideal clocks and are not given here (commit 525167f mends it, and run 41 gives the slacks). Its insertion figures are data path delays and stand; the late figures come from the setup paths and the early ones from the hold paths.

.. list-table:: Insertion from the port, trial 2 (ps)
   :header-rows: 1

   * - Corner
     - ``scan_en``, late
     - ``scan_en``, early
     - ``scan_mode`` to ``scan_out``, late
   * - SS
     - 150.7 to 741.0
     - 125.8 to 592.2
     - 122.1 to 124.0
   * - TT
     - 108.9 to 513.0
     - 91.4 to 432.0
     - 87.1 to 89.0
   * - FF
     - 85.6 to 396.0
     - 71.8 to 330.7
     - 68.3 to 70.3

There are 16,797 SE pins on ``clk`` registers, 87 on ``reg_clk`` registers and 390 clock-gate test enables, and ``scan_mode`` reaches the 16 ``scan_out`` ports. The spread of the insertion comes from the chain of six slew buffers (``load_slew34293`` to ``load_slew34298``) behind the port buffer, which the 16 branches tap from none to six buffers down.

The layout under the new constraints
------------------------------------

The flow reads the shift constraints in the hold rounds of global routing and of the ECO. With trial 1 it added one hold buffer (``hold40989``) on ``scan_mode`` ahead of the 15 ``scan_out`` gates of ``clk``, for a miss of 6 to 7 ps at FF in its estimate, and the ECO then took 30 hold cells in place of 36, so the final DEF changed (sha256 3191af04...). The estimate takes the reference pin's latency early at the launch (235.3 ps) and late at the capture (268.0 ps) of those paths with no reconvergence credit, where the sign-off timing gives them 42.3 ps of hold (run 41). With the shift hold rounds holding ``scan_mode`` at 1 (commit bfb23bd) the flow rebuilt release 1.4's final DEF exactly (sha256 8be6c7bb...), and ``scan_en``, which stays free there, needed no repair.

Unchecked here: the flat chip-level timing, the hand-off views and the rest of the sign-off command, which run 41 runs.
