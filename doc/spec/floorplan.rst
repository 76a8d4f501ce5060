Floorplan
=========

Buea-PFE is one flat block in an L-shaped outline. The DRAM-cache controller sits in the notch
at the upper right, so host reads enter at the inner corner and cache feedback along the notch's
lower edge. The flash back end lies to the west, and the chip's registers, clock, reset and
test pins come from the south. The floorplan is built by ``flow/floorplan.tcl`` from the
synthesized netlist, and every object in it is found by query.

Outline
-------

The bounding box is W x H with W = 2H. The notch takes x from 0.6W to W and y from 0.5H to H,
so the L covers 0.8 of the box, 1.6 H². The die is this L polygon. The core is the same L
inset by a margin m = 2.16 um on every side, so that the M1 and M2 rails along its edges lie
wholly inside the die and keep their vias. Rows exist only inside the core, and the notch
carries a placement blockage and an obstruction on every routing and cut layer, so no cell,
pin, wire or via can enter it. OpenROAD takes both polygons directly
(``initialize_floorplan -die_area`` and ``-core_area`` with six vertices), and ``pdngen``
keeps its straps out of the notch without further help.

Utilization is cells, taps and macros over the core, as sign-off measures it. The core's area
is 1.6 H² - 6 mH + 4 m², and H is derived from the synthesized netlist so that the core is
filled to 53%:

.. math::

   1.6\,H^2 - 6mH + 4m^2 = \frac{1.113\,A_{cells} + A_{scan} + A_{taps} + A_{macros}}{0.53}

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Value and reason
   * - A\ :sub:`cells`
     - Standard-cell area after synthesis, with the synthesis buffers removed.
   * - 11.3% allowance
     - Repair, port buffers, tie cells, the clock tree and hold buffers, as run R2 measured
       them from synthesis to the routed block (``FLOW_GROWTH`` in ``mk/flow.mk``).
   * - A\ :sub:`scan`
     - Counted exactly: each DFFHQNx\ *n* becomes SDFHx\ *n* of the same threshold voltage.
   * - A\ :sub:`taps`
     - Estimated from the rows, at one tap each 25 um and two end caps a row.
   * - A\ :sub:`macros`
     - 20 x 8.36 x 33.6 um = 5,617.9 um².

H is then rounded to a multiple of 2.16 um. At that step both arms hold whole rows (0.27 um)
and the macros on the north edge keep their M4 pins on the M4 track pitch (0.048 um). The
rounding moves the utilization by up to 1.6 points. The outline is fixed at RTL freeze by
setting ``FLOW_FLOOR_HEIGHT`` in ``mk/flow.mk``, and it never grows after that.

The synthesis at RTL freeze (``STREAM_WAYS`` = 8) gave these figures, and the outline is fixed
at the height they give (``FLOW_FLOOR_HEIGHT`` = 149.04 um):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, synthesis buffers removed
     - 73,160
   * - Cell area
     - 10,095.4 um²
   * - Flops, scan swap
     - 10,780, +785.9 um²
   * - H x W
     - 149.04 x 298.08 um
   * - Notch corner
     - (178.85, 74.52) um
   * - Bounding box
     - 44,425.8 um²
   * - L (die) area
     - 35,540.7 um²
   * - Core area
     - 33,627.8 um²
   * - Rows
     - 2,060
   * - Taps and end caps
     - 5,697 cells, 166.1 um²
   * - Planned utilization
     - 53.0%

The first outline at freeze was one step taller (H = 151.20 um, core 34,637.4 um²), sized with
a 15% allowance. Run R2 routed and signed off on it at 51.4%, and its cell and tap area
(12,188.6 um²) with the macros fills the present core to 52.9%. Run R3, routed on this outline,
measured 52.9% on its final database (cells and taps 12,158.9 um²).

Macros
------

Each stream way holds a tag macro (``MY``, pins east) and a statistics macro (``R0``, pins
west) that face each other across a 10.8 um channel. The channel holds the way's tag compare,
hit gating, collars, clock gates and the hold buffers on the macro inputs. Ways stand back to
back 2.16 um apart, where no pins face. Macros are placed with their instance paths:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Placement
   * - Upper arm, north edge
     - Ways 0 to 3 (``u_stream.g_way[w].u_tag`` and ``.u_stat``), from 5.4 um west of the
       notch's vertical edge westward, way 0 nearest the corner.
   * - Lower arm, south edge
     - Ways 4 to 7, from the east edge under the notch westward, way 4 at the east edge.
   * - Lower arm, south edge
     - Dedupe ways 0 to 3 (``u_dedupe.g_way[d].u_ram``) as two facing pairs, ``MY`` then
       ``R0``, starting at 0.06W. The issue queue and the completion path sit between them
       and the west pins.

Every macro touches the south or the north edge of the core. A macro lies on the placement
grid when one of its vertical edges is on the site grid (0.054 um) and one of its horizontal
edges is on the row grid (0.27 um). The edge that meets the core edge is the one that is
flush, because the macro's own width and height (8.36 and 33.6 um) are off both grids. Rows
are cut 1.08 um to the side of each macro and 0.54 um above and below it, and the short rows
beside the macros get a tap at each end.

