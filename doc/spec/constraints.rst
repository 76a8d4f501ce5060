Timing constraints
==================

The block is timed in three modes, each with its own set of SDC files under ``constraints/``,
and signed off at two speed grades on one layout: the 850 MHz product and the 950 MHz grade.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries. Every file can be read
by OpenSTA and OpenROAD, in the order listed below, after the netlist is linked.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Files, in order
   * - func
     - ``grade_850.sdc`` or ``grade_950.sdc``, ``clocks_core.sdc``, ``mode_func.sdc``,
       ``environment.sdc``, ``reset.sdc``, ``interfaces_core.sdc``
   * - shift
     - ``clocks_shift.sdc``, ``mode_shift.sdc``, ``environment.sdc``, ``reset.sdc``, ``interfaces_shift.sdc``
   * - mbist
     - ``grade_850.sdc`` or ``grade_950.sdc``, ``clocks_core.sdc``, ``mode_mbist.sdc``,
       ``environment.sdc``, ``reset.sdc``, ``interfaces_core.sdc``

The grade file sets ``clk_period`` and nothing else, so the two grades differ only in the period
of ``clk`` and of the clock divided from it. The sign-off configurations name the grade file
through their ``grade`` variable, and the flow closes the layout at the 950 MHz grade so that the
same database serves both. Shift does not depend on the grade.

The order matters because the port budgets are measured from the clock tree. The interface
files place each budget against the mean clock arrival at the registers, found by
``at_mean_arrival`` from the sign-off tools' ``sdc.tcl``. Before the tree is built this gives
the ideal clock, so the same files serve synthesis, placement and sign-off. After the tree is
built, set ``::clock_tree_built`` to 1 and read the files again ahead of timing repair, so that
the budgets follow the tree.

Clocks
------

``clk`` is defined on the ``clk`` pin with the grade's period, 1,176 ps for the product and
1,052 ps for the 950 MHz grade, and a 50% duty cycle. ``axi_clk`` is a generated clock on the
``GCLK`` pin of the AXI clock gate (``u_clock.u_gate.u_icg``). The gate passes every second
``clk`` pulse whole, so ``axi_clk`` is defined by the master's edges 1, 2 and 5. It rises with
every second ``clk`` rising edge and falls half a ``clk`` period later, and its period is twice
that of ``clk`` (2,352 ps or 2,104 ps). Both clocks come from one pin, so every path between
them is timed as synchronous, with one ``clk`` period between a launch on one and the next
capture on the other. There are no clock groups and no asynchronous clocks.

In shift, ``scan_clk`` is defined on the ``clk`` pin with a period of 10,000 ps, and
``axi_clk`` is not defined. ``test_mode`` holds every clock gate open, so the AXI registers and
the macros are clocked by ``scan_clk`` through their gates.

Every clock has a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. Once the tree is
built every clock is propagated.

Case analysis
-------------

Each mode holds the test pins by case analysis. No other pin is held.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - Held
     - Reason
   * - func
     - ``test_mode`` = 0
     - Each clock gate follows its functional enable. The pin is static outside test.
   * -
     - ``scan_en`` = 0
     - Each scan flop takes its functional input.
   * -
     - ``bist_mode`` = 0
     - The collars pass the functional ports to the macros. The pin is static and changes only
       under reset.
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0
     - As in func.
   * -
     - ``bist_mode`` = 1
     - The collars pass the BIST controller to the macros for the whole session, which only a
       reset ends.
   * - shift
     - ``test_mode`` = 1
     - Every clock gate is held open, so every flop shifts.
   * -
     - ``scan_en`` = 1
     - Each scan flop takes its scan input for the whole shift.

Because ``bist_mode`` is a constant in func and mbist, it has no budget there. ``scan_en`` and
``test_mode`` differ between the modes, so neither is a constant across the three.

Port budgets
------------

