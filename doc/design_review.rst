====================
Design review
====================

The plan was reviewed against the requirements before any design work, for faults in normal
operation, at limits, on errors and mode changes, and against its own budgets. Every finding
was shown with a failing case and fixed in the plan. A second review of the fixed plan found
four more cases. The tables give each case, its fix and the test or run that covers it.

Bench runs are named by their plusargs, as the testbench configuration lists them, and pass on
the RTL. The Murphi models run with ``make model`` and end in ``No error found``, and each rule
that they found is replayed with the rule taken out. Flow checks, own checks and sign-off
checks are marked "planned" until a recorded run of them exists.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every read of a one-page-stride stream misses the DRAM cache and brings both a demand
       record and a candidate. The demand records used up the dedupe read slot, so no
       prefetch left although no completion needed the slot.
     - serious
     - Demand records take no read slot. Valid bits are kept in flops, a record is written
       through the write port of a free way, and a completion clears every way that holds
       its page.
     - Run: ``+test=dedupe +seed=2`` (every read a miss on a new page, one prefetch in each of
       96 cycles without completions), ``+test=workload +seed=1``
       (``prefetches_per_free_cycle``)
   * - DR-2
     - A prefetch of page P waits in the issue queue under ``pf_ready`` low. A host read
       misses on P and the DRAM-cache controller fetches it. The queued prefetch then leaves
       too, and P reaches the back end twice.
     - serious
     - A demand record removes a queued prefetch of its page. The prefetch already held on
       ``pf_*`` cannot be withdrawn and is the one stated exception, covered by the back
       end's merge rule.
     - Run: ``+test=dedupe +seed=2`` (misses on the held page and on a queued page under
       ``pf_ready`` low), ``+test=replays +seed=5`` (``queue_kept``), Murphi message model
       (rule 6)
   * - DR-3
     - A read captured on the same edge as a write of its row got the old row, and the
       forwards had already dropped that write. Two candidates for one page three cycles
       apart were both allocated and sent.
     - serious
     - A further forward register (S5 in the stream table, D4 in the dedupe table) holds the
       row written on the edge that captured the read. The macro's read-during-write result
       is never used.
     - Run: Murphi pipeline model (rules 10 and 11), ``+test=streams`` (one stream read 1 to 5
       cycles apart), ``+test=dedupe +seed=2`` (two streams in one set and repeated candidates,
       1 to 5 cycles apart), ``+test=replays +seed=5`` (``no_d4`` and ``late_record``, offsets
       -6 to 6)
   * - DR-4
     - Twelve misses to one dedupe set filled its ways and an overflow table, and the intake
       stalled for a whole flash fill. A burst of completions also starved a demand record,
       which was lost.
     - serious
     - The intake never stalls for the dedupe table. A demand record that cannot be written
       marks its set, and candidates to a marked set are dropped.
     - Run: ``+test=dedupe +seed=2`` (sixteen misses on one dedupe set, with the port rules on
       ``host_rd_ready`` and the dedupe rule), ``+test=replays +seed=5`` (mark after a full set
       and a full queue)
   * - DR-5
     - ``axi_clk`` came from a divider aligned to reset, and nothing at the boundary told the
       chip its phase. An AXI master on the other phase has 116 ps left for every AXI path.
     - serious
     - The divider runs through reset, and the registered output ``axi_clk_phase`` gives the
       phase. The integration notes tell the chip how to align to it.
     - Run: the port rules on ``axi_clk_phase`` and the AXI edges in every bench run,
       ``+test=resets +seed=3`` and ``+test=resets +seed=4 +iterations=4`` (a reset in each
       ``clk`` cycle of an AXI transfer). Run: sign-off ``sdc``, ``clocks`` and ``slack`` with
       the output budget of ``axi_clk_phase``, all passing on the routed block (run R2)
   * - DR-6
     - A fill that completed after the scrub timeout, or after a reset had cleared the table,
       let its page be sent again while the first fill was still out.
     - serious
     - The back end's maximum fill latency is a stated condition, the scrub timeout is at
       least that, and after every reset no prefetch leaves until one timeout has passed.
     - Run: ``+test=resets +seed=3`` and ``+test=resets +seed=4 +iterations=4`` (resets in
       mid-traffic, the same pages read again), ``+test=replays +seed=5`` (``no_holdoff``,
       ``holdoff_takes_candidates``), ``+test=dedupe +seed=2`` (fills near the latency bound),
       ``+test=registers`` (the hold-off follows ``FILL_TIMEOUT``), Murphi message model
       (rules 4 and 5)
   * - DR-7
     - Unused feedback for pages two regions ahead of a distance-32 stream was looked up by
       the page's region and never reached the stream, so its distance was never cut back.
     - serious
     - Feedback is kept by region in a flop table, and every stream update takes the counts
       of the regions that its prefetches reach.
     - Run: ``+test=feedback`` (the stream reported unused rises in priority, the one reported
       used does not)
   * - DR-8
     - At one host read a cycle the stream table had no idle read slot, so all feedback was
       dropped.
     - moderate
     - The feedback table needs no read slot. Dropped feedback is counted.
     - Run: ``+test=workload +seed=1`` (feedback at one host read a cycle, ``feedback_dropped``),
       ``+test=feedback`` (more regions than the table holds, ``FB_DROPPED``)
   * - DR-9
     - Streams restarted at every 64 KB boundary and lost one or two pages in sixteen.
       Strides of 16 pages or more were never detected.
     - moderate
     - A region carry table passes a stream's state into its next region, and the stride
       field spans regions.
     - Run: ``+test=streams`` (a sequential stream across five regions, strides of 16, 17, 32
       and -16 pages)
   * - DR-10
     - The macro Liberty charges 1.345 pJ on each clock edge, 4.6 mW a macro with both clocks
       running. A locked 2.0 mW would have been added on top, so the grid was planned for a
       third of the macro current that sign-off counts. MBIST with all 40 clock pins running
       drew more still.
     - serious
     - No macro power is locked. Each macro clock pin is gated by its port's enable, MBIST
       runs two groups of ten, and the IR analysis counts each macro at no less than 2.0 mW
       with both ports active. The specification derives the figures.
     - Run: ``+test=mbist`` (two groups, 2,565 cycles), with and without ``+sram_fault`` (a
       fault in macro 6 of group A and in macro 18 of group B). Run: own checks ``check-ir-mbist``
       (1.58% on VDD, 1.54% on VSS after the clock tree, an estimate) and
       ``check-mbist-cycles``. Run: sign-off ``power`` and ``ir`` in func on the routed block
       (run R2: 74.6 mW, of which 48.4 mW in the macros; drop 1.0%, 6.97 mV)
   * - DR-11
     - The plan's own area figures gave 50.5% utilization, not 53%, and the lower row of four
       ways did not fit under the notch with its channels and halos.
     - moderate
     - The outline is derived from 53%, and the lower row of ways may run west of the notch.
       The lookup budget counts about 130 um of wire.
     - Run: ``scripts/check_placed.tcl`` outline, utilization and macros checks
       (``make flow-ci``, ``make checks-placed``; 51.4% over the L on the routed block of run
       R2) and placed timing (``make place``, +0.8 ps). Run: sign-off ``placement``, ``macros``
       and ``slack``, all passing on the routed block (run R2, setup +3.0 ps)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A host read misses on page P while a prefetch of P is already out. The DRAM-cache
       controller sends its own request for P, and a back end that treats the two as separate
       fills returns two completions. The first clears P, a new prefetch of P can leave, and
       the second completion then clears that new entry while its fill is still out.
     - serious
     - The back end merges a request for a page that it is already fetching into that fill
       and returns exactly one completion. This is a stated condition on the back end.
     - Run: Murphi message model (rule 1), ``+test=replays +seed=5`` (``held_cleared``, with the
       bench's back end merging the requests), ``+test=dedupe +seed=2`` (the held page counted as
       the one exception)
   * - DR-13
     - A prefetch allocated in the dedupe table waits behind a long ``pf_ready`` stall. Its
       age counted the stall, so the scrub cleared it before the request had even left, and
       a later candidate for the same page was sent again while the fill was out.
     - serious
     - An entry's age counts only cycles in which ``pf_*`` is not stalled.
     - Run: Murphi message model (rule 3), ``+test=replays +seed=5`` (``age_in_stall``),
       ``+test=dedupe +seed=2`` (a fill held past ``FILL_TIMEOUT`` under ``pf_ready`` low)
   * - DR-14
     - The host misses again and again on the same pages, more of them than the intake's
       filter holds. The repeated demand records filled dedupe sets, marked them as untracked
       and so dropped every candidate to them, which switched prefetching off.
     - serious
     - The intake's filter holds 64 recently recorded pages. In idle read slots waiting
       demand records are checked against the table. Repeats are removed, and marks are
       cleared. At full load no read slot is idle, so a repeated page
       can still mark a set until the mark times out or its page completes.
     - Run: ``+test=dedupe +seed=2`` (32 interleaved streams with every line a miss, no set
       marked and every stream prefetched). Full load is not covered
   * - DR-15
     - A stream with a stride of 16 pages or more enters a new region on every read. The carry
       table is keyed by the region of the stream's next page, which a stream that has not
       learned its stride cannot predict, so nothing was carried and the stride was never
       learned.
     - moderate
     - A short history of recent allocations lets a new allocation find the stream that it
       continues and learn the stride.
     - Run: ``+test=streams`` (strides of 16, 17, 32 and -16 pages found at their third page),
       ``+test=workload +seed=1`` (a stride-32 stream in the mix)

