==========================================================
Run release-1.3: power recovery and release runs at v1.3
==========================================================

Release 1.3 is a new base synthesized from RTL that carries the test-mode
gating of the SRAM selects (R31) and the power measures P1, P2, P3 and P6 of
specification section 11. ``make signoff THREADS=4`` was run in a fresh clone
of the release commit, tag ``v1.3`` (``4dc345e``), with an empty build
folder (run make-signoff-7). On that build the sign-off command's release
run was made at each level, and ``make handoff`` built the hand-off views.
CI ran in a fresh clone of ``v1.3`` with an empty ``HOME``.

1 Release runs
==============

The runs and their result lines are listed below.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4``, fresh clone, empty build folder
     - SIGNOFF PASS spc_slice: 29 passed; SIGNOFF PASS spc_top: 31 passed;
       every own check passed, PASS make signoff
     - 1,556 s
   * - ``signoff run signoff/spc_slice.toml --release``
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 271 s
   * - ``signoff run signoff/spc_top.toml --release``
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 1,001 s
   * - ``make handoff`` on the same build
     - every view built, 31 files in ``build/handoff/manifest.txt``, each
       with the same SHA-256 sum as the development build of the same
       commit
     - 44 s after make signoff
   * - ``bash .ci/run`` at ``v1.3``
     - 7 passed, 0 failed
     - 501 s

The check lines of the release runs are in
``runs/reports/release-1.3-spc_slice.txt`` and
``runs/reports/release-1.3-spc_top.txt``, and the three worst setup paths at
ss_100C_1v60 and hold paths at ff_n40C_1v95 in ``func`` of each level and of
the flat check in ``runs/reports/worst-paths.txt`` (``make path-excerpts``).
They are listed below.

.. list-table:: Worst paths
   :header-rows: 1

   * - Report
     - Slack
     - Startpoint and endpoint
   * - Slice setup, ss_100C_1v60
     - +0.824 ns
     - ``u_edge_select.right_out[29]$_DFF_P_`` to ``right_out[29]``
   * - Slice setup, ss_100C_1v60
     - +0.869 ns
     - ``u_edge_select.left_out[0]$_DFF_P_`` to ``left_out[0]``
   * - Slice setup, ss_100C_1v60
     - +0.967 ns
     - ``u_edge_select.right_out[20]$_DFF_P_`` to ``right_out[20]``
   * - Slice hold, ff_n40C_1v95
     - +0.094 ns
     - ``right_in[27]`` to ``u_input.candidate_word[165]$_DFF_P_``
   * - Slice hold, ff_n40C_1v95
     - +0.096 ns
     - ``left_in[27]`` to ``u_input.candidate_word[129]$_DFF_P_``
   * - Slice hold, ff_n40C_1v95
     - +0.097 ns
     - ``left_in[29]`` to ``u_input.candidate_word[131]$_DFF_P_``
   * - Top setup, ss_100C_1v60
     - +0.386 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[2].u_gate.u_cell``
   * - Top setup, ss_100C_1v60
     - +0.399 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[2].value[11]$_DFF_P_``
   * - Top setup, ss_100C_1v60
     - +0.409 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[3]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.109 ns
     - ``cfg_wdata[26]`` to ``u_cfg.held_wdata[26]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.109 ns
     - ``cfg_wdata[14]`` to ``u_cfg.held_wdata[14]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.116 ns
     - ``cfg_wdata[20]`` to ``u_cfg.held_wdata[20]$_DFF_P_``
   * - Flat setup, ss_100C_1v60
     - +0.384 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[2].u_gate.u_cell``
   * - Flat setup, ss_100C_1v60
     - +0.397 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[2].value[11]$_DFF_P_``
   * - Flat setup, ss_100C_1v60
     - +0.408 ns
     - ``bx_number[6]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[3]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.102 ns
     - ``cfg_wdata[26]`` to ``u_cfg.held_wdata[26]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.102 ns
     - ``cfg_wdata[14]`` to ``u_cfg.held_wdata[14]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.108 ns
     - ``cfg_wdata[20]`` to ``u_cfg.held_wdata[20]$_DFF_P_``

