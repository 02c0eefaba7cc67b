Protocol models
===============

The replay protocol of the transmit side is model-checked before the replay
controller is written in RTL. Two Murphi models are kept in ``model/``. The
message model (``messages.m``) follows the words on the link between the
transmit side and the far end. The pipeline model (``pipeline.m``) follows the
replay controller, the beat FIFO and the retransmit buffer cycle by cycle. Both
are explored exhaustively at the smallest size at which requests collide, and
both check ownership of the transmit slot, the data and order that the far end
receives, and freedom from deadlock.

The rules that the models settle, and the bench tests that their
counterexamples became, are listed below. They are part of the specification.

Running the models
------------------

``make model`` runs both models from the project root, outside CI. It needs the
Debian package ``rumur`` (version 2025.02.02 was used). Each model is turned
into a C verifier with 4 threads, compiled with ``cc -O2 -mcx16`` and run in
``build/model/``, and its full output is left in ``build/model/NAME.log``. The
target fails when a verifier reports an error, an assertion, an invariant, a
cover that was never reached, or a liveness property that does not hold.

``make model-bad`` builds four variants of the models, each with one rule
broken, and fails unless every variant reports a counterexample.

The figures below were measured on the project machine with 4 threads. Search
is the multi-threaded exploration, and the rest of the time is the liveness
proof, which the verifier runs on one thread after the search.

========  ==========  ==========  ===========  ======  =====  =========
model     state size  states      rules fired  search  total  result
========  ==========  ==========  ===========  ======  =====  =========
messages  213 bits    11,038,640  46,335,024   33 s    102 s  no error
pipeline  100 bits    8,093,384   93,929,780   75 s    163 s  no error
========  ==========  ==========  ===========  ======  =====  =========

``make model`` took 4 min 29 s of wall time for both. The message model needs
about 0.7 GB of memory and the pipeline model about 0.4 GB.

Each model counts the collisions it reaches with covers, and a cover that is
never reached fails the run. The counts are transitions that reach the event.

=============================================  ==========  ==========
event                                          messages    pipeline
=============================================  ==========  ==========
request outside the window                     306,624     17,750,624
request with a CRC24 error                     2,167,872
request lost to the boundary beat              78,464      1,895,256
request lost to a write after its lookup                   1,522,240
boundary beat holds the next burst start       161,232
request during a replay                        480,960     1,982,400
request during a hold                          152,784     4,908,656
request while a resend waits                   71,520      1,329,480
replay held at a replayed burst boundary       541,248     369,800
abandoned hold leaves a suppressed start       690,048     865,632
FIFO one beat past almost-full                             4,502,232
=============================================  ==========  ==========

Message model
-------------

The transmit side of the model holds the sequence table, the window registers
(oldest burst and number of bursts held), the retransmit buffer and one beat of
the FIFO. The encoder fills that FIFO beat word by word. A word is a payload
word, a burst control word that starts a burst (and ends the open one), or an
idle control word (which may end the open burst). New bursts take the next
sequence number and are admitted only when their channel is XON and no request
is pending or being served. Each beat that leaves the FIFO is written to the
buffer and sent in the same step, so the window and table change exactly as
the specification describes. A pending request, a replay, a hold and the resend of a suppressed
start own the transmit slot in turn, as the replay controller does.

The far end checks every word it receives against its state. It accepts bursts
in sequence order, may find an error at any word of the burst it expects, and
then sends a retransmit request for that burst and discards other bursts until
it arrives. The link may corrupt the CRC24 of a request, and the calendar may
change either channel at any time.

======================  ==============================  ====================================
item                    design                          model
======================  ==============================  ====================================
sequence numbers        8 bits                          modulo 4
window                  up to 255 bursts                up to 3 bursts
retransmit buffer       512 beats                       4 beats
words a beat            4                               2
burst payload           any length                      1 word (even numbers), 2 words (odd)
beat FIFO               8 beats                         1 beat
channels                64                              2, chosen per burst
======================  ==============================  ====================================

At this size the window holds up to three bursts and the buffer wraps every
four beats, so a request can name the oldest burst while the boundary beat is about to overwrite it, a burst that
was just sent, a burst that is no longer held, and a number not yet sent. A
second request can arrive during a replay, during a hold and while a
suppressed start waits to be resent.

=========  ==================================================================
property   how it is checked
=========  ==================================================================
ownership  Only the mode that owns the slot has its registers defined. A
           replay starts only where no burst is open on the wire (asserted),
           and a hand-over that breaks a burst shows up at the far end.
