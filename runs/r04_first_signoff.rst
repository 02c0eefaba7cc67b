Run 04: first full sign-off
===========================

``make signoff THREADS=8`` at commit 99e8633 (RTL frozen at aa71d7d), from an empty build folder: synthesis to GDS in 2 min 30 s, the sign-off command whole in 20 minutes, then the project's own checks.

The sign-off command passed 28 checks and failed one, ``record``, because ``runs/signoff.csv`` did not yet exist. It then ran again with ``--record`` to write that file (see the README for its verdict).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +60.3 ps
     - >= 0
   * - Hold slack, worst corner and mode
     - +8.3 ps
     - >= 0
   * - Setup slack, shift, SS
     - +760.3 ps
     - >= 0
   * - Static IR drop, VDD / VSS
     - 1.58% / 1.79% (12.6 mV at the script RAM)
     - 2.5%
   * - Power on the workload, TT
     - 120.9 mW
     -
   * - Router violations, DRC markers judged
     - 0, 0
     - 0
   * - Clock skew
     - 26.9 ps
     - 50 ps (specification, Clock tree)
   * - Port registers from the mean clock arrival
     - 19.2 ps
     - 30 ps (sign-off command, ASAP7)
   * - Clock-pin slew at TT
     - 26.8 ps
     - 60 ps (sign-off command, ASAP7)
   * - Placed cells, utilization
     - 65,571, 60.8%
     -
   * - SLVT share
     - 2.1% (1,381 cells)
     - 32%
   * - Mutants caught, all and control
     - 93.3%, 95%
     - 85%, 70%
   * - Line and branch coverage
     - 99.78%, 99.22%
     - 90%

::

    PASS  ir           2 of 2 items passed, 975 s
    PASS  gatesim      20 of 20 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1136 s
    SIGNOFF FAIL rtx_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's own checks, the scan shift failed: the clock-tree stage now buffers the bare ``scan_out`` ports, and the trace expected the ``scan_mode`` gate at the port. It follows buffers there since commit 4ecb51f, and all 16 chains then shifted. The clock-tree check (skew 26.6 ps at SS against the 50 ps limit), the GDS layer check and its self-test, the cell check and the hand-off views passed.

The DRC deck ran on 74 of the die's 370 windows, as the sign-off command draws them. The macros are black boxes in the GDS and in DRC and LVS, since the kit has only their abstracts, and every timing figure that touches them is an estimate from their typical-only view. The kit has one set of RC rules, so the slow and fast corners share it.
