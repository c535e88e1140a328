# ---------------------------------------------------------------
# ibfb_channel.shift.sdc : channel partition, scan shift mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------
# In shift mode the top's clock multiplexer puts the shift clock on the
# channel's clk_smp pin.
create_clock -name clk_scan -period 40.0 [get_ports clk_smp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Shift mode: the reset synchronizer's output is held inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input, clock gates are open.
set_case_analysis 1 [get_ports scan_en]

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
# clk_scan interfaces
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Every data port at 40% of the shift period
set data_inputs [get_ports {pu_a[*] pu_b[*] pu_valid slot[*] swap reg_sel reg_write
    reg_addr[*] reg_wdata[*] scan_mode scan_en scan_in[*]}]
set data_outputs [get_ports {reg_rdata[*] kick[*] kick_valid swap_done scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# ---------------------------------------------------------------
# Reset
# ---------------------------------------------------------------
# The input delay only names the clock of the asynchronous reset.
set_input_delay {*}$outside -max 16.0 [get_ports rst_smp_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_smp_n]

# rst_smp_n reaches only the reset synchronizer, so it is bounded to one
# clk_scan period from the port instead of a port budget.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_smp_n]
# The synchronizer's first stage absorbs the release of rst_smp_n.
set_false_path -hold -from [get_ports rst_smp_n]
