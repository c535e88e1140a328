#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_report.py : clk_smp skew and insertion delay by corner
# ---------------------------------------------------------------
"""Usage: clock_report.py LEVEL [--stage STAGE] [--build DIR] [--pending FILE]

LEVEL is a channel level of scripts/levels.py. Times BUILD/LEVEL/STAGE.odb
(default: the latest of 6_final, 5_2_route, 4_cts) in one OpenROAD session
per corner, with the level's functional constraints on the built tree, and
prints the insertion delay and skew among the clk_smp sinks (registers and
SRAM clock pins, clock gates aside). Exits non-zero on a miss of the
targets that signoff/pending does not hold (rows keyed
clock_report.LEVEL.ITEM), or when a pending row covers no miss.
"""

import argparse
import os
import subprocess
import sys
import tempfile

import levels

CORNERS = ["slow", "typ", "fast"]

# Targets in ns by design: skew at every corner, insertion at the slow
# corner. The top's sinks include the channels', so its figures come from
# flat timing (flat_timing.py), not from here
TARGETS = {
    "ibfb_channel": {"skew": 0.5, "insertion": 1.8},
}

MEASURE = r"""
source $::env(FLOW_DIR)/common.tcl
set corners [list $::env(CORNER)]
load_stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints func
if {[string match 3_* $::env(STAGE)] || [string match 4_* $::env(STAGE)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match *slgcp* [[[$pin instance] cell] name]]} {
        lappend sinks $pin
    }
}
foreach inst [get_cells -quiet -filter "is_macro==1" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
        lappend sinks $pin
    }
}
foreach name {A_CLK B_CLK} {
    foreach pin [get_pins -quiet */$name] {
        lappend sinks $pin
    }
}
foreach pin [lsort -unique $sinks] {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk_smp] < 0} {
        continue
    }
    puts "SINK [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
"""


def read_pending(path, level):
    return levels.pending_rows(path, f"clock_report.{level}.")


def measure(level, stage, corner, build):
    environment = dict(os.environ, DESIGN=levels.design(level), STAGE=stage, CORNER=corner,
                       RESULT_DIR=os.path.join(build, level), REPORT_DIR=os.path.join(build, level, "reports"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE)
    try:
        run = subprocess.run(["openroad", "-no_init", "-threads", os.environ.get("THREADS", "8"), "-exit",
                              script.name], env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    sinks = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SINK":
            sinks[fields[1]] = (float(fields[2]), float(fields[3]))
    if run.returncode or not sinks:
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"FAIL  {level} {stage} {corner}: no clk_smp sink timed")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=[level for level in levels.LEVELS if levels.design(level) in TARGETS])
    parser.add_argument("--stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    stage = arguments.stage
    if not stage:
        stages = [name for name in ("6_final", "5_2_route", "4_cts")
                  if os.path.exists(os.path.join(arguments.build, arguments.level, f"{name}.odb"))]
        if not stages:
            sys.exit(f"FAIL  {arguments.level}: no clock tree database")
        stage = stages[0]
    os.environ.update(FLOW_DIR=levels.flow_folder(arguments.level), SDC_DIR=levels.constraints_folder(arguments.level))
    for name in ("PLATFORM_DIR", "TECH_LEF", "CELL_LEF", "CELL_LIB_SLOW", "MACRO_LIBS_SLOW", "DONT_USE_CELLS"):
        if name not in os.environ:
            sys.exit(f"FAIL  {name} is not set: run through make clock-report-LEVEL")

    target = TARGETS[levels.design(arguments.level)]
    pending = read_pending(arguments.pending, arguments.level)
    missed, failed = set(), 0
    print(f"{arguments.level} {stage}: clk_smp sinks, late arrival from the clock port (ns)")
    print(f"{'corner':8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for corner in CORNERS:
        sinks = measure(arguments.level, stage, corner, arguments.build)
        late = [value[0] for value in sinks.values()]
        skew = max(late) - min(late)
        print(f"{corner:8} {len(late):6} {min(late):7.3f} {sum(late) / len(late):7.3f} {max(late):7.3f} {skew:7.3f}")
        items = [(f"skew_{corner}", skew, target["skew"])]
        if corner == "slow":
            items.append(("insertion_slow", max(late), target["insertion"]))
            first = min(sinks, key=lambda name: sinks[name][0])
            last = max(sinks, key=lambda name: sinks[name][0])
            print(f"         earliest {first}, latest {last}")
        for key, value, limit in items:
            if value <= limit:
                status = "PASS"
            elif key in pending:
                status = "OPEN"
                missed.add(key)
            else:
                status = "FAIL"
                failed += 1
            note = f" (pending: {pending[key]})" if status == "OPEN" else ""
            print(f"{status:5} {key} {value:.3f} ns, limit {limit} ns{note}")
    for key in sorted(set(pending) - missed):
        print(f"FAIL  pending row {key} covers no miss")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
