=========================
Buea-PFE specification
=========================

The design
==========

Buea-PFE is the page prefetcher of the CXL flash-backed memory expander. The expander serves
its x8 Gen5 host link from a DRAM cache that sits in front of flash. The prefetcher sees every
host read on the CXL.mem request path, hit or miss in the DRAM cache, learns sequential and
strided page streams from them, and asks the flash back end for pages far enough ahead of each
stream to cover the fill latency that it measures on each flash channel.

The DRAM-cache controller sends the demand fills itself, and this block sends prefetches only.
It keeps every outstanding fill, demand or prefetch, in its dedupe table, and the whole design
is built around the rule that this allows. Once a page has left on ``pf_*`` or has arrived as a
host read miss, it does not leave on ``pf_*`` again until its completion arrives on ``cpl_*``.
This is the dedupe rule. Its one exception, a prefetch that is already on ``pf_*`` when the
host misses on its page, is stated in cycles under Dedupe rule in the interface document.

The block is one flat level (``buea_pfe``) of about 73,000 logic cells and 20 SRAM macros
(``fakeregfile_128x64``, 1R1W, 128 x 64) in ASAP7, clocked at 850 MHz at the slow corner
(SS, 0.63 V, 100 C), with scan and memory BIST. The same layout is also signed off as a
950 MHz speed grade (1.052 ns), whose function at the ports is the same. `Planned size`_ explains why it is larger than
the requirements' estimate. Its outline is an L, because the DRAM-cache controller sits in the
notch. The ports and registers are specified in the Buea-PFE interface document, and the
chip-level view is given in the integration notes.

Performance targets
-------------------

The testbench measures each of these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Value
     - Bench figure
   * - Host reads accepted after init, whatever happens downstream
     - one every cycle
     - ``host_reads_per_cycle``
   * - Prefetches while candidates exist and ``pf_ready`` is high
     - one in every cycle that no completion takes
     - ``prefetches_per_free_cycle``
   * - First prefetch request at ``pf_valid`` after the host read that triggers it, without
       contention
     - at most 11 cycles
     - ``first_prefetch_cycles``
   * - Full March C- run on all 20 macros
     - under 20,000 cycles
     - ``mbist_cycles``

One host read a cycle is 850 M reads/s, against the 500 M reads/s of the host link.

Normal operation
================

Data flow
---------

A host read is taken into the intake's skid register. Every read, hit or miss, goes to the
stream table as a page number (the line address without its low 6 bits). A read that misses
in the DRAM cache also becomes a demand record, unless the intake's filter of 64 recently
recorded pages already holds its page. The demand record goes to the dedupe table, which
marks the page as outstanding with a timestamp.

The stream table looks the page up by its 64 KB region in all ways at once. On a hit it
updates the stream's stride, confidence and page inter-arrival time. When the confidence
reaches ``CONF_THRESHOLD`` and ``PF_ENABLE`` is set, it sends a candidate page, which is the
page plus the stride times the stream's distance. The distance controller sets that distance
in strides from the measured fill latency and the stream's page rate, clamped to 1 to 32, and
cuts it back when cache feedback reports prefetched pages evicted unused. The candidate's
priority, which leaves on ``pf_priority``, follows from the distance alone.

The dedupe table drops a candidate whose page is already outstanding, as a demand or as a
prefetch, or whose set is marked as holding an untracked fill. Otherwise it allocates a way
with the issue time and pushes the request into the issue queue, which drives ``pf_*`` to the
flash back end. When the back end returns the page on ``cpl_*``, the dedupe table clears every
way that holds it and passes the fill latency to the latency monitor. The monitor keeps a
moving average for each of the 16 flash channels, and the distance controller reads it.

