=========================================================
Run release-1.1: release runs and make signoff at 6b38401
=========================================================

Release 1.1 is commit ``6b38401``. ``make signoff`` was run from a fresh clone
of that commit with an empty build folder (run make-signoff-5), and the
sign-off command's release run, which runs every check and allows nothing
open on its pending list, was then made at each level on that build. The
result lines and times are listed below.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4`` in a fresh clone with an empty build folder
     - SIGNOFF PASS at both levels, every own check passed, PASS make
       signoff
     - 1,466 s
   * - ``signoff run signoff/spc_slice.toml --release``
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 309 s
   * - ``signoff run signoff/spc_top.toml --release``
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 1,013 s

The excerpts of the two release runs, a line for each check group with the
figures, are ``runs/reports/release-1.1-spc_slice.txt`` and
``runs/reports/release-1.1-spc_top.txt``. The main figures are listed below.

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - ``spc_slice``
     - ``spc_top``
   * - Setup slack, ss_100C_1v60
     - +1.077 ns
     - +0.248 ns
   * - Hold slack, ff_n40C_1v95
     - +0.089 ns
     - +0.105 ns
   * - Die area
     - 366,933 um2
     - 5,467,536 um2
   * - Static IR drop, worst rail
     - 0.011%
     - 1.217%
   * - Power
     - 26.1 mW
     - 200.7 mW
   * - Synthesized cells
     - 15,570
     - 7,990
   * - Latency, stub rate
     - 16 cycles, 98%
     - 16 cycles, 98%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 98.9%

Worst paths
===========

The three worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95
in ``func`` of each level, from the sign-off reports, and of the project's
flat check over both levels are listed below. In ``shift`` the hold paths
are the same, and setup has more than 8.7 ns at the top.

.. list-table:: Worst paths, make-signoff-5
   :header-rows: 1

   * - Check
     - Slack
     - Start
     - End
   * - Slice setup
     - +1.077 ns
     - ``u_edge_select.left_out[27]``
     - ``left_out[27]``
   * - Slice setup
     - +1.116 ns
     - ``u_input.crossing_start``
     - ``u_input.lane_low[42]``
   * - Slice setup
     - +1.145 ns
     - ``u_edge_select.left_out[34]``
     - ``left_out[34]``
   * - Slice hold
     - +0.089 ns
     - ``cfg_addr[2]``
     - ``u_window_regs.address[2]``
   * - Slice hold
     - +0.095 ns
     - ``right_in[32]``
     - ``u_input.candidate_word[170]``
   * - Slice hold
     - +0.096 ns
     - ``right_in[26]``
     - ``u_input.candidate_word[164]``
   * - Top setup
     - +0.248 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[1].value[13]``
   * - Top setup
     - +0.254 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[3].value[4]``
   * - Top setup
     - +0.280 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[0].value[2]``
   * - Top hold
     - +0.105 ns
     - ``cfg_addr[14]``
     - ``u_cfg.held_addr[14]``
   * - Top hold
     - +0.106 ns
     - ``cfg_wdata[21]``
     - ``u_cfg.held_wdata[21]``
   * - Top hold
     - +0.111 ns
     - ``cfg_addr[1]``
     - ``u_cfg.held_addr[1]``
   * - Flat setup
     - +0.247 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[1].value[13]``
   * - Flat setup
     - +0.253 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[3].value[4]``
   * - Flat setup
     - +0.279 ns
     - ``u_merge.g_fifo[3].g_entry[0].value[15]``
     - ``u_merge.g_fifo[1].g_entry[0].value[2]``
   * - Flat hold
     - +0.105 ns
     - ``cfg_addr[14]``
     - ``u_cfg.held_addr[14]``
   * - Flat hold
     - +0.106 ns
     - ``cfg_wdata[21]``
     - ``u_cfg.held_wdata[21]``
   * - Flat hold
     - +0.111 ns
     - ``thit_data[72]``
     - ``u_hit_write.write_data[104]``

SRAM paths before and after
===========================

