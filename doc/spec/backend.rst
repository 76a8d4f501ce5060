Clock tree, routing and ECO
===========================

The stages after placement take the placed database and turn it into the routed layout and the
hand-off views. Each stage is a Tcl script run by OpenROAD in a session of its own, reads the
previous stage's database and writes its own under ``build/backend``. The placed database comes
from ``BACKEND_PLACED`` (``build/flow/placed.odb`` unless you set it), so you can start the
stages from any placement. Every stage, from synthesis on, times the design with the 950 MHz
grade's constraints (``FLOW_CONFIG`` in ``mk/flow.mk``), because one layout must close at the
grade and so also serves the 850 MHz product.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Target
     - Script
     - Result
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/hold.tcl``
     - ``cts.odb``: the tree and setup repair, then hold repair for each mode and corner
   * - ``route``
     - ``flow/route.tcl``
     - ``global_route.odb``, then ``route.odb``: global route, repair, antennas, detailed route
   * - ``finish``
     - ``flow/finish.tcl``
     - ``routed.odb``, ``routed.def``, ``routed.v``, ``routed.slow.spef``, ``routed.fast.spef``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.slow.spef``, ``final.fast.spef``, then
       ``final.gds`` and the picture ``final.png``
   * - ``views``
     - ``flow/views*.tcl``
     - ``handoff/``: GDS, netlists, SPEF, Liberty per corner, abstract, standalone SDC per mode and corner,
       pin list, chain and BIST descriptions, from ``final.odb`` (see the integration notes)

Every session loads exactly one corner: the slow one (SS) to build the tree and repair setup and
slew, the fast one (FF) to repair hold. With both loaded, OpenSTA gives ``axi_clk`` the other
corner's latency up to its clock gate. After the tree this showed hold misses of 150 ps on paths
between ``clk`` and ``axi_clk`` that a one-corner analysis, as in sign-off, does not have, and
would have hidden real ones in the other direction. The register file macros have a typical
view only, which every corner reads (the constraints derate it by 10%). Every session uses
8 threads.

Clock tree
----------

The clock enters at ``clk`` on the south edge. The tree builder makes an H-tree over the 8,381
registers from a BUFx16f root, with BUFx8 and BUFx12f buffers and clusters of at most 20
registers within 40 um. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
which has 19 ohm/um against the platform's 51 ohm/um average.

The 40 clock gates in front of the macros (a read gate and a write gate in each
``pfe_sram_128x64``) are taken off the clock before the tree is built and hung on it
afterwards. Left to the tree builder, they would sit at the leaf level, and each macro would be
clocked one gate delay after its registers. That costs read-path time and puts hold buffers on
every macro input. The gates are sized up to ICGx5, because an ICGx1 takes about 150 ps at the
slow corner to drive the macro's 25 fF clock pin.

Each macro way then gets a branch of its own from a net of the register tree: a chain of
BUFx12f repeaters, one every 60 um along an L-shaped route that turns outside the notch, ending
at the way's two or four gates. The first repeater stands beside the tap's driver, so the tree
sees one short stub. The tap is chosen from a model of the branch (25 ps a stage, 75 ps through
the gate) so that the macro clock pins arrive 60 ps before the registers' mean arrival at the
slow corner, and each branch is rebuilt once from what its pins measure. The offset is set by
the macro's hold time:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item (fast corner)
     - ps
   * - Macro input hold (50 ps, derated by 10%)
     - 55
   * - Hold uncertainty
     - 8
   * - Launching register's clock to output, fast corner, plus the collar mux
     - -30
   * - Offset needed so that a macro input needs no hold buffer
     - 33

At the fast corner the delays shrink to about 60%, so 60 ps at the slow corner gives the
33 ps needed. The read path gains the same amount, and the address and write data lose it from a
one-cycle path that has no logic beyond the collar mux.

The AXI clock gate (``u_clock.u_gate``) stays on the tree, which builds a small tree below it.
Its input is then moved to the trunk net that brings the ``axi_clk`` registers to the mean
arrival of the ``clk`` registers, because every AXI path starts or ends on ``clk``.

