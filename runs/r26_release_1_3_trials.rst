Run 26: release 1.3 layout trials
=================================

Development checkout (branch of release 1.3), each layout from an empty ``build/pnr`` by the full flow, with four threads. Release 1.3 clocks each macro through a gate of its own (Specification, Macro clock gates) and lays the spares in the flow. The trials decided the macro gate's cell and place, the setup repair after the tree, the place of the spares, the slew margin of the global-route repair, and which idle registers get a gate.

Macro leaves behind their gates
-------------------------------

The review of the plan found that an ``ICGx1`` would put about 385 ps of slew on a macro clock pin at SS (Design review, finding 33). The tree stage gives each macro's gate the ``ICGx8DC`` cell and places it just outside the macro's pin edge, and hangs it with a ``BUFx8`` leaf on the tree net that brings the macro pin nearest the registers' mean. The first tree:

::

    cts: 11 macro clock gates sized up, placed at their macros and taken off their clock nets
    cts: ...g_bank\[0\].g_slot\[0\].u_buffer_data.u_macro clocked at 346.8 ps at SS, the registers' mean is 343.5 ps
    cts: ...g_bank\[0\].u_buffer_flags.u_macro clocked at 358.1 ps at SS, the registers' mean is 344.6 ps
    cts: u_script_ram.u_macro clocked at 345.0 ps at SS, the registers' mean is 344.8 ps

Every macro stood 0.2 to 13.5 ps after the registers' mean. On that placement the gates' outputs had 53.5 ps of slew, and their enables 190.6 to 560.6 ps of setup slack at SS and 110.5 ps or more of hold slack at FF, far from the 70 ps that the gate's delay takes from the enable's budget (finding 34).

Setup repair after the tree
---------------------------

The same tree left one end 1.9 ps short (``u_replay_controller.walk_index[5]``), and the setup repair rebuilt 368 cones and resized 3,926 cells for it:

::

    [INFO RSZ-0059] Removed 281 buffers.
    [INFO RSZ-0040] Inserted 776 buffers.
    [INFO RSZ-9903] Rebuilt 368 cones of logic; ...
    cts: cells 55090: logic 33043, ...

With the router's option that changes only the cells of failing paths (``SETUP_REPAIR_OPTIONS``, tools), the stage ended at +28.4 ps with 54,470 cells (logic 32,378). Without that, the placed count would have reached the goal's ceiling once the spares were in.

Spares
------

Laid ahead of the repairs of the placement stage, the spares changed the repairs' choices, though no timed path reaches them: 53,384 placed cells (424 fewer others) and 28.7 ps of slack, against 53,808 and 50.1 ps with the spares laid after the repairs and 53,295 and 50.1 ps without spares. They are laid after the repairs. At placement every cell was at most 28.3 um from a spare of each kind (``BUFx6f``), and the revision ties stood 0.22 um apart. In that trial the placement's repair put an inverter pair on ``scan_in[0]``, and the restitch after the tree stopped, because the search for a chain's head followed buffers alone. It now follows inverters and stops where the first SI pin is reached inverted.

Sign-off checks of the first layouts
------------------------------------

Layout A had no spares, layout B the spares and a global-route repair with 10% of the slew limit in hand. The sign-off command ran the checks named below on each (``--only``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Placed cells
     - 55,837
     - 56,334
   * - electrical
     - fail: ``load_slew41759/A`` 161.1 ps at SS
     - pass, worst data slew 149.4 ps at SS
   * - Setup at SS, hold at FF
     - pass (slack check)
     - +51.4 ps, +2.9 ps
   * - Macro power (Liberty part)
     - 72.93 mW (12.93)
     - 72.93 mW (12.93)
   * - Standard-cell power
     - 26.96 mW
     - 27.28 mW
   * - IR drop, clock skew, clock-path slew
     - not run
     - 1.22%, 36.3 ps, 42.2 ps

On A the global-route repair had taken every net to the 160 ps limit on the global-route wires, and one ended at 161.1 ps on the extracted layout. With ``repair_design -slew_margin 10`` in the global-route stage, B kept every data pin at or under 149.4 ps at SS, the target of release 1.3 for the worst data slews (release 1.2.1 had 158.2 ps on the ``QN`` nets of ``csr``'s ``select`` registers). The macros' power is that of the Specification's derivation: 1.28 mW for each macro of bank 0, 1.27 mW for bank 1 and 0.22 mW for the script RAM (``power/instances.tsv``), 12.93 mW in all against 12.9 mW predicted from the access rates.

Idle registers
--------------

The power census of B (``make power-census``) listed 45 ungated registers of 8 bits or more that hold their value in at least 90% of the cycles, 592 bits with 0.784 mW of clock-pin power. The 16 gates and 5 moved registers of the Specification (Clock tree) followed; the bench passed 15 of 15, coverage is 1,421 of 1,424 lines (99.79%) and 495 of 499 branches (99.20%) against 1,405 of 1,408 and 506 of 510 (99.22%) in release 1.2.1, the same three lines and four branches uncovered and 11 covered load branches fewer, and the mutants stayed at 29 of 30 and 19 of 20. Synthesis gave 49,679 cells with 391 clock gates.

Layout C took those gates. Its tree reached the registers of ``clk`` about 100 ps later than before at the tree stage (mean 448 ps against 345 ps at SS), and within the 40 um that the macro leaves searched for a feed, bank 0's slot 2 found only two tree nets, one 56.7 ps early and one 45.6 ps late; that macro was clocked 65 ps after the mean. With a reach of 80 um every macro came within 1 to 8 ps of the mean on the same placement, and the reach is now 80 um. On layout C the sign-off checks passed (setup +24.8 ps, hold +4.6 ps, standard cells 26.30 mW, macros 72.93 mW), but the layout with the 80 um reach failed the project's clock-tree check:

::

    | func  | SS | clk     |     16839 |     11 |   394.9 |   414.6 |   447.1 |   52.2 |  111.3 |      8.0 |
    FAIL: func SS: clk skew 52.2 ps over 50.0 ps

Layout B, without the register gates, had 36.3 ps (sign-off figure). The tree builder balances gated branches against free ones coarsely, so the gates cost 16 ps of skew for 0.98 mW. The register gates were taken out of release 1.3 (3a68060), and the Specification (Clock tree) gives that as the reason for each register.

Two more layouts of the gated RTL gave the tree builder ``-max_skew`` 20 and 15 ps in place of 30. Both built the same tree (``CTS-0911``: 54 ps are kept back for what legalizing and routing may add, which takes up the limit of 20 ps, or 15) and both failed the clock-tree check at 52.2 ps again, so a tighter bound does not reach the gated branches. Balancing them needs the leaves behind the new gates moved by hand, which release 1.3 does not do.

Run 27 was the release run first started at 9ad9253 and again at 8f94da1; both were stopped within their first steps, when these trials showed the late macro and then the skew.
