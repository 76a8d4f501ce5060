Own checks
==========

The sign-off command judges the testbench, timing, layout and power of the block. Seven short
scripts check what it does not measure: the outline, pins and scan chain lengths, the scan
chains' shift, reset values, MBIST collars, MBIST run length and the IR drop in MBIST. Each prints its progress and ends with a PASS or FAIL
line, and exits with a non-zero code when it fails. A script that cannot run (a missing tool,
file or report section, or a line it cannot read) fails as well. ``make own-checks`` runs them
all, and each has its own target, listed below. By default they read the flow's latest
outputs. Set ``CHECKS_DB`` to the routed database, ``CHECKS_CHAINS`` to its chain description
and ``CHECKS_SYNTH_NETLIST`` to another netlist to check other results. Work files go to
``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script and target
     - What it covers
     - Limit
   * - ``check_placed.tcl``, ``check-placed``
     - Reads the database: the die and core form the L, utilization over the core L (filler
       cells left out), nothing in the notch and an obstruction on every layer there, each pin
       on its edge in the order of the floorplan section, the macros on the grid and in the
       core, every supply pin connected, the flow's routing layers, the SLVT share of cells and
       the 12 chains traced through the netlist and the spare groups' contents, places, ties
       and clocks. The routed wires' layers are left to sign-off's routing check.
     - 53% +- 0.8 utilization once routed, SLVT at most 28%, chain lengths within 5%
   * - ``scan_shift_sim.py``, ``check-scan-shift``
     - Shifts a random stream through all 12 chains of the database's netlist in Icarus, with
       ``test_mode`` and ``scan_en`` at 1 on a 100 MHz clock, and compares each ``scan_out[i]``
       with ``scan_in[i]`` delayed by the chain's length and inverted where the chain
       description says so. It also counts the netlist's scan flops against the description.
     - exact length and polarity, lengths within 5% of each other
   * - ``four_state_sim.py``, ``check-four-state`` and ``check-four-state-netlist``
     - Holds ``rst_n`` low for its minimum of 8 cycles, writes ``FILL_TIMEOUT``, reads
       registers and offers a stream of host reads, in four-state Icarus on the RTL and on the
       synthesized netlist. The testbench lists the control outputs and the cycle from which
       each is judged.
     - no unknown control output, and no unknown data under its valid
   * - ``check_collars.tcl``, ``check-collars``
     - Follows every input and read-data pin of the 20 register files through the database's
       netlist, as described below.
     - one 2:1 mux on each input, fanout only on read data
   * - ``check_mbist_cycles.py``, ``check-mbist-cycles``
     - Reads ``FIGURE mbist_cycles`` from the MBIST run of the testbench, from the logs in
       ``CHECKS_MBIST_LOG``, or builds the testbench in Verilator and runs ``+test=mbist``
       itself. The run must end with ``BENCH PASS``.
     - under 20,000 cycles
   * - ``ir_mbist.tcl``, ``check-ir-mbist``
     - Simulates March C- on the database's netlist in Icarus and records 400 cycles of group A
       under test, then estimates power from that activity in the mbist mode's constraints and
       analyzes the static drop on VDD and VSS.
     - 1.5% of 0.63 V (9.45 mV) on each rail, half of the specification's 3%, so that the chip
       keeps the other half

Collars on a netlist
--------------------

Synthesis merges each collar mux with the last gates of the functional logic, and repair adds
buffers, so the collars are judged by function over a small region of the netlist. The collar
sources are the registered MBIST broadcast, the command (``bist_cmd`` flops) and the group
select (``bist_group_sel`` flops). Walking back from a macro input through its logic, a net
whose cone holds no collar source is a functional input, and the cells passed on the way,
buffers aside, are the collar logic. The input passes when all of the following hold:

* In some states of the collar sources the pin passes one and the same function of the
  functional inputs.
* In every other state the sources alone set the pin, to 0 in some states and to 1 in others.
* On its way to the pin a functional input meets the command in one cell and the collar
  sources in at most two (the AND and the OR of a mux built of gates). Inverters, buffers and
  functional gates that synthesis merged into the collar are not counted.

A pin driven only by a tie cell (``wmask_in``) passes as a constant. Each clock pin must be
driven, through buffers, by a clock gate whose enable is the net on that port's enable pin.

Read data is followed forward through buffers and logic to the next flops. No collar source
may join read data on a path that ends in functional logic, so a compare tap is the only BIST
logic that read data may meet. Every read-data pin must reach a per-macro compare flag
(``bist_fail``). A bit that the function does not use and only the compare reads passes, and is
counted in the script's summary.

IR drop in MBIST
----------------

Power is estimated from the recorded activity with the SS libraries, and the VCD must
annotate at least 95% of the pins. Because the register file's view is abstract, each of the 20
macros counts at the larger of its Liberty power over the window and 2.0 mW, the estimate for
both ports active. The idle group is counted at 2.0 mW as well. The grid analysis draws each
instance's Liberty power itself and adds a power set on an instance to it, so a macro is given
only what its Liberty power lacks of 2.0 mW. After the analysis of each rail the check writes
the analysis's network (``write_pg_spice``) and fails unless every macro's sink carries its
counted current within 1%. Taps and fill, which have no Liberty power, are given 1e-15 W, since
the network is written only when every supply pin has a current. The grid is fed at the block's
M9 pins, or at the points in ``CHECKS_IR_SOURCES`` once the chip's feed points are fixed. M8 and
M9 are given 0.01 ohm/um, since the platform gives them no resistance. The figure is an
estimate, because it rests on the abstract macro model.

Cell models
-----------

The netlist simulations take their cell models from ``make_cell_models.py``, which writes a
model for every cell that a netlist uses from the Liberty functions of the ASAP7 LVT, SLVT and
RVT libraries (through Yosys ``read_liberty``). Clock gates get a latch model, and cells with no
connections (taps) an empty module. The register file and the AXI clock gate use the models in
``tb/``. Icarus 13 cannot elaborate member selects on unpacked arrays of packed structs, which
the RTL uses, so the RTL run simulates the design as Yosys (``read_slang``) writes it out. Its
muxes pass an unknown select on as unknown, so that view is the more pessimistic one.
