#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ---------------------------------------------------------------
"""Usage: check_floorplan.py LEVEL [--build DIR] [--settings FILE] [--pending FILE]

LEVEL is a level of scripts/levels.py. Reads BUILD/LEVEL/2_2_floorplan.odb
and 3_place.odb and the level's flow settings, prints one line per check and
exits non-zero when any check misses that the pending list does not hold
(rows keyed check_floorplan.LEVEL.CHECK), or when a pending row covers no miss.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

from levels import LEVELS, design, pending_rows, settings as settings_path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
UTILIZATION_TOLERANCE = 1.0
CHAINS = 8
# Widest plain channel between partitions (specification, section 12)
CHANNEL_GAP_LIMIT = 40.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# Settings: 'set NAME VALUE' lines of a Tcl file, braces as lists, or
# with keep the words of a command, brackets kept
def split_list(text, opening="{", closing="}", keep=False):
    items, depth, word = [], 0, ""
    for char in text:
        if char == opening:
            if depth or keep:
                word += char
            depth += 1
        elif char == closing:
            depth -= 1
            if depth or keep:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# Path of a source command: a plain word, or the file and info commands
# that name a file beside the sourcing one. Anything else stops the check,
# which would otherwise miss the settings behind it.
def source_path(word, script):
    word = word.strip()
    if not word.startswith("["):
        if not re.fullmatch(r"[\w./-]+", word):
            raise ValueError(f"{script}: unparsed source of {word}")
        return word
    if not word.endswith("]"):
        raise ValueError(f"{script}: unparsed source of {word}")
    words = [source_path(part, script) if part.startswith("[") else part
             for part in split_list(word[1:-1], "[", "]", keep=True)]
    if words == ["info", "script"]:
        return script
    if words[:2] == ["file", "normalize"] and len(words) == 3:
        return os.path.join(os.path.realpath(os.path.dirname(words[2])), os.path.basename(words[2]))
    if words[:2] == ["file", "dirname"] and len(words) == 3:
        return os.path.dirname(words[2])
    if words[:2] == ["file", "join"] and len(words) > 2:
        return os.path.join(*words[2:])
    raise ValueError(f"{script}: unparsed source of {word}")


# A sourced file's settings come first, and the lines after the source
# command override them
def read_settings(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} is missing")
    text = "\n".join(line for line in open(path).read().splitlines() if not line.lstrip().startswith("#"))
    settings, position = {}, 0
    for match in re.finditer(r"^\s*(?:set\s+(\w+)\s+|source\s+)", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if match.group(1) is None:
            end = text.index("\n", start) if "\n" in text[start:] else len(text)
            try:
                sourced = source_path(text[start:end], path)
            except ValueError as error:
                sys.exit(f"FAIL  {error}")
            settings.update(read_settings(sourced))
            position = end
            continue
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if not depth:
                    break
            settings[match.group(1)] = split_list(text[start + 1:end - 1])
        else:
            end = text.index("\n", start) if "\n" in text[start:] else len(text)
            settings[match.group(1)] = text[start:end].split(";")[0].strip()
        position = end
    return settings


# Open items: rows of signoff/pending whose key starts with this script's name
def read_pending(path, level):
    return pending_rows(path, f"check_floorplan.{level}.")


class Checks:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.missed = set()

    def check(self, ok, text, key=None):
        if ok:
            status = "PASS"
            self.passed += 1
        elif key in self.pending:
            status = "OPEN"
            self.open += 1
            self.missed.add(key)
            text += f" (pending: {self.pending[key]})"
        else:
            status = "FAIL"
            self.failed += 1
        print(f"{status:5} {text}")

    def stale_rows(self):
        # A pending row under which nothing fails must go
        for key in sorted(set(self.pending) - self.missed):
            self.check(False, f"pending row {key} covers no miss")


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} is missing")
    database = odb.read_db(odb.dbDatabase.create(), path)
    return database.getChip().getBlock()


def box_um(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find_macro(block, prefix):
    found = [inst for inst in macros(block) if inst.getName().startswith(prefix + ".") or inst.getName() == prefix]
    return found[0] if len(found) == 1 else None


def pin_side(inst, scale):
    """Side of the macro bounding box that its signal pins face."""
    x0, y0, x1, y1 = box_um(inst.getBBox(), scale)
    ys = [box_um(term.getBBox(), scale)[1] for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    if not ys:
        return "none"
    middle = sum(ys) / len(ys)
    return "north" if middle > (y0 + y1) / 2 else "south"


def utilization(block, scale):
    core = box_um(block.getCoreArea(), scale)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return 100.0 * area / scale / scale / ((core[2] - core[0]) * (core[3] - core[1]))


def check_halos(checks, block, scale, halos):
    core = box_um(block.getCoreArea(), scale)
    blockages = [box_um(blockage.getBBox(), scale) for blockage in block.getBlockages()]
    cells = [box_um(inst.getBBox(), scale) for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in macros(block):
        halo = float(halos[inst.getMaster().getName()])
        x0, y0, x1, y1 = box_um(inst.getBBox(), scale)
        ring = (max(core[0], x0 - halo), max(core[1], y0 - halo), min(core[2], x1 + halo), min(core[3], y1 + halo))
        covered = any(b[0] <= ring[0] + 1e-3 and b[1] <= ring[1] + 1e-3 and b[2] >= ring[2] - 1e-3
                      and b[3] >= ring[3] - 1e-3 for b in blockages)
        intruders = sum(1 for c in cells if c[0] < ring[2] and c[2] > ring[0] and c[1] < ring[3] and c[3] > ring[1])
        checks.check(covered and not intruders,
                     f"{inst.getName()} keep-out of {halo} um: blockage {'present' if covered else 'missing'}, "
                     f"{intruders} cells inside")


def port_boxes(block, scale):
    boxes = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                boxes[term.getName()] = (box_um(shape, scale), shape.getTechLayer().getName())
    return boxes


def on_edge(box, die, edge):
    index = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    return abs(box[index] - die[index]) < 1e-3


def matching(names, patterns):
    return sorted(name for name in names if any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns))


def check_ports(checks, block, scale, label, names, edge, low, high):
    die = box_um(block.getDieArea(), scale)
    boxes = port_boxes(block, scale)
    along = (1, 3) if edge in ("west", "east") else (0, 2)
    misses = [name for name in names
              if name not in boxes or not on_edge(boxes[name][0], die, edge)
              or not low - 1e-3 <= (boxes[name][0][along[0]] + boxes[name][0][along[1]]) / 2 <= high + 1e-3]
    checks.check(names and not misses,
                 f"{label}: {len(names)} ports on the {edge} edge within {low:.2f} to {high:.2f} um"
                 + (f", misses {misses[:4]}" if misses else ""))


def check_layers(checks, block, settings, supply_layer):
    tech = block.getDataBase().getTech()
    bottom, top = settings["signal_layers"]
    levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    wanted = (tech.findLayer(bottom).getRoutingLevel(), tech.findLayer(top).getRoutingLevel())
    checks.check(levels == wanted and (bottom, top) == ("Metal1", "Metal5"),
                 f"signal routing layers {bottom} to {top} (database levels {levels[0]} to {levels[1]})")
    high = [name for name, (box, layer) in port_boxes(block, block.getDbUnitsPerMicron()).items()
            if LAYERS.index(layer) > LAYERS.index("Metal5")]
    checks.check(not high, f"signal ports on Metal5 or below" + (f", misses {high[:4]}" if high else ""))
    layers = {shape.getTechLayer().getName() for net in ("VDD", "VSS") for term in [block.findBTerm(net)] if term
              for pin in term.getBPins() for shape in pin.getBoxes()}
    checks.check(layers == {supply_layer}, f"supply pins on {supply_layer} (found {sorted(layers) or 'none'})")


def scan_source(term):
    """Instance or port that drives a scan input, through repair and hold buffers."""
    net = term.getNet() if term else None
    while net:
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            ports = [port.getName() for port in net.getBTerms()]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        if not re.match(r"sg13g2_(buf_|dlygate)", inst.getMaster().getName()):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def check_scan(checks, block):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    checks.check(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan" +
                 (f": {plain[:4]}" if plain else ""))
    looped = sum(1 for inst in flops if scan_source(inst.findITerm("SCD")) == inst.getName())
    stitched = 0
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        nets = [port.getNet()] if port and port.getNet() else []
        reached = False
        while nets and not reached:
            for term in nets.pop().getITerms():
                inst = term.getInst()
                if term.getMTerm().getName() == "SCD":
                    reached = True
                elif term.isInputSignal() and re.match(r"sg13g2_(buf_|dlygate)", inst.getMaster().getName()):
                    output = inst.findITerm("X").getNet()
                    if output:
                        nets.append(output)
        stitched += reached
    complete = stitched == CHAINS and not looped
    checks.check(complete, f"scan chains: {stitched} of {CHAINS} stitched, {looped} scan inputs looped back",
                 "scan_chains")


# Top chains: scan_in[k], the top's clk_ahb then clk_smp flops, a lockup
# latch ahead of each channel and behind it, the end register, scan_out[k]
CHAIN_ORDER = re.compile(r"^A+aS+(sB){4}sE$")
PASS_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|antennanp)$")


def clock_domain(term, roots):
    """Root clock net behind a clock pin, through the tree's buffers."""
    net = term.getNet() if term else None
    while net:
        if net.getName() in roots:
            return roots[net.getName()]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not re.match(r"sg13g2_(buf|inv)_", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def chain_step(net, index):
    """Chain elements that a net reaches through buffers: (kind, instance or port)."""
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        for port in net.getBTerms():
            if port.getName() == f"scan_out[{index}]":
                found.append(("port", port))
        for term in net.getITerms():
            inst, pin = term.getInst(), term.getMTerm().getName()
            master = inst.getMaster()
            if not term.isInputSignal():
                continue
            if master.isBlock():
                if pin == f"scan_in[{index}]":
                    found.append(("block", inst))
            elif pin == "SCD":
                found.append(("flop", inst))
            elif pin == "D" and "_lockup_" in inst.getName():
                found.append(("latch", inst))
            elif pin == "D" and inst.getName().startswith("scan_chain_") and inst.getName().endswith("_end"):
                found.append(("end", inst))
            elif PASS_CELL.match(master.getName()) and inst.findITerm("X"):
                output = inst.findITerm("X").getNet()
                if output:
                    nets.append(output)
    return found


def check_top_chains(checks, block, settings):
    domains = settings["scan_domains"]
    clock_of = dict(zip(domains[::2], domains[1::2]))
    roots = {clock_of["clk_ahb"]: "A", clock_of["clk_smp"]: "S"}
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf")}
    seen, lengths = set(), []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        word, names, fault = "", [], None
        while net and not fault:
            found = chain_step(net, index)
            if len(found) != 1:
                fault = f"{len(found)} next elements after {names[-1] if names else 'scan_in'}"
                break
            kind, item = found[0]
            if kind == "port":
                break
            names.append(item.getName())
            if kind == "flop":
                domain = clock_domain(item.findITerm("CLK"), roots)
                word += {"A": "A", "S": "S"}.get(domain, "?")
                if item.getName() in seen:
                    fault = f"{item.getName()} on two chains"
                seen.add(item.getName())
                net = item.findITerm("Q").getNet()
            elif kind == "latch":
                word += {"A": "a", "S": "s"}.get(clock_domain(item.findITerm("GATE_N"), roots), "?")
                net = item.findITerm("Q").getNet()
            elif kind == "block":
                word += "B"
                net = item.findITerm(f"scan_out[{index}]").getNet()
            else:
                word += "E" if clock_domain(item.findITerm("CLK"), roots) == "S" else "?"
                net = item.findITerm("Q").getNet()
        if not fault and not CHAIN_ORDER.match(word):
            fault = f"order {word[:12]}...{word[-12:]} is not clk_ahb flops, latch, clk_smp flops, " \
                    "four latched channels, end register"
        ends = [names[position - 1] for position in range(1, len(word)) if word[position] in "as"
                and word[position - 1] in "AS"]
        for pattern in settings["sync_first_stages"]:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            for name in ends:
                if not fault and regex.match(name):
                    fault = f"segment ends on the synchronizer first stage {name}"
        blocks = [name for name, letter in zip(names, word) if letter == "B"]
        if not fault and blocks != settings["scan_blocks"]:
            fault = f"channels in the order {blocks}"
        if fault:
            checks.check(False, f"scan chain {index}: {fault}", "scan_chains")
            return
        lengths.append((word.count("A"), word.count("S")))
    missing = scan_flops - seen
    checks.check(not missing, "scan chains: " + ", ".join(f"{ahb}+{smp}" for ahb, smp in lengths) +
                 " clk_ahb+clk_smp flops, each through 6 lockup latches and 4 channels to its end register" +
                 (f"; {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}" if missing else ""),
                 "scan_chains")


def check_channel(checks, floorplan, block, settings):
    scale = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), scale)
    die = box_um(block.getDieArea(), scale)
    target = 100.0 * float(settings["core_utilization"])
    measured = utilization(floorplan, floorplan.getDbUnitsPerMicron())
    checks.check(abs(measured - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {measured:.1f}% at the floorplan, target {target:.0f}%")
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    checks.check(abs(aspect - float(settings["core_aspect"])) < 0.02, f"core {core[2] - core[0]:.1f} x "
                 f"{core[3] - core[1]:.1f} um, upright {aspect:.3f}:1, target {settings['core_aspect']}:1")

    corners = {"south_east": ("south", "north"), "north_east": ("north", "south")}
    west = core[2]
    for corner, (edge, facing) in corners.items():
        prefix, orient = settings[f"sram_{corner}"]
        inst = find_macro(block, prefix)
        if inst is None:
            checks.check(False, f"{prefix}: no single macro found")
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), scale)
        at_edge = abs(y0 - core[1]) < 1e-3 if edge == "south" else core[3] - y1 < ROW_HEIGHT
        at_corner = at_edge and core[2] - x1 < SITE_WIDTH
        side = pin_side(inst, scale)
        checks.check(inst.getOrient() == orient and at_corner and side == facing,
                     f"{inst.getName()} {inst.getOrient()} (settings {orient}) at the "
                     f"{corner.replace('_', '-')} corner {'yes' if at_corner else 'no'}, pins facing {side}, "
                     f"target {facing}")
        west = min(west, x0 - float(settings["macro_halos"][1]))
    check_halos(checks, block, scale, dict(zip(settings["macro_halos"][::2], settings["macro_halos"][1::2])))

    names = sorted(port_boxes(block, scale))
    check_ports(checks, block, scale, "channel ports in the corridor", names, "south", core[0], west)
    boxes = port_boxes(block, scale)
    groups = [matching(names, group.split()) for group in settings["pin_groups"]]
    spans = [(min(boxes[n][0][0] for n in group), max(boxes[n][0][2] for n in group)) for group in groups if group]
    ordered = all(a[1] <= b[0] + 1e-3 for a, b in zip(spans, spans[1:]))
    checks.check(ordered and len(spans) == len(groups), f"port groups west to east: "
                 + ", ".join(f"{lo:.0f}-{hi:.0f}" for lo, hi in spans))
    check_layers(checks, block, settings, "TopMetal1")
    check_scan(checks, block)


