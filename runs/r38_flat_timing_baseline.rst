Run 38: flat chip-level timing of release 1.4, the baseline
===========================================================

The flat timing of ``checks/flat_timing.py`` on the final database of release 1.4 as run 37 built it (commit 6f2c1ea, final DEF sha256 8be6c7bb...dcc9, its ``final.v``, its released parasitics ``final.spef``, the hand-off constraints and timing models of that run, and the sign-off run's ``report.json`` of ``make release``). Two runs of the script: one at SS, TT and FF in both modes with the script as it stood just before commit c686277 (the tables below, which have no column for the worst port), and one at FF in both modes with the script of commit 72dc3c9, which adds the worst port's name and lists each worst path of the block once (the path table). Both gave the same figures wherever both have them. Each session ran alone in the sign-off timer (OpenROAD 26Q2), six side by side with two threads each; the whole run took 21 minutes. The arguments are those that ``make flat-timing`` gives, with the folders of run 37::

    checks/flat_timing.py --netlist r37build/pnr/final.v --top rtx_port --copies 4
      --spef SS=r37build/pnr/final.spef --spef TT=... --spef FF=...
      --sdc func=constraints/func.sdc --sdc shift=constraints/shift.sdc
      --flat-sdc func=r37build/handoff/rtx_port_func.sdc --flat-sdc shift=r37build/handoff/rtx_port_shift.sdc
      --model SS=r37build/handoff/rtx_port_SS.lib --model TT=... --model FF=... --model-lef r37build/handoff/rtx_port.lef
      --signoff-report r37build/signoff/release/report.json --flat-hold 4.75 --alone-hold '*=4.75'

The verdict of both runs: ``flat timing: PASS, 0 faults``.

The top
-------

The top ``rtx_port_flat4`` holds four copies of the final netlist, ``port0`` to ``port3``. Each copy's other ports go to top ports of their own (``port0_pcs_rx_data[0]`` and so on), and each copy is timed under the hand-off constraints of its mode, read once for each copy with its ports and pins taken to that copy: the same port budgets against the same reference pins (``port0/u_burst_encoder.delayed_ctrl[0]$_DFF_P_/CLK`` for ``clk`` and ``port0/u_reg_port.reg_reset$_DFF_P_/CLK`` for ``reg_clk`` in ``port0``), the same ``BUFx2_ASAP7_75t_R`` drivers and 4 fF loads, the same case analysis, uncertainties, derates, crossing bounds and reset bounds. The clocks are created once, on the chip ports.

Each chip clock port (``clk``, ``reg_clk``) drives a ``BUFx12_ASAP7_75t_L`` root over 1 fF and 10 ohm, the root drives four ``BUFx4_ASAP7_75t_L`` leaf buffers over a trunk of 40 fF and 100 ohm (a star), and each leaf buffer drives one copy's clock port over a leaf wire of 20 ohm with a stated capacitance in its middle. Both are buffers of the block's own clock tree. The leaf capacitance is found in each session, by halving, so that the slew at the copy's clock port (read at the load pin of the port net inside the copy, ``clkbuf_0_clk/A`` and ``clkbuf_0_reg_clk/A``) is the target within 0.5 ps: the slew at which the block is signed off at that corner (its own session's reading with the ``BUFx2`` driver), or the 80 ps clock-path limit of the Specification (Clock tree). Leaf wire loads found:

.. list-table::
   :header-rows: 1

   * - Corner
     - Signed-off slew, ``clk`` / ``reg_clk`` (ps)
     - Its leaf load (fF)
     - Leaf load for 80 ps (fF)
   * - SS
     - 21.7 / 16.5
     - 1.79 / 0.58
     - 22.03 / 22.75
   * - TT
     - 14.4 / 11.0
     - 1.55 / 0.41
     - 35.85 / 36.57
   * - FF
     - 10.6 / 8.2
     - 1.20 / 0.15
     - 51.40 / 52.13

The parasitics: each copy reads its own ``final.spef`` with every name of the name map under the copy's instance path, since the sign-off timer reads the top flat; the port nets of each copy are written into the top's own parasitics file, each copy's port net joined to its top net with the copy's own resistances and capacitances (coupling counted to ground, as the timer counts it); and the tree nets are written with the stated loads. Every driver with a load was annotated, in each copy and at the top.

