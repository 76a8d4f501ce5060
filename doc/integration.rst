=========================
Integration notes
=========================

Buea-PFE is one flat, L-shaped block that the chip places once, with the DRAM-cache
controller in its notch and the flash back end to its west. These notes give what you need
to place it, connect its clock, reset and power, and use its scan chains and memory BIST.
Ports and registers are specified in the Buea-PFE interface document.

Hand-off views
==============

The stages after placement write the routed views to ``build/backend/`` (``make finish`` and
``make views``, described under Clock tree, routing and ECO in the specification). The
``final`` files are those after the timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Notes
   * - Routed layout
     - ``build/backend/final.gds``
     - Standard cells as instances, register file macros as black boxes
   * - Netlist
     - ``build/backend/final.v``
     - Routed netlist with scan chains and BIST collars
   * - Constraints
     - ``build/backend/views/buea_pfe_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - The files of each mode under ``constraints/``, concatenated in the order given under
       Timing constraints in the specification
   * - Abstract
     - ``build/backend/views/buea_pfe.lef``
     - Obstructions that form the L, pins in their order on each edge
   * - Timing models
     - ``build/backend/views/buea_pfe_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing of the routed block at its ports, one corner each
   * - Parasitics
     - ``build/backend/final.slow.spef``, ``final.fast.spef``
     - One extraction, written for both corners
   * - Scan chains
     - ``build/flow/scan_chains.txt`` (``make global``)
     - The 12 chains, each from ``scan_in[i]`` to ``scan_out[i]``
   * - Memory BIST
     - Memory BIST, under Clocks, resets, MBIST and registers in the specification
     - Macro numbering, groups, algorithm and run length

The abstract's ``SIZE`` is the bounding box, because the kit's technology file has no
``OVERLAP`` layer. The notch is the box's upper-right corner, from (0.6W, 0.5H) to (W, H) with
W and H as given under Outline in the floorplan section. The block puts no cell, pin or wire
in the notch, and the abstract leaves it free, so the DRAM-cache controller can use all of
it.

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7, within the
requirements' M1 to M7, and M1 carries only cell pins and rails. M8 and M9 carry only the
chip's power straps.

Clock
=====

``clk`` enters at the centre of the south edge, and the block's clock tree starts there. In
functional and MBIST modes it runs at 850 MHz, and in shift at the scan clock of 100 MHz.

The block makes its AXI4-Lite clock, ``axi_clk``, by dividing ``clk`` by 2, and gives its phase
on ``axi_clk_phase``. This output is high in each ``clk`` cycle that ends on a rising edge of
``axi_clk``. Your AXI master must launch and capture on those edges, for example by running on
``clk`` with ``axi_clk_phase`` as its clock enable. A master on the other phase leaves only
116 ps for every AXI path. The divider runs through reset and is aligned again after every
release of ``rst_n``, so its phase can change at every reset. Align to ``axi_clk_phase`` after
each reset, not once. The edges are given under Clocks and Resets in Clocks, resets, MBIST and
registers in the specification.

Reset
=====

``rst_n`` is the block's only reset and resets both clock domains. It is asynchronous at the
pin and synchronized inside, so you can drive it from any clock. Hold it low for at least the
minimum length given under Resets in the specification, with ``clk`` running. After reset the
block clears its memories and holds back prefetches for one ``FILL_TIMEOUT``. Program
``FILL_TIMEOUT`` for your back end early, since the running hold-off reads it.

Power
=====

The block has one supply pair (VDD, VSS) at 0.63 V at the slow corner. Its grid has rails on
M1 and M2 and straps on M5 to M7, and it carries the chip's straps on M8 and M9 at their
20 um pitch, 10 um from the block origin, as
given under Power grid in the floorplan section of the specification. The M9 straps are the
block's supply pins. Place the block on your strap grid so that these straps line up with
yours, and connect your straps to every one of them.

.. open: the chip's M9 feed points are not fixed yet. Until they are, sign-off and the MBIST
   IR check feed the grid at the block's own M9 pins (CHECKS_IR_SOURCES takes the chip's points).

The block is flat, so this level takes the whole static IR-drop limit of the specification on
each rail, measured from its M9 pins. The drop in your own grid above them adds to it and must
come out of the chip's own share. The specification derives the macro power that the analysis
counts.

Scan
====

The block has 12 scan chains of nearly equal length (within 5%), from ``scan_in[i]`` to
``scan_out[i]``. To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``clk`` at up to
100 MHz. ``test_mode`` holds every clock gate open, including the one that makes ``axi_clk``,
so every flop shifts on ``clk``. Each scan flop inverts from its scan input to its output,
and the chain description gives the polarity of every flop relative to ``scan_in``. The two
reset-synchronizer flops are not on any chain. In functional use, tie ``test_mode`` and
``scan_en`` to 0.

Memory BIST
===========

Set ``bist_mode`` to 1 before you release reset and, once the init walk has ended, raise
``bist_start``. ``bist_done`` rises at the end of the run, and ``bist_fail`` then says whether
any of the 20 macros failed. ``BIST_RESULT`` gives each macro's result. Memory BIST, under
Clocks, resets, MBIST and registers in the specification, gives the whole sequence, including
the reset that you need to leave MBIST. While ``bist_mode`` is 1 the block takes no host read
and sends no prefetch.

Flash back end and DRAM-cache controller
========================================

The block keeps its dedupe rule only if the back end and the DRAM-cache controller meet the
conditions given under Conditions on the flash back end in the specification: a maximum fill
latency within the programmed ``FILL_TIMEOUT``, the merge of a request for a page already being
fetched into that fill, and a demand fill that reaches the back end no later than the block
takes its host read. Check each of them at the chip level.

Port budgets
============

Every input and output budget, and the clock that it refers to, is given under Timing
constraints in the specification, and the block's SDC files carry them. They assume that the
DRAM-cache controller abuts the notch edges and that the flash back end is far to the west.
Keep the paths that you build to each edge within these budgets.
