Dedupe table and issue queue
============================

The dedupe table holds every fill that the block knows to be outstanding, demand or prefetch,
in 4 ways of 128 sets (512 entries). Each way is one ``pfe_sram_128x64`` macro
(``u_dedupe.g_way[d].u_ram``, macros 16 to 19, MBIST group B), and the valid bit of every entry
is a flop. A page's set is ``page[6:0]`` and its tag is ``page[39:7]``. The unit takes
candidates from the stream side, demand records from the intake and completions from the
``cpl_*`` port, and it drives ``pf_*`` through an 8-entry issue queue. It sends one latency
sample to the latency monitor for each completion that finds an entry.

Cycle numbers in this section count from the cycle in which a signal is high at the unit's
input: ``cand_valid`` in cycle k, ``dem_valid`` in cycle a, and ``cpl_valid`` on the block's
port in cycle c. The stream side gives a host read's first candidate in cycle 5 after the
host read's port register (cycle 0).

Entry layout
------------

The valid bit is not in the word, so the zeros that the init walk writes need no meaning.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [32:0]
     - tag
     - ``page[39:7]``
   * - [33]
     - kind
     - 1 for a prefetch, 0 for a demand record
   * - [57:34]
     - stamp
     - Low 24 bits of a free-running ``clk`` cycle count, taken when the word is written
   * - [61:58]
     - epoch
     - Age epoch when the word is written, counted modulo 16. One epoch is
       ceil(``FILL_TIMEOUT`` / 8) cycles in which ``pf_*`` is not stalled
   * - [63:62]
     - (none)
     - Written as 0

Pipeline
--------

The table has one read port, so one lookup starts in each cycle. Every lookup runs through the
same stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - D0
     - Arbitration of the read port and read address to all 4 macros. A completion has
       already spent one cycle in the port register
   * - D1
     - Read data. Tag compare in each way, and compare against the allocation in D2, the writes
       in D3, the row written on the lookup's own read edge (D4), the demand records being
       written, and the demand records still waiting
   * - D2
     - Decision. A completion clears every way that holds its page and gives the latency
       sample. A candidate that hit is dropped. Otherwise a way is allocated and the request is
       pushed into the issue queue. Idle-slot work clears at most one way
   * - D3
     - Macro write of an allocation
   * - D4
     - The written row, kept for the forwards of the lookup whose read edge it shared

D2 reads the valid bits from the flops in its own cycle, so it sees every clear and every
allocation or demand record that has taken a way by then. For the tag of each way it uses the
newest write to the lookup's row from the read edge on (the row written on that edge, kept in
D4, and every allocation or demand record written after it), and the macro's read data only
when there is none. The macro's result for a read and a write of one row on one edge is never
used.

A way that was taken after the lookup's read counts differently for each kind of lookup, because
a completion or the scrub must not remove a fill that began after the table was read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lookup
     - Way taken after the read
   * - Candidate, demand-record check
     - Counts as holding its page, so the candidate is dropped or the record discarded
   * - Completion
     - A demand record of the completed page is cleared only if its ``dem_valid`` came before
       cycle c. An allocation of the page is cleared only after a demand record has removed its
       request from the issue queue, and that record is kept. Otherwise the request is in the
       issue queue, on ``pf_*`` or leaving in cycles c to c + 2, and the completion clears
       nothing (see Completions)
   * - Scrub walk, revisit
     - Never cleared. Age and repeats are taken only from ways that no write has touched from
       the read edge on, since the read data of any other way may belong to an earlier entry

Read port arbitration
---------------------

In each cycle D0 gives the read port to the first of these that wants it:

#. a completion in the port register,
#. a candidate, if the hold-off is over and the issue queue has room for it,
#. a check of a waiting demand record (a record whose set is full comes before a new one),
#. in turn, either a release check of a mark or a revisit of a set that may hold repeats,
   or the next step of the scrub walk.

A candidate that does not get the port is lost and counted in ``SLOT_LOST``. This happens when
a completion takes the port, when the issue queue has no room, and during the hold-off.
The issue queue counts as full when its entries plus the candidates in D1 and D2 reach 8.

Demand records
--------------

A demand record uses no read port. It enters an 8-entry queue in the cycle after
``dem_valid``, and candidates search that queue as well as the table. A record whose page
already waits in the queue is merged into the waiting record, which from then on counts as
arriving in the cycle of the newer one. The oldest record, a record under a check and a record
that a completion removes in that cycle take no merge, and the arriving record is then queued
on its own. This keeps a second miss from being lost with a first one that a completion or a
check is about to remove.

When the read port is idle, the oldest record that has not been checked is looked up in the
table. A record whose page is found there is discarded. The oldest record is
written into a free way of its set, chosen from the valid flops, once any check of it has
finished. A record and an allocation never meet on one macro's write port, because the
allocation avoids the macro that a record will write. The valid bit is set at once, and the
macro is written two cycles later. Without an idle read port the oldest record is written
unchecked in the cycle after it arrives. While records wait behind one another, when each is
checked and written is free.

