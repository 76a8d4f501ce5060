=========================
Buea-PFE interface
=========================

Buea-PFE sits between the DRAM-cache controller, which abuts it in the notch of its L-shaped
outline, and the flash back end to the west. It takes every host read and the cache's
feedback from the controller, sends page prefetches to the back end and takes the back end's
fill completions. The chip programs and reads it over AXI4-Lite. This document gives what you
see at the ports and registers. The internal design is in the Buea-PFE specification.

Ports
=====

All ports but ``rst_n`` and the AXI4-Lite ports are on ``clk``. The AXI4-Lite ports are on
``axi_clk``, which is ``clk`` divided by 2 inside the block. The edges are those of the
L-shaped outline. The notch's vertical edge faces east into the notch, and its horizontal
edge faces north into it. The pin order along each edge is given in the floorplan section of
the specification, and the input and output budgets under its Timing constraints.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 10 11 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 850 MHz (950 MHz at the speed grade)
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - Reset, active low, asynchronous assertion
   * - ``axi_clk_phase``
     - out
     - 1
     - ``clk``
     - south
     - Registered. High in each ``clk`` cycle that ends on a rising edge of ``axi_clk``
   * - ``host_rd_valid``
     - in
     - 1
     - ``clk``
     - notch vertical
     - Host read valid
   * - ``host_rd_ready``
     - out
     - 1
     - ``clk``
     - notch vertical
     - Registered. Host read taken
   * - ``host_rd_addr``
     - in
     - 46
     - ``clk``
     - notch vertical
     - Line address (byte address bits 51:6)
   * - ``host_rd_tag``
     - in
     - 17
     - ``clk``
     - notch vertical
     - Request tag, registered at the port and not used further
   * - ``host_rd_hit``
     - in
     - 1
     - ``clk``
     - notch vertical
     - 1 when the read hit in the DRAM cache
   * - ``fb_valid``
     - in
     - 1
     - ``clk``
     - notch horizontal
     - Cache feedback valid. There is no ready
   * - ``fb_page``
     - in
     - 40
     - ``clk``
     - notch horizontal
     - Page that the feedback is about
   * - ``fb_status``
     - in
     - 2
     - ``clk``
     - notch horizontal
     - 01 used, 10 evicted unused. 00 and 11 are ignored and counted in ``FB_IGNORED``
   * - ``pf_valid``
     - out
     - 1
     - ``clk``
     - west
     - Registered. Prefetch request valid
   * - ``pf_ready``
     - in
     - 1
     - ``clk``
     - west
     - Back end takes the request
   * - ``pf_page``
     - out
     - 40
     - ``clk``
     - west
     - Registered. Page to fetch
   * - ``pf_channel``
     - out
     - 4
     - ``clk``
     - west
     - Registered. Flash channel, equal to ``pf_page[3:0]``
   * - ``pf_priority``
     - out
     - 4
     - ``clk``
     - west
     - Registered. 15 - min(15, D - 1), where D (1 to 32) is the distance of the stream in
       strides, so the nearest prefetch of a stream gets 15 whatever its stride
   * - ``cpl_valid``
     - in
     - 1
     - ``clk``
     - west
     - Fill completion valid, at most one a cycle. There is no ready
   * - ``cpl_page``
     - in
     - 40
     - ``clk``
     - west
     - Page whose fill completed, demand or prefetch
   * - ``cpl_channel``
     - in
     - 4
     - ``clk``
     - west
     - Channel that served the fill
   * - ``axi_awvalid``, ``axi_awready`` (out), ``axi_awaddr``
     - in
     - 1, 1, 12
     - ``axi_clk``
     - south
     - Write address
   * - ``axi_wvalid``, ``axi_wready`` (out), ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 1, 32, 4
     - ``axi_clk``
     - south
     - Write data and byte strobes
   * - ``axi_bvalid`` (out), ``axi_bready``, ``axi_bresp`` (out)
     - out
     - 1, 1, 2
     - ``axi_clk``
     - south
     - Write response
   * - ``axi_arvalid``, ``axi_arready`` (out), ``axi_araddr``
     - in
     - 1, 1, 12
     - ``axi_clk``
     - south
     - Read address
   * - ``axi_rvalid`` (out), ``axi_rready``, ``axi_rdata`` (out), ``axi_rresp`` (out)
     - out
     - 1, 1, 32, 2
     - ``axi_clk``
     - south
     - Read data and response
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift. Holds every clock gate open
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - Scan enable
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     - south
     - Scan chain inputs, one a chain
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     - south
     - Scan chain outputs. Tied low in the RTL and connected by scan insertion
   * - ``bist_mode``
     - in
     - 1
     - static
     - south
     - Held at 1 for a whole MBIST session
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - south
     - A rising edge starts March C-
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - south
     - Registered. High from the end of a March C- run until reset
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - south
     - Registered. Valid while ``bist_done`` is high. 1 when any macro failed

