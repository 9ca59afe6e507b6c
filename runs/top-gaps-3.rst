=============================================================
Run top-gaps-3: no top signal over the SRAM row (not adopted)
=============================================================

Run top-gaps-2 showed that the wires in a gap of the SRAM row follow its
capacity. Wires between the rows above the tables and the sides of the die
cross the hit buffers on met5 at the height of the SRAM row, where nothing
else competes for met5, and drop into whichever gap lies nearest their end.
Besides the read data of the left hit buffers (run top-gaps-2), the gaps of
the right pair carried the hit writer's data for ``u_hit_buf2`` and
``u_hit_buf3`` (up to 62 nets), the register port's data of ``u_time_ofs``
(up to 46) and, in one trial, 46 stub wires to the right edge pins. None of
these faces the gap it runs in. The cause of the overflow beside the hit
buffers' port 0 data edges is therefore the crossing, not the gap width.

In this run the placement stage put a met5 routing blockage over each SRAM,
as it does over the slices for met1 to met4. Every wire that crossed the row
then had to run in the band, and each gap carried only the pins that face it,
which is what the widths of section 7.2 were sized for. The row and the die
were those of the closed layout.

The gaps then stayed within their tracks. The most nets across each one,
left to right from strip to strip, were 28, 94, 74, 51, 121, 94 and 26
(closed layout: 5, 47, 137, 83, 139, 117 and 7), against about 135 tracks in
a 60 um gap.

The first route left 19 gcell edges over the adjusted capacity by 19 tracks.
After the repair and the incremental route 104 edges were over by 112 tracks,
all with free tracks, and the tightest area, at (869.4, 814.2) to
(897.0, 841.8) um, reached 113% of what detailed routing can fill. Of the 101
places that the congestion report lists after repair, none lies beside the
data pins of a hit buffer (y 180 to 620 um). Eight lie at the top of the gap
beside ``u_time_ofs``, where it meets the band (y 704 to 718 um), and the rest
in the band. There 41 lie under the channel between ``u_slice0`` and
``u_slice1``, where the merger's slice FIFOs are pressed against the left edge
of the centre region (x 973 um) together with the configuration bus, and 42 at
the lower right corner of ``u_slice3``, where the hit writer stands in the
corner of its region beside the register port's wires. The band took the
wires that had crossed the row: 210 nets along it at x 700 um (132 at the
closed layout) and 521 at x 2,400 um (437).

Timing held, and the hit buffer read paths improved, the worst now
+0.917 ns (``u_hit_buf2``) against +0.502 ns::

    Global route repaired at ss_100C_1v60: setup 0.130 ns, hold 0.459 ns
    Global route repaired at ff_n40C_1v95: setup 3.863 ns, hold 0.122 ns

Four follow-ups were taken to global routing and each ended worse:

1. The band sized with the table wires to the register port, which now run
   along it (846 wires, 282 um, die 2,943.08 x 1,876.80 um, 5,523,573 um2):
   397 edges over by 428 tracks, most of them in the band under ``u_slice0``
   and ``u_slice1``.
2. Crossing allowed above the tables' top edge only, so that the left read
   data could still reach the tagger directly: 292 edges over by 501 tracks,
   in the gap between the right hit buffers.
3. The hit writer's region widened to the right die edge, to take it out of
   the band's corner: the clock tree stage stopped with the slice clock pins
   0.239 ns apart, over its 0.150 ns limit.
4. Placement density 0.45 instead of 0.55: 105 edges over by 119 tracks, and
   setup missed by 0.048 ns.

The figures of the global route stage are compared below. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table:: Global route before and after
   :header-rows: 1

   * - Figure
     - Closed layout
     - top-gaps-3
   * - Die (um), area (um2)
     - 2,943.08 x 1,852.32, 5,451,526
     - Same
   * - Edges over the adjusted capacity, first route
     - 17 (17 tracks)
     - 19 (19 tracks)
   * - Edges over the adjusted capacity, after repair
     - 17 (17 tracks)
     - 104 (112 tracks)
   * - Edges beside the hit buffers' data pins
     - 15
     - 0
   * - Most nets across a gap
     - 139
     - 121
   * - Setup, hold before repair (ns)
     - -0.111, +0.078
     - -0.101, +0.057
   * - Setup, hold after repair (ns)
     - +0.186, +0.125
     - +0.130, +0.122
   * - Worst hit buffer read path (ns)
     - +0.502 (``u_hit_buf0``)
     - +0.917 (``u_hit_buf2``)

The blockage removes the overflow of R8 at its cause, but the band under the
slice row has no margin left for the wires that then run along it, so the
run is not adopted and the flow keeps met5 open over the row. The band's two
crowded places, the merger at the edge of its region and the hit writer in
the corner of its own, need a fix of their own before the blockage can
return. Detailed routing, the final stage and sign-off were not run. The
congestion map is ``top-gaps-3-congestion.png``.
