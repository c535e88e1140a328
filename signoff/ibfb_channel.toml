# ---------------------------------------------------------------
# ibfb_channel.toml : sign-off settings of the channel partition
# ---------------------------------------------------------------
include = "signoff/ibfb_channel.limits.toml"
design = "designs/ibfb_channel.json"

[vars]
kit = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/ibfb_channel/1_synth.v"
odb   = "build/ibfb_channel/6_final.odb"
gds   = "build/ibfb_channel/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Corners
# The cell library is the kit's, which the flow builds and repairs with.
# Its input capacitances are ranges, which the timer bounds on late and
# early paths; the tool's default copy of the library gives one value and
# read a top path 0.173 ns optimistic (implementation document, section 14.5).
[[corner]]
name = "slow_1p08V_125C"
lib  = "$kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ibfb_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ibfb_channel.shift.sdc"]

# Scan, added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Reset, released through the channel's own synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func"]
reason = "rst_smp_n is asserted asynchronously and released through the channel's own two-stage synchronizer"

# Port budgets, derived from the top's timing in the implementation document
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.1, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20.0

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/history_sram_r0.patch"
command = "python3 scripts/check_floorplan.py ibfb_channel"
says    = "FAIL  u_history"
needs   = ["build/ibfb_channel/2_2_floorplan.odb", "build/ibfb_channel/3_place.odb"]

# Scan chain 3 cut in the final netlist: its first flop's scan enable on a
# port held low in shift, so that the flop takes its functional input
[[fault]]
name    = "scan_chain_cut"
build   = "sed -i -e '/SCD(scan_in_3_buffered)/,/SCE/s/SCE([^)]*)/SCE(reg_write)/' build/ibfb_channel/6_final.v"
command = "python3 scripts/scan_flush.py ibfb_channel"
says    = "SCAN FAIL"
needs   = ["build/ibfb_channel/6_final.v"]

# Filter saturation, dead at three taps
[[coverage.exclude]]
module = "ibfb_filter"
text   = ["end else if (rounded[ROUNDED_WIDTH-1]) begin"]
reason = "with TAPS of 3 the rounded sum stays between -393,216 and 393,204, so the overflow that selects FILTER_MIN or FILTER_MAX never occurs (specification, section 2.2)"
