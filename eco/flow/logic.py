# ---------------------------------------------------------------
# logic.py : functional patch of the routed top from the new netlist
# ---------------------------------------------------------------
# openroad -python -no_init -exit eco/flow/logic.py START NETLIST RENAME OUT REPORT
# START is the release database and NETLIST the new synthesis. RENAME lists
# the registers that the patch renames, new and release name a line, * for
# the bit. OUT is the database written, REPORT the patch's cells and nets in
# JSON. With OUT given as "-" the endpoints are only compared, as a check.
# CELL_LIB_SLOW gives the cells' functions.

import json
import os
import random
import re
import subprocess
import sys

import odb

VECTORS = 1 << 18
MASK = (1 << VECTORS) - 1
RELIABLE = 64
CONSTANT_PORTS = {"scan_en": 0, "scan_mode": 0, "clk_scan": 0}
SKIPPED_MACRO_PINS = re.compile(r"^(scan_in\[\d+\]|scan_en|scan_mode)$")
PREFIX = "eco_"
ARGUMENTS = dict(zip(("start", "netlist", "rename", "out", "report"), sys.argv[1:]))
# A release net inside a cone takes a new load only below this fanout,
# under the kit's limit of 8, so that no release driver needs repair; a
# register, port or macro output is always read where it is
REUSE_FANOUT = 7
# A release net driven by a cell of the smallest drive takes a new load
# only below this fanout: an o21ai_1 in the AHB decode, loaded to 4 and
# routed again, cost the ahb_hrdata path 0.39 ns
WEAK_REUSE_FANOUT = 3
LEAF_BUFFER = "sg13g2_buf_2"
INSERTED_REGISTERS = re.compile(r"^scan_chain_\d+_end$")


# ---------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        direction = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "state_function" in line:
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        for pin, function in cell["outputs"].items():
            if "IQ" in function:
                cell["sequential"] = True
        cell["code"] = {}
        if not cell["sequential"]:
            for pin, function in cell["outputs"].items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                cell["code"][pin] = (compile(expression, pin, "eval"), names)
    return cells


def evaluate(cell, pin, values):
    code, names = cell["code"][pin]
    if not names:
        return MASK if eval(code) & 1 else 0
    return eval(code, {}, {name: values[name] for name in names}) & MASK


def leaf_value(key):
    return random.Random(key).getrandbits(VECTORS)


def database_name(instance):
    """The netlist's name as the release database holds its flops, with the
    brackets escaped, so that parasitics written for it read back."""
    return instance.replace("\\", "").replace("[", "\\[").replace("]", "\\]")


def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


# ---------------------------------------------------------------
# New netlist
# ---------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[hbd][0-9a-fA-FxXzZ]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, index, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("const", number)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        else:
            yield ("sym", other)


