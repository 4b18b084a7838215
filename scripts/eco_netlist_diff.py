#!/usr/bin/env python3
# Functional ECO netlist difference

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy

from netlist import OUTPUT_PINS

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="synthesized netlist of the release")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--database", required=True, help="netlist written from the release's final database")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns that tell functions apart")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--changes", required=True, help="Tcl change list to write")
parser.add_argument("--summary", help="JSON summary to write")
parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
args = parser.parse_args()


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# Cell kinds
def function_of(master):
    match = re.match(r"([A-Z0-9]+?)x[0-9p]+f?_ASAP7", master)
    return match.group(1) if match else master


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDFH")


def is_macro(master):
    return master.startswith("fakeram")


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def output_pin(pin):
    return pin.split("[")[0] in OUTPUT_PINS


# Read a flat netlist
# Bus pins are split into bits, the first element of a concatenation being the highest bit.
def reference(text):
    text = text.strip()
    if not text:
        return None
    constant = re.fullmatch(r"\d+'[bB]([01]+)", text)
    if constant:
        return ["1'b" + bit for bit in constant.group(1)]
    if text.startswith("\\"):
        text = text[1:]
    text = re.sub(r"\s+(\[\d+\])$", r"\1", text)
    return [text]


def expand(text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(reference(part) or [None])
        return bits
    return reference(text)


class Netlist:
    def __init__(self, path, label):
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read the %s netlist: %s" % (label, error))
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module") or statement.startswith("wire"):
                continue
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if declaration.group(1) == "input" else self.outputs).update(bits)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                self.assigns.append((reference(assign.group(1))[0], expand(assign.group(2))[0]))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail("%s netlist: cannot read %r" % (label, statement[:120]))
            master, name, body = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                bits = expand(expression)
                if bits is None:
                    continue
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(bits):
                        if net is not None:
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.connect()
        print("%s netlist: %d cells, %d inputs, %d outputs" % (label, len(self.cells), len(self.inputs),
                                                               len(self.outputs)))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if output_pin(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("port", port))


# Read the cell functions
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        code = parse_xor()
        while peek() in ("+", "|"):
            take()
            code = "(%s | %s)" % (code, parse_xor())
        return code

    def parse_xor():
        code = parse_and()
        while peek() == "^":
            take()
            code = "(%s ^ %s)" % (code, parse_and())
        return code

    def parse_and():
        code = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            code = "(%s & %s)" % (code, parse_unary())
        return code

    def parse_unary():
        token = take()
        if token == "!":
            code = "(~%s)" % parse_unary()
        elif token == "(":
            code = parse_or()
            take()
        elif token == "0":
            code = "ZERO"
        elif token == "1":
            code = "ONES"
        else:
            code = "v[%r]" % token
        while peek() == "'":
            take()
            code = "(~%s)" % code
        return code

    code = parse_or()
    return code


class Library:
    def __init__(self, paths):
        self.functions = defaultdict(dict)
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            try:
                handle = opener(path, "rt")
                lines = handle.read().splitlines()
            except OSError as error:
                fail("cannot read %s: %s" % (path, error))
            cell = pin = None
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    self.functions[cell]
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    self.sequential.add(cell)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    self.functions[cell][pin] = compile_function(match.group(1))
        self.compiled = {}
        print("liberty: %d cells, %d of them sequential" % (len(self.functions), len(self.sequential)))

    def evaluator(self, master, pin):
        if (master, pin) not in self.compiled:
            code = self.functions.get(master, {}).get(pin)
            if code is None:
                fail("no function for %s pin %s in the Liberty files" % (master, pin))
            self.compiled[(master, pin)] = eval("lambda v: " + code, {"ZERO": ZERO, "ONES": ONES})
        return self.compiled[(master, pin)]


