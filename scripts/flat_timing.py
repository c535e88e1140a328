#!/usr/bin/env python3
# ---------------------------------------------------------------
# flat_timing.py : flat timing and clk_smp figures of ibfb
# ---------------------------------------------------------------
"""Times a top level (ibfb, or another top of scripts/levels.py with --level)
flat, with its partition's netlist under u_channel0 to u_channel3, in one
OpenSTA session for each mode and corner, and judges the slacks and the
clk_smp figures against signoff/pending (rows flat_timing.LEVEL.ITEM)."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from levels import TOPS, constraints, partition, suffix

MODES = ["func", "shift"]

# Corner, cell Liberty, SRAM Liberty
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Clock targets in ns
SKEW_FLAT = 0.7
SKEW_CHANNEL = 0.5
INSERTION_TOP = 3.0
INSERTION_CHANNEL = 5.1

# Margins that the top's clocks keep under their targets over the spread
# of builds (implementation document, section on the margins of the top's
# clocks)
MARGIN_SKEW_FLAT = 0.6
MARGIN_INSERTION_TOP = 2.9

CHANNEL = "ibfb_channel"

CHANNELS = [f"u_channel{index}" for index in range(4)]


class Failure(Exception):
    pass


def pending_prefix(level):
    return f"flat_timing.{level}."


def read_pending(path, prefix):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    rows = {}
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix):
            rows[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def session_files(arguments, mode, corner, view=False):
    name, sram = CORNERS[corner]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = {
        "FLAT_CELL_LIB": os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{name}.lib"),
        "FLAT_SRAM_LIB": os.path.join(kit, "sg13g2_sram", "lib", f"RM_IHPSG13_2P_512x32_c2_bm_bist_{sram}.lib"),
        "FLAT_CHANNEL_NETLIST": arguments.channel_netlist,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_CHANNEL_SPEF": os.path.join(arguments.channel_parasitics, f"{name}.spef"),
        "FLAT_SDC": constraints(arguments.level, mode),
    }
    files["FLAT_TOP_SPEF"] = "" if arguments.no_top_spef else os.path.join(arguments.top_parasitics, f"{name}.spef")
    if view:
        stem = corner if mode == "func" else f"{mode}_{corner}"
        files["FLAT_CHANNEL_VIEW"] = os.path.join(arguments.channel_views, f"{CHANNEL}_{stem}.lib")
        del files["FLAT_CHANNEL_NETLIST"], files["FLAT_CHANNEL_SPEF"]
    return files


def run_session(arguments, mode, corner, view=False):
    files = session_files(arguments, mode, corner, view)
    missing = [path for path in files.values() if path and not os.path.exists(path)]
    if missing:
        raise Failure(f"{mode} {corner}: missing {', '.join(missing)}")
    stem = os.path.join(arguments.out, f"{mode}_{corner}" + ("_view" if view else ""))
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_PATH_REPORT=f"{stem}.paths", **files)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{mode} {corner}: sta ran past {arguments.timeout} s")
    log = run.stdout + run.stderr
    with open(f"{stem}.log", "w") as handle:
        handle.write(log)
    return parse_session(mode, corner, log, run.returncode, f"{stem}.log", view)


def parse_session(mode, corner, log, status, log_name, view=False):
    result = {"worst": {}, "sinks": {}, "clock_pins": {}, "pins": {}, "unannotated": [], "errors": []}
    in_sdc = False
    for line in log.splitlines():
        fields = line.split()
        if line.startswith("Error") or (in_sdc and line.startswith("Warning")):
            result["errors"].append(line)
        if not fields or fields[0] != "FLAT":
            continue
        if fields[1:3] == ["sdc", "begin"]:
            in_sdc = True
        elif fields[1:3] == ["sdc", "end"]:
            in_sdc = False
            result["sdc"] = True
        elif fields[1] == "annotation" and len(fields) == 8:
            result["annotation"] = {"listed": int(fields[3]), "loaded": int(fields[5]), "partial": int(fields[7])}
        elif fields[1] == "unannotated" and len(fields) == 3:
            result["unannotated"].append(fields[2])
        elif fields[1] == "worst" and len(fields) == 5 and fields[4] == "none":
            result["worst"][(fields[2], fields[3])] = None
        elif fields[1] == "worst" and len(fields) == 8:
            result["worst"][(fields[2], fields[3])] = {"slack": float(fields[4]), "role": fields[5],
                                                      "start": fields[6], "end": fields[7]}
        elif fields[1] == "sink" and len(fields) == 5:
            result["sinks"][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[1] == "clockpin" and len(fields) == 7:
            result["clock_pins"][fields[2]] = tuple(float(field) for field in fields[3:])
        elif fields[1] == "pin" and len(fields) == 5:
            result["pins"][fields[2]] = tuple(None if field == "none" else float(field) for field in fields[3:])
        elif fields[1] == "joined" and len(fields) == 4:
            result["joined"] = {"nets": int(fields[2]), "worst": float(fields[3])}
        elif fields[1] == "done":
            result["done"] = True
        else:
            result["errors"].append(f"unparsed line: {line}")
    problems = list(result["errors"])
    if status:
        problems.append(f"sta exited with {status}")
    for section in ("sdc", "annotation", "done") + (() if view else ("joined",)):
        if section not in result:
            problems.append(f"no {section} section")
    for check in ("setup", "hold"):
        for scope in ("all", "boundary"):
            if result["worst"].get((check, scope)) is None:
                problems.append(f"no worst {check} path ({scope})")
    if mode == "func" and not result["sinks"]:
        problems.append("no clk_smp sink timed")
    if sorted(result["clock_pins"]) != CHANNELS:
        problems.append("no clk_smp pin figures for every channel")
    if not result["pins"]:
        problems.append("no channel pin timed")
    if problems:
        raise Failure(f"{mode} {corner}: " + "; ".join(problems[:5]) + f" (see {log_name})")
    return result


def side_of(pin):
    for instance in CHANNELS:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def clock_figures(sinks):
    groups = {"top": {}, **{instance: {} for instance in CHANNELS}}
    for pin, times in sinks.items():
        groups[side_of(pin)][pin] = times
    for name, group in groups.items():
        if not group:
            raise Failure(f"no clk_smp sink in {name}")
    channel_sinks = {pin: times for name in CHANNELS for pin, times in groups[name].items()}

    def spread(group):
        late = [times[0] for times in group.values()]
        return max(late) - min(late)

    def latest(group):
        return max(times[0] for times in group.values())

    def earliest(group):
        return min(times[1] for times in group.values())

    figures = {
        "top_latest": latest(groups["top"]), "top_earliest": earliest(groups["top"]),
        "channel_latest": latest(channel_sinks), "channel_earliest": earliest(channel_sinks),
        "skew_flat": spread(sinks),
        "skew_channels": {name: spread(groups[name]) for name in CHANNELS},
        "latest_channels": {name: latest(groups[name]) for name in CHANNELS},
        "count_top": len(groups["top"]), "count_channel": len(channel_sinks),
        "first": min(sinks, key=lambda pin: sinks[pin][0]),
        "last": max(sinks, key=lambda pin: sinks[pin][0]),
    }
    return figures


def describe(path):
    return f"{path['slack']:8.3f}  {path['role']:9} {side_of(path['start'])} -> {side_of(path['end'])}  " \
           f"{path['start']} -> {path['end']}"


def write_session_report(arguments, mode, corner, result, items):
    name = CORNERS[corner][0]
    files = session_files(arguments, mode, corner)
    annotation = result["annotation"]
    lines = [
        f"{arguments.level} flat timing, mode {mode}, corner {name}",
        "",
        "Inputs",
        *[f"  {key[5:].lower():16} {value or 'none (development run, top nets not annotated)'}"
          for key, value in files.items()],
        "",
        f"Annotation: {annotation['listed']} drivers without parasitics, {annotation['loaded']} of them "
        f"with loads, {annotation['partial']} partly annotated",
        *[f"  unannotated {pin}" for pin in result["unannotated"][:20]],
        f"Nets joined across the channel pins: {result['joined']['nets']}, wire capacitance within "
        f"{result['joined']['worst']:.6f} pF of the totals in both SPEF files",
        "",
        "Worst paths (slack ns, check, start side -> end side, startpoint -> endpoint)",
    ]
    for check in ("setup", "hold"):
        for scope in ("all", "boundary"):
            lines.append(f"  {check:5} {scope:8} {describe(result['worst'][(check, scope)])}")
    if "clock" in result:
        figures = result["clock"]
        lines += [
            "",
            "clk_smp at its sinks, from the clk_smp port, with the SDC's 5% derates (ns)",
            f"  top sinks      {figures['count_top']:6}  latest {figures['top_latest']:7.3f}  "
            f"earliest {figures['top_earliest']:7.3f}",
            f"  channel sinks  {figures['count_channel']:6}  latest {figures['channel_latest']:7.3f}  "
            f"earliest {figures['channel_earliest']:7.3f}",
            f"  skew flat      {figures['skew_flat']:7.3f}  first {figures['first']}  last {figures['last']}",
            *[f"  {instance}  skew {value:7.3f}  latest {figures['latest_channels'][instance]:7.3f}"
              for instance, value in figures["skew_channels"].items()],
            "",
            "clk_smp at the channels' pins (ns): late, early, slew late, slew early",
            *[f"  {instance:10} " + " ".join(f"{value:7.3f}" for value in values)
              for instance, values in sorted(result["clock_pins"].items())],
        ]
    lines += ["", "Items"]
    lines += [f"  {status:5} {key:28} {value:8.3f}  limit {limit}" for key, value, limit, status in items]
    lines += ["", f"Full paths: {mode}_{corner}.paths, log: {mode}_{corner}.log", ""]
    with open(os.path.join(arguments.out, f"{mode}_{corner}.rpt"), "w") as handle:
        handle.write("\n".join(lines))


def judge(key, value, limit, lower, pending):
    met = value >= limit if lower else value <= limit
    if met:
        return "PASS"
    return "OPEN" if key in pending else "FAIL"


def make_parser():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=TOPS, default="ibfb")
    parser.add_argument("--build", default="build")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--top-netlist", help="default BUILD/LEVEL/6_final.v")
    parser.add_argument("--channel-netlist", help="default BUILD/PARTITION/6_final.v, the level's partition")
    parser.add_argument("--top-parasitics", help="default BUILD/signoff/LEVEL/parasitics")
    parser.add_argument("--channel-parasitics", help="default BUILD/signoff/PARTITION/parasitics")
    parser.add_argument("--channel-views", help="default BUILD/PARTITION/views")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: leave the top's nets unannotated; the run always fails")
    parser.add_argument("--out", help="default BUILD/flat, or BUILD/flat_g128 for the grade's top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser


# Files left unset, from the level, its partition and the build folder;
# each level's output folder ends in the level's own suffix
def resolve(arguments, out):
    build, level = arguments.build, arguments.level
    channel = partition(level)
    defaults = {
        "top_netlist": os.path.join(build, level, "6_final.v"),
        "channel_netlist": os.path.join(build, channel, "6_final.v"),
        "top_parasitics": os.path.join(build, "signoff", level, "parasitics"),
        "channel_parasitics": os.path.join(build, "signoff", channel, "parasitics"),
        "channel_views": os.path.join(build, channel, "views"),
        "out": os.path.join(build, out + suffix(level)),
    }
    for key, value in defaults.items():
        if getattr(arguments, key) is None:
            setattr(arguments, key, value)
    return arguments


def main():
    parser = make_parser()
    arguments = resolve(parser.parse_args(), "flat")
    if "PDK_ROOT" not in os.environ:
        print("FLAT TIMING FAIL PDK_ROOT is not set")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    try:
        pending = read_pending(arguments.pending, pending_prefix(arguments.level))
    except Failure as error:
        pending = {}
        failures.append(str(error))

    sessions = [(mode, corner) for mode in MODES if mode in arguments.modes
                for corner in CORNERS if corner in arguments.corners]
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(run_session, arguments, *session) for session in sessions}
        for session, future in futures.items():
            try:
                results[session] = future.result()
            except Failure as error:
                failures.append(str(error))

    # Items of each session: slacks at least 0, clock figures within target
    measured, missed, summary = set(), set(), []
    for (mode, corner), result in results.items():
        if not arguments.no_top_spef and result["unannotated"]:
            failures.append(f"{mode} {corner}: {len(result['unannotated'])} loaded nets unannotated, "
                            f"first {result['unannotated'][0]}")
        items = []
        for check in ("setup", "hold"):
            items.append((f"{check}_{mode}_{corner}", result["worst"][(check, "all")]["slack"], 0.0))
            items.append((f"boundary_{check}_{mode}_{corner}", result["worst"][(check, "boundary")]["slack"], 0.0))
        if mode == "func":
            try:
                figures = result["clock"] = clock_figures(result["sinks"])
            except Failure as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            items.append((f"skew_flat_{corner}", figures["skew_flat"], SKEW_FLAT))
            items.append((f"skew_flat_margin_{corner}", figures["skew_flat"], MARGIN_SKEW_FLAT))
            items.append((f"skew_channel_{corner}", max(figures["skew_channels"].values()), SKEW_CHANNEL))
            if corner == "slow":
                items.append(("insertion_top", figures["top_latest"], INSERTION_TOP))
                items.append(("insertion_top_margin", figures["top_latest"], MARGIN_INSERTION_TOP))
                items.append(("insertion_channel", figures["channel_latest"], INSERTION_CHANNEL))
        judged = []
        for key, value, limit in items:
            status = judge(key, value, limit, key.startswith(("setup", "hold", "boundary")), pending)
            measured.add(key)
            if status == "OPEN":
                missed.add(key)
            elif status == "FAIL":
                failures.append(f"{key} {value:.3f} ns, limit {limit} ns")
            judged.append((key, value, limit, status))
        write_session_report(arguments, mode, corner, result, judged)
        summary.append((mode, corner, result, judged))

    # Summary table
    lines = [f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'b.setup':>8} {'b.hold':>8} "
             f"{'skew':>7} {'skew ch':>7} {'ins top':>7} {'ins ch':>7}"]
    for mode, corner, result, judged in summary:
        worst = result["worst"]
        row = f"{mode:6} {corner:6}"
        for check, scope in (("setup", "all"), ("hold", "all"), ("setup", "boundary"), ("hold", "boundary")):
            row += f" {worst[(check, scope)]['slack']:8.3f}"
        if "clock" in result:
            figures = result["clock"]
            row += f" {figures['skew_flat']:7.3f} {max(figures['skew_channels'].values()):7.3f}"
            row += f" {figures['top_latest']:7.3f} {figures['channel_latest']:7.3f}"
        lines.append(row)
    lines.append("")
    for mode, corner, result, judged in summary:
        for key, value, limit, status in judged:
            note = f"  (pending: {pending[key]})" if status == "OPEN" else ""
            lines.append(f"{status:5} {key:28} {value:8.3f} ns  limit {limit}{note}")
    for key in sorted(set(pending) - missed):
        if key in measured:
            failures.append(f"pending row {pending_prefix(arguments.level)}{key} covers no miss")
        else:
            lines.append(f"NOTE  pending row {pending_prefix(arguments.level)}{key} not judged in this run")
    if arguments.no_top_spef:
        failures.append("development run: top nets not annotated")
    conclude(arguments.out, lines, failures, "FLAT TIMING",
             f" with {len(missed)} items open in {arguments.pending}" if missed else "")


def conclude(out, lines, failures, verdict, note=""):
    """Writes the summary with its failures, prints it and the verdict, and exits 1 on a failure."""
    lines = lines + [f"FAIL  {failure}" for failure in failures]
    text = "\n".join(lines)
    with open(os.path.join(out, "summary.rpt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    if failures:
        print(f"{verdict} FAIL " + "; ".join(failures)[:400])
        sys.exit(1)
    print(f"{verdict} PASS{note}")


if __name__ == "__main__":
    main()