Findings after RTL freeze
=========================

Writing the directed checks for the mutant draws brought two more cases to light by reading the
RTL, and the RTL stays frozen. DR-16 was a fault of the specification. DR-17 cannot occur: a
directed check that builds the case passes on the frozen RTL, and a proof shows why.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The specification said that an arriving record is dropped when the queue is full and
       the oldest record is only waiting for a free write port. The RTL drops it whenever the
       oldest record has a free way and is not written in that cycle, because its check has
       not finished or an allocation in its set takes that way.
     - minor
     - The specification was reworded to what the RTL does (Dedupe table and issue queue,
       Untracked sets).
     - Run: ``+test=directed`` (overflow mark with the page absent and with it in the table)
   * - DR-17
     - Reading ``dchk_absent``, a demand record whose check finds it absent in a full set, in
       the cycle in which a completion of its page removes it, seemed to mark the set, which
       would then drop candidates until the mark expired although its page had arrived.
     - none
     - None needed. D0 gives its read slot to one request a cycle, and a check takes it only
       when no completion is held, so a check and a completion never share D2. A completion
       that arrives one or more cycles after the record reaches D2 after the check and releases
       the mark through the list of marks (Dedupe table and issue queue, Untracked sets).
     - Proof: ``make formal`` (no cycle with a completion and a check in D2, and none in which
       a marking check's record is removed). Run: ``+test=directed`` (completion at check,
       completions 1 to 12 cycles after a blocked record)

