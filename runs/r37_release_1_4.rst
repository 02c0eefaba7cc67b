Run 37: release 1.4 signed off, with the capture run's eighth-beat trials aimed
===============================================================================

Commit 6f2c1ea, cloned into an empty folder beside the checkout, in one pass: ``.ci/run`` with an empty ``HOME``, ``make signoff``, ``make handoff`` and ``make release``, then the reports (``make census``, ``make power-census``, ``make replay-power``, ``make macro-pins``, ``make clock-arrivals``, ``make cell-classes``). The flow ran with its default threads, four up to placement and eight after. Against c3df2b4 (run 36) the commit changes the tests file of the bench, empties ``tb/pending``, drops ``make bench-phase`` with ``flow/bench_variant.py`` and the sign-off configuration's ``design_description`` variable, and changes documents. RTL, constraints and flow are those of run 36.

::

    ci: 6 passed, 0 failed                                                          (480 s)
    SIGNOFF PASS rtx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 0 of 14 steps failed                                                   (1,949 s)
    make handoff: every view up to date                                             (2 s)
    SIGNOFF PASS rtx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: 0 of 14 steps failed                                                   (1,397 s)

Both commands give SIGNOFF PASS with no own step failed, so release 1.4 is signed off at 6f2c1ea. Under the release bars the record check passed 19 of 19 figures against the run table that ``make signoff`` recorded, and the goals check 9 of 9.

The final DEF's sha256 is 8be6c7bbbb25e81618d4b762f6cfde8e4d176c90216cd9f2a81403359392dcc9, that of run 36, as expected with RTL, constraints and flow unchanged. ``make signoff`` recorded the same 17 figures in ``runs/signoff.csv`` as run 36, so the file is unchanged, and every sign-off figure of release 1.4 is run 36's (run 36 record, Release 1.4 beside release 1.3). The hand-off views are written from this database, and their checks passed at 833 ps under both commands. ``.ci/run`` took 480 s against 371 s in run 36, because a sweep of short capture runs shared the machine during it.

The bench
---------

The sign-off bench passed 15 of 15 items, 11 of 11 runs on the RTL at 0.833 ns (297.9 and 298.0 Gb/s, replay 10 cycles), and the gate-level check 22 of 22, every run on the synthesized and the final netlist from each of its four initial states. The capture run at seed 1, which failed in runs 35 and 36, gave on the RTL:

::

    eighth capture beat with offset -1 requested, admitted at -2
    ...
    eighth capture beat aimed at -1 with a slip of 0 predicted, offset -1 requested, admitted at -2
    eighth capture beat aimed at -1 with a slip of 0 predicted, offset -1 requested, admitted at -1
    eighth capture beat admitted at -5 -4 -3 -2 -1 0 1 2 3 cycles from the sampled cycle
    eighth capture beat: 2 aimed trials after the nine, of at most 8
    BENCH PASS

and the same two lines of offsets and aimed trials in each of its 8 gate-level runs.

From the sign-off command's log of ``make signoff``:

::

    PASS  coverage     3 of 3 items passed, 301 s
    PASS  bench        15 of 15 items passed, 326 s
    PASS  gatesim      22 of 22 items passed, 1051 s
    PASS  mutants      2 of 2 items passed, 1168 s
            note: survivor 14 (all): rtl/clock_gate.sv:8: u_replay_controller.u_retransmit_buffer.g_bank[0].g_slot[0].
            u_buffer_data.u_clock_gate.clk inverted at pin CLK of u_replay_controller.g_table[207].u_entry_gate.u_cell
            note: survivor 107 (control): rtl/script_sequencer.sv:77: 'opcode != OP_JUMP' stuck at 0, in the logic of
            u_script_sequencer.is_end
    PASS  goals        9 of 9 items passed, 0 s

Coverage passed 3 of 3 items: 1,421 of 1,424 lines (99.79%) and 496 of 500 branches (99.20%), the same three lines and four branches uncovered as in release 1.3. The mutants passed 2 of 2 items: 29 of 30 (96.7%) and 19 of 20 in control logic (95.0%), the two survivors of release 1.3 (Test plan, Mutants). Both equal release 1.3's figures.

The fix
-------

The nine trials request offsets -5 to 3 of the eighth beat from the sampled cycle, and each places the burst from the rise of ``reg_req`` with a fixed lead, so the offset seen is the one requested plus a slip that follows the phase of ``reg_clk`` against ``clk``. The change to the tests file (commit 673ca7e) runs up to ``EIGHTH_BEAT_EXTRA_TRIALS`` (8) more trials while -1 or 0 is missing, each aimed at the missing offset with a predicted slip: the slip that most often followed the last trial's slip so far, or the last slip itself where none did or two tie. Every check and message stays, the nine trials are those of release 1.3, the check that -1 and 0 were both reached comes after the aimed trials, and ``design.json`` keeps the capture run at seed 1.