data       The far end raises an error on a payload word outside a burst or
           out of place (wrong burst or position), an end outside a burst, a
           start inside an open burst and a burst that ends short. Every burst
           in the window has its first control word at the table's address.
order      A burst other than the expected one is an error unless the far end
           is waiting for a retransmission or a hold was just abandoned.
deadlock   From every reachable state the far end can still accept a burst
           (liveness), which allows the calendar to end an XOFF or the hold
           limit to fire.
=========  ==================================================================

The far end is restricted in three ways. It sends a request only for the burst
it expects and only while no request is on the link. It repeats a request
after the transmit side has finished with the last one, which stands for a
retry timer longer than a replay and its hold. It never waits while a whole
sequence space of newer bursts is issued (see the findings below). When the
transmit side rejects a request, the far end resynchronizes on the next burst
start, which stands for the link recovery outside this block.

The model leaves out cycle timing, the FIFO depth and the XOFF reaction time
of new bursts, CRC24 values and the finishing of control words (calendar bits,
pages and the CRC24 patch), counters (their events are covers in the model),
resets, lanes, striping and fault injection.

Pipeline model
--------------

One rule firing is one clock cycle. In each cycle the environment chooses
whether the PCS takes a transfer, which request (if any) sits in the request
register, and the kind of beat that the encoder makes next. The calendar
changes and the hold limit fires between cycles. The cycle contains the
sequence-table lookup with its window check (cycle 4 of the replay pipeline in
the specification), the access stage with its single buffer port (cycle 5),
the two flop stages that match the
read latency, the output select, the beat FIFO with its registered level and
the source stall. A request looked up in one cycle is used by the access stage
from the next, so the lookup sees the window before the write of its own
cycle. The only stalls are the output stall, the source stall and the hold,
and the sequence table has no bypass.

==================  ==============================  ====================================
item                design                          model
==================  ==============================  ====================================
sequence numbers    8 bits                          modulo 4
window              up to 255 bursts                up to 3 bursts
retransmit buffer   512 beats                       4 beats
beat FIFO           8 entries, almost-full at 3     4 entries, almost-full at 2 free
                    free
read latency        2 flop stages                   2 flop stages
channels            64                              2, channel is the number modulo 2
==================  ==============================  ====================================

A beat is the unit. Each beat that the encoder makes is idle, starts a burst,
continues one, ends one, or ends one and starts the next. The sequence table
holds the beat address of each burst's first beat. The replay walks the table
to find the next replayed burst's first beat, which is where it checks the
channel and where a pending request takes effect.

========================  ========================================================
property                  how it is checked
========================  ========================================================
ownership                 The buffer port writes or reads in a cycle, never both.
                          Only the mode that owns the slot has its registers.
new beats                 Every beat the encoder has made and the pins have not
                          taken is in exactly one place (encoder register, FIFO,
                          flop stages), so none is lost or duplicated.
replay reads              Every read address has been written since reset. A
                          replay starts only from a table entry that is still
                          held. No write reaches the first beat of a burst in
                          the window. The window never changes during a replay.
FIFO                      Never written while full, counting a write into a full
                          FIFO as an overflow even when it is read in the same
                          cycle. The level never exceeds depth minus almost-full
                          plus one, and reaches it.
deadlock                  From every reachable state a new beat can still pass
                          the access stage (liveness).
========================  ========================================================

The pipeline model had to be cut to finish in under five minutes. It leaves out
the following:

* The two registers of the ready latency. The environment chooses the
  transfer of each cycle directly, which covers every pattern of
  ``pcs_tx_ready``, since nothing but the output stall reads it.
* The finishing stage and the output register after the output select. They
  move with the same stall and add only latency.
* The receive stages ahead of the request register (cycles 0 to 2).
* Word offsets and the idle conversions inside a beat, which the message model
  covers.
* A channel per burst in the table. The channel is the sequence number modulo
  two, so consecutive bursts alternate.
* The wait of a suppressed start for XON after an abandoned hold. The resend
  takes the next access, and the message model covers the wait.
* Encoder bubbles. The encoder makes a beat in every cycle that it is not
  stalled, an idle beat when it has no burst.

Rules settled by the models
---------------------------

The specification had left these rules open. The models were written with
them and pass.

1. A burst counts as sent, and becomes the last burst of the window, when its
   first control word is written to the buffer, even where step 1 of the
   rewind suppresses that word on the wire.
2. The window is checked again where a request takes effect: at the boundary
   beat after counting that beat's own write, at a boundary where no burst is
   open, during a hold and at a replayed burst boundary. A request that fails
   this check is rejected and counted with the out-of-window requests, and the
   boundary beat is sent unchanged.