Cache feedback on ``fb_*`` needs no read slot in either table. Its used and unused counts are
added to a small feedback table by region, and each stream update takes the counts for its
own region and for the regions that its prefetches reach.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit (module)
     - Job
     - Storage
   * - Intake (``pfe_intake``)
     - Skid register at the port, demand records for misses, 64-entry filter of recently
       recorded pages
     - flops
   * - Stream table (``pfe_stream_table``)
     - Lookup, hit select across the ways, stride and confidence update, victim choice,
       candidate page
     - 8 ways, each with a tag macro and a statistics macro (16 macros)
   * - Region carry table (``pfe_carry_table``)
     - State of streams that step into another region
     - flops
   * - Stride history (``pfe_stride_history``)
     - Pages of recent reads that found no stream, from which strides of 16 pages or more are
       learned
     - flops
   * - Feedback table (``pfe_feedback_table``)
     - Used and unused counts by region, taken by stream updates
     - flops
   * - Distance controller (``pfe_distance_ctrl``)
     - Distance = fill latency x page rate, clamped to 1 to 32, cut back on unused feedback
     - flops
   * - Latency monitor (``pfe_latency_monitor``)
     - Moving average of fill latency for each of 16 channels
     - flops
   * - Dedupe table (``pfe_dedupe_table``)
     - Outstanding fills with issue timestamps, demand-record queue, untracked-set marks,
       scrub
     - 4 macros, valid bits in flops
   * - Issue queue (``pfe_issue_queue``)
     - Fill requests to the back end, 8 deep, valid/ready
     - flops
   * - Registers (``pfe_axi_regs``, ``pfe_counters``)
     - AXI4-Lite slave on ``axi_clk``, control, counters, BIST results
     - flops
   * - MBIST (``pfe_mbist``)
     - Init walk after reset, March C- controller for the 20 collars
     - flops
   * - Clocking (``pfe_clock_div``, ``pfe_clock_gate``, ``pfe_sync``)
     - Divide-by-2 clock gate for ``axi_clk``, clock-gate and reset-synchronizer wrappers
     -
   * - SRAM wrapper (``pfe_sram_128x64``)
     - One macro with its BIST collar and a clock gate on each clock pin
     - 1 macro

The number of stream ways is the parameter ``STREAM_WAYS``. Each way holds 128 streams, so the
table tracks 1,024 streams at the planned 8 ways. The architects accept 6 to 8, and
`Planned size`_ gives the reason for keeping 8.

Pipelines
---------

The stream table takes one host read a cycle through stages S0 to S5. S1 addresses all 16
stream macros, S2 compares the region tags of all ways and merges the hit at the inner corner,
S3 computes the update, S4 writes both macros of the way and forms the candidate page, and S5
hands the candidate to the dedupe table. A stream can hit on consecutive cycles, so S2 takes
the updates still in S3 and S4, and the row written on the edge that captured its own read
(held for one more cycle in S5). The macro's result for a read and a write of one row on one
edge is undefined, and the design never relies on it. The stages, and the register from which
a read takes each earlier update, are given under Intake and stream side.

The dedupe table has one read slot a cycle. D0 gives it to a completion first, then to a
prefetch candidate, and leaves it otherwise to the idle-slot work. D1 compares the 4 ways
against the newest writes of the row (D2, D3 and D4) and the demand records still waiting, D2
clears, drops or allocates, and D3 writes the macro. A demand record takes no read slot. It is
written through the write port of a free way and waits in a small queue that candidates also
search, so the intake never stalls for the dedupe table. The stages and every outcome are
given under Dedupe table and issue queue.

First-prefetch latency
----------------------

Without contention a host read gives its first request at ``pf_valid`` 9 cycles after it is
taken. Cycle 0 is the cycle in which the read sits in the intake's port register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Port register (S0)
   * - 1 to 4
     - S1, S2, S3, S4
   * - 5
     - Candidate (S5) and D0
   * - 6, 7
     - D1, D2
   * - 8
     - Issue queue
   * - 9
     - ``pf_valid``

The budget is 11 cycles, so 2 cycles are left. The testbench's streams run measures the same
9 cycles, from the edge that takes the read to the edge after which ``pf_valid`` is high.

Conditions on the flash back end
================================

The block can keep the dedupe rule only if the flash back end and the DRAM-cache controller
meet three conditions.

