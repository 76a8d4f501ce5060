950 MHz grade: measurement and RTL changes
==========================================

Release 1.0's RTL was synthesized and placed with the 950 MHz grade's constraints (``clk``
1,052 ns, scan flops and clock gates in, 5% derates, 10% on the macros, 35 ps setup
uncertainty, every port budget in ps as at 850 MHz). This is run G0. Its endpoints at SS in
``func`` were sorted by slack bin and path class with ``make report-classes``
(``flow/report_classes.tcl``), which names a class by the unit of its launching and capturing
register or macro. The classes ordered the RTL changes, which were then placed as run G1.
Placement has ideal clocks and parasitics estimated from placement.

Cause
-----

Before timing repair, at global placement, G0 missed on 3,719 endpoints::

  SLACK BINS global func (ps, 3719 endpoints under 0)
       below to     -150     229
        -150 to     -100     704
        -100 to      -50    2313
         -50 to      -25     220
         -25 to        0     253

The worst classes, with the depth of their worst path in cell stages:

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 8 30

   * - class (launch -> capture)
     - worst (ps)
     - endpoints
     - depth
     - what the path does
   * - demand queue -> demand queue (``head_onehot``)
     - -190.5
     - 359
     - 29
     - the head's state through the completion kill and the pick back to the head
   * - demand queue -> marks (``entry_age``)
     - -178.3
     - 218
     - 25
     - the same head logic, then the mark list's update
   * - stream way macro -> ``s3_way_age``
     - -171.1
     - 16
     - 25
     - 240 ps of statistics macro read, about 110 ps of wire, then a 20-bit subtract as a ripple
       of 18 ``MAJx2`` stages for the idle time's two age thresholds
   * - demand queue -> dedupe macro pins
     - -170.2
     - 32
     - 25
     - the free-way pick onto the SRAM wrapper's write pins
   * - issue queue -> ``probe_port``
     - -139.5
     - 45
     - 29
     - a 40-bit demand compare, the oldest-live-entry select, the entry mux and a second 40-bit
       compare
   * - dedupe -> intake ``filter_page``
     - -118.4
     - 2,689
     - 21
     - the registered completion's 64 filter compares feeding the enable of every filter register
   * - stream -> ``s4_carry_state``
     - -110.4
     - 27
     - 26
     - the inter-arrival average of the forwarded entry
   * - dedupe -> ``u_latency.chan_latency``
     - -101.5
     - 80
     - 28
     - a 16-way read of the channel's average, the moving-average sums and the write back
   * - ``d2_now`` -> ``lat_cycles``
     - -82.1
     - 20
     - 27
     - the stamp subtract followed by a compare with the 20-bit limit
   * - demand queue -> dedupe read clock gate enable
     - -81.4
     - 4
     - 22
     - the D0 arbitration into the gate's enable

Timing repair (sizing, 1,635 swaps to SLVT, 122 buffers) then brought G0 to -13.9 ps at placement,
with 12,129.2 um2 of cells and taps (52.8% of the core L) against release 1.0's 11,870.6 um2 at
the same stage. The clock tree and routing cost margin after that: in a trial of the later stages
on G0, setup read -17.7 ps after the tree and hold repair and -65.0 ps at global route before
repair, and G0's extra area left little of the utilization band for the tree.

Fix
---

Each change keeps every result in its cycle, so the function at the ports, the pipelines and the
models are unchanged. Each changed module except the dedupe table is proved equal to its
release version (``make formal``, Timing equivalence proofs in the models chapter).

- Issue queue: the demand-page compare is made a cycle ahead from the next entry pages, the oldest
  live entry is picked one-hot from masks of the head and count, and the probe compare of every
  entry is formed beside the select.
- Intake: the record decision compares the registered completion with the miss directly, so the
  completion compares drive only the valid bits.
- Stream way: idle >= 2^k holds exactly when bits 19 to k of the difference are not all zero,
  which is decided from equalities of the way's last time against the read time and the read
  time less one (registered in S2) and a short borrow, with no carry chain after the macro.
- Demand queue: the head's valid bit and set are registers, and the next head is found for each
  outcome of pop and push before those late signals choose.
