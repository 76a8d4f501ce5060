Clocks, resets, MBIST and registers
===================================

The infrastructure of Buea-PFE makes the AXI clock from the core clock, synchronizes and stretches
the reset, clears the 20 SRAM macros after every reset, runs March C- on them in MBIST mode and
serves the AXI4-Lite register bank. This section tells you what you see at the ports while it does so.
Clock edges are counted from the release of the reset: edge *n* is the *n*\ th rising edge of ``clk``
after ``rst_n`` rises.

Clocks
------

``clk`` is the core clock (850 MHz, 1.176 ns, or 950 MHz, 1.052 ns, at the speed grade).
``axi_clk`` is ``clk`` passed through a clock gate whose enable toggles in every ``clk`` cycle, so
its rising edges fall on every second ``clk`` edge (425 MHz, or 475 MHz at the grade). Every AXI4-Lite port is sampled and driven on ``axi_clk``. ``axi_clk`` does not leave the
block, so the block gives its phase on ``axi_clk_phase``, a registered output on ``clk``.
``axi_clk_phase`` is 1 in each ``clk`` cycle that ends on an ``axi_clk`` rising edge. Your AXI
master must sample and change its signals only on those edges.

.. list-table:: Clocks after reset (value after each ``clk`` edge)
   :header-rows: 1

   * - ``clk`` edge
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``axi_clk_phase``
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``axi_clk`` rises on this edge
     - no
     - no
     - yes
     - no
     - yes
     - no
     - yes

The divider runs through reset, so ``axi_clk`` keeps running and the AXI registers see their reset.
It is aligned once, on edge 3, when the synchronizer has let go: from then on ``axi_clk`` rises on
every odd edge. Before edge 3 its phase is not defined, and in a four-state simulation
``axi_clk_phase`` and ``axi_clk`` are unknown until then. With ``test_mode`` at 1 every clock gate in
the block is held open, including the ``axi_clk`` gate and the macro clock gates.

Resets
------

``rst_n`` is the only reset pin and resets both clock domains. It is asserted asynchronously and
released through a two-flop synchronizer, then stretched by four ``clk`` cycles. The AXI domain
takes the stretched reset through one more flop on ``axi_clk``. Hold ``rst_n`` low for at least
8 ``clk`` cycles. The sequence after ``rst_n`` rises is fixed:

.. list-table:: Reset release
   :header-rows: 1

   * - ``clk`` edge
     - event
   * - 2
     - The synchronizer releases.
   * - 3
     - The divider is aligned. ``axi_clk_phase`` rises after edge 4.
   * - 5
     - An ``axi_clk`` edge that resets every AXI register once more.
   * - 6
     - The core reset ends. The init walk starts.
   * - 7
     - The AXI reset ends. ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise.
   * - 9
     - First ``axi_clk`` edge on which an AXI transfer is taken.
   * - 135
     - The init walk ends. ``STATUS.INIT_DONE`` is set.
   * - 137
     - First edge on which a host read is taken (``host_rd_ready`` rises one cycle after
       ``INIT_DONE``). A rising ``bist_start`` is accepted from edge 135 on.

While the block is in reset, every handshake output is low: ``host_rd_ready``, ``pf_valid``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``.
``bist_done`` and ``bist_fail`` are 0. ``host_rd_ready`` and ``pf_valid`` go low on the first ``clk``
edge after ``rst_n`` falls. The AXI handshake outputs go low on the first ``axi_clk`` edge after
``rst_n`` falls, which is at most two ``clk`` edges later, because the AXI reset is taken on
``axi_clk``. Because the reset is asynchronous, a transfer that completes before these edges may or
may not take effect, and you must not rely on either. A reset in the middle of an AXI transfer ends
the transfer without a response. The AXI handshake outputs stay low until edge 7 and the AXI
registers return to their reset values. The block reads no input while ``rst_n`` is low.

In a four-state simulation of a power-up reset, ``host_rd_ready`` and ``pf_valid`` are known from
the first ``clk`` edge after ``rst_n`` falls, and every output is known from edge 7 on.

Init walk
---------

After every reset the MBIST controller writes zeros to all 128 rows of all 20 macros, one row per
cycle in all macros at once, through the BIST collars. This marks every stream and dedupe entry
invalid. The walk takes 128 cycles, ends on edge 135, and holds ``host_rd_ready`` low until then.
It runs in MBIST mode too, so a March C- run always starts from a cleared array.

