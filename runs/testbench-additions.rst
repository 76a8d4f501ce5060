Testbench additions for the mutant survivors
============================================

Run REL11 caught 25 of the default draw's 30 mutants, against a bar of 26. Survivors 3, 5, 8,
20 and 26 left every output port unchanged in all 12 bench runs, and survivor 27 was caught only
in the directed run (``runs/issue-order-check.rst``). The RTL is frozen, so the better tests are
new sequences and checks in the testbench. Every change only adds: no check, compare, assertion,
expected value, watchdog or run was removed or loosened, and the existing sequences of every run
keep their stimulus and their order.

Changes against the locked testbench
------------------------------------

The testbench was locked at commit ``fa8451f``. ``git diff --stat fa8451f HEAD -- tb tests/cases
design.json`` at commit ``a68cdd9`` gives::

   design.json               |   4 +-
   tb/buea_pfe_tb.sv         | 524 +++++++++++++++++++++++++++++++++++++++++++++-
   tb/pfe_tb_issue_checks.sv |  78 +++++++
   3 files changed, 604 insertions(+), 2 deletions(-)

``tests/cases`` is unchanged, because no new trace was needed. The reference model works at page
level without time, so it cannot predict a victim way or a scrub cycle. The expected outcomes of
the new cases follow from the rules of the specification that each case names, and the victim
choice is predicted by a function in the testbench that follows Victim choice step by step.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Change and reason
   * - ``design.json``
     - ``tb/pfe_tb_issue_checks.sv`` added to the bench files (the other changed line is the
       grade constraint file, which is not a testbench change).
   * - ``tb/pfe_tb_issue_checks.sv``
     - New file: the issue order check (``runs/issue-order-check.rst``). It is now instantiated
       in the testbench top instead of bound into it, and it counts its failures.
   * - ``tb/buea_pfe_tb.sv``
     - The issue order check's instance, and its failures added to the run's error count (the
       one line that changed). New tasks ``check_sent_in_order``, ``check_candidates_balance``,
       ``queue_slot_passes``, ``long_epoch_scrub``, ``directed_second_mark``,
       ``directed_release_busy_port``, ``directed_filter_completion``, ``predicted_victim``,
       ``victim_case``, ``directed_victim_classes``, ``directed_scrub_epochs`` and
       ``directed_distance_floor``. New sequences are called after the existing steps of the
       resets, feedback and directed runs. The order check and the balance sit between existing
       steps of the dedupe and resets runs, as listed below, and add no stimulus but register
       reads.

New checks and sequences
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Added
     - Target
   * - dedupe
     - After the existing test that every queued page leaves, the queued pages must leave in
       their order. At the end of the run, after the model's case, the counters must balance:
       ``CANDIDATES`` = ``SLOT_LOST`` + ``DEDUPE_DROPS`` + ``QUEUE_REMOVED`` + ``PREFETCHES``.
     - 27
   * - resets (both lines)
     - The balance after each reset's counter check. After the last reset of the AXI part, one
       more reset and eight passes that each send one more request ahead of a stall of seven
       held requests, so that by the count of requests the oldest held request starts in a
       different slot of the issue queue in each pass. In each pass all seven must leave, in page order, and the counters must balance.
     - 27
   * - feedback
     - After the existing steps, ``FILL_TIMEOUT`` = 65,544 (epochs of 8,193 cycles) and one
       demand record whose fill never completes: ``SCRUBBED`` is unchanged 200 cycles before
       ``FILL_TIMEOUT`` and one higher 600 cycles after 9 epochs.
     - seed 17: 19
   * - directed
     - After the existing steps and their counter check, a reset, then six victim cases, the
       second mark, the mark release under a busy read port, the filter entry cleared by a
       completion, the balance and a counter check, then another reset, the scrub epochs and
       the distance floor.
     - 5, 8, 20, 26, 109; seed 3: 13; seed 17: 1, 28, 110

The added reads of the balance in the resets run come after the block has settled and before
the next reset's traffic starts. They move the later steps of that run by a few cycles, but not
their stimulus or order, and the random draws are the same because the AXI master draws none.

