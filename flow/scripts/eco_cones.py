#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and a layout netlist"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict


def log(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: ERROR {message}", flush=True)
    sys.exit(1)


# Liberty cells: pin directions, output functions, sequential groups

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced Liberty group")


def parse_cell(body):
    cell = {"pins": {}, "sequential": None, "state": []}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        top = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", top):
            top = re.sub(r"\{[^{}]*\}", "", top)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
        cell["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", top)),
        }
    for kind in ("ff", "latch"):
        match = re.search(r"\b" + kind + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if match:
            group = group_body(body, match.end() - 1)
            next_state = re.search(r"\b(next_state|data_in)\s*:\s*\"([^\"]*)\"", group)
            cell["sequential"] = kind
            cell["state"] = [match.group(1), match.group(2)]
            cell["next_state"] = next_state.group(2) if next_state else None
    if re.search(r"\bstatetable\s*\(", body) or re.search(r"\bclock_gating_integrated_cell\b", body):
        cell["sequential"] = cell["sequential"] or "statetable"
    return cell


# Liberty function strings compiled to Python expressions on integers

def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w$]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(~{parse_unary()} & M)"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                fail(f"bad function '{function}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    expression = parse_or()
    if position != len(tokens):
        fail(f"bad function '{function}'")
    return expression


# Structural Verilog, as Yosys and OpenROAD write it

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.parent = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        # OpenDB keeps the brackets of an escaped name escaped
        self.tokens = [t[1:].replace("[", "\\[").replace("]", "\\]") if t.startswith("\\") else t
                       for t in TOKEN.findall(text)]
        self.position = 0
        self.ranges = {}
        self.parse()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and ports stay the representative
        if second.startswith("1'b") or second in self.port_bits:
            first, second = second, first
        self.parent[second] = first

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', found '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of(self, name, selection=None):
        if selection is not None:
            msb, lsb = selection
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits_of(token, (msb, lsb))
            self.take("]")
            return [f"{token}[{msb}]"]
        return self.bits_of(token)

    def parse(self):
        self.take("module")
        self.name = self.take()
        while self.take() != ";":
            pass
        self.port_bits = set()
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                selection = self.parse_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if selection:
                        self.ranges[name] = selection
                    if token in ("input", "output", "inout"):
                        bits = self.bits_of(name)
                        self.port_bits.update(bits)
                        (self.inputs if token == "input" else self.outputs).extend(bits)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                for first, second in zip(left, right):
                    self.union(first, second)
            else:
                master = token
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() != ")":
                        bits = self.parse_expression()
                        if len(bits) != 1:
                            fail(f"{self.path}: pin {name}/{pin} of width {len(bits)}")
                        pins[pin] = bits[0]
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, bit in pins.items():
                pins[pin] = self.find(bit)
        self.inputs = [self.find(bit) for bit in self.inputs]
        self.outputs = [self.find(bit) for bit in self.outputs]


# Random simulation: the same values on ports and register states in every
# netlist, so that equal signatures mark nets of equal function

