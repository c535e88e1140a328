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
kit   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/ibfb/1_synth.v"
odb   = "build/ibfb/$stage.odb"
gds   = "build/ibfb/$stage.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ibfb_channel"
lef  = "build/ibfb_channel/views/ibfb_channel.lef"
gds  = "build/ibfb_channel/6_final.gds"
lib  = { slow = "build/ibfb_channel/views/ibfb_channel_slow.lib", typical = "build/ibfb_channel/views/ibfb_channel_typ.lib", fast = "build/ibfb_channel/views/ibfb_channel_fast.lib" }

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
sdc  = ["constraints/ibfb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ibfb.shift.sdc"]

# Scan, added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_channel*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the chains rewire the channels' scan inputs, which only shift reads"

# Scan ports in func
# The SDC times them on the functional clocks at 40% of the period, as
# the shift mode's limits give for every port
# rst_ahb_n's release comes in the AHB inputs' window after a clk_ahb edge
# (interface, section 4), the budget of the ahb_* ports
[[timing.port]]
name     = "rst_ahb_n"
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.4]

# Lockup latches of the scan chains, added by the flow
[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup_*"]
reason = "each scan chain segment ends in a lockup latch, transparent while its clock is low, where the clock or the level changes (specification, section 14)"

# Only HTRANS[1] tells a transfer
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are high, and IDLE and BUSY, which differ from NONSEQ and SEQ in bit 1, get the same zero-wait OKAY (interface, section 4), so bit 0 is never read"

# Crossings of the top
# The bridge's four-phase handshake (specification, section 10)
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.decline"]
reason = "the bridge's two request lines into clk_smp and its two acknowledge and two decline lines into clk_ahb, each through a two-stage synchronizer (specification, section 10)"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_word", "u_bridge.held_write", "u_bridge.held_wdata", "align_wdata"]
reason = "the held access (align_wdata is the net of held_wdata[15:0]) loads only while both request lines and every synchronized answer are low, one clk_ahb edge before its line rises. A raised line falls only on an answer of its tag, or once the clk_smp side has been reset with the line high, and that side never performs such a line. The clk_smp side reads the held access only on the edge on which it performs a line that it saw rise after both lines read low (specification, section 10)"

[[crossing]]
scheme = "qualified"
from   = ["bridge_rdata", "u_bridge.result_error"]
reason = "the access result (bridge_rdata is the net of result_rdata) takes no reset and is written on the clk_smp edge on which its acknowledge rises. It is written again only for a request raised after the slave saw every answer low, so it holds while any synchronized acknowledge is high, and only then does the clk_ahb side read it (specification, section 10)"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n"]
to     = ["u_clocking.u_smp_reset_sync.first_stage", "u_clocking.u_smp_reset_sync.second_stage"]
modes  = ["func"]
reason = "rst_smp_n is asserted asynchronously and released through the top's clk_smp reset synchronizer (specification, section 9.3)"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n"]
to     = ["u_channel*.rst_smp_n"]
modes  = ["func"]
reason = "each channel releases rst_smp_n through its own two-stage synchronizer (specification, section 9.3), which the channel's sign-off lists as its reset crossing; inside the hardened channel the top's search sees only the pin"

[[crossing]]
scheme = "reset"
from   = ["u_clocking.u_smp_reset_sync.second_stage"]
modes  = ["func"]
reason = "the synchronized clk_smp reset enters clk_ahb through the bridge's own two-stage synchronizer, whose output refuses bridge accesses while it is asserted (specification, section 10)"

[[crossing]]
scheme = "reset"
from   = ["rst_ahb_n"]
to     = ["u_clocking.u_ahb_reset_sync.first_stage", "u_clocking.u_ahb_reset_sync.second_stage"]
modes  = ["func"]
reason = "rst_ahb_n is asserted asynchronously and released through the clk_ahb reset synchronizer (specification, section 9.3)"

[[crossing]]
scheme = "other"
from   = ["rst_ahb_n"]
to     = ["u_ahb.release_transfer"]
modes  = ["func"]
reason = "the AHB slave's flag for a transfer that arrives during reset release is cleared by rst_ahb_n itself, with no synchronizer; the interface asks for the release within the AHB inputs' window after a clk_ahb edge (interface, section 4), and the constraints give rst_ahb_n the AHB inputs' delays, so the release is timed at the flag as recovery and removal; a release outside that window is safe only where the master presents no transfer in that cycle, which is not proved here"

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