Trunk nets, which drive only clock buffers, get the non-default rule ``clock_trunk`` (double
spacing on M4 to M7, default width). Leaf nets keep the default rule. A rule of double width as
well left joints on M5 that break the kit's rectangle-only rule where a wide wire meets a via or
a default-width stub; detailed routing of run R1 still had 63 such markers, almost all on clock
nets, after 49 passes. Double spacing keeps the trunks' coupling low without them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tree figure (placement parasitics)
     - Slow
     - Fast
   * - Registers (10,585), clock arrival
     - 257 to 286 ps
     - 158 to 178 ps
   * - Register mean clock arrival
     - 270 ps
     - 167 ps
   * - ``axi_clk`` registers (104), mean arrival
     - 268 ps
     - 164 ps
   * - Macro clock pins (40), clock arrival
     - 174 to 255 ps
     - 103 to 158 ps
   * - Slowest edge on the clock network
     - 71 ps
     -

Repair
------

After the tree, the constraints are read again with ``::clock_tree_built`` set, because the
port budgets count from the registers' mean clock arrival, which exists only then.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Setting
   * - Tie cells
     - ``repair_tie_fanout`` in placement: a tie cell beside each tied pin
   * - Test nets
     - ``repair_design`` in placement and again after the tree, with ``scan_en`` and
       ``test_mode`` free
   * - Setup, functional mode
     - ``repair_timing -setup -repair_tns 100`` after the tree and again at global route
   * - Hold
     - ``repair_timing -hold -hold_margin 15``, at most 20% more buffers, in four sessions:
       functional, MBIST and shift at the fast corner, then functional at the slow corner
   * - Slew, capacitance, fanout
     - ``repair_design`` at global route

Every mode holds ``scan_en`` and ``test_mode`` constant, and repair skips a net held constant,
so both are freed for one ``repair_design`` in placement, where the buffers are placed with the
rest of the logic, and once more after the tree. Without it ``scan_en`` drives all 10,780 scan
flops from one input buffer; in placement the repair puts 763 buffers on the two nets.

Synthesis ties the write-mask inputs of the 20 macros high through a single TIEHI cell, a net of
1,283 loads across the die. ``repair_tie_fanout`` gives each load a tie cell of its own
(1,282 TIEHI and 3 TIELO cells), so no tie net needs a route longer than a few tracks.

The 15 ps hold margin covers the block's hold loss in flat timing at the chip (4 to 6 ps on this
platform) and the gap between placement and extracted parasitics. Note that the functional mode
times the scan inputs for hold too, because the scan flops' Liberty has no condition on them.
In shift, ``test_mode`` stays held at 1 as the mode's constraints set it. OpenSTA passes no clock
through a kit clock gate whose test enable is held at 1, which would leave the AXI registers and
the macros untimed, so hold repair reads the sequential Liberty through run-time copies whose
gate fall arc has no condition, as the ECO and sign-off do.
With one corner loaded, hold repair guards setup at that corner only, so the last hold pass runs
at the slow corner and shows what the hold buffers cost setup.

Register file supply
--------------------

A register file takes its supply on 44 ``VDD`` and 44 ``VSS`` bars on M4, 0.096 um wide, across
the macro. The specification's estimate of 2.0 mW with both ports active is 3.17 mA a rail at
0.63 V, and the register file grid is sized so that the path from the bars up to the M8 straps
costs about 1 mV at that current, a tenth of the MBIST target of 1.5% (9.45 mV). The via
resistances are the kit's extraction values, which sign-off applies too, since the technology
LEF gives none: 11.8 ohm a cut for V4 and V5, 8.2 ohm for V6 and V7 and 6.3 ohm for V8.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Via
     - Between
     - Cuts on one macro's ``VDD``
     - Resistance (ohm)
   * - V4
     - the bars and eight M5 straps, 0.12 um at 1.08 um
     - 660
     - 0.018
   * - V5
     - M5 and seven M6 straps, 0.288 um at the core's 5.4 um
     - 112
     - 0.105
   * - V6
     - M6 and two M7 straps, 0.544 um at 4.18 um
     - 392
     - 0.021
   * - V7
     - M7 and the two M8 straps that cross the macro
     - 588
     - 0.014

The cuts were counted over the statistics macro of way 4 on the pdn stage's database. They add
0.16 ohm, or 0.5 mV at 3.17 mA. The rest lies along the straps, mostly on M7 to the M8
crossings and on M8 to the nearest M9 strap. Solved in the grid analysis's own network, that
macro alone at 2.712 mW reads 2.66 mV at its supply node, which is 0.62 ohm from the bars to
the M9 pins. On release 1.1's grid, where no core M7 strap crossed that macro and its current
ran on M6 to the M7 strap 1.8 um west of it, the same current read 7.16 mV (1.66 ohm).