A completion or feedback message taken on edges 7 to 134 is counted in ``RESET_DROPS``. One taken
on an earlier edge is lost, and one taken on edge 135 or later is handled.

Memory BIST
-----------

MBIST runs March C- with solid backgrounds (all zeros, all ones) on two groups of ten macros, group A
(macros 0 to 9) first and then group B (macros 10 to 19). The macros of the idle group keep their
clocks gated. Every macro sees ten operations per word:

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - down
     - read 0

To run MBIST:

#. Set ``bist_mode`` to 1 before reset ends and keep it there. ``host_rd_ready`` and ``pf_valid``
   stay low for the whole session. The AXI4-Lite slave keeps working.
#. Raise ``bist_start`` after the init walk. The controller starts on its rising edge as seen on
   edge 135 or later. A rising edge seen earlier, or after ``bist_done``, is ignored. With
   ``bist_mode`` at 0, ``bist_start`` is ignored.
#. Wait for ``bist_done``. It rises on the 2,566th ``clk`` edge after the edge that first samples
   ``bist_start`` high, and stays high until reset. ``bist_fail`` is valid while ``bist_done`` is
   high and is 1 when any macro failed.
#. Read ``STATUS``, ``BIST_RESULT`` and ``BIST_CYCLES`` over AXI4-Lite if you need the per-macro
   result or the cycle count. During a run ``BIST_CYCLES`` counts up and ``BIST_RESULT`` reads 0.
#. Set ``bist_mode`` to 0 and reset the block. The reset is needed because the macros hold March
   data, and it clears the results.

``BIST_CYCLES`` counts the cycles of the run. Each group takes 128 words x 10 operations, one
operation per cycle, so the run is

.. math::

   1 + 2 \times (1280 + 1) + 2 = 2565 \text{ cycles},

with one cycle to clear the fail flags, one cycle after each group for the compare of its last read,
and two cycles to collect the flags. The limit is 20,000 cycles.

A macro fails when any read returns data other than the expected background. Its flag is sticky for
the rest of the run. ``BIST_RESULT`` bit *n* is the flag of macro *n*:

.. list-table:: Macro numbering
   :header-rows: 1

   * - ``BIST_RESULT`` bit
     - macro
     - group
   * - 2\ *w* (*w* = 0 to 7)
     - stream way *w*, tag macro (``u_stream.g_way[w].u_tag``)
     - A for *w* < 5, otherwise B
   * - 2\ *w* + 1 (*w* = 0 to 7)
     - stream way *w*, statistics macro (``u_stream.g_way[w].u_stat``)
     - A for *w* < 5, otherwise B
   * - 16 + *d* (*d* = 0 to 3)
     - dedupe way *d* (``u_dedupe.g_way[d].u_ram``)
     - B

The controller sends each command to the stream table and to the dedupe table through its own
register, and both units pass it unchanged to their collars. Bit 0 of a unit's ``bist_group_sel``
selects group A and bit 1 selects group B. In the testbench, ``+sram_fault=TEXT`` makes the macro
model whose instance path contains ``TEXT`` hold bit 0 of row 5 at 1, so exactly that macro's
``BIST_RESULT`` bit is set.

AXI4-Lite slave
---------------

The slave has a 12-bit byte address and 32-bit data, and has no PROT signals. Address bits 1:0 are
ignored. Each channel follows the valid/ready rules of AXI4-Lite, with these details:

* ``axi_awready`` is high while no write address is held, and ``axi_wready`` while no write data is
  held. AW and W are accepted independently, in either order or on the same edge.
* The write is performed on the first ``axi_clk`` edge at which both an address and data are held and
  no write response is pending. ``axi_bvalid`` rises on that edge and holds until ``axi_bready``.
  AW and W become ready again on the same edge, so the next address and data can be accepted while
  the response waits, but their write waits for the response handshake.
* ``axi_arready`` is high while no read response is held. The read data is taken on the edge of the
  AR handshake, and ``axi_rvalid`` is high from the next cycle until ``axi_rready``.
  ``axi_arready`` is low while ``axi_rvalid`` is high, so at most one read is outstanding.
