#!/usr/bin/env python3
# ---------------------------------------------------------------
# level_figures.py : utilization and IR drop of both levels
# ---------------------------------------------------------------
"""Usage: level_figures.py [--build DIR] [--top LEVEL] [--pending FILE]

Prints the utilization of the channel's core and of the top's strip from
the final databases, and the static IR drop of each level from its whole
sign-off run (BUILD/signoff/LEVEL/report.json) against 2% for the channel,
1% for the top and 3% for the two together. The top is the level ibfb, or
another top of scripts/levels.py with --top, and the channel its partition's
level. Exits non-zero on a miss that signoff/pending does not hold (rows
keyed level_figures.ITEM, where ITEM is ir_PARTITION, ir_TOP or ir_total,
ir_total_g128 with the grade's top), when a
pending row covers no miss, or when a database or figure is missing.
"""

import argparse
import json
import os
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

from levels import TOPS, design, partition, suffix

IR_LIMITS = {"ibfb_channel": 2.0, "ibfb": 1.0, "total": 3.0}


def fail(text):
    print(f"FAIL  {text}")
    print("LEVEL FIGURES FAIL")
    sys.exit(1)


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("level_figures."):
                rows[words[0][len("level_figures."):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def load(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


def area(box, scale):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / scale / scale


def overlap(box, low_x, low_y, high_x, high_y):
    width = min(box.xMax(), high_x) - max(box.xMin(), low_x)
    height = min(box.yMax(), high_y) - max(box.yMin(), low_y)
    return max(width, 0) * max(height, 0)


def is_fill(inst):
    return inst.getMaster().getName().startswith("sg13g2_fill")


def channel_utilization(block):
    scale = block.getDbUnitsPerMicron()
    used = sum(area(inst.getBBox(), scale) for inst in block.getInsts() if not is_fill(inst))
    return 100.0 * used / area(block.getCoreArea(), scale)


def strip_utilization(block, channel):
    """Cells and macros over the strip south of the channels."""
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    channels = [inst for inst in block.getInsts() if inst.getMaster().getName() == channel]
    if not channels:
        fail(f"no {channel} in the top")
    north = min(inst.getBBox().yMin() for inst in channels)
    box = (core.xMin(), core.yMin(), core.xMax(), north)
    used = sum(overlap(inst.getBBox(), *box) for inst in block.getInsts()
               if not is_fill(inst) and inst.getMaster().getName() != channel)
    total = (box[2] - box[0]) * (box[3] - box[1])
    return 100.0 * used / total, (box[3] - box[1]) / scale


def ir_drop(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing: run the level's whole sign-off first")
    report = json.load(open(path))
    figure = report.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if value is None:
        fail(f"{path} holds no ir_drop_pct")
    return float(value), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", choices=TOPS, default="ibfb")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
    pending = read_pending(arguments.pending)
    level = arguments.top
    channel_level = partition(level)
    name = "top" if level == "ibfb" else f"top ({level})"

    channel = load(os.path.join(arguments.build, channel_level, "6_final.odb"))
    top = load(os.path.join(arguments.build, level, "6_final.odb"))
    print(f"PASS  channel utilization {channel_utilization(channel):.1f}% of the core, fill cells aside")
    strip, height = strip_utilization(top, design(channel_level))
    print(f"PASS  {name} strip utilization {strip:.1f}% of the {height:.2f} um strip, SRAMs included, "
          "fill cells aside")

    drops = {key: ir_drop(arguments.build, key) for key in (channel_level, level)}
    total = drops[channel_level][0] + drops[level][0]
    results = [(channel_level, design(channel_level), drops[channel_level][0],
                f"channel IR drop {drops[channel_level][0]:.3f}%"),
               (level, design(level), drops[level][0], f"{name} IR drop {drops[level][0]:.3f}%"),
               ("total" + suffix(level), "total", total, f"IR drop of both levels {total:.3f}%")]
    failed = 0
    for key, kind, value, text in results:
        limit = IR_LIMITS[kind]
        item = f"ir_{key}"
        if value <= limit:
            print(f"PASS  {text}, limit {limit}%")
            if item in pending:
                print(f"FAIL  pending row {item} covers no miss")
                failed += 1
        elif item in pending:
            print(f"OPEN  {text}, limit {limit}% (pending: {pending[item]})")
        else:
            print(f"FAIL  {text}, limit {limit}%")
            failed += 1
    print("LEVEL FIGURES " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
