Layout of release 1.2 (run REL13)
=================================

Run REL13 is ``make signoff`` in a fresh clone with an empty build folder, on the RTL frozen at
``a8ab3fc`` with the spare stage and the register file grid added. Up to the routed database it
repeated the development build in the main checkout database for database (``cts.odb`` and
``route.odb`` had the same SHA-256 in both), so the figures before the ECO are one set.

Placement and global route
--------------------------

The floorplan, pins and macros are those of release 1.1. The placed check read 52.2% over the
core L with the spare cells (cells and taps 11,929.4 um2), and placement timing at the grade
ended at +0.5 ps. The floorplan was judged at global route before detailed routing:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - REL12
     - REL13
   * - setup WNS before and after repair (ps)
     - -67.9, -1.5
     - -87.5, -1.7
   * - M6 capacity, demand
     - 578,144, 20.4%
     - 583,049, 20.0%
   * - M7 capacity, demand
     - 582,398, 3.4%
     - 563,616, 3.3%
   * - overflow, congested gcells
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 851,127
     - 851,655

The register file grid's M7 straps took 3.2% of M7's capacity and M6 kept its tracks, so the
macro straps cost the lookup paths nothing that global routing could see, and detailed routing
was started. It ended with 0 violations and 0 antenna violations, and the extraction after fill
read setup -2.4 ps at SS (REL12: -10.1 ps) and hold +10.7 ps.

ECO
---

The scripted ECO ran its passes on the routed database::

  to repair at the typical corner: 1 clock nets with sink pins over 57.0 ps
  ECO touched 2 nets
  to repair at the slow corner: setup WNS -2.5 ps, 32 slew or capacitance violations
  ECO touched 35 nets

With the passes of release 1.1, the closing report then still read 6 slew violations at SS and
14 at FF in every mode::

  ECO timing func SS: setup WNS +0.35 ps TNS 0.00 ps, hold WNS +11.77 ps TNS 0.00 ps
  ECO electrical func SS: 6 slew, 0 capacitance violations
  ECO timing func FF: setup WNS +190.43 ps TNS 0.00 ps, hold WNS +5.48 ps TNS 0.00 ps
  ECO electrical func FF: 14 slew, 0 capacitance violations

The six pins at SS lie on two nets. ``net24312`` is driven by ``wire24332``, a BUFx2 that the
first slow pass added on a long wire, timed on estimated wires below 288 ps and routed to
330.2 ps at its farthest load. ``net18929`` (``place18929``, BUFx5, 27 loads) read 312.4 ps on
the routed database and 320.9 ps after the pass, whose rerouting slowed its input edge. Two changes to the ECO followed, each tried on the development build's databases before the
release run took it:

- A second slow pass on the first one's extraction (``setup_again`` in ``mk/backend.mk``). On
  its own it mended ``net24312`` (``ECO touched 2 nets``) and left ``net18929`` at 320.9 ps.
  ``repair_design`` in an ECO session has only estimated wires (``EST-0027 no estimated
  parasitics. Using wire load models``), so it found the net's violation and changed nothing.
- In the slow pass, after ``repair_timing``, a buffer or inverter that drives a routed net whose
  loads still break the limit is swapped two sizes up. Tried on the second pass's database, it
  made ``place18929`` a BUFx8, and the next extraction had no slew or capacitance violation at
  SS or FF.

In run REL13 the second pass did both in one session::

  to repair at the slow corner: setup WNS 0.3 ps, 6 slew or capacitance violations
  slew over the limit at _088114_/A2: place18929 BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  ECO touched 4 nets

and the closing report of the final database read, in every mode::

  ECO timing func SS: setup WNS +0.36 ps TNS 0.00 ps, hold WNS +11.76 ps TNS 0.00 ps
  ECO electrical func SS: 0 slew, 0 capacitance violations
  ECO timing func FF: setup WNS +190.43 ps TNS 0.00 ps, hold WNS +5.48 ps TNS 0.00 ps
  ECO electrical func FF: 0 slew, 0 capacitance violations

Two earlier starts of the release run were stopped in the ECO when these faults showed, and
the clone was advanced to each fix. Their databases up to the first slow pass equal REL13's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - REL12 (release 1.1)
     - REL13 (release 1.2)
   * - setup at SS, 850 MHz and 950 MHz (sign-off)
     - +124.6 ps, +0.57 ps
     - +124.4 ps, +0.36 ps
   * - hold at FF, every mode (sign-off)
     - +5.22 ps
     - +5.48 ps
   * - cells and taps; utilization of the core L (own check)
     - 12,149.1 um2; 52.8%
     - 12,231.8 um2; 53.1%
   * - placed cells; SLVT
     - 82,852; 511
     - 83,576; 510
   * - wire length (sign-off)
     - 685,156 um
     - 684,764 um
   * - power in func at TT, 850 MHz (sign-off)
     - 74.7 mW
     - 74.9 mW
   * - IR drop in func, 850 MHz (sign-off)
     - 0.95% (6.66 mV)
     - 0.93% (6.52 mV)
   * - IR drop in MBIST at 1.052 ns, ``VDD`` and ``VSS`` (own check)
     - 2.52%, 1.62% (macros counted twice); 1.28%, 0.86% corrected
     - 0.75%, 1.10%
   * - clock-pin slew at TT, register and macro pins (sign-off)
     - 34.1 ps
     - 54.4 ps
   * - stock DRC markers, seed 0 (not judged)
     - 54,026
     - 57,512

Sign-off's clock-pin slew rose from 34.1 ps to 54.4 ps. Where on the tree it rose was not traced;
it stays under the 60 ps limit, and the ECO's clock pass holds every sink pin to 57 ps at TT. The figures of the power and IR rows rest on the abstract register
file model and are estimates.
