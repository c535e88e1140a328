# ---------------------------------------------------------------
# stream.py : GDS of a routed block from its DEF
# ---------------------------------------------------------------
# Run in KLayout batch: klayout -zz -rd design=... -rd def_file=...
# -rd lefs="..." -rd gds_files="..." -rd platform=... -rd out_file=...
# -r flow/stream.py

import re
import sys

import pya

# Layer map and LEFs by absolute path
# The platform's technology file names its LEFs relative to the DEF's
# folder, and a DEF streamed from elsewhere silently loses its vias.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell views from the kit's GDS in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS holds the kit's cells again, which would add their shapes a
# second time, so each read replaces a cell of the same name
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit's SRAM views hold a few empty leaf cells of their own
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Vias of the routed nets, lost without an error when the LEFs that
# define them are not found
text = open(def_file).read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
keywords = {"NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "RECT", "MASK", "VIRTUAL", "STRIPE", "USE"}
used = {name for name in re.findall(r"\)\s+([A-Za-z]\w*)", nets) if name not in keywords}
present = {cell.name for cell in result.each_cell() if not cell.is_empty()}
lost = sorted(name for name in used if f"VIA_{name}" not in present and name not in present)
print(f"vias of routed nets: {len(used)} kinds, {len(lost)} lost")
if not used or lost:
    print(f"ERROR: vias lost: {lost[:5]}")
    errors += 1

result.write(out_file)
print(f"{out_file}: {len(list(result.each_cell()))} cells, {errors} errors")
sys.exit(1 if errors else 0)
