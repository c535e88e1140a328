#!/usr/bin/env python3
# ---------------------------------------------------------------
# integration_figures.py : figures of the integration notes from a build
# ---------------------------------------------------------------

import argparse
import collections
import functools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402
import scan_flush  # noqa: E402
import levels  # noqa: E402

TOP = "ibfb"
CHANNEL = "ibfb_channel"
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
EDGES = ["south", "west", "north", "east"]
RAILS = ["VDD", "VSS"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# A bus is split where two neighbouring bits lie more than this far apart
# along the edge, which parts the pickup buses under the four channels
BUS_GAP_UM = 100.0

# DEF orientations as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Missing(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    return path


def um(value):
    return f"{value:.2f}"


def signed(value):
    return f"{value:+.3f}"


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


@functools.lru_cache(maxsize=None)
def read_json(path):
    try:
        return json.load(open(need(path)))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} does not parse: {error}")


def figure(path, key):
    value = read_json(path).get("figures", {}).get(key)
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{path} holds no figure {key}")
    return float(value)


def check_items(path, check):
    items = read_json(path).get("checks", {}).get(check, {}).get("items")
    if not items:
        raise Missing(f"{path} holds no items of the check {check}")
    return {item.get("name"): item.get("text", "") for item in items}


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{where}: no line matches {pattern!r}")
    return match


