# ---------------------------------------------------------------
# ibfb_bridge_formal.sby : proof that the bridge reset wait holds
# ---------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc pdr

# The bridge's state is tied to the harness probes before prep, which
# would otherwise remove the bridge for its unconnected outputs
[script]
read -formal ibfb_sync.sv ibfb_reset_sync.sv ibfb_bridge.sv ibfb_bridge_formal.sv
hierarchy -top ibfb_bridge_formal
proc
flatten
cd ibfb_bridge_formal
rename u_bridge.waiting bridge_waiting
rename u_bridge.request_sync bridge_request_sync
connect -set probe_waiting bridge_waiting
rename u_bridge.acknowledge_sync bridge_acknowledge_sync
connect -set probe_acknowledge_sync bridge_acknowledge_sync
connect -set probe_request_sync bridge_request_sync
cd ..
prep -top ibfb_bridge_formal

[files]
rtl/ibfb_sync.sv
rtl/ibfb_reset_sync.sv
rtl/ibfb_bridge.sv
tb/ibfb_bridge_formal.sv