Pages, regions and channels
---------------------------

A page is 4 KB and a region 64 KB. These fields are taken from the line address.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Field
     - Bits of ``host_rd_addr``
     - Bits of the page
   * - Page (40 bits, as on ``fb_page``, ``pf_page``, ``cpl_page``)
     - [45:6]
     - [39:0]
   * - Region (36 bits)
     - [45:10]
     - [39:4]
   * - Page within its region
     - [9:6]
     - [3:0]
   * - Channel
     - [9:6]
     - [3:0]
   * - Stream-table set
     - [16:10]
     - [10:4]
   * - Dedupe-table set
     - [12:6]
     - [6:0]

Stream-table sets and dedupe-table sets matter to you only when you aim traffic at one set.

Handshakes
==========

Host reads
----------

A host read is taken on a rising edge of ``clk`` on which ``host_rd_valid`` and
``host_rd_ready`` are both high. The DRAM-cache controller must keep ``host_rd_valid`` and the
payload steady until the read is taken. ``host_rd_ready`` is registered and does not depend on
``host_rd_valid``. After the init walk it stays high in every cycle, whatever happens
downstream, and it is low during reset, during the init walk and while ``bist_mode`` is 1.
Every read is used, hit or miss. A read that misses becomes a demand record, unless its page
is one of the 64 pages recorded last and has had no completion since (the intake's filter of
recently recorded pages).

Prefetch requests
-----------------

A request is taken on a rising edge of ``clk`` on which ``pf_valid`` and ``pf_ready`` are both
high. Once ``pf_valid`` is high, it stays high and ``pf_page``, ``pf_channel`` and
``pf_priority`` stay steady until the request is taken, however long ``pf_ready`` stays low.
``pf_valid`` does not depend on ``pf_ready``. ``pf_valid`` is low during reset, the init walk and
the hold-off, and while ``bist_mode`` is 1. The back end must meet the maximum fill latency and
the merge rule in the specification's conditions on the flash back end.

Dedupe rule
-----------

After page P has left on ``pf_*``, or has arrived as a host read that misses, P does not leave
on ``pf_*`` again until a completion of P arrives on ``cpl_*``.

There is one exception, because a valid request cannot be withdrawn. Call the ``clk`` cycle
that ends on the edge that takes a host read miss on P its handshake cycle, and number the
cycles after it 1, 2, 3 and so on. A prefetch of P that ``pf_valid`` shows in any cycle up to
and including cycle 3 still leaves when ``pf_ready`` takes it, however long that takes. A
prefetch of P that would first be shown in cycle 4 or later is removed from the issue queue
and does not leave before the completion of P. The three cycles are the intake's port register,
the demand record and its search of the issue queue. The back end's merge rule covers the
exception.

Completions and feedback
------------------------

Completions and feedback have no ready. The block takes one completion and one feedback
message in every cycle in which its valid is high, and never loses one to a busy unit. A
completion that matches no outstanding fill is counted in ``CPL_UNMATCHED``. Feedback for a
region that is not in the feedback table takes the next of its 16 entries in ring order, and
the counts of the region held there are dropped and counted in ``FB_DROPPED``.

AXI4-Lite
---------

The slave has a 12-bit byte address, 32-bit data and no PROT. Its handshake rules, and the
outcome when writes and reads meet, are given under AXI4-Lite slave in the specification's
section on clocks, resets, MBIST and registers. The slave answers OKAY at every mapped
address, ignores a write to a read-only register and answers SLVERR at an unmapped address.

Registers
=========

