# ================================================================
# pdn.tcl  Slice grid, met4 straps as supply pins
# ================================================================

# The met4 straps run to the die edge and become the slice's VPWR and
# VGND pins, which the top's met5 straps join from above.
define_pdn_grid -name core -starts_with POWER -pins $strap_layer

add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers [list met1 $strap_layer]
