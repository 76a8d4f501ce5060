Closure at the 149.04 um outline (run R3)
=========================================

Run R2 signed off on the outline fixed at RTL freeze (H = 151.20 um) at 51.4% utilization over
the core L, because the outline had been sized with a 15% allowance for repair, tree and hold
buffers and the flow used 11.3%. Run R3 takes the same RTL (commit ``d4691d6``) through the
whole flow on the outline one 2.16 um height step lower, H = 149.04 um and W = 298.08 um, with
the floorplan derivation's allowance set to what R2 measured (``FLOW_GROWTH`` = 0.113). It ran
with ``make place`` and ``make finish`` in ``build/r3``, at 8 threads a stage.

Outline and utilization check
-----------------------------

The derivation now gives the fixed height itself::

  netlist: 73160 cells of 10095.4 um2, 10780 flops (scan swap +785.9 um2), macros 5617.9 um2
  outline fixed at H = 149.04 um (derived 149.04000000000002 um)
  outline: H 149.04 W 298.08 notch from (178.85, 74.52), box 44425.8 um2, L 35540.7 um2, core 33627.8 um2
  planned utilization 53.0% (cells +11%, scan, taps about 184 um2)
  taps: 5697, 166.1 um2; rows: 2060

The macro rows, the south pin span and the channels fit without change. The own utilization
check now holds a routed database to 53% +- 0.8 point (one height step), and a database before
routing to between the target less the growth still to come and 53.8%. On R2's final database
it fails, as it must::

  FAIL utilization: 51.4% routed (cells and taps 12188.6 um2, macros 5617.9 um2), limits 52.2% to 53.8%

