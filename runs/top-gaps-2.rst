=============================================================================
Run top-gaps-2: gaps beside the tables sized from the read data (not adopted)
=============================================================================

At the closed layout global routing of the top ends 17 gcell edges over the
adjusted capacity, each by one track. Fifteen lie in the gap between
``u_hit_buf1`` and ``u_bend_lut`` at the height of the table's top edge
(y 462 to 476 um), one lies above ``u_time_ofs`` and one in the band at the
lower right corner of ``u_slice3`` (review finding R8).

The nets routed across that gap were counted from the route guides. At
y 469 um 137 nets cross it, against about 135 tracks. Of these, 84 are read
data of ``u_hit_buf0`` and ``u_hit_buf1`` (``dout0``, ``dout1``) on their way
to the tagger's nearest-hit registers (``u_tag.s2_*``), which stand above
``u_time_ofs`` at x 1,580 to 1,845 um and y 479 to 560 um. These wires cross
the hit buffers on met5 at the height of their pins. Each one whose pin lies
below the table's top edge lands in the gap below the point where the gap
opens into the rows above the tables, and rises there beside the 72 port 0
pins that face the gap. The placement stage puts the repeaters of these wires
into the same gap. The derivation of section 7.2 counts the facing pins only
and leaves this traffic out.

The two gaps beside the tables were therefore sized from the read data of
the two hit buffers on their side (2 x 64 nets) and the table pins that face
them (9 of ``u_bend_lut``, 4 of ``u_time_ofs``), at 2.0 usable tracks per um
with a 5 um halo on each side: 79 um and 76 um. The other gaps stayed at
60 um and the strips at 20 um. The die became 2,978.96 um wide, 5,517,987 um2.

The gap beside ``u_bend_lut`` came clean, but the overflow moved to the gap
between ``u_hit_buf2`` and ``u_hit_buf3``, and the repair after global
routing made it worse. The first route left 36 gcell edges over the adjusted
capacity by 40 tracks, and the route after repair 261 edges by 318 tracks,
all with free tracks. The router put up to 162% of what detailed routing can
fill near (2539.2, 552.0) um, at the left edge of ``u_hit_buf3``.

That gap carried 152 nets at y 690 um (117 at most at the closed layout): the
write data of ``u_hit_buf3`` and ``u_hit_buf2`` from the hit writer above
``u_hit_buf2``, the register port's data of ``u_time_ofs``, and read data.
Neither the write data of ``u_hit_buf2`` nor the register port's wires belong
to pins that face the gap. The widened gap beside ``u_time_ofs`` drew more
wires than before, 182 nets against 139, so the traffic through a gap follows
its capacity and is not a fixed count.

The read path from ``u_hit_buf3`` lost 0.83 ns, because its ``clk1`` pin was
clocked 0.51 ns after the capturing register (3.870 ns against 3.360 ns at
ss_100C_1v60), the same fault as in run top-gaps-1::

    Startpoint: u_hit_buf3.u_macro (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tag.s2_adjacent[56]$_DFF_P_
    0.176   slack (MET)

Two more placements of the same idea were taken to global routing. The whole
area allowance spread over the gaps by their counted nets, 20, 50, 78, 54,
78, 78 and 20 um (die 2,982.64 um wide, 5,524,804 um2), ended with 44 edges
over by 46 tracks, in the gap between the right hit buffers, above
``u_time_ofs`` and in the band under ``u_slice1``. The inner hit buffers
turned so that their port 1 data edge faces the tables (``u_hit_buf1`` R270,
``u_hit_buf2`` MYR90) ended with 153 edges over by 174 tracks, with 147 and
150 nets in the gaps of the right pair.

The figures of the global route stage are compared below. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, both after the stage's repair.

.. list-table:: Global route before and after
   :header-rows: 1

   * - Figure
     - Closed layout
     - top-gaps-2
     - Gaps spread by count
   * - Gaps and strips (um)
     - 20, 60, 60, 60, 60, 60, 20
     - 20, 60, 79, 60, 76, 60, 20
     - 20, 50, 78, 54, 78, 78, 20
   * - Die (um), area (um2)
     - 2,943.08 x 1,852.32, 5,451,526
     - 2,978.96 x 1,852.32, 5,517,987
     - 2,982.64 x 1,852.32, 5,524,804
   * - Edges over the adjusted capacity, first route
     - 17 (17 tracks)
     - 36 (40 tracks)
     - 133 (141 tracks)
   * - Edges over the adjusted capacity, after repair
     - 17 (17 tracks)
     - 261 (318 tracks)
     - 44 (46 tracks)
   * - Most nets across a gap
     - 139
     - 182
     - 185, at the row's top edge
   * - Setup, hold (ns)
     - +0.186, +0.125
     - +0.181, +0.120
     - +0.413, +0.123
   * - Worst hit buffer read path (ns)
     - +0.502 (``u_hit_buf0``)
     - +0.176 (``u_hit_buf3``)
     - +0.447 (``u_hit_buf3``)

No variant reached detailed routing, so their routed timing and sign-off are
unchecked. The congestion map of top-gaps-2 is
``top-gaps-2-congestion.png``. The flow went back to the closed layout's
gaps.