# Final DEF, up to END PINS
def parse_pin(text, where):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "origin": None, "orientation": "N"}
            pin["ports"].append(port)
            if key == "PORT":
                index += 2
                continue
        if key == "LAYER":
            start = words.index("(", index)
            numbers = [words[start + 1], words[start + 2], words[start + 5], words[start + 6]]
            port["shapes"].append((words[index + 2], *map(int, numbers)))
            index = start + 8
        elif key == "POLYGON":
            raise Missing(f"{where}: pin {pin['name']} has a polygon, which this reader does not take")
        elif key in ("PLACED", "FIXED", "COVER"):
            port["origin"] = (int(words[index + 3]), int(words[index + 4]))
            port["orientation"] = words[index + 6]
            index += 7
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        else:
            index += 2
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None or port["orientation"] not in ORIENTATIONS:
            raise Missing(f"{where}: pin {pin['name']} has a port without a placement")
        a, b, c, d = ORIENTATIONS[port["orientation"]]
        x, y = port["origin"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            xs = [a * px + b * py + x for px, py in ((x1, y1), (x2, y2))]
            ys = [c * px + d * py + y for px, py in ((x1, y1), (x2, y2))]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise Missing(f"{where}: pin {pin['name']} has no shape")
    pin["shapes"] = shapes
    return pin


@functools.lru_cache(maxsize=None)
def read_def(path):
    design = {"units": None, "die": None, "channels": {}, "pins": []}
    section, statement, start, ended = None, [], 0, False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    ended = True
                    break
                section = None
                continue
            if not statement:
                start = number
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "PINS":
                design["pins"].append(parse_pin(text, f"{path}:{start}"))
            elif f" {CHANNEL} " in text:
                fields = text.replace("(", " ").replace(")", " ").split()
                place = next((i for i, word in enumerate(fields) if word in ("PLACED", "FIXED")), None)
                if place is None:
                    raise Missing(f"{path}:{start}: {fields[1]} is not placed")
                design["channels"][fields[1]] = (int(fields[place + 1]), int(fields[place + 2]))
    for key in ("units", "die"):
        if design[key] is None:
            raise Missing(f"{path} has no {key.upper()} line")
    if not ended:
        raise Missing(f"{path}: no complete PINS section")
    return design


@functools.lru_cache(maxsize=None)
def read_lef(path, macro):
    found, size, pins, name = False, None, {}, None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                found = True
            elif not found:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": "", "use": "SIGNAL", "shapes": [], "layer": None}
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] in ("DIRECTION", "USE"):
                pins[name][words[0].lower()] = words[1]
            elif name and words[0] == "LAYER":
                pins[name]["layer"] = words[1]
            elif name and words[0] == "RECT":
                numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                try:
                    x1, y1, x2, y2 = map(float, numbers)
                except ValueError:
                    raise Missing(f"{path}:{number}: RECT does not parse")
                pins[name]["shapes"].append((pins[name]["layer"], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not found or size is None or not pins:
        raise Missing(f"{path}: no macro {macro} with a size and pins")
    return {"size": size, "pins": pins}


# Sign-off timing tables
@functools.lru_cache(maxsize=None)
def read_sta(path):
    sta = {"slacks": [], "worst": {}, "sdc": [], "clocks": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                        raise ValueError
                    sta["slacks"].append({"side": fields[1], "role": fields[2], "port": fields[3] == "1",
                                          "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
                elif fields[0] == "worst":
                    sta["worst"][fields[1]] = float(fields[2])
                elif fields[0] == "sdc":
                    sta["sdc"].append(fields[1:])
                elif fields[0] == "clock":
                    sta["clocks"][fields[1]] = [source for source in fields[4:] if source]
            except (ValueError, IndexError):
                raise Missing(f"{path}:{number}: {fields[0]} line does not parse")
    if not sta["slacks"] or sorted(sta["worst"]) != ["max", "min"]:
        raise Missing(f"{path} holds no slack or worst lines")
    return sta


def corner_folder(signoff, mode, corner):
    base = need(os.path.join(signoff, "timing", mode))
    names = [name for name in sorted(os.listdir(base)) if name.split("_")[0] == corner]
    if len(names) != 1:
        raise Missing(f"{base}: {len(names)} folders of the {corner} corner")
    return os.path.join(base, names[0])


def sta_table(signoff, mode, corner):
    return read_sta(os.path.join(corner_folder(signoff, mode, corner), "sta.tsv"))


# Clock of each port in func
def port_clocks(func, shift):
    clock_ports = {source for sta in (func, shift) for sources in sta["clocks"].values() for source in sources}
    asynchronous, held, timed = set(), {}, collections.defaultdict(set)
    for fields in func["sdc"]:
        command = fields[0]
        ports = [word[len("ports:"):] for field in fields for word in field.split() if word.startswith("ports:")]
        if command == "set_case_analysis":
            for port in ports:
                held[port] = fields[1]
        elif command == "set_max_delay" and "-ignore_clock_latency" in fields and "-from" in fields:
            source = fields[fields.index("-from") + 1]
            asynchronous.update(word[len("ports:"):] for word in source.split() if word.startswith("ports:"))
        elif command in ("set_input_delay", "set_output_delay") and "-clock" in fields:
            clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
            for port in ports:
                timed[port].add(clock)
    labels = {}
    for port in set(held) | asynchronous | set(timed) | clock_ports:
        if port in clock_ports:
            labels[port] = "clock"
        elif port in asynchronous:
            labels[port] = "asynchronous"
        elif port in held:
            labels[port] = f"held at {held[port]}"
        else:
            labels[port] = "/".join(sorted(timed[port]))
    return labels


def straps(shapes):
    horizontal = [shape for shape in shapes if shape[3] - shape[1] > shape[4] - shape[2]]
    if horizontal and len(horizontal) != len(shapes):
        raise Missing("supply straps run both ways")
    across, along = (2, 1) if horizontal else (1, 2)
    centres = sorted(round((shape[across] + shape[across + 2]) / 2, 3) for shape in shapes)
    steps = [round(high - low, 3) for low, high in zip(centres, centres[1:])]
    pitch = collections.Counter(steps).most_common(1)[0][0] if steps else None
    first, last, begin = 0, 0, 0
    for index, step in enumerate(steps):
        if step != pitch:
            begin = index + 1
        elif index + 1 - begin > last - first:
            first, last = begin, index + 1
    return {
        "axis": "y" if horizontal else "x",
        "count": len(shapes),
        "layers": sorted({shape[0] for shape in shapes}),
        "widths": sorted({round(shape[across + 2] - shape[across], 3) for shape in shapes}),
        "pitch": pitch,
        "regular": centres[first:last + 1],
        "extra": centres[:first] + centres[last + 1:],
        "centres": centres,
        "span": (min(shape[along] for shape in shapes), max(shape[along + 2] for shape in shapes)),
    }


def strap_row(net, strap):
    centres = f"{strap['axis']} = {um(strap['regular'][0])} to {um(strap['regular'][-1])} um"
    if strap["extra"]:
        centres += ", and more at " + ", ".join(um(value) for value in strap["extra"]) + " um"
    other = "y" if strap["axis"] == "x" else "x"
    return [net, strap["count"], "/".join(strap["layers"]), "/".join(f"{width:g} um" for width in strap["widths"]),
            f"{strap['pitch']:g} um" if strap["pitch"] else "single", centres,
            f"{other} = {um(strap['span'][0])} to {um(strap['span'][1])} um"]


def bit_name(base, indices):
    if indices == [None]:
        return base
    runs, ordered = [], sorted(indices)
    for index in ordered:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return f"{base}[{','.join(parts)}]"


def core_box(log):
    match = search(r"Core BBox: \(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)", open(need(log)).read(), log)
    return tuple(float(value) for value in match.groups())


# ---------------------------------------------------------------
# Sections
# ---------------------------------------------------------------
def signal_pins(paths):
    design = read_def(paths["top_def"])
    scale = design["units"]
    die = design["die"]
    labels = port_clocks(sta_table(paths["top_signoff"], "func", "slow"),
                         sta_table(paths["top_signoff"], "shift", "slow"))

    # Signal pins by edge
    bits = []
    for pin in design["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Missing(f"{paths['top_def']}: pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edges = [edge for edge, touching in (("south", y1 == die[1]), ("north", y2 == die[3]),
                                             ("west", x1 == die[0]), ("east", x2 == die[2])) if touching]
        if len(edges) != 1:
            raise Missing(f"{paths['top_def']}: pin {pin['name']} lies on {len(edges)} die edges")
        edge = edges[0]
        position = (x1 + x2) / 2 / scale if edge in ("south", "north") else (y1 + y2) / 2 / scale
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if pin["name"] not in labels:
            raise Missing(f"{paths['top_signoff']}: no clock for the port {pin['name']} in the func SDC")
        bits.append({"name": pin["name"], "base": base, "index": index, "edge": edge, "layer": layer,
                     "position": position, "direction": pin["direction"], "clock": labels[pin["name"]],
                     "size": ((x2 - x1) / scale, (y2 - y1) / scale)})
    if not bits:
        raise Missing(f"{paths['top_def']} has no signal pins")

    # Buses split at gaps
    groups = []
    by_bus = collections.defaultdict(list)
    for bit in bits:
        by_bus[(bit["base"], bit["edge"])].append(bit)
    for members in by_bus.values():
        members.sort(key=lambda bit: bit["position"])
        cluster = [members[0]]
        for bit in members[1:]:
            if bit["position"] - cluster[-1]["position"] > BUS_GAP_UM:
                groups.append(cluster)
                cluster = []
            cluster.append(bit)
        groups.append(cluster)
    groups.sort(key=lambda group: (EDGES.index(group[0]["edge"]), group[0]["position"], len(group), group[0]["name"]))

    # Table rows
    rows = []
    for group in groups:
        base, edge = group[0]["base"], group[0]["edge"]
        layers = collections.Counter(bit["layer"] for bit in group)
        layer = layers.most_common(1)[0][0]
        odd = collections.defaultdict(list)
        for bit in group:
            if bit["layer"] != layer:
                odd[bit["layer"]].append(str(bit["index"]))
        for other, indices in sorted(odd.items()):
            layer += f" (bit{'s' if len(indices) > 1 else ''} {', '.join(indices)} {other})"
        positions = [bit["position"] for bit in group]
        axis = "x" if edge in ("south", "north") else "y"
        if len(positions) == 1:
            place = f"{axis} {um(positions[0])}"
        elif len(positions) == 2:
            place = f"{axis} {um(positions[0])} and {um(positions[1])}"
        else:
            place = f"{axis} {um(min(positions))} to {um(max(positions))}"
        direction = "/".join(sorted({DIRECTIONS.get(bit["direction"], bit["direction"].lower()) for bit in group}))
        rows.append([bit_name(base, [bit["index"] for bit in group]), direction, len(group), edge, layer,
                     "/".join(sorted({bit["clock"] for bit in group})), place])

    lines = [f"source: {paths['top_def']} (pins), clocks from the func and shift SDC in "
             f"{paths['top_signoff']}/timing/*/slow_*/sta.tsv", ""]
    lines += table(["Pin", "Dir", "Width", "Edge", "Layer", "Clock", "Position (um)"], rows)
    # Counts, sizes and spacing
    lines += ["", f"{len(bits)} signal pins"]
    for edge in EDGES:
        on_edge = [bit for bit in bits if bit["edge"] == edge]
        if not on_edge:
            continue
        places = len({round(bit["position"], 3) for bit in on_edge})
        layers = collections.Counter(bit["layer"] for bit in on_edge)
        lines.append(f"{edge:6} {len(on_edge):4} pins at {places:3} positions, "
                     + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    for layer in sorted({bit["layer"] for bit in bits}):
        on_layer = [bit for bit in bits if bit["layer"] == layer]
        sizes = sorted({f"{width:g} x {height:g} um" for width, height in (bit["size"] for bit in on_layer)})
        spacing = []
        for edge in EDGES:
            positions = sorted(bit["position"] for bit in on_layer if bit["edge"] == edge)
            spacing += [high - low for low, high in zip(positions, positions[1:])]
        closest = f"{min(spacing):.2f} um" if spacing else "one pin"
        lines.append(f"{layer:7} pins {', '.join(sizes)}, closest centres on one edge {closest}")
    return lines


def partition_pins(paths):
    lef = read_lef(paths["channel_lef"], CHANNEL)
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise Missing(f"{paths['channel_lef']} has no signal pins")
    shapes = [shape for pin in signals.values() for shape in pin["shapes"]]
    if len(shapes) < len(signals):
        raise Missing(f"{paths['channel_lef']}: a signal pin has no RECT")
    edges = collections.Counter()
    for layer, x1, y1, x2, y2 in shapes:
        edges[next((edge for edge, touching in (("south", y1 == 0), ("north", y2 == height),
                                                 ("west", x1 == 0), ("east", x2 == width)) if touching), "inside")] += 1
    centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
    directions = collections.Counter(pin["direction"].lower() for pin in signals.values())
    layers = collections.Counter(shape[0] for shape in shapes)

    lines = [f"source: {paths['channel_lef']}", "",
             f"outline            {width:.2f} x {height:.2f} um",
             f"signal pins        {len(signals)} ("
             + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())) + ")",
             "layers             " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())),
             "edges              " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())),
             f"pin shapes         x = {um(min(shape[1] for shape in shapes))} to {um(max(shape[3] for shape in shapes))} um",
             f"pin lower x        x = {um(min(shape[1] for shape in shapes))} to {um(max(shape[1] for shape in shapes))} um",
             f"pin centres        x = {um(centres[0])} to {um(centres[-1])} um", ""]
    rows = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["shapes"]:
                raise Missing(f"{paths['channel_lef']}: supply pin {name} has no RECT")
            rows.append(strap_row(name, straps(pin["shapes"])))
    if not rows:
        raise Missing(f"{paths['channel_lef']} has no supply pins")
    return lines + table(["Net", "Straps", "Layer", "Width", "Pitch", "Centres", "Span"], rows)


def signoff_timing(paths):
    rows, ends = [], []
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(paths["top_signoff"], mode, corner)
            sta = sta_table(paths["top_signoff"], mode, corner)
            worst = {}
            for column, side, port in (("setup", "max", False), ("hold", "min", False),
                                       ("output setup", "max", True), ("output hold", "min", True)):
                paths_here = [slack for slack in sta["slacks"] if slack["side"] == side and slack["port"] == port]
                if not paths_here:
                    raise Missing(f"{folder}/sta.tsv: no {column} endpoint")
                worst[column] = min(paths_here, key=lambda slack: slack["slack"])
            for side, columns in (("max", ("setup", "output setup")), ("min", ("hold", "output hold"))):
                if abs(min(worst[column]["slack"] for column in columns) - sta["worst"][side]) > 1e-5:
                    raise Missing(f"{folder}/sta.tsv: the endpoints do not give the worst {side} slack")
            rows.append([mode, corner, *(signed(worst[column]["slack"]) for column in worst)])
            for column, slack in worst.items():
                ends.append([mode, corner, column, signed(slack["slack"]), slack["role"], slack["end"], slack["start"]])

    lines = [f"source: {paths['top_signoff']}/timing/MODE/CORNER/sta.tsv (slack lines), "
             f"verdict {read_json(paths['top_report']).get('verdict', '?')} in {paths['top_report']}", ""]
    lines += table(["Mode", "Corner", "Setup", "Hold", "Output setup", "Output hold"], rows)
    smallest = min((row for row in ends if "hold" in row[2]), key=lambda row: float(row[3]))
    lines += ["", f"smallest slack: {smallest[3]} ns, {smallest[0]} {smallest[1]} {smallest[2]} at {smallest[5]}"]
    lines += ["", "Worst paths of the sign-off"]
    lines += table(["Mode", "Corner", "Column", "Slack", "Check", "Endpoint", "Startpoint"], ends)
    return lines


def flat_timing_figures(paths):
    summary = paths["flat_summary"]
    text = open(need(summary)).read().splitlines()
    start = next((index for index, line in enumerate(text) if line.startswith("mode ")), None)
    if start is None:
        raise Missing(f"{summary}: no table header")
    header = text[start].split()
    wanted = ["setup", "hold", "b.setup", "b.hold"]
    if any(column not in header for column in wanted):
        raise Missing(f"{summary}: the header lacks {', '.join(wanted)}")
    slacks = {}
    for line in text[start + 1:]:
        fields = line.split()
        if not fields:
            break
        if fields[0] not in MODES or fields[1] not in CORNERS or len(fields) < 6:
            raise Missing(f"{summary}: row {line.strip()!r} does not parse")
        try:
            slacks[(fields[0], fields[1])] = [float(fields[header.index(column)]) for column in wanted]
        except (ValueError, IndexError):
            raise Missing(f"{summary}: row {line.strip()!r} does not parse")
    statuses = collections.Counter(line.split()[0] for line in text if re.match(r"^(PASS|OPEN|FAIL|NOTE)\s", line))
    if not statuses:
        raise Missing(f"{summary}: no judged items")

    rows, ends = [], []
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in slacks:
                raise Missing(f"{summary}: no row for {mode} {corner}")
            rows.append([mode, corner, *map(signed, slacks[(mode, corner)])])
            log = os.path.join(paths["flat"], f"{mode}_{corner}.log")
            try:
                result = flat_timing.parse_session(mode, corner, open(need(log)).read(), 0, log)
            except flat_timing.Failure as error:
                raise Missing(f"{log} does not parse: {error}")
            for position, (check, scope) in enumerate((("setup", "all"), ("hold", "all"), ("setup", "boundary"),
                                                       ("hold", "boundary"))):
                path = result["worst"][(check, scope)]
                column = check if scope == "all" else f"boundary {check}"
                if abs(path["slack"] - slacks[(mode, corner)][position]) > 0.0006:
                    raise Missing(f"{log} and {summary} differ on {mode} {corner} {column}")
                ends.append([mode, corner, column, signed(path["slack"]), path["role"],
                             flat_timing.side_of(path["start"]), flat_timing.side_of(path["end"]),
                             path["end"], path["start"]])

    lines = [f"source: {summary} (slacks), {paths['flat']}/MODE_CORNER.log (paths)",
             "items: " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())), ""]
    lines += table(["Mode", "Corner", "Setup", "Hold", "Boundary setup", "Boundary hold"], rows)
    lines += ["", "Worst paths of flat timing"]
    lines += table(["Mode", "Corner", "Column", "Slack", "Check", "From", "To", "Endpoint", "Startpoint"], ends)
    return lines


