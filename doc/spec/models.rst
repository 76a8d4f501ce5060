Protocol and pipeline models
============================

The dedupe rule and the forwards of both tables were model-checked before the RTL was
written, with two small Murphi models in ``model/murphi/``. ``dedupe_messages.m`` checks the
messages between the block, the DRAM-cache controller and the back end. ``pipelines.m`` checks
the stream and dedupe pipelines cycle by cycle. Both run under Rumur (Debian package
``rumur``), whose generated C is compiled with ``cc -O2 -mcx16`` and run on 4 threads.

You run both with ``make model``, which is not part of CI. It fails when rumur is missing, when
a model reports an error, when its result line is not ``No error found`` or when a run takes
longer than five minutes. It then replays every counterexample listed below with the rule that
closes it turned off, and fails unless each replay ends in its expected error. Outputs go to
``build/model/``.

Message model
-------------

The model holds one dedupe set of 3 ways, 2 pages, a 2-entry issue queue behind the ``pf_*``
register, a 1-entry demand record queue and the recent-page filter. Time advances one clock
edge at a time. Between two edges a host read miss, a candidate, a completion, the arrival of
a demand fill at the back end, a demand record write and a scrub can each happen once, in any
order. The back end sets ``pf_ready`` on every edge, completes each fill within a maximum fill
latency of 2 cycles, and merges a request for a page that it is already fetching. The scrub
timeout is 5 cycles. A reset can come in any cycle. It clears the block and starts the
hold-off, while the fills already sent stay out.

The model checks the following:

* Ownership. The back end never holds two fills of one page.
* The dedupe rule. After a page leaves on ``pf_*`` or arrives as a host read miss, it does not
  leave on ``pf_*`` again until a completion of that page arrives. The one exception is a
  prefetch that was on ``pf_*`` when the miss arrived.
* Order. The request on ``pf_*`` always has its entry in the table, so no completion or scrub
  has cleared it ahead of the request.
* Unexpected messages. A completion that finds no entry and no waiting record is an error,
  except for a fill sent before the last reset or a fill whose record marked the set.
  A scrub that leaves a page uncovered while its fill is out is an error.
* Deadlock. From every state, with no further reset, the back end can complete every fill and
  the table, the queues and ``pf_*`` can drain.

The model leaves out the widths and wrap of the timestamps (an age saturates at the timeout),
the pipeline latency from a port to the table (each event takes effect in the cycle in which
it arrives, and the 64-cycle margin of ``FILL_TIMEOUT`` covers that latency), more than one set,
the filter's capacity (it may forget any page at any time), the revisit of repeated records,
the release of a mark by its page's completion, channels and priorities. More than one
completion may arrive in one cycle, which only adds behaviour.

Pipeline model
--------------

The model has two start states, one for each pipeline, so their state spaces add rather than
multiply. Candidates, demand records and completions are free inputs in every cycle, so the
stream table's output does not drive the dedupe table in the model.

The stream pipeline has one set, 2 ways and 3 regions. Each way holds a valid bit, a region and
one bit of stream state that every hit changes. A host read of any region or a bubble enters S1
on each edge. S1 reads the set, S2 applies the forwards from S3, S4 and S5, S3 computes the
update from the forwarded row (hit, or allocation of the first invalid way, else of a way
chosen from the row), and S4 writes the way. A way that is written on the read's own edge
returns any value, old, new or neither. A reference table, updated in order in S3, checks that
the row that each read uses in S3 equals the reference.

The dedupe pipeline has one set, 2 ways and 3 pages, with the valid flops, the tag macros, a
1-entry record queue, a 1-entry issue queue and the untracked mark. D0 gives the read to a
completion, else a candidate, else the scrub. D1 applies the forwards, D2 clears, drops or
allocates, D3 writes an allocation's tag, and D4 holds the rows written on the previous edge.
A waiting record is written on the next edge into a free way, or marks the set. The tag read
from a way written on the read's own edge is any page. The observer keeps each page's
outstanding fill and checks that no candidate is allocated for a page that is outstanding,
and that no request leaves on ``pf_*`` while its page is at the back end.

The model leaves out timestamps and the scrub age. The scrub clears, in any idle slot, every
entry whose fill has completed, which is earlier than the real scrub and never later. It also
leaves out the statistics macro and the carry, feedback and distance logic, which add fields
but no forward. Deadlock is checked only as the absence of a stuck state, because neither
pipeline can stall. A drain check on this model took longer than five minutes and was removed,
and the message model covers draining.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - ``dedupe_messages.m``
     - 2 pages, 3 ways, queue 2, latency 2, timeout 5
     - 849,392
     - 4,636,240
     - 9 s
   * - ``pipelines.m``
     - 1 set, 2 ways, 3 regions or pages
     - 812,107
     - 50,351,620
     - 71 s

