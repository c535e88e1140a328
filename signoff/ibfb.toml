# ---------------------------------------------------------------
# ibfb.toml : sign-off settings of the block top
# ---------------------------------------------------------------
include = "signoff/ibfb.limits.toml"
design = "designs/ibfb.json"

# The whole block is four channels and the top, flat in the decks
patience = 4

# The stage read as the layout; an earlier one while working
[vars]
stage = "6_final"

[files]
synth = "build/ibfb/1_synth.v"
odb   = "build/ibfb/$stage.odb"
gds   = "build/ibfb/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ibfb_channel"
lef  = "build/ibfb_channel/views/ibfb_channel.lef"
gds  = "build/ibfb_channel/6_final.gds"
lib  = { slow = "build/ibfb_channel/views/ibfb_channel_slow.lib", typical = "build/ibfb_channel/views/ibfb_channel_typ.lib", fast = "build/ibfb_channel/views/ibfb_channel_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ibfb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ibfb.shift.sdc"]

# Scan, added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Lockup latches of the scan chains, added by the flow
[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup_*"]
reason = "each scan chain segment ends in a lockup latch, transparent while its clock is low, where the clock or the level changes (specification, section 14)"

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/ahb_ready_no_reset.patch"
command = "scripts/check_reset_x.sh build/faults/reset_x"
says    = "RESET-X FAIL"

# Filter saturation, dead at three taps
[[coverage.exclude]]
module = "ibfb_filter"
text   = ["end else if (rounded[ROUNDED_WIDTH-1]) begin"]
reason = "with TAPS of 3 the rounded sum stays between -393,216 and 393,204, so the overflow that selects FILTER_MIN or FILTER_MAX never occurs (specification, section 2.2)"

# Scan chain 2 made to leave out channel 0 in the placed top
[[fault]]
name    = "top_chain_skip"
build   = "openroad -python -exit tests/faults/top_chain_skip.py build/ibfb/3_place.odb"
command = "python3 scripts/check_floorplan.py ibfb"
says    = "FAIL  scan chain 2"
needs   = ["build/ibfb/2_2_floorplan.odb", "build/ibfb/3_place.odb"]

# Lockup latch ahead of u_channel2 on chain 3 held closed in the final
# netlist: its clock on scan_en, which is high in shift
[[fault]]
name    = "scan_lockup_closed"
build   = "sed -i -e '/ scan_chain_3_lockup_to_u_channel2 (/,/;/s/GATE_N([^)]*)/GATE_N(scan_en)/' build/ibfb/6_final.v"
command = "python3 scripts/scan_flush.py ibfb"
says    = "SCAN FAIL"
needs   = ["build/ibfb/6_final.v", "build/ibfb_channel/6_final.v"]

# The AHB slave's ready flag without its reset in the final netlist
[[fault]]
name    = "ahb_ready_no_reset_gl"
build   = '''sed -i -e '/ \\u_ahb\.ready\$_DFFE_PN1P_ /,/;/s/RESET_B([^)]*)/RESET_B(1)/' build/ibfb/6_final.v'''
command = "scripts/check_reset_x.sh build/faults/reset_x_gl --final"
says    = "RESET-X FAIL"
needs   = ["build/ibfb/6_final.v", "build/ibfb_channel/6_final.v"]
