Release 1.1 (run REL12)
=======================

Run REL12 is ``make signoff`` in a fresh clone of main, with ``build`` a link to an empty folder.
It was made in two invocations in the same clone and build folder:

1. At commit ``10ebb74``, ``make finish views``: every stage from synthesis to GDS and the views,
   in 109 minutes. The testbench work went on beside it in another checkout.
2. At commit ``a68cdd9`` (``git pull``), ``make signoff``. Between the two commits only the
   testbench, the specification's Scrub section, the pending list (now empty) and records
   changed, none of them an input of a stage, so make found every stage and view current and ran
   the two sign-off runs, the read-back and the own checks.

A first start of the second invocation failed ``lock`` in the 850 MHz run, because the folder of
locked files that the clone compared against was a stale copy that still held the locked
testbench. That run was stopped, the copy was refreshed, ``signoff lock`` passed, and ``make
signoff`` was started again with the sign-off folder emptied. Its figures are those below.

Stages
------

Synthesis and placement ran at 4 threads, the later stages at 8. ``final.odb`` is byte for byte
that of runs REL11 and G2 (compared by checksum), and so is the layout picture, so
``runs/layout.png`` is this run's as well.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 171 s
   * - floorplan, grid, scan, global placement, placement
     - 267 s
   * - clock tree and hold repair in three modes
     - 311 s
   * - global and detailed route
     - 2,279 s
   * - fill, extraction, GDS
     - 114 s
   * - ECO, then views
     - the rest of the 109 minutes

Sign-off
--------

Both runs used ``--release`` (``runs/signoff-rel12.txt``) and ended in ``SIGNOFF PASS``: 29
checks passed, with frozen, antenna, rebuilt, levels and faults not applicable. ``record`` passed
20 of 20 at both grades, so every recorded figure equals run G2's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``buea_pfe`` (850 MHz)
     - ``buea_pfe_950``
   * - setup slack at SS, worst mode
     - +124.6 ps
     - +0.57 ps
   * - hold slack, worst (FF)
     - +5.22 ps
     - +5.22 ps
   * - power in ``func`` at the workload, TT
     - 74.7 mW
     - 83.1 mW
   * - static IR drop in ``func``, ``VDD`` and ``VSS``
     - 0.95% (6.66 mV), 0.73%
     - 1.06% (7.41 mV), 0.81%
   * - clock-pin slew at TT
     - 34.1 ps
     - 34.1 ps
   * - bench; gate-level runs
     - 15 of 15; 24 of 24
     - 15 of 15; 24 of 24
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC
     - 0 judged markers on 90 windows
     - the same

Against run REL11 only ``design`` (14 of 14, with the issue order check instantiated in the
testbench top) and ``mutants`` changed. The survivor is the default draw's mutant 3, which cannot
show at the ports (``testbench-additions.rst``).

Read-back and own checks
------------------------

``make views-check`` timed each grade's standalone SDC per mode and corner against that grade's
sign-off run and ended in ``READBACK PASS``, every figure within 0.1 ps. Both sign-off runs
judged the database whose checksum begins ``42a208915f7a``::

  readback: ok   850 MHz func SS setup: 124.6 ps from buea_pfe_func_slow.sdc against sign-off's 124.6 ps (+0.0, limit 0.5)
  readback: ok   950 MHz func SS setup: 0.6 ps from buea_pfe_950_func_slow.sdc against sign-off's 0.6 ps (+0.0, limit 0.5)
  readback: ok   950 MHz func FF hold: 5.2 ps from buea_pfe_950_func_fast.sdc against sign-off's 5.2 ps (-0.0, limit 0.5)
  readback: ok   850 MHz mbist FF hold: 5.2 ps from buea_pfe_mbist_fast.sdc against sign-off's 5.2 ps (-0.0, limit 0.5)

``make own-checks`` on the final database ended in ``OWN CHECKS PASS``::

  PASS utilization: 52.8% routed (cells and taps 12149.1 um2, macros 5617.9 um2), limits 52.2% to 53.8%
  PASS slvt: 511 of 82852 cells, 0.6% (limit 28%)
  PASS chains: 12 chains of 903 to 904 flops (spread 0.1%, limit 5%), 10841 scan flops
  SCAN SHIFT PASS (12 chains, 10841 flops, 1872 shift cycles)
  FOUR STATE PASS (RTL)
  FOUR STATE PASS (netlist)
  COLLARS PASS (20 macros)
  MBIST CYCLES PASS (1 figure under 20000)
  ok   VDD worst drop 15.86 mV (2.52%) over 594220 pins, limit 18.90 mV (3.0% of 0.63 V)
  ok   VSS worst drop 10.19 mV (1.62%) over 594220 pins, limit 18.90 mV (3.0% of 0.63 V)

The second invocation took 79 minutes and ended::

  make signoff: every part passed

What was not run: the DRC deck on windows other than sign-off's default draw in this run (ten
draws on the same database are in ``drc-windows-rel11.rst``), and a clean clone started from
``a68cdd9`` itself (the stages' inputs are the same as at ``10ebb74``, so make rebuilt none of
them).
