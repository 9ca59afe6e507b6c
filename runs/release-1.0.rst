=========================================================
Run release-1.0: release runs and make signoff at cdf12ca
=========================================================

Release 1.0 is commit ``cdf12ca``. The sign-off command's release run, which
runs every check and allows nothing open on its pending list, was made at
each level, and ``make signoff`` was run from a clean checkout of the same
commit. The two release runs ran in the working build of commit ``381a155``,
whose files differ from ``cdf12ca`` only in the planted fault of the placed
check's test (``tests/placed_check/plant_faults.tcl``), which sign-off does
not read. The result lines and times are listed below.

.. list-table:: Release runs
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/spc_slice.toml --release``
     - SIGNOFF PASS spc_slice: 29 passed; not applicable: frozen, macros,
       rebuilt, levels, faults
     - 297 s
   * - ``signoff run signoff/spc_top.toml --release``
     - SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt,
       faults
     - 823 s
   * - ``make signoff THREADS=4`` in a fresh clone with an empty build folder
     - SIGNOFF PASS at both levels, every own check passed, PASS make
       signoff
     - 1,166 s

The excerpts of the two release runs, a line for each check group with the
figures, are ``runs/reports/release-1.0-spc_slice.txt`` and
``runs/reports/release-1.0-spc_top.txt``. The main figures are listed below.

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - ``spc_slice``
     - ``spc_top``
   * - Setup slack, ss_100C_1v60
     - +1.077 ns
     - +0.115 ns
   * - Hold slack, ff_n40C_1v95
     - +0.089 ns
     - +0.119 ns
   * - Die area
     - 366,933 um2
     - 5,467,536 um2
   * - Static IR drop, worst rail
     - 0.011%
     - 1.216% (VGND)
   * - Power
     - 26.1 mW
     - 200.3 mW
   * - Synthesized cells
     - 15,570
     - 8,054
   * - Latency, stub rate
     - 16 cycles, 98%
     - 16 cycles, 98%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 26 of 30 (one equivalent), 19 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 98.9%

The three worst paths of each level in sign-off's release run are listed
below, with the largest stage delay on the data path. The slice's worst
setup paths end at ``left_out``, whose budget the rebudget raised to the rest
of the cycle after the neighbour's input budget (run rebudget-1). The top's
lie on the read paths from ``u_hit_buf3`` to the tagger (run top-eco-3), and
its hold paths at the register port's write data behind its clock gate.

.. list-table:: Worst paths in the release runs (``func``)
   :header-rows: 1

   * - Level and check
     - Start
     - End
     - Slack
     - Largest stage
   * - Slice setup, ss
     - ``u_edge_select.left_out[27]``
     - ``left_out[27]``
     - +1.077
     - ``buf_2``, 0.832
   * - Slice setup, ss
     - ``u_input.crossing_start``
     - ``u_input.lane_low[42]``
     - +1.116
     - ``fa_2``, 0.799
   * - Slice setup, ss
     - ``u_edge_select.left_out[34]``
     - ``left_out[34]``
     - +1.145
     - ``sdfxtp_1``, 0.812
   * - Slice hold, ff
     - ``cfg_addr[2]``
     - ``u_window_regs.address[2]``
     - +0.089
     - ``clkdlybuf4s25_1``, 0.211
   * - Slice hold, ff
     - ``right_in[32]``
     - ``u_input.candidate_word[170]``
     - +0.095
     - clock buffer, 0.113
   * - Slice hold, ff
     - ``right_in[26]``
     - ``u_input.candidate_word[164]``
     - +0.096
     - clock buffer, 0.113
   * - Top setup, ss
     - ``u_hit_buf3`` read data
     - ``u_tag.s2_adjacent[56]``
     - +0.115
     - ``a221o_1``, 0.525
   * - Top setup, ss
     - ``u_hit_buf3`` read data
     - ``u_tag.s2_adjacent[57]``
     - +0.149
     - ``a221o_1``, 0.515
   * - Top setup, ss
     - ``u_hit_buf3`` read data
     - ``u_tag.s2_adjacent[58]``
     - +0.195
     - ``a221o_1``, 0.523
   * - Top hold, ff
     - ``cfg_wdata[4]``
     - ``u_cfg.held_wdata[4]``
     - +0.119
     - clock gate, 0.124
   * - Top hold, ff
     - ``cfg_wdata[11]``
     - ``u_cfg.held_wdata[11]``
     - +0.120
     - clock gate, 0.124
   * - Top hold, ff
     - ``cfg_wdata[2]``
     - ``u_cfg.held_wdata[2]``
     - +0.120
     - clock gate, 0.124

The project's own checks in ``make signoff`` gave the results below, on
layouts equal to those of the release runs (the same final DEF of each
level).

.. list-table:: Own checks in make signoff
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - PASS, 4 chains in 1,996 cycles, 8 chains in 5,884 cycles
   * - Four-state after reset
     - PASS, 42 controls known in 667 cycles
   * - Testbench on the final netlists of both levels
     - PASS, twelve runs, ``latency_cycles`` 16
   * - Flat timing, ss_100C_1v60 and ff_n40C_1v95, ``func`` and ``shift``
     - met at all four, setup +0.116 ns (ss, ``func``), hold +0.114 ns (ff)
   * - Clock report
     - slice clock pins 98 ps apart at ss and 26 ps at ff (limit 150 ps),
       slice registers +0.05 to +0.15 ns from the top's at ss, +0.00 to
       +0.03 ns at ff
   * - Floorplan, slice placed, top placed, slice routed
     - PASS, routed slice at 53.9% (band 53.5% to 54.5%), channels 39.10 um
   * - Planted faults of the own checks
     - each check failed on its fault

The release is not signed off in the respects that the README lists as
open. The global route overflow beside the hit buffers (review finding R8)
stands in ``signoff/pending`` with its figure and cause. Its key is the
project's own, so the sign-off command's release run does not judge it.