3. When one beat both reaches the first beat of the oldest burst and starts a
   new burst, the oldest burst is dropped first, then the new burst is added,
   and the 255-burst limit is applied to the result.
4. A request that passes the window check replaces a request still pending.
   The replaced request is not counted again.
5. A request that arrives during a hold takes effect at once, since a hold
   sits at a burst boundary.
6. A boundary inside a replay is the beat that holds the next replayed burst's
   first control word, found from the table. A request still pending when the
   replay has sent the last written beat takes effect at the next boundary of
   the new stream.
7. The channel of a replay's first burst is checked before its first beat is
   read. On XOFF the replay holds without sending any word of that beat.
8. After an abandoned hold, when the last written beat holds a burst start
   that the rewind suppressed, that beat is sent again from the start, with
   the words ahead of it idle and no end fields, and the FIFO then resumes.
   The burst is never dropped, because its remaining beats are at the head of
   the FIFO. The message model lets the resend wait for XON for at most one
   more hold-limit period, and the hold limit may fire at once. The
   specification takes that shortest path and sends the beat without an XON
   check, because the burst was admitted under XON when it started. The
   models leave out the XOFF reaction time of new bursts. The Interface
   document (New traffic) lets that time stand still while a rewind keeps the FIFO from
   being read, so the resend meets it however long the hold lasted, even
   where the burst's channel turned XOFF during the hold.
9. A request that arrives while that resend waits takes effect at once. Its
   replay runs through the last written beat, which carries the suppressed
   start.
10. The sequencer starts no new burst while a request is pending, a replay runs
    or holds, or a suppressed start waits to be resent.
11. The almost-full flag of the beat FIFO is computed from a registered copy of
    the level, one cycle late. The encoder makes one beat a cycle and writes
    it only when its stall is off.
12. The sequence table is read in the same cycle by the request check and by
    the replay walk. It is a register array, so the second read port costs
    only a multiplexer.
13. A request whose control word fails CRC24 has no effect on a pending
    request, a replay or a hold.

Findings
--------

Both models pass with the rules above. On the way they showed the following,
and each finding has become a bench test (listed after the broken variants).

**Sequence numbers alias after a lost request.** A request whose control word
failed CRC24 left the far end waiting while new bursts went on. After four
more bursts in the model the number that the far end waited for named a newer
burst, and the far end accepted it in place of the lost one. At full size this
takes 256 bursts. Neither side can tell the two bursts apart, so this is a
limit on the device, not on the transmit side. The far end must repeat a lost
request before 255 further bursts have been issued. The message model assumes
this, and the bench's far-end model must keep to it.

**An abandoned hold leaves a gap in the sequence.** When the hold limit
abandoned a replay after the far end had accepted the requested burst but not
the next, the far end next received the suppressed burst or a new one and saw
its sequence jump. This is the expected effect of the hold limit. The far end
must treat the jump as a sequence error and request the first missing burst,
which is replayed while it is still in the window and rejected after that.

**The lookup cannot see the write of its own cycle.** The pipeline model found
a request for the oldest burst that passed the window check in the cycle in
which the access stage wrote a beat that dropped that burst. The request then
took effect at a rewind with no burst open, where no boundary beat is
converted. Without rule 2 the replay starts from a table entry that is no
longer held. The check where the request takes effect therefore covers every
kind of boundary, not only the converted boundary beat.

**The window is constant during a replay.** Nothing is written while a replay
runs, holds or resends, so a request accepted during one can never fail the
check at the replay's next boundary. The pipeline model asserts this, and the
RTL can assert it on the window registers.

**FIFO occupancy.** With the flag of rule 11 the FIFO holds at most its depth
minus the almost-full count plus one, which the pipeline model reaches (3 of 4
entries). At full size this is 6 of 8 entries, so almost-full at three free
entries leaves two entries unused under every ready pattern. The RTL can
assert that the level never exceeds 6.

Broken variants
---------------

Each variant flips one rule and must fail. The variants are searched on one
thread, so that each counterexample is the shortest one and the same in every
run, and all four are found within a second.

=====================  ========================================  =======================================  =====
variant                rule broken                               counterexample                           steps
=====================  ========================================  =======================================  =====
messages-hold-resume   after an abandoned hold the FIFO          payload outside a burst                  15
                       resumes at once
messages-no-recheck    the window is checked only when the       replay of a burst no longer held         15
                       request arrives
pipeline-no-recheck    as above, in the pipeline                 replay of a burst no longer held         7
pipeline-late-stall    almost-full at zero free entries          fifo overflow                            7
=====================  ========================================  =======================================  =====