Review of the 950 MHz speed grade
=================================

The plan for the 950 MHz grade was reviewed in the same way, against the requirements, the
grade's section of the plan, the grade's limits and the built release, for faults at the limits
and at mode changes when one layout is signed off at two periods.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The integration notes gave the chip 3% of the supply less the block's own drop taken at
       850 MHz (MBIST 14.29 mV in the block, 4.6 mV left to the chip). At 1.052 ns the
       block's drop and the chip grid's drop from the same current both rise by up to 11.8%,
       to about 21 mV (3.35%).
     - serious
     - The chip's share is taken from the block's figures at 1.052 ns and stated in the
       integration notes as valid for both grades. If the share left is too small, MBIST runs
       in more groups.
     - Sign-off ``ir`` of ``buea_pfe_950`` (run G2: 1.06% in func); own MBIST IR check at
       1.052 ns (run G2: 2.52% on ``VDD``, which leaves the chip 3.0 mV, too little). On the same
       database, no grouping can leave more than 5.4 mV, since one macro alone reads 2.15%
       (``runs/mbist-ir-groups.rst``). Both figures counted every macro twice, and the macro
       grid sent one macro's current sideways on M6 (``runs/register-file-supply.rst``). With
       the check corrected and the new grid, run REL13 reads 1.10% on ``VSS`` at 1.052 ns, which
       leaves the chip 11.9 mV; integration notes
   * - DR-19
     - ``FILL_TIMEOUT`` counts cycles. Its reset value covers 154 us at 850 MHz but 137.8 us
       at 950 MHz, so a back end whose fills take 145 us meets the document yet sees its page
       sent twice at the grade.
     - serious
     - The specification (Conditions on the flash back end), the interface's register table
       and the integration notes state the time that the reset value covers at each grade
       and how to program ``FILL_TIMEOUT`` from the back end's maximum fill latency and the
       clock period.
     - Documents. Run: ``+test=dedupe +seed=2`` (late completion) passes with
       ``+period_ns=1.176`` and ``+period_ns=1.052`` (sign-off ``bench`` of both
       configurations)
   * - DR-20
     - Changed RTL redraws the mutants. A survivor listed in the pending list while the bar is
       met leaves a row under which nothing fails, which fails sign-off. Survivors below the
       bar cannot get a better test while the testbench is locked, so ``--release`` cannot
       pass.
     - serious
     - Survivors within the bar go in the run record, not the pending list. A better test is
       added to the testbench by addition only: new sequences after the existing ones, and new
       checks, with every existing check, sequence and run kept.
     - Sign-off ``mutants`` of both configurations (run G2: 24 of 30 and 19 of 20; run REL11,
       with the issue order check: 25 of 30). The directed run's victim classes, second mark,
       mark release under a busy read port and scrub epochs, the feedback run's long epochs,
       and the queue order and candidate balance checks of the dedupe and resets runs
       (``runs/testbench-additions.rst``) give 29 of 30 and 20 of 20 at both grades (run
       REL12). The one survivor left cannot show at the ports
   * - DR-21
     - The plan gave ``pf_*`` 427 ps less the clock's insertion delay. Port budgets count from
       the registers' mean clock arrival, so the insertion cancels and the budget is 427 ps
       less the launching pin's offset from the mean.
     - minor
     - Sentence corrected (Timing constraints, Port budgets).
     - Sign-off ``slack`` and ``clocks`` of ``buea_pfe_950`` (run G2: 63 of 63 and 21 of 21)
   * - DR-22
     - With the grade's misses listed, ``signoff run --release`` on it ends in FAIL and
       ``make signoff`` stops before the read-back and the own checks.
     - minor
     - In that case the grade runs without ``--release`` (``GRADE_SIGNOFF_FLAGS``) and the
       product keeps it.
     - ``make signoff`` runs each part even when one before it fails, and fails at the end
       if any part failed (run REL11)