A budget is the time that the outside takes of the cycle (the maximum input or output delay).
Every minimum delay is 0, counted from the same mean clock arrival, so a port keeps its hold
check. The host, feedback, completion, fill request and AXI budgets are the specification's
targets. The others are set here, for the reasons given. Every budget keeps its value in ps at
both grades, because the neighbours are timed at the same SS corner, so the block's own share
of each interface is 124 ps shorter at the 950 MHz grade. At that grade a host read has 547 ps
inside the block (1,052 less 470 and the 35 ps uncertainty), and ``pf_*`` has 427 ps from the
mean clock arrival at the registers, less the launching register's own offset from that mean.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 10 32

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
     - Reason
   * - ``host_rd_valid``, ``host_rd_addr``, ``host_rd_tag``, ``host_rd_hit``
     - notch vertical
     - ``clk``
     - 470
     -
     - The DRAM-cache controller abuts the notch.
   * - ``host_rd_ready``
     - notch vertical
     - ``clk``
     -
     - 470
     - Sampled by the same abutting controller as the requests.
   * - ``fb_valid``, ``fb_page``, ``fb_status``
     - notch horizontal
     - ``clk``
     - 530
     -
     - The specification's target.
   * - ``cpl_valid``, ``cpl_page``, ``cpl_channel``
     - west
     - ``clk``
     - 590
     -
     - The flash back end is far.
   * - ``pf_valid``, ``pf_page``, ``pf_channel``, ``pf_priority``
     - west
     - ``clk``
     -
     - 590
     - The flash back end is far.
   * - ``pf_ready``
     - west
     - ``clk``
     - 590
     -
     - Comes from the same far back end as the requests that it paces.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - south
     - ``axi_clk``
     - 1,060
     - 1,060
     - The specification's target for the AXI4-Lite slave.
   * - ``axi_clk_phase``
     - south
     - ``clk``
     -
     - 530
     - The chip's AXI master samples it on ``clk`` and takes 530 ps outside the block at
       either grade.
   * - ``bist_start``
     - south
     - ``clk``
     - 590
     -
     - Driven by the chip's test controller, which takes 590 ps at either grade. The pin is
       sampled by one flop and its rising edge starts a run.
   * - ``bist_done``, ``bist_fail``
     - south
     - ``clk``
     -
     - 590
     - Registered outputs read by the same test controller.
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 590
     - 590
     - Outside shift the chip holds ``scan_in`` and leaves ``scan_out`` unread. The test pins'
       590 ps at either grade keeps them timed without an exception.
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - ``scan_clk``
     - 3,000
     - 3,000
     - In shift the tester drives and strobes every pin within 3 ns of the clock edge.
   * - every other port but ``clk`` and ``rst_n``
     - all
     - ``scan_clk``
     - 3,000
     - 3,000
     - In shift the functional and BIST pins are timed like the chains.

``rst_n`` has no budget. It is asynchronous, and its bound is given under exceptions below.

The AXI handshake outputs are driven by ``axi_clk`` registers alone. The divider runs through
reset, so those registers take their synchronous reset on ``axi_clk`` and no ``clk`` register
reaches an AXI output.

Drivers, loads and derates
--------------------------

The ``clk`` pin is driven by a ``BUFx4_ASAP7_75t_L`` and every other input by a
``BUFx2_ASAP7_75t_L``. Every port, inputs included, carries a load of 5 fF for the neighbour's
input and its wire.

Cell and net delays are derated by 5%, early and late, for on-chip variation. The
``fakeregfile_128x64`` macros have only a typical timing view, so their cell delays are derated
by 10% instead. Figures that rest on that view are estimates.

Exceptions
----------

Apart from the case analysis above, the constraints hold one exception, on the reset pin.
``rst_n`` asserts and releases with no relation to any clock and reaches only the set pins of the
two reset-synchronizer flops, which resolve its release. The path from the pin to those flops is
bounded by ``set_max_delay -ignore_clock_latency`` of 400 ps, which keeps the synchronizer near
the pin, and ``set_false_path -hold`` removes its hold and removal checks, which mean nothing for
an asynchronous pin. There are no multicycle paths, disabled arcs or clock groups.