def hold_cells(paths):
    rows, sources = [], []
    for level, log, label in ((paths["top_level"], paths["hold_top"], "top"),
                              (paths["channel_level"], paths["hold_channel"], "channel, each")):
        text = open(need(log)).read()
        database = search(rf"^{level} (\S+)$", text, log).group(1)
        total = float(search(r"^standard-cell area\s+([\d.]+) um2", text, log).group(1))
        area, cells = search(r"^hold cells\s+([\d.]+) um2 in (\d+) cells", text, log).groups()
        status, share = search(r"^(PASS|OPEN|FAIL)\s+hold share ([\d.]+)%", text, log).groups()
        rows.append([label, cells, f"{float(area):,.0f}", f"{share}%", f"{total:,.0f}", status, database])
        sources.append(log)
    return [f"source: {', '.join(sources)}", ""] + table(
        ["Level", "Cells", "Area (um2)", "Share of the cell area", "Cell area (um2)", "Status", "Database"], rows)


def scan_chains(paths):
    # The tracer stops the process on a broken chain, after printing SCAN FAIL
    try:
        channel_ports, channel_instances = scan_flush.read_netlist(need(paths["channel_netlist"]), CHANNEL)
        segments = [len(stages) for stages in scan_flush.trace_chains(channel_ports, channel_instances)]
        blocks = {CHANNEL: {"ports": channel_ports, "segments": segments}}
        ports, instances = scan_flush.read_netlist(need(paths["top_netlist"]), TOP, blocks)
        chains = scan_flush.trace_chains(ports, instances, blocks)
    except SystemExit:
        raise Missing(f"the chains of {paths['top_netlist']} do not trace (SCAN FAIL above)")

    # Stages of each chain
    rows, lengths, latches, stitched = [], [], 0, 0
    for index, stages in enumerate(chains):
        names = [name.lstrip("\\") for kind, name, cycles in stages]
        lockup = f"scan_chain_{index}_lockup_to_clk_smp"
        if lockup not in names:
            raise Missing(f"{paths['top_netlist']}: chain {index} has no {lockup}")
        split = names.index(lockup)
        ahb = sum(1 for kind, name, cycles in stages[:split] if kind == "flop")
        smp = sum(1 for kind, name, cycles in stages[split:] if kind == "flop")
        parts = [cycles for kind, name, cycles in stages if kind == "block"]
        ends = sum(1 for kind, name, cycles in stages if kind == "register")
        chain_latches = sum(1 for kind, name, cycles in stages if kind == "latch")
        length = sum(cycles for kind, name, cycles in stages)
        latches += chain_latches
        stitched += ahb + smp + sum(parts)
        lengths.append(length)
        segment = f"{parts[0]} x {len(parts)}" if len(set(parts)) == 1 else " + ".join(map(str, parts))
        rows.append([index, ahb, smp, segment or "none", ends, chain_latches, f"{length:,}"])

    # Flush results, checked against the trace so that a stale log shows
    results = []
    for level, log in ((TOP, paths["flush_top"]), (CHANNEL, paths["flush_channel"])):
        text = open(need(log)).read()
        verdict = search(r"^SCAN (PASS|FAIL)\s+(.*)$", text, log)
        logged = [int(value) for value in re.findall(r"^chain \d+: (\d+) cycles", text, re.M)]
        expected = lengths if level == TOP else segments
        if logged != expected:
            raise Missing(f"{log}: chain lengths {logged} differ from the trace {expected}")
        if level == TOP and verdict.group(1) == "PASS":
            flops = int(search(r"(\d+) flops$", verdict.group(2), log).group(1))
            if flops != stitched:
                raise Missing(f"{log}: {flops} scan flops, the trace finds {stitched}")
        passed = len(re.findall(r"^PASS\s+chain \d+:", text, re.M))
        results.append(f"{level:13} SCAN {verdict.group(1)}  {verdict.group(2)}; {passed} of {len(expected)} chains "
                       f"returned the pattern ({log})")

    lines = [f"source: trace of {paths['top_netlist']} with {paths['channel_netlist']}, "
             "by the scan flush script's tracer", "",
             f"lockup latches     {latches} in all ({', '.join(str(row[5]) for row in rows)} by chain)",
             f"scan flops         {stitched:,} on the chains", ""]
    lines += table(["Chain", "clk_ahb flops", "clk_smp flops", "Channel segment", "End register",
                    "Lockup latches", "Cycles"], rows)
    return lines + [""] + results


