#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_flush.py : shift a pattern through every scan chain
# ---------------------------------------------------------------
"""Usage: scan_flush.py LEVEL [--build DIR] [--netlist FILE] [--channel FILE] [--work DIR]

LEVEL is a level of scripts/levels.py. Traces each chain of the netlist
(default BUILD/LEVEL/6_final.v) from scan_in[k] to scan_out[k], then
simulates the netlist in Icarus Verilog with the kit's cell and SRAM
models in shift mode and checks that a random pattern leaves every chain
intact after as many cycles as the chain has edge-triggered stages. For a
top, each channel instance is bound to the netlist of the level's
partition (default BUILD/PARTITION/6_final.v), and the trace walks
through the lockup latches and into each channel and out again.
Prints SCAN FAIL and exits non-zero on a chain that cannot be traced or
does not shift.
"""

import argparse
import os
import random
import re
import subprocess
import sys

from levels import LEVELS, design, partition

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in
               ("RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w+$")
REGISTER = re.compile(r"^sg13g2_df\w+$")
CHANNEL = "ibfb_channel"
SHIFT_CLOCK = {"ibfb_channel": "clk_smp", "ibfb": "clk_scan"}
SHIFT_HELD = {"scan_mode": 1, "scan_en": 1}
MARGIN = 64


def fail(text):
    print(f"SCAN FAIL  {text}")
    sys.exit(1)