Both end in ``No error found``. The run times are wall-clock times on 4 threads, and a full
``make model`` with all twelve replays takes about 2 minutes 50 seconds.

With a maximum fill latency of 2 cycles the message model fails at a timeout of 3 cycles (a
prefetch that leaves at once is scrubbed while its fill is still out) and passes at 4. The
timeout must therefore exceed the latency by the time an entry can wait, unstalled, before its
request leaves. In the block that is the 8-entry queue, the ``pf_*`` register and the
completion's path from its port to D2, about 15 cycles, inside the 64-cycle margin.

Rules found by the models
-------------------------

Each of these rules is part of the specification, and ``make model`` fails when the rule is
taken out of its model:

#. The back end merges a request for a page that it is already fetching into that fill and
   returns exactly one completion. Without this, a miss on a page whose prefetch is on
   ``pf_*`` gives two fills of the page (DR-12 of the design review).
#. The DRAM-cache controller's demand fill reaches the back end no later than the block accepts
   the host read. If it arrives after a prefetch of the same page has completed, the back end
   starts a second fill that the block does not know of.
#. An entry's scrub age counts only cycles in which ``pf_*`` is not stalled (DR-13).
#. After every reset no prefetch leaves until ``FILL_TIMEOUT`` cycles have passed.
#. During the hold-off the dedupe table takes no candidate. A candidate taken then would wait
   in the queue with ``pf_*`` idle, age out and be scrubbed before its request leaves.
#. A demand record removes a prefetch of its page from the issue queue.
#. A completion whose page is on ``pf_*`` in the cycle in which it arrives clears nothing,
   whether ``pf_ready`` is high or low. The request starts a fill of its own and its entries
   stay until that fill completes. The RTL must sample this at the completion's arrival, not
   in D2.
#. A completion removes the waiting demand records of its page that arrived before it, and
   keeps the ones that arrive in the same cycle or later.
#. A write ahead of a stream-table read replaces the whole way that it writes in the read's
   row, not only an entry of the same region. Victim choice uses that forwarded row.
#. S2 forwards from S5, the row written on the edge that captured its own read (DR-3).
#. D1 forwards from D4, both the allocation's tag and the demand record written on the edge
   that captured its read (DR-3).
#. D1 takes the valid flops of the edge that captured its read. A row written after that edge
   counts as a hit for a candidate. For a completion or the scrub it is never cleared, and
   this includes the rows written on the completion's own D2 edge.
#. A candidate in D1 behind a completion of its page in D2 treats as empty exactly the ways
   that the completion clears.
#. D2 drops a candidate whose page matches a demand record that arrived while the candidate
   was in D1.
#. An allocation sets its valid flop in D2 and writes its tag in D3. A demand record takes a
   way that is free in the valid flops, and neither the way that D2 takes on the same edge
   nor the way that D3 writes.

The models treat the arrival of a demand record at the dedupe table as the miss. The RTL must
also make sure that a prefetch of the page cannot reach ``pf_*`` between the host read's
handshake and the record's search of the issue queue, because the exception covers only a
prefetch that was on ``pf_*`` when the host read was accepted. The models do not check this
latency.

Counterexamples as bench tests
------------------------------

