#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py : timing models against their levels' own timing
# ---------------------------------------------------------------
"""Usage: model_check.py [--handoff DIR] [--work DIR] [--threads N]

Times each hand-off Liberty model, placed alone in a netlist, and the
level it models, from its final netlist, parasitics and constraints, in
OpenSTA with zero port budgets and no uncertainty, for each mode and
corner. Compares setup and hold at the inputs, clock to output at the
latest and earliest, and the clock latency, and writes DIR/model_check.rpt
(every port) and DIR/model_check.rst (the summary for a run record).
Ends in MODEL CHECK PASS or MODEL CHECK FAIL.
"""

import argparse
import os
import re
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

from handoff_check import CORNERS, MODES, PARTITION, TOP, kit_libraries, run, table, write_wrapper

HERE = os.path.dirname(os.path.abspath(__file__))

# Agreement needed for integration, in ns, a fifth of the smallest
# uncertainty that the SDCs of both levels give the check it feeds: 0.25 ns
# for setup at clk_smp, 0.05 ns for hold. An error within it uses up no
# more than a fifth of the margin that the top's timing keeps for it.
TOLERANCE = {"setup": 0.050, "hold": 0.010}

PASSES = ["ocv", "nominal"]

# Figure, port direction, path side, quantity, check it feeds
FIGURES = [
    ("setup", "input", "max", "slack", "setup"),
    ("hold", "input", "min", "slack", "hold"),
    ("clock to output, latest", "output", "max", "arrival", "setup"),
    ("clock to output, earliest", "output", "min", "arrival", "hold"),
]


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


# Edge at the partition's clock pin that the flow's view script writes its
# models with, by corner, so that the level is timed with the same edge
def partition_clock_slew(corner):
    text = open(os.path.join(HERE, "..", "flow", "views.tcl")).read()
    table = re.search(r"set clock_pin_slew \{([^}]*)\}", text)
    port = re.search(r"set_input_transition \[dict get \$clock_pin_slew \$corner\] \[get_ports (\S+)\]", text)
    if not table and not port:
        return ""
    if not table or not port:
        raise Failure("flow/views.tcl sets a clock pin slew that this check cannot read")
    slews = dict(zip(*[iter(table.group(1).split())] * 2))
    return f"{port.group(1)} {slews[corner]}"