In each session the timer ran with the sign-off command's settings: propagated clocks, on-chip variation with the constraints' derates (which reach the chip tree's cells and nets too), clock reconvergence pessimism removal, recovery and removal and gated clock checks, each gate input timed on its own (the timer's own way), and the constraints' 10 ps of hold and 30 ps of setup uncertainty. Every register and macro clock pin of every copy had a clock in both modes, no port that is not a clock or held by case analysis was left without a timed path, and ``check_setup`` was clean. In ``shift``, ``scan_en`` holds every clock gate open; the kit's Liberty conditions the gate's ``CLK`` to ``GCLK`` arc on ``(ENA) + (!ENA * SE)``, which the timer does not pass with ``SE`` held at 1, so the script reads a run-time copy of each Liberty file that holds a clock gate with that condition dropped (40 arcs in each ``SEQ`` file), and the registers behind the gates are clocked through them as in ``func``.

The block alone, under its own constraints, matched the sign-off command at every corner and mode:

::

    corner mode       setup  sign-off      hold  sign-off
    SS     func       18.24     18.24     18.02     18.02
    SS     shift     535.60    535.60     15.29     15.29
    TT     func      127.24    127.24     10.39     10.39
    TT     shift     632.12    632.12     10.39     10.39
    FF     func      184.20    184.20      4.75      4.75
    FF     shift     686.23    686.23      4.75      4.75

A first trial timed in OpenSTA 3.1 (``sta``), which is quicker to load, gave 18.95 ps of setup at SS in ``func`` against the sign-off command's 18.24, since its arrivals differ slightly and the constraints' mean-arrival helper chose another reference pin; the script uses the sign-off timer for that reason.

The flat tables
---------------

Paths inside a copy are those launched at a register or macro clock pin of the copy and captured at a register or macro pin or a clock gate's enable of the same copy. All four copies gave the same figures to 0.01 ps in every session, so each row stands for all four. Slack in ps; "loss" is the block alone less the flat top.

.. list-table:: Inner paths (each copy), flat against the block alone
   :header-rows: 1

   * - Corner, mode
     - Inner setup, alone and flat
     - Inner hold, alone and flat
     - Hold loss, signed-off slew / 80 ps
     - Inner endpoints, alone and each copy
   * - SS ``func``
     - 47.47, 47.47 / 47.47
     - 18.02, 18.02 / 18.02
     - 0.00 / 0.00
     - 34,560, 34,560
   * - SS ``shift``
     - 9,214.47, same
     - 18.02, 18.02 / 18.02
     - 0.00 / 0.00
     - 34,560, 34,560
   * - TT ``func``
     - 179.69, same
     - 10.39, 10.39 / 10.39
     - 0.00 / 0.00
     - 34,560, 34,560
   * - TT ``shift``
     - 9,346.69, same
     - 10.39, 10.39 / 10.39
     - 0.00 / 0.00
     - 34,560, 34,560
   * - FF ``func``
     - 245.49, same
     - 4.75, 4.75 / 4.75
     - 0.00 / 0.00
     - 34,560, 34,560
   * - FF ``shift``
     - 9,412.49, same
     - 4.75, 4.75 / 4.75
     - 0.00 / 0.00
     - 34,560, 34,560

.. list-table:: Port paths (each copy), flat against the block alone
   :header-rows: 1

   * - Corner, mode
     - Port setup: alone; flat at signed-off slew / 80 ps
     - Port hold: alone; flat at signed-off slew / 80 ps
     - Worst hold port (FF)
   * - SS ``func``
     - 18.24; 7.71 / 3.66
     - 49.31; 39.51 / 34.92
     -
   * - SS ``shift``
     - 609.45; 609.45 / 609.45
     - 15.29; 5.49 / 0.90
     -
   * - TT ``func``
     - 127.24; 120.02 / 115.90
     - 24.37; 17.44 / 13.32
     -
   * - TT ``shift``
     - 683.45; 683.45 / 683.45
     - 10.64; 3.67 / -0.80
     -
   * - FF ``func``
     - 184.20; 178.84 / 174.84
     - 10.99; 5.63 / 1.63
     - ``pcs_tx_ready``
   * - FF ``shift``
     - 725.19; 725.19 / 725.19
     - 5.99; 0.73 / -3.50
     - ``scan_in[0]``

The flat loss of inner hold is 0.00 ps at every corner, mode and clock-port slew. The block alone's inner hold is the sign-off figure (4.75 ps at FF in both modes), so release 1.4 already meets both hold targets of release 1.5: 4.75 ps inside every copy of the flat top, the block's own figure (4.751 ps, +4.8 at one decimal), and 4.75 ps in the block alone, that figure plus a largest loss of 0.00 ps.

