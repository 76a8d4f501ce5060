DRC windows on run REL13's layout
=================================

Sign-off's ASAP7 deck checks 90 of the die's 450 windows (30 columns by 15 rows of 9.936 um)
in a run, and ``--seed`` draws another set. Seed 0 is the draw of every ordinary sign-off run,
so run REL13's own 850 MHz sign-off gave it. Further draws ran on REL13's final database and
GDS from the release clone, each with its own output folder, beside the release run's
sign-off::

  signoff run signoff/buea_pfe.toml -D build=/var/cache/buea_pfe/rel13-build -j 2 --only drc --seed 1 --out /var/cache/buea_pfe/drc13/seed1
  (seed 2 likewise at -j 2, seeds 3 and 4 at -j 1)

.. list-table::
   :header-rows: 1

   * - seed
     - check time
     - judged markers
     - markers in rules that stock blocks break too (not judged)
   * - 0 (REL13's 850 MHz sign-off)
     - 1,898 s
     - 0
     - 57,512 in 17 rules
   * - 1
     - 2,007 s
     - 0
     - 58,041 in 16 rules
   * - 2
     - 2,050 s
     - 0
     - 55,719 in 16 rules
   * - 3 (``-j 1``)
     - 4,017 s
     - 0
     - 54,964 in 16 rules
   * - 4 (``-j 1``)
     - 4,163 s
     - 0
     - 55,145 in 17 rules

No draw had a marker that the deck judges, so nothing needed fixing.

Windows covered
---------------

``scripts/drc_window_union.py`` now places each window on the grid by its via cuts, which the
deck's window GDS keeps within 0.87 um of the window. A notch window holds no layout, only the
tap nearest to it and the notch outline, so it cannot be placed and is counted apart. The
script was seen to fail on a bad input: a copy of a drc folder in which ``window12.gds`` was
replaced by ``window40.gds``::

  drc_window_union: FAIL, .../duplicate/drc: window12.gds and window40.gds both lie at column 4, row 9
  drc_window_union: FAIL, 1 problems, so the count is not complete

On REL13's draws::

  drc_window_union: .../rel13-build/signoff/buea_pfe/drc: 89 of 90 windows placed (89 over the L, 0 in the notch), 89 new, 89 so far
  drc_window_union: .../drc13/seed1/drc: 88 of 90 windows placed (88 over the L, 0 in the notch), 56 new, 145 so far
  drc_window_union: .../drc13/seed2/drc: 89 of 90 windows placed (89 over the L, 0 in the notch), 30 new, 175 so far
  drc_window_union: .../drc13/seed3/drc: 88 of 90 windows placed (88 over the L, 0 in the notch), 27 new, 202 so far
  drc_window_union: .../drc13/seed4/drc: 90 of 90 windows placed (90 over the L, 0 in the notch), 16 new, 218 so far
  drc_window_union: 218 of 450 windows (48.4%): 218 of 366 over the L (3 on the notch edge), 0 of 84 in the notch placed by their vias; 6 notch draws without layout, not placed

Five draws reached 218 of the 366 windows over the L (59.6%). The six notch draws hold no
layout.

Not run: seeds 5 to 9 were not started, because the release run's sign-off took the machine's
cores until the end of the session. Ten draws on release 1.1's layout
reached 258 windows over the L (``runs/drc-windows-rel11.rst``).
