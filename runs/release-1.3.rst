Release 1.3 (run REL14)
=======================

Run REL14 lays out the RTL of commit ``90b663f``, which mends the queue places and the range
ends (``runs/queue-and-range-mends.rst``), with the flow of release 1.2 unchanged. It started as
``make finish views`` in a fresh clone of main at ``90b663f``, with ``build`` a link to an empty
folder, so every stage from synthesis ran. While it ran, main gained the bench cases, the proof
changes, the documents and changes to ``make signoff``, none of them an input of a stage. The
clone was then advanced with ``git pull`` and ``make signoff`` started in the same build folder,
which found every stage and view up to date.

That first ``make signoff`` ran both grades' sign-off and the own checks side by side, and it
failed for the machine, not the design: the kernel killed the 850 MHz run's ``python3`` for
memory (10.7 GB resident, 47 GB in all), and the MBIST cycle check's Verilator build ran past
its 1,200 s limit::

  Out of memory: Killed process 7030 (python3) total-vm:16205032kB, anon-rss:10683144kB
  check_mbist_cycles: verilator ran past 1200 s
  make signoff: failed: buea_pfe views-check own-checks

Its 950 MHz run finished and passed, and ``make signoff`` went back to running its parts one
at a time (commit ``3b35d29``). The parts that failed were then run in the clone, at commit
``3b35d29``, with the commands that ``make signoff`` gives them, one at a time: the 850 MHz
sign-off, ``make own-checks CHECKS_DB=build/backend/final.odb`` and ``make views-check``. The
first run found no locked limits beside the clone to compare with, so its ``lock`` check was
not applicable. They were put in place before the later parts, and ``signoff run
signoff/buea_pfe_950.toml --only lock`` then passed on its own (3 of 3 items).

Stages
------

Synthesis and placement ran at 4 threads, the later stages at 8. The placement repeats exactly
at 4 threads, so the CI dry run's placed check on commit ``f3a330a``, whose stage inputs equal
REL14's, gives REL14's placement.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 86,569 cells, 16,667.9 um2
   * - spare cells
     - 62 groups, 806 cells, 124 ties (as in release 1.2)
   * - placement
     - 52.5% over the core L, setup +0.4 ps at the grade
   * - clock tree, hold repair in three modes
     - setup -0.1 ps at SS, hold +13.1 ps (func, FF)
   * - global route
     - no overflow after the router's extra iterations, setup -121.6 ps before repair and
       0.0 ps after
   * - detailed route, fill
     - 0 violations, 0 antenna violations; extracted setup -22.5 ps, hold +26.4 ps
   * - ECO
     - setup +0.23 ps at SS, hold +7.70 ps at FF, no slew or capacitance violation

The extraction after fill read -22.5 ps (REL13: -2.4 ps), on the stream table's lookup, from
``u_stream.s2_page[32]`` to ``u_stream.s3_entry[39]``, the path that the requirements name as
the risk of the L shape. None of the mended units is on it. The ECO's slow pass took it up::

  to repair at the slow corner: setup WNS -22.5 ps, 1 slew or capacitance violations
  ECO touched 95 nets
  to repair at the slow corner: setup WNS 0.2 ps, 0 slew or capacitance violations
  to repair at the fast corner in func: hold WNS 0.9 ps against a margin of 5.0 ps
  ECO touched 8 nets
  ECO timing func SS: setup WNS +0.23 ps TNS 0.00 ps, hold WNS +24.88 ps TNS 0.00 ps
  ECO timing func FF: setup WNS +187.07 ps TNS 0.00 ps, hold WNS +7.70 ps TNS 0.00 ps

Sign-off
--------

Both configurations ran with ``--release`` and nothing pending (``signoff/pending`` is empty).
The excerpt is in ``runs/signoff-rel14.txt``::

  SIGNOFF PASS buea_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS buea_pfe_950: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed in both against release 1.2's ``runs/signoff.csv``, whose figures lie within
2% of these. ``runs/signoff.csv`` now holds REL14's recorded figures, written from the two
runs' ``report.json`` (every figure that a check marks as recorded).

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 950 MHz
     - release 1.2 (REL13), 950 MHz
   * - setup at SS
     - +124.2 ps
     - +0.23 ps
     - +0.36 ps
   * - hold at FF
     - +7.70 ps
     - +7.70 ps
     - +5.48 ps
   * - power in func at TT
     - 74.9 mW (48.4 mW in macros)
     - 83.4 mW (53.8 mW in macros)
     - 83.4 mW
   * - IR drop in func (0.7 V, TT)
     - 0.80% (5.57 mV)
     - 0.88% (6.19 mV)
     - 1.04%
   * - clock-pin slew at TT
     - 35.3 ps
     - 35.3 ps
     - 54.4 ps
   * - placed cells; registers after synthesis
     - 84,138; 10,954
     - 84,138; 10,954
     - 83,576; 10,843
   * - mutants; controls
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%
   * - stock DRC markers (not judged), seed 0
     - 57,983
     - 57,983
     - 57,512

The mends added 111 scan flops (the two age matrices, less the ring pointers), which the
chains took as 912 to 913 flops each. The clock-pin slew at TT fell back to 35.3 ps, close to
release 1.1's 34.1 ps. Where it had risen in release 1.2 was never traced.

Own checks and read-back
------------------------

``make own-checks CHECKS_DB=build/backend/final.odb`` in the clone, run alone after the first
``make signoff``, ended in ``OWN CHECKS PASS``: the placed check (utilization 53.4%, 481 SLVT
cells, spares, 12 chains of 912 to 913 flops), the scan shift of all 12 chains (10,952 flops,
1,890 shift cycles), the four-state reset runs on RTL and netlist, the collars of all 20
macros, the MBIST cycle count (2,566, limit 20,000) and the MBIST IR drop at 1.052 ns
(``VDD`` 4.65 mV, 0.74%; ``VSS`` 6.96 mV, 1.10%, limit 1.5%). In the first ``make signoff`` the
same checks had passed but for the MBIST cycle count, whose build ran out of time.

``make views-check`` in the clone, run after the 850 MHz sign-off, read every view back and
timed each grade's standalone SDC in every mode and corner against that grade's sign-off run,
and ended in ``READBACK PASS`` (75 items). The largest difference was the shift mode's hold at
SS, 24.9 ps from the view against sign-off's 25.1 ps (limit 0.5 ps)::

  850     func   SS     buea_pfe_func_slow.sdc              124.2     124.2      24.9      24.9
  950     func   SS     buea_pfe_950_func_slow.sdc            0.2       0.2      24.9      24.9
  950     func   FF     buea_pfe_950_func_fast.sdc          187.1     187.1       7.7       7.7
  READBACK PASS

Not run
-------

Of the DRC draws, seeds 0 to 4 ran on REL14's layout with no judged marker and reached 220 of
the 366 windows over the L (``runs/drc-windows-rel14.rst``). Seeds 5 to 9 were not run.
