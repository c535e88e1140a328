#!/usr/bin/env python3
# ---------------------------------------------------------------
# derate_view.py : the SDC's derates carried into a timing view
# ---------------------------------------------------------------
"""write_timing_model leaves the SDC's early and late derates out of the
model. The top's own derates reach the model's delay arcs, but not its
setup and hold constraints, nor the clock tree path that the top's tree is
balanced against. This rewrites those values in place.

A setup constraint V is the internal data path D less the clock path C plus
the register's setup, so the derated value is V + d (D + C), with D + C close
to V + 2C. A hold constraint is C less D plus the hold, so the derated value
is V + d (C + D), with C + D close to 2C - V. C is taken midway between the
view's shortest and longest clock tree path, which is within a fifth of
their spread of any register's own."""

import re
import sys

DERATE = 0.05


def main():
    path = sys.argv[1]
    text = open(path).read()
    paths = {}
    for kind in ("min", "max"):
        found = re.search(rf'(timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{{\s*'
                          rf'values\(")([-0-9.eE+]+)("\))', text)
        if not found:
            sys.exit(f"derate_view: {path} has no {kind}_clock_tree_path")
        paths[kind] = float(found[2])
    clock = (paths["min"] + paths["max"]) / 2

    def scaled(group, factor):
        return group[1] + re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                                 lambda number: f"{float(number[0]) * factor:.5f}", group[2])

    for kind, factor in (("min", 1 - DERATE), ("max", 1 + DERATE)):
        text = re.sub(rf'(timing_type\s*:\s*{kind}_clock_tree_path\s*;)((?:\s*cell_\w+\([^)]*\)\s*\{{[^}}]*\}})+)',
                      lambda group: scaled(group, factor), text)

    def constraint(group):
        setup = "setup_rising" in group[1]

        def value(number):
            figure = float(number[0])
            return f"{figure + DERATE * ((figure + 2 * clock) if setup else (2 * clock - figure)):.5f}"

        body = re.sub(r'values\(([^)]*)\)', lambda values: "values(" + re.sub(
            r"-?\d+\.\d+(?:[eE][-+]?\d+)?", value, values[1]) + ")", group[2])
        return group[1] + body

    text, count = re.subn(r'(timing_type\s*:\s*(?:setup|hold)_rising\s*;)((?:\s*\w+_constraint\([^)]*\)\s*\{[^}]*\})+)',
                          constraint, text)
    if not count:
        sys.exit(f"derate_view: {path} has no setup or hold constraint")
    open(path, "w").write(text)
    print(f"derate_view: {count} constraints and the clock tree paths of {path} derated by {DERATE}")


if __name__ == "__main__":
    main()