A first form aimed from the last trial's slip alone. Short capture runs of it on the release 1.4 RTL passed at 0.8, 0.833, 0.9 and 1.0 ns with seeds 1 to 11, but needed up to 6 aimed trials (0.8 ns, seed 3), because there the slip alternated from one trial to the next, and each aimed trial took the slip of the trial before it and so aimed the wrong way in turn. The prediction from the slips measured so far needs at most 2 trials on the same 44 points, and was committed.

The diff of ``tb/`` against release 1.3 (``git diff 80aece9 6f2c1ea -- tb/``), the reference model's ``REVISION`` line and this change, in full:

.. code-block:: diff

   diff --git a/tb/rtx_port_model.sv b/tb/rtx_port_model.sv
   index 0869671..374b5d6 100644
   --- a/tb/rtx_port_model.sv
   +++ b/tb/rtx_port_model.sv
   @@ -16,7 +16,7 @@ package rtx_port_model_pkg;
      localparam int ARRIVAL_SEES_TX = 8;
      localparam logic [23:0] CRC24_POLY = 24'h328B63;
      localparam logic [31:0] ID_VALUE = 32'h494C4B52;
   -  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd3, 12'd0, 4'd0};
   +  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd4, 12'd0, 4'd0};
    
      // register addresses
      localparam logic [11:0] REG_ID = 12'h000;
   diff --git a/tb/rtx_port_tests.svh b/tb/rtx_port_tests.svh
   index a8253a5..dbdc760 100644
   --- a/tb/rtx_port_tests.svh
   +++ b/tb/rtx_port_tests.svh
   @@ -1749,6 +1749,48 @@
          fail("bench: STATUS read around the eighth beat not placed");
      endtask
    
   +  // One trial: seven beats held, then the eighth placed for the requested offset from the sampled cycle.
   +  task automatic eighth_beat_trial(int requested, output int seen_offset);
   +    cap_mode = CAP_LOW;
   +    wait_cycles(4);
   +    send_capture_beats(7);
   +    wait_cycles(30);
   +    read_with_eighth_beat(requested, seen_offset);
   +    drain_capture();
   +  endtask
   +
   +  // Trials after the nine requested offsets, while -1 or 0 has not been seen. After this many, the check
   +  // that -1 and 0 were reached fails as it did before.
   +  localparam int EIGHTH_BEAT_EXTRA_TRIALS = 8;
   +
   +  // The slip of a trial is the offset seen less the offset requested. It follows the phase of reg_clk
   +  // against clk, which moves by about the same step from one trial to the next: at some periods the slip
   +  // holds for many trials, at others it alternates. The next slip is predicted from the slips measured so
   +  // far: the one that most often followed the last slip, and the last slip itself where none has yet or
   +  // where it ties.
   +  localparam int SLIP_SPAN = 4;
   +
   +  function automatic int slip_index(int slip);
   +    return slip < -SLIP_SPAN ? 0 : slip > SLIP_SPAN ? 2 * SLIP_SPAN : slip + SLIP_SPAN;
   +  endfunction
   +
   +  function automatic int predicted_slip(int slips[$]);
   +    int follows [2 * SLIP_SPAN + 1];
   +    int last;
   +    int best;
   +    last = slips[slips.size() - 1];
   +    foreach (follows[i])
   +      follows[i] = 0;
   +    for (int i = 1; i < slips.size(); i++)
   +      if (slips[i - 1] == last)
   +        follows[slip_index(slips[i])]++;
   +    best = last;
   +    for (int s = -SLIP_SPAN; s <= SLIP_SPAN; s++)
   +      if (follows[slip_index(s)] > follows[slip_index(best)])
   +        best = s;
   +    return best;
   +  endfunction
   +
      task automatic drain_capture();
        cap_mode = CAP_HIGH;
        wait_cycles(40);
   @@ -1762,6 +1804,11 @@
        int ones;
        int zeros;
        int seen_offset;
   +    int slip;
   +    int slips[$];
   +    int target;
   +    int requested;
   +    int extra_trials;
        bit offsets [int];
        string seen_list;
        int pulse;
   @@ -1861,14 +1908,24 @@
        check_counters("capture admission latency");
    
        test_step = "capture_full eighth beat around the sampled cycle";
   +    slips.delete();
        for (int offset = -5; offset <= 3; offset++) begin
   -      cap_mode = CAP_LOW;
   -      wait_cycles(4);
   -      send_capture_beats(7);
   -      wait_cycles(30);
   -      read_with_eighth_beat(offset, seen_offset);
   +      eighth_beat_trial(offset, seen_offset);
   +      offsets[seen_offset] = 1;
   +      slips.push_back(seen_offset - offset);
   +      $display("eighth capture beat with offset %0d requested, admitted at %0d", offset, seen_offset);
   +    end
   +    extra_trials = 0;
   +    while (!(offsets.exists(-1) && offsets.exists(0)) && extra_trials < EIGHTH_BEAT_EXTRA_TRIALS) begin
   +      target = offsets.exists(-1) ? 0 : -1;
   +      slip = predicted_slip(slips);
   +      requested = target - slip;
   +      eighth_beat_trial(requested, seen_offset);
          offsets[seen_offset] = 1;
   -      drain_capture();
   +      slips.push_back(seen_offset - requested);
   +      extra_trials++;
   +      $display("eighth capture beat aimed at %0d with a slip of %0d predicted, offset %0d requested, admitted at %0d",
   +               target, slip, requested, seen_offset);
        end
        check(offsets.exists(-1) && offsets.exists(0),
              "bench: the eighth beat was never admitted in the cycle before the sampled cycle or in it");
   @@ -1877,6 +1934,8 @@
          if (offsets.exists(offset))
            seen_list = {seen_list, $sformatf(" %0d", offset)};
        $display("eighth capture beat admitted at%s cycles from the sampled cycle", seen_list);
   +    $display("eighth capture beat: %0d aimed trials after the nine, of at most %0d", extra_trials,
   +             EIGHTH_BEAT_EXTRA_TRIALS);
        send_capture_beats(2);
        wait_cycles(40);
        check_counters("capture_full eighth beat");

