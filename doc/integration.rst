=========================
Integration notes
=========================

Buea-PFE is one flat, L-shaped block that the chip places once, with the DRAM-cache
controller in its notch and the flash back end to its west. These notes give what you need
to place it, connect its clock, reset and power, close timing at its ports, and use its scan
chains and memory BIST. Ports and registers are specified in the Buea-PFE interface document.

Figures below were measured on the final database of run R3 (``build/r3/backend/final.odb``),
which sign-off passed, except where a section names run REL13 or REL14, the layouts of releases
1.2 and 1.3. The outline, pins and abstract did not change between them. A later run moves the
figures, so take them from its own views.

Hand-off views
==============

``make views`` writes every view from the final database into ``build/backend/handoff/``
(``$(BUILD)/backend/handoff/`` for another build folder), and ``make views-check`` reads them
back. The read-back is described under Timing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``buea_pfe.gds``
     - Routed layout, standard cells as instances. The register-file macros
       (``fakeregfile_128x64``) have no layout in the kit and are black boxes, so you must
       merge their layout, or leave them out of DRC and LVS, at the chip.
   * - ``buea_pfe.v``
     - Final netlist for timing, without fill and tap cells
   * - ``buea_pfe.pg.v``
     - Final netlist for LVS, every cell with its ``VDD`` and ``VSS`` pins
   * - ``buea_pfe.slow.spef``, ``buea_pfe.fast.spef``
     - Parasitics of the final database. The kit has one set of extraction rules, so both
       files hold the same extraction, which is also the one sign-off times.
   * - ``buea_pfe_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF, each written with only its own corner loaded and without
       port drivers
   * - ``buea_pfe.lef``
     - Abstract with the L, the pins and the M9 supply pins
   * - ``buea_pfe_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``mbist``) at each corner (``slow``,
       ``typical``, ``fast``) for the 850 MHz product, standalone, in ps and fF; time each file
       at its own corner only. The shift files serve both grades.
   * - ``buea_pfe_950_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``mbist`` at each corner for the 950 MHz grade. They differ
       from the product's files only in the periods of ``clk`` and ``axi_clk``.
   * - ``buea_pfe_pins.txt``
     - Every signal pin with its edge, position in the edge's order, layer and centre
   * - ``buea_pfe_scan.txt``
     - The 12 scan chains traced from the final netlist
   * - ``buea_pfe_bist.txt``
     - The 20 macros by ``BIST_RESULT`` bit, with instance, placed box and orientation
   * - ``buea_pfe_spares.txt``
     - The spare cells by group, with instance, cell, lower-left corner and orientation
   * - ``buea_pfe_clock.txt``
     - Clock arrival at the registers and macros at each corner

Placement
=========

The block's outline is a W x H box with the upper-right corner cut away. In run R3, W is
298.08 um and H is 149.04 um, and the notch runs from (178.848, 74.52) to (298.08, 149.04) in
block coordinates. Place the block in orientation ``R0``, because the pin order below and the
chip's straps assume it.

The abstract's ``SIZE`` is the bounding box, because the kit's technology file has no
``OVERLAP`` layer. The L is formed by obstructions instead: every layer that the block uses,
from the implants to M8, is obstructed over the two rectangles of the L and nowhere in the
notch, so the DRAM-cache controller can use the whole notch on every layer. M9 and the pad
layer carry no obstruction, because the block has nothing there except its supply pins.

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the power straps. Do not route chip signals over the block below M9.

Pins
====

