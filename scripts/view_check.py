#!/usr/bin/env python3
# ---------------------------------------------------------------
# view_check.py : channel timing views against flat timing
# ---------------------------------------------------------------
"""Times a top level (ibfb, or another top with --level) with its partition's
timing view of each mode and corner, and compares the channel's clock
latency and the slack at each of its pins with the flat sessions that
flat_timing.py left in its folder. A pin slack may differ from flat timing
by 50 ps for setup and 10 ps for hold, and beyond that only on the
pessimistic side, with a row in signoff/pending (rows keyed
view_check.PARTITION.ITEM, shared by the tops of one partition)."""

import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing as flat  # noqa: E402
from levels import partition, suffix  # noqa: E402

TOLERANCE = {"setup": 0.050, "hold": 0.010}
LATENCY_TOLERANCE = 0.050

# The reset pin is left out. Flat timing bounds it by the top's
# set_max_delay, and the view by the channel's, which give different
# figures with no register check between them to compare.
LEFT_OUT = ("rst_smp_n",)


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


# The view session is flat_timing.tcl with the channel's timing view in
# place of its netlist, and reads each pin by the worst path through it,
# as the flat session does.
def view_session(arguments, mode, corner):
    return flat.run_session(arguments, mode, corner, view=True)


def flat_session(arguments, mode, corner):
    log = os.path.join(arguments.flat, f"{mode}_{corner}.log")
    if not os.path.exists(log):
        raise flat.Failure(f"{log} is missing: run flat_timing.py first")
    return flat.parse_session(mode, corner, open(log).read(), 0, log)


def compare(arguments, mode, corner):
    flat_result = flat_session(arguments, mode, corner)
    view_result = view_session(arguments, mode, corner)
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
                if abs(difference) > LATENCY_TOLERANCE:
                    misses.append(f"{mode} {stem} {instance} {kind} latency: view {view[kind]:.3f}, "
                                  f"flat {measured[kind]:.3f} ns")
        for instance in flat.CHANNELS:
            view_pin = view_result["clock_pins"][instance]
            flat_pin = flat_result["clock_pins"][instance]
            rows.append((f"pin arrival {instance}", view_pin[0], flat_pin[0], view_pin[0] - flat_pin[0]))
            rows.append((f"pin slew {instance}", view_pin[2], flat_pin[2], view_pin[2] - flat_pin[2]))

    # Slack at each channel pin, setup and hold
    # A view slack above flat timing is optimistic, one below pessimistic.
    compared = 0
    for check, index in (("setup", 0), ("hold", 1)):
        worst = {"optimistic": None, "pessimistic": None}
        for pin, flat_slacks in sorted(flat_result["pins"].items()):
            if pin.split("/")[-1] in LEFT_OUT:
                continue
            if pin not in view_result["pins"]:
                raise flat.Failure(f"{mode} {corner}: {pin} is not in the view session")
            view_slack, flat_slack = view_result["pins"][pin][index], flat_slacks[index]
            if (view_slack is None) != (flat_slack is None):
                misses.append(f"{mode} {corner} {pin} {check}: timed in one session only")
                worst_item[f"{check}_untimed_{mode}_{corner}"] = \
                    worst_item.get(f"{check}_untimed_{mode}_{corner}", 0) + 1
                continue
            if view_slack is None:
                continue
            compared += 1
            difference = view_slack - flat_slack
            side = "optimistic" if difference > 0 else "pessimistic"
            key = f"{check}_{side}_{mode}_{corner}"
            worst_item[key] = max(worst_item.get(key, 0.0), abs(difference))
            if worst[side] is None or abs(difference) > abs(worst[side][3]):
                worst[side] = (pin, view_slack, flat_slack, difference)
            if abs(difference) > TOLERANCE[check]:
                misses.append(f"{mode} {corner} {pin} {check}, {side}: view {view_slack:.3f}, "
                              f"flat {flat_slack:.3f} ns")
        for side, found in worst.items():
            if found:
                rows.append((f"{check} slack, {side}, {found[0]}", *found[1:]))
    if not compared:
        raise flat.Failure(f"{mode} {corner}: no channel pin compared")
    return rows, misses, compared, worst_item


def main():
    parser = flat.make_parser()
    parser.description = __doc__
    parser.add_argument("--flat", help="folder of the flat sessions, default that of flat_timing.py")
    arguments = flat.resolve(parser.parse_args(), "view_check")
    if arguments.flat is None:
        arguments.flat = os.path.join(arguments.build, "flat" + suffix(arguments.level))
    if "PDK_ROOT" not in os.environ:
        print("VIEW CHECK FAIL PDK_ROOT is not set")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)

    prefix = f"view_check.{partition(arguments.level)}."
    failures = []
    try:
        pending = flat.read_pending(arguments.pending, prefix)
    except flat.Failure as error:
        pending = {}
        failures.append(str(error))
    sessions = [(mode, corner) for mode in flat.MODES if mode in arguments.modes
                for corner in flat.CORNERS if corner in arguments.corners]
    lines, judged, missed, listed = [], [], set(), set()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(compare, arguments, *session) for session in sessions}
        for (mode, corner), future in futures.items():
            try:
                rows, misses, compared, worst_item = future.result()
            except flat.Failure as error:
                failures.append(str(error))
                continue
            lines.append(f"{mode} {corner}: {compared} pin slacks compared, {len(misses)} figures beyond "
                         f"the tolerance ({', '.join(LEFT_OUT)} left out)")
            lines.append(f"  {'figure':60} {'view':>8} {'flat':>8} {'diff':>8}")
            lines += [f"  {name:60} {view:8.3f} {measured:8.3f} {difference:8.3f}"
                      for name, view, measured, difference in rows]
            lines += [f"  MISS {miss}" for miss in misses[:20]]
            if len(misses) > 20:
                lines.append(f"  ... {len(misses) - 20} more")
            lines.append("")
            for key, value in sorted(worst_item.items()):
                kind = key.split("_")[0]
                if "_untimed_" in key:
                    limit, unit = 0, "pins"
                else:
                    limit, unit = TOLERANCE.get(kind, LATENCY_TOLERANCE), "ns"
                status = flat.judge(key, value, limit, False, pending)
                # An optimistic view is a miss that fails even where the
                # pending file lists it
                if status == "OPEN" and ("_optimistic_" in key or "_untimed_" in key):
                    status = "FAIL"
                    listed.add(key)
                if status == "OPEN":
                    missed.add(key)
                elif status == "FAIL":
                    failures.append(f"{key} {value:.3f} {unit}, limit {limit} {unit}")
                note = f"  (pending: {pending[key]})" if key in pending and status != "PASS" else ""
                judged.append(f"{status:5} {key:34} {value:8.3f} {unit:4} limit {limit}{note}")
    lines += judged
    for key in sorted(set(pending) - missed - listed):
        if any(line.split()[1] == key for line in judged):
            failures.append(f"pending row {prefix}{key} covers no miss")
        else:
            lines.append(f"NOTE  pending row {prefix}{key} not judged in this run")
    flat.conclude(arguments.out, lines, failures, "VIEW CHECK",
                  f" with {len(missed)} items open in {arguments.pending}" if missed else "")


if __name__ == "__main__":
    main()
