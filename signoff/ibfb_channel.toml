# ---------------------------------------------------------------
# ibfb_channel.toml : sign-off settings of the channel partition
# ---------------------------------------------------------------
include = "signoff/ibfb_channel.limits.toml"
design = "designs/ibfb_channel.json"

[files]
synth = "build/ibfb_channel/1_synth.v"
odb   = "build/ibfb_channel/6_final.odb"
gds   = "build/ibfb_channel/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