# Simulate a netlist on random values of its leaves
# Leaves are input ports, register, macro and clock gate outputs, named alike in every netlist, so that equal
# vectors mean equal functions of the same leaves. Scan enable and test mode are held at 0. In half of the words
# every bit of a bus leans to 0 or to 1 together, so that long carries and compares with all-ones limits occur,
# which uniform patterns hardly ever reach.
WORDS = max(1, args.patterns // 64)
ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONES = ~ZERO
HELD = {"scan_en", "test_mode"}
leaf_values = {}
seed = [args.seed]


def generator(key):
    digest = hashlib.sha256(key.encode()).digest()
    return numpy.random.default_rng([seed[0]] + [int.from_bytes(digest[i:i + 8], "little") for i in (0, 8, 16, 24)])


def bus_of(key):
    parts = key.split(":")
    name = re.sub(r"\[\d+\]", "", parts[1].split("$")[0])
    return name + ":" + (re.sub(r"\[\d+\]", "", parts[2]) if len(parts) > 2 else "")


def leaf_value(key):
    if key not in leaf_values:
        words = generator(key).integers(0, 1 << 64, size=(5, WORDS), dtype=numpy.uint64, endpoint=False)
        low = words[0] & words[1] & words[2] & words[3] & words[4]
        high = words[0] | words[1] | words[2] | words[3] | words[4]
        modes = generator("bus:" + bus_of(key)).integers(0, 4, size=WORDS)
        leaf_values[key] = numpy.where(modes < 2, words[0], numpy.where(modes == 2, low, high))
    return leaf_values[key]


def draw(new_seed):
    seed[0] = new_seed
    leaf_values.clear()


def is_leaf(master):
    return is_register(master) or is_macro(master) or master.startswith("ICG") or master in library.sequential


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        for net in list(netlist.driver) + list(netlist.loads):
            self.value(net)

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = ONES if current == "1'b1" else ZERO
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = ZERO
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                values[current] = ZERO if pin in HELD else leaf_value("port:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if is_leaf(master):
                values[current] = leaf_value("cell:%s:%s" % (name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not output_pin(p)}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                if len(stack) > 500000:
                    fail("a combinational loop runs through %s" % name)
                stack.extend(waiting)
                continue
            stack.pop()
            function = library.evaluator(master, pin)
            values[current] = function({p: values[n] for p, n in inputs.items()})
        return values[net]


library = Library(args.liberty)
release = Netlist(args.release, "release")
patched = Netlist(args.patched, "patched")
database = Netlist(args.database, "database")
print("simulating %d patterns" % (WORDS * 64))
release_values = Simulation(release).values
patched_values = Simulation(patched).values
database_values = Simulation(database).values


def endpoints_of(netlist):
    """Every register, macro and clock gate input and every output port, with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_leaf(master):
            for pin, net in pins.items():
                if not output_pin(pin):
                    found[(name, pin)] = net
    assigned = dict(netlist.assigns)
    for port in netlist.outputs:
        found[("port", port)] = assigned.get(port, port)
    return found


release_endpoints = endpoints_of(release)
patched_endpoints = endpoints_of(patched)
database_endpoints = endpoints_of(database)

# Check the database against the release
# Every endpoint of the release must see the same function in the database, or the model of the cells is wrong.
# The scan outputs are left out, since the chains replaced their tie-offs.
mismatches = [key for key, net in release_endpoints.items()
              if key in database_endpoints and not key[1].startswith("scan_out[") and not numpy.array_equal(release_values[net],
                                                                     database_values[database_endpoints[key]])]
if mismatches:
    for key in mismatches[:10]:
        print("  differs in the database: %s/%s" % key)
    fail("%d endpoints of the release differ from the database" % len(mismatches))
print("database: all %d endpoints of the release agree" % len(release_endpoints))

# Compare the registers, macros and ports
release_registers = {n for n, (m, _) in release.cells.items() if is_register(m)}
patched_registers = {n for n, (m, _) in patched.cells.items() if is_register(m)}
new_registers = sorted(patched_registers - release_registers)
gone_registers = sorted(release_registers - patched_registers)
for name, (master, _) in patched.cells.items():
    if is_leaf(master) and not is_register(master) and name not in release.cells:
        fail("the patched netlist adds %s %s, which an ECO on the layout cannot place" % (master, name))
if patched.inputs != release.inputs or patched.outputs != release.outputs:
    fail("the patched netlist changes the ports")
print("registers: %d in the release, %d patched, %d new, %d gone" % (
    len(release_registers), len(patched_registers), len(new_registers), len(gone_registers)))


# Index the database nets by function
# A new load takes the driver's side of a split net: the net on the release gate of the same name first, then a
# net driven by logic, then one behind a buffer. Nets on a port stay with their port buffer.
def key_of(values):
    return values.tobytes()


CONSTANT_KEYS = {key_of(ZERO), key_of(ONES)}
port_nets = set(database.inputs) | set(database.outputs) | {source for _, source in database.assigns}
database_index = {}
ranks = {}
for net, (name, pin) in database.driver.items():
    if net in port_nets or name == "port":
        continue
    master = database.cells[name][0]
    key = key_of(database_values[net])
    rank = 2 if is_buffer(master) else 1
    release_cell = release.cells.get(name)
    if release_cell is not None and function_of(release_cell[0]) == function_of(master) and release_cell[1].get(pin) \
            and key_of(release_values[release_cell[1][pin]]) == key:
        rank = 0
    if is_register(master) or is_macro(master):
        rank = 0
    if key not in database_index or rank < ranks[key]:
        database_index[key] = net
        ranks[key] = rank

# Build the change
# Nets in excluded are copied from the patched netlist rather than matched by function, and endpoints in forced
# move even where the patterns saw no change.
def build(excluded, forced):
    # Collect the new cells, driver first
    added_cells = {}
    made = {}
    made_source = {}
    inverters = {}
    building = set()
    reuses = []


    def new_name(name):
        return args.prefix + re.sub(r"^_+|_+$", "", name).replace("$", "_")


    for name in new_registers:
        output = patched.cells[name][1].get("QN")
        if output is not None:
            made[key_of(patched_values[output])] = new_name(output)
            made_source[key_of(patched_values[output])] = output


    def constant_cell(value):
        for net, (name, pin) in database.driver.items():
            if name != "port" and function_of(database.cells[name][0]) == ("TIELO" if value == "0" else "TIEHI"):
                return net
        cell_name = args.prefix + "tie" + value
        net = cell_name + "_net"
        if cell_name not in added_cells:
            master = "TIELOx1_ASAP7_75t_R" if value == "0" else "TIEHIx1_ASAP7_75t_R"
            added_cells[cell_name] = (master, {"L" if value == "0" else "H": net})
        return net


    def database_port_net(port):
        loads = database.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = database.cells[name]
            if is_buffer(master) and pin == "A":
                return pins.get("Y")
        return port


    def strong(values):
        ones = int(numpy.unpackbits(values.view(numpy.uint8)).sum())
        return min(ones, WORDS * 64 - ones) >= 32


    def need(net):
        """Return the database net that carries this patched net's function, adding patched cells where none does."""
        if net.startswith("1'b"):
            return constant_cell(net[3])
        driver = patched.driver.get(net)
        if driver is None:
            fail("patched net %s has no driver" % net)
        name, pin = driver
        if name == "port":
            return database_port_net(pin)
        master, pins = patched.cells[name]
        if function_of(master) in ("TIELO", "TIEHI"):
            return constant_cell("0" if function_of(master) == "TIELO" else "1")
        values = patched_values[net]
        if is_leaf(master):
            if name in new_registers:
                return made[key_of(values)]
            if name not in database.cells or database.cells[name][1].get(pin) is None:
                fail("%s %s of the patched netlist has no net in the database" % (master, name))
            return database.cells[name][1][pin]

        # Reuse a database net of the same function, or its complement through an inverter
        # A function that random patterns hardly ever tell from a constant is copied from the patched netlist instead.
        key = key_of(values) if strong(values) and net not in excluded else ("net", net)
        if key in made:
            if made_source[key] != net:
                reuses.append(("made", net, made_source[key]))
            return made[key]
        if key in database_index:
            reuses.append(("database", net, database_index[key]))
            return database_index[key]
        inverted = key_of(~values)
        if key[0] != "net" and inverted in database_index:
            source = database_index[inverted]
            reuses.append(("inverted", net, source))
            if source not in inverters:
                cell_name = args.prefix + "inv%d" % len(inverters)
                inverters[source] = cell_name
                added_cells[cell_name] = ("INVx1_ASAP7_75t_R", {"A": source, "Y": cell_name + "_net"})
            made[key] = inverters[source] + "_net"
            made_source[key] = net
            return made[key]

        # Copy the patched gate
        # Its outputs are offered to later loads only once its inputs stand, so that a function that the netlist
        # computes twice, once downstream, can never close a loop.
        if is_buffer(master):
            made[key] = need(pins["A"])
            made_source[key] = net
            return made[key]
        cell_name = new_name(name)
        copy = 1
        while cell_name in added_cells or cell_name in building:
            copy += 1
            cell_name = "%s_%d" % (new_name(name), copy)
        building.add(cell_name)
        connections = {}
        for other_pin, other_net in sorted(pins.items()):
            if not output_pin(other_pin):
                connections[other_pin] = need(other_net)
        building.discard(cell_name)
        if key in made:
            return made[key]
        added_cells[cell_name] = (master, connections)
        for other_pin, other_net in sorted(pins.items()):
            if output_pin(other_pin):
                other_values = patched_values[other_net]
                other_key = key_of(other_values) if strong(other_values) and other_net not in excluded \
                    else ("net", other_net)
                if other_key not in made and (other_key not in database_index or other_net == net):
                    made[other_key] = new_name(other_net) if copy == 1 else "%s_%d" % (new_name(other_net), copy)
                    made_source[other_key] = other_net
                    connections[other_pin] = made[other_key]
        return made[key]


    # Compare every endpoint
    # Register, macro and clock gate inputs and output ports keep their names, so each is compared by its own pin, and
    # a changed one moves by that pin in the database: an output port by the input of its port buffer.
    def database_endpoint(name, pin):
        if name == "port":
            net = dict(database.assigns).get(pin, pin)
            driver = database.driver.get(net)
            if driver and driver[0] != "port":
                cell_name, cell_pin = driver
                master, pins = database.cells[cell_name]
                if is_buffer(master) and cell_pin == "Y":
                    return cell_name, "A", pins.get("A")
            return "port", pin, net
        if name not in database.cells:
            fail("%s of the release is missing in the database" % name)
        return name, pin, database.cells[name][1].get(pin)


    moves = []
    for (name, pin), net in sorted(patched_endpoints.items()):
        if name in new_registers:
            continue
        old_net = release_endpoints.get((name, pin))
        if (name, pin) not in forced and old_net is not None and numpy.array_equal(release_values[old_net],
                                                                                  patched_values[net]):
            continue
        if pin == "CLK":
            fail("the clock of %s changes, which the ECO does not handle" % name)
        cell_name, cell_pin, current = database_endpoint(name, pin)
        moves.append((cell_name, cell_pin, need(net), current))

    # Build the new registers
    # The clock joins the tree at a register of the release on the same clock, which the layout takes near the new one.
    # Registers that the change removes offer no clock, since the layout removes them first.
    release_clock = defaultdict(list)
    for name in sorted(release_registers):
        clock = release.cells[name][1].get("CLK")
        if clock and name in database.cells and name not in gone_registers:
            release_clock[key_of(release_values[clock])].append(name)


    def shared_prefix(first, second):
        count = 0
        for a, b in zip(first, second):
            if a != b:
                break
            count += 1
        return count


    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        siblings = release_clock.get(key_of(patched_values[pins["CLK"]]), [])
        if not siblings:
            fail("no register of the release shares the clock of %s" % name)
        siblings = sorted(siblings, key=lambda other: (-shared_prefix(other, name), other))[:24]
        output = pins.get("QN")
        output_net = made[key_of(patched_values[output])] if output is not None else None
        registers.append((name, master, need(pins["D"]), output_net, siblings))

    # Check that the new cells close no loop
    def find_loop(cells):
        producer = {net: cell_name for cell_name, (_, connections) in cells.items()
                    for pin, net in connections.items() if output_pin(pin)}
        state = {}
        for start in cells:
            stack = [(start, False)]
            while stack:
                cell_name, done = stack.pop()
                if done:
                    state[cell_name] = "done"
                    continue
                if state.get(cell_name) == "done":
                    continue
                if state.get(cell_name) == "open":
                    return cell_name
                state[cell_name] = "open"
                stack.append((cell_name, True))
                for pin, net in cells[cell_name][1].items():
                    if not output_pin(pin) and net in producer and state.get(producer[net]) != "done":
                        stack.append((producer[net], False))
        return None


    loop = find_loop(added_cells)
    if loop:
        fail("the new cells close a loop through %s" % loop)

    # Drop new outputs that nothing reads
    used = {net for _, connections in added_cells.values() for pin, net in connections.items() if not output_pin(pin)}
    used |= {move[2] for move in moves} | {register[2] for register in registers}
    for master, connections in added_cells.values():
        for pin in [p for p in connections if output_pin(p)]:
            if connections[pin] not in used:
                del connections[pin]

    # Find the database cells that nothing reads any more
    # Liveness runs back from every endpoint that keeps its net and from every net that the new cells read, through
    # buffers, repair cells and the clock tree. Port buffers stay. A removed register keeps its clock leaf and its
    # scan input, which the layout hands to the next stage of its chain, so the buffers between the register and
    # that stage die with it.
    moved_pins = {(move[0], move[1]) for move in moves}
    handed_on = {scan_successor(name) for name in gone_registers if name in database.cells}
    stack = [net for (name, pin), net in database_endpoints.items()
             if (name, pin) not in moved_pins and (name, pin) not in handed_on
             and (name not in gone_registers or pin != "D")]
    stack += sorted(used)
    live_nets = set()
    live_cells = set()
    while stack:
        net = stack.pop()
        if net in live_nets:
            continue
        live_nets.add(net)
        driver = database.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in live_cells:
            continue
        name = driver[0]
        master, pins = database.cells[name]
        if is_leaf(master):
            continue
        live_cells.add(name)
        stack.extend(n for p, n in pins.items() if not output_pin(p) and (name, p) not in moved_pins)
    # The registers go first, while the chain still leads from each to its next stage.
    removed = [name for name in gone_registers if name in database.cells]
    for name, (master, pins) in sorted(database.cells.items()):
        if name in gone_registers or is_leaf(master) or name in live_cells or not any(output_pin(p) for p in pins):
            continue
        if any(n in database.inputs for p, n in pins.items() if not output_pin(p)):
            continue
        removed.append(name)
    return added_cells, moves, registers, removed, reuses, new_nets_of(added_cells, registers)


# Follow a register's output through the chain's buffers and inverters to the scan input of the next stage
def scan_successor(name):
    frontier = [database.cells[name][1].get("QN")]
    for _ in range(16):
        following = []
        for net in frontier:
            for cell_name, pin in database.loads.get(net, []):
                master, pins = database.cells[cell_name]
                if pin == "SI" and master.startswith("SDFH"):
                    return cell_name, pin
                if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4", "INV") and pin == "A":
                    following.append(pins.get("Y"))
        frontier = following
    return None


def new_nets_of(added_cells, registers):
    return sorted({net for _, connections in added_cells.values() for pin, net in connections.items()
                   if output_pin(pin)} | {register[3] for register in registers if register[3]})


# Apply the change to a copy of the database netlist
def changed_netlist(added_cells, moves, registers, removed):
    gone = set(removed)
    model = Netlist.__new__(Netlist)
    model.cells = {name: cell for name, cell in database.cells.items() if name not in gone}
    model.inputs, model.outputs, model.assigns = database.inputs, database.outputs, list(database.assigns)
    for cell_name, pin, net, current in moves:
        if cell_name == "port":
            model.assigns = [(target, net if target == pin else source) for target, source in model.assigns]
            continue
        master, pins = model.cells[cell_name]
        model.cells[cell_name] = (master, dict(pins, **{pin: net}))
    for cell_name, (master, connections) in added_cells.items():
        model.cells[cell_name] = (master, dict(connections))
    for name, master, data, output, siblings in registers:
        model.cells[name] = (master, {"D": data, "QN": output} if output else {"D": data})
    model.connect()
    return model


# Build the change and check it on fresh patterns
# Each round simulates the patched netlist and the changed database on four new draws. A reused net or an
# unmoved endpoint that then differs is copied or moved in the next round.
excluded = set()
forced = set()
for attempt in range(1, 9):
    added_cells, moves, registers, removed, reuses, new_nets = build(excluded, forced)
    print("round %d: %d gates added, %d loads moved, %d nets reused" % (attempt, len(added_cells), len(moves),
                                                                        len(reuses)))
    model = changed_netlist(added_cells, moves, registers, removed)
    model_endpoints = endpoints_of(model)
    moved_keys = {(name, pin) for name, pin, _, _ in moves}
    found = 0
    for draw_number in range(4):
        draw(args.seed + 100 * attempt + draw_number + 1)
        fresh_patched = Simulation(patched).values
        fresh_model = Simulation(model).values
        differing = [key for key, net in patched_endpoints.items()
                     if not key[1].startswith("scan_out[") and key in model_endpoints
                     and not numpy.array_equal(fresh_patched[net], fresh_model[model_endpoints[key]])]
        if not differing:
            continue
        for kind, net, other in reuses:
            if kind == "made":
                wrong = not numpy.array_equal(fresh_patched[net], fresh_patched[other])
            elif kind == "database":
                wrong = not numpy.array_equal(fresh_patched[net], fresh_model[other])
            else:
                wrong = not numpy.array_equal(fresh_patched[net], ~fresh_model[other])
            if wrong and net not in excluded:
                excluded.add(net)
                found += 1
        for name, pin in differing:
            if (name, pin) not in moved_keys and (name, pin) not in forced:
                forced.add((name, pin))
                found += 1
        print("round %d, draw %d: %d endpoints differ, %d reuses or endpoints to mend" % (
            attempt, draw_number + 1, len(differing), found))
        if not found:
            fail("%d endpoints differ from the patched netlist with no reuse to blame: %s" % (
                len(differing), differing[:5]))
        break
    if not found:
        print("round %d: every endpoint agrees with the patched netlist on %d fresh patterns" % (attempt, 4 * WORDS * 64))
        break
else:
    fail("the change still differs from the patched netlist after eight rounds")


# Write the change list
def tcl_word(text):
    if text is None:
        return "{}"
    if re.search(r"[{}\\\s]", text):
        fail("name %r cannot be written as a Tcl word" % text)
    return "{%s}" % text


lines = ["# ECO change list", "set eco_nets {"]
lines.extend("  %s" % tcl_word(net) for net in new_nets)
lines.append("}")
lines.append("set eco_cells {")
for cell_name, (master, connections) in sorted(added_cells.items()):
    pins = " ".join("%s %s" % (tcl_word(pin), tcl_word(net)) for pin, net in sorted(connections.items()))
    lines.append("  {%s %s {%s}}" % (tcl_word(cell_name), tcl_word(master), pins))
lines.append("}")
lines.append("set eco_registers {")
for name, master, data, output, siblings in registers:
    lines.append("  {%s %s %s %s {%s}}" % (tcl_word(name), tcl_word(master), tcl_word(data), tcl_word(output),
                                           " ".join(tcl_word(s) for s in siblings)))
lines.append("}")
lines.append("set eco_moves {")
for cell_name, pin, net, current in moves:
    lines.append("  {%s %s %s %s}" % (tcl_word(cell_name), tcl_word(pin), tcl_word(net), tcl_word(current)))
lines.append("}")
lines.append("set eco_removed {")
lines.extend("  %s" % tcl_word(name) for name in removed)
lines.append("}")
with open(args.changes, "w") as handle:
    handle.write("\n".join(lines) + "\n")

summary = {
    "gates_added": len(added_cells),
    "rounds": attempt,
    "patterns_checked": 4 * WORDS * 64,
    "inverters_added": len([name for name in added_cells if name.startswith(args.prefix + "inv")]),
    "gates_removed": len(removed) - len(gone_registers),
    "registers_added": len(registers),
    "registers_removed": len(gone_registers),
    "loads_moved": len(moves),
    "nets_added": len(new_nets),
}
if args.summary:
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
print("gates added %(gates_added)d (%(inverters_added)d inverters on database nets), gates removed %(gates_removed)d, "
      "registers added %(registers_added)d, registers removed %(registers_removed)d, loads moved %(loads_moved)d, "
      "new nets %(nets_added)d" % summary)
print("wrote %s" % args.changes)