The capture run over periods and seeds
--------------------------------------

``make capture-runs`` (``checks/capture_runs.py``, commit 1859237, in the checkout after the release run's clone was made; it changes no file that the release run reads) ran ``+test=capture`` on the RTL, 28 runs, each against its expectation:

::

    capture runs of +test=capture on the RTL; reference 80aece9
    aimed       0.8    1  BENCH PASS    0 failed  aimed 1 of 8   offsets -6 -5 -3 -1 0 1 3             as expected
    aimed       0.8    2  BENCH PASS    0 failed  aimed 1 of 8   offsets -6 -5 -4 -3 -1 0 1 3          as expected
    aimed       0.8    3  BENCH PASS    0 failed  aimed 1 of 8   offsets -6 -5 -4 -3 -2 -1 0 1 3       as expected
    aimed       0.8    4  BENCH PASS    0 failed  aimed 0 of 8   offsets -6 -5 -4 -3 -2 -1 0 1 3       as expected
    aimed       0.8    5  BENCH PASS    0 failed  aimed 0 of 8   offsets -6 -5 -4 -3 -2 -1 0 1 3       as expected
    aimed     0.833    1  BENCH PASS    0 failed  aimed 2 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed     0.833    2  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed     0.833    3  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed     0.833    4  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -2 -1 0 1 2 3           as expected
    aimed     0.833    5  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed       0.9    1  BENCH PASS    0 failed  aimed 1 of 8   offsets -5 -4 -3 -2 -1 0 1 2          as expected
    aimed       0.9    2  BENCH PASS    0 failed  aimed 0 of 8   offsets -6 -5 -4 -2 -1 0 1 2          as expected
    aimed       0.9    3  BENCH PASS    0 failed  aimed 0 of 8   offsets -6 -5 -4 -2 -1 0 1 2          as expected
    aimed       0.9    4  BENCH PASS    0 failed  aimed 1 of 8   offsets -5 -4 -3 -2 -1 0 1 2          as expected
    aimed       0.9    5  BENCH PASS    0 failed  aimed 1 of 8   offsets -5 -4 -3 -2 -1 0 1 2          as expected
    aimed       1.0    1  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed       1.0    2  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -3 -2 -1 0 1 2 3           as expected
    aimed       1.0    3  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed       1.0    4  BENCH PASS    0 failed  aimed 1 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    aimed       1.0    5  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    unaimed   0.833    1  BENCH FAIL    1 failed  aimed 0 of 0   offsets -5 -4 -3 -2 0 1 2 3           as expected
                          first failure: capture_full eighth beat around the sampled cycle: bench: the eighth beat was
                          never admitted in the cycle before the sampled cycle or in it
    fault     0.833    1  BENCH FAIL   11 failed  aimed 2 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
                          first failure: capture_full ready in the sampled cycle: STATUS capture_full 1 in a read that
                          samples cycle 20579 (capture_full ready in the sampled cycle), the path was not full then
                          failures in the eighth-beat trials: 2
    fault       1.0    1  BENCH FAIL   10 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
                          first failure: capture_full ready in the sampled cycle: STATUS capture_full 1 in a read that
                          samples cycle 19250 (capture_full ready in the sampled cycle), the path was not full then
                          failures in the eighth-beat trials: 2
    reference   1.0    1  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    reference   1.0    2  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -3 -2 -1 0 1 2 3           as expected
    reference   1.0    3  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    reference   1.0    4  BENCH PASS    0 failed  aimed 1 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    reference   1.0    5  BENCH PASS    0 failed  aimed 0 of 8   offsets -5 -4 -3 -2 -1 0 1 2 3        as expected
    capture runs: 28 of 28 runs as expected, 8 s

- aimed: the release 1.4 RTL and bench, which must pass and reach -1 and 0 at every period and seed.
- unaimed: the bench with ``EIGHTH_BEAT_EXTRA_TRIALS`` at 0. It fails the one check of the bench's own at cycle 25934, as the locked bench did in run 35, with the same offsets.
- fault: a scratch copy of ``rtl/csr.sv`` in which ``capture_full`` is registered once more before it enters ``STATUS``, so that a read gives the path as it stood one cycle before the sampled cycle. Every failed check is a ``STATUS capture_full`` check, none is one of the bench's own, and two of them are in the eighth-beat trials, where offset -1 reads 0. At 0.833 ns with seed 1 the trial that reached -1 was an aimed one.
- reference: ``rtl/``, ``tb/`` and ``design.json`` of release 1.3 (80aece9, read with git) with the new tests file, at 1.0 ns. At seed 4 one aimed trial was needed, so release 1.3's own tests file would have missed -1 or 0 there; sign-off ran seed 1.

The sweep
---------

The same target with ``CAPTURE_PERIODS=$(seq -s, 0.75 0.01 1.20) CAPTURE_SEEDS=$(seq -s, 1 11)`` gave 493 of 520 runs as expected. All 506 aimed runs reached -1 and 0, with 0 aimed trials in 328, 1 in 138, 2 in 32, 3 in 6 and 4 in 2; the unaimed, fault and reference runs met their expectation. The 27 misses are aimed runs that failed two other checks of the bench's own, with no ``STATUS`` check failed in any of them:

- ``bench: random cap_ready gave N full and M other STATUS reads`` (fewer than 4 of either in the 40 random trials), 24 runs: 0.78 ns seeds 3, 4, 6, 9, 11; 0.81 ns seeds 2, 8; 0.83 ns seed 7; 0.88 ns seed 6; 0.93 ns seed 3; 0.98 ns seeds 3, 4; 0.99 ns seed 11; 1.03 ns seeds 2, 5; 1.05 ns seeds 6, 7; 1.08 ns seeds 6, 11; 1.11 ns seed 1; 1.12 ns seed 1; 1.13 ns seeds 7, 8; 1.18 ns seed 1.
- ``bench: read sampled cycle X, the pulse was placed against X-1`` in ``capture_full ready in the sampled cycle``, 3 runs: 0.87 ns seeds 6 and 8, 1.07 ns seed 6.

The release 1.3 tests file, run on the release 1.4 RTL at the same 506 points by short runs outside the make targets (the same file list and simulator), failed the eighth-beat check in 178 of them, the random ``cap_ready`` check in 22 and the pulse placement check in 3. Neither of the two other checks misses at a period and seed that sign-off runs, and the tests file was open for the eighth-beat change alone, so both stay as they are (Design review, finding 52).

After the records, ``.ci/run`` ran again in a fresh clone of commit 03b0019 with an empty ``HOME``, since ``make ci`` now holds the capture runs' self-test: ``ci: 6 passed, 0 failed`` (462 s), the self-test judging 11 of 11 written cases as expected. ``make capture-runs`` in the same clone gave ``capture runs: 28 of 28 runs as expected``.

The reports
-----------

The reports ran on the build folder of the release run and give run 36's figures, as the layout is the same:

::

    macro pins: SS setup    201.0    251.8     273.8    332.4       48.5     135.4  worst of 11 macros
    macro pins: FF hold     14.6     16.7      25.8      4.8      175.6     108.8  worst of 11 macros
    clock arrivals: clk          16839    353.4    363.6    381.4    28.0  all
    clock arrivals: reg_clk         91    141.7    144.0    145.1     3.5  all
    cell classes: placed 56360, taps and macros besides

- ``make power-census``: 74.866 mW of macro power (+0.00% against the sign-off figure) and 32.496 mW in the 56,360 standard cells.
- ``make replay-power``: the power check passed 4 of 4 items on the replay run's activity, 80.919 mW for the block, 6.730 mW of Liberty power in the macros (66.73 mW with the declared powers) and 14.189 mW in the standard cells.
- ``make cell-classes``: logic 32,801, flip-flops 16,892, clock gates 390, slew and timing repair buffers 3,017, ``scan_en`` tree 272, hold buffers 1,054, clock tree buffers 1,345, port buffers 29, ties 39, revision ties 8, spares 513.
- ``make census`` wrote its buffer census (``build/pnr/reports/census.md``).

Not run here: flat chip-level timing, and a workload with replays under load.
