# ---------------------------------------------------------------
# pdn.tcl : supply connections and power grid
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design.settings.tcl

load_stage 2_2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Level grid
source $::env(FLOW_DIR)/$design.grid.tcl
pdngen

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_3_pdn
