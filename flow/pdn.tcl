# ================================================================
# pdn.tcl  Power grid
# ================================================================
source flow/setup.tcl

open_stage pins

connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# Grid of the level
level_step

pdngen

check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

save_stage