The SRAMs are scaled by 2.09 late at ss_100C_1v60 (specification, section
8.3). On the release 1.0 layout that moved the worst hit buffer read path,
``u_hit_buf3`` to ``u_tag.s2_adjacent[56]`` on the half cycle, from +0.116 ns
to -0.316 ns. With the hit buffers on the inverted clock the read data has
a full cycle and the inputs half a cycle. The worst setup slack at
ss_100C_1v60 of each macro's input and read data paths is listed below,
before on the release 1.0 layout with release 1.0's 10% derate and with the
derived factor, and after on the release 1.1 layout, all in sign-off's
extraction.

.. list-table:: SRAM path setup slack at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Macro
     - Inputs, 1.0, 10%
     - Inputs, 1.0, 2.09
     - Inputs, 1.1
     - Read data, 1.0, 10%
     - Read data, 1.0, 2.09
     - Read data, 1.1
   * - ``u_hit_buf0``
     - +7.237
     - +7.124
     - +0.815
     - +0.738
     - +0.324
     - +4.771
   * - ``u_hit_buf1``
     - +8.186
     - +8.074
     - +1.307
     - +1.203
     - +0.784
     - +5.875
   * - ``u_hit_buf2``
     - +7.894
     - +7.782
     - +1.743
     - +0.520
     - +0.130
     - +7.074
   * - ``u_hit_buf3``
     - +7.855
     - +7.742
     - +1.678
     - +0.116
     - -0.316
     - +5.039
   * - ``u_bend_lut``
     - +6.939
     - +6.826
     - +7.095
     - +1.203
     - +0.832
     - +1.465
   * - ``u_time_ofs``
     - +1.027
     - +0.915
     - +0.524
     - +0.748
     - +0.363
     - +0.346

The hit buffer inputs now have half a cycle and hold +0.82 ns at worst, so
the block needs a high phase of ``clk`` of at least 44% of the period. The
tables' paths are unchanged in kind, and their slack moved with the rebuilt
layout. Hold at ff_n40C_1v95 into the macros is +0.19 ns at worst (the bend
table), and out of the hit buffers, now launched at the capturing edge,
+0.47 ns.

Slice budgets before and after
==============================

The flat check takes each instance's share of each slice port budget, from
the slice's register mean, and fails where one is over. On the release 1.0
layout it fails on ``cfg_rdata`` of three slices. After the top was rebuilt
against the budget views, every share is within its budget. The full tables
are ``runs/reports/flat-budgets-release-1.0.txt`` and
``runs/reports/flat-budgets-release-1.1.txt``. The groups that were over, or
came nearest, are listed below with the share at ss_100C_1v60 in ``func``,
and the minimum in ``shift`` at ff_n40C_1v95 for the reset.

.. list-table:: Budget shares (ns), release 1.0 and release 1.1
   :header-rows: 1

   * - Group
     - Budget
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``cfg_rdata``, max
     - 2.7
     - 3.367, 1.878
     - 2.825, 1.887
     - 5.083, 1.899
     - 2.700, 1.950
   * - ``rst_n``, max
     - 5.5
     - 3.445, 5.288
     - 3.036, 4.402
     - 4.340, 2.785
     - 4.905, 4.126
   * - ``bx_first``, ``bx_id``, max
     - 4.4
     - 2.508, 3.396
     - 2.623, 2.675
     - 3.285, 3.799
     - 3.341, 3.858
   * - ``rst_n``, min in ``shift``
     - 0.95
     - 1.619, 1.999
     - 1.448, 1.709
     - 1.860, 1.207
     - 2.058, 1.669

The first rebuild with the scaled SRAMs and the slice's own views put the
reset and crossing inputs of ``u_slice2`` and ``u_slice3`` over their budgets
(8.41 ns against 5.5 ns for the reset of ``u_slice3``), since the top had
no view of them. Against the budget copies, the repair of the top holds all
of them, and the shift reset is held to its minimum by a delay cell on the
reset pin's path through the test mux.

Not run or not closed
=====================

The global route overflow beside the hit buffers (R8) stays open with 26
edges after repair. No SPICE run confirms the SRAM factors. The sign-off
runs time ss_100C_1v60 and ff_n40C_1v95 only, as at release 1.0.
