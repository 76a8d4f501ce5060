Runs
====

Each row is one run of the flow. Setup figures are at SS in ``func`` (``mbist`` gave the same
figures in every run so far), hold at FF. Placement runs have ideal clocks. Area is standard cells
and taps, without the 5,617.9 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - 6bb1e4e
     - placement
     - -347
     - -539,302
     - not timed
     - not read
     - not run
     - not kept
     - Placement timing of the first netlists
   * - P2
     - 6865489
     - placement
     - -458
     - -610,656
     - not timed
     - not read
     - not run
     - not kept
     - Placement timing of the first netlists
   * - P3
     - d124b50
     - placement
     - -30.0
     - -689.9
     - not timed
     - not read
     - not run
     - 11,533.9
     - Placement timing of the first netlists
   * - P4
     - d4691d6
     - placement
     - +0.8
     - 0
     - not timed
     - not read
     - not run
     - 11,631.7
     - Placement timing of the first netlists (results)
   * - R1
     - d4691d6
     - detailed route (not finished)
     - -1.0 after global route and repair
     - -2.2
     - +14.3 (``func``), +15.0 (``mbist``, ``shift``) before routing
     - 0
     - 63 router violations after 49 passes, not finished
     - 12,123.6 after the tree
     - Clock tree and routing on the frozen outline
   * - R2
     - d4691d6
     - GDS, ECO and a whole sign-off run (``SIGNOFF PASS``)
     - +3.0 after the ECO (-6.9 before it)
     - 0
     - +5.3 (``func``, ``mbist``, ``shift`` at FF)
     - 0
     - 0 router violations; DRC deck 0 on 100 of 496 windows
     - 12,018.8 placed cells, fill left out
     - Routed layout on the frozen outline (``routed-layout.rst``)
   * - R3a
     - d4691d6
     - first complete ECO on the 149.04 um outline; sign-off's layout checks (``build/r3pre``)
     - +3.4 after the ECO (-4.9 before it)
     - 0
     - +4.87 (``shift`` at FF), under the 5 ps margin
     - 0
     - 0 router violations; DRC deck 0 on 90 of 450 windows; ``electrical`` failed (2 pins at
       322.4 ps against 320)
     - as R3
     - Closure at the 149.04 um outline (``outline-149.rst``)
   * - R3
     - d4691d6
     - GDS, ECO, views and a whole sign-off run on the 149.04 um outline
     - +3.4 after the ECO (-4.9 before it)
     - 0
     - +6.0 (``shift``), +6.1 (``func``, ``mbist``) at FF
     - 0
     - 0 router violations; DRC deck 0 on 90 of 450 windows in each of five draws (seeds 0 to 4)
     - 12,158.9 cells and taps, fill left out (52.9% with the macros over the core L)
     - Closure at the 149.04 um outline (``outline-149.rst``)
   * - REL
     - d4691d6
     - release 1.0: ``make signoff`` from a clean clone of commit 1047e8c, every stage to the
       views, sign-off with ``--release``, read-back and own checks
     - +3.4 after the ECO (-4.9 before it)
     - 0
     - +6.0 (``shift``), +6.1 (``func``, ``mbist``) at FF
     - 0
     - 0 router violations; DRC deck 0 on 90 of 450 windows (seed 0)
     - as R3 (same netlist)
     - Release 1.0 (``release-1.0.rst``, ``signoff-final.txt``)

   * - G0
     - d4691d6
     - 950 MHz grade, release RTL: placement, then a trial of the tree and routing
     - -13.9 placed; -17.7 after the tree; -65.0 at global route, -32.4 after its repair;
       -28.5 extracted after detailed routing (no ECO)
     - -57.0 placed; -154.9 extracted
     - +6.2 at SS after routing (FF not run)
     - 0
     - 0 router violations
     - 12,129.2 placed
     - ``grade-950-rtl.rst``, ``grade-950-layout.rst``
   * - G1
     - eafbe39
     - 950 MHz grade, first RTL changes: placement, tree, routing; ECO stopped in its first pass
     - +0.3 placed; -13.3 after the tree; -62.8 at global route, -33.2 after its repair;
       -25.3 extracted after detailed routing
     - -1,056.3 extracted
     - +14.6 at SS after routing (FF not run)
     - 0
     - 0 router violations
     - 11,988.0 placed; 12,315.5 routed (53.3%)
     - ``grade-950-rtl.rst``, ``grade-950-layout.rst``
   * - G2
     - a8ab3fc
     - 950 MHz grade, second dedupe changes: placement (4 threads), tree, routing, ECO
     - +0.5 placed; -0.4 after the tree; -67.9 at global route, -1.5 after its repair;
       -10.1 extracted after detailed routing
     - -110.5 extracted
     - +14.9 at SS after routing
     - 0
     - 0 router violations
     - 12,146.3 routed (52.8%)
     - ``grade-950-rtl.rst``, ``grade-950-layout.rst``
   * - REL11
     - a8ab3fc
     - ``make signoff`` from a clean clone: every stage to GDS, views, sign-off of both grades,
       read-back, own checks; every database equal to G2's
     - +0.57 after the ECO (sign-off: +0.57 at 950 MHz, +124.6 at 850 MHz)
     - 0
     - +5.22 at FF
     - 0
     - 0 router violations; no judged DRC marker
     - 12,149.1 routed (52.8%)
     - ``release-1.1-candidate.rst``
   * - REL12
     - a8ab3fc
     - ``make signoff`` from a clean clone: every stage to GDS, views, ``SIGNOFF PASS`` of both
       grades with ``--release``, read-back and own checks passing; every database equal to
       REL11's
     - +0.57 after the ECO (sign-off: +0.57 at 950 MHz, +124.6 at 850 MHz)
     - 0
     - +5.22 at FF
     - 0
     - 0 router violations; no judged DRC marker
     - 12,149.1 routed (52.8%)
     - ``release-1.1.rst``
   * - S1
     - a8ab3fc
     - development build in the main checkout of the layout with spare cells and the register
       file grid: every stage to GDS; its ECO left 6 slew violations at SS and 14 at FF
     - +0.35 after the ECO
     - 0
     - +5.48 at FF
     - 0
     - 0 router violations
     - not measured
     - ``layout-rel13.rst``, ``register-file-supply.rst``, ``spare-cells.rst``
   * - REL13
     - a8ab3fc
     - ``make signoff`` from a clean clone with the ECO's second slow pass and driver upsizing:
       every stage to GDS, views, ``SIGNOFF PASS`` of both grades with ``--release``, own
       checks passing; databases up to routing equal S1's
     - +0.36 after the ECO (sign-off: +0.36 at 950 MHz, +124.4 at 850 MHz)
     - 0
     - +5.48 at FF
     - 0
     - 0 router violations; no judged DRC marker in five draws
     - 12,231.8 routed (53.1%)
     - ``release-1.2.rst``, ``layout-rel13.rst``
   * - REL14
     - 90b663f
     - clean clone: every stage from synthesis with the mended RTL, views, ``SIGNOFF PASS`` of
       both grades with ``--release``, own checks and read-back passing (parts run one at a
       time after the first ``make signoff`` ran out of memory)
     - +0.23 after the ECO (-22.5 before it; sign-off: +0.23 at 950 MHz, +124.2 at 850 MHz)
     - 0
     - +7.70 at FF
     - 0
     - 0 router violations; no judged DRC marker in five draws
     - 12,348.2 routed (53.4%)
     - ``release-1.3.rst``, ``queue-and-range-mends.rst``
   * - REL15
     - 90b663f
     - ``make signoff`` in one invocation from a clean clone of commit abbcc22: every stage from
       synthesis, views, ``SIGNOFF PASS`` of both grades with ``--release``, read-back and own
       checks passing; every stage's figures equal REL14's
     - +0.23 after the ECO (-22.5 before it; sign-off: +0.23 at 950 MHz, +124.2 at 850 MHz)
     - 0
     - +7.70 at FF
     - 0
     - 0 router violations; no judged DRC marker on seed 0
     - 12,348.2 routed (53.4%)
     - ``make-signoff-rel15.rst``

