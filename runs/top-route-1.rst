=======================================================
Run top-route-1: the top from placement to detailed route
=======================================================

The top of commit ``0cca4dd`` was taken through scan stitching, the clock
tree, global route and detailed route on met1 to met5.

.. list-table:: Stage figures (flow's own timing, ss setup, ff hold)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - place
     - +0.589
     - +0.001
     - TNS 0
   * - scan_stitch
     - +0.197
     -
     - chains 4 to 6 of 620 to 621 flops, chain 7 of 87 sc_clk flops
   * - cts
     - +0.376
     - +0.121
     - slice clock pins within 63 ps of each other
   * - global_route
     - +0.553
     - +0.120
     - 276 gcell edges over the adjusted capacity, none short of raw tracks
   * - route
     - +0.516
     - +0.086
     - extracted; no router or antenna violations

The four slice clock pins land about 1.8 ns ahead of the top registers'
mean arrival of 3.58 ns, which allows for the slice's own insertion delay,
and within 63 ps of each other, against the 150 ps that the slice budgets
assume. The SRAM clock pins land between -0.14 and +0.22 ns of that mean.

The congestion map of the global route (design review R8) stands in
``runs/top-congestion.png``, drawn by ``make congestion-top`` and scaled
to 1000 pixels wide. The hot spot, 268% of the detailed router's
capacity, lies at the left edge of ``u_hit_buf2``, where 64 data pins face the
60 um gap to ``u_time_ofs``. Detailed routing finished without violations
through it, but the overflow stands and is listed as open.

Unchecked on this run: setup at ff after routing, and 69 pins over the SDC's
0.5 ns maximum transition (worst 0.81 ns), which the ECO stage repairs.