Maximum fill latency
   The back end must complete every fill on ``cpl_*`` within ``FILL_TIMEOUT`` - 64 cycles of
   its request. For a prefetch the time runs from the handshake on ``pf_*``, and for a demand
   fill from the host read that missed. ``FILL_TIMEOUT`` counts ``clk`` cycles, so the time
   that it covers depends on the grade. At its reset value (131,072 cycles) the limit is
   131,008 cycles, which is 154.0 us at 850 MHz (1.176 ns) and 137.8 us at the 950 MHz grade
   (1.052 ns). If your back end can take longer, program ``FILL_TIMEOUT`` before traffic
   starts to at least the back end's maximum fill latency divided by the ``clk`` period, plus
   64, rounded up. For example, a back end whose fills take at most 145 us needs at least
   123,364 cycles at 850 MHz and 137,897 cycles at 950 MHz, so the reset value serves it at
   850 MHz only. A value programmed for the 950 MHz grade also serves the product.

Merge rule
   The back end must merge a request for a page that it is already fetching into that fill,
   and return exactly one completion for the page.

Demand-fill order
   The DRAM-cache controller's demand fill for a missed page must reach the back end no later
   than the cycle in which the block takes the host read. A demand fill that arrives after a
   prefetch of the same page has completed starts a second fill that the block does not know
   of.

The scrub clears entries that are at least ``FILL_TIMEOUT`` old and counts them. An entry's age
counts only cycles in which ``pf_*`` is not stalled (``pf_valid`` high and ``pf_ready`` low), so
a long stall on ``pf_ready`` never scrubs an entry whose request has not left yet. The 64
cycles cover the unstalled cycles that an entry can spend in the issue queue and the
``pf_*`` register, and the completion's path from its port to the table, as worked out under
Protocol and pipeline models. A fill that completes later than this limit can find its entry
already scrubbed, and its page can then be sent a second time.

The merge rule covers two cases in which the DRAM-cache controller and the block both ask for
one page. In the first, a host read misses on a page whose prefetch has already left. In the
second, a prefetch that is on ``pf_*`` within three cycles of a host read miss on its page
cannot be withdrawn, so it leaves later. This second case is the one exception to the dedupe
rule. In both cases the back end must treat the two requests as one fill. A prefetch of the
page that still waits in the issue queue after that window is removed by the demand record
and never leaves.

After every reset, including the reset that ends MBIST, no prefetch leaves until one
``FILL_TIMEOUT`` has passed (the hold-off), because fills sent before the reset can still
complete. Demand records are kept during the hold-off.

Clocking and resets
===================

The block has one clock pin, ``clk``, on the south edge among the test and AXI pins. It carries the core
clock in func and mbist and the scan clock (``scan_clk``) in shift. ``axi_clk`` is ``clk``
through a clock-gate cell whose enable toggles on every ``clk`` cycle, so its rising edges fall
on every second ``clk`` edge and every path between the two clocks is synchronous. The divider
runs through reset, so the AXI registers see their synchronous reset on ``axi_clk`` edges, and
it is aligned once after each release of ``rst_n``. A second flop with the divider's next value
drives ``axi_clk_phase``, which the chip uses to align its AXI master. The gate's test enable is
``test_mode``, so it is held open in shift and every flop shifts on ``scan_clk``. The periods,
uncertainties and the case analysis of each mode are given under Timing constraints.

``rst_n`` is asynchronous at the pin and reaches nothing but a 2-flop synchronizer. Its output
is stretched by 4 cycles into ``rst``, the synchronous, active-high reset of every ``clk``
register, and ``rst`` registered on ``axi_clk`` resets the AXI domain. No ASAP7 scan flop has an
asynchronous reset, so the synchronizer flops are the only asynchronous flops, and they are
left out of the scan chains. The macros are not reset. After reset the init walk writes all
128 rows of the 20 macros with zeros, while the hold-off counts from the end of ``rst``. The
reset sequence edge by edge, and the minimum length of ``rst_n``, are given under Resets in
Clocks, resets, MBIST and registers.

MBIST runs March C- with solid backgrounds from one controller on two groups of ten macros,
one after the other, with the clocks of the idle group's macros gated. Memory BIST, under
Clocks, resets, MBIST and registers, gives the algorithm and the length of the run.

Sizes and margins
=================

Planned size
------------

