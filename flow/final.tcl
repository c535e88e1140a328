# ---------------------------------------------------------------
# final.tcl : final database, DEF and netlist
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 5_3_eco
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_final
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v