def register_key(name):
    """Register name without the cell type that Yosys appends ($_DFF_P_)"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Simulation:
    def __init__(self, netlist, cells, width, seed, hold):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.hold = hold
        self.value = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.keys = {}
        self.compiled = {}
        for name, (master, pins) in list(netlist.instances.items()):
            if master not in cells:
                # physical cells (taps, fill) have neither a view nor a signal
                if pins:
                    fail(f"{netlist.path}: cell {master} of {name} has no Liberty view")
                del netlist.instances[name]
                continue
            cell = cells[master]
            for pin, bit in pins.items():
                if pin not in cell["pins"]:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if cell["pins"][pin]["direction"] == "output":
                    if bit in self.drivers:
                        fail(f"{netlist.path}: net {bit} has two drivers")
                    self.drivers[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
            if cell["sequential"]:
                self.registers[name] = master
                self.keys[register_key(name)] = name
        self.run()

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        word = 0
        blocks = 8
        block = self.width // blocks
        # mix unbiased blocks with ones that are mostly 0 or mostly 1, so
        # that wide ANDs and ORs also take both values
        for index in range(blocks):
            bias = (0.5, 0.5, 0.5, 0.5, 1 / 16, 15 / 16, 1 / 64, 63 / 64)[index]
            for bit in range(block):
                if generator.random() < bias:
                    word |= 1 << (index * block + bit)
        return word

    def merge(self, other):
        """Append the values of another simulation of the same netlist"""
        for bit, word in other.value.items():
            self.value[bit] = self.value.get(bit, 0) | (word << self.width)
        self.width += other.width
        self.mask = (1 << self.width) - 1

    def positive(self, master):
        """True where the register stores D itself, False where it stores !D"""
        cell = self.cells[master]
        if not cell.get("next_state") or "D" not in cell["pins"]:
            return True
        inputs = {pin: 0 for pin in cell["pins"]}
        inputs["D"] = 1
        return self.function(compile_function(cell["next_state"]))(inputs, 1) == 1

    def function(self, expression):
        if expression not in self.compiled:
            self.compiled[expression] = eval(f"lambda v, M: {expression}")
        return self.compiled[expression]

    def run(self):
        netlist = self.netlist
        value = self.value
        value["1'b0"] = 0
        value["1'b1"] = self.mask
        for bit in netlist.inputs:
            port = bit.split("[")[0]
            if port in self.hold:
                value[bit] = self.mask if self.hold[port] else 0
            else:
                value[bit] = self.random_word("port:" + bit)

        # register outputs from the register's own state
        for name, master in self.registers.items():
            cell = self.cells[master]
            master_pins = netlist.instances[name][1]
            state = self.random_word("state:" + register_key(name))
            inputs = {}
            if cell["sequential"] in ("ff", "latch"):
                if not self.positive(master):
                    state = ~state & self.mask
                inputs[cell["state"][0]] = state
                inputs[cell["state"][1]] = ~state & self.mask
            for pin, bit in master_pins.items():
                spec = cell["pins"][pin]
                if spec["direction"] != "output":
                    continue
                if cell["sequential"] == "statetable" or not spec["function"]:
                    value[bit] = self.random_word(f"output:{name}/{pin}")
                else:
                    value[bit] = self.function(compile_function(spec["function"]))(inputs, self.mask)

        # combinational cells in order of their inputs
        pending = {}
        ready = []
        for name, (master, pins) in netlist.instances.items():
            if name in self.registers:
                continue
            cell = self.cells[master]
            inputs = [bit for pin, bit in pins.items() if cell["pins"][pin]["direction"] != "output"]
            waiting = sum(1 for bit in inputs if bit not in value)
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        waiters = defaultdict(list)
        for name, count in pending.items():
            if count:
                master, pins = netlist.instances[name]
                for pin, bit in pins.items():
                    if self.cells[master]["pins"][pin]["direction"] != "output" and bit not in value:
                        waiters[bit].append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: value[bit] for pin, bit in pins.items() if cell["pins"][pin]["direction"] != "output"}
            for pin, spec in cell["pins"].items():
                if spec["direction"] == "output" and pin in pins:
                    if spec["function"]:
                        missing = set(re.findall(r"v\['(\w+)'\]", compile_function(spec["function"]))) - set(inputs)
                        for pin_name in missing:
                            inputs[pin_name] = 0
                        result = self.function(compile_function(spec["function"]))(inputs, self.mask)
                    else:
                        result = self.random_word(f"output:{name}/{pin}")
                    bit = pins[pin]
                    value[bit] = result
                    for waiter in waiters.pop(bit, []):
                        pending[waiter] -= 1
                        if pending[waiter] == 0:
                            ready.append(waiter)
        stuck = [name for name, count in pending.items() if count]
        if stuck:
            fail(f"{netlist.path}: {len(stuck)} cells on a loop or an undriven net, first {stuck[0]}")

    def next_state(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if not cell.get("next_state"):
            return None
        inputs = {pin: self.value.get(bit, 0) for pin, bit in pins.items()}
        for pin in cell["pins"]:
            inputs.setdefault(pin, 0)
        state = self.function(compile_function(cell["next_state"]))(inputs, self.mask)
        return state if self.positive(master) else ~state & self.mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in the layout")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--min-ones", type=int, default=16)
    parser.add_argument("--and2", required=True, help="AND2 cell of the patch gates")
    parser.add_argument("--or2", required=True, help="OR2 cell of the patch gates")
    parser.add_argument("--inv", required=True, help="inverter of the patch gates")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.liberty)
    log(f"{len(cells)} Liberty cells read")
    hold = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)
    netlists = {}
    for role, path in (("old", args.old), ("new", args.new), ("layout", args.layout)):
        netlists[role] = Netlist(path)
        log(f"{role}: {len(netlists[role].instances)} instances in {path}")

    def attempt(simulations, check):
        # Find the registers whose next state changed
        old = simulations["old"]
        new = simulations["new"]
        layout = simulations["layout"]
        missing = sorted(set(new.keys) ^ set(old.keys))
        if missing:
            fail(f"registers differ between the synthesized netlists, first {missing[0]}")
        missing = sorted(set(new.keys) - set(layout.keys))
        if missing:
            fail(f"{len(missing)} registers of the new netlist are not in the layout, first {missing[0]}")
        changed = sorted(key for key in new.keys if new.next_state(new.keys[key]) != old.next_state(old.keys[key]))
        outputs_changed = [bit for bit in new.netlist.outputs if new.value[bit] != old.value.get(bit)]
        if outputs_changed:
            fail(f"{len(outputs_changed)} output bits changed, first {outputs_changed[0]}; only register cones are patched")
        log(f"{len(changed)} registers with a new next state")
        for name in changed:
            log(f"  changed register {name}")
        if not changed:
            fail("no register changed")

        # Nets of the layout by signature, skipping near-constant ones, which
        # random values do not tell apart
        by_signature = {}
        layout_inputs = set(netlists["layout"].inputs)
        for bit, word in layout.value.items():
            ones = bin(word).count("1")
            if (bit in layout.drivers or bit in layout_inputs) and args.min_ones <= ones <= layout.width - args.min_ones:
                by_signature.setdefault(word, []).append(bit)

        def layout_net(word):
            candidates = by_signature.get(word)
            if not candidates:
                return None
            # prefer a net that a gate drives, then the one with fewest loads
            return min(candidates, key=lambda bit: (bit not in layout.drivers, len(layout.loads[bit]), bit))

        # Copy each changed register's data cone down to nets that the layout has
        copies = {}
        new_nets = {}
        connections = []
        reconnect = []
        cut = {}

        def copy_net(bit):
            if bit in new_nets:
                return ("new", new_nets[bit])
            if bit in cut:
                return ("old", cut[bit])
            word = new.value[bit]
            found = layout_net(word)
            if found is not None:
                cut[bit] = found
                return ("old", found)
            if bit not in new.drivers:
                fail(f"net {bit} of the new netlist is undriven or a port without a layout match")
            driver, driver_pin = new.drivers[bit]
            if driver in new.registers:
                fail(f"register output {driver}/{driver_pin} has no match in the layout")
            net_name = f"{args.prefix}net_{len(new_nets)}"
            new_nets[bit] = net_name
            if driver in copies:
                connections.append((copies[driver][0], driver_pin, "new", net_name))
                return ("new", net_name)
            master, pins = new.netlist.instances[driver]
            instance = f"{args.prefix}cell_{len(copies)}"
            copies[driver] = (instance, master)
            for pin, pin_bit in pins.items():
                if cells[master]["pins"][pin]["direction"] == "output":
                    if pin_bit == bit:
                        connections.append((instance, pin, "new", net_name))
                    continue
                kind, name = copy_net(pin_bit)
                connections.append((instance, pin, kind, name))
            return ("new", net_name)

        # Cells that the cone copy would add for a net of the new netlist
        def copy_cost(bit, seen):
            if bit in seen or bit in new_nets or bit in cut or layout_net(new.value[bit]) is not None:
                return 0
            seen.add(bit)
            if bit not in new.drivers or new.drivers[bit][0] in new.registers:
                return 10 ** 6
            driver = new.drivers[bit][0]
            master, pins = new.netlist.instances[driver]
            return 1 + sum(copy_cost(pin_bit, seen) for pin, pin_bit in pins.items()
                           if cells[master]["pins"][pin]["direction"] != "output")

        # Gates of the patch, one each of AND2, OR2 and an inverter
        gate_cells = {}
        for kind, master in (("and", args.and2), ("or", args.or2), ("inv", args.inv)):
            if master not in cells:
                fail(f"patch cell {master} has no Liberty view")
            inputs = sorted(pin for pin, spec in cells[master]["pins"].items() if spec["direction"] == "input")
            outputs = [pin for pin, spec in cells[master]["pins"].items() if spec["direction"] == "output"]
            gate_cells[kind] = (master, inputs, outputs[0])
        gates = {}
        gate_values = {}

        def operand_value(operand):
            kind, name = operand
            if kind == "old":
                return layout.value[name]
            if kind == "gate":
                return gate_values[name]
            return new.value[name]

        def place_operand(operand):
            kind, name = operand
            if kind == "new":
                return copy_net(name)
            if kind == "gate":
                return ("new", name)
            return operand

        def make_gate(kind, operands):
            key = (kind,) + tuple(operands)
            if key in gates:
                return ("gate", gates[key])
            master, inputs, output = gate_cells[kind]
            instance = f"{args.prefix}cell_{len(copies)}"
            net_name = f"{args.prefix}net_{len(new_nets)}"
            new_nets[("gate", net_name)] = net_name
            copies[("gate", instance)] = (instance, master)
            placed = [place_operand(operand) for operand in operands]
            for pin, (operand_kind, operand_name) in zip(inputs, placed):
                connections.append((instance, pin, operand_kind, operand_name))
            connections.append((instance, output, "new", net_name))
            values = [operand_value(operand) for operand in operands]
            if kind == "and":
                gate_values[net_name] = values[0] & values[1]
            elif kind == "or":
                gate_values[net_name] = values[0] | values[1]
            else:
                gate_values[net_name] = ~values[0] & layout.mask
            gates[key] = net_name
            return ("gate", net_name)

        def cone_nets(bit):
            nets = []
            stack = [bit]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                nets.append(net)
                if net in new.drivers and new.drivers[net][0] not in new.registers:
                    master, pins = new.netlist.instances[new.drivers[net][0]]
                    stack += [pin_bit for pin, pin_bit in pins.items() if cells[master]["pins"][pin]["direction"] != "output"]
            return nets

        # A register whose new data function is its old one gated by another
        # net gets one gate on its old data net: new = old & X or new = old | X.
        # X is taken first from early nets of the layout: nets that a register
        # or a port drives, or a gate whose inputs all are such nets, alone or
        # two of them combined. The old data net, which ends the register's
        # longest path, then passes one gate more, and X arrives early. Only
        # where no early X exists is X a net of the new netlist's cone, or of
        # two of them, or of a gate already added; and where none of these
        # serves, the whole cone is copied. (IHP: a cone-based X for the
        # count's top bit put five copied gates after the old logic, and
        # setup missed by 0.81 ns.)
        mask = layout.mask
        starts = set(layout_inputs)
        for bit, (driver, driver_pin) in layout.drivers.items():
            if driver in layout.registers:
                starts.add(bit)

        def usable(word):
            return args.min_ones <= bin(word).count("1") <= layout.width - args.min_ones

        # Support of a net of the new netlist: the layout nets of the
        # registers and ports that its cone starts from
        def support(bit):
            nets = set()
            for net in cone_nets(bit):
                if net in new.drivers and new.drivers[net][0] in new.registers:
                    key = register_key(new.drivers[net][0])
                    if key not in layout.keys:
                        continue
                    layout_name = layout.keys[key]
                    master, pins = netlists["layout"].instances[layout_name]
                    for pin, pin_bit in pins.items():
                        if cells[master]["pins"][pin]["direction"] == "output":
                            nets.add(pin_bit)
                elif net not in new.drivers and net in layout.value and not net.startswith("1'b"):
                    nets.add(net)
            return nets

        # Early nets within a support: its own nets, the layout's gates whose
        # inputs all lie in it, and the patch's gates built from it
        gate_support = {}

        def early_pool(nets):
            pool = [(0, ("old", net), layout.value[net]) for net in sorted(nets) if usable(layout.value[net])]
            seen = set()
            for net in sorted(nets):
                for load, load_pin in layout.loads.get(net, []):
                    if load in seen or load in layout.registers:
                        continue
                    seen.add(load)
                    master, pins = netlists["layout"].instances[load]
                    inputs = [b for p, b in pins.items() if cells[master]["pins"][p]["direction"] != "output"]
                    if all(b in nets or b.startswith("1'b") for b in inputs):
                        for p, b in pins.items():
                            if cells[master]["pins"][p]["direction"] == "output" and usable(layout.value.get(b, 0)):
                                pool.append((1, ("old", b), layout.value[b]))
            for net_name, word in gate_values.items():
                if gate_support.get(net_name, {None}) <= nets:
                    pool.append((1, ("gate", net_name), word))
            return pool

        def rectify_early(target, care, nets):
            pool = early_pool(nets)
            best = None
            # one net alone, a gate already added first
            for depth, operand, word in pool:
                for inverted in (False, True):
                    value = ~word & mask if inverted else word
                    if (value ^ target) & care == 0:
                        score = (depth + inverted, -1 if operand[0] == "gate" else 0)
                        if best is None or score < best[0]:
                            best = (score, [(operand, inverted)], None)
            if best is not None:
                return best
            # two nets, through one AND or OR
            ones = target & care
            zeros = ~target & care & mask
            covering = []
            clear = []
            for depth, operand, word in pool:
                for inverted in (False, True):
                    value = ~word & mask if inverted else word
                    if ones & ~value == 0:
                        covering.append((depth + inverted, operand, inverted, value))
                    if value & zeros == 0:
                        clear.append((depth + inverted, operand, inverted, value))
            for combine, group in (("and", covering), ("or", clear)):
                for first in range(len(group)):
                    for second in range(first + 1, len(group)):
                        value = group[first][3] & group[second][3] if combine == "and" else group[first][3] | group[second][3]
                        if (value ^ target) & care == 0:
                            score = (max(group[first][0], group[second][0]) + 1, group[first][2] + group[second][2])
                            if best is None or score < best[0]:
                                best = (score, [(group[first][1], group[first][2]), (group[second][1], group[second][2])], combine)
            return best

        def rectify(old_word, target, bit, allow_cone):
            if target & ~old_word & mask == 0:
                operation, care = "and", old_word
            elif old_word & ~target & mask == 0:
                operation, care = "or", ~old_word & mask
            else:
                return None
            nets = support(bit)
            best = rectify_early(target, care, nets)
            if best is not None:
                operands = []
                for operand, inverted in best[1]:
                    operands.append(make_gate("inv", [operand]) if inverted else operand)
                gated = operands[0] if best[2] is None else make_gate(best[2], operands)
                for operand in operands:
                    if operand[0] == "gate":
                        gate_support.setdefault(operand[1], set()).update(nets)
                if gated[0] == "gate":
                    gate_support.setdefault(gated[1], set()).update(nets)
                return operation, gated
            if not allow_cone:
                return None
            candidates = []
            for net in cone_nets(bit):
                cost = copy_cost(net, set())
                if cost < 10 ** 6:
                    candidates.append((cost, ("new", net), new.value[net]))
            for net_name, word in gate_values.items():
                candidates.append((0, ("gate", net_name), word))
            candidates.sort(key=lambda item: item[0])
            best = None
            for cost, operand, word in candidates:
                for inverted in (False, True):
                    value = ~word & mask if inverted else word
                    if (value ^ target) & care == 0:
                        total = cost + inverted
                        if best is None or total < best[0]:
                            best = (total, [(operand, inverted)], None)
            if best is None:
                small = [item for item in candidates if item[0] <= 4][:200]
                for first in range(len(small)):
                    for second in range(first + 1, len(small)):
                        for inverted_first in (False, True):
                            for inverted_second in (False, True):
                                value_first = ~small[first][2] & mask if inverted_first else small[first][2]
                                value_second = ~small[second][2] & mask if inverted_second else small[second][2]
                                for combine in ("and", "or"):
                                    value = value_first & value_second if combine == "and" else value_first | value_second
                                    if (value ^ target) & care == 0:
                                        total = small[first][0] + small[second][0] + inverted_first + inverted_second + 1
                                        if best is None or total < best[0]:
                                            best = (total, [(small[first][1], inverted_first), (small[second][1], inverted_second)], combine)
            if best is None:
                return None
            operands = []
            for operand, inverted in best[1]:
                operands.append(make_gate("inv", [operand]) if inverted else operand)
            gated = operands[0] if best[2] is None else make_gate(best[2], operands)
            return operation, gated

        pending = []
        for key in changed:
            master, pins = new.netlist.instances[new.keys[key]]
            cell = cells[master]
            data_pins = set(re.findall(r"v\['(\w+)'\]", compile_function(cell["next_state"])))
            name = layout.keys[key]
            for pin in sorted(data_pins):
                bit = pins[pin]
                old_bit = old.netlist.instances[old.keys[key]][1].get(pin)
                if old_bit is not None and old.value.get(old_bit) == new.value[bit]:
                    continue
                layout_master, layout_pins = netlists["layout"].instances[name]
                if pin not in layout_pins:
                    fail(f"layout register {name} ({layout_master}) has no pin {pin}")
                if new.positive(master) != layout.positive(layout_master):
                    fail(f"register {name} stores D in one netlist and !D in the other")
                pending.append((name, pin, bit, layout_pins[pin]))

        # Two passes with early nets and the gates added so far, so that a
        # register can use a gate added for another, then one that may take X
        # from the new netlist's cone
        gated = {}
        for attempt in (1, 2, 3):
            for name, pin, bit, old_net in pending:
                if (name, pin) not in gated:
                    result = rectify(layout.value[old_net], new.value[bit], bit, attempt == 3)
                    if result is not None:
                        gated[(name, pin)] = result
        for name, pin, bit, old_net in pending:
            if (name, pin) in gated:
                operation, operand = gated[(name, pin)]
                kind, net = place_operand(make_gate(operation, [("old", old_net), operand]))
                log(f"  {name}/{pin}: {operation} of its old data net with {operand[1]}")
            else:
                kind, net = copy_net(bit)
                log(f"  {name}/{pin}: cone copied")
            reconnect.append((name, pin, kind, net, old_net))

        log(f"{len(copies)} cells copied, {len(new_nets)} new nets, {len(cut)} nets of the layout reused")
        masters = defaultdict(int)
        for instance, master in copies.values():
            masters[master] += 1
        for master, count in sorted(masters.items()):
            log(f"  {count} x {master}")

        # Check the patch by simulating the patched layout with other values
        layout_value = check["layout"].value
        new_value = {}

        def evaluate(kind, name):
            if kind == "old":
                return layout_value[name]
            if name in new_value:
                return new_value[name]
            driver = [c for c in connections if c[2] == "new" and c[3] == name and cells[copy_master[c[0]]]["pins"][c[1]]["direction"] == "output"]
            if len(driver) != 1:
                fail(f"new net {name} has {len(driver)} drivers")
            instance, pin = driver[0][0], driver[0][1]
            inputs = {}
            for other in connections:
                if other[0] == instance and cells[copy_master[instance]]["pins"][other[1]]["direction"] != "output":
                    inputs[other[1]] = evaluate(other[2], other[3])
            expression = compile_function(cells[copy_master[instance]]["pins"][pin]["function"])
            for pin_name in set(re.findall(r"v\['(\w+)'\]", expression)) - set(inputs):
                inputs[pin_name] = 0
            new_value[name] = check["layout"].function(expression)(inputs, check["layout"].mask)
            return new_value[name]

        copy_master = {instance: master for instance, master in copies.values()}
        mismatches = 0
        for name, pin, kind, net, old_net in reconnect:
            master, pins = netlists["layout"].instances[name]
            inputs = {p: layout_value.get(b, 0) for p, b in pins.items()}
            inputs[pin] = evaluate(kind, net)
            for other_pin in cells[master]["pins"]:
                inputs.setdefault(other_pin, 0)
            patched = check["layout"].function(compile_function(cells[master]["next_state"]))(inputs, check["layout"].mask)
            if not check["layout"].positive(master):
                patched = ~patched & check["layout"].mask
            if patched != check["new"].next_state(check["new"].keys[register_key(name)]):
                mismatches += 1
                log(f"  mismatch at {name}")
        unchanged = 0
        for key, name in check["new"].keys.items():
            if key in changed:
                continue
            if check["layout"].next_state(check["layout"].keys[key]) != check["new"].next_state(name):
                unchanged += 1
                if unchanged <= 5:
                    log(f"  unpatched register differs: {name}")
        if mismatches or unchanged:
            log(f"check: {mismatches} patched and {unchanged} other registers differ from the new netlist")
        else:
            log(f"check: all {len(check['new'].registers)} registers of the patched layout agree with the new netlist")
        return mismatches + unchanged, (changed, copies, new_nets, connections, reconnect)


    # Choose the patch on one set of values and check it on another. Values
    # of a failed check join the first set, so the next choice sees them.
    simulations = {role: Simulation(netlists[role], cells, args.width, 1, hold if role == "layout" else {})
                   for role in ("old", "new", "layout")}
    for round in range(1, 7):
        check = {role: Simulation(netlists[role], cells, args.width, round + 1, hold if role == "layout" else {})
                 for role in ("old", "new", "layout")}
        misses, patch = attempt(simulations, check)
        if misses == 0:
            break
        for role in simulations:
            simulations[role].merge(check[role])
        log(f"round {round}: check failed, choosing again on {simulations['new'].width} values")
    else:
        fail("no patch passed its check in six rounds")
    changed, copies, new_nets, connections, reconnect = patch

    # Write the edit as OpenROAD commands
    with open(args.tcl, "w") as stream:
        stream.write("# Generated by flow/scripts/eco_cones.py; do not edit\n")
        stream.write(f"# {len(changed)} registers, {len(copies)} cells, {len(new_nets)} nets\n")
        stream.write("set eco_cells {\n")
        for instance, master in copies.values():
            stream.write(f"  {{{instance} {master}}}\n")
        stream.write("}\nset eco_nets {\n")
        for name in new_nets.values():
            stream.write(f"  {name}\n")
        stream.write("}\nset eco_pins {\n")
        for instance, pin, kind, net in connections:
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        stream.write("}\nset eco_registers {\n")
        for name, pin, kind, net, old_net in reconnect:
            stream.write(f"  {{{{{name}}} {pin} {{{net}}} {{{old_net}}}}}\n")
        stream.write("}\n")
    log(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
