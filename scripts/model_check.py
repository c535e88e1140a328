#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py : timing models against their levels' own timing
# ---------------------------------------------------------------
"""Usage: model_check.py [--handoff DIR] [--work DIR] [--level LEVEL] [--pending FILE] [--threads N]

Times each hand-off Liberty model, placed alone in a netlist, and the
level it models, from its final netlist, parasitics and constraints, in
OpenSTA with zero port budgets and no uncertainty, for each mode and
corner. The block is timed flat, with the partition's netlist and
parasitics under each instance. Compares setup and hold at the inputs,
clock to output at the latest and earliest, and the clock latency, and
writes DIR/model_check.rpt (every port) and DIR/model_check.rst (the
summary for a run record). LEVEL is the top whose views DIR holds (default
ibfb); pending rows are keyed model_check.MODEL_MODE_CORNER.ITEM, where
MODEL is a release's design or a grade's level. Ends in MODEL CHECK PASS or
MODEL CHECK FAIL.
"""

import argparse
import os
import re
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

from handoff_check import CORNERS, MODES, PARTITION, TOP, kit_libraries, run, table, write_wrapper
import levels

HERE = os.path.dirname(os.path.abspath(__file__))

# Agreement needed for integration, in ns, a fifth of the smallest
# uncertainty that the SDCs of both levels give the check it feeds: 0.25 ns
# for setup at clk_smp, 0.05 ns for hold. An error within it uses up no
# more than a fifth of the margin that the top's timing keeps for it.
TOLERANCE = {"setup": 0.050, "hold": 0.010}

PASSES = ["ocv", "nominal"]
PREFIX = "model_check."

# Figure, port direction, path side, quantity, check it feeds, and the
# sign of a model less level difference that flatters the check
FIGURES = [
    ("setup", "input", "max", "slack", "setup", +1),
    ("hold", "input", "min", "slack", "hold", +1),
    ("clock to output, latest", "output", "max", "arrival", "setup", -1),
    ("clock to output, earliest", "output", "min", "arrival", "hold", +1),
]
KEYS = {"setup": "setup", "hold": "hold", "clock to output, latest": "output_latest",
        "clock to output, earliest": "output_earliest"}


class Failure(Exception):
    pass


# Pins of a Liberty cell: direction, related pins, clock tree latency
def read_model(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise Failure(f"{path}: pin {match.group(1)} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        latency = {}
        for kind, value in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*"
                                      r'values\("([-\d.]+)"\)', body):
            latency[kind] = float(value)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "clock": re.search(r"clock\s*:\s*true", body) is not None,
            "related": sorted(set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body))),
            "latency": latency,
        }
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def clock_names(sdc):
    clocks = {}
    for name, port in re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", open(sdc).read(), re.M):
        clocks[port] = name
    if not clocks:
        raise Failure(f"{sdc} creates no clock on a port")
    return clocks


# Edges at the partition's clock pin that the flow's view script measures
# its figures with, by corner: the low end of its window of slews for
# setup, the earliest clock-to-output and the shortest clock tree path,
# the high end for the others
def partition_clock_slews(arguments, corner):
    script = os.path.join(levels.flow_folder(arguments.partition), "views.tcl")
    text = open(os.path.join(HERE, "..", script)).read()
    window = re.search(r"set clock_pin_slews \{((?:\s*\w+ \{[\d.]+ [\d.]+\})+)\s*\}", text)
    port = re.search(r"set clock_port \[get_ports (\S+)\]", text)
    if not window or not port:
        raise Failure(f"{script} sets no clock pin slew that this check can read")
    slews = {name: (low, high) for name, low, high in re.findall(r"(\w+) \{([\d.]+) ([\d.]+)\}", window[1])}
    return [f"{port[1]} {slew}" for slew in slews[corner]]


def session(arguments, label, libs, netlist, top, spef, sdc, ports, clock_slew="", partition=("", "", "")):
    log = os.path.join(arguments.work, f"{label}.log")
    code, output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        os.path.join(HERE, "model_check.tcl")],
                       {"LIBS": " ".join(libs), "NETLIST": netlist, "TOP": top, "SPEF": spef,
                        "SDC": sdc, "PORTS": ports, "CLOCK_SLEW": clock_slew, "PARTITION": partition[0],
                        "PARTITION_NETLIST": partition[1], "PARTITION_SPEF": partition[2]}, log)
    if code or re.search(r"^Error", output, re.M):
        raise Failure(f"{label}: OpenSTA exit {code}, see {log}")
    timing, latency, joined = {}, {}, 0
    for line in output.splitlines():
        words = line.split()
        if line.startswith("MODEL port "):
            key = tuple(words[2:7])
            timing[key] = None if words[7] == "none" else (float(words[7]), float(words[8]))
        elif line.startswith("MODEL latency "):
            latency[tuple(words[2:4])] = (float(words[4]), float(words[5]))
        elif line.startswith("MODEL joined ") and len(words) == 4:
            joined = int(words[2])
    if spef and partition[0] and not joined:
        raise Failure(f"{label}: no check of the nets joined across {partition[0]}'s pins, see {log}")
    if not {key[0] for key in timing} >= set(PASSES):
        raise Failure(f"{label}: ports not timed in both passes, see {log}")
    return timing, latency