def supply_pins(paths):
    design = read_def(paths["top_def"])
    scale = design["units"]
    die = [value / scale for value in design["die"]]
    core = core_box(paths["top_floorplan_log"])
    found = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            shapes = [(layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale) for layer, x1, y1, x2, y2 in pin["shapes"]]
            found[pin["name"]] = straps(shapes)
    for rail in RAILS:
        if rail not in found:
            raise Missing(f"{paths['top_def']} has no supply pin {rail}")
    rows = [strap_row(net, found[net]) for net in sorted(found, key=lambda net: (net != "VSS", net))]

    lines = [f"source: {paths['top_def']} (pins), core from {paths['top_floorplan_log']}", ""]
    lines += table(["Net", "Straps", "Layer", "Width", "Pitch", "Centres", "Span"], rows)
    ground, power = found["VSS"], found["VDD"]
    if ground["axis"] == "y":
        offsets = sorted({round(centre - max(low for low in ground["regular"] if low < centre), 3)
                          for centre in power["centres"] if any(low < centre for low in ground["regular"])})
        lines += ["",
                  f"first VSS strap    {ground['centres'][0] - core[1]:.2f} um above the core's south edge "
                  f"(y = {um(core[1])} um)",
                  f"VDD above VSS      {', '.join(f'{offset:g}' for offset in offsets)} um, "
                  "from the nearest VSS strap of the regular run below"]
    for net in sorted(found):
        span = found[net]["span"]
        lines.append(f"{net} strap ends     {span[0] - die[0]:.2f} um inside the west die edge, "
                     f"{die[2] - span[1]:.2f} um inside the east die edge")
    return lines