Pins on horizontal edges are on M5 and pins on vertical edges are on M4, each 0.24 um deep and
0.336 um from the previous one. The order of each edge, bus bits included, is given under Pins
in the floorplan section of the specification, and ``buea_pfe_pins.txt`` gives every pin's
centre. In run R3:

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 10 40

   * - Edge
     - Layer
     - Order
     - Pins
     - First and last pin (centre, um)
   * - West
     - M4
     - south to north
     - 95
     - ``cpl_valid`` (0.12, 21.324), ``pf_page[39]`` (0.12, 52.908)
   * - South
     - M5
     - west to east
     - 139
     - ``scan_in[0]`` (103.884, 0.12), ``axi_rdata[31]`` (150.252, 0.12)
   * - Notch vertical
     - M4
     - south to north
     - 66
     - ``host_rd_valid`` (178.728, 75.564), ``host_rd_tag[16]`` (178.728, 97.404)
   * - Notch horizontal
     - M5
     - west to east
     - 43
     - ``fb_valid`` (179.868, 74.4), ``fb_page[39]`` (193.98, 74.4)

The north and east edges have no pins.

Power
=====

The block has one supply pair (``VDD`` and ``VSS``) at 0.63 V at the slow corner. Its grid has
rails on M1 and M2 and straps on M5 to M7, and it draws the chip's straps on M8 and M9 itself.
The M9 straps are the block's supply pins. Your M9 straps must lie exactly on them, and your
M8 straps must continue the block's M8 straps at its edges:

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Strap centres, block coordinates (um)
   * - M8
     - horizontal
     - 1.6
     - 20
     - ``VSS`` at y = 12.16 + 20k, ``VDD`` at y = 15.36 + 20k
   * - M9
     - vertical
     - 1.6
     - 20
     - ``VSS`` at x = 12.16 + 20k, ``VDD`` at x = 15.36 + 20k

The grid's offset of 10 um counts from the core's lower-left corner, which is inset 2.16 um
from the outline, so the first ``VSS`` strap is centred 12.16 um from the block origin. The
straps stop short of the outline and of the notch. Place the block so that its origin
falls on your strap grid with these offsets.

The static IR drop that sign-off measures is fed at the block's M9 pins and covers the block's
grid from those pins down to the cells. The drop in your grid and bumps down to the M9 pins adds
to it, and the sum must stay within the specification's 3% (18.9 mV) per rail. Your share in
each mode is therefore 3% less the block's figure in that mode. The figures below are from the
final database of run REL14 (release 1.3), except the MBIST row at 850 MHz, which was measured on
run REL13 (release 1.2) and not again:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - mode, clock
     - block's drop
     - measured by
     - your share
   * - func, 850 MHz
     - 0.80% (5.57 mV at 0.7 V)
     - sign-off ``ir``, TT
     - 2.20%
   * - func, 950 MHz
     - 0.88% (6.19 mV at 0.7 V)
     - sign-off ``ir``, TT
     - 2.12%
   * - MBIST, 850 MHz (REL13)
     - 0.67% on ``VDD``, 0.99% (6.26 mV) on ``VSS``
     - own MBIST check, SS
     - 2.01% (12.6 mV)
   * - MBIST, 950 MHz
     - 0.74% on ``VDD``, 1.10% (6.96 mV) on ``VSS``
     - own MBIST check, SS
     - 1.90% (11.9 mV)
   * - shift, 100 MHz
     - not analysed
     - 
     - 

Take your share from the 950 MHz rows, which then hold at both grades, since the drops rise
with the clock. MBIST is the mode that leaves you least, on ``VSS`` at the tag macro of way 0
in the upper arm. Plan your grid for 1.9% (11.9 mV) of drop in MBIST and 2.12% in func. The
register file grid of release 1.2 stacks every macro's supply to the M8 straps, and the block's
own MBIST check now counts each macro once, which together turned release 1.1's 3.0 mV share in
MBIST into the figure above (``runs/register-file-supply.rst``). Shift was not analysed. It runs at 100 MHz, a
ninth of the product's clock, so its current is estimated, not measured, to lie well below
func's. The macro power behind every figure rests on the abstract SRAM view and is an estimate.

Clock
=====

