#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_check.py : hand-off views read back by their tools
# ---------------------------------------------------------------
"""Usage: handoff_check.py [--handoff DIR] [--work DIR] [--threads N]

Reads every view of DIR (default build/handoff) with the tool that
consumes it: the GDS in KLayout, the LEFs in OpenROAD, and each Liberty
model in OpenSTA with the netlist, parasitics and constraints it serves,
timed in its mode. Prints a line for each view and ends in HANDOFF PASS or
HANDOFF FAIL. A missing or unreadable view fails.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOP = "ibfb"
PARTITION = "ibfb_channel"
COPIES = 4
MODES = ["func", "shift"]
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Kit Liberty of each corner: cells, SRAM
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
TIMEOUT = 1800
HERE = os.path.dirname(os.path.abspath(__file__))


def kit_file(*parts):
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", *parts)


def kit_libraries(corner):
    cells, sram = CORNERS[corner]
    return [kit_file("sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cells}.lib"),
            kit_file("sg13g2_sram", "lib", f"{SRAM}_{sram}.lib")]


def view(handoff, *parts):
    return os.path.join(handoff, *parts)


# A netlist that places the block as one cell, with the block's ports
def write_wrapper(netlist, top, path):
    text = open(netlist).read()
    header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"{netlist} has no module {top}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);",
                                              header.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise ValueError(f"{netlist}: no ports of {top}")
    lines = [f"module {top}_model ({', '.join(name for _, _, name in ports)});"]
    lines += ["  " + " ".join(part for part in port if part) + ";" for port in ports]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Clocks and loads of the written SDC, and zero budgets on each clock
def write_model_constraints(sdc, path):
    kept = [line.rstrip() for line in open(sdc)
            if line.startswith(("create_clock ", "set_propagated_clock ", "set_load "))]
    clocks = re.findall(r"^create_clock -name (\S+)", "\n".join(kept), re.M)
    if not clocks:
        raise ValueError(f"{sdc} creates no clock")
    for name in clocks:
        kept.append(f"set_input_delay 0 -add_delay -clock {name} [all_inputs -no_clocks]")
        kept.append(f"set_output_delay 0 -add_delay -clock {name} [all_outputs]")
    with open(path, "w") as file:
        file.write("\n".join(kept) + "\n")


def run(command, environment, log, timeout=TIMEOUT):
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out", -1
    except OSError as error:
        output, code = str(error), -1
    with open(log, "w") as file:
        file.write(output)
    return code, output


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def missing(paths):
    return [path for path in paths if not os.path.isfile(path) or not os.path.getsize(path)]


def check_gds(arguments):
    gds = view(arguments.handoff, "gds", f"{TOP}.gds")
    if missing([gds]):
        return False, f"{gds} is missing"
    code, output = run(["klayout", "-zz", "-rd", f"gds={gds}", "-rd", f"top={TOP}", "-rd",
                        f"partition={PARTITION}", "-rd", f"copies={COPIES}", "-r",
                        os.path.join(HERE, "handoff_check_gds.py")], {},
                       os.path.join(arguments.work, "gds.log"))
    lines = [line[len("HANDOFF gds "):] for line in output.splitlines() if line.startswith("HANDOFF gds ")]
    faults = [line for line in lines if line.startswith(("fault", "unreadable"))]
    placed = sum(line.startswith(f"{PARTITION} at") for line in lines)
    if code or faults or placed != COPIES:
        return False, f"{gds}: {'; '.join(faults) or f'KLayout exit {code}'}"
    summary = next(line for line in lines if line.startswith(f"{PARTITION}:"))
    return True, f"{gds}: top {TOP}, {placed} instances of {summary}"


def check_lef(arguments):
    lefs = [view(arguments.handoff, "lef", f"{PARTITION}.lef"), view(arguments.handoff, "lef", f"{TOP}.lef")]
    if missing(lefs):
        return False, f"{', '.join(missing(lefs))} missing"
    kit = [kit_file("sg13g2_stdcell", "lef", "sg13g2_tech.lef"), kit_file("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
           kit_file("sg13g2_sram", "lef", f"{SRAM}.lef")]
    code, output = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        os.path.join(HERE, "handoff_check.tcl")],
                       {"CHECK": "lef", "LEFS": " ".join(kit + lefs), "MACROS": f"{PARTITION} {TOP}"},
                       os.path.join(arguments.work, "lef.log"))
    lines = [line[len("HANDOFF lef "):] for line in output.splitlines() if line.startswith("HANDOFF lef ")]
    if code or len(lines) != 2 or re.search(r"^\[ERROR|^Error", output, re.M):
        return False, f"{' '.join(lefs)}: OpenROAD exit {code}, see {arguments.work}/lef.log"
    return True, "; ".join(lines)


# One Liberty model with what it serves, timed in OpenSTA
def check_timing(arguments, name, libs, netlist, top, spef, sdc):
    files = [*libs, netlist, sdc] + ([spef] if spef else [])
    if missing(files):
        return False, f"{name}: {', '.join(missing(files))} missing"
    log = os.path.join(arguments.work, f"{name}.log")
    code, output = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                        os.path.join(HERE, "handoff_check.tcl")],
                       {"CHECK": "timing", "LIBS": " ".join(libs), "NETLIST": netlist, "TOP": top,
                        "SPEF": spef or "", "SDC": sdc}, log)
    slacks = dict(re.findall(r"^HANDOFF slack (max|min) (\S+)", output, re.M))
    faults = []
    if code:
        faults.append(f"OpenSTA exit {code}")
    error = re.search(r"^Error.*$", output, re.M)
    if error:
        faults.append(error.group())
    for kind, what in (("spef", "parasitics"), ("sdc", "constraints")):
        section = re.search(rf"^HANDOFF {kind} begin$(.*?)^HANDOFF {kind} end$", output, re.S | re.M)
        if not section:
            faults.append(f"{what} not read")
        elif re.search(r"^(Warning|Error)", section.group(1), re.M):
            faults.append(f"warnings while reading the {what}")
    if len(slacks) != 2 or any(not re.fullmatch(r"-?\d+\.\d+", value) for value in slacks.values()):
        faults.append("no setup or hold slack")
    if faults:
        return False, f"{name}: {'; '.join(faults)}, see {log}"
    budgets = ", zero budgets on every clock" if spef is None else ""
    return True, f"{name}: setup {float(slacks['max']):+.3f} ns, hold {float(slacks['min']):+.3f} ns{budgets}"


def timing_checks(arguments):
    checks = []
    handoff = arguments.handoff
    for mode in MODES:
        for corner in CORNERS:
            partition_lib = view(handoff, "lib", f"{PARTITION}_{mode}_{corner}.lib")
            top_lib = view(handoff, "lib", f"{TOP}_{mode}_{corner}.lib")
            checks.append((f"{PARTITION}_{mode}_{corner}", kit_libraries(corner),
                           view(handoff, "verilog", f"{PARTITION}.v"), PARTITION,
                           view(handoff, "spef", f"{PARTITION}.{corner}.spef"),
                           view(handoff, "sdc", f"{PARTITION}.{mode}.sdc")))
            checks.append((f"{TOP}_{mode}_{corner}", [*kit_libraries(corner), partition_lib],
                           view(handoff, "verilog", f"{TOP}.v"), TOP,
                           view(handoff, "spef", f"{TOP}.{corner}.spef"),
                           view(handoff, "sdc", f"{TOP}.{mode}.sdc")))
            wrapper = os.path.join(arguments.work, f"{TOP}_model.v")
            constraints = os.path.join(arguments.work, f"{TOP}_model.{mode}.sdc")
            checks.append((f"{TOP}_model_{mode}_{corner}", [top_lib], wrapper, f"{TOP}_model", None, constraints))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/h-check")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    results = []
    for label, check in (("gds", check_gds), ("lef", check_lef)):
        passed, text = check(arguments)
        results.append((passed, label, text))

    # The block's model is placed in a netlist of its own
    prepared = True
    try:
        write_wrapper(view(arguments.handoff, "verilog", f"{TOP}.v"), TOP,
                      os.path.join(arguments.work, f"{TOP}_model.v"))
        for mode in MODES:
            write_model_constraints(view(arguments.handoff, "sdc", f"{TOP}.{mode}.sdc"),
                                    os.path.join(arguments.work, f"{TOP}_model.{mode}.sdc"))
    except (OSError, ValueError, AttributeError) as error:
        results.append((False, "lib", f"block model netlist or clocks: {error}"))
        prepared = False

    checks = timing_checks(arguments)
    if not prepared:
        checks = [check for check in checks if "_model_" not in check[0]]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for passed, text in pool.map(lambda check: check_timing(arguments, *check), checks):
            results.append((passed, "sta", text))

    for passed, label, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {label:4} {text}")
    failed = sum(not passed for passed, _, _ in results)
    if failed:
        print(f"HANDOFF FAIL: {failed} of {len(results)} views")
        sys.exit(1)
    print(f"HANDOFF PASS: {len(results)} views read back")


if __name__ == "__main__":
    main()
