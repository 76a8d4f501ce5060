Completion at a blocked record's check (DR-17)
==============================================

DR-17 was found by reading the RTL after freeze. In ``rtl/pfe_dedupe_table.sv``,
``dchk_absent`` does not exclude ``head_killed``, so a demand record whose check finds it absent
in a full set seemed to mark the set even when a completion of its page removed the record in
the same cycle. The set would then drop candidates for up to 2 x ``FILL_TIMEOUT`` + 1 cycles
although its page had arrived. Before any fix was written, a directed check was written to show
the failure at the ports, and run on the frozen RTL. It does not fail, and the case cannot
occur.

The check
---------

``directed_completion_at_check`` in ``+test=directed`` builds the case twelve times, each on a
set of its own. Four demand misses with a 900-cycle fill latency fill the set, and a fifth
record of the set, on page P, finds it full, is checked and marks it (``UNTRACKED_MARKS`` must
rise by 1). A completion of P follows 1 to 12 cycles after the record, counted at the dedupe
table as in the mark boundary check. The set's four fills then complete, and three host reads
train a stream whose next page lies in the set. That candidate must have left on ``pf_*``
15 cycles after the last read, and ``DEDUPE_DROPS`` must not rise. The marks of earlier checks are
left to time out first, so that the list of marks has a free entry.

The first run on the frozen RTL failed at 2 cycles::

  [41519000] %Error: buea_pfe_tb.sv:362: Assertion failed in buea_pfe_tb.fail: completion at
  check: 006d021055 did not leave with the completion 2 cycles after the record

A monitor bound into the dedupe table for this diagnosis only (not kept) showed that the set had
been released and that the candidate never got a lookup. The back end completed the previous
iteration's prefetch in the candidate's cycle, and a completion takes the read port first
(``SLOT_LOST``). This was a fault of the check. Each iteration now waits 200 cycles before it
starts, so that the earlier fill has completed. With that change all twelve cases pass on the
frozen RTL (sign-off ``bench``, 15 of 15 items, ``build/bench-dr17b``)::

  [71480] completion at check: completion 1 cycles after the record
  ...
  [74951] completion at check: completion 12 cycles after the record
  BENCH PASS

The monitor gave the cycle of each request's D2 stage. The completion reached D2 exactly as
many cycles after the check as it arrived after the record, and released the mark there
through the list of marks. A monitored run of the same case with the completion in the record's
own cycle, the first case of the mark boundary check, showed the completion reaching D2 one
cycle before the check. It kept the record, which arrived in its cycle, and the check's mark
stayed, as the specification requires.

.. list-table::
   :header-rows: 1

   * - completion after the record (cycles)
     - completion's D2 after the check's D2 (cycles)
     - set marked by the check
     - mark released by the completion
     - candidate into the set
   * - 0 (as in the mark boundary check)
     - -1
     - yes
     - no (record kept)
     - dropped, as specified
   * - 1 to 12
     - 1 to 12
     - yes
     - yes
     - left on ``pf_*``

The check first ran after the mark boundary check. There it shifted the timing of every later
directed check, and seed 3's mutant 12 (the demand queue's ages held at 0), which the waiting
record check had caught, survived. The check now runs last, after the distance checks and at a
``FILL_TIMEOUT`` of 4,096, so every earlier check runs as before. With it there, the function
checks give the same figures as on the bench of ``9660e9d`` (``build/function-check4``,
``build/mutants-seed3-round4``, ``build/mutants-seed17-round4``)::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed      (100% of lines, 99.6% of branches)
  PASS  mutants      2 of 2 items passed      (28 of 30, 20 of 20)
  seed 3:  27 of 30 and 16 of 20, the same mutants caught as before
  seed 17: 25 of 30 and 20 of 20, the same mutants caught as before

The bench passes on release 1.0's synthesized and routed netlists, from four starting states
each (sign-off ``gatesim``, 24 of 24 items, ``build/gatesim-dr17``).

The check was seen to fail on a bad input. With the completion's term removed from
``list_release`` in a copy of the RTL, so that a completion no longer releases a listed mark, a
run of this check alone stopped at the first case::

  [4035000] %Error: buea_pfe_tb.sv:362: Assertion failed in buea_pfe_tb.fail: completion at
  check: candidate into the set, completion 1 cycles after the record: DEDUPE_DROPS rose by 1,
  expected 0

Why the case cannot occur
-------------------------

D0 gives the macros' read port to one request a cycle. A demand-record check takes it only in
an idle slot, and ``idle`` requires that no completion is held, so a check and a completion are
never in D2 together. ``completion_kill`` is zero in every check's D2, ``check_kill`` needs a
hit that ``dchk_blocked`` excludes, and ``head_killed`` is therefore 0 whenever
``dchk_absent`` is 1. ``make formal`` proves both statements on ``pfe_dedupe_table`` with the
macros' read data left free (``model/formal/dedupe_slot.sv``, k-induction at depth 8, in a few
seconds). A copy of the RTL in which ``idle`` ignores a held completion fails the first
property from reset::

  formal: dedupe_slot: PASS, proved by k-induction at depth 8
  formal: dedupe_slot mutant: fails as expected, Assert failed in pfe_dedupe_table:
  dedupe_slot.sv:22.7-22.71 (_witness_.check_2349)

Outcome
-------

No RTL fix and no ECO were made, and release 1.0 stands. The review table now gives DR-17 as a
case that cannot occur, covered by the proof and by this check, and the interface notes give
the outcome when a marking record meets a completion of its page. The check stays in the bench,
since it passes on the frozen RTL.

Not covered: a mark that finds both entries of the list of marks taken is not released by its
page's completion and stays until it times out. The specification states this, and the check
avoids it by letting earlier marks time out. The cycle figures in the table come from the
diagnostic monitor on the check's first position in the bench, not from a committed test.
