Spare cells
===========

Release 1.1 had no spare cells, so any functional change after release changed the base
layers. The layout of release 1.2 places spare groups in the flow (``flow/spares.tcl`` and
``flow/spare_ties.tcl``, described under Spare cells in the floorplan section), and this record
gives what they hold, where they lie and how the checks see them.

Groups
------

The spare stage runs after the scan swap, on a 19 um grid over the core. A grid point takes a
group when the group's box, three rows by 2.97 um, lies at least 3 um from every macro, 5 um
inside the core's edges and 5 um from the notch, and on rows free of taps (the group slides
east a site at a time past a tap). The stage printed::

  spare groups: 62, 19 um apart, 806 cells of 105.8 um2 before ties

and the placement stage, after the tie repair::

  spare ties: 124 cells in 62 groups, 1488 inputs tied

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 62, 19 um apart
   * - spare cells
     - 806 (13 a group), 1.0% of the 83,576 placed cells of the final database
   * - ties
     - 124, one TIEHI and one TIELO a group
   * - area with ties
     - 111.2 um2
   * - utilization of the core L, final database
     - 53.1% (limit 53.8%)
   * - largest distance from a standard cell to the nearest group's centre
     - 48.4 um (placed database: 48.4 um)

The pitch of 19 um, not 20, gives about 1% of the cell count: at 20 um the grid held 54 groups
(702 cells) and at 18.5 um 70 groups (910 cells). The farthest cells lie in the channels
between macros and along the core's edges, which the groups keep clear of.

Checks
------

- Chains: the stitch takes SDFH cells only, so the spare ``DFFHQNx1`` stay out of the chains.
  The placed check gave ``12 chains of 903 to 904 flops (spread 0.1%, limit 5%), 10841 scan
  flops``, as in release 1.1, and the own scan shift simulation shifts every chain on the final
  database (REL13).
- Clocks: each spare flip-flop's CLK is on ``clk`` from the spare stage on, and the tree takes
  it into its nearest leaf cluster. On ``global.odb``, before the ties, CI's setup check found
  the spare flip-flops' D pins open::

    FAIL constrained func: 1 findings {Warning: There are 124 unconstrained endpoints.}

  and ``signoff --early`` on the same database failed ``constrained`` with ``124 endpoints are
  unconstrained: spare_00_dffhqnx1_0/D, ...`` in each mode. On ``placed.odb`` both pass
  (``constrained func: 0 findings``; early ``constrained 26 of 26 items passed``), so CI's
  setup and placed checks and early sign-off now read the placed database.
- Netlist checks: sign-off's ``structure``, ``equiv`` and ``crossings`` passed on the placed
  database with the spare cells (6, 7 and 6 items), with no setting added for them.
- Repair: gates and ties are marked do-not-touch and every spare cell is fixed. The placed
  check's ``spares`` line holds every group to its contents, places, ties and clock on each
  database that it reads, the final one included (REL13).

The spare check was seen to fail on a bad input: the placed database with ``spare_07_invx2_0``
resized to ``INVx3`` and input A of ``spare_11_nand2x1_0`` taken off its tie::

  FAIL spares: 62 groups, 806 spare cells and 124 ties in 111.2 um2, farthest cell 48.4 um from
  a group {spare_11_nand2x1_0 is not kept from repair} {spare_11_nand2x1_0/A is not on its
  group's tie} {spare_07_invx2_0 is not kept from repair} {group 07 holds ... INVx2 1 INVx3 1 ...}

Not checked: no metal-only change was made with the spare cells, so their use rests on the
integration notes' description, not on a run.
