Release 1.2 (run REL13)
=======================

Run REL13 is ``make signoff`` in a fresh clone of main, with ``build`` a link to an empty folder,
started at commit ``106b453``. Its ECO twice showed a fault that the new layout brought out
(``runs/layout-rel13.rst``). Each time the run was stopped in the ECO, the fix was committed,
the clone was advanced with ``git pull`` and ``make signoff`` was started again in the same
build folder, and make rebuilt only the stages whose inputs had changed. The last start was at
commit ``09c3b27``, and every stage, view and sign-off figure below comes from it. Commits after
it add records, documents and ``runs/signoff.csv`` only, none of them an input of a stage or of
a check's build.

Stages
------

Synthesis and placement ran at 4 threads, the later stages at 8, beside the development build
and the CI dry run on the same machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - spare cells
     - 62 groups, 806 cells, 124 ties
   * - placement
     - 52.2% over the core L, setup +0.5 ps at the grade
   * - clock tree, hold repair in three modes
     - setup +0.3 ps at SS, hold +14.1 ps (func, FF)
   * - global route
     - no overflow, setup -1.7 ps after repair
   * - detailed route, fill
     - 0 violations, 0 antenna violations; extracted setup -2.4 ps
   * - ECO, five passes
     - setup +0.36 ps at SS, hold +5.48 ps at FF, no slew or capacitance violation

Sign-off
--------

Both configurations ran with ``--release`` and nothing pending (``signoff/pending`` is empty)::

  SIGNOFF PASS buea_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS buea_pfe_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt is in ``runs/signoff-rel13.txt``. ``record`` passed in both against the
``runs/signoff.csv`` of release 1.1, whose figures lie within 2% of these. ``runs/signoff.csv``
now holds REL13's recorded figures, written from the two runs' ``report.json`` (every figure
that a check marks as recorded), in the file's existing format.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 950 MHz
   * - setup at SS
     - +124.4 ps
     - +0.36 ps
   * - hold at FF
     - +5.48 ps
     - +5.48 ps
   * - power in func at TT
     - 74.9 mW (48.5 mW in macros)
     - 83.4 mW (53.9 mW in macros)
   * - IR drop in func (0.7 V, TT)
     - 0.93% (6.52 mV)
     - 1.04% (7.28 mV)
   * - mutants; controls
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - stock DRC markers (not judged), seed 0
     - 57,512 in 17 rules
     - 57,512 in 17 rules

Own checks
----------

``make own-checks`` on REL13's ``final.odb`` in the clone, run beside the 950 MHz sign-off
with its own check folder, ended in ``OWN CHECKS PASS``: the placed check (utilization 53.1%,
spares, 12 chains of 903 to 904 flops), the scan shift of all 12 chains, the four-state reset
runs, the collars of all 20 macros, the MBIST cycle count and the MBIST IR drop at 1.052 ns
(``VDD`` 4.73 mV, 0.75%; ``VSS`` 6.96 mV, 1.10%). The same check with the product's
constraints read 0.67% and 0.99%. In ``make signoff`` itself, the read-back of the views ended in ``READBACK PASS`` and its own
run of the same checks in ``OWN CHECKS PASS``, and the target ended with ``make signoff: every
part passed``.