R3's placed database reads ``PASS utilization: 52.0% before routing (cells and taps 11870.6
um2, macros 5617.9 um2), limits 48.2% to 53.8%``.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - note
   * - placement, ideal clocks (``func``, ``mbist``)
     - +0.6 / 0
     -
     - R2: +0.8
   * - after the tree, before repair (SS)
     - -109.3 / -8,479.1
     - -9.4
     - register tree 649 nets, mean arrival 264.9 ps
   * - after setup repair (SS)
     - -13.5 / -3,227.0
     -
     - R2: +1.1
   * - hold repair at FF, ``func`` / ``mbist`` / ``shift``
     -
     - +13.3 / +15.0 / +15.0
     -
   * - after hold repair (SS)
     - -1.3 / -1.5
     -
     -
   * - global route, before and after repair (SS)
     - -47.6 / -18,761.0 to -5.4 / -14.7
     - +13.8
     - no overflow, 0 congested gcells
   * - detailed route
     -
     -
     - 0 violations after 7 passes (27,667 in the first), 2,900 s
   * - routed and extracted (flow's report)
     - -4.9 / -52.7
     - +8.5
     - 683,834 um of wire

The tree and routing needed no change for the smaller core. Detailed routing converged as in R2
(0 violations after 7 passes).

ECO
---

The scripted ECO (``flow/eco.tcl``) took four tries to give a database that meets every class.
Each try's change was made at the cause that the previous one showed:

1. **Routing stopped on a pin without access.** The typical-corner pass inserted three clock
   buffers and then stopped ten minutes into detailed routing, on a net that it had not
   touched::

     [ERROR DRT-1231] Pin u_stream.u_carry.entry_state\[1\]\[301\]$_DFFE_PP_/SE does not have access point

   A second ``detailed_route`` in the same session routed the whole block again (27,798
   violations in its first pass), because the failed one had dropped every wire. The pass now
   notes such pins and ends, and make runs it again from its input with their nets torn up as
   well. A first version ran the second attempt as a child of the first session; both held a
   database (16 GB each) and the kernel stopped the pass for lack of memory. With make doing
   the retry, the clock pass needed one extra attempt (one net torn up) and routed clean.

2. **The first complete ECO left two classes short** (database kept as ``build/r3pre``; the
   layout checks of sign-off on it passed power, slack, routing, IR, clocks and DRC):

   ::

     fail slew/func/SS: 2 pins over; worst place18388/A 0.3224 ns (at most 0.32), place18392/A 0.3224 ns (at most 0.32)

   and hold at FF in ``shift`` routed to +4.87 ps, under the 5 ps margin that the ECO aims
   for, after repair on estimated wires had read +5.1 ps. ``repair_design`` had buffered the
   two nets to just under 320 ps on estimated wires as well. The slow pass now repairs slew
   and capacitance with a 10% margin, and the hold passes aim 1 ps above the 5 ps margin.

The final ECO: the clock pass ran with the scripts of commit ``77edbee``. Commit ``571692d``
changed only the slow and fast passes and the closing report, so its three later passes were run
from that clock pass's database by the recipe's own commands, and the stage's input stamp was
renewed by hand. A clean build runs all four passes with ``571692d``; the clock pass's code is
the same in both.



.. list-table::
   :header-rows: 1

   * - pass
     - before
     - after
     - nets touched
   * - TT, clock-pin slew
     - 3 clock nets with sink pins over 57 ps
     - a ``BUFx8`` at the slow sinks of each
     - 7 (one torn up for pin access)
   * - SS, setup, slew, capacitance
     - setup -4.9 ps, 3 slew violations
     - +3.4 ps, no violations
     - 89
   * - FF, hold in ``func``
     - -3.2 ps
     - +6.0 ps
     - 74
   * - FF, hold in ``shift``
     - -1.4 ps
     - +6.0 ps
     - 80

The closing report of the last pass, one session a mode and corner::

  ECO timing func SS: setup WNS +3.40 ps TNS 0.00 ps, hold WNS +21.74 ps TNS 0.00 ps
  ECO timing shift SS: setup WNS +362.99 ps TNS 0.00 ps, hold WNS +21.87 ps TNS 0.00 ps
  ECO timing mbist SS: setup WNS +3.40 ps TNS 0.00 ps, hold WNS +21.74 ps TNS 0.00 ps
  ECO timing func FF: setup WNS +321.51 ps TNS 0.00 ps, hold WNS +6.07 ps TNS 0.00 ps
  ECO timing shift FF: setup WNS +381.16 ps TNS 0.00 ps, hold WNS +6.04 ps TNS 0.00 ps
  ECO timing mbist FF: setup WNS +321.51 ps TNS 0.00 ps, hold WNS +6.07 ps TNS 0.00 ps
  ECO electrical func SS: 0 slew, 0 capacitance violations

What limits the margins
-----------------------

``make report-endpoints BUILD=build/r3`` lists the worst path to each endpoint at SS in ``func``
on the final database, timed as sign-off times it. Depth counts cell stages after the launching
register or macro, buffers included.

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ps)
     - depth
     - unit
     - endpoint
     - startpoint
   * - 1
     - +3.40
     - 24
     - stream table
     - ``u_stream.s3_way_age[7]``
     - ``g_way[4].u_stat`` macro, ``rdata_out[45]``
   * - 2
     - +4.55
     - 24
     - stream table
     - ``u_stream.s3_way_age[6]``
     - ``g_way[4].u_stat`` macro, ``rdata_out[45]``
   * - 3
     - +6.42
     - 27
     - dedupe issue queue
     - ``u_dedupe.u_issue.probe_port``
     - ``u_dedupe.u_issue.remove_page_held[8]``
   * - 4 to 9
     - +7.32 to +9.08
     - 19
     - dedupe issue queue
     - ``u_issue.entry_page[2][*]``, ``entry_priority[2][*]``
     - ``u_dedupe.d2_page[2]``
   * - 10
     - +9.68
     - 23
     - stream table
     - ``u_stream.s3_way_age[5]``
     - ``g_way[5].u_stat`` macro, ``rdata_out[44]``

What limits each, read from the paths in ``reports/eco_timing_func_slow.rpt``:

- **Stream way age (1, 2, 10).** The statistics macro's read takes 239.8 ps (the typical view
  with the 10% derate, an estimate), the first gate after it 103.7 ps on the wire from the
  lower-arm way at the east edge, and the age compare is then a ripple of 18 ``MAJx2`` stages
  at about 35 ps each. To go faster, first give the age compare a parallel-prefix form (or
  register the statistics read in the way's channel and compare a cycle later, which the
  lookup pipeline would have to absorb).
- **Issue-queue probe port (3).** A 40-bit page compare across the queue (``XOR``, ``OR4``,
  ``OR5``), a priority select, then a fanout of 53 and a second compare before the port
  choice. Launch and capture clocks differ by 45 ps (271.7 against 226.2 ps), so useful skew
  on this register is the first lever.
- **Issue-queue entry write from D2 (4 to 9).** ``d2_page[2]`` fans out through five placement
  buffers (edges up to 190 ps on the ``OR3x1`` after them) to the compare that chooses the
  free entry, and the write enable then drives 66 pins. A duplicate of the D2 page register for
  the compare, or a free-entry choice made a cycle earlier, would remove most of it; the same
  38 ps of clock skew as above applies.

Nothing here needed a change beyond non-negative slack, and the RTL stayed frozen.

Sign-off
--------

