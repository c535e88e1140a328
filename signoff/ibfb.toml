# ---------------------------------------------------------------
# ibfb.toml : sign-off settings of the block top
# ---------------------------------------------------------------
include = "signoff/ibfb.limits.toml"
design = "designs/ibfb.json"

[files]
synth = "build/ibfb/1_synth.v"
odb   = "build/ibfb/6_final.odb"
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

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/ahb_ready_no_reset.patch"
command = "scripts/check_reset_x.sh build/faults/reset_x"
says    = "RESET-X FAIL"
