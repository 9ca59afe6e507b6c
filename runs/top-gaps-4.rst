=============================================================
Run top-gaps-4: no rows in the hit buffer gaps (not adopted)
=============================================================

The top rebuilt on the rebudgeted slice views (run rebudget-1) ended global
routing with 12 gcell edges over the adjusted capacity after the first route,
and 176 edges over by 206 tracks after the stage's repair. Of the 174 places
in the congestion report, 160 lie in the gap between ``u_hit_buf2`` and
``u_hit_buf3`` (x 2,444 to 2,504 um, y 500 to 710 um), which held 190 repair
buffers (102 slew buffers, 62 rebuffers and 26 capacitance buffers) on the
data nets of the two hit buffers' pins beside it. The gaps had rows under a
soft blockage, so that repair could place buffers there.

In this run the rows in the four gaps beside a hit buffer were removed, as
the channels between the slices already have none, so that the repair would
place its buffers in the band above the row. Two variants were built on the
same layout and carried to the final stage.

1. No rows in any of the five gaps. Global routing ended with 9 edges over
   after the first route and 8 (10 tracks) after repair, but the bottom pins'
   nets, which rise through the gap between the tables, lost their buffers
   there. The routed ECO left 147 pins over their slew, capacitance or
   fanout limit, and setup missed by 0.113 ns from ``scan_en`` into the
   register port (TNS -6.7 ns).
2. Rows kept in the gap between the tables only. Global routing ended with
   6 edges over (8 tracks) after the first route and 13 (15 tracks) after
   repair, and timing was met (setup +0.252 ns, hold +0.101 ns in the
   flow), but 142 SRAM data outputs were left over their 0.03 pF capacitance
   limit::

       u_hit_buf0.u_macro/dout0[27]            0.03    0.14   -0.12 (VIOLATED)
       u_hit_buf3.u_macro/dout0[18]            0.03    0.14   -0.11 (VIOLATED)

   An SRAM data output can drive about 150 um of wire, and without rows
   beside the pins its first buffer stands in the band, up to 500 um away.

The figures are compared below. Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, from the flow's final stage.

.. list-table:: Global route and limits with and without rows in the gaps
   :header-rows: 1

   * - Figure
     - Rows in every gap
     - No rows in any gap
     - Rows between the tables only
   * - Edges over, first route
     - 12 (14 tracks)
     - 9 (10 tracks)
     - 6 (8 tracks)
   * - Edges over, after repair
     - 176 (206 tracks)
     - 8 (10 tracks)
     - 13 (15 tracks)
   * - Pins over a limit after the ECO
     - 0
     - 147
     - 142
   * - Setup, hold (ns)
     - +0.102, +0.104
     - -0.113, +0.087
     - +0.252, +0.101

Neither variant is adopted, because the SRAM outputs need a buffer within
reach of their pins. The gaps keep their rows, and the overflow after repair
stays open (review finding R8). Keeping rows only near each data pin corner
would give the first buffer a place but was not tried. Sign-off was not run
on either variant.
