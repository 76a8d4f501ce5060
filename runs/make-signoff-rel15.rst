make signoff from a clean clone, run REL15
==========================================

Run REL15 is ``make signoff`` on a clean clone of commit ``abbcc22`` (RTL of ``90b663f``, the
RTL of release 1.3), with ``build`` linked to an empty folder, in one invocation on this machine
(15 cores, 47 GB)::

  git clone <main> /var/cache/buea_pfe/rel15 && cd /var/cache/buea_pfe/rel15
  ln -s /var/cache/buea_pfe/rel15_build build
  time make signoff

It started at 08:22:43 and ended at 13:41:14 UTC with exit code 0 (real 318 min 31 s)::

  SIGNOFF PASS buea_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS buea_pfe_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  READBACK PASS
  OWN CHECKS PASS
  make signoff: every part passed

The MBIST cycle check
---------------------

The own check ``check-mbist-cycles`` builds the testbench with Verilator and runs its MBIST
test. The bench's main initial block becomes one C++ function of about 1.3 million lines
(``Vbuea_pfe_tb___024root__0.cpp``, 102 MB), which gcc 12 did not finish optimizing at
Verilator's default ``-Os`` within the check's 1,200 s limit. The check compiles the model at
``-O0``, runs the build in a process group of its own, kills the whole group when the build
passes the limit, and starts from an empty object folder. Runs at ``abbcc22``:

.. list-table::
   :header-rows: 1

   * - run
     - bench build
     - verdict
   * - ``make check-mbist-cycles`` in the main checkout, beside other runs
     - 457 s (Verilator's walltime); 7 min 39 s for the whole check
     - ``MBIST CYCLES PASS``, 2,566 cycles (limit 20,000)
   * - run REL15 (after both sign-off runs)
     - 505 s (Verilator's walltime)
     - ``MBIST CYCLES PASS``, 2,566 cycles (limit 20,000)
   * - time-out probe with the limit set to 60 s by hand (not committed)
     - stopped at 60 s
     - ``MBIST CYCLES FAIL`` (``verilator ran past 60 s``), no process of the build left

Alone on the machine, ``/usr/bin/time -v make check-mbist-cycles`` took 6 min
55 s in all (Verilator's walltime 414 s, of which 397 s compiling), and its largest process, the
compiler on the one large file, peaked at 6.0 GB resident.

The figure is the bench's, so the optimization level changes the build time, not what is
counted: sign-off's ``bench`` part read the same 2,566 cycles in both grades' runs
(``bench_mbist_cycles=2566``).

Figures
-------

Every stage of REL15 repeated run REL14 (``release-1.3.rst``): 86,569 cells in Yosys's count
after synthesis, placement setup slack +0.4 ps, global route -121.6 ps repaired to 0.0 ps, extracted -22.5 ps
before the ECO, and the same six ECO timing lines (``func`` and ``mbist`` at SS +0.23 ps setup,
hold +7.70 ps at FF). Both sign-off runs printed the figures lines of REL14's sign-off
(``signoff-rel14.txt``) character for character: at 850 MHz setup +124.23 ps, power 74.912 mW;
at the 950 MHz grade setup +0.23 ps, power 83.424 mW; hold +7.70 ps, 86,549 cells, die
44,426 um2 in both. The views' read-back matched each grade's sign-off within 0.2 ps, and the own
checks gave REL14's figures: 481 SLVT cells of 84,138 (0.6%), 12 chains of 912 to 913 flops,
62 spare groups, 1,890 shift cycles, 20 collared macros, MBIST IR drop 0.74% on ``VDD`` and
1.10% on ``VSS``.

Not run
-------

REL15 ran sign-off's DRC deck on seed 0 only; the further draws of ``drc-windows-rel14.rst``
were made on REL14's identical layout and were not repeated. The open items of the README are
unchanged by this run.
