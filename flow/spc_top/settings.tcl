# ================================================================
# settings.tcl  Top level flow settings by stage
# ================================================================

set top spc_top

# ================================================================
# Views
# ================================================================
set slice_views $::env(BUILD_ROOT)/spc_slice/abstract

# From the clock tree on, timing reads the routed slice's views. The
# placed abstract has an ideal clock inside, so its clock pin carries
# every register (2.5 pF) and no insertion delay.
set routed_slice_stages {cts global_route route eco fill final}
set slice_timing_views [expr {$stage in $routed_slice_stages ? "$::env(BUILD_ROOT)/spc_slice" : $slice_views}]
set srams {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

set macro_lefs [list $slice_views/spc_slice.lef]
foreach sram $srams {
    lappend macro_lefs $::env(BUILD_ROOT)/kit/$sram.lef
}

# The SRAMs have a typical view only, which serves every corner
foreach {corner role rc} $corners {
    foreach sram $srams {
        dict lappend macro_libs $corner $::env(BUILD_ROOT)/kit/$sram.lib
    }
}

# The slices are timed by their views held to the port budgets, the
# max copy for setup and the min copy for hold. Timed by its own
# view, a slice port showed the top all the slack that the slice did
# not use, and the top took it: up to 5.1 ns of a 2.7 ns budget.
set budget_kind [expr {$stage in $routed_slice_stages ? "routed" : "abstract"}]
foreach {corner role rc} $corners {
    dict set repair_libs $corner [list \
        max $::env(BUILD_ROOT)/spc_slice/budget/${budget_kind}_${corner}_max.lib \
        min $::env(BUILD_ROOT)/spc_slice/budget/${budget_kind}_${corner}_min.lib]
}

# ================================================================
# Floorplan
# ================================================================
set row_height       2.72
set site_width       0.46

# Macro corners and the core's edges fall on the met4 tracks across
# and on the rows upwards (four met3 tracks), so that the pins inside
# the macros stay on tracks
set x_grid           0.92
set y_grid           $row_height

# SRAM row along the bottom, left to right, with the hit buffers
# turned so that their data pins face the gaps
set sram_row         {u_hit_buf0 u_hit_buf1 u_bend_lut u_time_ofs u_hit_buf2 u_hit_buf3}
set turned_srams     {u_hit_buf*}
set bottom_strip     25.0

# Gaps sized from the macro pins that face them (specification, section
# 7.2): the die edge strip, the five gaps left to right, the die edge strip
set sram_gaps        {20.0 60.0 60.0 60.0 60.0 60.0 20.0}

# Slice row, centred over the SRAM row
set slice_row        {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_channel    40.0

# The band between the SRAM row and the slice row is sized from the
# wires counted along it, at this many usable horizontal tracks per um
set band_tracks      3.0

# Rows above the slices for the cluster port buffers
set port_band        30.0

# Rows stay this far from every macro
set macro_halo       5.0

# ================================================================
# Pins and macros
# ================================================================
set pin_layer_horizontal met3
set pin_layer_vertical   met4

# Port 0 of each SRAM takes the writes (the hit write data, the
# register port's table writes) and holds most of the pins, all at one
# corner of the macro, so it faces the band. Port 1 is reached through
# the strip below the row. On the hit buffers the port 1 data edge,
# with the fewest pins, faces outwards.
#   instance     band pin  data pin  data side
set sram_faces {
    u_hit_buf0   addr0     dout1     left
    u_hit_buf1   addr0     dout1     left
    u_bend_lut   addr0     -         -
    u_time_ofs   addr0     -         -
    u_hit_buf2   addr0     dout1     right
    u_hit_buf3   addr0     dout1     right
}

# Orientations that the rule above gives, which the macro placement
# and the floorplan check hold the layout to
set macro_orientations {
    u_hit_buf0*  MYR90
    u_hit_buf1*  MYR90
    u_bend_lut*  R180
    u_time_ofs*  MX
    u_hit_buf2*  R270
    u_hit_buf3*  R270
    u_slice*     R0
}

# Edge of each port group, first match first
set pin_edges {
    clu*         top
    bx_*         top
    thit_*       right
    stub_*       right
    cfg_*        right
    *            bottom
}

# ================================================================
# Power grid
# ================================================================
set power_net        VPWR
set ground_net       VGND
set rail_width       0.48

#                    width  pitch  offset
set strap_met4       {1.60  27.14  13.57}

# The grid script sets the met5 offset, clear of the hit buffer rings
#                    width  pitch  spacing
set strap_met5       {1.60  27.20  1.60}

# The IR analysis feeds each rail at the ends of the met5 straps on
# the left and right die edges, so the met5 straps run to the die edge.

# ================================================================
# Taps
# ================================================================
set tap_distance     14
set row_min_width    14.0

# ================================================================
# Routing layers
# ================================================================
# Top signals cross the slices and the SRAMs on met5 alone
set signal_layers    met1-met5
set clock_layers     met3-met5
set covered_layers   {met1 met2 met3 met4}
set top_signal_layer met5
set top_supply_layer met5

# ================================================================
# Placement
# ================================================================
set place_density    0.55
set timing_corner    ss_n40C_1v60

# Placed slack that the stage accepts at the slow corner
set worst_slack_floor -0.62
set place_setup_margin 0.0

# The tie cell breaks npc.2 beside some cells unless it keeps one site
# free on each side
set padded_masters   sky130_fd_sc_hd__conb_1

# Registers of the tagger that feed the nearest-hit selection, whose
# paths the stage reports on their own
set nearest_hit_registers {u_tag.s2_*}

# Regions of the band and beside the slice row, each holding the cells
# whose names match. The hit input registers are found from the thit
# ports.
#   region          patterns
# Strip under the slice row for the register read data capture, and
# how far each slice's box reaches beyond its outer cfg_rdata pins (um)
set read_strip_height 20.0
set read_strip_margin 20.0

# Strip above the SRAM gap that each hit buffer's din0 pins face, for
# its write data registers (um)
set write_strip_width  80.0
set write_strip_height 20.0

set band_groups {
    centre          {u_merge* u_tag* u_reset_sync*}
    hit_write       {u_hit_write*}
    register_port   {u_cfg* u_sc_reset_sync*}
}

# Placed utilization of the free core that the floorplan check accepts.
# The SRAM row and the slice row set the die, so the top's own cells
# and taps fill only a small share of what is left.
set utilization_band {0.06 0.12}

# ================================================================
# Scan stitching
# ================================================================
# The RTL puts two slice chains on each chain. The top's own flops are
# shared out so that every chain holds the same number, and chain 7
# ends with the sc_clk flops behind a lockup latch.
#   clock     chains
set scan_groups {
    clk       {0 1 2 3 4 5 6 7}
    sc_clk    {7}
}
set lockup_master      sky130_fd_sc_hd__dlxtn_1
set slice_master       spc_slice
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_port   scan_en

# First stage of a two-flop synchronizer, which no chain may end on
set sync_first_stage   {\.stage(\[[0-9]+\])?\$}

# ================================================================
# Clock tree and repair
# ================================================================
# Setup is repaired at both ends of the slow corners' temperature range
# and hold at the fast corner, all loaded in one session. The clock tree
# is built at the first corner. Built at ss_n40C_1v60, it came out two
# levels deeper, 6.0 ns in place of 5.2 ns at that corner, and the
# routed top lost 0.67 ns of setup there.
set repair_corners     {ss_100C_1v60 ss_n40C_1v60 ff_n40C_1v95}

set cts_max_skew       0.15
set cts_max_sink_slew  0.20
set cts_max_wire       150

# Delay cells on the reset pin's path through the test mux. On the
# release 1.2 base, with one cell (1.16 ns at ss_100C_1v60), the
# bypass reached the slices 0.84 ns after the earliest that their shift
# budget allows at ff_n40C_1v95 and up to 0.72 ns past the latest at
# ss_100C_1v60, so none is used.
set shift_reset_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set shift_reset_delays     0
set cts_cluster_size   24

# The slice budgets allow this much skew between slice clock pins
set slice_clock_skew   0.15

# Slice registers are kept within this much of the top register mean
# at the slow corner, by clock buffers ahead of an early slice's pin
set level_offset_target  0.10

# The routed slices came out this much later against the top's register
# mean at ss_n40C_1v60 than the clock tree stage's estimate (+0.27 to
# +0.34 ns at sign-off against 0.00 to +0.03 ns), so the offsets above
# count it in
set level_route_shift    0.28
set level_balance_rounds 6
set level_buffers        {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Extra hold slack at the fast corner for the estimated wires, which
# read shorter than the extracted ones
set hold_margin        0.12

# Setup slack kept in hand at the slow corner before routing. Routing
# and the ECO's electrical repair took 0.15 to 0.25 ns off the worst
# paths of the merger and the slice read data.
set setup_margin       0.30

# ================================================================
# Routing
# ================================================================
# Capacity taken off each layer before global routing. With 0.20 on
# met3 and 0.10 on met5, the port band over u_slice3 had fewer
# horizontal tracks than nets (176 nets on 154 tracks), and global
# routing stopped. Detailed routing closes the lower figures with no
# violation left.
set layer_adjustments {
    met1 0.35
    met2 0.30
    met3 0.10
    met4 0.10
    met5 0.00
}
set antenna_diode      sky130_fd_sc_hd__diode_2

# Pins whose li1 port has a contact in the cell layout that the LEF
# leaves out
set hidden_contacts {
    sky130_fd_sc_hd__sdfstp_* SET_B
}

set antenna_margin     30
set route_threads      4

# ================================================================
# ECO
# ================================================================
# Margins of the routed repair, whose new wires are estimated until
# they are routed and extracted
set eco_rounds         3
set eco_slew_margin    20
set eco_cap_margin     20
set eco_hold_margin    0.05

# Slew that the repeater rounds aim at on the extracted wires at ss,
# 10% under the SDC's 0.5 ns, because sign-off's extraction reads up to
# 6% slower on these nets
set eco_slew_target    0.45

# Tree nets aim lower. A tree net along the port band read 0.406 ns
# in the flow and 0.504 ns in sign-off.
set eco_clock_slew_target 0.38
set eco_repeater_rounds 5
set eco_repeater       sky130_fd_sc_hd__buf_8
set eco_clock_repeater sky130_fd_sc_hd__clkbuf_16

# Cells sized up, one a round, on the worst paths after the repeaters,
# until setup reaches the target, kept because sign-off's extraction
# can read the long read paths slower than the flow's
set eco_sizing_rounds  150
set eco_sizing_target  0.10

# Worst paths, one an endpoint, whose stages the sizing rounds take in
# turn, worst first
set eco_sizing_paths   50
# Hold margin at the slice clock pins for the last repair, the most
# that the flat timing of the routed slice put its registers behind the
# budget views at ss_100C_1v60
set slice_hold_margin  0.10
# Delay cells that a setup-critical hold fix may be traded among,
# slowest first, and the hold slack that each trade must leave at the
# fast corner, above the repair's own margin for the difference
# between the flow's extraction and sign-off's
set eco_delay_cells {
    sky130_fd_sc_hd__dlygate4sd3_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__buf_1
}
set eco_delay_hold_margin 0.10

# Slice clock pins are brought within the slice budget less this margin,
# since sign-off's extraction reads the trunk a little differently
set eco_skew_margin    0.04
set eco_balance_rounds 8
set eco_skew_buffers   {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# SRAM clock pins are brought within this much of the register mean,
# against the specification's 0.3 ns, by the size of their inverter
# and of a leaf buffer that drives it alone. The clock delay cells let
# an early pin of a hit buffer's port 0 come later than the slowest
# buffer would.
set eco_sram_clock_target 0.20
set eco_clock_inverters   {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
set eco_clock_leaf_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1}
# Sizes for the buffers of an SRAM clock branch, and for the buffer
# ahead of an early port register leaf
set eco_clock_branch_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set eco_port_delay_buffers   {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}

# Ports that the SDC holds at 0 by case analysis, whose nets sign-off
# still checks for slew
set case_ports         {test_mode}

# ================================================================
# Fill
# ================================================================
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
