==============================================================
Run release-2.2: hand-off timing, sign-off of both levels
==============================================================

Release 2.1 handed over views on which ``make handoff`` failed two of its
own checks, both on the flow's extraction that the hand-off SPEF holds: the
flat setup at ss_n40C_1v60 in ``func`` (-0.001 ns, ``bx_valid`` to
``u_merge.head_old[2]``) and the clock report at ss_100C_1v60
(``u_hit_buf1`` ``clk0`` 0.320 ns after the top register mean, against
0.3 ns). The flow's final report had -0.002 ns at ss_n40C_1v60. Release 2.2
keeps the RTL, the slice and the top's routed database of release 2.1 and
runs the top's ECO again with the changes of commit ``5e27067``.

1 Causes
========

Port budgets. Every port budget of the top counts from the register nearest
the mean clock arrival of the top's registers, which the SDC finds when it
is read. The ECO read the SDC on the routed database before extracting it,
so the register was chosen on unextracted clock wires: the ECO's sessions
took ``u_tag.s2_adjacent[13]``, whose clock reaches it 0.30 ns before the
extracted mean at ss_n40C_1v60, where ``u_merge.g_fifo[0].g_entry[0].value[9]``
lies within 0.02 ns of the mean at all three repair corners (both measured
on the final database of release 2.1). The ECO thus saw
0.30 ns more setup on every path from a ``clk`` input than sign-off allows,
and closed the paths from ``bx_valid`` and ``bx_id`` into the merger's ages
and entries against that. The merger repair of release 2.1 had made those
paths longer: the step of one crossing is found by comparing ``bx_id`` with
the stored crossing number plus one, and its result removes FIFO entries
and selects the next ages in the same cycle.

The flat check read the top's SDC before the parasitics as well. At
ss_n40C_1v60 it took ``u_tag.s1_tag[0]``, 0.068 ns after the register
nearest the extracted mean (``u_hit_write.zones_low[57]``), so its port
paths were timed 0.068 ns tighter than the budget.

The final stage's report read the SDC before its extraction too, and its
worst setup, -0.002 ns from ``u_slice1`` ``stub_data`` to
``u_merge.head_old[1]``, ran through a hold delay cell that the ECO's hold
repair had placed after its setup sizing.

SRAM clock pins. The ECO placed each SRAM clock pin against the register
mean by the largest arrival over its corners, which is the ss_n40C_1v60
arrival, so the delay buffer that it chose for ``u_hit_buf1``'s port 0 was
balanced at that corner alone and left the pin 0.320 ns late at
ss_100C_1v60, the corner of the target.

2 Changes
=========

* The top's ECO reads the SDC again after each extraction, and the
  parasitics after it, which time the SDC's output loads.
* The ECO's SRAM clock pin offsets are taken at each repair corner against
  that corner's register mean, and the offset at the corner where the pin
  lies farthest decides each size.
* The final stage reads the SDC again after its extraction for its reports.
  On the slice this gives the same database, netlist and parasitics as
  before.
* The flat check reads the parasitics before the top's SDC and again after
  it.

No RTL changed, so the merger tests and the lockstep run are those of
release 2.1. The ECO was first run on a copy of the routed database,
unchanged and then with these changes, and the unchanged run gave the
release 2.1 result again (-0.002 ns at ss_n40C_1v60).

3 Before and after
==================

The figures below are in ns at ss_n40C_1v60 for setup and ff_n40C_1v95 for
hold, on the top's routed database of release 2.1.

.. list-table:: Release 2.1 and release 2.2
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ECO result, the flow's extraction, worst setup and hold
     - -0.002 / +0.057
     - +0.029 / +0.057
   * - Hand-off flat setup at ss_100C_1v60, ss_n40C_1v60, ss_n40C_1v76
     - not recorded, -0.001, not recorded
     - +0.628, +0.043, +1.663
   * - Hand-off flat hold
     - not recorded
     - +0.057
   * - Hand-off clock report, SRAM pins at ss_100C_1v60
     - up to +0.320 (target 0.3)
     - -0.156 to +0.160
   * - Top setup, sign-off, ss_100C_1v60 / ss_n40C_1v60 / ss_n40C_1v76
     - +0.761 / +0.142 / +1.681
     - +0.750 / +0.118 / +1.690
   * - Flat setup, sign-off's parasitics, same corners
     - +0.792 / +0.123 / +1.681
     - +0.750 / +0.118 / +1.689
   * - Hold, top and flat, sign-off's parasitics
     - +0.056 / +0.056
     - +0.056 / +0.056
   * - ``bx_valid`` to ``u_merge.head_old[2]``, flat, sign-off's parasitics
     - +0.123
     - +0.179
   * - SRAM pins, own clock report at ss_100C_1v60, sign-off's parasitics
     - -0.229 to +0.290
     - -0.230 to +0.136
   * - Top's own cells, power at the workload
     - 26.94 mW
     - 26.94 mW

The worst setup of the top at ss_n40C_1v60 on sign-off's parasitics is now
``u_hit_write.distance[0]`` to ``u_hit_write.covered``, +0.118 ns, where it
was +0.142 ns; that path was not traced further. The clock tree has 381
buffers and inverters and 50 gates, three cells fewer than at release 2.1.