Pins
----

Pins on horizontal edges are on M5 and pins on vertical edges on M4, each 0.24 um deep, centred
on a track, at 0.336 um from the previous pin of its list. Each list below runs along its edge
in the direction given. A bus written as ``name[0:3]`` is bits 0, 1, 2 and 3 in that order.

West edge, M4, from south to north:

   ``cpl_valid``, ``cpl_channel[0:3]``, ``cpl_page[0:39]``, ``pf_valid``, ``pf_ready``,
   ``pf_channel[0:3]``, ``pf_priority[0:3]``, ``pf_page[0:39]``

South edge, M5, from west to east:

   ``scan_in[0:11]``, ``scan_out[0:11]``, ``test_mode``, ``scan_en``, ``bist_mode``,
   ``bist_start``, ``bist_done``, ``bist_fail``, ``axi_awvalid``, ``axi_awready``,
   ``axi_awaddr[0:11]``, ``axi_wvalid``, ``axi_wready``, ``axi_wstrb[0:3]``,
   ``axi_wdata[0:31]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[0:1]``, ``clk``,
   ``rst_n``, ``axi_clk_phase``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[0:11]``,
   ``axi_rvalid``, ``axi_rready``, ``axi_rresp[0:1]``, ``axi_rdata[0:31]``

Notch vertical edge, M4, from south to north:

   ``host_rd_valid``, ``host_rd_ready``, ``host_rd_hit``, ``host_rd_addr[0:45]``,
   ``host_rd_tag[0:16]``

Notch horizontal edge, M5, from west to east:

   ``fb_valid``, ``fb_status[0:1]``, ``fb_page[0:39]``

The west list is centred on the lower arm. The south list is centred between the dedupe row
and the lower stream row. The notch lists start 1 um from the inner corner.

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one for the register files. Signals are
routed on M2 to M7 only, so M8 and M9 carry nothing but supply straps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the rows
   * - M5
     - 0.12
     - 5.4
     - Straps across the core
   * - M5
     - 0.12
     - 1.08
     - Straps over each register file, reaching its M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - Straps across the core, and over each register file on a grid of its own
   * - M7
     - 0.544
     - 10.8
     - Straps across the core, beside signal routing
   * - M7
     - 0.544
     - 4.18
     - Two pairs over each register file, from its M6 straps up to the M8 straps
   * - M8, M9
     - 1.6
     - 20
     - The chip's straps, 10 um from the core's lower-left corner (12.16 um from the block
       origin) and every 20 um after it

Over a register file the core's M6 and M7 straps stop at the macro's 0.5 um halo, and the
register file grid stacks the macro's current from its M4 bars through M5, M6 and M7 to the
M8 straps, which cross every macro. The sizes are derived under Register file supply in the
back-end chapter.

The chip places the block on its 20 um strap grid and feeds it on M9. The vias between M6 and
M7 are set 0.078 um apart and those between M8 and M9 0.114 um apart, because the platform's
default arrays break the V6 spacing rule and the M8 and M9 wire rules.

Scan
----

Synthesis maps every flop to DFFHQNx1 to x3 (DFFHQx4 is barred, as it has no scan twin).
``flow/scan.tcl`` replaces each with the SDFH of the same drive and threshold voltage and
connects SE to ``scan_en``. Because SDFH has only a QN output, like the flop it replaces, the
function does not change, but each scan flop inverts from SI to QN. The two flops of the reset
synchronizer (``u_reset_sync``) have an asynchronous set, have no scan twin and stay out of the
chains.

After global placement, ``flow/scan_stitch.tcl`` orders the scan flops along bands 5.4 um high,
west to east and east to west in turn from the south edge up, and cuts that path into 12
chains whose lengths differ by one flop at most. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. The tie cell that drives ``scan_out[i]`` in the RTL is removed. The chains are
described in ``build/flow/scan_chains.txt``, one line a chain followed by one line a flop with
its position, instance, cell and the polarity of its output relative to ``scan_in``.

Spare cells
-----------

``flow/spares.tcl`` runs after the scan swap and places 62 groups of spare cells, one on each
point of a 19 um grid over the core that lies at least 3 um from a macro and 5 um from the
core's edges and the notch. A group fills three rows about 3 um wide:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Row
     - Cells
   * - 1
     - two ``DFFHQNx1``, ``XOR2x1``
   * - 2
     - two ``INVx2``, two ``BUFx2``, ``NAND2x1``, ``NAND3x1``
   * - 3
     - ``NOR2x1``, ``NOR3x1``, ``AO21x1``, ``OA21x2``, the tie pair ``TIEHIx1`` and ``TIELOx1``