The requirements estimate about 50,000 cells. The first synthesis of the full design (ORFS,
ASAP7 LVT cells, before scan, ``STREAM_WAYS`` = 8) gave 72,213 cells, synthesis buffers
included. The synthesis at RTL freeze gave 73,138 logic cells (buffers and ties aside, as the
sign-off size check counts them) and 87,499 in all; the 64-page intake filter added about
10,000 of them. The planned size is therefore about 73,000 logic cells, and ``STREAM_WAYS``
stays at 8.

The stream ways are the parameter that moves size most, and 6 ways are accepted, so they were
weighed first. One stream way with its two SRAM wrappers is about 1,100 cells. In generic gates
the way's compare and hit gating take about 350 to 390, and each wrapper with its collar muxes,
clock gates and compare about 230. Six ways would save about 2,300 cells (3%) and give up 4 of
the 20 macros and a quarter of the streams, and the block would still be far above 50,000
cells.

Outline
-------

The bounding box is W x H with W = 2H. The notch takes the upper-right corner, from 0.6W to W
and from 0.5H to H, so the die, which is the L, has an area of

.. math::

   A_L = WH - 0.4W \cdot 0.5H = 0.8\,WH = 1.6\,H^2

The core is the same L inset by a margin m = 2.16 um on every side. The L's perimeter is 6H
and it has five outer corners and one inner corner, so the core's area is

.. math::

   A_{core} = 1.6\,H^2 - 6\,mH + 4\,m^2

Utilization is standard cells, tap and end-cap cells and macros over the core, and the outline
is sized for 53%:

.. math::

   1.6\,H^2 - 6\,mH + 4\,m^2 = \frac{1.113\,A_{cells} + A_{scan} + A_{taps} + A_{macros}}{0.53}

A\ :sub:`cells` is the synthesized cell area with the synthesis buffers removed, and the 11.3%
allowance covers repair, port buffers, tie cells, the clock tree and hold buffers. It is what
run R2 measured from synthesis to the routed block (12,018.8 um\ :sup:`2` of cells without taps,
less the scan swap, over 10,095.4 um\ :sup:`2`). The first outline allowed 15%, the top of the
8 to 24% that runs on this platform grew, and came out 1.6 points under 53%. A\ :sub:`scan` is the
area that the scan swap adds. The taps are the kit's tap cell (0.108 x 0.27 um,
0.0292 um\ :sup:`2`), used as tap and as end cap, and are estimated at one every 25 um of row and
two end caps a row. With a row height of 0.27 um and rows of 2H in the lower arm and 1.2H in
the upper arm, that is

.. math::

   A_{taps} = \frac{H}{0.54} \left( 4 + \frac{3.2\,H}{25} \right) \times 0.0292

The taps are estimated at the H found without them, and H is then solved again with them. H
is finally rounded to the nearest multiple of 2.16 um, so that both arms hold whole rows and
the north-edge macros keep their M4 pins on track.

The figures below are those of the floorplan section, from the synthesis at RTL freeze
(``make synth``, ORFS, LVT cells, before scan, ``STREAM_WAYS`` = 8). It gave 73,160 cells
without the synthesis buffers and 10,780 flops.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Value
     - Unit
   * - Cells with the allowance, 1.113 x 10,095.4
     - 11,236.2
     - um\ :sup:`2`
   * - Scan swap
     - 785.9
     - um\ :sup:`2`
   * - Macros, 20 x 8.36 x 33.6 um
     - 5,617.9
     - um\ :sup:`2`
   * - H without taps
     - 148.29
     - um
   * - Taps at that H (about 6,300 cells)
     - 184
     - um\ :sup:`2`
   * - H with taps
     - 149.05
     - um
   * - H rounded to 69 x 2.16 um
     - 149.04
     - um

The floorplan section gives the width, the notch corner, the die and core areas and the
planned utilization that follow. Each arm is half of H high, so the 33.6 um macros stand
upright, one row of macros to an arm. The outline is derived again from the synthesis at RTL
freeze, fixed there, and never grows after that.

Metal layers
------------

The requirements allow signal routing on M1 to M7 and keep M8 and M9 for the chip's power
straps. The flow routes signals on M2 to M7 and clocks on M4 to M7, because M1 carries only the
cell pins and the rails. M8 and M9 carry nothing but the chip's power straps, which the block's
grid draws on the chip's pitch (Power grid, in the floorplan section).

