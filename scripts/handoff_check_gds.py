# ---------------------------------------------------------------
# handoff_check_gds.py : hand-off GDS read back in KLayout
# ---------------------------------------------------------------
# Run in KLayout batch: klayout -zz -rd gds=... -rd top=... -rd partition=...
# -rd copies=... -r scripts/handoff_check_gds.py

import sys

import pya

faults = []
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"HANDOFF gds unreadable: {error}")
    sys.exit(1)

# Top cell and the partition's instances
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append(f"top cells {tops}, expected {top}")
block = layout.cell(top)
channel = layout.cell(partition)
instances = []
if block is not None:
    instances = [instance for instance in block.each_inst() if instance.cell.name == partition]
if len(instances) != int(copies):
    faults.append(f"{len(instances)} instances of {partition}, expected {copies}")

# The partition's own layout and the cells it places
empty = []
masters = set()
if channel is None:
    faults.append(f"no cell {partition}")
else:
    own_shapes = sum(channel.shapes(layer).size() for layer in layout.layer_indexes())
    if not own_shapes:
        faults.append(f"{partition} holds no shapes of its own")
    masters = {instance.cell.name for instance in channel.each_inst()}
    empty = sorted(name for name in masters
                   if layout.cell(name).is_empty() and not layout.cell(name).child_cells())
    if not masters:
        faults.append(f"{partition} places no cells")
    if empty:
        faults.append(f"{len(empty)} cells under {partition} have no layout: {empty[:5]}")
    print(f"HANDOFF gds {partition}: {own_shapes} shapes, {len(masters)} kinds of cells placed")

for instance in instances:
    print(f"HANDOFF gds {partition} at {instance.dcplx_trans}")
print(f"HANDOFF gds {gds}: top {', '.join(tops)}, {layout.cells()} cells")
for fault in faults:
    print(f"HANDOFF gds fault: {fault}")
sys.exit(1 if faults else 0)