def session(arguments, label, libs, netlist, top, spef, sdc, ports, clock_slew=""):
    log = os.path.join(arguments.work, f"{label}.log")
    code, output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        os.path.join(HERE, "model_check.tcl")],
                       {"LIBS": " ".join(libs), "NETLIST": netlist, "TOP": top, "SPEF": spef,
                        "SDC": sdc, "PORTS": ports, "CLOCK_SLEW": clock_slew}, log)
    if code or re.search(r"^Error", output, re.M):
        raise Failure(f"{label}: OpenSTA exit {code}, see {log}")
    timing, latency = {}, {}
    for line in output.splitlines():
        words = line.split()
        if line.startswith("MODEL port "):
            key = tuple(words[2:7])
            timing[key] = None if words[7] == "none" else (float(words[7]), float(words[8]))
        elif line.startswith("MODEL latency "):
            latency[tuple(words[2:4])] = (float(words[4]), float(words[5]))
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
    label = f"{level}_{mode}_{corner}"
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
    clock_slew = ""
    if level == TOP:
        libs.append(os.path.join(handoff, "lib", f"{PARTITION}_{mode}_{corner}.lib"))
    else:
        clock_slew = partition_clock_slew(corner)
    block, latency = session(arguments, f"{label}.block", libs, netlist, level, spef, sdc, ports, clock_slew)
    model, _ = session(arguments, f"{label}.model", [model_lib], wrapper, f"{level}_model", "", model_sdc, ports)

    excepted = excepted_ports(sdc)
    rows = []
    for key in sorted(set(block) | set(model)):
        timing_pass, direction, port, edge, side = key
        if port in excepted:
            continue
        figure, quantity = next((name, quantity) for name, kind, bound, quantity, _ in FIGURES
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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/h-model")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    jobs = [(level, mode, corner) for level in (PARTITION, TOP) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: compare(arguments, *job), jobs))

    summary, compact, details, clock_rows, left_out, failed = [], [], [], [], set(), 0
    for label, rows, latencies, excepted in results:
        left_out.update(excepted)
        for timing_pass in PASSES:
            worst_figures, beyond_count = [], 0
            for figure, _, _, _, check in FIGURES:
                members = [row for row in rows if row[0] == timing_pass and row[1] == figure]
                unmatched = [row for row in members if row[6] is None]
                measured = [row for row in members if row[6] is not None]
                worst = max(measured, key=lambda row: abs(row[6]), default=None)
                beyond = [row for row in measured if abs(row[6]) > TOLERANCE[check]]
                beyond_count += len(beyond) + len(unmatched)
                worst_figures.append(number(worst[6]) if worst else "none")
                if members:
                    summary.append((label, timing_pass, figure, len(members), len(unmatched), len(beyond),
                                    number(worst[6]) if worst else "none",
                                    f"{worst[2]} {worst[3]}" if worst else ""))
            if timing_pass == "ocv":
                failed += beyond_count
            compact.append((label, timing_pass, *worst_figures, beyond_count))
        details += [(label, *row[:4], number(row[4]), number(row[5]), number(row[6])) for row in rows]
        for timing_pass, clock, early, late, model_early, model_late in latencies:
            beyond = [value for value, ours, check in ((early, model_early, "hold"), (late, model_late, "setup"))
                      if ours is None or abs(ours - value) > TOLERANCE[check]]
            if timing_pass == "nominal":
                failed += len(beyond)
            clock_rows.append((label, timing_pass, clock, f"{early:.3f}", plain(model_early), f"{late:.3f}",
                               plain(model_late)))

    verdict = "PASS" if not failed else "FAIL"
    method = [
        "Each Liberty model of the hand-off was timed in OpenSTA, placed alone in a netlist, against the "
        "level it models, timed from its final netlist, parasitics and constraints. Both sides had zero "
        "port budgets, no uncertainty and no boundary drivers, as the models are written, and the "
        "channel's clock pin had the edge that the flow's view script gives it. Each figure is "
        "the model's less the level's own, in ns, worst over the ports and both edges: the slack for "
        "setup and hold at the inputs, and the arrival at the outputs for clock to output. Beyond counts "
        "the arcs outside the tolerance. The ocv rows "
        "time both sides with the SDC's derates, as the top times a model, and the nominal rows without. "
        f"Ports timed by path exceptions in the SDC ({', '.join(sorted(left_out)) or 'none'}) are left out.",
        "",
        f"The tolerance is {TOLERANCE['setup']:.3f} ns for figures that feed a setup check and "
        f"{TOLERANCE['hold']:.3f} ns for those that feed a hold check, a fifth of the smallest clock "
        "uncertainty that the SDCs of both levels give that check. A model within it uses up at most a "
        "fifth of the margin that the top keeps for the path. It is judged on the ocv rows and on the "
        "nominal clock latency.",
    ]
    compact_table = table(("Model", "Pass", "Setup", "Hold", "Out, latest", "Out, earliest", "Beyond"), compact)
    latency_table = table(("Model", "Pass", "Clock", "Earliest", "Model min", "Latest", "Model max"), clock_rows)
    latency_text = ("The clock latency to the registers, in ns, is the level's own earliest and latest "
                    "against the model's clock tree path.")
    method = [textwrap.fill(paragraph, 76) if paragraph else "" for paragraph in method]
    latency_text = textwrap.fill(latency_text, 76)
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
        *compact_table,
        "",
        latency_text,
        "",
        *latency_table,
        "",
        f"Verdict: MODEL CHECK {verdict}, {failed} figures unmatched or beyond the tolerance.",
    ]
    with open(os.path.join(arguments.handoff, "model_check.rst"), "w") as file:
        file.write("\n".join(record) + "\n")
    with open(os.path.join(arguments.handoff, "model_check.rpt"), "w") as file:
        file.write("\n".join([*method, "", *table(("Model", "Pass", "Figure", "Arcs", "Unmatched", "Beyond",
                                                   "Worst (ns)", "Port, edge"), summary),
                              "", latency_text, "", *latency_table, "",
                              *table(("Model", "Pass", "Figure", "Port", "Edge", "Level", "Model", "Difference"),
                                     details)]) + "\n")
    print("\n".join([*compact_table, "", *latency_table]))
    print(f"MODEL CHECK {verdict}: {failed} figures unmatched or beyond tolerance, "
          f"see {arguments.handoff}/model_check.rpt")
    sys.exit(0 if verdict == "PASS" else 1)

if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as failure:
        print(f"FAIL  {failure}")
        print("MODEL CHECK FAIL")
        sys.exit(1)