# Netlist: ports, and each instance's pins, bus pins split into bits
def read_netlist(path, top, blocks=None):
    blocks = blocks or {}
    text = open(path).read()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        fail(f"{path}: no module {top}")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    cells = "|".join([r"sg13g2_\w+", r"RM_\w+", *map(re.escape, blocks)])
    instances = []
    for cell, name, pins in re.findall(rf"^\s*({cells})\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif cell in blocks and blocks[cell]["ports"].get(pin, ("", 1))[1] > 1:
                for index in range(blocks[cell]["ports"][pin][1]):
                    connections[f"{pin}[{index}]"] = f"{net}[{index}]"
            else:
                connections[pin] = net
        instances.append((cell, name, connections))
    return ports, instances


# Chains as lists of stages (kind, name, cycles); a lockup latch adds no cycle
def trace_chains(ports, instances, blocks=None):
    blocks = blocks or {}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("A", "SCD") or (pin == "D" and (LATCH.match(cell) or REGISTER.match(cell))) \
                    or (cell in blocks and pin.startswith("scan_in[")):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    chains = []
    count = ports.get("scan_in", ("input", 0))[1]
    if not count:
        fail("no scan_in port")
    for chain in range(count):
        net, stages, seen = f"scan_in[{chain}]", [], set()
        while True:
            # Chain loads and the output port reached through buffers
            frontier, chain_loads, at_port = [net], [], False
            while frontier:
                current = frontier.pop()
                if current == f"scan_out[{chain}]":
                    at_port = True
                for cell, name, pin, pins in loads.get(current, []):
                    if pin == "A":
                        if PASS_THROUGH.match(cell) and pins.get("X"):
                            frontier.append(pins["X"])
                    else:
                        chain_loads.append((cell, name, pin, pins))
            if at_port and not chain_loads:
                break
            if len(chain_loads) != 1 or at_port:
                fail(f"chain {chain} breaks after {len(stages)} stages at net {net}: "
                     f"{len(chain_loads)} stage inputs, port {'reached' if at_port else 'not reached'}")
            cell, name, pin, pins = chain_loads[0]
            if (name, pin) in seen:
                fail(f"chain {chain} loops at {name}")
            seen.add((name, pin))
            if cell in blocks:
                segment = int(pin[len("scan_in["):-1])
                stages.append(("block", f"{name}/scan_in[{segment}]", blocks[cell]["segments"][segment]))
                net = pins.get(f"scan_out[{segment}]", "")
            else:
                kind = "flop" if pin == "SCD" else "latch" if LATCH.match(cell) else "register"
                stages.append((kind, name, 0 if kind == "latch" else 1))
                net = pins.get("Q", "")
            if not net:
                fail(f"chain {chain}: {name} has no output net")
        chains.append(stages)
    return chains


def testbench(top, ports, cycles):
    clock = SHIFT_CLOCK[top]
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
        f"      #20 {clock} = 1'b1;",
        "      #10 $fdisplay(output_file, \"%b\", scan_out);",
        f"      #10 {clock} = 1'b0;",
        "    end",
        "    $fclose(output_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def describe(stages):
    flops = sum(1 for kind, name, cycles in stages if kind == "flop")
    latches = sum(1 for kind, name, cycles in stages if kind == "latch")
    registers = sum(1 for kind, name, cycles in stages if kind == "register")
    segments = [str(cycles) for kind, name, cycles in stages if kind == "block"]
    words = [f"{flops} flops"]
    if segments:
        words.append(f"channel segments of {' + '.join(segments)}")
    if latches:
        words.append(f"{latches} lockup latches")
    if registers:
        words.append(f"{registers} end register{'s' if registers > 1 else ''}")
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=list(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist")
    parser.add_argument("--channel", help="channel netlist bound to each instance of the top")
    parser.add_argument("--work")
    arguments = parser.parse_args()
    top = design(arguments.level)
    netlist = arguments.netlist or os.path.join(arguments.build, arguments.level, "6_final.v")
    work = arguments.work or os.path.join(arguments.build, arguments.level, "scan_flush")
    netlists = [netlist]
    if top != CHANNEL:
        netlists.append(arguments.channel or os.path.join(arguments.build, partition(arguments.level), "6_final.v"))
    for path in netlists:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(work, exist_ok=True)

    # Channel segments first, then the level's own chains through them
    blocks = {}
    if top != CHANNEL:
        channel_ports, channel_instances = read_netlist(netlists[1], CHANNEL)
        segments = [len(stages) for stages in trace_chains(channel_ports, channel_instances)]
        channel_flops = sum(1 for cell, name, pins in channel_instances if "SCD" in pins)
        if sum(segments) != channel_flops:
            fail(f"{CHANNEL}: {sum(segments)} of {channel_flops} scan flops on the chains")
        blocks[CHANNEL] = {"ports": channel_ports, "segments": segments, "flops": channel_flops}
    ports, instances = read_netlist(netlist, top, blocks)
    chains = trace_chains(ports, instances, blocks)

    flops = sum(1 for cell, name, pins in instances if "SCD" in pins)
    flops += sum(blocks[cell]["flops"] for cell, name, pins in instances if cell in blocks)
    stitched = sum(cycles for stages in chains for kind, name, cycles in stages if kind in ("flop", "block"))
    lengths = [sum(cycles for kind, name, cycles in stages) for stages in chains]
    for index, stages in enumerate(chains):
        first = next(name for kind, name, cycles in stages if kind != "latch")
        print(f"chain {index}: {lengths[index]} cycles, {describe(stages)}, {first} to {stages[-1][1]}")
    if stitched != flops:
        fail(f"{stitched} of {flops} scan flops on the chains")

    # Random pattern, one bit a chain a cycle
    cycles = max(lengths) + MARGIN
    generator = random.Random(2718)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for bits in pattern:
            handle.write(f"{sum(bit << index for index, bit in enumerate(bits)):x}\n")
    with open(os.path.join(work, "scan_flush_tb.v"), "w") as handle:
        handle.write(testbench(top, ports, cycles))

    compile_command = ["iverilog", "-g2012", "-o", "scan_flush.vvp", "-s", "scan_flush_tb", "scan_flush_tb.v",
                       *map(os.path.abspath, netlists), *CELL_MODELS, *SRAM_MODELS]
    run = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    errors = [line for line in run.stderr.splitlines() if "sorry: ifnone" not in line and "warning" not in line]
    if run.returncode or not os.path.exists(os.path.join(work, "scan_flush.vvp")):
        fail("netlist does not compile: " + " | ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True)
    if run.returncode:
        fail("simulation stopped: " + run.stderr[-500:])
    if not os.path.exists(os.path.join(work, "scan_out.txt")):
        fail("simulation wrote no scan_out.txt")
    observed = open(os.path.join(work, "scan_out.txt")).read().split()
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles simulated")

    # scan_out after edge t holds the bit shifted in at edge t - length + 1
    broken = 0
    for index, length in enumerate(lengths):
        wrong = 0
        for cycle in range(length - 1, cycles):
            bit = observed[cycle][-1 - index]
            if bit != str(pattern[cycle - length + 1][index]):
                wrong += 1
        checked = cycles - length + 1
        status = "PASS" if not wrong else "FAIL"
        print(f"{status:5} chain {index}: {checked - wrong} of {checked} bits shifted through {length} cycles")
        broken += bool(wrong)
    if broken:
        fail(f"{broken} of {len(chains)} chains do not shift")
    print(f"SCAN PASS  {len(chains)} chains of {', '.join(map(str, lengths))} cycles, {stitched} flops")


if __name__ == "__main__":
    main()
