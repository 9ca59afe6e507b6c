=======================================================
Stub-pair correlator interface
=======================================================

1 Top ports
===========

Every data port is valid-only, with no backpressure. The ports of ``spc_top``
are listed below. Formats are those of the specification, section 2.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clu0_valid`` to ``clu3_valid``
     - 1
     - in
     - clk
     - Beat valid, one per slice
   * - ``clu0_data`` to ``clu3_data``
     - 144
     - in
     - clk
     - 12 cluster words a beat
   * - ``bx_valid``
     - 1
     - in
     - clk
     - High in beat 0 of every crossing
   * - ``bx_id``
     - 9
     - in
     - clk
     - Crossing number modulo 512, valid with ``bx_valid``
   * - ``thit_valid``
     - 1
     - in
     - clk
     - Timing-hit beat valid
   * - ``thit_data``
     - 128
     - in
     - clk
     - Four 32-bit hit slots a beat
   * - ``stub_valid``
     - 2
     - out
     - clk
     - One bit per output lane
   * - ``stub_data``
     - 64
     - out
     - clk
     - Two 32-bit tagged stubs
   * - ``cfg_req``
     - 1
     - in
     - sc_clk
     - Four-phase request
   * - ``cfg_we``
     - 1
     - in
     - sc_clk
     - Write when high, read when low
   * - ``cfg_addr``
     - 16
     - in
     - sc_clk
     - Word address
   * - ``cfg_wdata``
     - 32
     - in
     - sc_clk
     - Write data
   * - ``cfg_ack``
     - 1
     - out
     - sc_clk
     - Four-phase acknowledge
   * - ``cfg_rdata``
     - 32
     - out
     - sc_clk
     - Read data, valid while ``cfg_ack`` is high
   * - ``clk``, ``sc_clk``
     - 1
     - in
     -
     - Clocks
   * - ``rst_n``, ``sc_rst_n``
     - 1
     - in
     -
     - Resets, active low
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     -
     - Scan chains

``clk`` runs at 80.16 MHz (12.475 ns) in functional operation. The high
phase of ``clk`` must lie between 45% and 55% of its period, since the hit
buffers sample at its falling edge. ``sc_clk`` runs at 10 MHz (100 ns), with
a high phase of 40% to 60% of its period. The block is timed at that
frequency alone, and the reset rules of the specification, section 6.3, rest
on it. ``sc_clk`` may stop and restart between register accesses, while
``cfg_req`` and ``cfg_ack`` are low. In scan shift both clocks run at 20 MHz
from the same tester edge, with the same bound on the high phase of ``clk``.

2 Crossing timing
=================

``bx_valid`` is high in beat 0 of every crossing, and only then. Beat 0 of
``cluN_data`` carries the correlation layer and beat 1 the seed layer, in the
cycles with ``bx_valid`` high and the cycle after. A cluster beat whose valid
bit is low is taken as empty. Cluster beats in any other cycle are ignored.
Crossings may follow each other without gaps.

``bx_id`` may take any value in each crossing. The merger's ages and the hit
buffers' freshness (specification, sections 3.5 and 3.7) follow the numbers
as received.

3 Slice ports
=============

Every slice port except the cluster port is registered on both sides. The
ports of ``spc_slice`` are listed below.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clu_valid``, ``clu_data``
     - 1, 144
     - in
     - top
     - Cluster port, fed through from the top pins
   * - ``left_in``, ``left_out``
     - 48, 48
     - in, out
     - left
     - Edge words from and to the left neighbour
   * - ``right_in``, ``right_out``
     - 48, 48
     - in, out
     - right
     - Edge words from and to the right neighbour
   * - ``bx_first``
     - 1
     - in
     - bottom
     - High with the seed beat
   * - ``bx_id``
     - 9
     - in
     - bottom
     - Crossing number, valid with ``bx_first``
   * - ``stub_valid``
     - 2
     - out
     - bottom
     - One bit per lane, lane 1 only with lane 0
   * - ``stub_data``
     - 46
     - out
     - bottom
     - Two 23-bit slice stubs
   * - ``stub_credit``
     - 2
     - in
     - bottom
     - One returned credit per set bit
   * - ``cfg_wr``, ``cfg_rd``
     - 1, 1
     - in
     - bottom
     - Slice register write and read strobes, one cycle
   * - ``cfg_addr``
     - 5
     - in
     - bottom
     - Slice register address
   * - ``cfg_wdata``
     - 16
     - in
     - bottom
     - Slice register write data
   * - ``cfg_rdata``
     - 16
     - out
     - bottom
     - Read data, registered, two cycles after ``cfg_rd`` at the pin
   * - ``clk``, ``rst_n``
     - 1
     - in
     - bottom
     - Clock, synchronised reset from the top
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - bottom
     - Scan
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - bottom
     - Scan chains

