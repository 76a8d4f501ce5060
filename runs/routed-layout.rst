Routed layout on the frozen outline (run R2)
============================================

Run R2 took the RTL of the freeze through the whole flow with ``make place`` and
``make finish`` in ``build/``, at 8 threads a stage. It follows run R1, whose detailed routing
had 63 violations left after 49 passes. Three changes went in, each from a record of R1:

- The trunk rule ``clock_trunk`` is double spacing at the default width. In R1 it was double
  width as well, and 84 of the 86 markers after 50 passes were ``Rect Only`` on M5, on the
  trunk nets (``clknet_N_M_0_clk_regs``), the macro clock nets and the clock root, where a
  double-width wire meets a via or a default-width stub::

    violation type: Rect Only
        srcs: net:clknet_3_1_0_clk_regs
        bbox = (89.6640, 58.7680) - (89.6880, 58.7950) on Layer M5

- ``repair_tie_fanout`` in placement gives each of the 1,283 pins that synthesis tied to one
  TIEHI (the macros' write masks) a tie cell of its own, so no tie net crosses the die.
- ``scan_en`` and ``test_mode`` are buffered in placement (763 buffers), ahead of the tree,
  rather than after it.

Placement
---------

Placement timing did not move: WNS +0.8 ps, TNS 0 in ``func`` and ``mbist`` with ideal clocks.
``make check-placed`` on the placed database: utilization 50.6% over the core L (cells and taps
11,897.1 um2, macros 5,617.9 um2), SLVT 85 of 81,346 cells (0.1%), 12 chains of 898 to 899
flops, every pin on its edge in its order.

Clock tree and repair
---------------------

::

  register tree: 648 nets, mean clock arrival 266.2 ps
  axi_clk registers 5.1 ps against clk registers after moving the gate
  non-default rule on 163 trunk nets
  clock network slew at most 71.2 ps at the slow corner (u_stream.g_way[5].u_stat.u_write_gate.u_icg/GCLK)

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - after the tree, before repair (SS)
     - -109.6 / -7,894.9
     - -9.9 / -25.7
   * - after setup repair (SS)
     - +1.1 / 0
     -
   * - ``func`` hold at FF
     - +327.5
     - -14.1 / -348.5 to +13.8 / 0
   * - ``mbist`` hold at FF
     - +316.9
     - +13.8 to +15.0 / 0
   * - ``shift`` hold at FF
     - +381.3
     - -14.4 / -126.9 to +15.0 / 0
   * - ``func`` at SS after hold repair
     - -0.5 / -0.5
     - +33.5 / 0
   * - global route, before repair (SS)
     - -80.2 / -20,317.1
     - +32.2 / 0
   * - global route, after repair (SS)
     - -1.2 / -7.3
     - +32.2 / 0
   * - extracted after detailed routing (SS, ``func``)
     - -6.9 / -76.6
     - +20.1 / 0

Routing
-------

Global routing ended with no overflow after three extra iterations. Usage: M2 45.8%, M3 38.4%,
M4 32.8%, M5 15.0%, M6 21.2%, M7 2.8%; 850,809 um of wire over 85,352 nets.

Detailed routing converged in 7 passes, against 49 unfinished passes in R1::

  pass 0   28,587 violations
  pass 1    3,889
  pass 2    2,646
  pass 3       82
  pass 4        2
  pass 5        2
  pass 6        0

The route stage, with global routing and its repairs, took 3,044 s. The finish stage placed
539,206 filler cells and found no net without wires. After extraction the worst setup path at
SS missed by 6.9 ps (TNS -76.6 ps), and two pins exceeded the 320 ps slew limit (by 15.1 and
11.8 ps); those are for the ECO stage.

The picture ``runs/layout.png`` is of this routed layout (metal layers and vias only).

Pre-ECO sign-off
----------------

A whole ``signoff run`` on the routed database before the ECO (the database and GDS of the
finish stage, judged as a second build) failed on five checks: ``slack`` (setup -6.9 ps in
``func`` and ``mbist`` at SS, 24 endpoints, TNS -76.6 ps, the same figures as the flow's own
extraction), ``electrical`` (two pins at 335.1 and 331.8 ps against the 320 ps slew limit),
``clocks`` (clock-pin slew 65.5 ps against 60 ps at TT, 7 of 10,782 register clock pins, all on
``clknet_leaf_534_clk_regs``), ``power`` and ``ir`` (the configuration named the workload
``test=workload`` where the bench's run is ``test=workload,seed=1``; corrected) and ``record``
(no row yet). Every other check passed, DRC and LVS included. Hold passed everywhere; the
thinnest was +0.1 ps in ``shift`` at FF.

The slow clock pins come from long thin wires, not from weak drivers. On
``clknet_macro_9_2`` the ``BUFx12f`` driver's own output edge is 18.3 ps, and 1.5 kohm of
extracted wire to the four clock gates of stream way 5 makes it 64 to 69 ps at TT. A larger
driver would not mend that, so the ECO splits such nets.

ECO
---

``flow/eco.tcl`` ran four passes on the routed database, each on the extraction of the pass
before:

.. list-table::
   :header-rows: 1

   * - pass
     - found
     - edit
     - result
     - time (s)
   * - clock-pin slew, TT, ``func``
     - 3 clock nets with sink pins over 57 ps
     - a ``BUFx8`` at the centre of the slow sinks on each (4, 4 and 7 sinks)
     - no clock net over 57 ps; router 37, 1, 0 markers
     - 1,050
   * - setup, SS, ``func``
     - setup -6.9 ps, 2 slew violations
     - 1 buffer, 6 cells moved to SLVT, 14 nets rerouted
     - setup +2.9 ps, TNS 0
     - 970
   * - hold, FF, ``func``
     - hold +1.0 ps against the 5 ps margin
     - 2 hold buffers, 4 nets rerouted
     - hold +5.3 ps
     - 943
   * - hold, FF, ``shift``
     - hold +5.3 ps
     - none
     - unchanged
     - 56
