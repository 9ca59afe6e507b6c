# ================================================================
# floorplan.tcl  Die, core, rows and tracks
# ================================================================
source flow/setup.tcl

read_views
read_liberty [cell_liberty $timing_corner]
read_verilog $build/synth.v
link_design $top

# Die and core come from the level
level_step

# ================================================================
# Tracks
# ================================================================
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

save_stage
