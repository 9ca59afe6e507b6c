=====================================================
Run scan-balance-1: balanced scan chains at the top
=====================================================

At release 1.3 the RTL joined the sixteen slice chains to the top's chains 0
to 6, two each on chains 0 to 4 and three each on chains 5 and 6, and chain
7 held the 87 ``sc_clk`` registers alone. The scan shift check of the clean
build read 1,454, 1,455, 1,454, 1,455, 1,454, 1,621, 1,621 and 87 registers,
so the longest chain was 22% above the mean of 1,325 and set the shift
cycles of every pattern.

Each top chain now takes two slice chains in order along the slice row. The
stitch stage shares the top's own ``clk`` registers out over the eight
chains in equal numbers, by placement as before, after the slice chains.
Chain 7 ends with the ``sc_clk`` registers behind a lockup latch
(``scan_lockup_7``, ``sky130_fd_sc_hd__dlxtn_1``), which the last ``clk``
register's clock net drives. The sign-off configuration lists the latch
among the accepted latches, and the shift SDC clocks ``scan_in[7]`` by
``clk``.

Two builds were made. In the first, the RTL still drove ``scan_out[7]`` from
the top's own logic, and synthesis kept 7,919 cells. Sign-off read setup at
-0.798 ns with slew misses on the long scan nets. In the second the RTL ties
the slice chains that chain 7 does not read and the port is driven by the
stitch stage alone, as on the other chains. Synthesis kept 7,852 cells, and
the figures below are of that build.

.. list-table:: Top chains before and after (scan shift check)
   :header-rows: 1

   * - Build
     - Chain lengths
     - Longest against the mean
     - Shift cycles a pattern
   * - Release 1.3
     - 1,454, 1,455, 1,454, 1,455, 1,454, 1,621, 1,621, 87
     - +22%
     - 1,621
   * - Balanced
     - 1,324, 1,326, 1,324, 1,326, 1,325, 1,325, 1,325, 1,326
     - +0.07%
     - 1,326

The scan shift check passed with 4,027 cycles, and the bench run
``scan_hold`` passed on the RTL and on both final netlists. The balance
check reads the chain lengths from the stitched netlist::

    PASS scan balance: 8 chains of 1324 to 1326 scan flops, mean 1325.1, longest chain 1 0.07% above it (limit 1%)

Its planted fault (``tests/cases/fault_scan_balance.sed``) fails it as it
should::

    FAIL scan balance: 8 chains of 1324 to 1621 scan flops, mean 1362.2, longest chain 0 18.99% above it, limit 1%

Synthesis of the top reacts to small changes of its RTL and SDC: the release
1.3 RTL with the release 1.4 SDC gave 7,669 cells against 7,680 at release
1.3, so the difference of 172 cells cannot be put on the chains alone. The
layout of the balanced build needed the ECO changes of run top-eco-4 before
its hand-off timing met.