Victim classes (Stream table, Victim choice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case starts from an empty stream set after the reset, so the k-th allocating read takes way
k and the victim pointer is known. Each way's last read is placed on an exact edge, so its age at
the ninth stream's allocation is exact. Every stream is then read once more: a kept stream steps
and gives one candidate, and the evicted one, read last, starts a new stream and gives none.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Case
     - Ways (confidence, age in cycles)
     - Victim
     - What it shows
   * - Young ways of low confidence (three times, the allocation on a free edge and on edges 16
       and 48 modulo 64)
     - 3: 1, 60 and 7: 1, 40; the others 2, 100 to 300
     - 0, 2, 4
     - young ways stay while ways of 64 cycles or more can go
   * - One idle way of high confidence
     - 7: 3, 200; the others 2, 12 to 50
     - 7
     - the only way of 64 cycles or more goes, whatever its confidence
   * - Long-idle ways of high confidence
     - 1: 4, 1,200 and 5: 3, 1,100; the others 1, 10 to 600
     - 5
     - ways of 1,024 cycles or more go first, the lowest confidence among them
   * - Equal confidence in three classes
     - all 2; 2: 1,300 and 6: 1,150, the others 10 to 500
     - 2
     - the pointer picks among the long-idle ways

The time base is not visible at the ports. Survivor 26 shows only when way 3's age borrows from
bit 6 of the time, which fails for 4 of the 64 phases, so the case is repeated with the
allocation half a phase apart. One of the two then borrows.

Second mark on a marked set (Dedupe table, Untracked sets)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A blocked record of a listed page marks set 0x11 and takes a list entry. A record that arrives at
a full queue then marks the same set again, as in the existing overflow mark. A second mark stays
until it times out, so after the listed page and the set's other fills complete, a stream's
candidate into the set is still dropped (``DEDUPE_DROPS`` + 1, nothing on ``pf_*``). Bit 3 of
the set is 0, which is the bit that survivor 8 forces in the compare of the list with the
arriving record's set.

Mark release under a busy read port (Dedupe table, Untracked sets)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mark whose page has its prefetch in the table is released by a release check in an idle slot
of the read port, and only there. The overflow mark above is set up again on set 0x3B, with the
arriving page prefetched. From 13 edges after the plan's start, one read in every cycle gives a
candidate: a trained filler stream, the third page of a stride-32 stream whose candidate is the
listed page itself (the stride history starts it at distance 1), and a stream whose candidate
falls into the marked set. No slot is idle between the mark and the last candidate, so the
listed page's candidate is dropped as outstanding, the set stays marked, and the last
candidate is dropped too (``DEDUPE_DROPS`` + 2, nothing of the set on ``pf_*``). The same
outcome held with the listed page's and the target's reads each moved by up to three edges.

Filter entries cleared by completions (Stream table, Intake)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses on 64 new pages take every slot of the intake's filter once. Once all their fills have
completed, misses on the same 64 pages must raise ``DEMAND_RECORDS`` by 64, and a third pass of
misses, before those fills complete, by 0. Each pass is checked on its own. Checked as one sum,
a slot that a completion fails to clear goes unseen, because the record that should have taken
that slot moves every later record on by one and the third pass then records the lost page.

Distance floor (Stream table, Distance)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the second reset no fill has completed, so every channel's latency is 2,048. A stream
whose pages come 2,600 cycles apart has no rung k with k x avg / 8 <= 2,048, so its largest
rung is 1. Four unused reports raise its cut-back level to 1, and max(1, 1 >> 1) keeps the
distance at 1, so the read after the cut-back sends page + 1 and the next read page + 2.
The case was written for seed 17's survivor 28, which leaves a distance of 0 where the rule
gives max(1, 0). It does not catch it: the candidate, its priority and the carry entry all take
the distance through ``distance_encode``, which codes 0 as 1, so the ports show distance 1 in
both. Whether the feedback table's choice of regions reads the raw distance was not traced.
The case stays as a check of the rule.

Scrub epochs (Dedupe table, Scrub)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gave the length of an epoch and the limits of an entry's age, but not where
the epochs begin, and survivor 20 moves only that. The Scrub section now states what the RTL
does: the first epoch begins when the core reset ends, and an epoch ends once it is
ceil(``FILL_TIMEOUT`` / 8) unstalled cycles long for the value of that cycle. The case keeps the
reset value of ``FILL_TIMEOUT`` at the first write after a reset, writes 8,000 about 140 edges
after the reset (epochs of 1,000 cycles), and makes eight demand records about 30 cycles into the
second epoch, whose fills never complete. Their entries are old when the tenth epoch begins, so
``SCRUBBED`` must read 0 at 300 cycles before it and 8 at 600 cycles after it. In survivor 20
the first epoch ends at the write, and the entries are old about 850 cycles earlier.

Long epochs (Dedupe table, Scrub)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every earlier run programs a ``FILL_TIMEOUT`` whose epoch is below 8,192 cycles. The feedback run
ends with an epoch of 8,193 cycles and one lost fill, which must be scrubbed within the limits of
the Scrub section. The run grows by about 74,000 cycles.

Survivor 3
~~~~~~~~~~

Survivor 3 holds the BIST read enable of one statistics macro at 1 while MBIST owns it. The
extra reads change no stored data, and the design reads again before it uses a read's data, so
no stimulus can show it at the ports. It stays a survivor.

Each check on its mutant
------------------------

The mutant bench was built as sign-off builds it, from sign-off's mutated netlist of the default
draw, with the new testbench (``verilator`` with the same flags, every mutant selected at run
time). Each run used ``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=1.176``. The
unmutated design passed all 12 lines at 1.176 ns and at 1.052 ns. Each survivor fails its target
(the first failure; a run stops at its first error)::

  5   directed  victim classes: young ways of low confidence, kept stream of way 7: CANDIDATES rose by 0, expected 1
  26  directed  victim classes: young ways of low confidence, kept stream of way 3: CANDIDATES rose by 0, expected 1
  8   directed  second mark: candidate after the listed page completed: DEDUPE_DROPS rose by 0, expected 1
  20  directed  scrub epochs: 8 entries scrubbed 300 cycles before the tenth epoch
  27  dedupe    miss on a queued page: queued page 000d00004a left before the page queued ahead of it
  27  resets 3  queue pass 2: 6 of 7 held requests left
  27  resets 4  queue pass 2: 6 of 7 held requests left
  27  directed  BENCH FAIL issue order: request 2 of the busy period from edge 5620, ...
  109 directed  release under a busy port: the listed page's and the target's candidates: DEDUPE_DROPS rose by 1, expected 2
                release under a busy port: 009803103b left into the marked set

With ``+verilator+error+limit+100`` the resets run of survivor 27 goes on past its first error,
and the other two new checks fail too::

  queue pass 2: 27 candidates, but 0 lost, 0 dropped, 0 removed and 26 sent
  queue pass 6: 000706002a left after 000706002f

Survivor 3 passed all 12 lines, as expected.

On the draws of seeds 3 and 17 the new cases were judged by sign-off's own mutant runs
(``mutants-seeds-1.1.rst``). There, the filter case kills seed 17's mutant 1 in the directed
run::

  filter: misses on 64 pages, pass 2: DEMAND_RECORDS rose by 63, expected 64

Sign-off
--------

``signoff run signoff/buea_pfe.toml -j 4 --only lock,design,bench,coverage,mutants`` and the
same on ``signoff/buea_pfe_950.toml``, at commit ``7d8a79b``:

.. list-table::
   :header-rows: 1

   * - figure
     - run REL11 (``faf8290``)
     - ``7d8a79b``, both grades
   * - mutants caught
     - 25 of 30 (bar 26)
     - 29 of 30
   * - control mutants caught
     - 19 of 20
     - 20 of 20
   * - lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - bench runs passing
     - 15 of 15
     - 15 of 15
   * - design check
     - failed on the bind (listed as a tool item)
     - 14 of 14

The one survivor is mutant 3. The 12 bench runs took 2.0 s of Verilator wall time in all
(the directed run 0.68 s, the feedback run 0.49 s), against 40 s. The design check passes with
the issue order check instantiated, so both rows of ``signoff/pending`` were removed and the
file is empty. The release run of this bench is run REL12 (``release-1.1.rst``).
