==========================================================
Power measures and attempts of release 1.3 (run power-2)
==========================================================

Run power-2 gathers the sign-off power analyses of the builds made while the
measures of specification section 11 were chosen. Each build is a full flow
of both levels from the RTL of the row, and each figure is the sign-off
command's power check alone (``signoff run ... --only power``) at
tt_025C_1v80 on the workload window of run power-1, with setup read from
the flow's final stage or from the command's slack check where one was run.
The top's own standard cells are its instances other than the slices and
the SRAMs. Release 1.2 is run power-1.

1 Builds
========

The builds and their figures are listed below. The flow is deterministic at
a fixed thread count, and the release candidate rebuilt from its committed
files gave the same final DEF at both levels.

.. list-table:: Builds of run power-2
   :header-rows: 1
   :widths: 8 34 12 14 32

   * - Build
     - Change against the build before
     - Slice (mW)
     - Top own cells (mW)
     - Setup of the top at ss_100C_1v60
   * - 1.2
     - Release 1.2 (run power-1)
     - 25.98
     - 24.17
     - +0.506 ns at sign-off
   * - b1
     - P1 and P2 in the lanes, P3 with one gate each way for all four
       slices, R31 in the RTL
     - 20.06
     - 24.61
     - +0.052 ns in the flow
   * - b2
     - b1 and P4, the top's tree of clock buffers
     - 20.06
     - 23.28
     - -0.034 ns in the flow
   * - b3
     - b2 and setup repair that gives slack beyond its margin back for
       area and power, at both levels
     - 20.34
     - 24.36
     - -0.987 ns in the flow
   * - b4
     - b2 and estimates before global routing from the met2 and met3 wire
       values
     - not run
     - not run
     - -0.432 ns after the global route's repair, with 2,384 hold buffers;
       the routed repair stopped on the slow ``sc_clk`` root net
   * - b5
     - b2 and repair without the router's own buffering against crosstalk
     - 19.91
     - 24.65
     - -0.517 ns in the flow
   * - b6
     - b2 and P6, and P3 with one gate each way for each slice (R42)
     - 16.39
     - 23.75
     - -0.124 ns at sign-off
   * - b7
     - b6 and placement that draws registers together for clock power
     - not run
     - not run
     - the clock tree stage stopped with the slice clock pins 0.229 ns
       apart
   * - b8
     - b6 without P4, the release candidate
     - 16.39
     - 23.72
     - +0.386 ns at sign-off

The slice measures P1, P2 and P6 take the slice from 25.98 mW to 16.39 mW,
37% less. P1 and P2 were built together (b1, 5.92 mW), and P6 took a further
3.67 mW (b6), more than the 1.0 mW that its registers alone carried, because
steady bounds also keep the stage 1 comparators of an idle lane still.

At the top, the build-to-build spread of the own cells' power at one RTL is
about 0.7 mW, larger than P3's 0.47 mW, so P3 is judged by its registers.
The 148 bus registers took 0.47 mW in run power-1 and take under 0.01 mW in
b8, since no register access falls in the workload window. P4 gave no saving
that stands out of that spread when built with P6 (b6 against b8, 23.75 mW
against 23.72 mW), and its tree left 0.53 ns of skew between two gated
branches of the merger FIFO, which failed setup at sign-off by 0.124 ns. It
is not adopted. The three repair attempts b3 to b5 each lost setup and none
lowered the power. b7 could not build a clock tree within the targets of
section 6.4.

2 Clock gates against their enables
===================================

A new gate stuck open changes no port (review finding R46), so the power run
is the check that each one closes. The open share of each lane gate in b6,
the toggle rate of its output over that of ``clk``, equals the share of
cycles in which the lane's ``seed_valid`` was high in run power-1, as the
enables say. The stage 2 and stage 3 gates of a lane follow its stage 1 gate
one and two cycles later, so their shares are the same.

.. list-table:: Open share of the lane stage gates in b6
   :header-rows: 1

   * - Lane
     - ``u_gate_stage1`` to ``u_gate_stage3``
     - ``seed_valid`` high in power-1
   * - 0
     - 51.2%
     - 51.2%
   * - 1
     - 44.5%
     - 44.5%
   * - 2
     - 35.9%
     - 35.9%
   * - 3
     - 35.4%
     - 35.4%
   * - 4
     - 29.7%
     - 29.7%
   * - 5
     - 24.8%
     - 24.8%

3 Where the top's power stays
=============================

In b8, repair buffers and the logic that repair rebuilt take 13.35 mW of the
top's 23.72 mW, registers 4.68 mW and the clock tree with its gates
4.04 mW. Most of the repair buffers' power is the switching of the long
wires that they drive: the write data of the hit buffers (1.4 mW), the read
data of the six SRAMs (3.2 mW), the stub output port (0.7 mW), the timing
hit and cluster input ports (1.2 mW) and the merger's selection across the
slice row. These wires and their activity follow from the floorplan and the
data, and a buffer that goes leaves its wire to the cell before it. The
registers of ``u_tag`` and of the merger FIFO carry new data in 97% to 100%
of the cycles of the saturated workload. The top's own cells therefore stay
at 23.72 mW against the target of 20.55 mW, 1.9% below release 1.2, and the
item stands in ``signoff/pending``. The release build adds clock delay cells
at four SRAM clock pins in the top's ECO stage and gives 23.74 mW (run
release-1.3).

4 Not checked
=============

The figures of b1 to b7 come from the power check alone. Their other sign-off
checks were not run, except the slack, clock and electrical checks of b6 and
b8. Glitch power is not counted by the analysis (its activity comes from a
simulation without cell delays), and P2's comparators ahead of the gated
register may add glitches that the figures leave out.