# Ports that the SDC times by a path exception, not by their budgets
def excepted_ports(sdc):
    text = open(sdc).read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line):
            source = re.split(r" -(?:to|through|rise_to|fall_to) ", line.partition(" -from ")[2])[0]
            for names in re.findall(r"get_ports \{([^}]+)\}", source):
                ports.update(names.split())
    return ports


def compare(arguments, level, mode, corner):
    handoff = arguments.handoff
    model_lib = os.path.join(handoff, "lib", f"{level}_{mode}_{corner}.lib")
    sdc = os.path.join(handoff, "sdc", f"{level}.{mode}.sdc")
    netlist = os.path.join(handoff, "verilog", f"{level}.v")
    spef = os.path.join(handoff, "spef", f"{level}.{corner}.spef")
    for path in (model_lib, sdc, netlist, spef):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    label = f"{arguments.names[level]}_{mode}_{corner}"
    pins = read_model(model_lib)
    clocks = clock_names(sdc)

    ports = os.path.join(arguments.work, f"{label}.ports")
    with open(ports, "w") as file:
        for name, pin in sorted(pins.items()):
            for related in pin["related"]:
                if related not in clocks:
                    raise Failure(f"{model_lib}: {name} is timed on {related}, which has no clock in {sdc}")
                file.write(f"{pin['direction']} {name} {clocks[related]}\n")

    wrapper = os.path.join(arguments.work, f"{label}.model.v")
    write_wrapper(netlist, level, wrapper)
    model_sdc = os.path.join(arguments.work, f"{label}.model.sdc")
    with open(model_sdc, "w") as file:
        kept = ("create_clock ", "set_propagated_clock ", "set_load ", "set_timing_derate ")
        file.writelines(line for line in open(sdc) if line.startswith(kept))

    libs = kit_libraries(corner)
    if level == TOP:
        partition = (PARTITION, os.path.join(handoff, "verilog", f"{PARTITION}.v"),
                     os.path.join(handoff, "spef", f"{PARTITION}.{corner}.spef"))
        for path in partition[1:]:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        block, latency = session(arguments, f"{label}.block", libs, netlist, level, spef, sdc, ports, "",
                                 partition)
    else:
        # Each figure from the level timed at the edge that the view took it at
        low, high = [session(arguments, f"{label}.block_{end}", libs, netlist, level, spef, sdc, ports, slew)
                     for end, slew in zip(("low", "high"), partition_clock_slews(arguments, corner))]
        block = {key: (low if (key[1], key[4]) in (("input", "max"), ("output", "min")) else high)[0].get(key)
                 for key in set(low[0]) | set(high[0])}
        latency = {key: (low[1][key][0], high[1][key][1]) for key in low[1]}
    model, _ = session(arguments, f"{label}.model", [model_lib], wrapper, f"{level}_model", "", model_sdc, ports)

    excepted = excepted_ports(sdc)
    rows = []
    for key in sorted(set(block) | set(model)):
        timing_pass, direction, port, edge, side = key
        if port in excepted:
            continue
        figure, quantity = next((name, quantity) for name, kind, bound, quantity, _, _ in FIGURES
                                if kind == direction and bound == side)
        index = 0 if quantity == "slack" else 1
        ours, theirs = model.get(key), block.get(key)
        if ours is None and theirs is None:
            continue
        difference = None if ours is None or theirs is None else ours[index] - theirs[index]
        rows.append((timing_pass, figure, port, edge, theirs[index] if theirs else None,
                     ours[index] if ours else None, difference))

    latencies = []
    for port, pin in sorted(pins.items()):
        if not pin["clock"] or port not in clocks:
            continue
        clock = clocks[port]
        for timing_pass in PASSES:
            if (timing_pass, clock) not in latency:
                raise Failure(f"{label}: no latency of {clock}")
            early, late = latency[(timing_pass, clock)]
            latencies.append((timing_pass, clock, early, late, pin["latency"].get("min"),
                              pin["latency"].get("max")))
    return label, rows, latencies, sorted(excepted)