The M7 pairs take 3.0 um of each macro's 8.36 um width. Few signals cross the macro rows on M7,
since the rows lie along the north and south edges, and global routing lost 3.2% of its M7
capacity (582,398 to 563,616 tracks by gcell) with the M7 demand unchanged at 3.3%. M6 keeps the
core's pitch over the macros, so the lookup paths that run along the arms keep their M6 tracks
(demand 20.0%, against 20.4%), and global routing ended without overflow (run REL13).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the chip's power straps.
Global routing keeps half of M2 for pin access and a quarter of M3 to M7. It is allowed to
overflow so that a congested run leaves a map (``reports/congestion.rpt``). The stage then stops
ahead of detailed routing unless global routing has no overflow and setup is within
``BACKEND_ROUTE_GATE_PS`` (50 ps) of closing, because the detailed route takes the better part
of an hour and mends no timing. The ASAP7 technology file has no antenna rules, so the antenna
checks find nothing on this platform.

With the adjustments above, global routing ends without overflow after a few extra iterations.
The lower layers carry most of the demand:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - M2
     - M3
     - M4
     - M5
     - M6 and M7
   * - 46%
     - 38%
     - 32%
     - 15%
     - 22% and 4%

Finish and hand-off
-------------------

Fill uses the plain filler cells only, because decap cells carry M1 that can break spacing to
wires already routed. The database and the DEF are written before extraction, which drops the
router's patches. Both SPEF files come from one extraction, because the kit has one set of
extraction rules.

The GDS is streamed by KLayout with the platform's layer map, and the standard cells stay
instances. The register file macros have no layout and stay black boxes.

The hand-off abstract (``handoff/buea_pfe.lef``) comes from ``write_abstract_lef`` on the final
database, with the supply pins on the M9 straps. OpenROAD writes the bounding box
as ``SIZE`` and covers the notch with the floorplan's obstructions there. The stage drops those
rectangles and clips the ones that reach into the notch, so the obstructions form the L and the
notch is free for the chip's routing. The kit's technology file has no ``OVERLAP`` layer, so
``SIZE`` stays the bounding box, and the integration notes give the notch.

Each Liberty view is written in a session with one corner loaded, from the functional
constraints without ``set_driving_cell``. With several corners loaded, a view takes the slow
corner's clock-to-output at every corner, and the clock port's driving cell would be counted
into every arc.

ECO
---

``flow/eco.tcl`` runs between the routed database (``routed.odb``, the finish stage's output)
and the final one (``final.odb``), in four sessions with one corner each:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Pass
     - Repairs
     - How
   * - TT, ``func``
     - clock pins whose slew is over 57 ps, 3 ps inside the specification's 60 ps
     - on each such clock net, a ``BUFx8`` at the centre of the sinks over 49 ps drives them
       over a short wire. The slow edges come from long thin wires (1.5 kohm on one macro
       clock net), not from the drivers, whose own edges are 18 to 36 ps.
   * - SS, ``func``
     - setup, slew and capacitance
     - ``repair_design``, then ``repair_timing -setup``
   * - FF, ``func``
     - hold under 5 ps
     - ``repair_timing -hold -hold_margin 5``; the margin covers the block's hold loss in flat
       timing at the chip
   * - FF, ``shift``
     - hold under 5 ps
     - as above, with ``test_mode`` held at 1 and the clock gates read as in hold repair

MBIST's hold paths are the functional ones, so it has no pass of its own. Each pass reads the
parasitics extracted after the last change. A pass with nothing to repair writes its input out
unchanged. Otherwise it removes the fill, repairs, legalizes only the new and resized cells
(every other cell is locked), tears up the wires of every net on a changed or moved cell, and
routes those nets globally and in detail. It then fills the rows again, writes the database,
its DEF and its netlist ahead of a fresh extraction, and writes that extraction for both
corners. ``make finish`` streams the GDS from the final DEF; sign-off and the own checks judge
``final.odb`` and ``final.gds``.

Spare cells
-----------

The 62 spare groups (Spare cells, in the floorplan section) let a later functional change be
made on the metal layers alone. Such an ECO takes the inputs that it needs off the group's tie
nets (``spare_NN_high``, ``spare_NN_low``), connects them to the changed logic and wires each
output to its loads, so every cell stays where it is and the base layers do not change. A spare
flip-flop is clocked and balanced by the tree already, so only its D and QN need wiring. The
hand-off lists each spare cell with its cell, group and place (``handoff/buea_pfe_spares.txt``).
A standard cell lies at most 48.4 um from the nearest group's centre (run REL13), because the
groups keep 3 um from the macros and 5 um from the core's edges.
