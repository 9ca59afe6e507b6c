=======================================================
Run slice-place-1: first placement of the slice
=======================================================

The slice was taken through floorplan, scan flop swap, pins, power grid, taps
and timing-driven global placement with ``make place-slice`` at 4 threads.

The core is 428.26 um by 867.68 um (931 sites by 319 rows, ratio 2.000),
sized so that the synthesized 150,827 um2, plus 17,175 um2 for the scan swap,
14% for repair and 2% for the clock tree, comes to 54% of the core. Placed,
the cells take 188,856 um2, 51% of the core. The 200 candidate registers sit
in a central band and the six lanes stand as columns above and below it.

.. list-table:: Placed timing at ss_100C_1v60, ideal clock
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -0.094 ns (the placement log reads -0.025 ns)
   * - Total negative slack
     - -0.094 ns
   * - Worst hold slack, before hold repair
     - -0.241 ns
   * - Floor of this stage (5% of the period)
     - -0.62 ns

The worst path runs from ``u_input.crossing_start`` to
``u_input.lane_high[9]``, the upper window bound of a lane's seed, through the
group select, the window multiplexer and four full adders in a row::

    u_input.crossing_start$_DFF_PN0_/Q (sdfrtp_1)   0.614
    u_input._2378_/COUT (fa_2)                      6.168
    u_input._2397_/COUT (fa_2)                      8.668
    u_input.lane_high[9]$_DFF_P_/D (sdfxtp_2)      11.813
    slack                                          -0.025

The next worst path has +0.28 ns. The miss lies within the stage's floor and
is left to repair after the clock tree. The check of the placed database
(constraints, unconstrained endpoints, placement, macros, supplies), the
floorplan check and the equivalence proof of the placed netlist against the
RTL passed on this run.
