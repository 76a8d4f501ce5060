Register file supply in MBIST
=============================

Release 1.1 left the chip 3.0 mV of the 3% IR budget in MBIST at the grade's clock (review case
DR-18), because the own MBIST check read 15.86 mV (2.52%) on ``VDD``. Its worst node was the
supply node of ``u_stream.g_way[4].u_stat``, the statistics macro at the east end of the lower
arm. An earlier record put 7.5 mV of that macro's drop between this node and the macro's own
M4 bars, and sign-off's ``ir``, which read 7.41 mV in func on the same layout, did not agree
with the check on that macro. The cause was looked for on run REL12's final database before
any metal changed, and two faults were found: one in the check's model of the macro power and
one in the macro grid.

How the analysis models a macro
-------------------------------

OpenROAD's grid analysis gives each instance one supply node and joins it to the centre of each
of the instance's pin shapes by 1 mOhm. For the register file that is 44 joins, one to each
M4 bar, so the node and the bars read the same, within microvolts. To see the rest of the
path, the analysis's own network was written with ``write_pg_spice`` and solved with ngspice
for one current alone, 2.712 mW at the supply node of that macro and nothing elsewhere, fed at
the block's M9 pins. ngspice gave 7.16 mV at the node, as the analysis did. The nodes over the
macro read:

.. list-table::
   :header-rows: 1

   * - layer over the macro
     - REL12's grid, drop (mV)
     - new grid, drop (mV)
   * - supply node
     - 7.16
     - 2.66
   * - M4 bars
     - 5.34 to 7.16
     - 1.33 to 2.66
   * - M5 straps
     - 4.88 to 7.12
     - 1.02 to 2.64
   * - M6 straps
     - 4.68 to 7.03
     - 0.86 to 2.55
   * - M7 straps
     - none over the macro
     - 0.57 to 2.49
   * - M8 straps
     - 0.01 to 0.08
     - 0.02 to 1.21

So the 7.5 mV of the earlier record does not lie between the node and the bars. That figure came
from a session whose macro current was counted twice (below), and it compared the node with
bar nodes far from it. The bars themselves carry the drop, and most of it is spent getting from
M6 to M8.

Fault in the metal
------------------

The core's M7 straps stand 10.8 um apart, one ``VDD`` and one ``VSS`` in each period, and a
macro is 8.36 um wide, so some macros have no M7 strap of a net above them. The way-4
statistics macro (x from 287.56 to 295.92 um) has none: the nearest ``VDD`` M7 strap runs at
x = 285.25 um. Its current went up M5 to M6, sideways on M6 to that strap (4.4 mV at the strap
on M7), down the strap to the M8 crossing (1.8 mV on M8 there) and along M8 to the M9 strap
above the macro's east end. With the die edge just east of the macro, no path led the other
way.

``flow/pdn.tcl`` now gives every register file its own M6 straps (the core's 0.288 um at 5.4
um) and two pairs of M7 straps (0.544 um, 4.18 um apart) over the macro, joined to the core's
M8 straps, which cross every macro. The core's M6 and M7 stop at the macro's halo. No M8 or M9
metal was added, so the abstract and the chip's straps stay as they are. The sizes come from the
macro's estimated 3.17 mA a rail and the per-cut via resistances (Register file supply, in the
back-end chapter). The vias over the way-4 statistics macro, on ``VDD``, before and after:

.. list-table::
   :header-rows: 1

   * - via
     - REL12 (cuts in arrays)
     - new grid (cuts in arrays)
   * - V4, M4 to M5
     - 660 in 352
     - 660 in 352
   * - V5, M5 to M6
     - 112 in 56
     - 112 in 56
   * - V6, M6 to M7
     - none
     - 392 in 14
   * - V7, M7 to M8
     - none
     - 588 in 4
   * - V8, M8 to M9
     - 392 in 2
     - 392 in 2

The same one-macro current reads 2.66 mV on the new grid, so the path from the bars to the M9
pins fell from 1.66 ohm to 0.62 ohm. Of that, 0.16 ohm lies in the vias from V4 to V7 and the
rest along M7 and M8. Both figures are from the pdn stage's database and REL12's final
database, with no other current, and rest on the specification's estimate of the macro's power.

Fault in the check's model
--------------------------

``scripts/ir_mbist.tcl`` loads the Liberty views and the MBIST activity, and sets each macro's
power to the larger of its Liberty power over the window and the 2.0 mW floor. The analysis,
though, draws each instance's Liberty power itself and adds a power set on the instance to it.
The check therefore counted every macro twice: an active macro at 5.42 mW instead of 2.71, an
idle one at 2.13 instead of 2.0. Sign-off's ``ir`` reads no Liberty in its analysis and sets
every instance's power, so it counted each macro once, which is why the two disagreed on that
macro.

The corrected check's read-back (below) shows it. Run with the old counting restored in a copy
of the check, on REL12's database and activity, the analysis again read 2.52% on ``VDD``, and the
read-back stopped at the first idle macro whose sink it reached::

  Worstcase IR drop: 1.59e-02 V
  Percentage drop  : 2.52 %
  FAIL u_stream.g_way\[7\].u_tag.u_macro draws 3.384 mA in the analysis, counted 3.175 mA
  IR MBIST FAIL

3.384 mA is 2.132 mW at 0.63 V, the floor and the macro's Liberty power of 0.132 mW together.

The check now gives a macro only what its Liberty power lacks of the floor, and it reads every
macro's sink back from the analysis's own network (``write_pg_spice``) and fails unless each
carries its counted current within 1%. Physical cells without Liberty power (taps, fill) are
given 1e-15 W, because the network is written only when every supply pin has a current. Its
limit is now the target of 1.5% (9.45 mV) a rail.

Figures
-------

.. list-table::
   :header-rows: 1

   * - database, check
     - ``VDD``
     - ``VSS``
   * - REL12, check as released (macros counted twice)
     - 15.86 mV (2.52%)
     - 10.19 mV (1.62%)
   * - REL12, corrected check
     - 8.04 mV (1.28%)
     - 5.41 mV (0.86%)
   * - REL13 (new grid), corrected check
     - 4.73 mV (0.75%)
     - 6.96 mV (1.10%)

Each corrected row ran with the grade's ``mbist`` constraints (1.052 ns), fed at the block's M9
pins, and counted the 20 macros at 47.12 mW together. The REL12 rows used REL12's MBIST activity
(``IR_VCD``). All rest on the abstract register file model and are estimates.

The corrected check was seen to fail on a bad input: REL12's final database with the 14,080
M4 to M5 vias over the macros removed, which leaves the macros' bars off the grid::

  [ERROR PSM-0069] Check connectivity failed on VDD.
  Error: ir_mbist.tcl, 235 PSM-0069
  make: *** [mk/checks.mk:44: check-ir-mbist] Error 2

Not checked: the network solve with ngspice was run for one macro alone, not for the whole MBIST
load, and the sinks' read-back guards the check's counting, not the grid.
