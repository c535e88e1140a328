# ---------------------------------------------------------------
# ibfb.func.sdc : block top, functional mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name clk_smp -period 8.474 [get_ports clk_smp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Functional mode: the clock multiplexers pass clk_smp and clk_ahb.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their data inputs, clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the shift clock low outside shift mode.
set_case_analysis 0 [get_ports clk_scan]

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

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# clk_smp interfaces
# ---------------------------------------------------------------
set smp [at_mean_arrival clk_smp]
# The flow's repair after the clock tree takes the shift mode's lower
# minimum input delays on this reference
set outside $smp

# Samples from the converter interface across the die
set_input_delay {*}$smp -max 5.5 [get_ports {pu_data[*] pu_valid}]
set_input_delay {*}$smp -min 0.4 [get_ports {pu_data[*] pu_valid}]

# Revolution marker
set_input_delay {*}$smp -max 3.4 [get_ports rev_marker]
set_input_delay {*}$smp -min 0.0 [get_ports rev_marker]

# Kicks to the DAC drivers
set_output_delay {*}$smp -max 3.8 [get_ports {kick_data[*] kick_valid[*]}]
set_output_delay {*}$smp -min 0.0 [get_ports {kick_data[*] kick_valid[*]}]

# ---------------------------------------------------------------
# clk_ahb interfaces
# ---------------------------------------------------------------
set ahb [at_mean_arrival clk_ahb]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 8.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# ---------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------
# The chains start in clk_ahb registers and end in a clk_smp register, so
# in functional mode the scan ports are timed on those clocks at 40% of
# their periods, as in shift mode.
set_input_delay {*}$ahb -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# The input delay only names the clock of the asynchronous rst_smp_n.
set_input_delay {*}$smp 0.0 [get_ports rst_smp_n]

# rst_smp_n reaches only reset synchronizers (the top's and each
# channel's), so it is bounded to one clk_smp period from the port.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_smp_n]
# The synchronizers' first stages absorb the release of rst_smp_n.
set_false_path -hold -from [get_ports rst_smp_n]

# rst_ahb_n reaches the clk_ahb reset synchronizer and, outside scan mode,
# the clear of the AHB slave's flag for a transfer during reset release,
# u_ahb.release_transfer, which no synchronizer guards. The interface asks
# for its release in the AHB inputs' window after a clk_ahb edge, as AMBA
# asks of HRESETn, so at the flag the release is timed with those input
# delays: recovery and removal.
set_input_delay {*}$ahb -max 10.0 [get_ports rst_ahb_n]
set_input_delay {*}$ahb -min 0.0 [get_ports rst_ahb_n]
set ahb_reset_sync [get_pins u_clocking.u_ahb_reset_sync.*/RESET_B]
# At the synchronizer the release may come at any time, so that path is
# bounded to one clk_ahb period from the port.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ahb_n] -to $ahb_reset_sync
# The synchronizer's first stage absorbs the release of rst_ahb_n.
set_false_path -hold -from [get_ports rst_ahb_n] -to $ahb_reset_sync

# ---------------------------------------------------------------
# Crossings between clk_ahb and clk_smp
# ---------------------------------------------------------------
# Bridge request into the clk_smp synchronizer, bounded to one clk_smp
# period.
set_max_delay 8.474 -ignore_clock_latency -from [get_cells u_bridge.request*] \
    -to [get_pins u_bridge.u_request_sync.first_stage*/D]
# Bridge request: the synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from [get_cells u_bridge.request*] \
    -to [get_pins u_bridge.u_request_sync.first_stage*/D]

# Bridge answers into the clk_ahb synchronizer, bounded to one clk_ahb
# period.
set bridge_answers [get_cells {u_bridge.acknowledge* u_bridge.decline*}]
set_max_delay 20.0 -ignore_clock_latency -from $bridge_answers \
    -to [get_pins u_bridge.u_answer_sync.first_stage*/D]
# Bridge answers: the synchronizer absorbs any arrival, so no hold check.
set_false_path -hold -from $bridge_answers \
    -to [get_pins u_bridge.u_answer_sync.first_stage*/D]

# The held access loads only while both request lines and every
# synchronized answer are low, one clk_ahb edge before its line rises. A
# raised line falls only on an answer of its tag, or after the clk_smp side
# was reset with the line high, and that side never performs such a line.
# So the held access is stable from one clk_ahb period before clk_smp can
# see the line rise until the access is performed. The low write data bits
# carry the name of the top's ALIGN write net, which they drive.
set held_access [get_cells {u_bridge.held_word* u_bridge.held_write* u_bridge.held_wdata*
    align_wdata*}]
# Held access into clk_smp, bounded to one clk_smp period.
set_max_delay 8.474 -ignore_clock_latency -from $held_access -to [get_clocks clk_smp]
# Held access: stable while clk_smp reads it, so no hold check.
set_false_path -hold -from $held_access -to [get_clocks clk_smp]

# The access result is written on the clk_smp edge on which its
# acknowledge rises. It takes no reset and is written again only for a
# request raised after the slave has seen every answer low, so it holds
# while any synchronized acknowledge is high, and clk_ahb reads it only
# then, two synchronizer stages after it was written. Its read data
# registers carry the name of the top's net bridge_rdata, which they drive.
set access_result [get_cells {bridge_rdata* u_bridge.result_error*}]
# Access result into clk_ahb, bounded to one clk_ahb period.
set_max_delay 20.0 -ignore_clock_latency -from $access_result -to [get_clocks clk_ahb]
# Access result: stable while clk_ahb reads it, so no hold check.
set_false_path -hold -from $access_result -to [get_clocks clk_ahb]

# Synchronized clk_smp reset into the slave's clk_ahb synchronizer,
# bounded to one clk_ahb period.
set_max_delay 20.0 -ignore_clock_latency \
    -from [get_cells u_clocking.u_smp_reset_sync.second_stage*] \
    -to [get_pins u_bridge.u_smp_reset_sync.first_stage*/D]
# Synchronized clk_smp reset: the synchronizer absorbs any arrival, so no
# hold check.
set_false_path -hold -from [get_cells u_clocking.u_smp_reset_sync.second_stage*] \
    -to [get_pins u_bridge.u_smp_reset_sync.first_stage*/D]

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# The lockup latch that ends each chain's clk_ahb segment drives only the
# scan input of a clk_smp flop, which this mode does not select (scan_en
# is 0). The flow adds the latches after placement.
set ahb_lockups [get_cells -quiet scan_chain_*_lockup_to_clk_smp]
if {[llength $ahb_lockups]} {
    # Lockup latch into clk_smp, bounded to one clk_smp period.
    set_max_delay 8.474 -ignore_clock_latency -from $ahb_lockups -to [get_clocks clk_smp]
    # Lockup latch: no hold check into clk_smp, since only shift mode
    # reads its output, with both trees on clk_scan.
    set_false_path -hold -from $ahb_lockups -to [get_clocks clk_smp]
}
