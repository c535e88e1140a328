# ---------------------------------------------------------------
# ibfb.shift.sdc : block top, scan shift mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Shift mode: both clock multiplexers pass clk_scan and the reset
# synchronizers' outputs are held inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input, clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks stop behind the multiplexers in shift mode.
set_case_analysis 0 [get_ports {clk_smp clk_ahb}]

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
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------
# clk_scan interfaces
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Every data port at 40% of the shift period
set data_inputs [get_ports {pu_data[*] pu_valid rev_marker ahb_hsel ahb_haddr[*] ahb_htrans[*]
    ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_mode scan_en scan_in[*]}]
set data_outputs [get_ports {kick_data[*] kick_valid[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp
    scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# The input delays only name the clock of the two asynchronous resets.
set_input_delay {*}$outside -max 16.0 [get_ports {rst_smp_n rst_ahb_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_smp_n rst_ahb_n}]

# Both resets reach only reset synchronizers, since scan_mode holds the
# clear of the AHB slave's flag for a transfer during reset release, so
# each is bounded to one clk_scan period from the port.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_ahb_n}]
# The synchronizers' first stages absorb the release of either reset.
set_false_path -hold -from [get_ports {rst_smp_n rst_ahb_n}]
