=======================================================
Run synth-lanes: first synthesis and the choice of LANES
=======================================================

The slice was synthesized at the slow corner (ss_100C_1v60) with registers
kept and the RTL's clock gates preserved, once for each legal value of
``LANES``, with ``make lanes-slice``. The top was synthesized once with the
slice as a black box and the SRAMs' typical views (``make synth-top``).

.. list-table:: Cell counts of the first synthesis
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Planned
   * - ``spc_slice``
     - 5
     - 14,276
     - 2,501
     - 16,000
   * - ``spc_slice``
     - 6
     - 15,872
     - 2,737
     - 16,000
   * - ``spc_slice``
     - 7
     - 17,695
     - 2,989
     - 16,000
   * - ``spc_top`` (own cells)
     - 6
     - 7,603
     - 1,651
     - 11,000

``LANES`` = 6 lies 128 cells from the planned 16,000, the nearest of the
three, so it stays the default. The top's own logic is 31% below the
planned 11,000, because the merger and tagger need far fewer registers than
the estimate assumed and the tables sit in SRAM. The corrected planned size
of the top's own logic is therefore about 7,600 cells before scan, clock tree
and repair. The design is neither padded nor cut to reach the estimate.

Each count excludes taps and fill. Synthesis added four buffers at each
value. By synthesis's own estimate of the layout, the clock was met with
0.03, 0.03 and 0.00 ns to spare at ``LANES`` = 5, 6 and 7.
