#!/usr/bin/env python3
# ---------------------------------------------------------------
# view_check.py : channel timing views against flat timing
# ---------------------------------------------------------------
"""Times the top with the channel's timing view of each mode and corner, and
compares the channel's clock latency and the slack at each of its pins with
the flat sessions that flat_timing.py left in its folder. A difference of
more than 50 ps fails."""

import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing as flat  # noqa: E402

TOLERANCE = 0.05
PREFIX = "view_check.ibfb_channel."


def view_latency(path):
    text = open(path).read()
    latency = {}
    for kind in ("min", "max"):
        found = re.search(rf'timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{{\s*'
                          rf'values\("([-0-9.eE+]+)"\)', text)
        if not found:
            raise flat.Failure(f"{path}: no {kind}_clock_tree_path")
        latency[kind] = float(found[1])
    return latency


def flat_session(arguments, mode, corner):
    log = os.path.join(arguments.flat, f"{mode}_{corner}.log")
    if not os.path.exists(log):
        raise flat.Failure(f"{log} is missing: run flat_timing.py first")
    return flat.parse_session(mode, corner, open(log).read(), 0, log)


def compare(arguments, mode, corner):
    flat_result = flat_session(arguments, mode, corner)
    view_result = flat.run_session(arguments, mode, corner, view=True)
    rows, misses, worst_item = [], [], {}

    # Latency of each channel behind its pin
    if mode == "func":
        stem = corner
        view = view_latency(flat.session_files(arguments, mode, corner, True)["FLAT_CHANNEL_VIEW"])
        for instance in flat.CHANNELS:
            sinks = [times for pin, times in flat_result["sinks"].items() if pin.startswith(instance + "/")]
            if not sinks:
                raise flat.Failure(f"{mode} {corner}: no flat sink in {instance}")
            late, early = flat_result["clock_pins"][instance][:2]
            measured = {"max": max(times[0] for times in sinks) - late,
                        "min": min(times[1] for times in sinks) - early}
            for kind in ("min", "max"):
                difference = view[kind] - measured[kind]
                rows.append((f"latency {kind} {instance}", view[kind], measured[kind], difference))
                worst_item[f"latency_{corner}"] = max(worst_item.get(f"latency_{corner}", 0.0), abs(difference))
                if abs(difference) > TOLERANCE:
                    misses.append(f"{mode} {stem} {instance} {kind} latency: view {view[kind]:.3f}, "
                                  f"flat {measured[kind]:.3f} ns")
        for instance in flat.CHANNELS:
            view_pin = view_result["clock_pins"][instance]
            flat_pin = flat_result["clock_pins"][instance]
            rows.append((f"pin arrival {instance}", view_pin[0], flat_pin[0], view_pin[0] - flat_pin[0]))
            rows.append((f"pin slew {instance}", view_pin[2], flat_pin[2], view_pin[2] - flat_pin[2]))

    # Slack at each channel pin, setup and hold
    compared = 0
    for check, index in (("setup", 0), ("hold", 1)):
        worst = None
        for pin, flat_slacks in sorted(flat_result["pins"].items()):
            if pin not in view_result["pins"]:
                raise flat.Failure(f"{mode} {corner}: {pin} is not in the view session")
            view_slack, flat_slack = view_result["pins"][pin][index], flat_slacks[index]
            if (view_slack is None) != (flat_slack is None):
                misses.append(f"{mode} {corner} {pin} {check}: timed in one session only")
                continue
            if view_slack is None:
                continue
            compared += 1
            difference = view_slack - flat_slack
            worst_item[f"pins_{mode}_{corner}"] = max(worst_item.get(f"pins_{mode}_{corner}", 0.0), abs(difference))
            if worst is None or abs(difference) > abs(worst[3]):
                worst = (pin, view_slack, flat_slack, difference)
            if abs(difference) > TOLERANCE:
                misses.append(f"{mode} {corner} {pin} {check}: view {view_slack:.3f}, flat {flat_slack:.3f} ns")
        if worst:
            rows.append((f"{check} slack {worst[0]}", *worst[1:]))
    if not compared:
        raise flat.Failure(f"{mode} {corner}: no channel pin compared")
    return rows, misses, compared, worst_item


def main():
    parser = flat.make_parser()
    parser.description = __doc__
    parser.set_defaults(out="build/view_check")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat sessions")
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        print("VIEW CHECK FAIL PDK_ROOT is not set")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    try:
        pending = flat.read_pending(arguments.pending, PREFIX)
    except flat.Failure as error:
        pending = {}
        failures.append(str(error))
    sessions = [(mode, corner) for mode in flat.MODES if mode in arguments.modes
                for corner in flat.CORNERS if corner in arguments.corners]
    lines, judged, missed = [], [], set()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(compare, arguments, *session) for session in sessions}
        for (mode, corner), future in futures.items():
            try:
                rows, misses, compared, worst_item = future.result()
            except flat.Failure as error:
                failures.append(str(error))
                continue
            lines.append(f"{mode} {corner}: {compared} pin slacks compared, {len(misses)} beyond {TOLERANCE} ns")
            lines.append(f"  {'figure':52} {'view':>8} {'flat':>8} {'diff':>8}")
            lines += [f"  {name:52} {view:8.3f} {measured:8.3f} {difference:8.3f}"
                      for name, view, measured, difference in rows]
            lines += [f"  MISS {miss}" for miss in misses[:20]]
            if len(misses) > 20:
                lines.append(f"  ... {len(misses) - 20} more")
            lines.append("")
            for key, value in sorted(worst_item.items()):
                status = flat.judge(key, value, TOLERANCE, False, pending)
                if status == "OPEN":
                    missed.add(key)
                elif status == "FAIL":
                    failures.append(f"{key} {value:.3f} ns, limit {TOLERANCE} ns")
                note = f"  (pending: {pending[key]})" if status == "OPEN" else ""
                judged.append(f"{status:5} {key:28} {value:8.3f} ns  limit {TOLERANCE}{note}")
    lines += judged
    for key in sorted(set(pending) - missed):
        if any(line.split()[1] == key for line in judged):
            failures.append(f"pending row {PREFIX}{key} covers no miss")
        else:
            lines.append(f"NOTE  pending row {PREFIX}{key} not judged in this run")
    flat.conclude(arguments.out, lines, failures, "VIEW CHECK",
                  f" with {len(missed)} items open in {arguments.pending}" if missed else "")


if __name__ == "__main__":
    main()
