# ---------------------------------------------------------------
# ibfb_bridge_formal.sby : proof of the register bridge handshake
# ---------------------------------------------------------------

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

# The bridge's state is tied to the harness probes before prep, which
# would otherwise remove the bridge for its unconnected outputs
[script]
read -formal ibfb_sync_formal.sv ibfb_reset_sync.sv ibfb_bridge.sv ibfb_bridge_formal.sv
hierarchy -top ibfb_bridge_formal
proc
flatten
cd ibfb_bridge_formal
rename u_bridge.request bridge_request
connect -set probe_request bridge_request
rename u_bridge.request_sync bridge_request_sync
connect -set probe_request_sync bridge_request_sync
rename u_bridge.acknowledge_sync bridge_acknowledge_sync
connect -set probe_acknowledge_sync bridge_acknowledge_sync
rename u_bridge.held_tag bridge_held_tag
connect -set probe_held_tag bridge_held_tag
rename u_bridge.complete bridge_complete
connect -set probe_complete bridge_complete
rename u_bridge.withdraw bridge_withdraw
connect -set probe_withdraw bridge_withdraw
rename u_bridge.start bridge_start
connect -set probe_start bridge_start
rename u_bridge.channel_access bridge_channel_access
connect -set probe_channel_access bridge_channel_access
rename u_bridge.channel_capture bridge_channel_capture
connect -set probe_channel_capture bridge_channel_capture
rename u_bridge.channel_busy bridge_channel_busy
connect -set probe_channel_busy bridge_channel_busy
rename u_bridge.answering bridge_answering
connect -set probe_answering bridge_answering
rename u_bridge.serving_tag bridge_serving_tag
connect -set probe_serving_tag bridge_serving_tag
rename u_bridge.declined bridge_declined
connect -set probe_declined bridge_declined
rename u_bridge.withdrawn bridge_withdrawn
connect -set probe_withdrawn bridge_withdrawn
cd ..
prep -top ibfb_bridge_formal

[files]
tb/ibfb_sync_formal.sv
rtl/ibfb_reset_sync.sv
rtl/ibfb_bridge.sv
tb/ibfb_bridge_formal.sv