Every cell is placed fixed on its row, slid east past any tap, and named
``spare_NN_CELL_K`` by group, cell and copy (``spare_NN_tiehigh`` and ``spare_NN_tielow`` for
the ties). The gates and ties are marked do-not-touch, so no repair sizes, buffers or removes
them. The flip-flops are left unmarked, because the tree builder stops on a marked sink, and
their CLK is connected to ``clk`` here, so the tree takes each one into its nearest leaf
cluster. The tie pair's place is held by a ``DECAPx2`` until the placement stage's tie repair
has run. ``flow/spare_ties.tcl`` then puts the pair there and ties every input of the group to
it, NOR and OR-AND inputs high and the rest low, with the nets ``spare_NN_high`` and
``spare_NN_low`` marked too. Outputs are left open. The groups hold 806 cells and 124 ties,
111.2 um2 in all.

Placement
---------

``flow/global_place.tcl`` places the design timing-driven and routability-driven at a target
density of 0.60, stitches the chains and legalizes. ``flow/place.tcl`` then buffers the ports, repairs slew, capacitance and
fanout, repairs setup at the slow corner (SS, 0.63 V, 100 C) with the func constraints, and
legalizes. Synthesis maps to LVT cells alone. Repair may also use SLVT cells, mostly by swapping
the threshold voltage of cells on failing paths, and the checks hold their share to 28%. Clocks are ideal until the tree is built. Clock wires are estimated on M5, since
the platform's average of 51 ohm/um is that of the lower layers. ``flow/report_timing.tcl``
reports each mode with its own constraint files.

Running the flow
----------------

Each stage is a make target and saves its database in ``build/flow``:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Target
     - Database
     - Work
   * - ``synth``
     - ``orfs/results/asap7/buea_pfe/base/1_synth.odb``
     - ORFS synthesis at the slow corner
   * - ``floorplan``
     - ``floorplan.odb``
     - Outline, macros, taps, pins
   * - ``pdn``
     - ``pdn.odb``
     - Power grid
   * - ``scan``
     - ``scan.odb``
     - Scan flop swap
   * - ``spares``
     - ``spares.odb``
     - Spare cell groups, fixed, flip-flops on ``clk``
   * - ``global``
     - ``global.odb``
     - Global placement and chains
   * - ``place``
     - ``placed.odb``
     - Spare ties, repair and legal placement, timing reports
   * - ``checks-placed``
     -
     - Floorplan, scan and spare checks on ``placed.odb``
   * - ``flow-ci``
     -
     - All of the above, then the constraint and supply checks on ``placed.odb``

A stage runs again only when the content of its scripts, its settings or the database before
it changes. Each stage's inputs are hashed into ``build/flow/hash``, and a stamp is rewritten
only when its hash differs, so a checkout that changes file dates alone rebuilds nothing.

Checks
------

``scripts/check_placed.tcl`` holds a placed database to the floorplan and scan targets, and
``scripts/check_setup.tcl`` holds it to the constraints of one mode. Each prints a ``PASS`` or
``FAIL`` line a check and exits non-zero on any failure. A check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - outline
     - The die is the L of a box with W = 2H and the notch from (0.6W, 0.5H); the core is the
       same L inset by one margin.
   * - utilization
     - Cells, taps and macros over the core area. A routed database must lie within 0.8 point
       of 53%, which is what one 2.16 um step of H moves. Before routing the figure may lie
       lower by the growth allowance on the cells placed so far, since repair, tree and hold
       buffers are still to come.
   * - notch
     - No cell, row, pin, supply wire or signal wire in the notch, a placement blockage over it
       and an obstruction on every routing and cut layer.
   * - pins
     - Every signal port on its edge and layer, in the order of the lists above, which the
       check reads from this document.
   * - macros
     - 20 macros, ``R0`` or ``MY``, fixed, on the placement grid and the manufacturing grid,
       inside the core, flush with its south or north edge, none overlapping.
   * - supplies
     - Every supply pin on VDD or VSS, and each grid connected (``check_power_grid``).
   * - layers
     - The flow's signal and clock layer ranges end at M7 or below, and no signal wire lies
       above M7.
   * - slvt
     - SLVT cells at most 28% of the standard cells, taps left out.
   * - chains
     - 12 chains traced from ``scan_in[i]`` through the SI pins (and any repair buffer) to
       ``scan_out[i]``, every scan flop on one, lengths within 5% and equal to the chain
       description.
   * - spares
     - Every group holds its 13 cells and its tie pair, each fixed, gates and ties marked
       do-not-touch, every input on the group's own tie net (a flip-flop's CLK on ``clk`` or a
       clock buffer's net), no output driving a load. The line also gives the largest distance
       from a standard cell to the nearest group's centre.
   * - sdc *mode*
     - The mode's files are read with no warning, so every name in them matches.
   * - constrained *mode*
     - ``check_setup`` finds no unconstrained endpoint, unclocked register, loop or faulty
       generated clock.

``make flow-ci`` runs the flow through the placement stage and all three scripts on
``placed.odb``, since the spare cells are tied only in that stage. ``make checks-placed`` runs the floorplan and scan checks on ``placed.odb``.
