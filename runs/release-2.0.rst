=============================================================
Run release-2.0: 80.16 MHz at every slow corner, release runs
=============================================================

Release 2.0 is commit ``511ac24`` (tag ``v2.0``). ``make signoff THREADS=4``
was run in a fresh clone of that commit with an empty build folder and no
other folder beside the clone (run make-signoff-10). On that build the
sign-off command's release run was made at each level, with the locked
limits beside the clone so that its lock check could compare them, and
``make handoff`` built the hand-off views. CI ran in another fresh clone of
the same commit with an empty ``HOME``. Both levels are timed at
ss_100C_1v60, ss_n40C_1v60, ss_n40C_1v76, tt_025C_1v80 and ff_n40C_1v95.

1 Release runs
==============

The runs and their result lines are listed below.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4``, fresh clone, empty build folder
     - SIGNOFF PASS spc_slice: 28 passed; SIGNOFF PASS spc_top: 30 passed;
       every own check passed, PASS make signoff. The lock check was not
       applicable, since no lock reference stood beside the clone.
     - 2,115 s
   * - ``signoff run signoff/spc_slice.toml --release``
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 243 s
   * - ``signoff run signoff/spc_top.toml --release``
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 818 s
   * - ``make handoff`` on the same build
     - every view built, 46 files in ``build/handoff/manifest.txt``; the
       hand-off flat timing met in both modes at all four corners and the
       clock report met every target at all five corners
     - 68 s after make signoff
   * - ``bash .ci/run`` at ``511ac24``
     - 8 passed, 0 failed
     - 464 s

The sign-off figures of the clean build equal those of build 19 of run
cold-closure-1, from which runs/signoff.csv was recorded: slice setup
+1.058 ns at ss_100C_1v60, +0.486 ns at ss_n40C_1v60 and +1.288 ns at
ss_n40C_1v76, hold +0.089 ns, 17.48 mW; top setup +0.951 ns, +0.226 ns and
+1.628 ns, hold +0.064 ns, 167.93 mW; IR drop 0.010% and 1.207%; die areas
357,993 um2 and 5,435,516 um2.

2 Worst paths
=============

The three worst setup paths at each slow corner and hold paths at
ff_n40C_1v95 in ``func`` of each level and of the flat check are in
``runs/reports/worst-paths.txt`` (``make path-excerpts`` on the clean
build). Those at ss_n40C_1v60 and the hold paths are listed below; the
file holds the others.

.. list-table:: Worst paths
   :header-rows: 1

   * - Report
     - Slack
     - Startpoint and endpoint
   * - Slice setup, ss_n40C_1v60
     - +0.486 ns
     - ``u_edge_select.right_out[30]$_DFF_P_`` to ``right_out[30]``
   * - Slice setup, ss_n40C_1v60
     - +0.532 ns
     - ``u_edge_select.right_out[11]$_DFF_P_`` to ``right_out[11]``
   * - Slice setup, ss_n40C_1v60
     - +0.573 ns
     - ``u_input.crossing_start$_DFF_PN0_`` to ``u_input.lane_high[53]$_DFF_P_``
   * - Slice hold, ff_n40C_1v95
     - +0.089 ns
     - ``right_in[28]`` to ``u_input.candidate_word[166]$_DFF_P_``
   * - Slice hold, ff_n40C_1v95
     - +0.099 ns
     - ``right_in[32]`` to ``u_input.candidate_word[170]$_DFF_P_``
   * - Slice hold, ff_n40C_1v95
     - +0.099 ns
     - ``right_in[19]`` to ``u_input.candidate_word[160]$_DFF_P_``
   * - Top setup, ss_n40C_1v60
     - +0.226 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_merge.g_fifo[2].g_entry[6].value[9]$_DFF_P_``
   * - Top setup, ss_n40C_1v60
     - +0.285 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[4].value[12]$_DFF_P_``
   * - Top setup, ss_n40C_1v60
     - +0.285 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_tag.hit_addr0[5]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.064 ns
     - ``u_tag.s2_bend[0]$_DFF_P_`` to ``u_tag.s3_stub[0]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.080 ns
     - ``u_tag.s2_bend[4]$_DFF_P_`` to ``u_tag.s3_stub[4]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.081 ns
     - ``bus_wdata[1]$_DFF_P_`` to ``bx_number[0]$_DFF_P_``
   * - Flat setup, ss_n40C_1v60
     - +0.224 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_merge.g_fifo[2].g_entry[6].value[9]$_DFF_P_``
   * - Flat setup, ss_n40C_1v60
     - +0.283 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[4].value[12]$_DFF_P_``
   * - Flat setup, ss_n40C_1v60
     - +0.283 ns
     - ``u_merge.head_old[2]$_DFF_P_`` to ``u_tag.hit_addr0[5]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.064 ns
     - ``u_tag.s2_bend[0]$_DFF_P_`` to ``u_tag.s3_stub[0]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.079 ns
     - ``u_tag.s2_bend[4]$_DFF_P_`` to ``u_tag.s3_stub[4]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.081 ns
     - ``bus_wdata[1]$_DFF_P_`` to ``bx_number[0]$_DFF_P_``