The cause, from the paths
-------------------------

Every inner path of a copy reaches its launch and its capture register through the copy's clock port and the first buffer behind it (``clkbuf_0_clk`` for ``clk``), so the chip tree and the copy's own trunk are common to both clock paths. The derates widen the early and late arrivals over the chip tree as over the block's trunk, and the reconvergence credit at the last common pin takes all of it back. The slew at the clock port changes the delay of that first buffer alone, which is common too. The 20 worst inner hold paths at FF, in ``func`` at the signed-off slew, from the script of commit 72dc3c9 (each path of the block once; every copy gives the same):

::

     # copy   clock     slack   alone   launch    alone  capture    alone   slew  alone dr lau dr dat dr cap  alone   crpr  alone   unc  path
     0 port0  clk        4.75    4.75   237.95   192.73   277.70   227.13  10.61  10.61 -12.52  -4.37 -13.22 -25.33  21.45  16.11  10.0  u_script_sequen
     1 port0  clk        4.87    4.87   238.08   192.85   277.70   227.13  10.61  10.61 -12.53  -4.37 -13.22 -25.34  21.45  16.11  10.0  u_script_sequen
     2 port0  clk        5.09    5.09   239.71   194.48   278.46   227.90  10.61  10.61 -12.62  -2.08 -13.26 -23.17  21.86  16.52  10.0  u_replay_contro
     3 port0  clk        5.15    5.15   239.44   194.22   273.99   223.43  10.61  10.61 -12.60  -2.04 -13.05 -22.90  18.74  13.40  10.0  u_replay_contro
     4 port0  clk        5.37    5.37   247.83   202.60   284.62   234.06  10.61  10.61 -13.04  -1.40 -13.55 -23.21  28.94  23.60  10.0  u_replay_contro
     5 port0  clk        5.65    5.65   243.93   198.70   280.51   229.95  10.61  10.61 -12.84  -2.13 -13.36 -23.54  19.11  13.78  10.0  u_receive_check
     6 port0  clk        5.80    5.80   239.48   194.26   276.69   226.12  10.61  10.61 -12.60  -2.25 -13.18 -23.24  14.65   9.31  10.0  u_replay_contro
     7 port0  clk        5.83    5.83   244.49   199.26   282.85   232.28  10.61  10.61 -12.87  -2.35 -13.47 -23.90  14.65   9.31  10.0  u_replay_contro
     8 port0  clk        5.92    5.92   240.37   195.14   271.86   221.30  10.61  10.61 -12.65  -1.89 -12.95 -22.70  18.05  12.72  10.0  u_replay_contro
     9 port0  clk        5.97    5.97   239.06   193.83   277.70   227.13  10.61  10.61 -12.58  -4.38 -13.22 -25.39  21.45  16.11  10.0  u_script_sequen
    10 port0  clk        5.98    5.98   239.58   194.36   272.91   222.35  10.61  10.61 -12.61  -2.21 -13.00 -23.03  14.65   9.31  10.0  u_replay_contro
    11 port0  clk        6.03    6.03   250.16   204.94   280.46   229.89  10.61  10.61 -13.17  -1.91 -13.35 -23.65  14.65   9.31  10.0  u_csr.script_da
    12 port0  clk        6.04    6.04   242.53   197.31   281.36   230.80  10.61  10.61 -12.76  -2.02 -13.40 -23.39  23.32  17.98  10.0  u_capture_port.
    13 port0  clk        6.05    6.05   239.80   194.57   271.46   220.89  10.61  10.61 -12.62  -4.37 -12.93 -25.13  14.65   9.31  10.0  u_replay_contro
    14 port0  clk        6.08    6.08   241.21   195.99   276.33   225.77  10.61  10.61 -12.70  -4.38 -13.16 -25.44  18.05  12.72  10.0  u_replay_contro
    15 port0  clk        6.08    6.08   240.88   195.65   285.44   234.88  10.61  10.61 -12.68  -2.41 -13.59 -23.89  21.80  16.46  10.0  u_csr.calendar_
    16 port0  clk        6.25    6.25   239.95   194.73   275.94   225.38  10.61  10.61 -12.63  -2.14 -13.14 -23.12  18.74  13.40  10.0  u_replay_contro
    17 port0  clk        6.25    6.25   246.10   200.87   280.70   230.13  10.61  10.61 -12.95  -2.07 -13.37 -23.60  19.11  13.78  10.0  u_capture_port.
    18 port0  clk        6.29    6.29   243.57   198.35   278.49   227.92  10.61  10.61 -12.82  -2.07 -13.26 -23.36  19.11  13.78  10.0  u_capture_port.
    19 port0  clk        6.29    6.29   242.45   197.23   276.33   225.77  10.61  10.61 -12.76  -4.32 -13.16 -25.45  18.05  12.72  10.0  u_replay_contro

