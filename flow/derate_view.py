#!/usr/bin/env python3
# ---------------------------------------------------------------
# derate_view.py : measured port timing written into a view
# ---------------------------------------------------------------
"""Usage: derate_view.py VIEW.lib VIEW.ports

Rewrites a view from write_timing_model with the port figures that
flow/views.tcl measured in the same session. Each setup and hold check
becomes a table over the constrained pin's transition, and each output
gets a late and an early clock-to-output arc."""

import re
import sys


class Failure(Exception):
    pass


def read_figures(path):
    figures = {"check": {}, "output": {}, "slew": {}, "latency": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("slews", "loads"):
            figures[words[0]] = [float(word) for word in words[1:]]
        elif words[0] == "check" and len(words) == 6:
            check, pin, edge, slew, value = words[1:]
            figures["check"].setdefault((pin, check, edge), {})[float(slew)] = float(value)
        elif words[0] == "latency" and len(words) == 5 and words[3] in ("min", "max"):
            port, edge, kind, value = words[1:]
            figures["latency"].setdefault((port, edge), {})[kind] = float(value)
        elif words[0] in ("output", "slew") and len(words) == 6:
            bound, pin, edge, load, value = words[1:]
            figures[words[0]].setdefault((pin, bound, edge), {})[float(load)] = float(value)
        else:
            raise Failure(f"{path}: unparsed line: {line.strip()}")
    for key in ("slews", "loads"):
        if key not in figures:
            raise Failure(f"{path}: no {key} line")
    return figures


def values(numbers):
    return ", ".join(f"{number:.5f}" for number in numbers)


def pin_groups(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise Failure(f"pin {match[1]} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match[1], match.start(), position


def timing_groups(body):
    for match in re.finditer(r"\n(\s*)timing\(\)\s*\{", body):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.start(), position


# Setup and hold as tables over the input slew
# A check's value follows from the slack that the path from the pin to
# its worst register leaves with the data at the pin at the clock edge:
# the period less that slack for setup, and its negative for hold. Both
# come with the SDC's derates and without uncertainty, which the top adds.
def constraint_group(group, pin, figures, used):
    check = "setup" if "setup_rising" in group else "hold"
    slews = figures["slews"]

    def table(found):
        edge = "rise" if found[1] == "rise" else "fall"
        measured = figures["check"].get((pin, check, edge))
        if measured is None or sorted(measured) != sorted(slews):
            raise Failure(f"{pin}: no {check} figure of a {edge} edge at every input slew")
        used.add((pin, check, edge))
        numbers = [measured[slew] for slew in slews]
        return (f"{found[1]}_constraint(input_slew) {{\n{found[2]}  index_1(\"{values(slews)}\");\n"
                f"{found[2]}  values(\"{values(numbers)}\");\n{found[2]}}}")

    group, count = re.subn(r"(rise|fall)_constraint\(scalar\)\s*\{\s*values\(\"[^\"]*\"\);\s*\n(\s*)\}",
                           table, group)
    if not count:
        raise Failure(f"{pin}: {check} group without a scalar constraint")

    # An edge that the model left out but that has a path of its own, such
    # as the assertion of a reset bounded by set_max_delay, gets its table
    for edge in ("rise", "fall"):
        if (pin, check, edge) in figures["check"] and f"{edge}_constraint(" not in group:
            indent = re.search(r"\n(\s*)\w+_constraint\(", group)[1]
            closing = group.rindex("}")
            group = (group[:closing].rstrip(" ") + indent
                     + table((None, edge, indent)) + "\n" + group[closing - len(indent) + 2:])
    return group


# Clock to output at its latest and earliest
# The early arc runs beside the late one, so a timer takes the larger
# for setup and the smaller for hold. OpenSTA keeps only the first of two
# arcs between the same pins unless their SDF conditions differ, so the
# early one carries its own. A when condition would keep it too, but it
# changes OpenSTA's delay of the late arc (by 0.04 ns at reg_rdata[6]).
# Both are nominal, because the top derates a model's delay arcs with its
# own figures.
# The pin's capacitance holds the wire inside the block, which the timer
# adds to the load outside it, whereas the figures were measured with
# that wire in the parasitics. Each table is therefore indexed at the
# measured load plus the pin's capacitance. The transitions are those at
# the pin, after that wire, not those at the driver.
# The figures are measured with the load lumped at the pin, where the
# top's timer drives the boundary net's resistance and capacitance from the
# arc. A table cannot carry that net, and against flat timing the earliest
# arrival read up to 0.019 ns late (u_channel3/reg_rdata[6], slow corner),
# which is optimistic for hold at the top. Each arc therefore carries a
# guard: the early arc is made earlier and the late arc later by these
# figures (implementation document, section on views).
OUTPUT_GUARD = {"early": -0.025, "late": 0.020}


def output_groups(group, pin, capacitance, figures, loads, used):
    index = values(load + capacitance for load in loads)
    arcs = []
    for bound in ("late", "early"):
        arc = group
        if bound == "early":
            arc = re.sub(r"(\n\s*)(timing_type\s*:)", r'\1sdf_cond : "early";\1\2', arc, count=1)
        for edge in ("rise", "fall"):
            for kind, table in (("output", f"cell_{edge}"), ("slew", f"{edge}_transition")):
                measured = figures[kind].get((pin, bound, edge))
                if measured is None or sorted(measured) != sorted(loads):
                    raise Failure(f"{pin}: no {bound} {table} figure at every load")
                used.add((kind, pin, bound, edge))
                guard = OUTPUT_GUARD[bound] if kind == "output" else 0.0
                numbers = values(measured[load] + guard for load in loads)
                arc, count = re.subn(rf'({table}\(template_1\)\s*\{{\s*index_1\(")[^"]*("\);\s*values\(")[^"]*',
                                     lambda found: found[1] + index + found[2] + numbers, arc)
                if count != 1:
                    raise Failure(f"{pin}: no {table} table in its clock-to-output group")
        arcs.append(arc)
    if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
        raise Failure(f"{pin}: output timed by other than a rising clock edge")
    return "".join(arcs)


def rewrite(text, figures):
    found = re.search(r'lu_table_template\(template_1\)\s*\{[^}]*index_1\("([^"]+)"\)', text)
    if not found:
        raise Failure("no load template")
    loads = [float(word) for word in found[1].replace(",", " ").split()]
    if loads != figures["loads"]:
        raise Failure("the figures were measured at other loads than the model's table")

    used, pieces, last = set(), [], 0
    for pin, start, end in pin_groups(text):
        body, parts, cursor = text[start:end], [], 0
        for group_start, group_end in timing_groups(body):
            group = body[group_start:group_end]
            if re.search(r"timing_type\s*:\s*(setup|hold)_rising\s*;", group):
                group = constraint_group(group, pin, figures, used)
            elif re.search(r"timing_type\s*:\s*(setup|hold|recovery|removal)_", group):
                raise Failure(f"{pin}: check other than setup_rising or hold_rising")
            elif "related_pin" in group:
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body)
                if not capacitance:
                    raise Failure(f"{pin}: no capacitance")
                group = output_groups(group, pin, float(capacitance[1]), figures, loads, used)
            parts += [body[cursor:group_start], group]
            cursor = group_end
        pieces += [text[last:start], "".join(parts) + body[cursor:]]
        last = end
    text = "".join(pieces) + text[last:]

    measured = set(figures["check"]) | {(kind, *key) for kind in ("output", "slew") for key in figures[kind]}
    if measured - used:
        example = " ".join(sorted(measured - used)[0])
        raise Failure(f"{len(measured - used)} measured figures have no arc in the model, e.g. {example}")

    template = (f"  lu_table_template(input_slew) {{\n    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{values(figures['slews'])}\");\n  }}\n")
    return text.replace("  lu_table_template(template_1)", template + "  lu_table_template(template_1)", 1)


# Clock tree path of each clock pin
# write_timing_model gives it without the SDC's derates, and the top
# balances its tree against it, so it takes the latency measured with
# them, to the registers behind the pin.
def clock_tree(text, figures):
    used = set()

    def path(pin, kind, body):
        for edge in ("rise", "fall"):
            latency = figures["latency"].get((pin, edge), {})
            if kind not in latency:
                raise Failure(f"{pin}: no {kind} {edge} latency measured")
            used.add((pin, edge))
            body, count = re.subn(rf'(cell_{edge}\(scalar\)\s*\{{\s*values\(")[^"]*',
                                  lambda found: f"{found[1]}{latency[kind]:.5f}", body)
            if count != 1:
                raise Failure(f"{pin}: no scalar cell_{edge} in its {kind}_clock_tree_path")
        return body

    pieces, last = [], 0
    for pin, start, end in pin_groups(text):
        body = text[start:end]
        for kind in ("min", "max"):
            body = re.sub(rf"(timing_type\s*:\s*{kind}_clock_tree_path\s*;(?:\s*cell_\w+\([^)]*\)\s*\{{[^}}]*\}})+)",
                          lambda group: path(pin, kind, group[1]), body)
        pieces += [text[last:start], body]
        last = end
    text = "".join(pieces) + text[last:]
    if set(figures["latency"]) - used or not used:
        raise Failure("the measured latency and the model's clock tree paths name other clock pins")
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, ports = sys.argv[1:]
    try:
        figures = read_figures(ports)
        text = clock_tree(rewrite(open(path).read(), figures), figures)
    except (Failure, OSError, ValueError) as failure:
        sys.exit(f"derate_view: {path}: {failure}")
    open(path, "w").write(text)
    checks = len({key for key in figures["check"]})
    outputs = len({key[0] for key in figures["output"]})
    print(f"derate_view: {path}: {checks} checks over {len(figures['slews'])} input slews, "
          f"{outputs} outputs with late and early clock to output, clock tree path of "
          f"{' '.join(sorted({key[0] for key in figures['latency']}))}")


if __name__ == "__main__":
    main()