The flat check's worst setup path, from ``bx_number[6]`` through the merger's
selection to a FIFO entry's clock gate, reads +0.384 ns with sign-off's
parasitics and +0.227 ns with the flow's (``make handoff``).

2 Power
=======

The sign-off power figures at the workload are listed below against release
1.2 (run power-1) and the builds of run power-2 in which the measures came
in. P1 and P2 were built together.

.. list-table:: Power by measure
   :header-rows: 1

   * - Build
     - Measures
     - Slice (mW)
     - Top's own cells (mW)
     - Top (mW)
   * - release 1.2
     - none
     - 25.98
     - 24.17
     - 200.08
   * - power-2 b1
     - P1, P2, P3 (one gate each way)
     - 20.06
     - 24.61
     - not run
   * - power-2 b8
     - P1, P2, P3 (one gate each way a slice), P6
     - 16.39
     - 23.72
     - not run
   * - release 1.3
     - as b8, with SRAM clock delay cells in the top's ECO
     - 16.39
     - 23.74
     - 161.27

The slice's power by cell group is listed below, generated by
``scripts/power_breakdown.py`` from the sign-off runs.

.. list-table:: Slice power by cell group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - b1 (P1, P2)
     - Release 1.3 (P1, P2, P6)
   * - Clock tree buffers and inverters
     - 4.009 (264)
     - 2.786 (332)
     - 2.102 (326)
   * - Clock gates
     - 0.095 (31)
     - 0.214 (49)
     - 0.263 (55)
   * - Flip-flops
     - 9.697 (2,593)
     - 5.819 (2,161)
     - 4.824 (2,161)
   * - Other logic
     - 7.415 (12,884)
     - 7.066 (12,780)
     - 5.568 (12,642)
   * - Repair buffers
     - 4.768 (3,414)
     - 4.175 (3,603)
     - 3.630 (3,194)
   * - Total
     - 25.984
     - 20.059
     - 16.387

The top's own standard cells by cell group are listed below. Cell counts are
in parentheses.

.. list-table:: Top's own power by cell group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3 (P3)
   * - Clock tree buffers and inverters
     - 4.465 (285)
     - 3.944 (349)
   * - Clock gates
     - 0.198 (41)
     - 0.200 (49)
   * - Flip-flops
     - 5.089 (1,949)
     - 4.681 (1,957)
   * - Other logic
     - 2.966 (7,321)
     - 2.993 (7,491)
   * - Repair buffers
     - 11.453 (11,641)
     - 11.917 (12,111)
   * - Total
     - 24.171
     - 23.735

The top's 161.27 mW is 23.74 mW of its own standard cells, 23.99 mW of SRAM
Liberty power, 48.0 mW added for the six macros and 65.55 mW of the four
slices at 16.39 mW each. The slice and the top's total meet their targets.
The top's own cells do not, and the item stands in ``signoff/pending``
(run power-2, section 3).

3 Lane stage slack
==================

P2 moves one comparison level from stage 3 into stage 1. The worst setup
slack into each lane stage register at ss_100C_1v60, read by
``make lane-stage-slack`` from the sign-off layout and parasitics of each
release, is listed below (review finding R45).

.. list-table:: Setup slack into the lane stage registers
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``stage1_key``
     - +3.176 ns (720 bits)
     - +1.184 ns (360 bits)
   * - ``stage2_key``
     - +4.763 ns (180 bits)
     - +4.543 ns (108 bits)
   * - ``stage3_bend``
     - +2.260 ns (30 bits)
     - +4.262 ns (30 bits)

4 Global route overflow (R8)
============================

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   (after the stage's repair)
   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

The overflow stands near (2028.6, 524.4) um, in the gap between
``u_time_ofs`` and ``u_hit_buf2``, as before, with 9 edges after repair
against 11 at release 1.2. Detailed routing is clean.

5 Not run or open
=================

The SRAM factors, the SRAMs' hold checks and the items of the README's
section 2 stay open. The power runs count no glitch power. The top's mutant
draw leaves survivor 91, a weakness of the testbench, which this release
does not change.
