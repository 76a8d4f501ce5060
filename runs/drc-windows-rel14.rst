DRC windows on run REL14's layout
=================================

Sign-off's ASAP7 deck checks 90 of the die's 450 windows (30 columns by 15 rows of 9.936 um)
in a run, and ``--seed`` draws another set. Seed 0 is the draw of every ordinary sign-off run,
so run REL14's own 850 MHz sign-off gave it. Further draws ran on REL14's final database and
GDS from the release clone, each with its own output folder, after the release's sign-off
runs::

  signoff run signoff/buea_pfe.toml -D build=/var/cache/buea_pfe/rel14-build -j 2 --only drc --seed 1 --out /var/cache/buea_pfe/drc14/seed1
  (seeds 2, 3 and 4 likewise)

.. list-table::
   :header-rows: 1

   * - seed
     - check time
     - judged markers
     - markers in rules that stock blocks break too (not judged)
   * - 0 (REL14's 850 MHz sign-off)
     - 1,840 s
     - 0
     - 57,983 in 17 rules
   * - 1
     - 1,941 s
     - 0
     - 58,851 in 18 rules
   * - 2
     - 1,975 s
     - 0
     - 56,676 in 17 rules
   * - 3
     - 1,537 s
     - 0
     - 55,647 in 16 rules
   * - 4
     - 1,593 s
     - 0
     - 55,930 in 18 rules

No draw had a marker that the deck judges, so nothing needed fixing.

Windows covered
---------------

``scripts/drc_window_union.py`` places each window on the grid by its via cuts::

  drc_window_union: die 298.08 x 149.04 um, 30 columns by 15 rows of 9.936 um
  drc_window_union: .../rel14-build/signoff/buea_pfe/drc: 89 of 90 windows placed (89 over the L, 0 in the notch), 89 new, 89 so far
  drc_window_union: .../drc14/seed1/drc: 88 of 90 windows placed (88 over the L, 0 in the notch), 58 new, 147 so far
  drc_window_union: .../drc14/seed2/drc: 89 of 90 windows placed (89 over the L, 0 in the notch), 30 new, 177 so far
  drc_window_union: .../drc14/seed3/drc: 88 of 90 windows placed (88 over the L, 0 in the notch), 25 new, 202 so far
  drc_window_union: .../drc14/seed4/drc: 90 of 90 windows placed (90 over the L, 0 in the notch), 18 new, 220 so far
  drc_window_union: notch from (178.848, 74.520) um: 366 windows over the L, 84 in the notch; a window that straddles its edge holds layout and counts over the L
  drc_window_union: 220 of 450 windows (48.9%): 220 of 366 over the L (2 on the notch edge), 0 of 84 in the notch placed by their vias; 6 notch draws without layout, not placed

The five draws reached 220 of the 366 windows over the L, as the same seeds did on REL13's
layout (218), and six draws of seeds 0 to 4 fell wholly in the notch, which holds no layout.

Not run: seeds 5 to 9.
