#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# PIN DIRECTIONS

def liberty_cells(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return directions, functions


def lef_directions(path):
    directions = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                base = re.sub(r"\[\d+\]$", "", pin)
                directions[macro].setdefault(base, {})[pin] = words[1].lower()
                pin = None
    return directions


# CELL FUNCTIONS

# Drive strength and threshold voltage don't change a cell's function.
def cell_family(cell):
    found = re.match(r"^(.+?)(x\d+|xp\d+)(f)?_ASAP7_75t_\w+$", cell)
    return found.group(1) if found else cell


# Cones are compared by value on random patterns: synthesis restructures
# logic that the patch does not touch, so equal cones seldom look alike. The
# sign-off equivalence check then proves the patched layout.
PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1


def pattern(name):
    value = 0
    for block in range(PATTERN_BITS // 256):
        value = (value << 256) | int.from_bytes(hashlib.sha256(f"{block}:{name}".encode()).digest(), "big")
    return value


def compile_function(text):
    words = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    python = []
    for word in words:
        python.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "0", "1": "MASK"}.get(
            word, f"pins[{word!r}]"))
    return eval(f"lambda pins: ({' '.join(python)}) & MASK", {"MASK": MASK})


# NETLIST

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def read_netlist(path):
    with open(path) as handle:
        words = tokens(handle.read())
    ports = {}
    instances = {}
    position = 0
    widths = {}

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    def bits_of(expression):
        # one connection: a name, a name with a bit, a bus, or a concatenation
        bits = []
        index = 0
        while index < len(expression):
            word = expression[index]
            if word in "{},":
                index += 1
                continue
            if re.match(r"\d+'", word):
                value = word.split("'")[1]
                bits.append("CONST:" + value)
                index += 1
                continue
            name = word[1:] if word.startswith("\\") else word
            if index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
                bits.append(f"{name}[{expression[index + 2]}]")
                index += 4
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            else:
                bits.append(name)
                index += 1
        return bits

    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = name_at(position)
                    if width:
                        widths[name] = width
                    if word != "wire":
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                ports[f"{name}[{bit}]"] = word
                        else:
                            ports[name] = word
                position += 1
            position += 1
        elif word in ("module", "assign"):
            if word == "assign":
                fail(f"{path}: assign statements are not handled")
            while words[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            position += 1
        elif re.match(r"[A-Za-z_]", word) and position + 2 < len(words) and words[position + 2] == "(":
            cell = word
            instance = name_at(position + 1)
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    start = position + 3
                    index = start
                    while True:
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    pins[pin] = bits_of(words[start:index])
                    position = index + 1
                else:
                    position += 1
            position += 2
            instances[instance] = (cell, pins)
        else:
            position += 1
    return ports, instances


class Design:
    def __init__(self, path, directions, functions, macros):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.macros = macros
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.loads.setdefault(name, []).append(("port", name, None))
        for instance, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    bit_pin = self.bit_pin(cell, pin, index, len(bits))
                    if self.direction(cell, bit_pin) == "output":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = ("pin", instance, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append(("pin", instance, bit_pin))
        self.memo = {}
        self.compiled = {}

    def bit_pin(self, cell, pin, index, width):
        if cell in self.macros and pin in self.macros[cell] and f"{pin}[0]" in self.macros[cell][pin]:
            return f"{pin}[{width - 1 - index}]"
        return pin

    def direction(self, cell, pin):
        if cell in self.macros:
            base = re.sub(r"\[\d+\]$", "", pin)
            if base not in self.macros[cell] or pin not in self.macros[cell][base]:
                fail(f"macro {cell} has no pin {pin}")
            return self.macros[cell][base][pin]
        if cell not in self.directions or pin not in self.directions[cell]:
            fail(f"no direction for {cell}/{pin}")
        return self.directions[cell][pin]

    def is_leaf_cell(self, cell):
        return cell in self.macros or bool(SEQUENTIAL.match(cell))

    def endpoints(self):
        points = {}
        for instance, (cell, pins) in self.instances.items():
            if not self.is_leaf_cell(cell):
                continue
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    bit_pin = self.bit_pin(cell, pin, index, len(bits))
                    if self.direction(cell, bit_pin) == "output" or bit_pin in CLOCK_PINS or bit_pin == "clk":
                        continue
                    points[("pin", instance, bit_pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[("port", name, None)] = name
        return points

    # Synthesis numbers its clock gates, so a patch shifts their names. A gate
    # is known by the registers that it clocks.
    def clock_gate_keys(self):
        keys = {}
        for instance, (cell, pins) in self.instances.items():
            if not cell.startswith("ICG"):
                continue
            clocked = sorted(load[1] for load in self.loads.get(pins["GCLK"][0], []) if load[0] == "pin")
            keys.setdefault(tuple(clocked), []).append(instance)
        return keys

    def name_clock_gates_as(self, other):
        mine = self.clock_gate_keys()
        theirs = other.clock_gate_keys()
        names = {}
        for key, instances in mine.items():
            if key in theirs and len(instances) == 1 and len(theirs[key]) == 1:
                names[instances[0]] = theirs[key][0]
        taken = set(names.values())
        for instance in self.instances:
            if instance not in names and instance in taken:
                names[instance] = instance + "$eco1"
        renamed = {}
        for instance, (cell, pins) in list(self.instances.items()):
            target = names.get(instance, instance)
            renamed[target] = (cell, pins)
        self.instances = renamed
        for table in (self.driver,):
            for net, (kind, instance, pin) in list(table.items()):
                table[net] = (kind, names.get(instance, instance), pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(kind, names.get(instance, instance), pin) for kind, instance, pin in loads]
        self.memo = {}
        return sum(1 for old_name, new_name in names.items() if old_name != new_name)

    # A net's value on the random patterns, with leaves named as in both netlists
    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("CONST:"):
            result = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            fail(f"undriven net {net}")
        else:
            kind, instance, pin = self.driver[net]
            cell = None if kind == "port" else self.instances[instance][0]
            if kind == "port":
                result = pattern(f"port:{instance}")
            elif self.is_leaf_cell(cell):
                result = pattern(f"leaf:{instance}:{pin}")
            else:
                if cell not in self.compiled:
                    self.compiled[cell] = {output: compile_function(text)
                                           for output, text in self.functions.get(cell, {}).items()}
                if pin not in self.compiled[cell]:
                    fail(f"no function for {cell}/{pin}")
                pins = self.instances[instance][1]
                inputs = {input_pin: self.value(bits[0]) for input_pin, bits in pins.items()
                          if self.direction(cell, input_pin) != "output"}
                result = self.compiled[cell][pin](inputs)
        self.memo[net] = result
        return result


# EXACT COMPARISON OF TWO NETS

# Two nets of different netlists, each expanded through its gates down to
# registers, macro pins, ports and ties, are equal if the solver finds no
# assignment of the shared leaves under which they differ.
class Miter:
    def __init__(self, solver, work):
        self.solver = solver
        self.work = work
        self.calls = 0

    def leaf_key(self, design, net):
        if net.startswith("CONST:"):
            return None
        kind, instance, pin = design.driver[net]
        if kind == "port":
            return f"port:{instance}"
        if design.is_leaf_cell(design.instances[instance][0]):
            return f"leaf:{instance}:{pin}"
        return None

    def encode(self, design, tag, net, variables, clauses, leaves):
        key = (tag, net)
        if key in variables:
            return variables[key]
        if net.startswith("CONST:"):
            variable = len(variables) + 1
            variables[key] = variable
            clauses.append([variable] if net.endswith("1") else [-variable])
            return variable
        if net not in design.driver:
            fail(f"undriven net {net}")
        leaf = self.leaf_key(design, net)
        if leaf is not None:
            if leaf not in leaves:
                leaves[leaf] = len(variables) + 1
                variables[("leaf", leaf)] = leaves[leaf]
            variables[key] = leaves[leaf]
            return leaves[leaf]
        kind, instance, pin = design.driver[net]
        cell, pins = design.instances[instance]
        inputs = sorted(input_pin for input_pin in pins if design.direction(cell, input_pin) != "output")
        input_variables = [self.encode(design, tag, pins[input_pin][0], variables, clauses, leaves)
                           for input_pin in inputs]
        variable = len(variables) + 1
        variables[key] = variable
        if cell not in design.compiled:
            design.compiled[cell] = {output: compile_function(text)
                                     for output, text in design.functions.get(cell, {}).items()}
        function = design.compiled[cell][pin]
        for row in range(1 << len(inputs)):
            values = {input_pin: MASK if row >> index & 1 else 0 for index, input_pin in enumerate(inputs)}
            output = function(values) != 0
            clause = [-input_variables[index] if row >> index & 1 else input_variables[index]
                      for index in range(len(inputs))]
            clause.append(variable if output else -variable)
            clauses.append(clause)
        return variable

    def equal(self, first, first_net, second, second_net):
        variables = {}
        clauses = []
        leaves = {}
        one = self.encode(first, "first", first_net, variables, clauses, leaves)
        two = self.encode(second, "second", second_net, variables, clauses, leaves)
        clauses.append([one, two])
        clauses.append([-one, -two])
        self.calls += 1
        path = os.path.join(self.work, f"miter_{self.calls}")
        with open(path + ".cnf", "w") as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(str(literal) for literal in clause) + " 0\n")
        result = subprocess.run(self.solver.split() + [path + ".cnf", path + ".proof"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode == 20:
            return True
        if result.returncode == 10:
            return False
        fail(f"the solver ended with {result.returncode} on {path}.cnf")


# PATCH

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the hardened blocks")
    parser.add_argument("--points", required=True, help="points at which the equivalence checker found the netlists to differ")
    parser.add_argument("--solver", required=True,
                        help="SAT solver command, called as SOLVER FILE.cnf FILE.proof; exit 10 satisfiable, 20 not")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = {}
    functions = {}
    for wildcard in args.liberty:
        paths = glob.glob(wildcard)
        if not paths:
            fail(f"no Liberty file matches {wildcard}")
        cell_directions, cell_functions = liberty_cells(paths)
        directions.update(cell_directions)
        functions.update(cell_functions)
    macros = lef_directions(args.lef)
    old = Design(args.old, directions, functions, macros)
    new = Design(args.new, directions, functions, macros)
    final = Design(args.final, directions, functions, macros)
    renamed = new.name_clock_gates_as(old)

    # changed and new endpoints
    # The checker's points decide. A cone whose value on the random patterns
    # differs but which the checker passed is listed, not patched: a register
    # that loses its clock gate holds its enable in a multiplexer instead.
    old_points = old.endpoints()
    new_points = new.endpoints()
    listed = set()
    with open(args.points) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            if name.endswith(":data"):
                point = ("pin", name[:-len(":data")], "D")
            elif "." in name and name.split(".", 1)[0] in new.instances and new.is_leaf_cell(new.instances[name.split(".", 1)[0]][0]):
                point = ("pin", name.split(".", 1)[0], name.split(".", 1)[1])
            elif name in new.ports:
                point = ("port", name, None)
            else:
                fail(f"checker point {name} names no register pin, macro pin or port")
            if point not in new_points:
                fail(f"checker point {name} is no endpoint of the patched netlist")
            listed.add(point)
    changed = []
    unlisted = []
    for point, net in sorted(new_points.items(), key=lambda item: str(item[0])):
        if point not in old_points:
            if point[0] == "pin" and point[1] in old.instances:
                fail(f"{point} is new on an old cell")
            changed.append((point, "new"))
        elif point in listed:
            changed.append((point, "changed"))
        elif old.value(old_points[point]) != new.value(net):
            unlisted.append(point)
    removed = sorted(str(point) for point in old_points if point not in new_points)
    new_registers = sorted(instance for instance, (cell, _) in new.instances.items()
                           if new.is_leaf_cell(cell) and instance not in old.instances)
    # A clock gate that the patched synthesis leaves out stays in the layout:
    # its registers keep their clock, and their new cones hold the enable.
    gone = sorted(instance for instance, (cell, _) in old.instances.items()
                  if old.is_leaf_cell(cell) and instance not in new.instances)
    gone_gates = [instance for instance in gone if old.instances[instance][0].startswith("ICG")]
    gone_registers = [instance for instance in gone if instance not in gone_gates]
    if gone_registers:
        fail(f"registers removed by the patch are not handled: {gone_registers[:5]}")
    for instance in new_registers:
        if not re.match(r"^DFF", new.instances[instance][0]):
            fail(f"new {new.instances[instance][0]} {instance} is not a flop")

    # Nets of the layout by value, so that a cone can stop where the layout
    # already has its logic. Of the nets along a buffer chain, which all
    # carry one value, the one at the head of the chain is taken, so that the
    # patch reads a signal where it starts and not at the far end of its
    # repeaters (at an output port, say).
    layout_nets = {}
    for net in sorted(final.driver):
        kind, instance, pin = final.driver[net]
        cell = final.instances[instance][0] if kind == "pin" else ""
        if cell.startswith(("TIE", "FILL", "TAP", "DECAP")):
            continue
        value = final.value(net)
        if value in (0, MASK):
            continue
        rank = 1 if re.match(r"^(BUF|HB)", cell) or kind == "port" else 0
        if value not in layout_nets or rank < layout_nets[value][0]:
            layout_nets[value] = (rank, net)
    layout_nets = {value: net for value, (rank, net) in layout_nets.items()}

    # gates of the new cones, up to registers, macros, ports, the cells that
    # the RTL instantiates by name (the reset bypasses), and nets of the
    # layout that the solver proves equal. Equal values on the random
    # patterns alone are not enough: a cone that differs only in a rare case
    # (a beat 8 that matches the line of a waiting request) looks like the
    # released one on them.
    os.makedirs(args.work, exist_ok=True)
    miter = Miter(args.solver, args.work)
    gates = []
    seen = set()
    leaves = set()
    named = {}
    reused = {}
    refused = []
    roots = {new_points[point] for point, _ in changed}

    def collect(net):
        if net.startswith("CONST:"):
            fail(f"constant {net} in a cone")
        if net not in new.driver:
            fail(f"undriven net {net} in a cone")
        kind, instance, pin = new.driver[net]
        if kind == "port" or new.is_leaf_cell(new.instances[instance][0]):
            leaves.add(net)
            return
        if not re.match(r"^_\d+_$", instance) and "$" not in instance and instance in final.instances:
            if cell_family(final.instances[instance][0]) != cell_family(new.instances[instance][0]):
                fail(f"{instance} is a {final.instances[instance][0]} in the layout")
            named[net] = (instance, pin)
            leaves.add(net)
            return
        if net not in roots and new.value(net) in layout_nets:
            if miter.equal(new, net, final, layout_nets[new.value(net)]):
                reused[net] = layout_nets[new.value(net)]
                leaves.add(net)
                return
            refused.append(net)
        if instance in seen:
            return
        seen.add(instance)
        cell, pins = new.instances[instance]
        for input_pin, bits in pins.items():
            if new.direction(cell, input_pin) != "output":
                collect(bits[0])
        gates.append(instance)

    for point, _ in changed:
        collect(new_points[point])

    # database name of each leaf
    def database_reference(net):
        if net in reused:
            return f"{{layout {{{reused[net]}}}}}"
        if net in named:
            return f"{{pin {{{named[net][0]}}} {{{named[net][1]}}}}}"
        kind, instance, pin = new.driver[net]
        if kind == "port":
            if net not in final.ports:
                fail(f"port {net} is not in the layout")
            return f"{{port {{{net}}}}}"
        if instance in new_registers:
            return f"{{new {{{instance}}} {pin}}}"
        if instance not in final.instances:
            fail(f"leaf {instance} is not in the layout")
        return f"{{pin {{{instance}}} {{{pin}}}}}"

    net_names = {}

    def net_reference(net):
        if net in leaves:
            return database_reference(net)
        if net not in net_names:
            net_names[net] = f"eco1_net_{len(net_names)}"
        return f"{{net {net_names[net]}}}"

    lines = []
    gate_names = {}
    for index, instance in enumerate(gates):
        gate_names[instance] = f"eco1_cell_{index}"
        lines.append(f"eco_cell {gate_names[instance]} {new.instances[instance][0]}")

    # new registers take the clock and scan position of a register of the same clock
    for instance in new_registers:
        cell, pins = new.instances[instance]
        clock = pins.get("CLK", [None])[0]
        candidates = []
        for leaf in sorted(leaves):
            kind, other, pin = new.driver[leaf]
            if kind == "pin" and other not in new_registers and new.instances[other][1].get("CLK", [None])[0] == clock:
                candidates.append(other)
        if not candidates:
            candidates = sorted(other for other, (other_cell, other_pins) in new.instances.items()
                                if other not in new_registers and SEQUENTIAL.match(other_cell)
                                and other_pins.get("CLK", [None])[0] == clock
                                and other.split(".")[0] == instance.split(".")[0])
        if not candidates:
            fail(f"no register shares the clock {clock} of {instance}")
        # a scan register of the same unit first; synchronizers stay out of the chains
        prefix = instance.split(".")[0]
        candidates.sort(key=lambda other: (other.split(".")[0] != prefix, "sync" in other, other))
        reference = candidates[0]
        if reference not in final.instances:
            fail(f"reference register {reference} is not in the layout")
        lines.append(f"eco_register {{{instance}}} {cell} {{{reference}}}")

    for instance in gates:
        cell, pins = new.instances[instance]
        for pin, bits in sorted(pins.items()):
            lines.append(f"eco_connect {gate_names[instance]} {pin} {net_reference(bits[0])}")
    for instance in new_registers:
        cell, pins = new.instances[instance]
        for pin, bits in sorted(pins.items()):
            if pin != "CLK":
                lines.append(f"eco_connect_register {{{instance}}} {pin} {net_reference(bits[0])}")
    lines.append("eco_stitch_registers")

    # endpoints move to their new cones
    for point, state in changed:
        kind, instance, pin = point
        reference = net_reference(new_points[point])
        if kind == "port":
            lines.append(f"eco_endpoint_port {{{instance}}} {reference}")
        elif instance in new_registers:
            continue
        else:
            if instance not in final.instances:
                fail(f"endpoint {instance} is not in the layout")
            lines.append(f"eco_endpoint {{{instance}}} {{{pin}}} {reference}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    cells = {}
    for instance in gates:
        cells[new.instances[instance][0]] = cells.get(new.instances[instance][0], 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared: {len(new_points)}\n")
        handle.write(f"endpoints changed: {sum(1 for _, state in changed if state == 'changed')}\n")
        handle.write(f"endpoints new: {sum(1 for _, state in changed if state == 'new')}\n")
        handle.write(f"endpoints removed: {len(removed)}\n")
        handle.write(f"registers new: {len(new_registers)}\n")
        handle.write(f"clock gates renamed: {renamed}\n")
        handle.write(f"clock gates kept from the layout: {len(gone_gates)}\n")
        handle.write(f"cone gates: {len(gates)}\n")
        handle.write(f"cone leaves: {len(leaves)}\n")
        handle.write(f"cone leaves on cells named in the RTL: {len(named)}\n")
        handle.write(f"cone leaves on nets of the layout, proved equal: {len(reused)}\n")
        handle.write(f"nets of the layout alike on the patterns but proved different: {len(refused)}\n")
        for point, state in changed:
            handle.write(f"endpoint {state}: {point[1]} {point[2] or ''}\n")
        for instance in new_registers:
            handle.write(f"register new: {instance} {new.instances[instance][0]}\n")
        for instance in gone_gates:
            handle.write(f"clock gate kept: {instance}\n")
        for point in unlisted:
            handle.write(f"value differs, equivalent to the checker: {point[1]} {point[2] or ''}\n")
        for cell in sorted(cells):
            handle.write(f"gate: {cell} {cells[cell]}\n")
    with open(args.report) as handle:
        print("".join(line for line in handle if not line.startswith(("endpoint ", "register new", "gate:", "clock gate kept", "value differs"))).strip())


if __name__ == "__main__":
    main()