Setup figures of runs G0 and later are at the 950 MHz grade (``clk`` 1,052 ps).

Other records:

- ``flow-vs-signoff-timing.rst``: the flow's and sign-off's timing on run R2's databases, the
  causes of the gap and the ECO's timing set up as sign-off's.
- ``mutants-seeds.rst``: sign-off's mutants on the draws of seeds 3 and 17, and the directed
  checks that followed.
- ``mbist-netlist.rst``: the full MBIST run on the routed netlist.
- ``dr17-check.rst``: the directed check and the proof showing that review case DR-17 cannot
  occur.
- ``issue-order-check.rst``: the survivors of the grade's mutant draw traced at the ports, and
  the issue order check that catches one of them.
- ``mbist-ir-groups.rst``: the MBIST IR drop against the number of MBIST groups, on run G2's
  database.
- ``testbench-additions.rst``: the testbench cases and checks added for the mutant survivors,
  file by file against the locked testbench, each seen to fail on its mutant.
- ``mutants-seeds-1.1.rst``: sign-off's mutants of main's RTL on the draws of seeds 3 and 17,
  with a verdict for each survivor.
- ``drc-windows-rel11.rst``: ten DRC draws on run REL11's layout and the windows that they
  cover.
- ``register-file-supply.rst``: the cause of the MBIST drop at one macro, in the macro grid and
  in the own check's counting, and the figures before and after the fix.
- ``spare-cells.rst``: the spare groups, their area, reach and checks.
- ``drc-windows-rel13.rst``: DRC draws on run REL13's layout and the windows that they cover.
- ``drc-windows-rel14.rst``: DRC draws on run REL14's layout and the windows that they cover.
- ``queue-and-range-mends.rst``: the five faults of release 1.2's queues and range ends, their
  mends, the bench cases that show them, and the proofs compared with the mended release copies.
- ``make-signoff-rel15.rst``: ``make signoff`` in one invocation from a clean clone, and the
  MBIST cycle check's bench build before and after it was compiled without optimization.
