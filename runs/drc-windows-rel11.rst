DRC windows on run REL11's layout
=================================

The Buea-PFE die is 298.08 um by 149.04 um, an L whose notch takes the upper right corner from
(178.85, 74.52). Sign-off's ASAP7 deck divides the die into 450 windows, 30 columns by 15 rows
of 9.936 um, and checks 90 of them in a run. Seed 0 is the draw of every ordinary sign-off run,
and ``--seed`` draws another set.

The database judged is run REL11's final database and its GDS, which ``make`` on main rebuilds
byte for byte. The draws were run from a clone at commit ``faf8290``, whose sign-off
configuration is the same as main's, with ten seeds from 0 to 9, each with its own output
folder::

  signoff run signoff/buea_pfe.toml -D build=/var/cache/buea_pfe/rel11-build -j 3 --only drc --seed 0 --out /var/cache/buea_pfe/drc-rel11/seed0
  (and seeds 1 to 9 likewise, each into its own seedN folder)

Two draws ran at a time, at ``-j 3`` each. The check took between 1,034 s and 1,136 s in every
draw, and the ten took 90 minutes in all. Each draw first held the GDS to the database and then
ran the deck's 258 rules::

  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  PASS  drc          3 of 3 items passed, 1034 s
          note: 54026 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL buea_pfe (not signed off): 1 passed; not run: lock, design, ...

Draws
-----

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - judged markers
     - markers in rules that stock blocks break too (not judged)
   * - 0
     - 90 of 450
     - 0
     - 54,026 in 16 rules
   * - 1
     - 90 of 450
     - 0
     - 56,348 in 16 rules
   * - 2
     - 90 of 450
     - 0
     - 53,474 in 16 rules
   * - 3
     - 90 of 450
     - 0
     - 53,051 in 16 rules
   * - 4
     - 90 of 450
     - 0
     - 53,139 in 17 rules
   * - 5
     - 90 of 450
     - 0
     - 53,682 in 16 rules
   * - 6
     - 90 of 450
     - 0
     - 52,996 in 17 rules
   * - 7
     - 90 of 450
     - 0
     - 55,907 in 16 rules
   * - 8
     - 90 of 450
     - 0
     - 54,876 in 16 rules
   * - 9
     - 90 of 450
     - 0
     - 54,085 in 16 rules

Every draw passed with no marker that the deck judges, so nothing needed fixing. Seed 0 gave
the same 54,026 markers in 16 rules as run REL11's own sign-off runs.

Windows covered
---------------

``scripts/drc_window_union.py`` counted the distinct windows of the ten folders::

  python3 scripts/drc_window_union.py --windows 450 /var/cache/buea_pfe/drc-rel11/seed{0..9}/drc

  drc_window_union: /var/cache/buea_pfe/drc-rel11/seed0/drc: 90 windows, 90 new, 90 so far
  drc_window_union: /var/cache/buea_pfe/drc-rel11/seed1/drc: 90 windows, 59 new, 149 so far
  ...
  drc_window_union: /var/cache/buea_pfe/drc-rel11/seed9/drc: 90 windows, 6 new, 265 so far
  drc_window_union: 265 of 450 windows (58.9%)

The seeds from 2 to 9 added 31, 26, 14, 19, 10, 5, 5 and 6 windows, so further draws add little.

Note that 265 is too low by 5 on this layout. A window in the notch contains no cell of its
own, only the tap that sign-off adds for the latch-up rule, which is the tap nearest to the
window. The script then keys the window by that tap, and notch windows that share a nearest
tap count once. Thirteen of the 900 window draws lie in the notch (none in seed 4, two each in
seeds 1, 3, 8 and 9). They were placed on the grid by the order of the draw, and each one's
nearest tap matched its key. The other windows were placed by their via cuts. Counted this
way, the ten draws cover 270 distinct windows:

.. list-table::
   :header-rows: 1

   * - area
     - windows
     - drawn at least once
     - never drawn
   * - the L, which holds the layout
     - 366
     - 258 (70.5%)
     - 108
   * - the notch, which holds no layout
     - 84
     - 12
     - 72

A notch window contains no layout of its own, and no marker of any draw lies in the notch, so
258 windows were really checked. On this die the union script's count is therefore a bound
from below, and it does not tell a notch window from one over the layout.

Of the 108 windows over the L that no draw reached, 40 lie in the four south rows (below
y = 39.7 um) along the south macro row, and 40 in the three north rows of the west part (above
y = 119.2 um) along the north macro row and the north edge. A further 17 lie at the east end of
the south part (x above 248 um, y from 39.7 um to 79.5 um), 5 at the west edge and 6 elsewhere.

Markers not judged
------------------

Over the ten draws the deck left 541,584 markers in 17 rules that stock blocks break too. Most
lie in the via enclosure rules (``AUX.2``) and in spacing rules on M1 and LIG:

.. list-table::
   :header-rows: 1

   * - rule
     - markers, ten draws
   * - ``V4.M5.AUX.2``
     - 128,229
   * - ``V7.M8.AUX.2``
     - 119,553
   * - ``V6.M7.AUX.2``
     - 84,580
   * - ``V2.M3.AUX.2``
     - 55,381
   * - ``M1.S.2``
     - 44,747
   * - ``LIG.S.4-5``
     - 40,971
   * - ``V5.M6.AUX.2``
     - 33,203
   * - ``M4.S.5``
     - 16,769

``GATE.ACTIVE.S.4`` (35 markers) appeared in every draw except seed 0, and ``LIG.SDT.S.8``
(6 markers) only in seeds 0, 4 and 6, which accounts for the 16 or 17 rules of each draw.

What was not checked
--------------------

The 108 windows over the L listed above were not checked by any draw, and no run covered the
whole die. Only the ``drc`` check was run, so every draw ends in ``SIGNOFF PARTIAL``, and none
used ``--release``. LVS and the other checks on this layout are those of run REL11 itself
(Release 1.1 candidate, section Sign-off). The placement of windows on the grid was a one-off
count from the window GDS files and is not part of the union script.
