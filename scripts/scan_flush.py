#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_flush.py : shift a pattern through every scan chain
# ---------------------------------------------------------------
"""Usage: scan_flush.py LEVEL [--netlist FILE] [--work DIR]

Traces each chain of the netlist (default build/LEVEL/6_final.v) from
scan_in[k] through the scan inputs to scan_out[k], then simulates the
netlist in Icarus Verilog with the kit's cell and SRAM models in shift
mode and checks that a random pattern leaves every chain intact after as
many cycles as the chain has flops. Prints SCAN FAIL and exits non-zero
on a chain that cannot be traced or does not shift.
"""

import argparse
import os
import random
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SHIFT_HELD = {"scan_mode": 1, "scan_en": 1}
MARGIN = 64


def fail(text):
    print(f"SCAN FAIL  {text}")
    sys.exit(1)


# Netlist: ports, and each instance's pins
def read_netlist(path, top):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        fail(f"{path}: no module {top}")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    instances = []
    for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((cell, name, connections))
    return ports, instances


def trace_chains(ports, instances):
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("A", "SCD") and net:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    chains = []
    count = ports.get("scan_in", ("input", 0))[1]
    if not count:
        fail("no scan_in port")
    for chain in range(count):
        net, flops, seen = f"scan_in[{chain}]", [], set()
        while True:
            # Scan inputs and the output port reached through buffers
            frontier, scan_loads, at_port = [net], [], False
            while frontier:
                current = frontier.pop()
                if current == f"scan_out[{chain}]":
                    at_port = True
                for cell, name, pin, pins in loads.get(current, []):
                    if pin == "SCD":
                        scan_loads.append((name, pins))
                    elif PASS_THROUGH.match(cell) and pins.get("X"):
                        frontier.append(pins["X"])
            if at_port and not scan_loads:
                break
            if len(scan_loads) != 1 or at_port:
                fail(f"chain {chain} breaks after {len(flops)} flops at net {net}: "
                     f"{len(scan_loads)} scan inputs, port {'reached' if at_port else 'not reached'}")
            name, pins = scan_loads[0]
            if name in seen:
                fail(f"chain {chain} loops at {name}")
            seen.add(name)
            flops.append(name)
            net = pins.get("Q", "")
            if not net:
                fail(f"chain {chain}: {name} has no output net")
        chains.append(flops)
    return chains


def testbench(top, ports, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
        connections.append(f".{name}({name})")
    chains = ports["scan_in"][1]
    lines += [
        f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, output_file;",
        f"  {top} dut ({', '.join(connections)});",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    output_file = $fopen("scan_out.txt", "w");',
    ]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in ("scan_in",):
            value = SHIFT_HELD.get(name, 1 if name.startswith("rst") else 0)
            lines.append(f"    {name} = {width}'d{value};")
    lines += [
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #20 clk_smp = 1'b1;",
        "      #10 $fdisplay(output_file, \"%b\", scan_out);",
        "      #10 clk_smp = 1'b0;",
        "    end",
        "    $fclose(output_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["ibfb_channel", "ibfb"])
    parser.add_argument("--netlist")
    parser.add_argument("--work")
    arguments = parser.parse_args()
    netlist = arguments.netlist or os.path.join("build", arguments.level, "6_final.v")
    work = arguments.work or os.path.join("build", arguments.level, "scan_flush")
    if not os.path.exists(netlist):
        fail(f"{netlist} is missing")
    os.makedirs(work, exist_ok=True)

    ports, instances = read_netlist(netlist, arguments.level)
    chains = trace_chains(ports, instances)
    flops = {name for cell, name, pins in instances if "SCD" in pins}
    stitched = sum(len(chain) for chain in chains)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {len(chain)} flops, {chain[0]} to {chain[-1]}")
    if stitched != len(flops):
        fail(f"{stitched} of {len(flops)} scan flops on the chains")

    # Random pattern, one bit a chain a cycle
    cycles = max(len(chain) for chain in chains) + MARGIN
    generator = random.Random(2718)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for bits in pattern:
            handle.write(f"{sum(bit << index for index, bit in enumerate(bits)):x}\n")
    with open(os.path.join(work, "scan_flush_tb.v"), "w") as handle:
        handle.write(testbench(arguments.level, ports, cycles))

    compile_command = ["iverilog", "-g2012", "-o", "scan_flush.vvp", "-s", "scan_flush_tb", "scan_flush_tb.v",
                       os.path.abspath(netlist), *CELL_MODELS, *SRAM_MODELS]
    run = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    errors = [line for line in run.stderr.splitlines() if "sorry: ifnone" not in line and "warning" not in line]
    if run.returncode or not os.path.exists(os.path.join(work, "scan_flush.vvp")):
        fail("netlist does not compile: " + " | ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True)
    if run.returncode:
        fail("simulation stopped: " + run.stderr[-500:])
    observed = open(os.path.join(work, "scan_out.txt")).read().split()
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles simulated")

    # scan_out after edge t holds the bit shifted in at edge t - length + 1
    broken = 0
    for index, chain in enumerate(chains):
        length = len(chain)
        wrong = 0
        for cycle in range(length - 1, cycles):
            bit = observed[cycle][-1 - index]
            if bit != str(pattern[cycle - length + 1][index]):
                wrong += 1
        checked = cycles - length + 1
        status = "PASS" if not wrong else "FAIL"
        print(f"{status:5} chain {index}: {checked - wrong} of {checked} bits shifted through {length} flops")
        broken += bool(wrong)
    if broken:
        fail(f"{broken} of {len(chains)} chains do not shift")
    print(f"SCAN PASS  {len(chains)} chains, {stitched} flops")


if __name__ == "__main__":
    main()