def number(value):
    return "none" if value is None else f"{round(value, 3) or 0.0:+.3f}"


def plain(value):
    return "none" if value is None else f"{value:.3f}"


# Name of a level's models in their labels and pending rows: both releases
# hand off views of the design's name and share its rows, and a grade's
# models are named by its levels
def model_name(level):
    return level if levels.grade(level) else levels.design(level)


# Rows of this hand-off's models, and of none that another top's names
def read_pending(path, names):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    others = {model_name(level) for level in levels.LEVELS} - set(names)
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith(PREFIX):
            key = fields[0][len(PREFIX):]
            if key.split(".")[0].rsplit("_", 2)[0] not in others:
                rows[key] = fields[1].strip() if len(fields) > 1 else ""
    return rows


# A difference beyond the tolerance is a miss when it flatters the check
# that the figure feeds, and a residue to be listed in the pending file
# when it is pessimistic
def sides(differences, sign, tolerance):
    optimistic = [value * sign for value in differences if value * sign > tolerance]
    pessimistic = [-value * sign for value in differences if -value * sign > tolerance]
    return optimistic, pessimistic


def worst_sides(differences, sign):
    if not differences:
        return None, None
    return (abs(max(0.0, *(value * sign for value in differences))),
            abs(max(0.0, *(-value * sign for value in differences))))


