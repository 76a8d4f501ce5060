Queue places and range ends
===========================

Five faults of release 1.2's RTL broke rules of the specification at the ports. Two queues kept
a removed entry's place until the entries ahead of it had left, and three pieces of page or
region arithmetic wrapped round the ends of their range. Each was shown by a case at the ports,
mended at its cause in commit ``90b663f``, and the mended RTL was laid out again in run REL14.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - unit
     - cause
     - mend
   * - issue queue
     - The count was ``tail_pointer - head_pointer``, and a demand record's removal cleared only
       the entry's valid bit, so a removed request held its place until every request ahead
       of it had left. Under a ``pf_ready`` stall, every miss on a queued page cost a place.
     - A request takes the lowest free slot, an 8 by 8 age matrix keeps the order of arrival,
       and the count is the number of valid entries. The oldest live entry is the one with no
       older live entry.
   * - demand-record queue
     - Fullness was ``tail_pointer - window_pointer``, holes included, so a record removed by
       its page's completion still counted. A blocked head then gave up and marked its set
       with seven records waiting.
     - The same age matrix and free-slot choice. The queue is full when all eight slots hold a
       record, and an arriving record takes the head's slot when the head leaves a full queue.
       The head and the oldest unchecked record come from the matrix.
   * - feedback table
     - A read's window, region - 2 to region + 2, was tested as entry - read = d modulo
       2\ :sup:`36`, so a read of region 0 took the counts of regions 2\ :sup:`36` - 2 and
       2\ :sup:`36` - 1.
     - Offsets past region 0 or 2\ :sup:`36` - 1 are left out, from two 35-bit reductions of
       the read's region formed beside the compare.
   * - stream update
     - ``page[39:12]`` moved by one modulo 2\ :sup:`28`, so the next page of page 0 at stride
       -1 keyed a carry entry at 2\ :sup:`40` - 1.
     - A next page past either end of the page range writes no carry entry.
   * - stride history
     - Adjacent upper halves were tested modulo 2\ :sup:`40`, so 2\ :sup:`40` - 50 and 100
       gave a difference of 150.
     - An all-ones lower half is not adjacent to zero.

The search for the same causes elsewhere found none: the candidate adder keeps the carry bit,
and the other queues (marks list, feedback slots, carry ring) never leave holes.

Tests
-----

The bench's directed run gained eleven cases, each after a reset (``+test=queue_ends`` runs
them alone). Sign-off allows twelve bench runs and the bench had twelve, so they run at the end
of ``+test=directed``. On the RTL of release 1.2 they failed as follows (run with
``+verilator+error+limit+100``, since the first error ends a run)::

  removed request: hits on P+16 to P+18: SLOT_LOST rose by 9, expected 5
  removed request: candidate P+42 of the stride-2 stream: DEDUPE_DROPS rose by 0, expected 1
  removed request: left after the stall: P+3 P+35 P+37 P+39 P+41 P+42, expected: P+3 P+35
    P+37 P+39 P+41 P+42 P+48 P+49 P+50
  removed record: UNTRACKED_MARKS rose by 1, expected 0
  feedback window, read in region 0, counts in 1 region(s) from fffffffff: FB_DROPPED rose by 0, expected 1
  carry key, stream from 0000000002 to 0000000000, then a read of ffffffffff: CANDIDATES rose by 1, expected 0
  carry key, stream from fffffffffd to ffffffffff, then a read of 0000000000: CANDIDATES rose by 1, expected 0
  stride history, reads of 2^40 - 50, 100 and 250: CANDIDATES rose by 1, expected 0

The feedback case also failed for reads in regions 1, 2\ :sup:`36` - 2 and 2\ :sup:`36` - 1.
The two record-queue variants without the completion of R3 (eight records, no mark; nine
records, one mark) passed before and after, as the specification requires. On the mended RTL
every case passes, and sign-off's bench gave 15 of 15 items with the figures unchanged (one
host read a cycle, one prefetch a free cycle, first prefetch 9 cycles after its read). The
directed run grew from 104,784 to 154,817 cycles, and the twelve runs took 3.6 s of simulation
against 2.9 s.

Proofs
------

The equivalence proofs compare changed modules with an earlier release, whose queues count
holes. Against the unpatched release 1.0 queue, the issue queue proof now fails in its base
case at step 4 on ``count``, as the mend intends. The release copies of both queues therefore
get the same change from a patch in the release's own style, and the proofs compare the timing
changes alone.

.. list-table::
   :header-rows: 1

   * - target
     - result on the mended RTL
   * - ``formal-issue-equiv``
     - queue and intake pass by k-induction at depth 8; the queue needed the age order asserted
       total and transitive before its induction closed
   * - ``formal-stream``
     - passes at depth 2, its mutant fails in the bounded run; the three mended units are held
       to commit ``90b663f`` and to the release before it
   * - ``equiv-dedupe``
     - 400 seeds of 250,000 cycles without a mismatch (126 s on 4 threads); mutant caught at
       cycle 109

Layout
------

Run REL14 laid the mended RTL out from synthesis with release 1.2's flow
(``runs/release-1.3.rst``). Both grades signed off, and none of the figures that the mends must
keep moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (REL13)
     - release 1.3 (REL14)
   * - host reads a cycle; prefetches a free cycle
     - 1; 1
     - 1; 1
   * - first prefetch after its read
     - 9 cycles
     - 9 cycles
   * - setup at SS, 850 MHz; 950 MHz grade
     - +124.4 ps; +0.36 ps
     - +124.2 ps; +0.23 ps
   * - hold at FF, every mode
     - +5.48 ps
     - +7.70 ps
   * - registers after synthesis; placed cells
     - 10,843; 83,576
     - 10,954; 84,138
   * - utilization over the core L
     - 53.1%
     - 53.4%
   * - mutants; controls
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20

The worst path after extraction (-22.5 ps at the grade before the ECO) was on the stream
table's lookup, not in a mended unit, and the ECO closed it. The split dedupe proof
(``make formal-dedupe``), outside CI, closes five of its tasks on the mended RTL, and its queue
task, which closed before, did not finish in 30 minutes with the age matrices in place of the
ring pointers.