- Timers: the mark counter holds its cycle number, so the swap compare has no increment ahead.
- Dedupe table: the fill-latency clamp tests bits 23 to 20 of the difference.

Two changes were tried and taken back, because the flow built them slower: a carry-save form of
the inter-arrival average (worst path of its class -134.9 to -252.9 ps) and a single rounded sum
in the latency monitor (-101.5 to -143.6 ps). Two more were left out because no proof covered
them: a D0 page read from the head and a pick term of the dedupe table.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - endpoints below 0 before repair
     - worst before repair (ps)
     - placed WNS / TNS (ps)
     - cells and taps placed (um2)
     - SLVT cells
   * - G0
     - release 1.0
     - 3,719
     - -190.5
     - -13.9 / -57.0
     - 12,129.2 (52.8%)
     - 1,573 (1.9%)
   * - G1
     - eafbe39
     - 1,549
     - -163.7
     - +0.3 / 0
     - 11,988.0 (52.4%)
     - 441 (0.5%)

Synthesis gave 16,614.9 um2 with the macros for G1 against 16,646.8 for G0. The targeted classes
at global placement in G1: ``head_onehot`` -97.9 (was -190.5), demand queue to marks -84.5 (was
-178.3), the way age gone from the list (was -171.1), dedupe macro pins -112.8 (was -170.2),
``probe_port`` gone (was -139.5), completion to filter gone (was -118.4), ``lat_cycles``
-68.9 (was -82.1). The classes that now lead, before repair, are the candidate page
(-163.7), ``s4_carry_page`` (-140.5) and the mark list (-113.4). Placement varies by 20 to 45 ps
between netlists on classes that did not change, so a small difference is not a result.

G1's placed timing is within 5% of 1.052 ns with everything in, so the RTL was frozen at it
for the grade. The layout of G1 then showed that the dedupe table's remaining depth decided the
routed result (``grade-950-layout.rst``), and the RTL freeze for the grade moved to run G2's
commit ``a8ab3fc`` (below). The port paths at G1's placement, with ideal clocks, keep at least 78.1 ps
(``pf_ready``). With the tree built on G0 (``make report-classes REPORT_CLASSES_DB=...cts.odb``,
mean clock arrival at the registers 265.1 ps), the worst path of each port group was::

  group        dir     slack  clock ps  register
  host_rd      in     +315.6     295.2  u_intake.rd_hit$_SDFF_PP0_/D
  host_rd_ready out    +326.0     284.1  u_intake.host_rd_ready$_SDFF_PP0_/QN
  fb           in     +278.2     284.3  u_stream.u_feedback.fb_q_region[21]$_SDFF_PP0_/D
  cpl          in     +224.4     298.4  u_dedupe.cpl_channel_held[1]$_SDFF_PP0_/D
  pf           out    +184.9     286.3  u_dedupe.u_issue.pf_valid$_SDFFE_PP0P_/QN
  pf_ready     in      +61.9     289.4  u_dedupe.u_issue.pf_priority[3]$_SDFFE_PP0P_/D
  axi          in     +329.2     295.5  u_regs.axi_rdata[5]$_SDFFE_PP0P_/D
  axi_clk_phase out    +338.1     289.8  u_clock.divide$_SDFF_PP0_/QN
  bist_start   in     +224.5     286.9  u_mbist.start_sample$_SDFF_PP0_/D
  bist         out    +248.5     288.5  u_mbist.bist_fail$_SDFFE_PP0P_/QN

The ``pf_*`` budget inside the block is 427 ps from the mean arrival less the launching
register's offset from it, here 21.2 ps, and the path used 221 ps of it. No port path is
near its limit at the grade.

Second version of the dedupe changes (G2)
-----------------------------------------