A page recorded twice, as demand and prefetch or as two demand records, is cleared from every
way by its completion. Idle read ports are also used to remove repeats already written. A set
in which a record was just written beside other entries is revisited, and the scrub walk also
clears repeats. One copy is always kept. Which copy is kept is free, so a later sample may come
from either.

Prefetches never take the last free way of a set. A candidate is allocated only while its set
has at least two free ways.

Untracked sets
--------------

A demand record that cannot be kept marks its set as holding an untracked fill, and the mark
is counted in ``UNTRACKED_MARKS``. This happens in three cases:

* The oldest record finds all 4 ways of its set valid, and its check finds neither its own page
  nor a repeat to clear.
* The queue is full when a record arrives and the oldest record's set is full. The oldest
  record gives up and marks its set, and the arriving record is queued.
* The queue is full when a record arrives and the oldest record has a free way but is not
  written in that cycle, because its check has not finished or an allocation in its set takes
  that way. The arriving record marks its own set and is dropped.

Candidates for a marked set are dropped and counted in ``DEDUPE_DROPS``. The marks are kept in
two arrays of 128 bits. Every ``FILL_TIMEOUT`` cycles the newer array becomes the older one
and a cleared array takes its place, so a mark stands for at least ``FILL_TIMEOUT`` and at
most 2 x ``FILL_TIMEOUT`` + 1 cycles.

A mark can be released early. When a set that was not marked gets its first mark, the page is
kept in a 2-entry list if an entry is free. The mark is released when a later idle-slot check
finds that page in the table (it was a repeat after all), or when a completion of that page
arrives in a later cycle than the record that set the mark. A completion in the same cycle as
that record, or earlier, leaves the mark, because the record's fill may have started after
the completed one. A second mark on a set that is already marked stays until it times out. An
entry of the list is freed when its mark is released or times out.

Completions
-----------

A completion clears every way that holds its page and removes any waiting demand record of
the page whose ``dem_valid`` came before cycle c. Records of the page that arrive in cycle c or
later are kept, whether they still wait, are being written or are already in the table. A
waiting record that such a record merges into is kept with it, and so is every waiting record
of the page when a record of the page arrives in cycle c + 2.

A completion gives one sample on ``lat_valid`` in cycle c + 4, with ``lat_channel`` =
``cpl_channel``. The sample is taken from a prefetch entry
of the page if there is one, and otherwise from a demand entry. ``lat_cycles`` is the
number of cycles from that entry's macro write to cycle c + 2, saturated at 2\ :sup:`20` - 1.
It therefore includes the time that a prefetch waited in the issue queue or under
``pf_ready`` low. An entry whose macro write is in cycle c + 1 or later gives no sample.

A completion clears nothing, and removes no waiting record, when its page is in the issue
queue or on ``pf_*`` in cycle c + 3, or left on ``pf_*`` in cycles c to c + 2. This includes
every request of the page that is on ``pf_*`` in cycle c, which starts a fill of its own, and
its entries stay until the completion of that fill. The check is made from the queue, the
port register and a record of the last three handshakes, so that the raw ``cpl_page`` feeds no
compare. The page is compared in D1 against the state that these will have in D2, and D2
qualifies the result with the valid bits of its own cycle.

Completions are counted in ``COMPLETIONS`` when they arrive after the init walk and in
``RESET_DROPS`` when they arrive during it. Completions while ``bist_mode`` is 1 are counted in
``COMPLETIONS`` and otherwise ignored.

Scrub
-----

The scrub clears entries whose fill never completed. It also clears a demand record whose fill
the back end merged into a fill that had completed by the record's cycle, and counts it in
``SCRUBBED``. An entry's age is counted in epochs of ceil(``FILL_TIMEOUT`` / 8) cycles, and only
cycles in which ``pf_*`` is not stalled
(``pf_valid`` high and ``pf_ready`` low) count. An entry is old once the epoch has advanced 9
times since its write, that is after at least ``FILL_TIMEOUT`` unstalled cycles and at most
9 x ceil(``FILL_TIMEOUT`` / 8) of them. The first epoch begins when the core reset ends (edge 6
of the reset release), and an epoch ends in the unstalled cycle in which its length reaches
ceil(``FILL_TIMEOUT`` / 8) for the value of ``FILL_TIMEOUT`` in that cycle. A write of
``FILL_TIMEOUT`` therefore takes effect in the epoch in progress. The scrub walk steps through
the 128 sets in its turns of the idle read port, skipping sets with no valid entry without a
read. It clears one old entry in each visit, counts it in ``SCRUBBED`` and visits the same set
again.

Because a stall stops the age, a prefetch that waits under ``pf_ready`` low is never scrubbed
before its request has left. For example, with ``FILL_TIMEOUT`` = 100,000, a candidate
allocated in cycle 0 that waits under ``pf_ready`` low until cycle 60,000 has an age of about
40,000 in cycle 100,000 and is not scrubbed. The age of a fill that the back end never
completes is counted modulo 16 epochs, so an entry that the scrub does not visit for a long
time can be cleared later than the limit above, never earlier.

Hold-off
--------