def check_top(checks, floorplan, block, settings):
    scale = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), scale)
    die = box_um(block.getDieArea(), scale)
    partition = settings["partition"]
    channels = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition),
                      key=lambda inst: box_um(inst.getBBox(), scale)[0])
    names = [inst.getName() for inst in channels]
    checks.check(names == [f"u_channel{index}" for index in range(4)], f"channels west to east: {names}")
    strip = round(float(settings["strip_height"]) / ROW_HEIGHT) * ROW_HEIGHT
    boxes = [box_um(inst.getBBox(), scale) for inst in channels]
    row = all(abs(box[1] - (core[1] + strip)) < 1e-3 for box in boxes) and \
        all(inst.getOrient() == "R0" for inst in channels)
    checks.check(row, f"channels R0 in a row {strip:.2f} um north of the core's south edge")
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    checks.check(gaps and all(gap <= CHANNEL_GAP_LIMIT for gap in gaps),
                 "plain channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_GAP_LIMIT:g}")

    by_name = dict(zip(names, boxes))
    observe = settings["observe_under"]
    for prefix, channel in zip(observe[::2], observe[1::2]):
        inst = find_macro(block, prefix)
        if inst is None or channel not in by_name:
            checks.check(False, f"{prefix} under {channel}: not found")
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), scale)
        under = abs(y0 - core[1]) < 1e-3 and by_name[channel][2] - x1 < SITE_WIDTH and x0 >= by_name[channel][0]
        side = pin_side(inst, scale)
        checks.check(inst.getOrient() == settings["observe_orient"] and under and side == "north",
                     f"{inst.getName()} {inst.getOrient()} (settings {settings['observe_orient']}) against the south "
                     f"edge under the east part of {channel} {'yes' if under else 'no'}, pins facing {side}")
    check_halos(checks, block, scale, dict(zip(settings["macro_halos"][::2], settings["macro_halos"][1::2])))

    ports = sorted(port_boxes(block, scale))
    strip_top = core[1] + strip
    check_ports(checks, block, scale, "marker and scan inputs", matching(ports, settings["pins_west"]),
                "west", core[1], strip_top)
    check_ports(checks, block, scale, "kicks and scan outputs", matching(ports, settings["pins_east"]),
                "east", core[1], strip_top)
    mouth = (by_name["u_channel1"][2] + by_name["u_channel2"][0]) / 2
    north = matching(ports, settings["pins_north"])
    span = max(float(settings["channel_gap"]), len(north) * 2 * SITE_WIDTH / len(settings["pin_layers"]))
    check_ports(checks, block, scale, "AHB at the mouth between channels 1 and 2", north, "north",
                mouth - span / 2, mouth + span / 2)
    centre = (die[0] + die[2]) / 2
    check_ports(checks, block, scale, "clock, reset and valid at the south centre",
                matching(ports, settings["pins_south_centre"]), "south",
                centre - float(settings["channel_gap"]), centre + float(settings["channel_gap"]))
    width = int(settings["pickup_bits"])
    master = channels[0].getMaster() if channels else None
    pins = [box_um(term.getBBox(), scale) for term in master.getMTerms() if term.getSigType() == "SIGNAL"] if master else []
    for index, box in enumerate(boxes):
        bits = [f"pu_data[{bit}]" for bit in range(index * width, (index + 1) * width)]
        low = box[0] + min(pin[0] for pin in pins) if pins else 0
        high = box[0] + max(pin[2] for pin in pins) if pins else 0
        check_ports(checks, block, scale, f"pickups of u_channel{index} under its corridor", bits, "south", low, high)
    check_layers(checks, block, settings, "TopMetal2")
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")
             and not re.match(r"^scan_chain_\d+_end$", inst.getName())]
    checks.check(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan besides the chains' "
                 "end registers" + (f": {plain[:4]}" if plain else ""))
    check_top_chains(checks, block, settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=list(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
    level = arguments.level
    settings = read_settings(arguments.settings or settings_path(level))
    folder = os.path.join(arguments.build, level)
    floorplan = load(os.path.join(folder, "2_2_floorplan.odb"))
    placed = load(os.path.join(folder, "3_place.odb"))
    checks = Checks(read_pending(arguments.pending, level))
    (check_channel if design(level) == "ibfb_channel" else check_top)(checks, floorplan, placed, settings)
    checks.stale_rows()
    print(f"{checks.passed} passed, {checks.failed} failed, {checks.open} open")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
