=======================================================
Run cold-closure-1: closing 80.16 MHz at ss_n40C_1v60
=======================================================

Release 1.4 missed setup at ss_n40C_1v60 by 1.800 ns at the top and 0.861 ns
in the slice (run cold-corner-1). The builds below took the changes of
section 12 of the specification in turn, each judged at placement and before
routing with the cold corner timed, and the last ones by sign-off's timing.
Every build ran from synthesis at four threads in a folder of its own. The
flow's figures come from its own extraction and the slice budget views, which
read the exchange paths more slowly than sign-off; the sign-off figures are
``signoff run --only timing`` on the build, with the slice views of each
corner.

1 Builds
========

The builds and their setup slack are listed below, in ns at ss_n40C_1v60 and
ss_100C_1v60. "Placed" is the placement stage's own figure with ideal clocks,
"routed" the routed stage's and "final" the layout after the ECO.

.. list-table:: Builds
   :header-rows: 1

   * - Build
     - Change over the one before
     - Placed (cold)
     - Routed (cold, warm)
     - Final (cold, warm)
     - Sign-off (cold, warm)
   * - 1
     - F1: placement at ss_n40C_1v60, repair at both slow corners
     - Top -0.637
     - Slice +0.464 at 56% utilization
     - Top stopped at the clock tree, slice pins 0.165 ns apart
     - -
   * - 2
     - F2: slice outline from the new growth, clock tree spread left to
       the ECO
     - -
     - Top -0.859, -0.122
     - Top -1.776, -0.821; slice +0.333 cold
     - Slice +0.584, +1.020
   * - 4
     - Tree built at ss_100C_1v60 (F4, first part)
     - -
     - -0.190, +0.119
     - -1.769: ECO repeaters on the exchange nets behind ``buf_1``
     - -
   * - 5
     - F3: ``buf_4`` output port buffers, which repair took back to ``buf_1``
     - -
     - -0.880, -0.166
     - -1.923, -0.874
     - -0.709, +0.020; slew 2.30 ns and 91 fF at exchange pins
   * - 6
     - F3: port buffers kept
     - -
     - -1.148, -0.283
     - Stopped: slice pins 0.212 ns apart after the ECO (-0.949 cold)
     - -
   * - 7
     - R1 to R5 (RTL)
     - +0.500
     - -0.035, +0.285
     - Stopped: slice pins 0.228 ns apart
     - -
   * - 8
     - F6: clock buffer on clock roots at their largest size, level
       buffers below the slice pins
     - +0.500
     - -0.035, +0.285
     - Stopped: slice pins 0.205 ns apart
     - -
   * - 9
     - F6: slice balance without overshoot (spread check off for this
       build alone)
     - +0.500
     - -0.035, +0.285
     - -0.028, +0.232
     - -0.074, +0.636 (half cycle into ``u_hit_buf3`` ``addr1``)
   * - 10
     - RTL as reviewed: crossing copy and hit distance behind clock gates,
       the dead head age arm removed
     - +0.298
     - +0.030, +0.433
     - -0.197, +0.279
     - -0.187, +0.321 (half cycle into ``u_hit_buf0`` ``din0``)
   * - 11
     - F6: sizing rounds over the 50 worst paths
     - +0.298
     - +0.030, +0.433
     - Stopped: slice pins 0.153 ns apart (-0.051 cold)
     - -
   * - 12
     - F5: write data strips; F4: a buffer for each slice pin at the clock
       tree; no size that adds a limit miss
     - +0.020
     - -0.065, +0.161
     - +0.067, +0.355
     - +0.289, +0.950; slew 0.510 ns at one SRAM clock leaf cold
   * - 13
     - F6: clock buffer ahead of an early table clock pin, SRAM clock sizes
       held to the tree's slew target
     - +0.020
     - -0.065, +0.161
     - +0.067, +0.356, no pin over a limit
     - +0.289, +0.950, and +1.898 at ss_n40C_1v76; hold +0.064 at
       ff_n40C_1v95; every timing and electrical item passed

   * - 14
     - A tap at every row end farther than 14 um from a tap (925 taps)
     - -0.267
     - -0.588, +0.116
     - -2.346, -1.078
     - -
   * - 16
     - Taps as before, and the ECO moves the cells beyond the tap
       distance; slices balanced at ss_n40C_1v60 counting the 0.28 ns that
       routing adds there, each slice pin on a copy of its leaf
     - +0.020
     - -0.199, +0.142
     - +0.021, +0.476
     - +0.186, +0.951, and +1.642 at ss_n40C_1v76; hold +0.064
   * - 17 to 19
     - ECO: a late table pin gets a driver of its own, late port register
       leaves and up to five buffers above them stronger sizes, keeping the
       slice clock pins
     - +0.020
     - -0.199, +0.142
     - +0.021, +0.476
     - +0.226, +0.951, and +1.628 at ss_n40C_1v76; hold +0.064; SIGNOFF
       PASS of the whole top (29 passed)