Lookup cycle
------------

The lookup cycle (S2) runs from the stream macros' read clock to the merge register at the
inner corner. The farthest stream macro is about 130 um from that register. At the slow
corner, derated, it stands as follows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Item
     - ps
   * - Macro clock to read data, 218 ps in the typical view with a 10% derate (estimate)
     - 240
   * - Macro pin to the way channel
     - 15
   * - 29-bit tag compare and valid
     - 130
   * - Hit gating and way bus across four ways, about 130 um with repeaters
     - 180
   * - Merge of the two rows and register setup
     - 85
   * - 5% OCV on the data and clock paths
     - 60
   * - Setup uncertainty
     - 35
   * - Total
     - 745
   * - Period
     - 1,176 (950 MHz grade: 1,052)
   * - Slack
     - 431 (950 MHz grade: 307)

The macro figure rests on an abstract SRAM view that has a typical corner only
(0.7 V, 25 C), so it is an estimate, and so are the total and the slack. The data path sums to
650 ps, and 5% of it is 33 ps. The other 27 ps of the OCV line cover 5% late on the launch
clock and 5% early on the capture clock over about 270 ps of clock path below their common
point. Placed timing of the lookup cycle replaces this table.

IR drop
-------

The static IR-drop limit is 3% of 0.63 V, that is 18.9 mV, on each rail (drop on VDD and
rise on VSS), measured from the block's M9 supply pins, where the chip's straps feed it. The
block is flat, so this level takes the whole budget.

The macro Liberty charges 1.345 pJ on each rising and each falling edge of each clock pin.
A clock pin that runs freely at 850 MHz draws 2 x 1.345 pJ x 850 MHz = 2.29 mW, and a macro
with both pins running draws 4.57 mW, more than twice the requirements' estimate of 2.0 mW for
a macro with both ports active. Every macro clock pin therefore has its own clock gate in the
SRAM wrapper, enabled by that port's enable, and a macro draws clock power only in the cycles
in which it reads or writes. The analysis counts each macro at its Liberty power for the port
activity below, and never below 2.0 mW while both of its ports are active.

In func, at one host read a cycle, every stream macro is read in every cycle and one stream
way (two macros) is written for each read. The dedupe macros are counted with both ports
running in every cycle, because a clear or an allocation and a demand record can write
several ways in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 17 17

   * - Macros in func
     - Count
     - Reads a cycle
     - Writes a cycle
     - mW each
     - mW
   * - Stream tag and statistics
     - 16
     - 1
     - 1/8
     - 2.29 x 1.125 = 2.57
     - 41.2
   * - Dedupe
     - 4
     - 1
     - 1
     - 4.57
     - 18.3
   * - Total
     - 20
     -
     -
     -
     - 59.5

In MBIST one group of ten macros runs at a time, with one read or one write on each macro in
every cycle, and the idle group's clock pins are gated.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Macros in MBIST
     - Count
     - mW each
     - mW
   * - Active group
     - 10
     - 2.29
     - 22.9
   * - Idle group
     - 10
     - 0
     - 0
   * - Total
     -
     -
     - 22.9

Both figures stay well below the 91.5 mW that the 40 clock pins would draw if they ran freely
(40 x 2.29 mW), which is what the grid would have to carry in either mode without the gates.
The init walk writes all 20 macros at once for 128 cycles after each reset, which draws
45.7 mW while it lasts and is left out of both static figures. At 0.63 V the func figure is a
macro current of 94 mA, so the grid from the M9 pins to the macros must stay below about
0.20 ohm for the macros alone, and the logic's current adds to that. The same view gives 0.13 mW of leakage a macro, 2.6 mW in all. Every figure in this
section rests on the abstract, typical-only SRAM view and is an estimate. The sign-off power
and IR checks use the activity of the bench's workload run in func, and the block's own IR
check covers MBIST.

.. include:: spec/stream.rst

.. include:: spec/dedupe.rst

.. include:: spec/infra.rst

.. include:: spec/floorplan.rst

.. include:: spec/backend.rst

.. include:: spec/constraints.rst

.. include:: spec/models.rst

.. include:: spec/checks.rst