4 Runs
======

The layout of the build folder was made with ``make handoff THREADS=4`` from
the code of commit ``5e27067``, whose later commits change documents and
records alone. On it, the sign-off command ran each level with ``--record``
(runs/signoff.csv), and ``make own-checks`` ran the project's checks on
sign-off's parasitics. Both levels are timed at ss_100C_1v60, ss_n40C_1v60,
ss_n40C_1v76, tt_025C_1v80 and ff_n40C_1v95.

.. list-table:: Runs on the release 2.2 layout
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make handoff THREADS=4``
     - every view written, the flat timing and clock report passed
     - about 10 min, with the ECO
   * - ``signoff run signoff/spc_slice.toml --record``
     - SIGNOFF PASS spc_slice: 28 passed; not applicable: frozen, macros,
       rebuilt, levels, faults, record
     - 370 s
   * - ``signoff run signoff/spc_top.toml --record``
     - SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record
     - 1,111 s
   * - ``make own-checks THREADS=4``
     - every check passed, its planted faults failing it
     - 613 s

5 Worst paths
=============

The worst setup paths at ss_n40C_1v60 in ``func`` are listed below.
``runs/reports/worst-paths.txt`` holds these and the other corners (``make
path-excerpts``), and ``runs/reports/handoff-flat-timing.txt`` the hand-off's
(``make handoff-excerpts``).

.. list-table:: Worst paths at ss_n40C_1v60
   :header-rows: 1

   * - Report
     - Slack
     - Startpoint and endpoint
   * - Slice setup
     - +0.351 ns
     - ``u_input.beat_word[66]$_DFF_P_`` to ``u_input.lane_low[64]$_DFF_P_``
   * - Top setup
     - +0.118 ns
     - ``u_hit_write.distance[0]$_DFF_P_`` to ``u_hit_write.covered$_DFFE_PN0P_``
   * - Top setup
     - +0.179 ns
     - ``bx_valid`` to ``u_merge.head_old[2]$_DFF_P_``
   * - Flat setup
     - +0.118 ns
     - ``u_hit_write.distance[0]$_DFF_P_`` to ``u_hit_write.covered$_DFFE_PN0P_``
   * - Hand-off flat setup
     - +0.043 ns
     - ``bx_valid`` to ``u_merge.head_old[2]$_DFF_P_``

In ``shift`` the top's worst setup is +8.444 ns at ss_n40C_1v60 with
``scan_en`` timed from its port. The paths between the two edges of ``clk``
are tightest at ss_n40C_1v60: +0.509 ns from ``u_time_ofs`` read data to
``u_cfg.result`` and +0.931 ns into ``u_hit_buf3`` ``addr1``, flat on
sign-off's parasitics.

6 Power and clocks
==================

At tt_025C_1v80 on the saturated workload a slice takes 17.61 mW and the top
169.32 mW, of which 26.94 mW is its own standard cells: the clock tree
5.48 mW (381 buffers and inverters, 50 gates), flip-flops 4.76 mW, logic
2.91 mW and repair buffers 13.79 mW (``make power-breakdown``). The merger
takes 7.38 mW of it. The clock report meets every target of specification
6.4 at the four corners it times: slice pins at most 122 ps apart, slice
register means -0.251 ns to -0.034 ns from the top's, port registers and SRAM
pins within 0.3 ns. The top's static IR drop is 1.207% and the slice's
0.010%.

7 Clean clone
=============

Release 2.2 is commit ``bbe5e0e``. ``make signoff THREADS=4`` was run in a
fresh clone of that commit with an empty build folder and no other folder
beside the clone, then ``make handoff THREADS=4`` on that build, and CI in
another fresh clone with an empty ``HOME``. On the clean build the sign-off
command's release run was made at each level, each into a folder of its own,
with the locked limits beside the clone so that its lock check could compare
them.

.. list-table:: Runs of the release commit
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4``, fresh clone, empty build folder
     - SIGNOFF PASS spc_slice: 28 passed; SIGNOFF PASS spc_top: 30 passed;
       every own check passed, PASS make signoff. The lock check was not
       applicable, since no lock reference stood beside the clone.
     - 2,205 s
   * - ``make handoff THREADS=4`` on that build
     - every view written, the flat timing and clock report passed
     - 59 s
   * - ``bash .ci/run``, fresh clone, empty ``HOME``
     - 9 passed, 0 failed
     - 696 s, beside the run above
   * - ``signoff run signoff/spc_slice.toml --release`` on that build, the
       locked limits beside the clone
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 241 s
   * - ``signoff run signoff/spc_top.toml --release`` on that build
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 798 s

The clean build's final DEF, GDS, netlist and parasitics of both levels equal
those of the working build byte for byte, and the sign-off figures of the
clean build and of its release runs equal those recorded in
runs/signoff.csv, figure for figure, but for the simulation times.

8 Not run
=========

The top's stages before its ECO and the slice's stages before its final
report were not run again; they read the SDC before their wires are
estimated or extracted. Temperatures
between the corners, other RC rules at the cold corners and SPICE
characterization of the SRAMs were not analysed.
