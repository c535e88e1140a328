#!/usr/bin/env python3
# ---------------------------------------------------------------
# top_chain_skip.py : fault, chain 2 bypasses channel 0
# ---------------------------------------------------------------
"""Usage: openroad -python -exit tests/faults/top_chain_skip.py ODB

Rewrites the placed top so that scan chain 2 leaves out segment 2 of
u_channel0: the latch ahead of u_channel1 takes the latch output that
feeds u_channel0.
"""

import sys

import odb

path = sys.argv[-1]
database = odb.read_db(odb.dbDatabase.create(), path)
block = database.getChip().getBlock()
skipped = block.findInst("scan_chain_2_lockup_to_u_channel0")
latch = block.findInst("scan_chain_2_lockup_to_u_channel1")
data = latch.findITerm("D")
data.disconnect()
data.connect(skipped.findITerm("Q").getNet())
odb.write_db(database, path)
