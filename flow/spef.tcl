# ================================================================
# spef.tcl  Parasitics of the final database at one corner
# ================================================================
source flow/setup.tcl

set corner $::env(CORNER)

open_stage final
read_corner $corner
extract_parasitics -ext_model_file [rc_rules $corner]
write_spef $build/final_$corner.spef
