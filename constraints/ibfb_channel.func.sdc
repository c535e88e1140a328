# ---------------------------------------------------------------
# ibfb_channel.func.sdc : channel partition, functional mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------
create_clock -name clk_smp -period 8.474 [get_ports clk_smp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Functional mode: the reset synchronizer's output follows its stages.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their data inputs, clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------
# Boundary drivers and loads
# ---------------------------------------------------------------
# The timing views are written without drivers, because the model
# would count the driver of the clock port into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------
# clk_smp interfaces
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_smp]

# Samples, slot and swap from the top's alignment and sequencer
set_input_delay {*}$outside -max 5.0 [get_ports {pu_a[*] pu_b[*] pu_valid slot[*] swap}]
set_input_delay {*}$outside -min 0.1 [get_ports {pu_a[*] pu_b[*] pu_valid slot[*] swap}]

# Register bus from the top's bridge
set_input_delay {*}$outside -max 5.0 [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata[*]}]

# Kick and swap acknowledge to the top's transport and sequencer
set_output_delay {*}$outside -max 5.0 [get_ports {kick[*] kick_valid swap_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {kick[*] kick_valid swap_done}]

# Scan chain segments, registered on both sides like every other port
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------
# Reset
# ---------------------------------------------------------------
# The input delay only names the clock of the asynchronous reset.
set_input_delay {*}$outside 0.0 [get_ports rst_smp_n]

# rst_smp_n reaches only the reset synchronizer, so it is bounded to one
# clk_smp period from the port instead of a port budget.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_smp_n]
# The synchronizer's first stage absorbs the release of rst_smp_n.
set_false_path -hold -from [get_ports rst_smp_n]
