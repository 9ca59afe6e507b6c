=============================================================
Run release-1.4: hand-off robustness and release runs at v1.4
=============================================================

Release 1.4 is commit ``af6cad6`` (tag ``v1.4``). ``make signoff
THREADS=4`` was run in a fresh clone of that commit with an empty build
folder and no other folder beside the clone (run make-signoff-8). On that
build the sign-off command's release run was made at each level, with the
locked limits beside the clone so that its lock check could compare them,
and ``make handoff`` built the hand-off views. CI ran in another fresh clone
of the same commit with an empty ``HOME``.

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
     - 2,291 s
   * - ``signoff run signoff/spc_slice.toml --release``
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 303 s
   * - ``signoff run signoff/spc_top.toml --release``
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 991 s
   * - ``make handoff`` on the same build
     - every view built, 30 files in ``build/handoff/manifest.txt``; the
       hand-off flat timing met in both modes at both corners (setup
       +0.027 ns, hold +0.089 ns) and the clock report met every target at
       all three corners
     - 53 s after make signoff
   * - ``bash .ci/run`` at ``af6cad6``
     - 7 passed, 0 failed
     - 571 s

The sign-off figures of the clean build equal those of the development
build of the same commit: slice setup +0.824 ns and hold +0.094 ns, 16.39
mW; top setup +0.092 ns and hold +0.079 ns, 163.12 mW; IR drop 0.011% and
1.205%; die areas 341,568 um2 and 5,379,479 um2. The summaries of the flat
check, the clock report and the cold corner analysis are identical to the
development build's.

2 Worst paths
=============

The three worst setup paths at ss_100C_1v60 and hold paths at ff_n40C_1v95
in ``func`` of each level and of the flat check are in
``runs/reports/worst-paths.txt`` (``make path-excerpts`` on the clean
build). They are listed below.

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
     - +0.092 ns
     - ``u_hit_write.write_data[22]$_DFF_P_`` to ``u_hit_buf0.u_macro``
   * - Top setup, ss_100C_1v60
     - +0.173 ns
     - ``bx_number[1]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[3]$_DFF_P_``
   * - Top setup, ss_100C_1v60
     - +0.184 ns
     - ``bx_number[1]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[14]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.079 ns
     - ``u_hit_write.zones_low[0]$_DFF_P_`` to ``u_hit_write.write_data[74]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.079 ns
     - ``u_hit_write.zones_low[11]$_DFF_P_`` to ``u_hit_write.write_data[76]$_DFF_P_``
   * - Top hold, ff_n40C_1v95
     - +0.088 ns
     - ``u_hit_write.zones_low[4]$_DFF_P_`` to ``u_hit_write.write_en$_SDFF_PP0_``
   * - Flat setup, ss_100C_1v60
     - +0.090 ns
     - ``u_hit_write.write_data[22]$_DFF_P_`` to ``u_hit_buf0.u_macro``
   * - Flat setup, ss_100C_1v60
     - +0.172 ns
     - ``bx_number[1]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[3]$_DFF_P_``
   * - Flat setup, ss_100C_1v60
     - +0.185 ns
     - ``bx_number[1]$_DFF_P_`` to ``u_merge.g_fifo[3].g_entry[6].value[14]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.079 ns
     - ``u_hit_write.zones_low[0]$_DFF_P_`` to ``u_hit_write.write_data[74]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.079 ns
     - ``u_hit_write.zones_low[11]$_DFF_P_`` to ``u_hit_write.write_data[76]$_DFF_P_``
   * - Flat hold, ff_n40C_1v95
     - +0.088 ns
     - ``u_hit_write.zones_low[4]$_DFF_P_`` to ``u_hit_write.write_en$_SDFF_PP0_``

The worst top path now runs between the two edges of ``clk``, into the
write data of ``u_hit_buf0``. The ECO brought that macro's falling-edge
clock pin to the register mean for the SRAM clock target, which took the
time from this path (run duty-1). The flat check's worst setup path reads
+0.090 ns with sign-off's parasitics and +0.027 ns with the flow's
(``make handoff``). The worst hold paths run from ``u_hit_write``'s zone
registers, whose leaf the ECO put behind a clock buffer to bring them to the
port register target, into its write data registers.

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
   * - Rise to fall setup, ss_100C_1v60
     - +0.090
     - +16.976
     - ``u_hit_write.write_data[22]`` to ``u_hit_buf0.u_macro/din0[22]``
   * - Fall to rise setup, ss_100C_1v60
     - +0.385
     - +17.271
     - ``u_time_ofs.u_macro/dout0[9]`` to ``u_cfg.result[9]``
   * - Rise to fall hold, ff_n40C_1v95
     - +5.870
     - +22.756
     - ``u_hit_write.write_data[101]`` to ``u_hit_buf3.u_macro/din0[5]``
   * - Fall to rise hold, ff_n40C_1v95
     - +5.834
     - +22.720
     - ``u_time_ofs.u_macro/dout0[8]`` to ``u_tag.s4_offset[18]``

4 Cold corners
==============

The cold corner analysis of ``make own-checks`` on the clean build gives
the figures of run cold-corner-1, listed below for ``func``.

.. list-table:: Worst setup slack and period met (ns)
   :header-rows: 1

   * - Corner
     - Slice
     - Top
     - Flat
   * - ss_100C_1v60
     - +0.682, 11.793
     - +0.090, 12.303
     - +0.090, 12.303
   * - ss_n40C_1v60
     - -0.861, 13.336
     - -1.800, 14.275
     - -1.800, 14.275
   * - ss_n40C_1v76
     - +0.908, 11.567
     - +0.705, 11.065
     - +0.705, 11.065

The block meets 80.16 MHz at ss_100C_1v60 and ss_n40C_1v76, and 70.05 MHz
at ss_n40C_1v60, which is not a target of this release.

5 Global route overflow (R8)
============================

.. code-block:: text

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   (after the stage's repair)
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

The overflow stands near (2028.6, 510.6) um, in the gap between
``u_time_ofs`` and ``u_hit_buf2``, as before, with 8 edges after repair
against 9 at release 1.3. Detailed routing is clean.

6 Mutants and proofs
====================

The top's release draw leaves two survivors: key bit 75 of lane 4 of
``u_slice0``, proved equal by the equivalence checker at release 1.2, and
``stage3_valid`` of lane 3 of ``u_slice1`` without its reset, which
``make proof-lane-reset`` proves by induction to change no port of slice 1
and the merger in functional mode::

    PASS lane reset proof: base case 4 steps from reset, no assertion fails (78 s)
    PASS lane reset proof: induction step of 1 step, invariant and ports hold (36 s)

Survivor 91 of release 1.3 is killed by the testbench run ``overload``,
which now reads every window register after writes of other data. The top
reaches 29 of 30 mutants and 19 of 20 in control logic, the slice 30 of 30
and 20 of 20.

7 Not run or open
=================

The items of the README's section 2 stay open: the top's own cell power
(25.61 mW against 20.55 mW), the global route overflow, the SRAM factors as
estimates and the cold corner at 1.60 V. The reset proof covers the RTL in
functional mode only. Hold was not analysed at the cold corners.
