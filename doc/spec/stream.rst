Intake and stream side
======================

This part describes how a host read becomes a prefetch candidate: the intake, the stream table
with its region carry table and stride history, the feedback table, the distance controller and
the latency monitor. Cycle numbers count from the cycle in which a read sits in the intake's port
register, which is cycle 0. The read was accepted on ``host_rd_*`` at the clock edge that starts
cycle 0.

Intake
------

``host_rd_ready`` is a register. It is low while ``rst`` is high, during the init walk and while
``bist_mode`` is high, and it rises in the cycle after the init walk reports its end. From then on it stays
high in every cycle, whatever happens downstream, so you can offer one read in every cycle and
every one is taken.

A read that misses in the DRAM cache (``host_rd_hit`` = 0) becomes a demand record in cycle 1,
unless its page is held in the filter of recently recorded pages. The filter has 64 entries and
takes each recorded page in ring order, dropping the page recorded 64 records earlier. A
completion of the page on ``cpl_*`` in cycle t removes its entry at the end of cycle t + 1, and a
miss of that page in the port register in cycle t + 1 or later is recorded again.

The filter is sized for misses on every line of many pages at once. Each line of a 4 KB page
misses separately, so 32 interleaved streams that miss on every line keep 32 pages missing
together, and the next page of each can start before the last line of the previous one. A
record that passes the filter takes a dedupe way or, with its set full, marks the set so that
prefetches to it stop for a full fill timeout. With 16 entries, repeated records of the same
pages filled dedupe sets this way and switched prefetching off. With 64 entries, up to 64
pages missing at once are recorded once each. The compare takes the page from the port
register, so the filter adds no cycle.

.. list-table:: Intake events
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Pulse
   * - ``HOST_READS``
     - cycle 0 of every accepted read
   * - ``DEMAND_RECORDS``
     - cycle 1 of every recorded miss

Stream table
------------

The stream table holds 1,024 streams in 8 ways of 128 sets. A stream is keyed by its 64 KB
region, ``page[39:4]``. The set is ``page[10:4]`` and the region tag is ``page[39:11]``. Each
way has a tag macro (``u_stream.g_way[w].u_tag``) and a statistics macro
(``u_stream.g_way[w].u_stat``), both addressed by the set. Every read, hit or miss in the DRAM
cache, looks its region up in all ways and then writes its stream back to one way, both macros,
in cycle 4.

.. list-table:: Tag macro word
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - 63
     - valid
     - The way holds a stream
   * - 62:34
     - tag
     - ``page[39:11]`` of the stream's region
   * - 33:30
     - last_off
     - ``page[3:0]`` of the last page read
   * - 29:26
     - next_off
     - ``page[3:0]`` of the expected next page (last page + stride)
   * - 25
     - next_in
     - The stride is nonzero and the expected next page lies in the same region
   * - 24:13
     - stride
     - Signed stride in pages, -2048 to 2047
   * - 12:10
     - conf
     - Confidence, 0 to 7
   * - 9:0
     - spare
     - Written as 0

.. list-table:: Statistics macro word
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - 63:44
     - last_time
     - Stream time of the last page change, in cycles modulo 2^20
   * - 43:21
     - avg
     - Average page inter-arrival time in eighths of a cycle
   * - 20
     - timed
     - avg holds at least one sample
   * - 19:14
     - distance
     - Prefetch distance in strides, one of 1, 2, 3, 4, 6, 8, 12, 16, 24 or 32
   * - 13:11
     - cut
     - Cut-back level, 0 to 5
   * - 10:6
     - used
     - Used feedback count, 0 to 31
   * - 5:1
     - unused
     - Unused feedback count, 0 to 31
   * - 0
     - spare
     - Written as 0

The init walk writes every row with zeros, so every way starts invalid.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - S0
     - Intake port register
   * - 1
     - S1
     - Set index to the read ports of the 16 macros, key compare in the carry table, region
       marks in the feedback table, differences against the stride history, channel latency
       selected
   * - 2
     - S2
     - Macro data, region tag compare and age class in each way, hit gating and merge, compare
       against the updates in flight, carry state selected, feedback counts taken, stride
       history search
   * - 3
     - S3
     - Update of the stream: classification, stride, confidence, average, distance, victim,
       carry write data
   * - 4
     - S4
     - Macro write, candidate page adder, carry table write
   * - 5
     - S5
     - ``cand_valid`` with ``cand_page`` and ``cand_priority``, and the row written in S4 is
       held for the forward

A read therefore gives its candidate 5 cycles after its port register cycle. With the 4 cycles
from candidate to ``pf_valid`` in the dedupe side, the first prefetch of a stream leaves in cycle
9, within the 11-cycle budget.

Reads in order
~~~~~~~~~~~~~~