G1's dedupe changes shortened the head loop but left two 128-way lookups of the valid flops in
it: the head's row (``head_row``), on which the blocked test, the pick, the pop and the next
head depend, and D2's row, on which the completion and check kills depend. The second version
keeps, for each queued record, the valid bits of its set in a register, updated in every cycle
with that cycle's clears and allocations, so the head's row is an 8-way pick of registers. D1
looks up its set and folds in the cycle's writes, so D2's row is a register too. The next head
is searched before the pop is known, D3 and M1 keep one-hot copies of their ways, the marks
decode both possible sets ahead of the late choice, the fill-latency subtract is split between
D1 and D2, and the timers count one ahead. The issue queue, intake and stream changes of G1
stay.

No formal proof of this version closed. The proof is split into one task for each group of
registers, and the rows and table tasks did not finish in 12 minutes each. The change is checked
by ``make equiv-dedupe``, a Verilator miter of the release and the new dedupe table with their
queue, marks, timers and issue queue, which compares every port and macro pin in every cycle
over 400 seeds of 250,000 cycles (100 M cycles, 95 s) under random traffic, resets and BIST
phases, and catches a copy whose registered D2 row misses D2's own allocation at cycle 109. It
is part of ``make formal`` and so of CI.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - endpoints below 0 before repair
     - worst before repair (ps)
     - placed WNS / TNS (ps)
   * - G2
     - a8ab3fc
     - 97
     - -86.0
     - +0.5 / 0

G2's classes before repair are led by the stream table's ``s4_carry_state`` (-86.0 ps), the
candidate page (-39.3) and the latency monitor (-34.9). No dedupe class is below 0. Synthesis
gave 16,554.0 um2 with the macros, against 16,614.9 for G1. The bench passes 15 of 15 at both periods.

Function checks
---------------

``signoff run signoff/buea_pfe.toml --only lock,design,bench,coverage,mutants`` on G1's RTL
passed lock, design, bench (15 of 15) and coverage, and the bench passed at 1.052 ns too. The
mutants were drawn again in every changed module and missed the first bar by one::

  FAIL  mutants      1 of 2 items passed, 668 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control-logic draw caught 20 of 20. The survivors of the first draw:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - why no run catches it
   * - 6
     - ``way_age[0]`` of stream way 7 inverted
     - Only victim choice reads the age class, and only in a set whose eight ways are all
       valid. The directed check that fills a set (stale way) evicts by confidence, and no
       check tells victims apart by age.
   * - 26
     - ``middle_prior`` of stream way 3 stuck at 0
     - The same: it changes the short age class in some time windows.
   * - 27
     - bit 2 of the issue queue's count inverted in the window test
     - It only delays a load in a cycle in which a removed entry heads the queue and four or
       more entries wait. No check bounds that delay.
   * - 9
     - bit 2 of ``tail_set`` stuck at 0 in the demand queue
     - Argued equivalent: the tail's set becomes the head's set only when the queue empties,
       when the head is not valid and its set is not read. Not proved.
   * - 3
     - a BIST read enable of stream way 0 stuck at 1
     - Argued equivalent, as on release 1.0's draw. Not proved.

A better test for 6 and 26 was written as a check bound into ``pfe_stream_table``, which
compares each way's age class with the idle time in every cycle. Sign-off refused it::

  FAIL  design       13 of 14 items passed, 7 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/pfe_tb_stream_checks.sv:35 bind pfe_stream_table

A check at the ports would have to predict every eviction of the workload to see these mutants,
which takes a model of the whole stream table in the bench, and a directed check of eviction by
age needs new stimulus, which is a change to the locked testbench. Neither was written. The miss is listed in ``signoff/pending``,
with which the same run ends in ``SIGNOFF PARTIAL`` with ``open: mutants``.

G2's RTL draws again in the dedupe files. The same run on it caught 24 of 30 (1 proved
equivalent) and 19 of 20 in control logic (1 proved equivalent). The survivors of the first
draw are 3, 26 and 27 as above, 5 (``way_age[0]`` of way 7 inverted, as 6 above), 8 (bit 3 of
the demand set stuck at 1 in the mark list's compare for a repeated mark) and 20 (bit 11 of the
epoch counter's reset value inverted, which shortens the first age epoch after reset). 8 and 20
were not examined further. ``signoff/pending`` gives these figures.

Not checked here: the tree, routing and sign-off of G1, which the next record covers.