Each counterexample below is given as a sequence of port events for the testbench. P is a
page that a trained stream offers as its next prefetch, and the bench's back-end model merges
requests for one page. Where the block's internal latency decides the outcome, the test is run
for every offset in the stated range.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Replay
     - Port events
     - Expected
   * - ``no_merge``
     - Hold ``pf_ready`` low while ``pf_page`` = P. Give a host read miss on a line of P.
       Raise ``pf_ready`` so that P leaves.
     - P leaves once (the exception). The back end gets one fill and sends one completion of
       P, and P does not leave again before it.
   * - ``held_cleared``
     - As ``no_merge``, but send the completion of P while ``pf_*`` still holds P, then raise
       ``pf_ready`` and offer P again by repeating the stream's reads.
     - P leaves once after the completion, and not again until a second completion of P.
   * - ``queue_kept``
     - Hold ``pf_ready`` low with one prefetch on ``pf_*`` and P second in the queue. Give a
       host read miss on P, then the completion of P, then raise ``pf_ready``.
     - P never appears on ``pf_*``. ``QUEUE_REMOVED`` rises by 1.
   * - ``age_in_stall``
     - Write ``FILL_TIMEOUT`` = 256 and keep the bench's fill latency under 192. Hold P on
       ``pf_*`` under ``pf_ready`` low for 600 cycles, raise ``pf_ready``, then offer P again.
     - P leaves once and not again before its completion. ``SCRUBBED`` does not change.
   * - ``no_holdoff``
     - Give a host read miss on P, reset the block (``rst_n`` low for 8 cycles), write
       ``FILL_TIMEOUT`` = 256 after the init walk, send the completion of P after the reset and
       offer P from a stream.
     - ``pf_valid`` stays low until ``STATUS.HOLDOFF`` falls. P leaves at most once before
       its next completion.
   * - ``holdoff_takes_candidates``
     - Reset, write ``FILL_TIMEOUT`` = 256, train a stream that offers P during the hold-off
       with ``pf_ready`` high, wait until ``STATUS.HOLDOFF`` falls.
     - No request from the hold-off leaves. The candidates are counted in ``SLOT_LOST``.
   * - ``late_demand_fill``
     - A condition on the bench's back-end model. It takes the demand fill of every miss in
       the cycle in which the host read is accepted.
     - A completion that matches nothing only raises ``CPL_UNMATCHED``.
   * - ``no_s5``
     - Send host reads to one page region at cycle 0 and cycle 3, then continue the stream
       with reads 3 cycles apart. Repeat with gaps of 1 to 5 cycles.
     - The stream is detected and prefetched exactly as with back-to-back reads.
   * - ``region_forward``
     - Into an empty stream set, send host reads of two regions with the same stream set
       index (``page[10:4]`` equal, ``page[39:11]`` different) in consecutive cycles, then
       continue both streams.
     - Both streams are kept and both produce prefetches.
   * - ``no_d4``, ``late_record``
     - Give a host read miss on P, and the host read that makes the stream offer P at every
       offset from 6 cycles before to 6 cycles after the miss.
     - P never leaves on ``pf_*`` before the completion of P, except as the listed exception.
   * - ``clear_newer``
     - Give a host read miss on P, send the completion of P, give a second host read miss on
       P in the same cycle as that completion or 1 or 2 cycles later, then offer P at offsets
       0 to 6 cycles after the second miss. The back end sends a second completion for the
       second miss.
     - P does not leave on ``pf_*`` before the second completion.

Read-slot proof
---------------

One rule of the RTL is proved directly, on ``pfe_dedupe_table`` with the macros' read data
left free. D0 gives the read port to one request a cycle, and a demand-record check takes it
only in an idle slot, when no completion is held. ``model/formal/dedupe_slot.sv`` asserts that
D2 never holds a completion and a check together, and that a check that marks a set
(``dchk_absent``) never sees a completion remove its record (``head_killed``) in the same
cycle. You run it with ``make formal``, which is part of CI. sby proves both by k-induction at
depth 8 in a few seconds, and the make target also runs a copy of the RTL in which ``idle``
ignores a held completion and fails unless that copy's proof fails.

Timing equivalence proofs
-------------------------

The RTL changes made for the 950 MHz grade restructure logic without moving any result to
another cycle, so each changed module is compared with its release 1.0 version. Each proof
builds a miter of the two versions with equal inputs from one reset, asserts equal outputs and
the few register relations that induction needs, and closes by k-induction with z3. The dedupe
table's proof does not close, and a random-simulation miter checks that change instead. The
release sources are taken from git and renamed, so the checks need the repository's history.
You run them all with ``make formal``, which is part of CI.

The issue queue and the demand-record queue later changed their behaviour: a removed entry
frees its slot at once, each queue keeps the order of arrival in an age matrix, and an
arriving entry takes the lowest free slot. The release copies of both queues get the same
change from a patch before the comparison (``model/formal/issue_queue_mends.patch``,
``model/equiv/dedupe_queue_mends.patch``), written in the release's own style, so the proofs
still compare the timing changes alone.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Module
     - Make target, depth
     - What changed
   * - ``pfe_issue_queue``
     - ``formal-issue-equiv``, 8
     - The demand-page compare is made a cycle ahead from the next entry pages, the oldest
       live entry is picked one-hot, and the probe compare of every entry is formed beside
       the select.
   * - ``pfe_intake``
     - ``formal-issue-equiv``, 8
     - The record decision compares the registered completion with the miss directly, so the
       completion compares no longer reach the filter registers' enables.
   * - ``pfe_stream_table`` with ``pfe_stream_way``
     - ``formal-stream``, 2
     - The age class of each way is decided from equalities against the read time less one,
       registered in S2, instead of a 20-bit subtract after the statistics macro. The
       unchanged submodules and the SRAM wrappers are cut from both copies, which the target
       checks against the release before it runs. ``pfe_stream_update``,
       ``pfe_stride_history`` and ``pfe_feedback_table`` took the end-of-range mends, so
       they are held to the mend commit instead, and to the release before it.
   * - ``pfe_dedupe_table`` with ``pfe_dedupe_demand_queue``, ``pfe_dedupe_marks`` and
       ``pfe_dedupe_timers``
     - ``equiv-dedupe``, simulated only (``formal-dedupe``, 1, does not close)
     - The valid bits of every queued record's set and of the next D2 set are registers,
       the queue finds the head that follows a leaving head before the pop, D3 and M1 keep
       one-hot copies of their ways, the marks decode both possible sets ahead of the late
       choice, the fill-latency subtract is split between D1 (bits 11 to 0) and D2, and the
       timers count one ahead of the release's counters.