You can treat the stream side as if it handled each read completely before the next one, in the
order of acceptance. Every read sees the stream state, the carry table, the stride history and
the feedback table as the reads before it left them. The table below gives, for two reads A and
B of the same region with B k cycles after A, where B finds A's update. The macro's own result
for a read and a write of one row on one edge is never used.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - B takes A's update from
   * - 1
     - A's write register, at the input of B's S3
   * - 2
     - A's write register, captured in B's S2
   * - 3
     - the hold register of the row that A wrote on the edge that captured B's read
   * - 4, 5
     - the macro

Two outcomes depend on timing, the victim choice and a carry match on an entry that a read 1 or 2
cycles ahead replaces (see `Region carry table`_). A way that a read of the same set wrote in the
3 cycles before (k = 1, 2 or 3) is never chosen as a victim, and its old content never gives a
hit. So when A allocates a way that held region X, a read of X 1 to 3 cycles later misses and
allocates a different way, and a read of X 4 or more cycles later misses in the macro.

Classifying a read
~~~~~~~~~~~~~~~~~~

Each read is classified by the first row that applies. "Entry" is the stream of the read's region
found in the table. "Carry match" means that the carry table holds an entry whose expected next
page equals the read's page.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Class
     - Condition
     - New state
   * - same
     - Entry found, page = last page
     - Stride and confidence kept, no sample
   * - step
     - Entry found, next_in = 1, page = expected next page
     - Stride kept, confidence + 1 (at most 7), sample taken
   * - carry
     - Carry match (with or without an entry)
     - Carried stride, confidence + 1 (at most 7), carried average, distance and cut-back
       level, sample taken against the carried last_time, counts start at 0. It overwrites
       the entry's way on a hit and allocates a way on a miss.
   * - learn
     - Entry found, otherwise
     - Stride = page - last page (-15 to 15), confidence 1, sample taken
   * - history
     - No entry, stride history match
     - Allocates a way, stride from the history, confidence 2, distance 1, no sample yet
   * - new
     - No entry
     - Allocates a way, stride 0, confidence 0, distance 1, no sample yet

Every class writes last_off = ``page[3:0]``, next_off and next_in from the new stride, and the
distance, cut-back level and counts described below. A new stream (history or new) takes
last_time from the read and starts with avg = 0, timed = 0 and cut-back level 0.

Victim choice
~~~~~~~~~~~~~

A read that allocates chooses among the ways of its set that no read wrote in the 3 cycles
before. It takes the lowest-numbered invalid way. If every such way is valid, it ranks them by
age, the number of cycles from the way's last_time to the read's own time, modulo 2^20, where
the time of a read is its port register cycle counted from the end of ``rst``.

#. If some ways have an age of 1,024 or more, it chooses among those.
#. Otherwise, if some have an age of 64 or more, it chooses among those.
#. Otherwise it chooses among all of them.

Among the ways chosen this way it takes those of the lowest confidence and, of these, the first
at or after the victim pointer in increasing way order, wrapping at way 7. The pointer is 0
after reset and advances by one on every read that allocates.

Confidence never decays, so it ranks ways only within one age class. A set whose other ways hold
idle streams of high confidence would otherwise leave a single way to new streams, and two new
streams of that set read 4 or more cycles apart would evict each other on every read and never
get past distance 1. A stream that moves a page more often than once every 64 cycles is never
chosen ahead of a way that has been idle for 64 cycles.

Inter-arrival average
~~~~~~~~~~~~~~~~~~~~~

The classes step, carry and learn take a sample S, the number of cycles since the stream's last
page change, modulo 2^20. In terms of the pins, S is the distance between the two reads' port
register cycles. The average, held in eighths of a cycle, becomes avg' = 8 S for the first
sample and avg' = avg - floor(avg / 8) + S afterwards, and last_time moves to the read.

Distance
~~~~~~~~