Build 3 was stopped before it ran, since build 2 took its change, and build
15 only tried the ECO's tap step on build 13. On build 13
the flat check passed at all four corners in both modes, with the flow's
parasitics, and so did the clock report. Its sign-off timing output is
excerpted below::

    PASS  parasitics   5 of 5 items passed, 60 s
    PASS  electrical   31 of 31 items passed, 60 s
    PASS  slack        80 of 80 items passed, 60 s
    PASS  corners      14 of 14 items passed, 61 s
    PASS  clocks       24 of 24 items passed, 150 s

2 Findings
==========

The flow alone (builds 1 to 6) closed the slice: setup at ss_n40C_1v60 is
+0.58 ns at sign-off with no RTL change, for 4.4% more cell area, which F2
takes into the outline. At the top it moved the worst miss from -1.80 ns to
-0.71 ns at sign-off, and the ECO, whose slew targets were set at
ss_100C_1v60, lost up to 1.6 ns again on repeaters at the exchange pins
until F3 kept the port buffers strong.

The RTL changes (build 7 on) moved the top's placed figure at ss_n40C_1v60
from -0.64 ns to +0.50 ns. What was left lay in the flow: the slice clock
pins, which the ECO's clock repairs moved up to 0.25 ns apart and whose
balancing overshot with every buffer cold, and the two half-cycle paths into
the outer hit buffers, whose registers sat up to 1.7 mm away. A buffer of
its own ahead of each slice pin (build 12) and the write data strips (F5)
took both.

Sign-off's placement check then found two repair buffers at a row end above
the tables 16.56 um from a tap, over 15 um. Taps at the far row ends (build
14) changed the whole placement and cost 2.3 ns of setup, so the ECO moves
such cells instead. With sign-off's parasitics the slices of build 13 came
out 0.27 ns to 0.34 ns later than the top's registers at ss_n40C_1v60,
against 0.3 ns, where the clock tree stage had estimated 0.00 ns to
0.03 ns; build 16 balances them counting that difference and lands them
within 0.12 ns at every corner. Its clock report still found the offset
table's port 1 pin 0.33 ns late at ss_100C_1v60 and 14 stub output
registers up to 0.41 ns late at ss_n40C_1v60, behind a ``buf_2`` two levels
above their leaves, which builds 17 to 19 take. On build 19 the clock report
met every target at all four corners with sign-off's parasitics (port
registers within -0.223 ns and +0.198 ns of the mean at ss_n40C_1v60), and
the whole sign-off of the top passed::

    PASS  slack        80 of 80 items passed, 115 s
    PASS  placement    4 of 4 items passed, 141 s
    PASS  drc          3 of 3 items passed, 832 s
    SIGNOFF PASS spc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Build 19 is the layout of release 2.0, which rebuilds it from a clean clone
(run release-2.0).

The clock report of build 12 found the bend table's port 1 clock pin
0.328 ns before the register mean at ss_100C_1v60, over the 0.3 ns of
section 6.4. The tables' pins have no inverter of their own, and the ECO sized
only inverters ahead of early pins, so build 13 gives such a pin a clock
buffer.

3 Not run
=========

No build before build 19 ran the sign-off command's layout, power or deck
checks, and release-2.0 records them for the clean build. Its bench, coverage and mutant checks
passed on the RTL of build 10 and later (top: bench 16 of 16, coverage 3 of
3, mutants 2 of 2). Sign-off's timing was run on builds 2 and 12 (slice) and
5, 9, 10, 12, 13, 16, 18 and 19 (top), and the whole sign-off on build 19.
