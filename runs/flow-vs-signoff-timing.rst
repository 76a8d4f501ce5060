Flow and sign-off timing on the databases of run R2
===================================================

The ECO stage of Buea-PFE times the routed block in one mode and one corner a session and repairs
what it finds, so its figures must be the ones that sign-off reads. Run R2 had recorded a gap
before the ECO: the flow read hold +1.0 ps in ``func`` at FF where sign-off read +12.7 ps, and
sign-off read +0.1 ps in ``shift``. This record compares both tools on the databases of run R2
(``routed.odb``, ``eco/setup.odb`` and ``final.odb``) with the same parasitics, and gives the
changes to the ECO's timing setup.

Causes
------

**The recorded gap compared two databases and two different paths.** Sign-off's ``hold.rpt``
lists each path group in turn, and ``axi_clk`` comes first. On ``routed.odb`` in ``func`` at FF
its first path is the ``axi_clk`` group's worst, not the design's::

  Startpoint: u_latency.chan_latency[53]$_SDFFE_PP0P_
  Endpoint: u_regs.w_strb[0]$_SDFFE_PP0P_
  Path Group: axi_clk
                                          0.0127   slack (MET)

The worst hold path over all groups is ``u_stream.u_distance.third_s3[12]`` to
``u_stream.s3_entry[11]/SI`` at +0.105 ps, in ``func`` and in ``shift`` alike (sign-off's
``worst min 0.000105``). The committed ECO's setup, repeated in a scratch session, reads +0.11 ps
on the same database in both modes. The flow's +1.0 ps came from the ``func`` hold pass, which
ran on ``eco/setup.odb`` after the clock and setup passes had changed the tree and 14 nets.
Sign-off reads +0.96 ps there.

**Port budgets were counted from other registers than sign-off's.** ``at_mean_arrival`` picks the
register nearest the mean clock arrival as each port budget's reference pin, when the SDC is read.
The committed ``flow/eco.tcl`` read the SDC before the SPEF, so it ranked the registers on bare
wires and picked ``u_dedupe.d1_dchk`` for ``clk`` and ``scan_clk`` and ``u_clock.axi_rst`` for
``axi_clk`` at every corner. Sign-off reads the SPEF first and picks, for example,
``u_intake.filter_page[0][219]`` (SS) and ``u_stream.u_carry.entry_state[1][363]`` (FF) for
``clk``. Every port path moves by the difference in latency between the two registers:

.. list-table::
   :header-rows: 1

   * - path on ``final.odb``
     - check
     - flow before (ps)
     - sign-off (ps)
   * - ``pf_ready`` to ``u_dedupe.u_issue.pf_priority[2]/D``, ``func`` FF
     - setup
     - +326.8
     - +328.7
   * - ``scan_in[6]`` to ``u_stream.s3_page[23]/SI``, ``func`` SS
     - hold
     - +20.2
     - +18.4
   * - ``u_stream.s3_page[38]`` to ``scan_out[5]``, ``shift`` FF
     - hold
     - +105.0
     - +106.7

Over all endpoints the gap reached 2.3 ps (setup at ``u_dedupe.cpl_page_held[35]/D``, ``func``
SS), and register-to-register paths agreed.

**The shift session freed test_mode.** The kit's ICG cells give the CLK to GCLK fall arc the
condition ``(ENA) + (!ENA * SE)``, and OpenSTA passes no clock through a gate whose ENA or SE is
held at 1. To clock the AXI registers and the macros in ``shift`` anyway, the committed ECO freed
``test_mode`` there. Sign-off keeps ``test_mode`` at 1, as ``mode_shift.sdc`` sets it, and reads
the ICG cells with that condition removed. Freed, ``test_mode`` gave the flow 41 setup endpoints
that sign-off does not time (the SE pins of the 41 clock gates) and other arrivals to choose
the reference register from. Held at 1 with the kit's Liberty, the gated registers went
unclocked and the reference register moved again (hold +18.38 ps at SS against sign-off's
+18.57 ps).

Parasitics, drivers, loads, derates and the corners loaded were ruled out. The flow's SPEF files
equal sign-off's extraction except for the date line, on ``routed.odb`` and on ``final.odb``. Both
tools take drivers, loads and derates from ``environment.sdc``, and both load one corner a
session. Sign-off's analysis settings (on-chip variation, recovery and removal checks, gated
clock checks), set explicitly in the flow's session, changed no figure. The RVT libraries that
sign-off also reads have no instance in the design.

Change
------

``flow/eco_timing.tcl`` holds the timing setup that every ECO pass and the closing report share.
It reads the kit's sequential Liberty through a run-time copy in ``$BACKEND_DIR/lib`` whose ICG
fall arc has no condition. The copy equals sign-off's own run-time copy. It reads the SPEF before
the mode's constraints and again after them. ``flow/eco.tcl`` no longer frees ``test_mode`` in
``shift``, since the gates now pass ``scan_clk`` with the constraints as they stand.

The pass that writes ``final.odb`` then times it in every mode at SS and FF, one openroad
session a mode and corner (``flow/eco_report.tcl``, three at a time, one thread each), and
prints one line each, which the stage's console output shows::

  ECO timing func SS: setup WNS +3.03 ps TNS 0.00 ps, hold WNS +18.38 ps TNS 0.00 ps
  ECO timing shift SS: setup WNS +363.65 ps TNS 0.00 ps, hold WNS +18.57 ps TNS 0.00 ps
  ECO timing mbist SS: setup WNS +3.03 ps TNS 0.00 ps, hold WNS +18.38 ps TNS 0.00 ps
  ECO timing func FF: setup WNS +328.68 ps TNS 0.00 ps, hold WNS +5.28 ps TNS 0.00 ps
  ECO timing shift FF: setup WNS +381.42 ps TNS 0.00 ps, hold WNS +5.28 ps TNS 0.00 ps
  ECO timing mbist FF: setup WNS +328.68 ps TNS 0.00 ps, hold WNS +5.28 ps TNS 0.00 ps