On the worst path the launch clock arrives 45.2 ps later flat (early, the chip tree at FF) and the capture clock 50.6 ps later (late). The derates take 30.1 ps from the slack flat against 25.3 ps alone, and the reconvergence credit is 21.45 ps against 16.11 ps, so the slack stays 4.75 ps. At 80 ps the launch clock arrives 84.4 ps later, the derates take 34.2 ps and the credit is 25.45 ps, and the slack is again 4.75 ps. The 80 ps list has the same 20 paths in the same order, with the same slacks.

Where the loss is, and what differs from the sign-off command's notes
---------------------------------------------------------------------

The notes on closing (asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat timing than alone. Here the inner paths lose nothing, and that loss shows on two other readings:

- The port paths. Their budgets count from the reference pin's clock arrival, early on hold for the launch outside and late at the capture register, with no reconvergence credit between the two, so each port path takes the derates' spread over the chip tree as well. Port hold falls by 5.4 ps at FF (``func``, signed-off slew), 6.9 ps at TT and 9.8 ps at SS, and by 9.4 to 14.4 ps at 80 ps; port setup in ``func`` falls by 5.4 to 10.5 ps at the signed-off slew and 9.4 to 14.6 ps at 80 ps, and in ``shift`` the worst port setup does not change (609.45, 683.45 and 725.19 ps at SS, TT and FF; its port was not read out in this run). In ``shift`` the worst port hold, ``scan_in[0]`` at FF, reaches 0.73 ps at the signed-off slew and -3.50 ps at 80 ps, and TT gives -0.80 ps at 80 ps.
- A timer without the reconvergence credit. The same top at FF in ``func`` with the credit off (the script's planted fault ``no_crpr``, a diagnostic run that fails, as it must, on the missing credit) gave the block alone -21.78 ps and the flat top -27.11 ps at the signed-off slew and -31.11 ps at 80 ps: 5.34 and 9.33 ps of flat loss, the derates' spread over the chip tree.

Either reading gives the 4 to 6 ps of the notes at a tree of about 45 ps at FF. Inner paths timed with the credit, as the sign-off timer times them, do not.

The timing models in the same top
---------------------------------

In ``func`` at each corner, the same top with the hand-off timing model (``rtx_port_SS.lib``, ``_TT``, ``_FF``, linked through ``rtx_port.lef``) in place of each copy's netlist, the same tree and leaf loads, and each copy's reference pins replaced by virtual clocks that arrive when that copy's reference pins arrive flat, late on setup and early on hold, as the block's own model check does. Every port that the block's model check compares (all but ``rst_n``, ``reg_rst_n`` and ``scan_in``, and ``scan_en`` and ``scan_mode``, which case analysis holds and which have no path flat) was compared, copy by copy, with the flat top: 7,248 checks at each corner and slew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew at the model's clock pin, signed-off / 80 ps (ps)
     - Worst difference, signed-off slew
     - Worst difference, 80 ps
     - Over 2 ps
   * - SS
     - 21.5 / 80.1
     - setup -1.10, hold +1.22 (``reg_req``)
     - setup -1.05, hold +1.19 (``reg_req``)
     - 0
   * - TT
     - 14.1 / 80.2
     - setup -1.38, hold +1.16 (``reg_req``)
     - setup -1.28, hold +1.08 (``reg_req``)
     - 0
   * - FF
     - 10.3 / 80.4
     - setup -1.25, hold +1.41 (``reg_req``)
     - setup -1.12, hold +1.28 (``reg_req``)
     - 0

No difference is above 2 ps, and the differences do not grow with the clock-port slew: the models hold at the chip level from the signed-off slew to 80 ps. The worst port is ``reg_req`` at every corner and slew, 1.0 to 1.4 ps off; the block's own model check, which times the block alone with ideal drivers, gives that port 0.0 ps (run 37, ``liberty_FF.rpt``).