``clk`` is the block's only clock pin, on the south edge ((132.78, 0.12) in run
R3). It runs at 850 MHz (or 950 MHz at the speed grade) in func and MBIST and at the 100 MHz
scan clock in shift. The block's
tree starts at the pin. Sign-off drives the pin from a ``BUFx4_ASAP7_75t_L``, so drive it at
least as strongly.

The port budgets count from the mean clock arrival at the block's registers, so your registers
that exchange data with the block must be clocked at that arrival. Balance your tree to it,
treating the ``clk`` pin as a sink with the insertion delay below. The figures count from the
edge at the ``clk`` pin, and each register counts at the midpoint of its early and late
arrival. Measured on the final database of run R3 (``buea_pfe_clock.txt``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sinks (ps)
     - SS
     - TT
     - FF
   * - ``clk`` registers (10,678), mean
     - 251.5
     - 190.5
     - 156.2
   * - ``clk`` registers, earliest to latest
     - 221.6 to 316.2
     - 166.8 to 240.6
     - 135.7 to 198.1
   * - ``axi_clk`` registers (104), mean
     - 253.9
     - 191.6
     - 156.8
   * - Macro clock pins (40), mean
     - 193.6
     - 145.0
     - 117.8
   * - Macro clock pins, earliest to latest
     - 160.8 to 233.8
     - 118.9 to 176.7
     - 95.3 to 145.0

The earliest and latest figures include the 5% early and late derates. The macros are clocked
about 58 ps before the registers at SS on purpose, to spare their inputs hold buffers.

The block makes its AXI4-Lite clock, ``axi_clk``, by dividing ``clk`` by 2, and gives its phase
on ``axi_clk_phase``. This output is high in each ``clk`` cycle that ends on a rising edge of
``axi_clk``. Your AXI master must launch and capture on those edges, for example by running on
``clk`` with ``axi_clk_phase`` as its clock enable. A master on the other phase leaves only
116 ps for every AXI path. The divider runs through reset and is aligned again after every
release of ``rst_n``, so its phase can change at every reset. Align to ``axi_clk_phase`` after
each reset, not once. The edges are given under Clocks in Clocks, resets, MBIST and registers
in the specification.

Reset
=====

``rst_n`` is the block's only reset and resets both clock domains. It is asynchronous at the
pin and synchronized inside, so you can drive it from any clock. Hold it low for at least
8 ``clk`` cycles with ``clk`` running, which is the minimum length given under Resets in the
specification. After reset the block clears its memories for 128 cycles and then holds back
prefetches for one ``FILL_TIMEOUT``. Program ``FILL_TIMEOUT`` for your back end early, since the
running hold-off reads it.

``FILL_TIMEOUT`` counts ``clk`` cycles, so program it for the grade that the part runs at.
It must be at least the back end's maximum fill latency divided by the ``clk`` period, plus 64.
The reset value, 131,072 cycles, covers fills of up to 154.0 us at 850 MHz and 137.8 us at
950 MHz. A back end whose fills take up to 145 us therefore needs at least 137,897 cycles at
950 MHz, and that value also serves the product at 850 MHz.

Timing
======

Constraints
-----------

Each mode's SDC stands alone: it holds the clocks, the case analysis of the test pins, the
derates, the reset exception, the port drivers and loads and every port budget, with every
object named, so no other file or variable is needed. It is written by ``write_sdc`` from a
session on the final database with one corner loaded, in which the mode's files under
``constraints/`` were read as sign-off reads them. Each budget counts from the clock pin of one
register (``-reference_pin``), the one nearest the registers' mean clock arrival at that corner;
sign-off picks it afresh at each corner, so each corner has its own file, and a file timed at
another corner counts the budgets from a register off the mean (one resolved at SS read hold at
FF 1.4 ps under sign-off's on run R3). In a flat chip analysis the budget then follows your
clock arrival at that register.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Mode
     - Clocks (ps)
     - Case analysis
     - Reference register (run R3), SS / TT / FF
   * - func
     - ``clk`` 1,176, ``axi_clk`` 2,352 (950 MHz grade: 1,052 and 2,104)
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
     - ``clk``: ``u_intake.filter_page[1][698]`` / ``u_dedupe.u_demand_queue.entry_page[90]`` /
       ``u_stream.u_carry.entry_page[1][11]``; ``axi_clk``: ``u_regs.w_data[10]`` /
       ``u_regs.w_data[7]`` / ``u_regs.w_data[17]``
   * - mbist
     - ``clk`` 1,176, ``axi_clk`` 2,352 (950 MHz grade: 1,052 and 2,104)
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1
     - as in func
   * - shift
     - ``scan_clk`` 10,000 on the ``clk`` pin
     - ``test_mode`` = 1, ``scan_en`` = 1
     - as ``clk`` in func

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%
early and late, and the macros by 10%, because their Liberty is a typical view only. The
figures that involve a macro are therefore estimates. Time with clocks propagated and with
recovery, removal and clock-gating checks enabled.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock arrival at the
block's registers, with a minimum of 0 ps everywhere. Inputs are driven by a
``BUFx2_ASAP7_75t_L``, ``clk`` by a ``BUFx4_ASAP7_75t_L``, and every port carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 14 20

   * - Interface
     - Edge
     - Direction
     - Clock
     - Outside (ps)
   * - Host reads (``host_rd_valid``, ``_addr``, ``_tag``, ``_hit``)
     - notch vertical
     - in
     - ``clk``
     - 470
   * - ``host_rd_ready``
     - notch vertical
     - out
     - ``clk``
     - 470
   * - Cache feedback (``fb_*``)
     - notch horizontal
     - in
     - ``clk``
     - 530
   * - Fill completions (``cpl_*``)
     - west
     - in
     - ``clk``
     - 590
   * - Prefetch requests (``pf_valid``, ``_page``, ``_channel``, ``_priority``)
     - west
     - out
     - ``clk``
     - 590
   * - ``pf_ready``
     - west
     - in
     - ``clk``
     - 590
   * - AXI4-Lite (``axi_*``)
     - south
     - in and out
     - ``axi_clk``
     - 1,060
   * - ``axi_clk_phase``
     - south
     - out
     - ``clk``
     - 530
   * - ``bist_start``
     - south
     - in
     - ``clk``
     - 590
   * - ``bist_done``, ``bist_fail``
     - south
     - out
     - ``clk``
     - 590
   * - ``scan_in``, ``scan_out`` in func and mbist
     - south
     - in, out
     - ``clk``
     - 590
   * - Every pin but ``clk`` and ``rst_n`` in shift
     - all
     - in and out
     - ``scan_clk``
     - 3,000

``rst_n`` has no budget. It is bounded to 400 ps from the pin to the reset synchronizer, and
its hold and removal are not checked. ``test_mode`` and ``scan_en`` are held by case analysis in
every mode and ``bist_mode`` in func and mbist, so each must stay static while its mode lasts.

Hold margin
-----------

The block's last hold repair works to 6 ps of hold slack at FF in func and shift, 1 ps above
the 5 ps margin, and run R3 ended with 6.1 ps at FF in func and mbist and 6.0 ps in shift. On
this platform a block's hold reads 4 to 6 ps worse in a flat chip analysis than alone, and the
5 ps are left for that loss, not for your paths. The input budgets have a minimum of 0 ps, so
your data into the block must not change before your clock edge at the reference register.

Parasitics and read-back
------------------------

Time the block with ``buea_pfe.slow.spef`` at SS and ``buea_pfe.fast.spef`` at FF (either at
TT). They hold the extraction that sign-off made and timed, since sign-off's own SS, TT and FF
files are identical to them apart from the date line.

``make views-check`` (``scripts/handoff_readback.py``) reads the abstract, the three Liberty
views and the netlist together in one OpenROAD session and checks that pins, directions, the
notch and the pin list agree. It links the netlist with supply pins in a second session. It
then times each mode at SS, TT and FF in OpenSTA from that corner's standalone SDC, the kit's
and the macro's Liberty, the netlist and the SPEF, and compares the worst slacks with those of
the sign-off run of the same grade that judged the same database (``build/signoff/buea_pfe`` and
``build/signoff/buea_pfe_950``), after checking that each grade's files carry that run's
``clk`` period. The shift files are compared with both runs. Any difference over 0.5 ps fails,
as does a
missing view, a read error, a warning while reading the SDC or the SPEF, or a loaded driver
without parasitics. For run R3's final database, with the view scripts of commit 1047e8c
(``make views-check BUILD=build/r3``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup (ps)
     - Sign-off setup (ps)
     - Hold (ps)
     - Sign-off hold (ps)
   * - func
     - SS
     - 3.4
     - 3.4
     - 21.7
     - 21.7
   * - func
     - TT
     - 256.0
     - 256.0
     - 12.8
     - 12.8
   * - func
     - FF
     - 321.5
     - 321.5
     - 6.1
     - 6.1
   * - shift
     - SS
     - 363.0
     - 363.0
     - 21.7
     - 21.9
   * - shift
     - TT
     - 373.0
     - 373.0
     - 12.8
     - 12.9
   * - shift
     - FF
     - 381.2
     - 381.2
     - 6.1
     - 6.0
   * - mbist
     - SS
     - 3.4
     - 3.4
     - 21.7
     - 21.7
   * - mbist
     - TT
     - 256.0
     - 256.0
     - 12.8
     - 12.8
   * - mbist
     - FF
     - 321.5
     - 321.5
     - 6.1
     - 6.1

The largest difference is 0.2 ps (hold in shift at SS). With the fast corner's ``func`` file
replaced by the slow corner's, the check fails (the probe is in the run record).

Spare cells
===========

The block carries 62 groups of spare cells, about 19 um apart over its standard-cell area, so
that a functional change found after release can be made on the metal layers alone. Each group
holds two ``INVx2``, two ``BUFx2``, ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``,
``AO21x1``, ``OA21x2``, ``XOR2x1`` and two ``DFFHQNx1``, with one ``TIEHIx1`` and one
``TIELOx1`` that drive the nets ``spare_NN_high`` and ``spare_NN_low``. NOR and OR-AND inputs
are tied high and every other input low, outputs are open, and each flip-flop's CLK is on a
leaf of the ``clk`` tree, balanced with the registers. The cells are fixed and named
``spare_NN_...`` by group, and ``buea_pfe_spares.txt`` lists them with their places.

To make a change in metal, pick cells of the nearest group, take the inputs that you need off
the tie nets, wire them and the outputs to the changed logic, and route only those nets. No cell
moves, so the base layers stay as released. A spare flip-flop needs only its D and QN wired. A
change that needs more than a group holds can draw on the neighbouring groups, and no standard
cell lies more than 48.4 um from a group's centre. The spare flip-flops are not on the scan
chains, so a register made from one is not tested by scan.

Scan
====

The block has 12 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. To shift, hold
``test_mode`` and ``scan_en`` at 1 and clock ``clk`` at up to 100 MHz, driving ``scan_in`` and
strobing ``scan_out`` within 3 ns of each rising edge. ``test_mode`` holds every clock gate
open, including the one that makes ``axi_clk`` and those of the macros, so every flop shifts
on ``clk``. The two reset-synchronizer flops are on no chain. In functional use, tie
``test_mode`` and ``scan_en`` to 0.

Every scan flop (SDFH) stores its scan input and drives only ``QN``, so each flop inverts the
stream once, and no inverter stands between the flops. A bit shifted into ``scan_in[i]`` is
therefore held inverted by every other flop, and it leaves ``scan_out[i]`` after as many
cycles as the chain has flops, inverted when that number is odd. In run R3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops
     - ``scan_out`` against the bit shifted in
   * - 0, 1, 3, 4, 6, 7, 9, 10
     - 898
     - equal
   * - 2, 5, 8, 11
     - 899
     - inverted

``buea_pfe_scan.txt`` gives each chain's length and output parity, then one line a flop in
shift order from ``scan_in``: chain, position, instance, cell, whether the flop holds the
inverse of the bit shifted in, and its placement.

Memory BIST
===========

MBIST runs March C- with solid backgrounds on the 20 register-file macros from one
controller, in two groups of ten, group A and then group B. The idle group's macro clocks stay
gated. Each word sees ten operations:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - down
     - read 0

A run takes 2,565 ``clk`` cycles (128 words x 10 operations a group, with one cycle to clear the
flags, one after each group and two to collect them), well under the specification's 20,000.

Run it over the pins:

#. Hold ``bist_mode`` at 1 before ``rst_n`` rises and keep it there. The block then takes no
   host read and sends no prefetch. The AXI4-Lite slave keeps working.
#. After reset, wait for the init walk to end (edge 135 after ``rst_n`` rises), then raise
   ``bist_start``. A rising edge seen earlier, or after ``bist_done``, is ignored.
#. ``bist_done`` rises on the 2,566th ``clk`` edge after the edge that first samples
   ``bist_start`` high and stays high until reset. While it is high, ``bist_fail`` is 1 when any
   macro failed.
#. Set ``bist_mode`` to 0 and reset the block to leave MBIST. The reset clears the results, so
   read them first.

Over AXI4-Lite, poll ``STATUS`` instead of watching the pins, and read the result of each
macro. The run itself can be started only by ``bist_start``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Address
     - Register
     - Fields used for MBIST
   * - 0x008
     - ``STATUS``
     - [0] ``INIT_DONE`` (raise ``bist_start`` after it), [2] ``BIST_DONE``, [3] ``BIST_FAIL``,
       [4] ``BIST_MODE``
   * - 0x010
     - ``BIST_RESULT``
     - [19:0] sticky fail flag of each macro
   * - 0x014
     - ``BIST_CYCLES``
     - [19:0] cycles of the last run

``BIST_RESULT`` numbers the macros by their instance paths. ``buea_pfe_bist.txt`` lists the
20 macros of the final database by bit, with group, instance, placed box and orientation.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Bit
     - Macro
     - Group
     - Row
   * - 2\ *w*, *w* = 0 to 4
     - stream way *w*, tag macro (``u_stream.g_way[w].u_tag.u_macro``)
     - A
     - north (*w* < 4), south (*w* = 4)
   * - 2\ *w* + 1, *w* = 0 to 4
     - stream way *w*, statistics macro (``u_stream.g_way[w].u_stat.u_macro``)
     - A
     - north (*w* < 4), south (*w* = 4)
   * - 2\ *w*, 2\ *w* + 1, *w* = 5 to 7
     - stream way *w*, tag and statistics macros
     - B
     - south
   * - 16 + *d*, *d* = 0 to 3
     - dedupe way *d* (``u_dedupe.g_way[d].u_ram.u_macro``)
     - B
     - south

Tag macros and dedupe ways 0 and 2 are placed ``MY``, the others ``R0``. Stream ways 0 to 3
stand on the north edge of the upper arm, way 0 nearest the notch, and ways 4 to 7 and the
dedupe ways on the south edge of the lower arm.

Flash back end and DRAM-cache controller
========================================

The block keeps its dedupe rule only if the back end and the DRAM-cache controller meet the
conditions given under Conditions on the flash back end in the specification: a maximum fill
latency within the programmed ``FILL_TIMEOUT``, the merge of a request for a page already being
fetched into that fill, and a demand fill that reaches the back end no later than the block
takes its host read. Check each of them at the chip level.
