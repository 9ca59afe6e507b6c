# ================================================================
# settings.tcl  Slice flow settings by stage
# ================================================================

set top spc_slice

# ================================================================
# Floorplan
# ================================================================
set utilization        0.54
set height_per_width   2.0

# Growth over the synthesized area up to the routed slice, measured
# on the routed slice repaired at ss_n40C_1v60 as well: placement
# repair 14.6% and scan stitching 1.2%, the clock tree with its repair
# 5.5% and routing 0.3%. The scan swap and the taps are counted exactly
# in the floorplan stage.
set repair_growth      0.158
set clock_tree_growth  0.058

# Die margin around the core, in sites and rows
set margin_sites       12
set margin_rows        2

# Utilization that the floorplan check accepts: the target of 54% on
# the routed slice, and about 2.3 points less at placement, before the
# tree and its repair
set utilization_band        {0.505 0.535}
set routed_utilization_band {0.535 0.545}

# ================================================================
# Pins
# ================================================================
set pin_layer_edge_x   met2
set pin_layer_edge_y   met3

# Exchange pins at matching heights, in met3 tracks between pins
set exchange_pitch     3

# Edge of each port group, first match first
set pin_edges {
    clu_*     top
    left_*    left
    right_*   right
    *         bottom
}
set facing_pins {left_in* right_out* left_out* right_in*}

# ================================================================
# Power grid
# ================================================================
set rail_width         0.48
set strap_layer        met4
set strap_width        1.60
set strap_pitch        40.48
set strap_offset       10.12

# ================================================================
# Taps
# ================================================================
set tap_distance       14

# ================================================================
# Routing layers
# ================================================================
set signal_layers      met1-met4
set clock_layers       met3-met4
set top_signal_layer   met4
set top_supply_layer   met4

# ================================================================
# Placement
# ================================================================
set place_density      0.62
set timing_corner      ss_n40C_1v60

# Lane columns and the candidate band, found by instance name. The
# first group of each lane pattern's match is the lane index.
set lane_pattern       {^g_lane\[([0-9]+)\]\.}
set candidate_pattern  {^u_input\.candidate_(word|present)}

# Guide regions: cell density inside them, the share of each lane's
# pitch that its column takes, and free rows (um) on each side of the
# candidate band
set guide_density      0.62
set column_share       0.85
set band_gap           8.16

# Worst placed slack that the check accepts at the slow corner, 5% of
# the period
set worst_slack_floor  -0.62

# ================================================================
# Scan stitching
# ================================================================
set scan_clock         clk
set scan_chains        4
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_port   scan_en

# Output ports drive the top's wires and the neighbour's pins. Behind
# buf_1 the exchange outputs reached 2.0 ns of slew at ss_n40C_1v60,
# and the top's repeaters, placed away from the pins, cost 1.6 ns.
set output_buffer      sky130_fd_sc_hd__buf_4

# First stage of a two-flop synchronizer, which no chain may end on
set sync_first_stage   {\.stage(\[[0-9]+\])?\$}

# ================================================================
# Clock tree and repair
# ================================================================
# Setup is repaired at both ends of the slow corners' temperature range
# and hold at the fast corner, all loaded in one session. The cold corner
# comes first, since it is the slowest and its rules give the estimates.
set repair_corners     {ss_n40C_1v60 ss_100C_1v60 ff_n40C_1v95}

set cts_max_skew       0.15
set cts_max_sink_slew  0.20
set cts_cluster_size   24

# The enable groups of the window registers spread over 170 um of the
# slice. Split into two clusters under a branch buffer, one group
# arrived 0.40 ns after the register mean, over sign-off's 0.3 ns for
# registers on port paths. Clusters this wide take such a group whole.
set cts_cluster_diameter 200

# Extra hold slack at the fast corner for the estimated wires, which
# read shorter than the extracted ones
set hold_margin        0.12
set setup_margin       0.05

# Hold margin of a repair on the routed, extracted database
set eco_hold_margin    0.05

# The tie cell breaks npc.2 beside some cells unless it keeps one site
# free on each side
set padded_masters     sky130_fd_sc_hd__conb_1

# ================================================================
# Routing
# ================================================================
# Capacity taken off each layer before global routing
set layer_adjustments {
    met1 0.45
    met2 0.35
    met3 0.20
    met4 0.15
}
set antenna_diode      sky130_fd_sc_hd__diode_2

# Pins whose li1 port has a contact in the cell layout that the LEF
# leaves out
set hidden_contacts {
    sky130_fd_sc_hd__sdfstp_* SET_B
}

set antenna_margin     30
set route_threads      8

# ================================================================
# Fill
# ================================================================
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ================================================================
# Hand-off views
# ================================================================
# Clear ring around each pin in the routed LEF's obstructions
set view_pin_clearance      0.40
set view_obstruction_layers {li1 met1 met2 met3 met4}