def pair(values):
    return " / ".join("none" if value is None else f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/h-model")
    parser.add_argument("--level", choices=levels.TOPS, default="ibfb")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    arguments.partition = levels.partition(arguments.level)
    arguments.names = {PARTITION: model_name(arguments.partition), TOP: model_name(arguments.level)}
    pending = read_pending(arguments.pending, arguments.names.values())

    jobs = [(level, mode, corner) for level in (PARTITION, TOP) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: compare(arguments, *job), jobs))

    summary, compact, details, clock_rows, left_out = [], [], [], [], set()
    misses, residues = [], {}
    for label, rows, latencies, excepted in results:
        left_out.update(excepted)
        for timing_pass in PASSES:
            worst_figures, miss_count, residue_count = [], 0, 0
            for figure, _, _, _, check, sign in FIGURES:
                members = [row for row in rows if row[0] == timing_pass and row[1] == figure]
                unmatched = [row for row in members if row[6] is None]
                measured = [row for row in members if row[6] is not None]
                optimistic, pessimistic = sides([row[6] for row in measured], sign, TOLERANCE[check])
                worst_figures.append(pair(worst_sides([row[6] for row in measured], sign)))
                miss_count += len(optimistic) + len(unmatched)
                residue_count += len(pessimistic)
                if timing_pass == "ocv":
                    misses += [f"{label} {figure}: {row[2]} {row[3]} timed on one side only" for row in unmatched]
                    misses += [f"{label} {figure}: {row[2]} {row[3]} optimistic by {row[6] * sign:.3f} ns"
                               for row in measured if row[6] * sign > TOLERANCE[check]]
                    if pessimistic:
                        worst = max(measured, key=lambda row: -row[6] * sign)
                        residues[f"{label}.{KEYS[figure]}"] = (-worst[6] * sign, f"{worst[2]} {worst[3]}")
                if members:
                    flattering = max(measured, key=lambda row: row[6] * sign, default=None)
                    summary.append((label, timing_pass, figure, len(members), len(unmatched), len(optimistic),
                                    len(pessimistic), number(flattering[6]) if flattering else "none",
                                    f"{flattering[2]} {flattering[3]}" if flattering else ""))
            compact.append((label, timing_pass, *worst_figures, miss_count, residue_count))
        details += [(label, *row[:4], number(row[4]), number(row[5]), number(row[6])) for row in rows]
        for timing_pass, clock, early, late, model_early, model_late in latencies:
            clock_rows.append((label, timing_pass, clock, f"{early:.3f}", plain(model_early), f"{late:.3f}",
                               plain(model_late)))
            if timing_pass != "ocv":
                continue
            for kind, level_value, model_value, check, sign in (("min", early, model_early, "hold", +1),
                                                                 ("max", late, model_late, "setup", -1)):
                if model_value is None:
                    misses.append(f"{label} {clock}: no {kind} clock tree path")
                    continue
                difference = (model_value - level_value) * sign
                if difference > TOLERANCE[check]:
                    misses.append(f"{label} {clock} {kind} latency: model {model_value:.3f}, "
                                  f"level {level_value:.3f} ns")
                elif -difference > TOLERANCE[check]:
                    residues[f"{label}.latency_{kind}_{clock}"] = (-difference, clock)

    failures = list(misses)
    judged = []
    for key, (value, where) in sorted(residues.items()):
        if key in pending:
            judged.append(f"OPEN  {PREFIX}{key} {value:.3f} ns pessimistic at {where} (pending: {pending[key]})")
        else:
            failures.append(f"{PREFIX}{key} {value:.3f} ns pessimistic at {where}, not in {arguments.pending}")
    for key in sorted(set(pending) - set(residues)):
        failures.append(f"pending row {PREFIX}{key} covers no residue")

    verdict = "PASS" if not failures else "FAIL"
    note = f" with {len(judged)} residues open in {arguments.pending}" if judged and not failures else ""
    method = [
        "Each Liberty model of the hand-off was timed in OpenSTA, placed alone in a netlist, against the "
        "level it models, timed from its final netlist, parasitics and constraints. The block was timed "
        "flat, with the partition's netlist and parasitics under each of its instances. Both sides had "
        "zero port budgets, no uncertainty and no boundary drivers, as the models are written. The "
        "channel was timed at both ends of the window of clock pin slews that the flow's view script "
        "takes its figures at, each figure at the end where the view took it. The ocv pass times both "
        "sides with the SDC's derates, as the top times a model, and the nominal pass without. "
        f"Ports timed by path exceptions in the SDC ({', '.join(sorted(left_out)) or 'none'}) are left out.",
        "",
        "Each difference is the model's figure less the level's, in ns: the slack for setup and hold at "
        "the inputs, the arrival at the outputs for clock to output, and the clock tree path against the "
        "level's earliest and latest register. The table gives, for each figure, the worst difference "
        "that flatters the check it feeds and the worst pessimistic one, each over the ports and both "
        "edges.",
        "",
        f"The tolerance is {TOLERANCE['setup']:.3f} ns for figures that feed a setup check and "
        f"{TOLERANCE['hold']:.3f} ns for those that feed a hold check, a fifth of the smallest clock "
        "uncertainty that the SDCs of both levels give that check. Only the ocv pass is judged. A "
        "flattering difference beyond the tolerance is a miss. A pessimistic one is a residue, which "
        f"must stand in {arguments.pending} with its figure, side and cause.",
    ]
    header = ("Model", "Pass", "Setup", "Hold", "Out, latest", "Out, earliest", "Misses", "Residues")
    compact_table = table(header, compact)
    latency_table = table(("Model", "Pass", "Clock", "Earliest", "Model min", "Latest", "Model max"), clock_rows)
    compact_text = ("Each figure is given as the worst flattering difference and the worst pessimistic "
                    "one, in ns. Misses and residues count the arcs beyond the tolerance on each side.")
    latency_text = ("The clock latency to the registers, in ns, is the level's own earliest and latest "
                    "against the model's clock tree path.")
    method = [textwrap.fill(paragraph, 76) if paragraph else "" for paragraph in method]
    compact_text = textwrap.fill(compact_text, 76)
    latency_text = textwrap.fill(latency_text, 76)
    outcome = [*[f"MISS  {miss}" for miss in misses[:40]],
               *([f"... {len(misses) - 40} more misses"] if len(misses) > 40 else []),
               *judged, *[f"FAIL  {failure}" for failure in failures if failure not in misses]]
    record = [
        "=====================================",
        "Timing models against their levels",
        "=====================================",
        "",
        "Written by scripts/model_check.py from the hand-off views.",
        "",
        "1 Method",
        "========",
        "",
        *method,
        "",
        "2 Figures",
        "=========",
        "",
        compact_text,
        "",
        *compact_table,
        "",
        latency_text,
        "",
        *latency_table,
        "",
        *outcome,
        "",
        f"Verdict: MODEL CHECK {verdict}{note}, {len(misses)} misses, {len(residues)} residues.",
    ]
    with open(os.path.join(arguments.handoff, "model_check.rst"), "w") as file:
        file.write("\n".join(record) + "\n")
    with open(os.path.join(arguments.handoff, "model_check.rpt"), "w") as file:
        file.write("\n".join([*method, "", *table(("Model", "Pass", "Figure", "Arcs", "Unmatched", "Misses",
                                                   "Residues", "Most flattering (ns)", "Port, edge"), summary),
                              "", latency_text, "", *latency_table, "", *outcome, "",
                              *table(("Model", "Pass", "Figure", "Port", "Edge", "Level", "Model", "Difference"),
                                     details)]) + "\n")
    print("\n".join([*compact_table, "", *latency_table, "", *outcome]))
    print(f"MODEL CHECK {verdict}{note}: {len(misses)} misses, {len(residues)} residues, "
          f"see {arguments.handoff}/model_check.rpt")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as failure:
        print(f"FAIL  {failure}")
        print("MODEL CHECK FAIL")
        sys.exit(1)
