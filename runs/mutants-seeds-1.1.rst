Mutants of main's RTL on two further draws
==========================================

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more in control logic from
seed 0 unless ``--seed`` names another. Release 1.0's RTL was drawn on seeds 3 and 17 in
``mutants-seeds.rst``. Main's RTL (the grade's, frozen at ``a8ab3fc``) gives other mutants on the
same seeds, so both were drawn again, first on the bench with the victim, mark, epoch and queue
cases (commit ``f0b4ac8``), then on the bench that added a test for each survivor that a test
could reach::

  signoff run signoff/buea_pfe.toml -j 3 --only mutants --seed 3 --out build/signoff/mutants-seed3
  signoff run signoff/buea_pfe.toml -j 3 --only mutants --seed 17 --out build/signoff/mutants-seed17
  (again at 7d8a79b into mutants-seed3-after and mutants-seed17-after, and at a68cdd9 at -j 2
  into mutants-seed3-final and mutants-seed17-final)

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, ``f0b4ac8``
     - all modules, ``7d8a79b``
     - all modules, ``a68cdd9``
     - control, ``f0b4ac8``
     - control, ``a68cdd9``
   * - seed 3
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - seed 17
     - 24 of 30
     - 25 of 30
     - 26 of 30
     - 19 of 20
     - 20 of 20
   * - bar
     - 26 of 30
     -
     -
     - 14 of 20
     -

Commit ``7d8a79b`` added the mark release under a busy read port, the filter case, the distance
floor and the long epochs (``testbench-additions.rst``). The filter case as first written missed
seed 17's survivor 1, and ``a68cdd9`` checks each pass of misses on its own. At ``a68cdd9`` both
draws meet both bars. In seed 3's last run sign-off proved one more mutant equivalent than
before (3 against 2) and drew a replacement, which was caught.

Survivors
---------

"Equivalent, argued" means that reading the RTL shows no change at the ports or registers under
any stimulus. None of these arguments is proved. "Open" means that the change may show at the
ports and no test reaches it yet.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - draw, number
     - place and change
     - verdict
   * - 3: 0
     - ``pfe_dedupe_demand_queue.sv:142``: bit 0 of the tail index stuck at 1 where the arriving
       record joins the search for the next head
     - Open: with an even tail, a head that leaves in the cycle of an arrival could pass over
       the arriving record. Not traced to the ports
   * - 3: 13
     - ``pfe_dedupe_marks.sv:63``: a record's own mark on set 59 lost
     - Killed at ``7d8a79b`` (mark release under a busy read port, set 0x3B)
   * - 3: 19
     - ``pfe_mbist.sv:215``: bit 12 of ``BIST_CYCLES`` stuck at 0
     - Equivalent, argued: a March C- run counts 2,566 cycles, below 4,096, and every run starts
       the count again
   * - 3: 22
     - ``pfe_clock_gate.sv:10``: read clock gate of way 6's tag macro always enabled
     - Equivalent, argued: the macro's read enable still selects the reads, and only clock
       power changes
   * - 3: 98
     - ``pfe_stream_update.sv:222``: ``stride != 0`` stuck at 1 in the candidate condition
     - Equivalent, argued: every class that gives a candidate has a nonzero new stride
   * - 3: 100
     - ``pfe_dedupe_table.sv:668``: index compare stuck at 1 in a release by a release check
     - Equivalent, argued: the two list entries are for two sets, so they never hold one page,
       and only the checked entry can match the page in D2
   * - 3: 106, 17: 10
     - ``pfe_sram_128x64.sv:31``: read enable of dedupe macro 2 (3) stuck at 1
     - Equivalent, argued: all four dedupe ways are read together, and D1 uses read data only
       after a cycle that read all four
   * - 17: 1
     - ``pfe_intake.sv:91``: the filter compare against a registered completion stuck at 0 for
       one slot
     - Killed at ``a68cdd9`` (filter entries cleared by completions)
   * - 17: 19
     - ``pfe_dedupe_timers.sv:38``: bit 13 of the epoch count stuck at 0
     - Killed at ``7d8a79b`` (long epochs)
   * - 17: 21
     - ``pfe_clock_gate.sv:10``: clock of way 6's tag write gate inverted
     - Equivalent, argued: the write then falls half a cycle early with the same registered
       address and data, and a read of the row written on the edge that captured it is
       undefined and never relied on
   * - 17: 28
     - ``pfe_distance_ctrl.sv:206``: bit 3 of the shifted rung stuck at 1 in its compare with 0
     - Equivalent for candidates, argued: a distance of 0 is coded as 1 wherever a candidate,
       its priority or a carry entry takes it. The distance floor case reaches the rule and
       does not kill it. The feedback table's use was not traced
   * - 17: 30
     - ``pfe_issue_queue.sv:147``: bit 1 of a slot index inverted in the reset loop of the
       queue's pages
     - Equivalent, argued: the loop clears every slot, so the same slots are cleared
   * - 17: 110
     - ``pfe_dedupe_table.sv:668``: ``d2_uchk`` stuck at 1 in a mark release
     - Killed at ``7d8a79b`` (mark release under a busy read port)

The same change as the default draw's survivor 3 (a BIST read enable stuck at 1) is not drawn
here. Seed 3's mutant 31 was set aside by sign-off's rule, without proof, as a change of a RAM's
idle pins, unused reads, word order or scan mode.
