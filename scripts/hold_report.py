#!/usr/bin/env python3
# ---------------------------------------------------------------
# hold_report.py : hold cells by repair step and by cause
# ---------------------------------------------------------------
"""Usage: hold_report.py LEVEL [--build DIR] [--out DIR]

LEVEL is a level of scripts/levels.py. Reads BUILD/LEVEL/6_final.odb and
the logs of the level's hold repair steps, and writes OUT/hold_LEVEL.rpt
(every hold cell with its step, mode, cause and ends) and OUT/hold_LEVEL.rst
(the tables for a run record). The cells are found as hold_share.py finds
them, and each step's cells are those new in the database that it leaves:
its stage's database, or the copy of it kept before the stage's next step
(STAGE.before_STEP.odb). Exits non-zero when
a log, a database or a copy is missing or stale, or the cells do not add up.
"""

import argparse
import glob
import os
import re
import sys
import textwrap

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-threads", "1", "-python", "-no_splash", "-exit", *sys.argv])

from handoff_check import table
from hold_share import LIMIT_PCT, is_hold_cell, read_block, standard_cells
from levels import LEVELS, design

# Hold repair steps of each design's flow in flow order: log, script, mode
# The repair after the tree and at global routing reads the functional
# constraints with the scan enable free, which cover both modes' paths.
STEPS = {
    "ibfb_channel": [("4_cts", "cts.tcl", "func"), ("5_1_grt", "global_route.tcl", "func"),
                     ("5_3_eco", "eco.tcl", "func")],
    "ibfb": [("4_cts", "cts.tcl", "func"), ("4_cts.top_shift_hold", "top_shift_hold.tcl", "shift"),
             ("5_1_grt", "global_route.tcl", "func"), ("5_3_eco", "eco.tcl", "func"),
             ("5_3_eco.top_eco_shift", "top_eco_shift.tcl", "shift")],
}
# Database that each step leaves, where it is not named as the step's log.
# A shift step of the top rewrites the stage database of the func step
# before it, so the func step's cells are read from the copy that the
# Makefile keeps before the shift step.
AFTER = {
    "ibfb": {"4_cts": "4_cts.before_top_shift_hold", "4_cts.top_shift_hold": "4_cts",
             "5_3_eco": "5_3_eco.before_top_eco_shift", "5_3_eco.top_eco_shift": "5_3_eco"},
}
COPY = re.compile(r"^(\w+)\.before_\w+$")
MODES = ["func", "shift"]
MODE_TEXT = {
    False: "Every hold cell comes from the repair on the functional constraints with the scan "
           "enable free, which covers the paths of both modes.",
    True: "Mode func is the repair on the functional constraints with the scan enable free, which "
          "covers the paths of both modes, and mode shift the top's own repair in shift.",
}
CAUSES = ["SRAM pins", "input ports", "shift paths between levels", "other"]
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
# A repair that finds no miss, or finds some and inserts nothing (resizing
# only), and a routed hold ECO that finds nothing to repair
NONE_FOUND = re.compile(r"\[INFO RSZ-0033\] No hold violations found|\[INFO RSZ-0046\] Found \d+ endpoints"
                        r"|^eco: no hold miss", re.M)
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
TRACE_LIMIT = 200


class Failure(Exception):
    pass


def steps_of(level):
    return STEPS[design(level)]