The RTL changes made for the grade add no pipeline stage and no forward and move no result to
another cycle, and each changed module is proved or simulated equal to its release 1.0 version
(Timing equivalence proofs in the models chapter), so the pipelines reviewed above and their
Murphi model stand unchanged.

The budget reasons that the product's constraints gave as shares of the 850 MHz cycle
(``axi_clk_phase`` 45%, the BIST and scan pins half a cycle) are now stated in ps, which hold
at both grades, and a stale note in the constraints chapter about a ``clk`` register driving the
AXI handshake outputs was replaced by what the RTL does.

Spare cells and the register file supply
========================================

The plan for the layout after release 1.1 (spare cells, and the supply of the register files
in MBIST) was reviewed once in the same way. No further serious fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Spare flip-flops of the scan kind, or plain ones placed before the scan swap, are
       stitched into the 12 chains. Their clocks are tied, so no bit passes them and the scan
       shift simulation fails. If the stitch skips them, the chain checks count more scan
       flops than they trace and fail in CI.
     - serious
     - Spare flip-flops are plain ``DFFHQNx1`` cells, added by the spare stage after the scan
       swap, so the stitch and the chain checks, which take only SDFH cells, never see them.
     - Own scan shift simulation through every chain on the final database, and the placed
       check's chains in CI (12 chains of 903 to 904 flops, 10,841 scan flops, run REL13)
   * - DR-24
     - A spare flip-flop whose clock pin is tied is an unclocked register. The flow's setup
       check in CI and sign-off's ``constrained`` fail on it, and no sign-off setting lists
       such a register.
     - serious
     - Each spare flip-flop's CLK is connected to ``clk`` before the tree is built, so the
       tree builder takes it as a sink of its nearest leaf cluster and balances it. Its D is
       tied in the placement stage, and CI's setup check and early sign-off read the placed
       database, where no spare input is open.
     - CI's setup check and ``signoff --early`` on the placed database (0 unconstrained
       endpoints); sign-off ``constrained`` and ``clocks`` (run REL13)
   * - DR-25
     - "1% of the standard-cell area" read as the region is 280 um2, and the flow's tie repair
       gives each tied input its own tie cell (about 85% more). REL12 uses 17,767 um2 of a
       limit of 53.8% (18,091.8 um2), so the layout would reach 54.4% of the fixed outline.
       The tie repair would also replace the groups' ties with cells that are neither fixed
       nor named as spares.
     - serious
     - About 1% of the cell count: 62 groups of 13 cells (806), 111.2 um2 with their ties.
       Each group shares one TIEHI and one TIELO, which replace a decap that held their place
       once the tie repair has run.
     - Own utilization check at placement (52.2%) and on the final database (53.1%, run
       REL13); the placed check's spare groups
   * - DR-26
     - A stack from each macro to M9 cannot be built. The ``VDD`` M9 pins lie 20 um apart, so
       half of the stream macros (8.36 um wide) have none above them, and extra M9 metal
       would change the abstract and the chip's strap grid.
     - minor
     - The stack ends on M8, whose straps cross every macro. No M8 or M9 metal is added.
     - ``runs/register-file-supply.rst``; abstract unchanged (read-back, run REL13)
