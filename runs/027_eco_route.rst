=====================================================================
027 Release 1.4: the ECO's routing, and a clean rebuild of release 1.3
=====================================================================

1 Builds
========

A new checkout of 3c57da1, with `build/` and HOME empty, ran `make
signoff`. It rebuilt release 1.3, and the channel and the top passed
sign-off (SIGNOFF PASS ibfb_channel: 30 passed; SIGNOFF PASS ibfb: 31
passed). Every database and netlist of both levels had run 024's MD5. The
GDS files differ from run 024's only in the date fields of their BGNLIB and
BGNSTR records (243 and 249 records), as a record-by-record comparison
showed. The ECO step of that run was stopped, because its routing script
was being replaced.

The ECO was built at e335a61 on a copy of run 024's build a in this
machine's build folder. The stage MD5s were eco_2_place db4c59e8,
eco_3_global d9515473, and eco_3_route and 6_final e7ea849c. The ECO's
stages were not repeated.

2 Routing
=========

Three faults of the routing step were found at global routing.

* The incremental global router had ignored 169 touched release nets,
  whose pin had been taken off and put back. They kept release 1.3's
  guides, and the detailed router reached the new pins by straight wires.
  _0314_ went on Metal1 across u_channel2 to eco_22, which was the cause of
  the shorts of run 026. Every touched net is now made again under its own
  name. The stage stops if a pin lies outside its net's guides. On the old
  method that check failed with 226 pins.
* 32 new gates lay in the column between u_channel1 and u_channel2, at the
  mean of pins in the bottom and top strips. Such gates now go to the
  nearer strip.
* The global router counts the kept wires as blockages, and wider than
  they are. Over u_observe0 it routed 40 nets round, for example two-pin
  nets of 330 um that went round 7 mm (1.2 pF), and the estimate was -63 ns.
  The release fills about 60% of Metal3 and Metal5 there (measured from the
  DEF). With every kept wire detached, the guides were close to the pin
  span and the estimate was +0.678 ns. However, detailed routing then took
  over an hour and was stopped. Global routing is now a stage of its own
  (eco_3_global). The routing stage detaches the kept wires, which the
  router reads only when it starts, and routes only the 40 detoured nets
  again.

Detailed routing of e335a61 went from 6,014 markers to 0. After the marker
and antenna rounds it ended at 0. The repair step found no hold miss
within the margin, and the final step reported setup +0.678 ns at the slow
corner.

3 Sign-off
==========

`signoff run signoff/ibfb_eco.toml -j 12` ran on that build. DRC had not
ended when this record was written.

=========== ======= =====================================================
Check       Verdict Items
=========== ======= =====================================================
routing,    PASS
parasitics,
frozen,
antenna,
equiv,
gatesim,
power, ir,
mutants and
the rest
slack       FAIL    setup -1.292 ns, func, slow: u_bridge.held_word[3]
                    to bridge_rdata[1]; 4 of 2,918 endpoints, 3.446 ns
                    in all
electrical  FAIL    port_buffers: ahb_haddr[12] drives eco_23 with no
                    buffer
lvs         ERROR   inside/ibfb_channel: nothing shows that the channel
                    macro is clean
drc         (none)  not ended
=========== ======= =====================================================

The path of the setup miss is the ECO's copy of the bridge's address
decode. Its gates are single-drive (nand4_1, nor2_1, nand2_1), and they
drive 50 to 115 fF of wire across the bottom strip. Five of its stages take
1.3 to 1.7 ns each. The final step's own report did not show the miss.
Neither fix has been made or run yet. The logic step must take an input
port's buffered net, never the port, and the ECO's own gates need sizing or
buffering on their routed loads. The LVS error is not caused by the
channel's GDS, which had the signed-off checksum. A likely cause, not yet
checked, is that the ECO's configuration names the channel's RTL by its
patched copies.