def ir_and_power(paths):
    design = read_def(paths["top_def"])
    scale = design["units"]
    width, height = read_lef(paths["channel_lef"], CHANNEL)["size"]
    if not design["channels"]:
        raise Missing(f"{paths['top_def']} places no {CHANNEL}")
    strip = min(y for x, y in design["channels"].values()) / scale

    def region(instance, x, y):
        for name, (left, bottom) in sorted(design["channels"].items()):
            if instance == name or instance.startswith(name + "/") or \
                    (left / scale <= x <= left / scale + width and bottom / scale <= y <= bottom / scale + height):
                return name
        return "strip" if y < strip else "plain channels"

    # IR drop by level and rail
    drops, rows, places = {}, [], []
    for level, report, label in ((TOP, paths["top_report"], "top, channels as blocks"),
                                 (CHANNEL, paths["channel_report"], "channel")):
        items = check_items(report, "ir")
        for rail in RAILS:
            text = items.get(f"drop/{rail}")
            if text is None:
                raise Missing(f"{report}: no item drop/{rail} in the ir check")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
            if not match:
                raise Missing(f"{report}: item drop/{rail} {text!r} does not parse")
            percent, limit, millivolts, instance, x, y = match.groups()
            drops[(level, rail)] = (float(percent), float(limit), float(millivolts))
            where = region(instance, float(x), float(y)) if level == TOP else "channel"
            places.append([label, rail, f"{float(percent):.3f}%", instance, f"({x}, {y})", where])
        rows.append([label, f"{drops[(level, 'VDD')][1]:g}%",
                     *(f"{drops[(level, rail)][0]:.3f}% ({drops[(level, rail)][2]:#.3g} mV)" for rail in RAILS)])
    rows.append(["block, both levels", f"{drops[(TOP, 'VDD')][1] + drops[(CHANNEL, 'VDD')][1]:g}%",
                 *(f"{drops[(TOP, rail)][0] + drops[(CHANNEL, rail)][0]:.3f}%" for rail in RAILS)])

    # Power at the workload
    total = figure(paths["top_report"], "power_mw")
    blocks = figure(paths["top_report"], "macro_power_mw")
    channel = figure(paths["channel_report"], "power_mw")
    run = search(r"on the run (\S+), mode (\S+), corner (\S+)", check_items(paths["top_report"], "power").get("total", ""),
                 f"{paths['top_report']} power/total").groups()
    notes = " ".join(read_json(paths["top_report"]).get("checks", {}).get("power", {}).get("notes", []))
    counted = search(rf"each {CHANNEL} counts with the ([\d.]+) mW", notes, f"{paths['top_report']} power notes")
    if abs(float(counted.group(1)) - channel) > 0.006:
        raise Missing(f"{paths['top_report']} counts each channel with {counted.group(1)} mW, "
                      f"{paths['channel_report']} gives {channel:.2f} mW")

    lines = [f"source: item drop/RAIL of the ir check in {paths['top_report']} and {paths['channel_report']}", ""]
    lines += table(["Level", "Limit", "VDD", "VSS"], rows)
    lines += ["", "Largest drop by level and rail"]
    lines += table(["Level", "Rail", "Drop", "Instance", "At (um)", "Region"], places)
    lines += ["", f"source: figures power_mw and macro_power_mw in {paths['top_report']}, "
                  f"power_mw in {paths['channel_report']}",
              f"workload           {run[0]}, mode {run[1]}, corner {run[2]}",
              f"block              {total:.1f} mW",
              f"channels and SRAMs {blocks:.1f} mW",
              f"each channel       {channel:.2f} mW",
              f"top cells          {total - blocks:.1f} mW"]
    return lines


