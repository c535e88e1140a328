#!/usr/bin/env python3
# ---------------------------------------------------------------
# hold_share.py : area of hold repair cells against cell area
# ---------------------------------------------------------------
"""Usage: hold_share.py LEVEL [--stage STAGE] [--build DIR] [--pending FILE]

LEVEL is a level of scripts/levels.py. Reads BUILD/LEVEL/STAGE.odb
(default: the latest of 6_final, 5_2_route, 4_cts) and prints the area of the cells that hold repair
inserted (named hold*) against the standard-cell area (fill cells aside).
Exits non-zero when the share exceeds 8% and signoff/pending holds no row
keyed hold_share.LEVEL.share, or when a pending row covers no miss.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

from levels import LEVELS, pending_rows

LIMIT_PCT = 8.0
HOLD_CELL = re.compile(r"^hold\d+$")


def read_pending(path, level):
    return pending_rows(path, f"hold_share.{level}.")


def latest_database(build, level, stage=None):
    stages = [stage] if stage else ["6_final", "5_2_route", "4_cts"]
    paths = [os.path.join(build, level, f"{name}.odb") for name in stages]
    paths = [path for path in paths if os.path.exists(path)]
    if not paths:
        sys.exit(f"FAIL  {level}: no database after hold repair")
    return paths[0]


def read_block(path):
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


# Standard cells with their areas in um2, fill cells aside
def standard_cells(block):
    scale = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        yield inst, master.getWidth() * master.getHeight() / scale / scale


def is_hold_cell(inst):
    return HOLD_CELL.match(inst.getName()) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=list(LEVELS))
    parser.add_argument("--stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
    path = latest_database(arguments.build, arguments.level, arguments.stage)
    block = read_block(path)

    cell_area, hold_area, hold_cells, masters = 0.0, 0.0, 0, {}
    for inst, area in standard_cells(block):
        cell_area += area
        if is_hold_cell(inst):
            master = inst.getMaster()
            hold_area += area
            hold_cells += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if not cell_area:
        sys.exit(f"FAIL  {path}: no standard cells")

    share = 100.0 * hold_area / cell_area
    print(f"{arguments.level} {os.path.basename(path)}")
    print(f"standard-cell area {cell_area:12.0f} um2")
    print(f"hold cells         {hold_area:12.0f} um2 in {hold_cells} cells")
    for name, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {count}")
    pending = read_pending(arguments.pending, arguments.level)
    failed = 0
    if share <= LIMIT_PCT:
        print(f"PASS  hold share {share:.2f}%, limit {LIMIT_PCT}%")
    elif "share" in pending:
        print(f"OPEN  hold share {share:.2f}%, limit {LIMIT_PCT}% (pending: {pending['share']})")
    else:
        print(f"FAIL  hold share {share:.2f}%, limit {LIMIT_PCT}%")
        failed += 1
    if "share" in pending and share <= LIMIT_PCT:
        print("FAIL  pending row share covers no miss")
        failed += 1
    for key in sorted(set(pending) - {"share"}):
        print(f"FAIL  pending row {key} covers no miss")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