``signoff run signoff/buea_pfe.toml -D build=build/r3 -j 8 --record --out build/r3/signoff/buea_pfe``
on the final database (tree of commit ``514123b``) ended in ``SIGNOFF PASS buea_pfe: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, with both goals met
(``die_area_um2`` 44,426 against at most 44,430; ``bench_prefetches_per_free_cycle`` 1.0 against
at least 1.0) and ``runs/signoff.csv`` recorded again. ``make own-checks`` on the same database
ended in ``OWN CHECKS PASS``. ``signoff/pending`` is empty: its one row, the die area of R2's
outline, no longer fails.

Each class of violation, from the routed database to the final one:

.. list-table::
   :header-rows: 1

   * - class
     - routed (before the ECO)
     - first ECO (R3a)
     - final (R3)
     - fixed by
   * - setup at SS (``func``, ``mbist``)
     - -4.9 ps, TNS -54.4 ps
     - +3.4 ps
     - +3.4 ps
     - SS pass: sizing, Vt swaps and buffering on 89 nets
   * - hold at FF, ``func`` and ``mbist``
     - -3.2 ps
     - +5.09 ps
     - +6.07 ps
     - FF pass in ``func``, aiming 1 ps above the 5 ps margin
   * - hold at FF, ``shift``
     - -1.4 ps
     - +4.87 ps
     - +6.04 ps
     - FF pass in ``shift``, as above
   * - clock-pin slew at TT
     - 3 clock nets with sinks over the ECO's 57 ps target
     - 55.7 ps
     - 55.7 ps (limit 60)
     - TT pass: a ``BUFx8`` at the slow sinks of each net
   * - slew and capacitance
     - 3 slew violations
     - 2 pins at 322.4 ps (limit 320)
     - none
     - SS pass: ``repair_design`` with a 10% margin
   * - router markers
     - 0
     - 0
     - 0
     - each pass routes its nets to 0; one DRT-1231 stop retried with the pin's net torn up
   * - DRC deck
     - not run
     - 0 on 90 of 450 windows
     - 0 on 90 of 450 windows (seed 0)
     -
   * - IR drop in ``func``
     - not run
     - 0.95%
     - 0.95% (6.66 mV, limit 3%)
     -
   * - IR drop in MBIST (own check, estimate)
     - not run
     - not run
     - 2.27% on ``VDD`` (14.29 mV), 1.46% on ``VSS``
     - R2 read 1.58%; the worst point is one spot at the centre of way 4's statistics macro,
       which now lies 2.8 um from the nearest ``VDD`` strap
   * - goals
     - die area 45,722.9 um2 on R2's outline
     - 44,425.8 um2
     - 44,425.8 um2, prefetches per free cycle 1.0
     - the 149.04 um outline

Flow timing against sign-off's
------------------------------

The ECO's closing report (one OpenROAD session a mode and corner, set up as sign-off sets up its
timing, see ``flow-vs-signoff-timing.rst``) and sign-off's figures on the final database, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - ``func`` SS
     - +3.40
     - +3.405
     - +21.74
     - +21.742
   * - ``func`` FF
     - +321.51
     - +321.513
     - +6.07
     - +6.073
   * - ``shift`` SS
     - +362.99
     - +362.992
     - +21.87
     - +21.869
   * - ``shift`` FF
     - +381.16
     - +381.156
     - +6.04
     - +6.042
   * - ``mbist`` SS
     - +3.40
     - +3.405
     - +21.74
     - +21.742
   * - ``mbist`` FF
     - +321.51
     - +321.513
     - +6.07
     - +6.073

Every figure agrees within 0.01 ps, against the 2 ps asked. On R3a the same comparison also
agreed to 0.01 ps (setup +3.40 and hold +4.87 in ``shift`` at FF in both). The hold repair after
the tree (``flow/hold.tcl``) still times ``shift`` with ``test_mode`` freed and the kit's clock
gate models, so its figures are not sign-off's; the ECO that follows it decides the final ones.

Hand-off views
--------------

``make views BUILD=build/r3`` wrote the 16 views into ``build/r3/backend/handoff/`` in 5.6
minutes, and ``make views-check BUILD=build/r3`` read them back (``READBACK PASS``): the abstract,
the three Liberty views and the netlist agree on all 343 ports, the abstract's 15 ``VDD`` and 15
``VSS`` shapes are on M9 with nothing in the notch, and the supply netlist reaches all 594,974
instances. Each standalone SDC, timed in OpenSTA with the kit's Liberty, the final netlist and
the SPEF, against sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - sign-off
     - hold (ps)
     - sign-off
   * - ``func``, ``mbist`` SS
     - +3.4
     - +3.4
     - +21.7
     - +21.7
   * - ``func``, ``mbist`` FF
     - +323.3
     - +321.5
     - +4.6
     - +6.1
   * - ``shift`` SS
     - +363.0
     - +363.0
     - +21.7
     - +21.9
   * - ``shift`` FF
     - +381.2
     - +381.2
     - +4.6
     - +6.0