* ``axi_wstrb`` is honoured byte by byte. Reserved bits read 0 and ignore writes.
* A write to a read-only register is ignored and answered OKAY. An access to an unmapped address is
  answered SLVERR. A read of an unmapped address returns 0 and a write to one has no effect.

.. list-table:: Requests that meet
   :header-rows: 1

   * - case
     - outcome
   * - AW handshake before the W handshake
     - The address is held, ``axi_awready`` stays low, and the write is performed on the edge after
       the W handshake.
   * - W handshake before the AW handshake
     - The data is held, ``axi_wready`` stays low, and the write is performed on the edge after the
       AW handshake.
   * - AW and W handshakes on one edge
     - The write is performed on the next ``axi_clk`` edge.
   * - Write and read of one register
     - The register changes on the edge that raises ``axi_bvalid``. A read whose AR handshake is on
       that edge or earlier returns the old value. A read whose AR handshake is later returns the new
       value.
   * - Read of a counter
     - Returns the count as it stood just before the AR handshake edge. An event is counted one or
       two ``clk`` cycles after it happens at the ports.
   * - Read of ``STATUS`` or ``CHAN_LATENCY[c]``
     - Returns the value of one of the five ``clk`` cycles before the AR handshake edge.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. Counters are 32 bits, read-only,
cleared by reset and wrap at 2\ :sup:`32`.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50FE0100
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000201
     - [0] ``PF_ENABLE``, reads give candidates. Requests already queued still leave.
       [10:8] ``CONF_THRESHOLD``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000002
     - [0] ``INIT_DONE``, [1] ``HOLDOFF``, [2] ``BIST_DONE``, [3] ``BIST_FAIL``, [4] ``BIST_MODE``
       (the pin, one ``clk`` cycle late)
   * - 0x00C
     - ``FILL_TIMEOUT``
     - RW
     - 0x00020000
     - [23:0] cycles
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - 0x00000000
     - [19:0] fail flag of each macro
   * - 0x014
     - ``BIST_CYCLES``
     - RO
     - 0x00000000
     - [19:0] ``clk`` cycles of the last March C- run
   * - 0x020
     - ``HOST_READS``
     - counter
     - 0
     - host reads taken
   * - 0x024
     - ``DEMAND_RECORDS``
     - counter
     - 0
     - misses recorded after the filter
   * - 0x028
     - ``CANDIDATES``
     - counter
     - 0
     - candidates from the stream table
   * - 0x02C
     - ``PREFETCHES``
     - counter
     - 0
     - ``pf_*`` handshakes
   * - 0x030
     - ``DEDUPE_DROPS``
     - counter
     - 0
     - candidates dropped as outstanding or in a marked set
   * - 0x034
     - ``COMPLETIONS``
     - counter
     - 0
     - completions taken after the init walk
   * - 0x038
     - ``CPL_UNMATCHED``
     - counter
     - 0
     - completions that matched no entry
   * - 0x03C
     - ``SCRUBBED``
     - counter
     - 0
     - entries cleared by the scrub
   * - 0x040
     - ``FB_RECEIVED``
     - counter
     - 0
     - feedback with status 01 or 10
   * - 0x044
     - ``FB_DROPPED``
     - counter
     - 0
     - feedback dropped because the table was full
   * - 0x048
     - ``RESET_DROPS``
     - counter
     - 0
     - completions and feedback dropped during the init walk (up to 2 a cycle)
   * - 0x04C
     - ``UNTRACKED_MARKS``
     - counter
     - 0
     - sets marked by a demand record that found no room
   * - 0x050
     - ``QUEUE_REMOVED``
     - counter
     - 0
     - queued prefetches removed by a demand record
   * - 0x054
     - ``SLOT_LOST``
     - counter
     - 0
     - candidates lost to a completion or a full queue
   * - 0x058
     - ``FB_IGNORED``
     - counter
     - 0
     - feedback with status 00 or 11
   * - 0x080 + 4\ *c*
     - ``CHAN_LATENCY[c]``
     - RO
     - 2048
     - [19:0] average fill latency of channel *c* (*c* = 0 to 15)

A value written to ``CTRL`` or ``FILL_TIMEOUT`` reaches the core logic in the ``clk`` cycle after the
edge that performs the write.
