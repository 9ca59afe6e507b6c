===========================================================
Run release-2.1: stub flow repairs, sign-off of both levels
===========================================================

Release 2.1 holds the changes of run stub-flow-1 on the floorplan and flow
of release 2.0. The layout of the build folder was made with
``make all THREADS=4`` from the code of commit ``67fa019``, whose later
commits change documents and records alone. On it, the sign-off command
ran each level with ``--record`` (runs/signoff.csv), ``make own-checks``
ran the project's checks on sign-off's parasitics, and ``make -k handoff``
wrote the hand-off views. Both levels are timed at ss_100C_1v60,
ss_n40C_1v60, ss_n40C_1v76, tt_025C_1v80 and ff_n40C_1v95.

1 Runs
======

The runs and their result lines are listed below.

.. list-table:: Runs on the release 2.1 layout
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/spc_slice.toml --record``
     - SIGNOFF PASS spc_slice: 28 passed; not applicable: frozen, macros,
       rebuilt, levels, faults, record
   * - ``signoff run signoff/spc_top.toml --record``
     - SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record
   * - ``make own-checks THREADS=4``
     - every check passed, its planted faults failing it
   * - ``make -k handoff THREADS=4``
     - every view written; the hand-off flat timing failed at ss_n40C_1v60
       in ``func`` (-0.001 ns) and its clock report at ss_100C_1v60
       (``u_hit_buf1`` ``clk0`` +0.320 ns against 0.3 ns), both on the
       flow's extraction

The slice's run was made before its shift budget of ``scan_en`` went from
33.0 ns to 33.4 ns, which the hand-off's extraction called for. The
``make signoff`` of the release commit from a clean clone runs both levels
again.

2 Worst paths
=============

The worst setup paths of each level at ss_n40C_1v60 in ``func`` and of the
flat check are listed below. ``runs/reports/worst-paths.txt`` holds these
and the other corners (``make path-excerpts``).

.. list-table:: Worst paths at ss_n40C_1v60
   :header-rows: 1

   * - Report
     - Slack
     - Startpoint and endpoint
   * - Slice setup
     - +0.351 ns
     - ``u_input.beat_word[66]$_DFF_P_`` to ``u_input.lane_low[64]$_DFF_P_``
   * - Top setup
     - +0.142 ns
     - ``u_hit_write.distance[0]$_DFF_P_`` to ``u_hit_write.covered$_DFFE_PN0P_``
   * - Top setup
     - +0.201 ns
     - ``u_merge.head_age[13]$_DFF_P_`` to ``u_tag.s0_position[8]$_DFF_P_``
   * - Top setup
     - +0.208 ns
     - ``bx_valid`` to ``u_merge.next_age[7]$_DFF_P_``
   * - Flat setup
     - +0.123 ns
     - ``bx_valid`` to ``u_merge.next_age[7]$_DFF_P_`` and to
       ``u_merge.head_old[2]$_DFF_P_``
   * - Flat setup
     - +0.142 ns
     - ``u_hit_write.distance[0]$_DFF_P_`` to ``u_hit_write.covered$_DFFE_PN0P_``

The worst setup slack at each slow corner is listed below, in ns.

.. list-table:: Worst setup slack by corner (ns)
   :header-rows: 1

   * - Corner
     - Slice
     - Top
     - Flat
   * - ss_100C_1v60
     - +0.872
     - +0.761
     - +0.792
   * - ss_n40C_1v60
     - +0.351
     - +0.142
     - +0.123
   * - ss_n40C_1v76
     - +1.150
     - +1.681
     - +1.681

Hold is +0.090 ns at the slice and +0.056 ns at the top and flat, at
ff_n40C_1v95. In ``shift`` the top's worst setup is +8.444 ns at
ss_n40C_1v60 with ``scan_en`` timed from its port.

3 Power and clocks
==================

At tt_025C_1v80 on the saturated workload a slice takes 17.61 mW and the top
169.32 mW, of which 26.94 mW is its own standard cells: the clock tree
5.48 mW (384 buffers and inverters, 50 gates), flip-flops 4.76 mW, logic
2.91 mW and repair buffers 13.79 mW (``make power-breakdown``). The merger
takes 7.38 mW of it. The clock report meets every target of specification
6.4 at the four corners it times: slice pins at most 130 ps apart, slice
register means -0.250 ns to -0.032 ns from the top's, port registers and SRAM
pins within 0.3 ns.

4 Clean clone
=============

Release 2.1 is commit ``7c6c283``. ``make signoff THREADS=4`` was run in a
fresh clone of that commit with an empty build folder and no other folder
beside the clone (run make-signoff-11), and CI in another fresh clone with
an empty ``HOME``. On the clean build the sign-off command's release run
was made at each level, with the locked limits beside the clone so that its
lock check could compare them.

.. list-table:: Runs of the release commit
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff THREADS=4``, fresh clone, empty build folder
     - SIGNOFF PASS spc_slice: 28 passed; SIGNOFF PASS spc_top: 30 passed;
       every own check passed, PASS make signoff. The lock check was not
       applicable, since no lock reference stood beside the clone.
     - 2,565 s
   * - ``bash .ci/run``, fresh clone, empty ``HOME``
     - 9 passed, 0 failed
     - 751 s, beside the run above
   * - ``signoff run signoff/spc_slice.toml --release`` on that build, the
       locked limits beside the clone
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 328 s
   * - ``signoff run signoff/spc_top.toml --release`` on that build
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 990 s

The sign-off figures of the clean build equal those recorded in
runs/signoff.csv from the working build, figure for figure.

5 Not run
=========

Temperatures between the corners, other RC rules at the cold corners and
SPICE characterization of the SRAMs were not analysed.