The worst paths of each session, sorted by slack over all path groups, are in
``reports/eco_timing_MODE_CORNER.rpt`` and the sessions' logs in ``logs/eco_timing_*.log``.
The report adds about five minutes to the last pass.

Agreement on run R2's final database
------------------------------------

Worst slack in ps on ``final.odb`` with ``final.slow.spef`` or ``final.fast.spef``. Flow before
is the committed ``flow/eco.tcl``, run as a clean pass in each mode and corner. Sign-off is the
whole run of R2 on this database (``report.json``). Flow after is the closing report above.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - flow before
     - sign-off
     - flow after
   * - ``func``
     - SS
     - setup
     - +3.0
     - +3.03
     - +3.03
   * - ``func``
     - SS
     - hold
     - +20.2
     - +18.38
     - +18.38
   * - ``func``
     - FF
     - setup
     - +326.8
     - +328.68
     - +328.68
   * - ``func``
     - FF
     - hold
     - +5.3
     - +5.28
     - +5.28
   * - ``shift``
     - SS
     - setup
     - +363.6
     - +363.65
     - +363.65
   * - ``shift``
     - SS
     - hold
     - +20.2
     - +18.57
     - +18.57
   * - ``shift``
     - FF
     - setup
     - +381.4
     - +381.42
     - +381.42
   * - ``shift``
     - FF
     - hold
     - +5.3
     - +5.28
     - +5.28
   * - ``mbist``
     - SS
     - setup
     - +3.0
     - +3.03
     - +3.03
   * - ``mbist``
     - SS
     - hold
     - +20.2
     - +18.38
     - +18.38
   * - ``mbist``
     - FF
     - setup
     - +326.8
     - +328.68
     - +328.68
   * - ``mbist``
     - FF
     - hold
     - +5.3
     - +5.28
     - +5.28

Before the change the worst slacks were within 1.9 ps of sign-off's. The rows off by 1.6 to
1.9 ps are those whose worst path runs to or from a port, and the others are register to
register. After the change every figure equals sign-off's to 0.01 ps. Scratch sessions with the
same setup, one for each of the six modes and corners, gave every endpoint (23,305 to 23,308 per
check) sign-off's slack within 0.05 ps, the rounding of the comparison, with the same endpoints
timed.

On the databases before the ECO, sign-off reads:

.. list-table::
   :header-rows: 1

   * - database
     - ``func`` FF hold, flow before (ps)
     - ``func`` FF hold, sign-off (ps)
     - ``shift`` FF hold, sign-off (ps)
   * - ``routed.odb``
     - +0.11
     - +0.11
     - +0.11
   * - ``eco/setup.odb``
     - +1.0 (R2's ``func`` hold pass)
     - +0.96
     - +0.96

Commands
--------

Sign-off on a database of R2 was run from the project's root through a folder whose
``backend/final.odb`` links to it (``build/sta-agree/db-routed``, ``db-setup``)::

  signoff run signoff/buea_pfe.toml -D build=build/sta-agree/db-routed --only slack \
    --out build/sta-agree/so-routed -j 2
  signoff run signoff/buea_pfe.toml -D build=build/sta-agree/db-setup --only slack \
    --out build/sta-agree/so-setup -j 2

Each ECO pass was run as ``mk/backend.mk`` runs it, with ``BACKEND_ENV``, ``BACKEND_DIR`` set to
``build/sta-agree/backend`` (the committed version: ``build/sta-agree/old-backend``),
``ECO_CLOCK_SLEW_PS=57``, ``ECO_HOLD_MARGIN_PS=5``, and ``FLOW_THREADS=3`` with ``-threads 3``
(one thread for the committed version)::

  ECO_CORNER=fast ECO_MODE=shift BACKEND_INPUT=build/backend/final.odb \
    BACKEND_OUTPUT=build/sta-agree/backend/final ECO_SPEF=build/backend/final.fast.spef \
    openroad -no_init -threads 3 -exit flow/eco.tcl

The clean slow and typical passes were run the same way on ``final.odb`` (outputs ``setup`` and
``clock``); the committed ``flow/eco.tcl`` in ``func``, ``shift`` and ``mbist`` at ``slow`` and
``fast``.

Checks and what was not run
---------------------------

The closing report stops the pass when a session fails or prints no figure. That was seen
once with a missing SPEF (``timing session failed, see .../eco_timing_func_slow.log``). The
Liberty copy stops the pass when a sequential library holds clock gates but no fall arc with
that condition, which was seen once on a copy already without it.

The repairing branches of the passes were not run to the end: a pass that routes peaked at 17 GB
in R2. Hold repair on the new setup was run without legalization or routing in ``shift`` at FF
on ``routed.odb``. It found the two endpoints that R2's ``func`` pass had repaired, inserted two
buffers, and read +5.28 ps on estimated wires. The clean slow, typical and fast passes and the
closing report were run on ``final.odb``. TT is not in the closing report.

Hold repair after the tree (``flow/hold.tcl``) still frees ``test_mode`` in ``shift`` with the
kit's Liberty, and the line ``extracted:`` of the finish stage reads the SDC before its
parasitics, so both can differ from sign-off by the amounts above. The ECO reads neither figure.