``holdoff`` (``STATUS.HOLDOFF``) is set by reset and falls after ``FILL_TIMEOUT`` + 1 cycles
from the end of ``rst``, compared with the live value of ``FILL_TIMEOUT``. Once it has fallen
it stays low until the next reset, even if ``FILL_TIMEOUT`` is raised. During the hold-off
candidates are counted in ``SLOT_LOST`` and dropped, ``pf_valid`` stays low, and demand
records and completions are handled as usual.

Issue queue
-----------

The issue queue holds 8 requests behind the ``pf_*`` register. Requests leave in the order in
which they were queued. ``pf_valid``, ``pf_page``, ``pf_channel`` (``pf_page[3:0]``) and
``pf_priority`` (the candidate's ``cand_priority``) come straight from registers. A request on
``pf_*`` stays unchanged until ``pf_ready`` takes it, and the next one is shown in the cycle after
the handshake. The queue is loaded only while ``holdoff`` and ``bist_mode`` are low.

A demand record of cycle a searches the queue in cycle a + 1 and removes a request of its page
that is still queued, counting it in ``QUEUE_REMOVED``. A request that is on ``pf_*`` in cycle
a + 1 or earlier is not removed and leaves. This is the one exception to the dedupe rule, and
the back end's merge rule covers it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Candidate for P in cycle k, completion of P in cycle c, k <= c
     - The candidate is handled first and is dropped if P is outstanding. If P is not
       outstanding it is allocated. The completion then clears its entry only if the request
       left on ``pf_*`` before cycle c
   * - Candidate in cycle c + 1, any page
     - Lost to the completion, counted in ``SLOT_LOST``
   * - Candidate for P in cycle c + 2 or later
     - The completion has cleared P, so the candidate is allocated unless P is outstanding
       again
   * - Demand record of P in cycle a, candidate for P in cycle k, a <= k + 1
     - The candidate is dropped (``DEDUPE_DROPS``)
   * - Demand record of P in cycle a = k + 2 or later, prefetch of P queued
     - The prefetch is removed in cycle a + 1 (``QUEUE_REMOVED``), unless it is on ``pf_*`` by
       then. Without contention a prefetch is on ``pf_valid`` in cycle k + 4, so a record in
       cycle k + 3 or later no longer removes it
   * - Two candidates for one set, 1 to 5 or more cycles apart
     - The second sees the first's allocation at any distance. For one page it is dropped. For
       two pages each gets a way while two ways of the set are free
   * - Demand record of P in cycle a, completion of P in cycle c
     - The record is cleared if a < c and kept if a >= c, also when it is written into the
       table between the completion's read and its D2
   * - Demand records of P in cycles a1 < c <= a2, completion of P in cycle c
     - The first is cleared, the second is kept, whether it merges into the first or is
       queued on its own
   * - Demand record of P in cycle a marks its set, completion of P in cycle c
     - If the page is in the list of marks, the mark is released when a < c. It stays when
       a >= c
   * - Completion of a page recorded in more than one way
     - Every way is cleared and one sample is given
   * - Completion that matches no entry and no waiting record
     - Counted in ``CPL_UNMATCHED``, no sample. If the page is the listed page of a mark, the
       mark is released
   * - Completion of a page that is queued, on ``pf_*``, or left in cycles c to c + 2
     - Nothing is cleared. A sample is still given

Throughput and latency
----------------------

The unit starts one lookup in every cycle, so it sends one prefetch in every cycle that no
completion takes, while candidates arrive, ``pf_ready`` is high and the issue queue has room.
Demand records, one in every cycle, never take the read port and never stall the intake.

A candidate in cycle k is in D0 in cycle k, D1 in k + 1, D2 in k + 2 and in the issue queue in
k + 3, and ``pf_valid`` rises in cycle k + 4 when the queue is empty and ``pf_*`` is free. With
the stream side's candidate in cycle 5, ``pf_valid`` rises in cycle 9 after the host read's
port register, against a limit of 11.

At full load, when every read port goes to a candidate or a completion, demand records are
written without a check and the idle-slot work stops. Repeats of one page can then fill a
set's 4 ways, the next record of that set marks it, and prefetches to that set stop until the
mark times out or is released. The dedupe rule still holds.

Events
------

Each event is a one-cycle pulse, registered one cycle after the decision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Pulse
   * - ``PREFETCHES``
     - Handshake on ``pf_*``
   * - ``DEDUPE_DROPS``
     - Candidate dropped in D2: page outstanding, page in the demand-record queue, set marked,
       or fewer than two free ways in its set
   * - ``COMPLETIONS``
     - ``cpl_valid`` after the init walk
   * - ``CPL_UNMATCHED``
     - Completion that matched no entry and no waiting record
   * - ``SCRUBBED``
     - One entry cleared by the scrub
   * - ``RESET_DROPS``
     - ``cpl_valid`` during the init walk
   * - ``UNTRACKED_MARKS``
     - A set marked by a demand record
   * - ``QUEUE_REMOVED``
     - A queued prefetch removed by a demand record
   * - ``SLOT_LOST``
     - Candidate lost in D0 to a completion, a full issue queue or the hold-off