def inserted_count(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    text = open(path, errors="replace").read()
    counts = [int(count) for count in INSERTED.findall(text)]
    if not counts and not NONE_FOUND.search(text):
        raise Failure(f"{path} reports no hold repair")
    return sum(counts)


def index(name):
    return int(re.search(r"\d+$", name).group())


# Logs of the level's steps, which must predate its final database, and
# no other log that inserts hold cells
def check_logs(level, build):
    logs = os.path.join(build, level, "logs")
    final_db = os.path.join(build, level, "6_final.odb")
    if not os.path.exists(final_db):
        raise Failure(f"{final_db} is missing")
    for step, _, _ in steps_of(level):
        path = os.path.join(logs, f"{step}.log")
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
        if os.path.getmtime(path) > os.path.getmtime(final_db):
            raise Failure(f"{step}.log is newer than {final_db}: the level is being rebuilt")
    listed = {os.path.join(logs, f"{step}.log") for step, _, _ in steps_of(level)}
    for path in sorted(glob.glob(os.path.join(logs, "*.log"))):
        if path not in listed and INSERTED.search(open(path, errors="replace").read()):
            raise Failure(f"{path} inserts hold cells in a step this report does not know")
    return logs


def held(build, level, stage):
    path = os.path.join(build, level, f"{stage}.odb")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    return {inst.getName() for inst in read_block(path).getInsts() if is_hold_cell(inst)}


# A copy must come from the stage's last build: it is made after the
# stage's first log and before the stage's database is last written
def database_after(level, build, logs, step):
    name = AFTER.get(design(level), {}).get(step, step)
    match = COPY.match(name)
    if not match:
        return name
    stage = match.group(1)
    copy = os.path.join(build, level, f"{name}.odb")
    if not os.path.exists(copy):
        raise Failure(f"{copy} is missing: the stage was built without its copies, so its hold cells "
                      f"cannot be named by step; rebuild {stage}")
    first_log, database = os.path.join(logs, f"{stage}.log"), os.path.join(build, level, f"{stage}.odb")
    if not os.path.getmtime(first_log) <= os.path.getmtime(copy) <= os.path.getmtime(database):
        raise Failure(f"{copy} is not from the build of {database}")
    return name


# Cells by the step that inserted them
# A step's cells are those that the database it leaves holds and the one
# before it does not. Steps only add hold cells, and detailed routing adds
# none. Each step's log count is compared with its database's: the
# channel's ECO in run 024 left 7 new hold cells where the tool's message
# counted 4 hold buffers.
def assign_steps(level, build, names):
    logs = check_logs(level, build)
    if held(build, level, "5_2_route") != held(build, level, "5_1_grt"):
        raise Failure("hold cells appear or vanish between global and detailed routing")
    assigned, counts, notes = {}, [], []
    previous = set()
    for step, script, mode in steps_of(level):
        current = held(build, level, database_after(level, build, logs, step))
        dropped = sorted(previous - current, key=index)
        if dropped:
            raise Failure(f"{script} removes hold cells ({', '.join(dropped[:3])})")
        added = current - previous
        for name in added:
            assigned[name] = (script, mode)
        counted = inserted_count(os.path.join(logs, f"{step}.log"))
        if counted != len(added):
            notes.append(f"{script}: {len(added)} hold cells new in its database, where its log counts "
                         f"{counted}; the database's cells are counted")
        counts.append((step, script, mode, len(added)))
        previous = current
    if previous != set(names):
        raise Failure(f"hold cells appear or vanish after {steps_of(level)[-1][0]}")
    return assigned, counts, notes


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "sram" if master.getName().startswith("RM_IHPSG13") else "partition"
    if {term.getName() for term in master.getMTerms()} & SEQUENTIAL_PINS:
        return "register"
    return "logic"


# Pins and ports that a cell's outputs reach through logic
def trace_ends(inst):
    found, seen, queue = set(), {inst.getName()}, [inst]
    while queue:
        current = queue.pop()
        for term in current.getITerms():
            net = term.getNet()
            if not term.isOutputSignal() or net is None:
                continue
            for port in net.getBTerms():
                if port.getIoType() == "OUTPUT":
                    found.add(("port", port.getName(), ""))
            for load in net.getITerms():
                other = load.getInst()
                if not load.isInputSignal() or other.getName() in seen:
                    continue
                if kind(other) == "logic" and len(seen) < TRACE_LIMIT:
                    seen.add(other.getName())
                    queue.append(other)
                elif kind(other) != "logic":
                    found.add((kind(other), other.getName(), load.getMTerm().getName()))
    return found


# Pins and ports that reach a cell's inputs through logic
def trace_starts(inst):
    found, seen, queue = set(), {inst.getName()}, [inst]
    while queue:
        current = queue.pop()
        for term in current.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None:
                continue
            for port in net.getBTerms():
                if port.getIoType() == "INPUT":
                    found.add(("port", port.getName(), ""))
            for driver in net.getITerms():
                other = driver.getInst()
                if not driver.isOutputSignal() or other.getName() in seen:
                    continue
                if kind(other) == "logic" and len(seen) < TRACE_LIMIT:
                    seen.add(other.getName())
                    queue.append(other)
                elif kind(other) != "logic":
                    found.add((kind(other), other.getName(), driver.getMTerm().getName()))
    return found


def cause(level, starts, ends):
    if any(item[0] == "sram" for item in ends):
        return "SRAM pins"
    if design(level) == "ibfb":
        scan = any(item[0] == "partition" and item[2].startswith("scan_in") for item in ends) \
            or any(item[0] == "partition" and item[2].startswith("scan_out") for item in starts)
    else:
        scan = any(item[0] == "port" and item[1].startswith("scan_out") for item in ends) \
            or any(item[0] == "port" and item[1].startswith("scan_in") for item in starts)
    if scan:
        return "shift paths between levels"
    if any(item[0] == "port" for item in starts):
        return "input ports"
    return "other"


def label(items, port):
    kinds = {"sram": "SRAM pin", "partition": "channel pin", "register": "register", "port": port}
    labels = sorted({kinds[item[0]] for item in items})
    return ", ".join(labels) if labels else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=list(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
    level = arguments.level

    database = os.path.join(arguments.build, level, "6_final.odb")
    if not os.path.exists(database):
        raise Failure(f"{database} is missing")
    block = read_block(database)
    cell_area, holds = 0.0, []
    for inst, area in standard_cells(block):
        cell_area += area
        if is_hold_cell(inst):
            holds.append((inst, area))
    if not cell_area:
        raise Failure(f"{database}: no standard cells")
    names = [inst.getName() for inst, _ in holds]
    assigned, counts, notes = assign_steps(level, arguments.build, names)

    rows = []
    for inst, area in holds:
        starts, ends = trace_starts(inst), trace_ends(inst)
        if not ends:
            raise Failure(f"{inst.getName()} drives nothing")
        step, mode = assigned[inst.getName()]
        rows.append((inst.getName(), inst.getMaster().getName(), area, step, mode,
                     cause(level, starts, ends), label(ends, "output port"), label(starts, "input port")))

    # Area by mode and cause
    def share(area):
        return 100.0 * area / cell_area

    hold_area = sum(row[2] for row in rows)
    summary = []
    modes = [mode for mode in MODES if any(step[2] == mode for step in steps_of(level))]
    for mode in modes:
        for reason in CAUSES:
            members = [row for row in rows if row[4] == mode and row[5] == reason]
            area = sum(row[2] for row in members)
            summary.append((mode, reason, len(members), f"{area:,.0f}", f"{share(area):.2f}"))
    summary.append(("all", "all", len(rows), f"{hold_area:,.0f}", f"{share(hold_area):.2f}"))
    others = {}
    for row in rows:
        if row[5] == "other":
            others[row[6]] = others.get(row[6], 0) + 1
    verdict = "within" if share(hold_area) <= LIMIT_PCT else "over"

    source = textwrap.fill(
        f"Written by scripts/hold_report.py from {database}, the stage databases of {level} and "
        f"the hold repair logs.", 76, break_on_hyphens=False)
    steps_table = table(("Step", "Mode", "Inserted"), [(script, mode, count) for _, script, mode, count in counts])
    excerpt = [
        source,
        "",
        textwrap.fill(
            f"Hold cells of {level} in {os.path.basename(database)}: {len(rows)} cells of "
            f"{hold_area:,.0f} um2, {share(hold_area):.2f}% of the standard-cell area of "
            f"{cell_area:,.0f} um2, {verdict} the {LIMIT_PCT:g}% limit. The shares are of the "
            f"whole standard-cell area. {MODE_TEXT['shift' in modes]}", 76),
        "",
        *table(("Mode", "Cause", "Cells", "Area (um2)", "Share (%)"), summary),
        "",
        *steps_table,
    ]
    if others:
        excerpt += ["", *table(("Other cells end at", "Cells"), sorted(others.items()))]
    if notes:
        excerpt += ["", *[f"Note: {note}." for note in notes]]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, f"hold_{level}.rst"), "w") as file:
        file.write("\n".join(excerpt) + "\n")
    with open(os.path.join(arguments.out, f"hold_{level}.rpt"), "w") as file:
        file.write("\n".join(excerpt) + "\n\n")
        cells = [(*row[:2], f"{row[2]:.1f}", *row[3:]) for row in sorted(rows, key=lambda row: index(row[0]))]
        file.write("\n".join(table(("Cell", "Master", "Area", "Step", "Mode", "Cause", "Ends", "Starts"), cells)))
        file.write("\n")
    print("\n".join(excerpt))
    print(f"HOLD REPORT {level}: {share(hold_area):.2f}% in {len(rows)} cells, "
          f"written to {arguments.out}/hold_{level}.rpt")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("HOLD REPORT FAIL")
        sys.exit(1)