def read_netlist(path):
    """Flat netlist of one module: ports, widths and cells as {pin: [bits]}."""
    stream = list(tokens(open(path).read()))
    position = 0
    widths = {}
    ports = {}
    cells = []
    assigns = []

    def bits_of(name, index=None):
        if index is not None:
            return [name + index]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression():
        nonlocal position
        kind, value = stream[position]
        if kind == "sym" and value == "{":
            position += 1
            result = []
            while not (stream[position] == ("sym", "}")):
                if stream[position] == ("sym", ","):
                    position += 1
                    continue
                result.extend(expression())
            position += 1
            return result
        if kind == "const":
            position += 1
            size, digits = value.split("'")
            base = {"h": 16, "b": 2, "d": 10}[digits[0]]
            number = int(digits[1:], base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        position += 1
        if position < len(stream) and stream[position][0] == "index":
            index = stream[position][1]
            position += 1
            if ":" in index:
                msb, lsb = (int(v) for v in index[1:-1].split(":"))
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return [value + index]
        return bits_of(value)

    while position < len(stream):
        kind, value = stream[position]
        if value in ("module",):
            while stream[position] != ("sym", ";"):
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position][0] == "index":
                msb, lsb = (int(v) for v in stream[position][1][1:-1].split(":"))
                width = (msb, lsb)
                position += 1
            while stream[position] != ("sym", ";"):
                if stream[position][0] == "id":
                    name = stream[position][1]
                    if width:
                        widths[name] = width
                    if value != "wire":
                        ports[name] = value
                position += 1
            position += 1
        elif value == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            assigns.extend(zip(left, right))
            position += 1
        elif value == "endmodule":
            position += 1
        elif kind == "id":
            master = value
            name = stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ("sym", ")"):
                if stream[position] == ("sym", "."):
                    pin = stream[position + 1][1]
                    position += 3
                    pins[pin] = expression() if stream[position] != ("sym", ")") else []
                    position += 1
                elif stream[position] == ("sym", ","):
                    position += 1
                else:
                    raise ValueError(f"netlist: unexpected {stream[position]} in {name}")
            position += 2
            cells.append((master, name, pins))
        else:
            raise ValueError(f"netlist: unexpected {stream[position]}")
    port_bits = {}
    for name, direction in ports.items():
        for bit in bits_of(name):
            port_bits[bit] = direction
    return port_bits, cells, assigns


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]


# ---------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------
class Graph:
    """Nets with one driver each and the cells that read them."""

    def __init__(self):
        self.driver = {}
        self.leaf = {}
        self.key = {}
        self.memo = {}

    def set_leaf(self, net, key):
        self.key[net] = key
        if key in CONSTANTS:
            self.leaf[net] = MASK if CONSTANTS[key] else 0
        else:
            self.leaf[net] = leaf_value(key)

    def value(self, net):
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if len(stack) > 1000000:
                raise SystemExit(f"eco: no end to the cone of {net}")
            if current in self.leaf:
                self.memo[current] = self.leaf[current]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            _, cell, pin, inputs = driver
            missing = [net for net in inputs.values() if net not in self.memo]
            if missing:
                if current in pending:
                    raise SystemExit(f"eco: combinational loop through {current}")
                pending.add(current)
                stack.extend(missing)
                continue
            values = {name: self.memo[net] for name, net in inputs.items()}
            self.memo[current] = evaluate(cell, pin, values)
            stack.pop()
        return self.memo[net]


CONSTANTS = {"const:0": 0, "const:1": 1}
CONSTANTS.update({f"port:{name}": value for name, value in CONSTANT_PORTS.items()})


def truth_table(cell, pin):
    code, names = cell["code"][pin]
    rows = []
    for row in range(1 << len(names)):
        values = {name: (row >> i) & 1 for i, name in enumerate(names)}
        result = eval(code, {}, values) & 1 if names else eval(code) & 1
        rows.append((values, result))
    return names, rows


class Miter:
    """Exact comparison of two nets by SAT, leaves shared by key."""

    solver = "yices-sat"
    calls = 0

    def __init__(self):
        self.variables = {}
        self.clauses = []
        self.tables = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 1
        return self.variables[key]

    def encode(self, graph, side, net):
        stack = [net]
        while stack:
            current = stack.pop()
            node = (side, current)
            if node in self.variables:
                continue
            if current in graph.key:
                key = graph.key[current]
                self.variables[node] = self.variable(("leaf", key))
                if key in CONSTANTS:
                    value = self.variables[node]
                    self.clauses.append([value if CONSTANTS[key] else -value])
                continue
            driver = graph.driver.get(current)
            if driver is None:
                value = self.variable(node)
                self.clauses.append([-value])
                continue
            master, cell, pin, inputs = driver
            pending = [n for n in inputs.values() if (side, n) not in self.variables]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            output = self.variable(node)
            table_key = (master, pin)
            if table_key not in self.tables:
                self.tables[table_key] = truth_table(cell, pin)
            names, rows = self.tables[table_key]
            literals = {name: self.variables[(side, inputs[name])] for name in names}
            for values, result in rows:
                clause = [-literals[n] if values[n] else literals[n] for n in names]
                clause.append(output if result else -output)
                self.clauses.append(clause)
        return self.variables[(side, net)]

    def differ(self, graph_a, net_a, graph_b, net_b):
        a = self.encode(graph_a, "a", net_a)
        b = self.encode(graph_b, "b", net_b)
        xor = self.variable(("xor",))
        self.clauses += [[-xor, a, b], [-xor, -a, -b], [xor, -a, b], [xor, a, -b], [xor]]
        path = f"/tmp/eco_miter_{os.getpid()}.cnf"
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {len(self.variables)} {len(self.clauses)}\n")
            for clause in self.clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        Miter.calls += 1
        answer = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=600).stdout.split()
        os.remove(path)
        if answer[:1] == ["unsat"]:
            return False
        if answer[:1] == ["sat"]:
            return True
        raise SystemExit(f"eco: the SAT solver gave no answer for {net_a} and {net_b}")