Every register is 32 bits at a word-aligned byte address.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50FE0100
     - [31:0] block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000201
     - [0] ``PF_ENABLE``, reads give candidates. Requests already queued still leave.
       [10:8] ``CONF_THRESHOLD``, stream confidence needed for a prefetch
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000002
     - [0] ``INIT_DONE``. [1] ``HOLDOFF``, no prefetch leaves yet. [2] ``BIST_DONE``.
       [3] ``BIST_FAIL``. [4] ``BIST_MODE``, the pin one ``clk`` cycle late
   * - 0x00C
     - ``FILL_TIMEOUT``
     - RW
     - 0x00020000
     - [23:0] scrub timeout and hold-off length in ``clk`` cycles. Must be at least the back
       end's maximum fill latency in ``clk`` cycles + 64. The reset value covers 154.0 us of
       fill latency at 850 MHz and 137.8 us at 950 MHz
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - 0
     - [19:0] fail flag of each macro
   * - 0x014
     - ``BIST_CYCLES``
     - RO
     - 0
     - [19:0] ``clk`` cycles of the last March C- run
   * - 0x020 to 0x058
     - counters
     - RO
     - 0
     - see `Counters`_
   * - 0x080 + 4c
     - ``CHAN_LATENCY[c]``
     - RO
     - 2048
     - [19:0] average fill latency of channel c (0 to 15) in ``clk`` cycles

Reset sets ``HOLDOFF``, so ``STATUS`` reads 0x00000002 from the end of the AXI reset until the
init walk ends, with ``bist_mode`` at 0. ``BIST_MODE`` follows the pin, so in an MBIST session
the same reads give 0x00000012.

``FILL_TIMEOUT`` is read live by the hold-off counter, so you can shorten a hold-off that is
running. ``CHAN_LATENCY[c]`` is the latency monitor's average for channel c (Latency monitor,
in the stream section of the specification). A sample runs from the write of the page's dedupe
entry to the completion, as given under Completions in the dedupe section, so it includes the
time that a prefetch waited in the issue queue or under ``pf_ready`` low.

Bit n of ``BIST_RESULT`` belongs to macro n, numbered as under Memory BIST in the
specification.

Counters
--------

Every counter is 32 bits, read-only, cleared by reset and wraps at 2\ :sup:`32`. When an event
is counted, and what a read returns while counting goes on, is given with the AXI4-Lite slave
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Address
     - Name
     - Counts
   * - 0x020
     - ``HOST_READS``
     - Host reads taken
   * - 0x024
     - ``DEMAND_RECORDS``
     - Misses recorded after the recent-page filter
   * - 0x028
     - ``CANDIDATES``
     - Candidates from the stream table
   * - 0x02C
     - ``PREFETCHES``
     - Handshakes on ``pf_*``
   * - 0x030
     - ``DEDUPE_DROPS``
     - Candidates dropped in the dedupe table because the page is outstanding or waits as a
       demand record, the set is marked, or the set has fewer than two free ways
   * - 0x034
     - ``COMPLETIONS``
     - ``cpl_valid`` taken after the init walk, in MBIST too
   * - 0x038
     - ``CPL_UNMATCHED``
     - Completions that matched no entry and no waiting demand record
   * - 0x03C
     - ``SCRUBBED``
     - Entries cleared by the scrub
   * - 0x040
     - ``FB_RECEIVED``
     - ``fb_valid`` with status 01 or 10, after the init walk
   * - 0x044
     - ``FB_DROPPED``
     - Feedback entries dropped because the feedback table was full
   * - 0x048
     - ``RESET_DROPS``
     - Completions and feedback dropped during the init walk, up to 2 a cycle
   * - 0x04C
     - ``UNTRACKED_MARKS``
     - Sets marked by a demand record that could not be kept
   * - 0x050
     - ``QUEUE_REMOVED``
     - Queued prefetches removed by a demand record
   * - 0x054
     - ``SLOT_LOST``
     - Candidates that got no dedupe lookup, because a completion took the read port, the
       issue queue had no room or the hold-off was running
   * - 0x058
     - ``FB_IGNORED``
     - ``fb_valid`` with status 00 or 11, after the init walk

Reset and start-up
==================

There is one reset pin, and both clock domains are reset together. Its minimum length, the
edges at which each output falls and the release sequence up to the first host read are given
under Resets in the specification's section on clocks, resets, MBIST and registers, and the
init walk that follows the core reset under Init walk. The AXI4-Lite slave can be used from
the first AXI transfer edge of that sequence, long before the init walk ends.