The traces, shortened:

*messages-hold-resume.* Beat 0 holds an idle word and the start of burst 0 on
channel 0. The far end finds an error in burst 0 and requests it while burst 0
is on the wire. Beat 1 holds burst 0's payload and the start of burst 1 on
channel 0, which ends burst 0. It is the boundary beat and goes out as the
payload and an idle word that ends burst 0. Channel 0 turns XOFF, so the
replay of burst 0 holds before sending any of its words, and the hold limit
fires. The FIFO resumes with beat 2, burst 1's two payload words, which the
far end receives outside any burst.

*messages-no-recheck.* Bursts 0, 1 and 2 start in beats 0, 1 and 2, each start
ending the burst before. The far end finds an error in burst 0 and requests
it, and the request passes the window check when it arrives, since burst 0 is
the oldest of three. Beat 3 ends burst 2, which is on the wire, so it is the
boundary beat, and it also starts burst 3. Holding burst 3 would make four
bursts, so burst 0 leaves the window in that write. The replay would start
from burst 0's dropped table entry, and the model stops on the assertion.

*pipeline-no-recheck.* One-beat bursts 0, 1 and 2 are written in three
consecutive cycles, each beat ending the burst before. The request for burst 0
passes the lookup in the cycle that writes burst 2. In the next cycle the beat
that ends burst 2 and starts burst 3 is the boundary beat. Its write drops
burst 0 under the window limit, and the rewind replays from the dropped entry.

The same variants also fail in the buffer form of this case, in which the
boundary beat is written over the first beat of the oldest burst. Both forms
are bench tests.

*pipeline-late-stall.* The PCS takes nothing from reset. The encoder writes a
beat into the FIFO in each cycle, the registered level trails by one, and the
fifth beat is written into the full FIFO.

Bench tests from the models
---------------------------

Each counterexample and finding above is a test of the top-level testbench.
Counters are the rejected-request, ignored-request and abandoned-hold counters
of the specification.

==============================  ===============================================  ===============================================
test                            drive                                            check
==============================  ===============================================  ===============================================
request lost to the boundary    Fill the buffer until the next write goes to     The rejected-request counter rises by one, no
beat                            the first beat of the oldest burst s, with a     replayed beat follows, the boundary beat is sent
                                burst on the wire that ends in that beat.        unchanged (its end intact, and the next start
                                Request s before that beat is written.           too where the beat holds one), and the far-end
                                                                                 model accepts every later burst in order.
request lost to the window      Send 255 bursts of one or two beats without a    As above.
limit                           request. Request the oldest burst while the
                                burst on the wire ends in a beat that also
                                starts the next burst.
request in the lookup cycle     While idle beats are sent and the next write     Each request is either replayed starting with
of a dropping write             drops the oldest burst s, request s so that its  burst s's own first beat or rejected and
                                lookup falls in each cycle from four before to   counted. No replay starts from the overwritten
                                two after that write, one run per cycle.         address.
abandoned hold with a           Bursts A and B on channel c, B starting in the   The abandoned-hold counter rises by one. B's
suppressed start                beat that ends A and continuing in the next.     beat is sent again with the words ahead of its
                                Request A while A is on the wire, turn c XOFF    start idle and no end fields, followed by the
                                before the replay's first read and keep it       rest of B, and the far-end model sees no payload
                                until the hold limit expires. Repeat with c      outside a burst.
                                returning to XON during the second hold-limit
                                period and without.
sequence gap after an           Continue the previous test with a far end that   The far end sees the jump from its last accepted
abandoned hold                  requests the first missing burst, once while it  burst. The first request replays from the
                                is held and once after it has left the window.   missing burst, the second is rejected and
                                                                                 counted.
request during a hold           During a hold, request another burst in the      The replay restarts at once from the new burst
                                window on an XON channel.                        without waiting for the held channel.
lost request                    Corrupt the CRC24 of a request word, then send   The ignored-request counter rises by one and
                                a correct request for the same burst within      nothing is replayed for the corrupted word. The
                                255 bursts.                                      correct request is replayed.
FIFO peak                       Hold ``pcs_tx_ready`` low from the first beat    No beat is lost or repeated, and an assertion on
                                for 20 cycles, then apply the lane-rate pattern  the beat FIFO holds its level at 6 or less.
                                and long low stretches during a replay and a
                                hold.
==============================  ===============================================  ===============================================

The RTL should also carry the models' internal checks as assertions: no write
reaches the first beat of a burst in the window, the window registers do not
change while a replay runs, holds or resends, the buffer port makes at most
one access a cycle, and the beat FIFO is never written while full.