Every figure is within the 2 ps that the check allows, but at FF the standalone SDC reads hold
1.4 to 1.5 ps lower than sign-off. Its port budgets are resolved to one reference register chosen
at SS, and sign-off picks another register at FF, so port paths move by the difference in clock
arrival. A chip that times the block with these files sees +4.6 ps at FF, under the 5 ps margin
that the block keeps for flat timing.

Since commit 1047e8c each mode has one SDC for each corner, written with only that corner loaded,
so that the reference register is picked there as sign-off picks it (at FF ``u_regs.w_data[17]``
for ``axi_clk`` and ``u_stream.u_carry.entry_page[1][11]`` for ``clk``). The read-back times
every mode at SS, TT and FF from its corner's file and allows 0.5 ps. On R3's final database
(``make views-check BUILD=build/r3``, 8.7 minutes) all 18 figures are within 0.2 ps of sign-off's,
and hold at FF reads +6.1 ps in ``func`` and ``mbist`` and +6.1 ps in ``shift`` (sign-off +6.0).
With the fast corner's ``func`` file replaced by the slow corner's, the check fails as it should::

  func   FF         323.3     321.5       4.6       6.1
  readback: FAIL func FF setup: 323.3 ps against sign-off's 321.5 ps (+1.7, limit 0.5)
  readback: FAIL func FF hold: 4.6 ps against sign-off's 6.1 ps (-1.5, limit 0.5)
  READBACK FAIL (2 failed)

DRC windows
-----------

Sign-off's deck draws 90 of the die's 450 windows a run. On the final database it was run with
four further seeds, each with its own output folder::

  signoff run signoff/buea_pfe.toml -D build=build/r3 -j 1 --only drc --seed 1 --out build/r3/signoff/drc-seed1
  (and seeds 2, 3, 4 likewise, seeds 2 and 4 at -j 2)

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - judged markers
     - markers in rules that stock blocks break too (not judged)
   * - 0 (whole run)
     - 90 of 450
     - 0
     - 53,919 in 16 rules
   * - 1
     - 90 of 450
     - 0
     - 55,950 in 17 rules
   * - 2
     - 90 of 450
     - 0
     - 53,085 in 17 rules
   * - 3
     - 90 of 450
     - 0
     - 51,885 in 17 rules
   * - 4
     - 90 of 450
     - 0
     - 52,192 in 15 rules
   * - 5
     - 90 of 450
     - 0
     - 52,699 in 17 rules
   * - 6
     - 90 of 450
     - 0
     - 52,010 in 19 rules
   * - 7
     - 90 of 450
     - 0
     - 55,376 in 16 rules
   * - 8
     - 90 of 450
     - 0
     - 54,912 in 18 rules
   * - 9
     - 90 of 450
     - 0
     - 54,869 in 17 rules

Seeds 5 to 9 were run later on release 1.0's GDS, whose geometry is R3's, each at ``-j 3`` in
about 19 minutes::

  signoff run signoff/buea_pfe.toml -D build=/var/cache/buea_pfe/rel-build -j 3 --only drc --seed 5 --out build/drc-rel-seed5

Every draw passed with no marker that the deck judges, so nothing needed fixing. The draws
overlap. ``scripts/drc_window_union.py`` tells the windows apart by the centre of their cell
shapes, which the same window gives in every run (seed 0 of R3 and of release 1.0 gave the same
90), and counts the distinct ones::

  drc_window_union: build/r3/signoff/drc-seed1/drc: 90 windows, 59 new, 149 so far
  ...
  drc_window_union: build/drc-rel-seed9/drc: 90 windows, 6 new, 276 so far
  drc_window_union: 276 of 450 windows (61.3%)

The script fails when a window cannot be identified, as it did on a GDS holding only a
boundary box (``FAIL, ... no cell shapes, so the window cannot be identified``), and when a
folder has no window or two windows of one run give the same key.

The ten draws cover 276 of the 450 windows, and the last four added only 11, 7, 4 and 6, so
further draws add little. No window in the notch, which holds no layout, was drawn. The
windows never drawn lie mostly along the south edge, where the macro rows stand, and along
the die's other edges. The markers left unjudged are, over the first five draws, mostly via
enclosure rules on the upper layers (``V4.M5.AUX.2`` 63,417, ``V7.M8.AUX.2`` 59,304,
``V6.M7.AUX.2`` 41,929, ``V2.M3.AUX.2`` 27,858) and ``M1.S.2`` (22,025) and ``LIG.S.4-5``
(20,063) inside the kit's cells.