def reliable(signature):
    ones = bin(signature).count("1")
    return RELIABLE <= ones <= VECTORS - RELIABLE


def is_flop(master):
    return master.startswith("sg13g2_dfr") or master.startswith("sg13g2_sdfr")


def main():
    libs = read_liberty([os.environ["CELL_LIB_SLOW"]])
    renames = []
    for line in open(ARGUMENTS["rename"]):
        line = line.split("#")[0].split()
        if line:
            renames.append((re.compile("^" + re.escape(line[0]).replace(r"\*", r"(\d+)") + "$"), line[1]))

    def old_register(name):
        for pattern, old_name in renames:
            match = pattern.match(name)
            if match:
                return old_name.replace("*", match.group(1))
        return name

    # Release database
    db = odb.dbDatabase.create()
    odb.read_db(db, ARGUMENTS["start"])
    block = db.getChip().getBlock()

    def output_pin(master, pin):
        if master in libs:
            return pin in libs[master]["outputs"]
        mterm = db.findMaster(master).findMTerm(pin)
        if mterm is None:
            raise SystemExit(f"eco: {master} has no pin {pin}")
        return mterm.getIoType() == "OUTPUT"

    # New netlist
    port_bits, new_cells, assigns = read_netlist(ARGUMENTS["netlist"])
    alias = dict(assigns)
    resolve = lambda net: alias.get(net, net)
    new = Graph()
    new_registers = {}
    new_macros = []
    for bit, direction in port_bits.items():
        if direction == "input":
            new.set_leaf(bit, "port:" + bit)
    new.set_leaf("1'b0", "const:0")
    new.set_leaf("1'b1", "const:1")
    for master, name, pins in new_cells:
        bits = [(pin, resolve(net)) for pin, connected in pins.items() for pin, net in pin_bits(pin, connected)]
        cell = libs.get(master)
        if cell is None:
            new_macros.append((master, name, bits))
            for pin, net in bits:
                if output_pin(master, pin):
                    new.set_leaf(net, f"macro:{name}/{pin}")
            continue
        if is_flop(master):
            key = old_register(register_name(name))
            new_registers[key] = (master, name, dict(bits))
            new.set_leaf(dict(bits)["Q"], "reg:" + key)
            continue
        for pin, net in bits:
            if pin not in cell["outputs"]:
                continue
            if cell["outputs"][pin] in ("0", "1"):
                new.set_leaf(net, "const:" + cell["outputs"][pin])
            elif cell["sequential"]:
                new.set_leaf(net, f"seq:{name}/{pin}")
            else:
                new.driver[net] = (master, cell, pin, {p: n for p, n in bits if p not in cell["outputs"]})

    # Release database as a graph of the same kind
    old = Graph()
    old_registers = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        terms = [(t.getMTerm().getName(), t.getNet()) for t in inst.getITerms()
                 if t.getNet() is not None and t.getSigType() not in ("POWER", "GROUND")]
        cell = libs.get(master)
        if cell is None:
            for pin, net in terms:
                if output_pin(master, pin):
                    old.set_leaf(net.getName(), f"macro:{name}/{pin}")
            continue
        if is_flop(master):
            old_registers[register_name(name)] = inst
            for pin, net in terms:
                if pin == "Q":
                    old.set_leaf(net.getName(), "reg:" + register_name(name))
            continue
        for pin, net in terms:
            if pin not in cell["outputs"]:
                continue
            if cell["outputs"][pin] in ("0", "1"):
                old.set_leaf(net.getName(), "const:" + cell["outputs"][pin])
            elif cell["sequential"]:
                old.set_leaf(net.getName(), f"seq:{name}/{pin}")
            else:
                old.driver[net.getName()] = (master, cell, pin,
                                             {p: n.getName() for p, n in terms if p not in cell["outputs"]})
    for term in block.getBTerms():
        net = term.getNet()
        bit = term.getName()
        if term.getIoType() == "INPUT" and net is not None:
            old.set_leaf(net.getName(), "port:" + bit)

    def old_attach(term):
        """Input pin where a new cone joins, behind single-load buffers."""
        net = term.getNet()
        while net is not None:
            loads = [t for t in net.getITerms()
                     if t.isInputSignal() and t.getInst().getMaster().getName() != "sg13g2_antennanp"]
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if len(loads) != 1 or net.getBTerms() or not drivers:
                break
            inst = drivers[0].getInst()
            if not re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()):
                break
            term = inst.findITerm("A")
            net = term.getNet()
        return term

    # Endpoints: register inputs, macro inputs and output ports
    endpoints = []
    for key, (master, name, pins) in sorted(new_registers.items()):
        for pin in ("D", "RESET_B"):
            endpoints.append(("reg", key, pin, pins[pin]))
    for master, name, bits in new_macros:
        for pin, net in bits:
            if output_pin(master, pin) or SKIPPED_MACRO_PINS.match(pin) or "CLK" in pin or pin.startswith("clk"):
                continue
            endpoints.append(("macro", name, pin, net))
    for bit, direction in sorted(port_bits.items()):
        if direction == "output" and not bit.startswith("scan_out"):
            endpoints.append(("port", bit, "", resolve(bit)))

    changed = []
    missing = []
    for kind, name, pin, new_net in endpoints:
        term = None
        if kind == "reg":
            inst = old_registers.get(name)
            term = inst.findITerm(pin) if inst else None
        elif kind == "macro":
            inst = block.findInst(name)
            term = inst.findITerm(pin) if inst else None
        else:
            bterm = block.findBTerm(name)
            drivers = [t for t in bterm.getNet().getITerms() if t.isOutputSignal()] if bterm else []
            term = drivers[0].getInst().findITerm("A") if drivers else None
        if term is None:
            missing.append((kind, name, pin, new_net))
            continue
        old_net = term.getNet()
        if old_net is None or old.value(old_net.getName()) != new.value(new_net) \
                or Miter().differ(old, old_net.getName(), new, new_net):
            changed.append((kind, name, pin, new_net, term))
    unmatched = sorted(name for name in set(old_registers) - set(new_registers)
                       if not INSERTED_REGISTERS.match(name))
    print(f"eco: {Miter.calls} endpoints compared by SAT")
    print(f"eco: {len(endpoints)} endpoints, {len(changed)} changed, {len(missing)} new, "
          f"{len(unmatched)} release registers without a match")
    for kind, name, pin, new_net, term in changed:
        print(f"eco: changed {kind} {name} {pin}")
    for kind, name, pin, new_net in missing:
        print(f"eco: new {kind} {name} {pin}")
    for name in unmatched:
        print(f"eco: unmatched release register {name}")
    if any(kind != "reg" for kind, *_ in missing) or unmatched:
        raise SystemExit("eco: endpoints of the release database and the new netlist do not pair up")
    if ARGUMENTS["out"] == "-":
        if changed or missing:
            raise SystemExit(f"eco: FAIL, {len(changed) + len(missing)} endpoints differ from the netlist")
        print("eco: PASS, every endpoint equals the netlist's")
        return

    # Signatures of the release's nets, for reuse
    index = {}
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND") or name.startswith("clknet"):
            continue
        if name not in old.driver and name not in old.leaf:
            continue
        signature = old.value(name)
        if reliable(signature):
            index.setdefault(signature, []).append(net)

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def reuse_limit(net):
        drivers = [t.getInst().getMaster().getName() for t in net.getITerms() if t.isOutputSignal()]
        if drivers and drivers[0].endswith("_1"):
            return WEAK_REUSE_FANOUT
        return REUSE_FANOUT

    def fanout_of(net):
        return sum(1 for t in net.getITerms() if t.isInputSignal()) + len(net.getBTerms())

    def distance(net, point):
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if drivers:
            x, y = centre(drivers[0].getInst())
        elif net.getBTerms():
            box = net.getBTerms()[0].getBBox()
            x, y = box.xMin(), box.yMin()
        else:
            return 1 << 60
        return abs(x - point[0]) + abs(y - point[1])

    added = []
    roots = set()
    touched = set()
    copies = {}
    serial = [0]

    # The buffers between a changed endpoint and its attach pin will carry
    # the new function, so their nets are never reused, to avoid a loop
    attach_pins = {}
    chains = set()
    for kind, name, pin, new_net, term in changed:
        attach = old_attach(term)
        attach_pins[(kind, name, pin)] = attach
        if kind == "port":
            chains.add(block.findBTerm(name).getNet().getName())
        current = term
        while current.getInst().getName() != attach.getInst().getName():
            net = current.getNet()
            chains.add(net.getName())
            driver = [t for t in net.getITerms() if t.isOutputSignal()][0]
            current = driver.getInst().findITerm("A")

    def branch_of(net, point):
        # Every copy of this release net is loaded to the limit, so the new
        # loads get a buffer of their own
        serial[0] += 1
        buffer = odb.dbInst_create(block, db.findMaster(LEAF_BUFFER), f"{PREFIX}{serial[0]}")
        branch = odb.dbNet_create(block, f"{PREFIX}net_{serial[0]}")
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(branch)
        buffer.setLocation(*point)
        added.append(buffer.getName())
        touched.add(net.getName())
        return branch

    def build(new_net, point):
        if new_net in copies:
            net = copies[new_net]
            if not net.getName().startswith(PREFIX) and fanout_of(net) >= REUSE_FANOUT:
                net = branch_of(net, point)
                copies[new_net] = net
            return net
        signature = new.value(new_net)
        candidates = index.get(signature) if reliable(signature) else None
        # An input port's own net is never read: the release's input buffer
        # carries the same value (sign-off's port_buffers check failed on
        # ahb_haddr[12], which fed eco_23 directly, in the build of e335a61)
        candidates = [net for net in candidates or [] if net.getName() not in chains
                      and not net.getBTerms()
                      and (new_net in new.leaf or fanout_of(net) < reuse_limit(net))]
        for net in sorted(candidates, key=lambda net: (fanout_of(net) >= REUSE_FANOUT,
                                                       distance(net, point), net.getName())):
            if Miter().differ(old, net.getName(), new, new_net):
                continue
            if fanout_of(net) >= REUSE_FANOUT:
                net = min(candidates, key=lambda net: (fanout_of(net), net.getName()))
                if Miter().differ(old, net.getName(), new, new_net):
                    raise SystemExit(f"eco: copies of {new_net} differ")
                net = branch_of(net, point)
                index.setdefault(signature, []).append(net)
            copies[new_net] = net
            return net
        if new_net not in new.driver:
            raise SystemExit(f"eco: {new_net} of a changed cone has no match in the release database")
        master, cell, pin, inputs = new.driver[new_net]
        serial[0] += 1
        inst = odb.dbInst_create(block, db.findMaster(master), f"{PREFIX}{serial[0]}")
        net = odb.dbNet_create(block, f"{PREFIX}net_{serial[0]}")
        copies[new_net] = net
        added.append(inst.getName())
        inst.findITerm(pin).connect(net)
        inst.setLocation(*point)
        for input_pin, input_net in sorted(inputs.items()):
            source = build(input_net, point)
            inst.findITerm(input_pin).connect(source)
            touched.add(source.getName())
        return net

    # New flops first, as scan flops whose scan pins the scan step joins
    new_flops = {}
    for kind, name, pin, new_net in missing:
        if name in new_flops:
            continue
        master, instance, pins = new_registers[name]
        inst = odb.dbInst_create(block, db.findMaster(master.replace("sg13g2_dfr", "sg13g2_sdfr")),
                                 database_name(instance))
        net = odb.dbNet_create(block, f"{PREFIX}q_{len(new_flops)}")
        inst.findITerm("Q").connect(net)
        copies[pins["Q"]] = net
        added.append(inst.getName())
        new_flops[name] = inst

    # Changed endpoints, then the new flops' own inputs near their loads
    for kind, name, pin, new_net, term in changed:
        attach = attach_pins[(kind, name, pin)]
        point = centre(attach.getInst())
        source = build(new_net, point)
        touched.add(attach.getNet().getName())
        attach.disconnect()
        attach.connect(source)
        touched.add(source.getName())
        roots.update(t.getInst().getName() for t in source.getITerms()
                     if t.isOutputSignal() and t.getInst().getName() in added)
    for kind, name, pin, new_net in missing:
        inst = new_flops[name]
        loads = [t.getInst() for t in inst.findITerm("Q").getNet().getITerms() if t.isInputSignal()]
        if loads:
            xs = [centre(load)[0] for load in loads]
            ys = [centre(load)[1] for load in loads]
            inst.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        source = build(new_net, centre(inst))
        inst.findITerm(pin).connect(source)
        touched.add(source.getName())

    # Dead gates, with their antenna diodes
    def dead(inst):
        cell = libs.get(inst.getMaster().getName())
        if cell is None or cell["sequential"] or not cell["outputs"]:
            return False
        for term in inst.getITerms():
            net = term.getNet()
            if term.getMTerm().getName() not in cell["outputs"] or net is None:
                continue
            if net.getBTerms() or any(t.isInputSignal() and t.getInst().getMaster().getName() != "sg13g2_antennanp"
                                      for t in net.getITerms()):
                return False
        return True

    removed = []
    queue = []
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None:
            queue.extend(t.getInst() for t in net.getITerms() if t.isOutputSignal())
    while queue:
        inst = queue.pop()
        if inst.getName() in removed or not dead(inst):
            continue
        inputs = []
        outputs = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            (inputs if term.isInputSignal() else outputs).append(net)
        for net in outputs:
            for diode in [t.getInst() for t in net.getITerms() if t.getInst().getMaster().getName() == "sg13g2_antennanp"]:
                removed.append(diode.getName())
                odb.dbInst_destroy(diode)
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
        for net in outputs:
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
        for net in inputs:
            touched.add(net.getName())
            queue.extend(t.getInst() for t in net.getITerms() if t.isOutputSignal())

    odb.write_db(db, ARGUMENTS["out"])
    report = {
        "changed": [" ".join(filter(None, (k, n, p))) for k, n, p, _, _ in changed],
        "new": [" ".join(filter(None, (k, n, p))) for k, n, p, _ in missing],
        "added": sorted(added),
        "removed": sorted(removed),
        "new_flops": sorted(inst.getName() for inst in new_flops.values()),
        "roots": sorted(roots),
        "touched_nets": sorted(n for n in touched if block.findNet(n) is not None),
    }
    json.dump(report, open(ARGUMENTS["report"], "w"), indent=1)
    print(f"eco: {len(added)} cells added, {len(removed)} removed, {len(report['touched_nets'])} nets touched")


main()
