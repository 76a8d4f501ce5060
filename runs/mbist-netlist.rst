Full MBIST on the routed netlist (run R2)
=========================================

The full March C- run on all 20 macros must pass in simulation on the routed netlist. Sign-off's
``gatesim`` check already does this. It runs every bench run on the synthesized netlist and on
the netlist that it writes from the final database (``odb`` under ``[files]``, here
``build/backend/final.odb`` of run R2), each from three random starts and from all ones. Three
of the bench's runs are MBIST runs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Expected at the ports and registers
   * - ``+test=mbist``
     - ``bist_done`` 2,566 ``clk`` edges after the edge that samples ``bist_start`` high,
       ``bist_fail`` 0, ``BIST_RESULT`` 0, ``BIST_CYCLES`` 2,565, ``STATUS`` 0x15 (``HOLDOFF`` not compared), and
       prefetching again after the reset that leaves MBIST
   * - ``+test=mbist +sram_fault=u_stream.g_way[3].u_tag +fault_macro=6
       +sram_coupling=u_stream.g_way[5].u_stat +coupling_macro=11``
     - ``bist_fail`` 1, ``BIST_RESULT`` 0x00000840 (a stuck-at bit in macro 6, a coupling
       fault in macro 11)
   * - ``+test=mbist +sram_fault=u_dedupe.g_way[2].u_ram +fault_macro=18``
     - ``bist_fail`` 1, ``BIST_RESULT`` 0x00040000

The bench drives ``bist_mode`` and ``bist_start`` at the pins, waits for ``bist_done``, and reads
``STATUS``, ``BIST_RESULT`` and ``BIST_CYCLES`` over AXI4-Lite. The faults are planted in the
register file's simulation model, which sign-off also uses on the netlist, so the per-macro
result is read through the routed collars, compare flags and register bank. No own check was
added, and ``check_mbist_cycles.py`` still reads the figure from the RTL bench.

The netlist that sign-off simulates and ``build/backend/final.v`` are both written from the same
database. They hold the same 84,008 instances by type (cells and the 20 macros), and ``final.v`` adds
545,004 filler and tap cells, which have no function.

Results
-------

The whole sign-off of run R2 (``build/signoff/buea_pfe``) judged the bench of commit
``bb383e4``. The gate-level check was run again on the same database with the current bench,
whose directed run has the checks of the mutant record for seeds 3 and 17::

  signoff run signoff/buea_pfe.toml --only gatesim --out build/verif/gatesim-r2 -j 3
  PASS  gatesim      24 of 24 items passed, 401 s

.. list-table::
   :header-rows: 1

   * - Run on the final netlist
     - Starts
     - ``bist_done`` after ``bist_start``
     - Result
   * - ``test=mbist``
     - seed1, seed2, seed3, ones
     - 2,566 edges
     - pass, ``BIST_RESULT`` 0, ``BIST_CYCLES`` 2,565
   * - ``test=mbist``, faults in macros 6 and 11
     - seed1, seed2, seed3, ones
     - 2,566 edges
     - pass, ``BIST_RESULT`` 0x840
   * - ``test=mbist``, fault in macro 18
     - seed1, seed2, seed3, ones
     - 2,566 edges
     - pass, ``BIST_RESULT`` 0x40000

The same runs pass on the synthesized netlist, and so do the other nine bench runs on both
netlists. On the routed netlist the MBIST run takes 0.27 s and the directed run 4.4 s.

A bad input fails
-----------------

The final netlist's bench was run twice more with an input that must fail, from the command in
``run.test=mbist.seed1.log.cmd``. With a fault planted in macro 18 and none expected::

  FIGURE mbist_cycles 2566
  %Error: buea_pfe_tb.sv:362: Assertion failed in buea_pfe_tb.fail: bist_fail 1 with no fault

With the fault in macro 18 and macro 17 named as the faulty one::

  %Error: buea_pfe_tb.sv:362: Assertion failed in buea_pfe_tb.fail: BIST_RESULT reads 00040000, expected 00020000 (mask ffffffff)

Both runs exited with code 1.

Run R3
------

Sign-off takes the netlist from the build folder, not from a netlist path. For run R3:

::

  signoff run signoff/buea_pfe.toml -D build=build/r3 --only gatesim --out build/<folder> -j 3

This reads ``build/r3/backend/final.odb`` and ``build/r3/flow/orfs/results/asap7/buea_pfe/base/1_2_yosys.v``.
It has not been run, because R3 has no final database yet.
