# ---------------------------------------------------------------
# handoff_gds.py : block GDS with the channel layout merged
# ---------------------------------------------------------------
# Run in KLayout batch: klayout -zz -rd top_gds=... -rd channel_gds=...
# -rd out_file=... -r scripts/handoff_gds.py

import hashlib
import shutil
import sys

import pya

PARTITION = "ibfb_channel"


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


# Geometry of a cell and of every cell below it, by cell name, and the
# count of shapes that repeat another in the same cell and layer
def tree_digest(layout, cell):
    digest = hashlib.sha256()
    repeated = 0
    names = sorted(layout.cell(index).name for index in [cell.cell_index(), *cell.called_cells()])
    for name in names:
        current = layout.cell(name)
        digest.update(name.encode())
        for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
            shapes = [str(shape) for shape in current.shapes(layer).each()]
            unique = sorted(set(shapes))
            repeated += len(shapes) - len(unique)
            if unique:
                digest.update(str(layout.get_info(layer)).encode())
                digest.update("\n".join(unique).encode())
        placements = {f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} "
                      f"{instance.a} {instance.b}" for instance in current.each_inst()}
        for placement in sorted(placements):
            digest.update(placement.encode())
    return digest.hexdigest(), repeated


top = pya.Layout()
top.read(top_gds)
channel = pya.Layout()
channel.read(channel_gds)

if len(top.top_cells()) != 1:
    fail(f"{top_gds} has {len(top.top_cells())} top cells")
design = top.top_cell().name
placed = [instance for instance in top.top_cell().each_inst() if instance.cell.name == PARTITION]
if not placed:
    fail(f"{design} places no {PARTITION}")
if channel.cell(PARTITION) is None:
    fail(f"{channel_gds} holds no cell {PARTITION}")

# Channel layout of the top against the channel's own GDS
# Repeated shapes are left out of the comparison. A flow that streams the
# top from the kit's GDS and then the channel's adds the kit cells' shapes
# a second time, which changes neither the geometry nor the checks.
expected, _ = tree_digest(channel, channel.cell(PARTITION))
found = top.cell(PARTITION)
repeated = 0
if found.is_empty() and not found.child_cells():
    state = "empty"
else:
    digest, repeated = tree_digest(top, found)
    state = "merged" if digest == expected else "different"
print(f"{top_gds}: {PARTITION} {state}, {len(placed)} instances in {design}, "
      f"{repeated} repeated shapes under {PARTITION}")

# A top streamed with another channel layout is stale, and is not patched
if state == "different":
    fail(f"{PARTITION} in {top_gds} differs from {channel_gds}: stream the top again")

# Merge into an empty channel cell
# The channel's cells overwrite those of the same name, kit cells included,
# which both files take from the same kit GDS.
if state == "empty":
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(channel_gds, options)
    if tree_digest(top, top.cell(PARTITION))[0] != expected:
        fail(f"{PARTITION} in the merged layout differs from {channel_gds}")
    print(f"{PARTITION} merged from {channel_gds}")

# The top's own file when it holds the channel already, as signed off
if state == "merged":
    shutil.copyfile(top_gds, out_file)
else:
    if len(top.top_cells()) != 1:
        fail(f"merged layout has top cells {[cell.name for cell in top.top_cells()]}")
    top.write(out_file)
source = "as the top streamed it" if state == "merged" else f"merged in from {channel_gds}"
print(f"{out_file}: {len(list(top.each_cell()))} cells, channel layout {source}")