``formal-stream`` also runs a copy with the long age class's borrow replaced by the short one,
whose bounded run must fail. The issue queue and intake proof was seen to fail once on each of
two wrong copies (a push that no longer updates the registered removal compare, and a
completion compare dropped from the intake's record decision), and those copies are not kept.

Dedupe table
~~~~~~~~~~~~

The dedupe miter holds the whole table of each version, with its queue, marks, timers and
issue queue. The macro wrappers are cut out of both copies: the design's read data is tied to
the release's and left free in every cycle, and every wrapper input is compared, which is
sound while the wrapper is unchanged since the release (``formal-dedupe`` checks this). Beyond
the ports and macro pins, the proof relates the registers of the two versions in seven groups,
listed here in the order used below:

#. Timers: the design's counters equal the release's counts plus one.
#. Issue queue: the registers of ``formal-issue-equiv``.
#. Added registers: the registered D2 row equals the release's row read from the valid flops,
   the one-hot ways follow their encoded copies, and the split subtract holds the low half of
   the release's difference and the high halves of its operands.
#. Queue: the shared registers, a one-hot head with the design's registered index, the head as
   the oldest record, a head that is not valid only on an empty queue, and an age order that
   is total and transitive over the valid records.
#. Marks: the shared registers.
#. Rows: each record's row equals the valid flops of its set.
#. Table: every other shared register, the valid flops among them.

A single induction over all groups did not finish in 11 minutes with z3, because of the rows.
The proof is therefore split into one sby task for each group and one for the ports, each at
depth 1. Every task assumes all groups in the cycle before, the groups listed ahead of its own
in the same cycle, and asserts its own group. The first relation to fail would fail its own
task, so the tasks together cover every cycle after the reset. The rows task asserts the
relation for one free set (``probe_set``), which proves it for all 128 sets.

This proof does not close. On the RTL with the queue mends, the timers, issue queue, added
registers, marks and ports tasks pass, but the queue task did not finish in 30 minutes (it
passed in under 10 before the mends, with ring pointers in place of the age matrix). The rows
and table tasks did not finish in 12 minutes each on the RTL before the mends and were not run
after them, and the bounded run of the mutant below did not finish its step 5 in 10 minutes.
The queue and added-register tasks were run with the assumptions of the cycle before alone. ``make formal-dedupe`` runs the tasks in the order of the list and
then the mutant, and it is not part of ``make formal``. Its mutant is the one of
``equiv-dedupe``.

``make equiv-dedupe``, which is part of ``make formal``, runs a random-simulation miter of the
same two tables, ``model/equiv/dedupe_miter.sv``. Verilator builds both copies with the real
wrappers around their own macro model, ``model/equiv/dedupe_sram_model.sv``, in which a read of
the row written on the same edge returns the old word with its address folded in. The bench's
model returns random data there, which would set the two copies apart. Every port and macro pin
is compared in every cycle. The traffic settings are drawn again every 50 to 3,000 cycles: the
rates of candidates, host read misses, completions and ``pf_ready``, the timeout (0 to 2,000
cycles), the sets and tags that pages are drawn from, resets, and BIST phases with random
collar commands.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - 400 seeds of 250,000 cycles (100 M cycles), 4 threads
     - No mismatch. The release table issued 3.0 M prefetches and gave 6.9 M latency samples,
       18.1 M marks, 3.7 M scrubs and 29.2 M drops in all. The target took 1 minute 48
       seconds with both builds, of which the seeds took 95 seconds.
   * - Mutant: the registered D2 row misses the allocation in its own set, seed 1
     - Mismatch on ``ram_wen`` at cycle 109, as required.

The target fails on any mismatch, on a seed that ends without its result line and on a build
error.