Each read writes a new distance into its stream. While timed = 0 the distance is kept (1 for a
new stream). Otherwise it is max(1, R >> C'), where C' is the cut-back level after this read and
R is the largest rung k of 1, 2, 3, 4, 6, 8, 12, 16, 24 and 32 with k x avg / 8 <= L, or 1 if
there is none. avg is the stored average before this read's sample. L is ``chan_latency`` of the
read's channel ``page[3:0]`` in cycle 1. The rungs 3, 6, 12 and 24 compare against floor(8 L / 3),
which is refreshed for each channel in turn and may lag a change of L by up to 22 cycles.

A candidate always uses the distance stored before its own read, so a new distance shows in the
stream's next candidate.

Cut-back
~~~~~~~~

Each read adds the feedback counts that it takes (see `Feedback table`_) to its stream's counts,
with U' = min(31, used + taken used) and N' = min(31, unused + taken unused).

* If N' >= 4 and N' > U', the cut-back level rises by one (at most 5) and both counts clear.
* Otherwise, if U' >= 4 and U' > N', the level falls by one (at least 0) and both counts clear.
* Otherwise the level is kept and the counts become U' and N'.

Each level halves the distance, so unused feedback on a stream's pages cuts its distance back in
the same read that takes it.

Candidates
~~~~~~~~~~

A read of class step, carry, learn or history gives a candidate when its new stride is nonzero,
its new confidence is at least ``CONF_THRESHOLD`` and ``PF_ENABLE`` is 1. A read uses
``CONF_THRESHOLD`` and ``PF_ENABLE`` as the core has them in its cycle 3. The candidate page is
page + stride x D, where D is the distance in strides stored before the read (the carried
distance for carry, 1 for history). A page that would fall outside 0 to 2^40 - 1 gives no
candidate. Reads of class same or new give none. Every candidate pulses ``CANDIDATES`` in the
cycle of ``cand_valid``.

The priority ``cand_priority``, which leaves as ``pf_priority``, is exactly
15 - min(15, D - 1), with D the distance in strides. It does not depend on the stride, so a
stride-3 stream at D = 4 (12 pages ahead) has priority 12, as a stride-one stream at D = 4 has.

.. list-table:: Priority by distance
   :header-rows: 1

   * - D
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 12
     - 16, 24, 32
   * - Priority
     - 15
     - 14
     - 13
     - 12
     - 10
     - 8
     - 4
     - 0

With the reset threshold of 2, a stride-one stream read one page at a time, every 8 cycles, gives
these candidates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Page
     - Class
     - Confidence
     - Candidate
     - Distance written
   * - P
     - new
     - 0
     - none
     - 1
   * - P+1
     - learn
     - 1
     - none
     - 1 (no sample yet)
   * - P+2
     - step
     - 2
     - P+3
     - 32 (avg 8 cycles, L = 2048)
   * - P+3
     - step
     - 3
     - P+35
     - 32

Region carry table
------------------

The carry table lets a stream continue into another region. It has 16 entries of flops. A read
of class step, carry, learn or history whose new stride is nonzero and whose next page (page +
stride) lies outside the read's region writes an entry keyed by that next page. A next page
outside 0 to 2^40 - 1 writes no entry. The entry holds the new stride, confidence, last_time,
average, timed flag, distance and cut-back level, which are the fields that the carry class
reads back. The distance is held as a 4-bit code (the power of two and a flag for a factor of
three), so an entry takes 106 bits with its key, and a valid flag. The write takes effect at the
end of cycle 4. Every write takes the next slot in ring order, and an older entry with the same
key is invalidated by the same write. Entries stay until they are overwritten or invalidated, so
a later read of the same page finds the same entry again.

A read whose page equals an entry's key is of class carry. The keys are compared in cycle 1
against the table as it stands after the write of that cycle, and the writes of the two reads
ahead are compared in cycles 2 and 3. An entry that the write of one of the two reads ahead
replaces in ring order still matches, and the read takes its old state. Strides of 16 pages or
more move to a new region on every step, and each step finds the entry written by the previous
one.

Stride history
--------------

A stream of stride 16 or more has no entry to learn its stride in, so the stride history learns
it from allocations. It keeps the pages of the four latest reads that found no entry and no
carry match. A read that finds neither starts a stream of class history when its page P and two
of those pages, X_i newer than X_j, satisfy P - X_i = X_i - X_j, with the difference nonzero and
within -2048 to 2047. The stride is P - X_i, and the newest X_i, then the newest X_j, wins. The
read then enters the history itself.

For a stride of 32 pages at one page a cycle, the third page starts the stream with confidence 2
and a candidate at distance 1, and each later page is of class carry. Two such streams
interleaved read by read are both found at their third page.

Feedback table
--------------

The feedback table keeps used and unused counts by region for 16 regions, in flops. Feedback on
``fb_*`` in cycle t is registered at the port and applied at the end of cycle t + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - ``fb_status``
     - Action
     - Counter, pulsed in cycle t + 2
   * - 01
     - used count of the region + 1 (at most 31)
     - ``FB_RECEIVED``
   * - 10
     - unused count of the region + 1 (at most 31)
     - ``FB_RECEIVED``
   * - 00, 11
     - none
     - ``FB_IGNORED``
   * - any, before the init walk ends
     - none
     - ``RESET_DROPS``

Feedback that arrives while ``rst`` is high is lost without a count. A region that is not in the
table takes the next slot in ring order. If that slot still holds a
region, its counts are lost and ``FB_DROPPED`` pulses.

Each read takes the counts of its own region and of the two regions on each side (region - 2 to
region + 2), which covers every page that a stride-one stream prefetches at distance 32. The read
marks the entries present in cycle 1 and takes their counts as they stand in cycle 2, clearing
them and freeing their slots. A slot that a take frees in the cycle in which a new region takes
it drops nothing. A region added to the table at the end of cycle 1 is left for later reads.

Latency monitor
---------------

The monitor keeps one average fill latency for each of the 16 channels, read as
``CHAN_LATENCY[c]``. Each is 2048 after reset. A sample s for channel c updates it at the end of
the cycle in which the sample arrives, to avg + trunc((s - avg) / 8), where trunc rounds toward
zero. For example, samples of 100 and then 5000 cycles on a channel at 2048 give 1805 and then
2204.