def wire_lengths(paths):
    report = read_json(paths["top_report"])
    layers = [(match.group(1), key) for key in report.get("figures", {})
              for match in [re.fullmatch(r"wire_length_(\w+)_um", key)] if match]
    if not layers:
        raise Missing(f"{paths['top_report']} holds no wire length by layer")
    rows = [[layer, f"{figure(paths['top_report'], key):,.0f}"] for layer, key in layers]
    rows.append(["all", f"{figure(paths['top_report'], 'wire_length_um'):,.0f}"])
    return [f"source: figures wire_length_LAYER_um in {paths['top_report']} (signal wires)", ""] + table(
        ["Layer", "Top signal wire (um)"], rows)


SECTIONS = [
    ("2.1 Signal pins", signal_pins),
    ("2.2 Partition pins", partition_pins),
    ("4.3 Results: top sign-off", signoff_timing),
    ("4.3 Results: flat timing", flat_timing_figures),
    ("4.3 Results: hold cells", hold_cells),
    ("6 Scan", scan_chains),
    ("7.1 Supply pins", supply_pins),
    ("7.3 IR drop and power", ir_and_power),
    ("8 Routing layers", wire_lengths),
]


def main():
    parser = argparse.ArgumentParser(description="Prints the figures of the integration notes from a finished build.")
    parser.add_argument("build", help="build folder, such as build")
    parser.add_argument("--level", choices=levels.TOPS, default="ibfb",
                        help="top level, ibfb or the grade's ibfb_g128")
    parser.add_argument("--top-signoff", help="sign-off folder of the top (default BUILD/signoff/LEVEL)")
    parser.add_argument("--channel-signoff", help="sign-off folder of the channel (default BUILD/signoff/PARTITION)")
    arguments = parser.parse_args()
    build, level = arguments.build, arguments.level
    channel_level = levels.partition(level)
    top_signoff = arguments.top_signoff or os.path.join(build, "signoff", level)
    # A grade's checks log in a folder of their own
    logs = os.path.join(build, f"signoff-{levels.grade(level) or 'all'}")
    channel_signoff = arguments.channel_signoff or os.path.join(build, "signoff", channel_level)
    paths = {
        "top_level": level,
        "channel_level": channel_level,
        "top_def": os.path.join(build, level, "6_final.def"),
        "top_netlist": os.path.join(build, level, "6_final.v"),
        "top_floorplan_log": os.path.join(build, level, "logs", "2_2_floorplan.log"),
        "channel_netlist": os.path.join(build, channel_level, "6_final.v"),
        "channel_lef": os.path.join(build, channel_level, "views", f"{CHANNEL}.lef"),
        "top_signoff": top_signoff,
        "top_report": os.path.join(top_signoff, "report.json"),
        "channel_report": os.path.join(channel_signoff, "report.json"),
        "flat": os.path.join(build, "flat" + levels.suffix(level)),
        "flat_summary": os.path.join(build, "flat" + levels.suffix(level), "summary.rpt"),
        "flush_top": os.path.join(logs, "scan_flush_top.log"),
        "flush_channel": os.path.join(logs, "scan_flush_channel.log"),
        "hold_top": os.path.join(logs, "hold_share_top.log"),
        "hold_channel": os.path.join(logs, "hold_share_channel.log"),
    }
    if not os.path.isdir(build):
        sys.exit(f"integration_figures: {build} is not a folder")

    missing = []
    for title, section in SECTIONS:
        try:
            lines = section(paths)
        except Missing as error:
            missing.append(f"{title}: {error}")
            print(f"{title}\n{'-' * len(title)}\nMISSING  {error}\n", flush=True)
            continue
        print(f"{title}\n{'-' * len(title)}\n" + "\n".join(lines) + "\n", flush=True)
    if missing:
        for line in missing:
            print(f"MISSING  {line}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