The hold-off starts when the core reset ends. Until ``HOLDOFF`` falls, host reads are taken,
demand records are kept and completions are handled, but no request leaves on ``pf_*``, and
candidates are counted in ``SLOT_LOST``. When it falls, and how it follows a new value of
``FILL_TIMEOUT``, is given under Hold-off in the dedupe section.

To run memory BIST, follow the steps under Memory BIST in the specification. While
``bist_mode`` is 1, ``host_rd_ready`` and ``pf_valid`` stay low, and you leave the session
through a reset.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one page, set or register, or says
that their order is free. The specification's section on the dedupe table and issue queue
gives the cycle-by-cycle outcomes inside the dedupe table, counted from the cycle in which
each request reaches it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A completion of page P and a candidate for P
     - A candidate that reaches the dedupe table no later than the completion is handled
       first and is dropped if P is outstanding. One that arrives in the cycle after the
       completion is lost to it (``SLOT_LOST``), whatever its page. A later one finds P
       cleared and is allocated.
   * - A completion of page P while a request for P is queued, held on ``pf_*``, or leaving
     - Nothing is cleared and no waiting demand record is removed, but a latency sample is
       still given. That request starts a fill of its own, and its entry stays until that
       fill completes.
   * - A host read that misses on page P while a prefetch of P waits in the issue queue
     - The demand record removes the queued prefetch (``QUEUE_REMOVED``), unless the
       prefetch reaches ``pf_*`` by cycle 3 after the read's handshake cycle (see
       `Dedupe rule`_).
   * - A host read that misses on page P while a prefetch of P is on ``pf_*``
     - The prefetch leaves when ``pf_ready`` takes it. This is the exception to the dedupe
       rule, and the back end's merge rule covers it.
   * - A candidate for page P while a demand record of P waits or is outstanding
     - The candidate is dropped (``DEDUPE_DROPS``).
   * - A demand record of P and a completion of P
     - The record is cleared if it reached the dedupe table before the completion, and kept if
       it arrived in the same cycle or later.
   * - Two candidates for one dedupe set, any number of cycles apart
     - The second sees the first's allocation. For one page it is dropped. For two pages each
       gets a way while the set has two free ways, and otherwise the second is dropped
       (``DEDUPE_DROPS``), because the last free way is kept for demand records.
   * - A candidate for a set marked as holding an untracked fill
     - Dropped (``DEDUPE_DROPS``). A mark stands for at least ``FILL_TIMEOUT`` and at most
       2 x ``FILL_TIMEOUT`` + 1 cycles, unless the completion of its page, or a check that
       finds the page in the table, releases it earlier.
   * - A demand record that cannot be kept (set full, or queue full)
     - The set is marked (``UNTRACKED_MARKS``). The host read is still taken.
   * - A demand record of P that marks its set, and a completion of P
     - If the record reached the dedupe table before the completion, and its mark took an entry
       of the 2-entry list of marks, the completion releases the mark. Candidates into the set
       are then allocated again once two of its ways are free. A completion in the record's
       cycle or earlier leaves the mark to time out, and so does any completion when the set
       was already marked or both list entries were taken.
   * - A completion of a page held in more than one way
     - Every way is cleared, and one latency sample is given.
   * - A completion that matches no entry and no waiting demand record
     - Counted in ``CPL_UNMATCHED``, with no sample.
   * - Any transfer that completes between the fall of ``rst_n`` and the edge at which its
       port's outputs fall
     - Order free. It may or may not take effect.
   * - Completions and feedback during reset
     - Lost and not counted.
   * - Completions and feedback during the init walk
     - Dropped and counted in ``RESET_DROPS``.
   * - Completions during the hold-off
     - Handled as in normal operation.
   * - Completions while ``bist_mode`` is 1
     - Counted in ``COMPLETIONS`` and otherwise ignored.
   * - Feedback while ``bist_mode`` is 1
     - Taken into the feedback table and counted in ``FB_RECEIVED``, ``FB_IGNORED`` and
       ``FB_DROPPED`` as in normal operation. No stream reads it, and the reset that ends the
       session clears the table.
   * - An AXI write and an AXI read, in any order of AW, W and AR
     - As given under AXI4-Lite slave in the specification.
