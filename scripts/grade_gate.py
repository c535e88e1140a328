#!/usr/bin/env python3
# ---------------------------------------------------------------
# grade_gate.py : the grade's gate before detailed routing
# ---------------------------------------------------------------
"""Usage: grade_gate.py LEVEL [--build DIR]

LEVEL is ibfb_channel_g128 or ibfb_g128. The channel goes on to detailed
routing only when its placed setup slack at the slow corner is within 5%
of the period and global routing left no overflow. The top goes on only
when, after its tree and steps (chains stitched, clocks propagated, the
grade channel's views), setup and hold meet at every corner in both modes,
and global routing left no overflow. Prints each figure and GATE PASS, or
GATE FAIL with the figures that miss; a missing or unread figure fails.
"""

import argparse
import os
import re
import sys

PERIOD = 7.8125
CORNERS = ["slow", "typ", "fast"]

# Level: [(summary, figure, floor)]
FIGURES = {
    "ibfb_channel_g128": [("3_place.func", "setup_slack_slow_ns", -0.05 * PERIOD)],
    "ibfb_g128": [(f"4_cts.{mode}", f"{check}_slack_{corner}_ns", 0.0)
                  for mode in ("func", "shift") for check in ("setup", "hold") for corner in CORNERS],
}


def summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def overflow(log):
    with open(log) as stream:
        text = stream.read()
    report = text.rfind("Final congestion report")
    match = re.search(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                      text[report:], re.MULTILINE) if report >= 0 else None
    if not match:
        raise ValueError(f"{log} has no final congestion report")
    return int(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(FIGURES))
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.build, arguments.level)

    misses = []
    for name, figure, floor in FIGURES[arguments.level]:
        path = os.path.join(folder, "reports", f"{name}.summary")
        try:
            value = float(summary(path)[figure])
        except (OSError, KeyError, ValueError) as error:
            misses.append(f"{name} {figure}: not read ({error})")
            continue
        verdict = "pass" if value >= floor else "FAIL"
        print(f"{verdict:5} {name:12} {figure:22} {value:8.3f} ns (floor {floor:.3f})")
        if value < floor:
            misses.append(f"{name} {figure} {value:.3f} ns")

    log = os.path.join(folder, "logs", "5_1_grt.log")
    try:
        total = overflow(log)
        print(f"{'pass' if total == 0 else 'FAIL':5} global route overflow {total}")
        if total:
            misses.append(f"global route overflow {total}")
    except (OSError, ValueError) as error:
        misses.append(f"global route overflow: not read ({error})")

    if misses:
        print(f"GATE FAIL {arguments.level}: " + "; ".join(misses))
        sys.exit(1)
    print(f"GATE PASS {arguments.level}")


if __name__ == "__main__":
    main()