The worst setup slack at each slow corner is listed below, in ns.

.. list-table:: Worst setup slack by corner (ns)
   :header-rows: 1

   * - Corner
     - Slice
     - Top
     - Flat
   * - ss_100C_1v60
     - +1.058
     - +0.951
     - +0.950
   * - ss_n40C_1v60
     - +0.486
     - +0.226
     - +0.224
   * - ss_n40C_1v76
     - +1.288
     - +1.628
     - +1.628

At ss_n40C_1v60 the top is limited by the merger, from the head age
registers through the selection into the FIFO entries and the tagger's
address, and the slice by its exchange output to the pin, as at
ss_100C_1v60.

3 Half-cycle paths at the bound
===============================

The flat check times every path between the two edges of ``clk`` with 5%
of the period added to its uncertainty. Its worst paths on the clean build
with sign-off's parasitics are listed below.

.. list-table:: Half-cycle paths at the bound (ns)
   :header-rows: 1

   * - Check
     - func
     - shift
     - Path in func
   * - Rise to fall setup, ss_n40C_1v60
     - +0.430
     - +17.316
     - ``u_tag.s0_crossing[3]`` to ``u_hit_buf3.u_macro/addr1[3]``
   * - Fall to rise setup, ss_n40C_1v60
     - +0.656
     - +17.542
     - ``u_time_ofs.u_macro/dout0[4]`` to ``u_cfg.result[4]``
   * - Rise to fall setup, ss_100C_1v60
     - +1.036
     - +17.923
     - ``u_tag.s0_crossing[3]`` to ``u_hit_buf3.u_macro/addr1[3]``
   * - Fall to rise setup, ss_100C_1v60
     - +1.316
     - +18.202
     - ``u_time_ofs.u_macro/dout0[4]`` to ``u_cfg.result[4]``
   * - Rise to fall hold, ff_n40C_1v95
     - +5.732
     - +22.618
     - ``u_hit_write.write_data[101]`` to ``u_hit_buf3.u_macro/din0[5]``
   * - Fall to rise hold, ff_n40C_1v95
     - +5.853
     - +22.740
     - ``u_time_ofs.u_macro/dout0[5]`` to ``u_tag.s4_offset[15]``

The write data into the hit buffers, -0.187 ns at ss_n40C_1v60 before its
registers moved beside the macros (run cold-closure-1), is no longer among
the worst.

4 Cold corner analysis
======================

The cold corner analysis of ``make own-checks`` on the clean build times
each level in a session of its own per corner and now counts output budgets
from the reference pin as sign-off does, so its figures agree with sign-off's
within 2 ps. At release 1.4 it gave the slice +0.682 ns at ss_100C_1v60
where sign-off gave +0.824 ns on the same layout. The data arrival was the
same in both (4.759 ns), on the output budget of ``right_out[29]``. The
output budgets count from a reference pin, and the analysis's timer took that
pin's early clock arrival with 0.075 ns of reconvergence credit, where
sign-off's timer takes its late arrival on the data path's side, 0.142 ns in
all. The analysis now sets those output delays from the late arrival of the
reference pin and gives +0.824 ns on the release 1.4 layout. Its ``func``
figures are listed below.

.. list-table:: Worst setup slack and period met (ns)
   :header-rows: 1

   * - Corner
     - Slice
     - Top
     - Flat
   * - ss_100C_1v60
     - +1.058, 11.417
     - +0.950, 11.525
     - +0.950, 11.525
   * - ss_n40C_1v60
     - +0.488, 11.987
     - +0.224, 12.251
     - +0.224, 12.251
   * - ss_n40C_1v76
     - +1.288, 11.187
     - +1.628, 10.135
     - +1.628, 10.141

5 Power
=======

The power of both levels at the workload, tt_025C_1v80, against release 1.4
is listed below, in mW (``make power-breakdown`` on the clean build).

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.0
     - Cause of the change
   * - Slice
     - 16.39
     - 17.48
     - The repair at ss_n40C_1v60 takes 4.4% more cell area, and the output
       port buffers are ``buf_4``
   * - Top's own standard cells
     - 25.61
     - 26.07
     - Repair buffers 13.98 mW; the clock tree 5.21 mW in 368 buffers and
       inverters and 50 gates, against 467 instances
   * - Top, slices and SRAMs included
     - 163.12
     - 167.93
     - Four slices +4.37 mW, own cells +0.46 mW

Both levels stay within the specification's targets of section 11 (slice
22.08 mW, top 180.9 mW); the top's own cells stay over their 20.55 mW, as
listed in ``signoff/pending``.

6 Global route overflow (R8)
============================

.. code-block:: text

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
   (after the stage's repair)
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

Detailed routing is clean (sign-off's routing check passed).

7 Not run
=========

Temperatures between the corners, other RC rules at the cold corners and
SPICE characterization of the SRAMs were not analysed. The two new survivors
of the top's mutant draw (draws 30 and 105) were neither proved nor tested,
since the testbench is locked in this release.