4 Register map
==============

Every address is a 32-bit word address on ``cfg_addr``. Unused data bits read
as zero. An address that is not listed reads as zero and ignores writes, and
is acknowledged like any other. A read changes no register, and ``cfg_wdata``
is ignored in a read.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Access
     - Contents
   * - ``0x0000 + 0x20*s + r``
     - see below
     - Slice ``s`` register ``r`` (``s`` 0 to 3, ``r`` 0 to 31)
   * - ``0x0080``
     - R
     - Identity: ``0x5350`` in bits 31:16, ``LANES`` in bits 7:0
   * - ``0x0081``
     - R, write clears
     - Age drops
   * - ``0x0082``
     - R, write clears
     - Missing hit crossings
   * - ``0x0083``
     - R, write clears
     - Repeated hit transfers
   * - ``0x0084``
     - R, write clears
     - Hit collisions
   * - ``0x0400`` to ``0x07FF``
     - R/W
     - Bend table, 8 bits, word ``addr - 0x0400``
   * - ``0x0800`` to ``0x08FF``
     - R/W
     - Offset table, 32 bits, word ``addr - 0x0800``

The slice registers are listed below, with their reset values.

.. list-table:: Slice registers
   :header-rows: 1

   * - ``r``
     - Access
     - Bits
     - Reset
     - Contents
   * - 0 to 7
     - R/W
     - 4:0 ``low``, 12:8 ``high``
     - ``0x0718``
     - Window of region ``r`` (``low`` = -8, ``high`` = 7)
   * - 8
     - R/W
     - 2:0
     - 4
     - Width cut
   * - 16
     - R, write clears
     - 15:0
     - 0
     - Unpaired seeds
   * - 17
     - R, write clears
     - 15:0
     - 0
     - Queue drops

5 Where requests meet
=====================

The outcome of every case in which two requests meet on one address or
resource is listed below.

.. list-table:: Conflicts
   :header-rows: 1

   * - Case
     - Outcome
   * - Hit write and hit read of one word in one cycle
     - The read gives no hit, the stub leaves with time valid low, and the
       collision counter counts it
   * - Table access by the register port and a stub's table read
     - Cannot meet. The access takes a cycle with no stub in either lane
   * - Window write during traffic
     - Applied between crossings. A write strobe at the slice pin in the cycle
       before edge k applies to every crossing whose candidates load at edge
       k + 2 or later, and each crossing uses either all old or all new
       windows
   * - Register port access during ``rst_n``
     - Accepted on the ``sc_clk`` side, acknowledged after the reset
   * - Register port access during ``sc_rst_n``
     - Not accepted. An access already begun on the ``clk`` side completes
   * - Scan shift or capture (``test_mode`` high) and the stored words
     - No port of any SRAM is selected. The tables and hit buffers keep every
       word, a table write through the register port is not stored, and
       read data is not defined. Both resets are applied after the test,
       and the first access after they end finds the words written before
       it
   * - Two stubs of one crossing in one cycle
     - Normal. Both lanes read the hit buffers at one address
   * - Two stubs of two crossings in one cycle
     - Allowed only in a cycle without a hit buffer write
   * - Slice queue overflow
     - The stubs of the highest seed indices are dropped and counted
   * - Stub older than the age limit at the merger
     - Dropped and counted
   * - Hit transfer 100 crossings early
     - Written. The word of 412 crossings before is overwritten
   * - Hit transfer after its stubs were tagged
     - The stubs left with time valid low if the last transfer counted at
       their read was at most 100 crossings behind theirs. The transfer is
       written. Timing hits must not lag further, or the stubs read the
       previous lap's word as fresh
   * - Missing hit transfer
     - Counted. Stubs of that crossing read the previous lap's word
   * - Repeated hit transfer
     - Counted. Rewritten when it repeats the last crossing, else dropped
   * - Seeds beyond ``2 * LANES``
     - Not paired, counted when non-empty
   * - Order of stubs on the stub port
     - Free between crossings and within a crossing, except that lane 1 is
       used only with lane 0
