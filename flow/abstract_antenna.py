# ---------------------------------------------------------------
# abstract_antenna.py : antenna gate areas in a block's abstract
# ---------------------------------------------------------------
# Usage: openroad -python -no_splash -exit flow/abstract_antenna.py ODB LEF
#
# OpenROAD's write_abstract_lef gives a block's pins no antenna values, so
# the router's antenna check at the level above takes a net that ends on
# an input of the block for a net without gates, and neither checks nor
# repairs it, while the gates inside the block see all of its metal. This
# step writes into each signal input of the abstract LEF (rewritten in
# place) the gate area that the pin's net reaches inside the block: the
# sum of the antenna gate areas of the inputs of its cells and macros, as
# their LEFs give them, on the pin's layer, under ANTENNAMODEL OXIDE1.
# The metal inside the block is left out (no ANTENNAPARTIALMETALAREA), and
# so is the diffusion of the drivers of the outputs (no ANTENNADIFFAREA),
# so that the check above counts no protection from a driver that only
# the block's own higher metal may join. The GDS check
# (scripts/antenna_gds.py) reads the whole layout, that metal included.

import re
import sys

import odb


def gate_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        net = bterm.getNet()
        total = 0.0
        for iterm in net.getITerms() if net else []:
            if not iterm.isInputSignal() and iterm.getIoType() != "INPUT":
                continue
            model = iterm.getMTerm().getDefaultAntennaModel()
            if model is not None:
                total += sum(area for area, _layer in model.getGateArea())
        areas[bterm.getName()] = total
    return areas


def rewrite(path, areas):
    lines = open(path).read().split("\n")
    out = []
    pin = None
    written = set()
    pending = None
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1).replace("\\", "")
            pending = None
        if pin and re.match(r"^\s*USE\s+\w+\s*;", line) and pin in areas:
            pending = len(out) + 1
        if pin and pending is not None and re.match(r"^\s*LAYER\s+(\S+)\s*;", line) and pin not in written:
            layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line).group(1)
            if areas[pin] > 0:
                out[pending:pending] = ["    ANTENNAMODEL OXIDE1 ;",
                                        f"      ANTENNAGATEAREA {areas[pin]:.4f} LAYER {layer} ;"]
            written.add(pin)
        out.append(line)
    missing = sorted(set(areas) - written)
    if missing:
        sys.exit(f"abstract_antenna: no pin layer found for {', '.join(missing[:5])} in {path}")
    open(path, "w").write("\n".join(out))
    nonzero = sum(1 for name in written if areas[name] > 0)
    print(f"abstract_antenna: {nonzero} of {len(written)} inputs of {path} carry a gate area, "
          f"{min(areas.values()):.4f} to {max(areas.values()):.4f} um2")


def main():
    database, lef = sys.argv[1], sys.argv[2]
    block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
    rewrite(lef, gate_areas(block))


main()
