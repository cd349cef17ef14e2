#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ChainError, Netlist  # noqa: E402

# CELL KINDS
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
SIZE_SUFFIX = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")
ANCHORS = re.compile(r"DFF\w+|SDFH\w+|ICG\w+|DHL\w+|DLL\w+")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
PHYSICAL = re.compile(r"FILLER\w*|TAPCELL\w*|DECAP\w*")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
OUTPUT_PINS |= {f"rd_out[{bit}]" for bit in range(128)}  # the banks' read data
CLOCK_PINS = {"CLK", "clk"}
FRACTIONAL = re.compile(r"x(p\d+|1p\d+)(?=_ASAP7)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def function(master):
    base = VT_SUFFIX.sub("", master)
    return SIZE_SUFFIX.sub("", base)


def is_anchor(master):
    # Registers, clock gates and macros keep their names through synthesis and layout.
    return ANCHORS.fullmatch(VT_SUFFIX.sub("", master)) is not None or not VT_SUFFIX.search(master)


def register_key(name):
    # Synthesis names a register by its RTL signal and the kind of flop that it took ($_DFF_P_,
    # $_SDFF_PP0_), and a one-bit register may become bit 0 of a vector in the other netlist.
    key = REGISTER_SUFFIX.sub("", name)
    return key[:-3] if key.endswith("[0]") else key


def is_scan_flop(master):
    return master.startswith("SDFH")


def plain(name):
    # One spelling of a name for every netlist, by which they are matched.
    return name.lstrip("\\").replace(" [", "[")


def odb_name(raw):
    # The layout database keeps the brackets of an escaped name escaped, and a bit select plain.
    if not raw.startswith("\\"):
        return raw
    body, _, bit = raw[1:].partition(" [")
    name = body.replace("[", "\\[").replace("]", "\\]")
    return f"{name}[{bit}" if bit else name


def unit(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


class Design:
    def __init__(self, path, patterns):
        netlist = Netlist(path)
        self.path = path
        self.patterns = patterns
        self.cells = {}                  # name -> (master, {pin: net})
        self.driver = {}                 # net -> (cell, pin)
        self.inputs = set()
        self.outputs = {}                # port bit -> net
        self.memo = {}
        self.overrides = {}              # (cell, pin) -> the value that a patched pin will read
        self.supports = {}
        self.odb_names = {}              # cell -> its name in the layout database
        self.loads = collections.defaultdict(list)   # net -> [(cell, pin)]

        alias = {}
        for left, right in netlist.aliases:
            if not right.startswith("'"):
                alias[plain(left)] = plain(right)

        def net_of(bit):
            name = plain(bit)
            return alias.get(name, name)

        for name, direction in netlist.ports.items():
            bits = [name]
            if name in netlist.ranges:
                msb, lsb = netlist.ranges[name]
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(plain(bit))
                else:
                    self.outputs[plain(bit)] = net_of(bit)

        for master, name, pins in netlist.instances:
            if PHYSICAL.fullmatch(VT_SUFFIX.sub("", master)):
                continue
            self.odb_names[plain(name)] = odb_name(name)
            name = plain(name)
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_of(bit)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise ChainError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_buffer(self, cell):
        return function(self.cells[cell][0]) in BUFFERS

    def root(self, net):
        # The net at the head of a buffer tree.
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            net = self.cells[self.driver[net][0]][1]["A"]
        return net

    def logic_loads(self, net):
        # The pins that a net reaches through its buffer tree.
        for cell, pin in self.loads.get(net, []):
            if self.is_buffer(cell):
                yield from self.logic_loads(self.cells[cell][1]["Y"])
            else:
                yield cell, pin

    def cone(self, nets):
        # The gates that drive the nets, back to the anchors and ports.
        cells = set()
        stack = list(nets)
        while stack:
            driver = self.driver.get(stack.pop())
            if driver is None or driver[0] in cells or is_anchor(self.cells[driver[0]][0]):
                continue
            cells.add(driver[0])
            stack.extend(self.logic_inputs(driver[0]).values())
        return cells

    def logic_inputs(self, cell):
        return {pin: net for pin, net in self.cells[cell][1].items()
                if pin not in OUTPUT_PINS and pin not in CLOCK_PINS}

    def anchors(self):
        return {register_key(name): name for name, cell in self.cells.items() if is_anchor(cell[0])}

    def endpoints(self):
        # The pins whose logic must agree: anchor inputs other than clocks and scan, and outputs.
        found = {}
        for key, name in self.anchors().items():
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                    continue
                if is_scan_flop(master) and pin in ("SE", "SI"):
                    continue
                found[(key, pin)] = net
        for port, net in self.outputs.items():
            found[("port", port)] = net
        return found

    def support(self, net):
        # The anchors and ports that a net depends on, as a Bloom mask, which keeps two nets that
        # agree on every pattern by chance, such as two rare decodes, from being taken as one.
        if net in self.supports:
            return self.supports[net]
        driver = self.driver.get(net)
        if driver is None or is_anchor(self.cells[driver[0]][0]):
            mask = self.patterns.support_bit((register_key(driver[0]) if driver else net))
        else:
            mask = 0
            for wire in self.logic_inputs(driver[0]).values():
                mask |= self.support(wire)
        self.supports[net] = mask
        return mask

    def value(self, net):
        # The net's values over the random patterns of the anchors' outputs and the input ports.
        if net in self.memo:
            return self.memo[net]
        if net.startswith("'"):
            value = self.patterns.mask if net == "'1" else 0
        elif net in self.inputs:
            value = self.patterns.leaf(("port", net))
        elif net not in self.driver:
            value = self.patterns.leaf(("undriven", self.path, net))
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            if is_anchor(master):
                value = self.patterns.leaf((register_key(cell), pin))
            else:
                inputs = {}
                for name, wire in pins.items():
                    if name not in OUTPUT_PINS:
                        inputs[name] = self.overrides.get((cell, name), None)
                        if inputs[name] is None:
                            inputs[name] = self.value(wire)
                value = self.patterns.evaluate(master, pin, inputs)
        self.memo[net] = value
        return value


class Patterns:
    def __init__(self, count, liberty_files, control=(), sparse=None):
        self.count = count
        self.sparse = bool(control) if sparse is None else sparse
        self.mask = (1 << count) - 1
        self.functions = {}
        self.codes = {}                  # (cell, pin) -> the function as Python code on v[pin]
        # Registers of control take every combination of their values in turn.
        self.control = {}
        for index, key in enumerate(control):
            block = sum(1 << combination for combination in range(1 << len(control))
                        if combination >> index & 1)
            value = 0
            for start in range(0, count, 1 << len(control)):
                value |= block << start
            self.control[key] = value & self.mask
        for path in liberty_files:
            self.read_liberty(path)

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?QN?\b", text):
                        continue
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)
                    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b1\b", "-1", code)
                    self.functions[(cell, pin)] = eval(f"lambda v: {code}")  # noqa: S307
                    self.codes[(cell, pin)] = code

    def support_bit(self, key):
        generator = random.Random(repr(("support", key)))
        return (1 << generator.randrange(1024)) | (1 << generator.randrange(1024))

    def leaf(self, key):
        if key[0] in self.control:
            return self.control[key[0]]
        value = random.Random(repr(key)).getrandbits(self.count)
        if not self.sparse:
            return value
        # With the control registers covered, the upper half of the patterns has sparse
        # register outputs, which give adders long carry chains.
        generator = random.Random(repr(("sparse", key)))
        sparse = self.mask
        for _ in range(3):
            sparse &= generator.getrandbits(self.count)
        upper = self.mask ^ ((1 << (self.count // 2)) - 1)
        return (value & ~upper) | ((self.mask & ~sparse) & upper)

    def evaluate(self, master, pin, inputs):
        if (master, pin) not in self.functions:
            raise ChainError(f"no function of {master} pin {pin} in the libraries")
        return self.functions[(master, pin)](inputs) & self.mask

    def balanced(self, value):
        # A function that is seldom 1 (or 0), such as an address decode, can match another one
        # on every pattern by chance, so only balanced values are matched by their patterns.
        ones = bin(value).count("1")
        return self.count // 50 <= ones <= self.count - self.count // 50


def values(design):
    return {endpoint: design.value(net) for endpoint, net in design.endpoints().items()}


# PROOF
# With --prove, every value that the patch takes from the layout, or from a cell that it has
# already added, is proved equal to the new netlist's net it stands for, and every endpoint that
# the patch leaves alone is proved to keep its function, each over the registers' outputs and the
# input ports in every state, as sign-off's equivalence check compares them. Random patterns only
# propose: a net of A1's output pass that agreed with the new one on 65,536 patterns differed in
# a state that the patterns never took (run record A1 and the first B1 ECOs, R23). Two nets whose
# logic is the same gates on the same inputs, buffers aside, are equal without a solver; the rest
# go to Z3, and a net that it does not prove equal within its time limit is taken as different.
class Term:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term.join("and", self, other)

    __rand__ = __and__

    def __or__(self, other):
        return Term.join("or", self, other)

    __ror__ = __or__

    def __xor__(self, other):
        return Term.join("xor", self, other)

    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")

    @staticmethod
    def join(operator, left, right):
        return Term(f"({operator} {Term.of(left).text} {Term.of(right).text})")

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        if value in (0, -1):
            return Term("true" if value == -1 else "false")
        raise ChainError(f"constant {value} in a cell function")


class Prover:
    def __init__(self, patterns, timeout_ms):
        self.patterns = patterns
        self.identities = {}             # a net's logic, buffers aside, -> its identity
        self.ids = {}                    # (design path, net) -> identity
        self.checks = collections.Counter()
        self.representatives = {}        # the patterns' values -> identities that carry them
        self.keys = {}                   # identity -> its logic
        self.rewired = {}                # design path -> ({(cell, pin): net of the source}, source design)
        self.progress = True
        try:
            self.solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                           stdout=subprocess.PIPE, text=True, bufsize=1)
        except OSError as error:
            raise ChainError(f"z3 does not run: {error}")
        self.send(f"(set-option :timeout {timeout_ms})")
        self.functions = {}

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def leaf(self, design, net):
        # The same leaves as the patterns': anchors' outputs, input ports, ties, undriven nets.
        if net.startswith("'"):
            return ("tie", net)
        if net in design.inputs:
            return ("port", net)
        if net not in design.driver:
            return ("undriven", design.path, net)
        cell, pin = design.driver[net]
        if is_anchor(design.cells[cell][0]):
            return (register_key(cell), pin)
        return None

    def rewire(self, design, sources, source_design):
        # From here on the design's nets carry their logic with the patch's new sources in place.
        self.rewired[design.path] = {place: (net, source_design) for place, net in sources.items()}
        self.ids = {key: value for key, value in self.ids.items() if key[0] != design.path}

    def identity(self, design, net):
        # Worked out from the leaves up, without recursion, since cones run thousands of gates deep.
        rewired = self.rewired.get(design.path, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if (design.path, current) in self.ids:
                stack.pop()
                continue
            leaf = self.leaf(design, current)
            if leaf is not None:
                key = ("leaf",) + leaf
            else:
                cell, pin = design.driver[current]
                master, pins = design.cells[cell]
                inputs = design.logic_inputs(cell)
                waiting = [wire for name, wire in inputs.items()
                           if (design.path, wire) not in self.ids and (cell, name) not in rewired]
                if waiting:
                    stack.extend(waiting)
                    continue
                # A pin that the patch connects to a new source reads the source's logic.
                input_ids = {name: self.identity(rewired[(cell, name)][1], rewired[(cell, name)][0])
                             if (cell, name) in rewired else self.ids[(design.path, wire)]
                             for name, wire in inputs.items()}
                if function(master) in BUFFERS:
                    self.ids[(design.path, current)] = input_ids["A"]
                    stack.pop()
                    continue
                if (master, pin) not in self.patterns.codes:
                    raise ChainError(f"no function of {master} pin {pin} in the libraries")
                key = ("gate", self.patterns.codes[(master, pin)], tuple(sorted(input_ids.items())))
            if key not in self.identities:
                self.identities[key] = len(self.identities)
                self.define(key, self.identities[key])
                self.merge(design, current, self.identities[key])
            self.ids[(design.path, current)] = self.identities[key]
            stack.pop()
        return self.ids[(design.path, net)]

    def merge(self, design, net, number):
        # A net with new logic that agrees on every pattern with a net seen before, and is proved
        # equal to it, takes its identity, so that the gates behind both meet in one term and the
        # proofs further on stay small, however differently the two syntheses built the logic.
        signature = (design.value(net), design.support(net))
        known = self.representatives.setdefault(signature, [])
        for other in known[:2]:
            if self.solve(number, other) == "unsat":
                self.identities[self.keys[number]] = other
                self.checks["merged"] += 1
                return
        known.append(number)

    def define(self, key, number):
        self.keys[number] = key
        if key[0] == "leaf":
            if key[1] == "tie":
                self.send(f"(define-fun n{number} () Bool {'true' if key[2] == chr(39) + '1' else 'false'})")
            else:
                self.send(f"(declare-const n{number} Bool)")
            return
        _, code, inputs = key
        value = self.function(code)({name: Term(f"n{identity}") for name, identity in inputs})
        self.send(f"(define-fun n{number} () Bool {Term.of(value).text})")

    def function(self, code):
        if code not in self.functions:
            self.functions[code] = eval(f"lambda v: {code}")  # noqa: S307
        return self.functions[code]

    def equal(self, first, first_net, second, second_net):
        left = self.identity(first, first_net)
        right = self.identity(second, second_net)
        if left == right:
            self.checks["same gates"] += 1
            return True
        answer = self.solve(left, right)
        self.checks[answer] += 1
        if self.progress and sum(self.checks.values()) % 200 == 0:
            print(f"eco_patch: proofs so far: {self.summary()}", flush=True)
        return answer == "unsat"

    def solve(self, left, right):
        self.send(f"(push)\n(assert (distinct n{left} n{right}))\n(check-sat)\n(pop)")
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise ChainError(f"z3 answered {answer!r}")
        return answer

    def summary(self):
        return ", ".join(f"{count} {kind}" for kind, count in sorted(self.checks.items()))


# Whether an endpoint's logic runs through a gate of the instances whose RTL changed, a gate
# in one of them or in a generate block of it, but not in an instance inside it (u_ names: the
# output pass's phasor generator is unchanged). Both netlists are proved equal to their RTL (sign-off's rtl check), so an
# endpoint whose RTL logic reads none of those gates keeps its function, and only the others need
# a proof. Registers' outputs are inputs of that logic like any other register's.
class Touches:
    def __init__(self, design, units):
        self.design = design
        self.units = set(units)
        self.memo = {}

    def inside(self, name):
        for changed in self.units:
            if name.startswith(changed + "."):
                scope = unit(name[len(changed) + 1:])
                return not any(part.startswith("u_") for part in scope.split(".") if part)
        return False

    def endpoint(self, end, net):
        return self.inside(end[0]) or self.net(net)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None or is_anchor(self.design.cells[driver[0]][0]):
                self.memo[current] = False
                stack.pop()
                continue
            cell = driver[0]
            inputs = list(self.design.logic_inputs(cell).values())
            waiting = [wire for wire in inputs if wire not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.inside(cell) or any(self.memo[wire] for wire in inputs)
            stack.pop()
        return self.memo[net]


def prove_sources(prover, layout, new, sources, changed):
    # With the new sources in place, every endpoint behind them must keep its function or, if
    # changed, may take the new one. Sources in the cone of an endpoint that a proof does not
    # keep are dropped, and the rest are proved again. Returns the sources and the changed
    # endpoints that they give their new logic.
    layout_nets = layout.endpoints()
    new_nets = new.endpoints()
    while True:
        prover.rewire(layout, sources, new)
        reached = set()
        stack = [net for (cell, _) in sources for pin, net in layout.cells[cell][1].items() if pin in OUTPUT_PINS]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for cell, _ in layout.loads.get(net, []):
                if not is_anchor(layout.cells[cell][0]):
                    stack.extend(wire for pin, wire in layout.cells[cell][1].items() if pin in OUTPUT_PINS)
        failing = []
        proven = set()
        for end, net in sorted(layout_nets.items()):
            if net not in reached:
                continue
            if end in new_nets and prover.equal(layout, net, new, new_nets[end]):
                if end in changed:
                    proven.add(end)
            elif end not in changed:
                failing.append(net)
        if not failing:
            return sources, proven
        cone = layout.cone(failing)
        sources = {place: net for place, net in sources.items() if place[0] not in cone}


# LAYOUT INDEX
# For each balanced value, the net of the routed layout that carries it, named by its driver's pin.
# With earliest set, of the nets that carry one value the one fewest gates from its registers and
# ports is taken, since the first net found can lie at the far end of a register's buffer and
# inverter tree (three gates and 170 ps after the register in A1's output pass).
def layout_index(layout, earliest=False, nets=None):
    levels = logic_levels(layout) if earliest else {}
    index = {}
    for net, (cell, pin) in layout.driver.items():
        master = layout.cells[cell][0]
        value = layout.value(net)
        if not layout.patterns.balanced(value):
            continue
        value = (value, layout.support(net))
        buffered = function(master) in BUFFERS
        rank = (levels.get(net, 0), buffered)
        if value not in index or (rank < index[value][0] if earliest else index[value][0][1] and not buffered):
            index[value] = (rank, ["pin", layout.odb_names[cell], pin], net)
    for port in layout.inputs:
        index.setdefault((layout.value(port), layout.support(port)), (False, ["port", port], port))
    if nets is not None:
        nets.update({value: net for value, (_, _, net) in index.items()})
    return {value: reference for value, (_, reference, _) in index.items()}


def logic_levels(design):
    # Gates between each net and the registers and ports, along its longest input path.
    levels = {}
    for start in design.driver:
        stack = [start]
        opened = set()
        while stack:
            net = stack[-1]
            if net in levels:
                stack.pop()
                continue
            cell = design.driver.get(net, (None,))[0]
            if cell is None or is_anchor(design.cells[cell][0]):
                levels[net] = 0
                stack.pop()
                continue
            inputs = [other for other in design.logic_inputs(cell).values() if other not in levels]
            if inputs and net not in opened:
                opened.add(net)
                stack.extend(inputs)
                continue
            if inputs:
                raise ChainError(f"{design.path}: a combinational loop runs through {net}")
            levels[net] = 1 + max((levels[other] for other in design.logic_inputs(cell).values()), default=0)
            stack.pop()
    return levels


class Patch:
    def __init__(self, new, layout, index, prefix, prover=None, index_nets=None):
        self.new = new
        self.layout = layout
        self.registers = layout.anchors()
        self.index = index
        self.index_nets = index_nets or {}   # value -> the layout net of its reference
        self.prover = prover
        self.prefix = prefix
        self.cells = {}                  # new cell -> (master, [(pin, reference)])
        self.flops = {}
        self.nets = {}
        self.copies = {}                 # value -> a net that the patch adds
        self.copied_nets = {}            # value -> the new netlist's net that the copy stands for
        self.refused = 0                 # values that the patterns matched and the proof did not

    def name(self, original):
        leaf = original.rsplit(".", 1)[-1].strip("_")
        scope = unit(original)
        name = f"{scope}.{self.prefix}{leaf}" if scope else f"{self.prefix}{leaf}"
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference(self, net):
        value = (self.new.value(net), self.new.support(net))
        if value in self.index:
            if self.prover is None or self.prover.equal(self.layout, self.index_nets[value], self.new, net):
                return self.index[value]
            self.refused += 1
        if net.startswith("'"):
            return ["tie", net[1]]
        if net in self.new.inputs:
            return ["port", net]
        if value in self.copies and self.new.patterns.balanced(value[0]):
            if self.prover is None or self.prover.equal(self.new, self.copied_nets[value], self.new, net):
                return self.copies[value]
            self.refused += 1
        cell, pin = self.new.driver[net]
        master, pins = self.new.cells[cell]
        if is_anchor(master):
            if register_key(cell) in self.registers:
                return ["pin", self.layout.odb_names[self.registers[register_key(cell)]], pin]
            self.add_flop(cell)
        else:
            self.add_cell(cell)
        self.copies[value] = ["new", self.nets[net]]
        self.copied_nets[value] = net
        return self.copies[value]

    def connections(self, cell, master, pins):
        listed = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                self.nets.setdefault(net, self.name(net))
                listed.append((pin, ["new", self.nets[net]]))
        for pin, net in sorted(pins.items()):
            if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                listed.append((pin, self.reference(net)))
        return listed

    def add_cell(self, cell):
        if cell in self.cells:
            return
        master, pins = self.new.cells[cell]
        self.cells[cell] = None
        self.cells[cell] = (master, self.connections(cell, master, pins))

    def add_flop(self, cell):
        if cell in self.flops:
            return
        master, pins = self.new.cells[cell]
        if not function(master).startswith("DFF"):
            raise ChainError(f"{cell} ({master}) is new, and only flops may be added")
        self.flops[cell] = None
        self.flops[cell] = (master, self.connections(cell, master, pins))


# NEW SOURCES FOR GATE PINS
# Where the layout's gate has a counterpart in the new netlist, a gate of the same function whose
# other inputs carry the same values, only the one input that differs is connected anew. This
# keeps the layout's adders and multiplexers and changes only their select or mask inputs, as
# where the two sides of the window took one mask in the base and take one each in the change.
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI", "FA", "HA"}


def pin_group(kind, pin):
    return "" if kind in SYMMETRIC else pin.rstrip("0123456789")


def input_keys(design, cell):
    kind = function(design.cells[cell][0])
    inputs = design.logic_inputs(cell)
    for pin in inputs:
        others = tuple(sorted((pin_group(kind, other), design.value(net))
                              for other, net in inputs.items() if other != pin))
        yield pin, (kind, pin_group(kind, pin), others)


def new_sources(new, layout, ends):
    values = {new.value(net) for net in new.driver} | {new.value(net) for net in new.inputs}
    counterparts = collections.defaultdict(dict)
    for cell, (master, _) in new.cells.items():
        if is_anchor(master) or function(master) in BUFFERS:
            continue
        for pin, key in input_keys(new, cell):
            net = new.cells[cell][1][pin]
            counterparts[key][new.value(net)] = net

    # The layout's gates behind the changed pins whose outputs the new netlist does not have.
    region = set()
    stack = [layout.cells[cell][1][pin] for cell, pin in ends]
    seen = set()
    while stack:
        net = layout.root(stack.pop())
        if net in seen or layout.value(net) in values or net not in layout.driver:
            continue
        seen.add(net)
        cell = layout.driver[net][0]
        if is_anchor(layout.cells[cell][0]):
            continue
        region.add(cell)
        stack.extend(layout.logic_inputs(cell).values())

    sources = {}
    for cell in sorted(region):
        for pin, key in input_keys(layout, cell):
            net = layout.cells[cell][1][pin]
            if layout.value(net) in values:
                continue
            candidates = counterparts.get(key, {})
            if len(candidates) == 1:
                sources[(cell, pin)] = next(iter(candidates.values()))
    return sources


# MASK SPLIT
# Where the base gates two operand words with one shared mask net and the change gives each word
# a mask of its own, the layout's adders can stay. Synthesis of the base is free to apply the
# shared mask after it has combined the two words (a carry as mask & left & right), so the inputs
# of those gates cannot simply be moved to one side. Each gate is held instead to the value that
# its net must carry: the base's logic with every mask open and each word zeroed by its new mask.
# A gate that misses it gets new masks on its mask inputs, or else gated copies of its raw
# operand bits. The masks are read off the gates that combine a single register bit with a
# control net, in both netlists.
SPLIT_CELLS = {"AND": "AND2x2_ASAP7_75t_L", "OR": "OR2x2_ASAP7_75t_L", "INV": "INVx2_ASAP7_75t_L",
               "AO21": "AO21x2_ASAP7_75t_L", "AO31": "AO31x2_ASAP7_75t_L",
               "AOI21": "AOI21x1_ASAP7_75t_L"}
COPY_CELLS = {"AND2": "AND2x2_ASAP7_75t_L", "OR2": "OR2x2_ASAP7_75t_L", "AND3": "AND3x1_ASAP7_75t_L",
              "AO21": "AO21x2_ASAP7_75t_L", "OA21": "OA21x2_ASAP7_75t_L",
              "AO31": "AO31x2_ASAP7_75t_L", "AND4": "AND4x1_ASAP7_75t_L"}
COMPLEMENT_CELLS = {"AND2": "NAND2x1", "AND3": "NAND3x2", "OR2": "NOR2x1", "OR3": "NOR3x1",
                    "OA21": "OAI21x1", "AO21": "AOI21x1"}


def word_of(cell):
    return re.sub(r"\[\d+\]$", "", REGISTER_SUFFIX.sub("", cell))


class Support:
    # The registers and input ports behind a net, exactly.
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.design.driver.get(net)
        if net.startswith("'"):
            found = frozenset()
        elif driver is None:
            found = frozenset([("port", net)])
        elif is_anchor(self.design.cells[driver[0]][0]):
            found = frozenset([driver[0]])
        else:
            found = frozenset()
            for wire in self.design.logic_inputs(driver[0]).values():
                found |= self(wire)
        self.memo[net] = found
        return found


def output_pins(design, cell):
    return [(pin, net) for pin, net in design.cells[cell][1].items() if pin in OUTPUT_PINS]


def word_masks(design, cells, support):
    # For each register word, the mask that most of its gating gates read, as the value that
    # lets the bit through, and a net that carries it or its complement.
    patterns = design.patterns
    full = patterns.mask
    votes = collections.defaultdict(collections.Counter)
    carriers = {}
    for cell in cells:
        master, _ = design.cells[cell]
        inputs = list(design.logic_inputs(cell).items())
        outputs = output_pins(design, cell)
        if is_anchor(master) or design.is_buffer(cell) or len(inputs) != 2 or len(outputs) != 1:
            continue
        for (bit_pin, bit_net), (control_pin, control_net) in (inputs, inputs[::-1]):
            bits = support(bit_net)
            if len(bits) != 1 or not isinstance(next(iter(bits)), str):
                continue
            word = word_of(next(iter(bits)))
            if any(isinstance(item, str) and word_of(item) == word for item in support(control_net)):
                continue
            bit = design.value(bit_net)
            shut, through = (patterns.evaluate(master, outputs[0][0], {bit_pin: bit, control_pin: level})
                             for level in (0, full))
            control = design.value(control_net)
            if shut in (0, full) and through in (bit, full & ~bit):
                mask = control
            elif through in (0, full) and shut in (bit, full & ~bit):
                mask = full & ~control
            else:
                continue
            votes[word][mask] += 1
            carriers.setdefault((word, mask), control_net)
    masks = {}
    for word, counter in votes.items():
        mask, count = counter.most_common(1)[0]
        if count >= 4:
            masks[word] = (mask, carriers[(word, mask)])
    return masks


class Source:
    # A signal that a rewired pin reads: a net of the layout, a net of the new netlist, or a
    # cell that the split adds.
    def __init__(self, kind, value, net=None, master=None, inputs=None, output="Y"):
        self.kind = kind
        self.value = value
        self.net = net
        self.master = master
        self.inputs = inputs or {}
        self.output = output
        self.name = None


class MaskSplit:
    def __init__(self, new, layout, ends, new_ends, short_shadows=False):
        self.new = new
        self.layout = layout
        self.short_shadows = short_shadows
        self.full = layout.patterns.mask
        self.cells = []                  # sources of kind "cell", in the order they were made
        self.rewires = {}                # (cell, pin) -> Source
        self.actual = {}                 # net -> its value with the rewires made so far
        self.target = {}
        self.split = {}

        layout_support = Support(layout)
        self.support = layout_support
        new_support = Support(new)
        self.new_support = new_support
        region = layout.cone([layout.cells[cell][1][pin] for cell, pin in ends])
        new_region = new.cone(new_ends)
        base_masks = word_masks(layout, region, layout_support)
        new_masks = word_masks(new, new_region, new_support)
        self.split = {word: new_masks[word] for word in base_masks
                      if word in new_masks and new_masks[word][0] != base_masks[word][0]}
        if not self.split:
            return
        # Registers behind the new masks, in the new netlist.
        self.new_control = set()
        self.word_control = {}
        for word in self.split:
            items = {item for item in new_support(new_masks[word][1]) if isinstance(item, str)}
            self.word_control[word] = {register_key(item) for item in items}
            self.new_control |= items

        # Control registers are those behind the base's masks of the split words. The target
        # holds them at one pattern that opens every one of those masks.
        self.control = set()
        opened = self.full
        for word in self.split:
            mask, net = base_masks[word]
            self.control |= {item for item in layout_support(net) if isinstance(item, str)}
            opened &= mask
        if not opened:
            self.split = {}
            return
        self.opening = (opened & -opened).bit_length() - 1
        self.data = {cell for cell, (master, _) in layout.cells.items()
                     if is_anchor(master) and word_of(cell) in self.split}

        # Mask sources: the new netlist's nets without operand bits, by value.
        self.new_nets = {}
        for cell in new_region:
            for _, net in output_pins(new, cell):
                items = new_support(net)
                if not any(isinstance(item, str) and word_of(item) in self.split for item in items):
                    self.new_nets.setdefault(new.value(net), new.root(net))
        pairs = collections.defaultdict(list)
        for word in sorted(self.split):
            pairs[base_masks[word][0]].append(word)
        self.candidates = collections.defaultdict(list)   # word -> [(name, value)]
        for words in pairs.values():
            for word in words:
                mask = self.split[word][0]
                self.candidates[word] += [(("word", word), mask), (("not", word), self.full & ~mask)]
            for first, second in zip(words, words[1:]):
                both = self.split[first][0] & self.split[second][0]
                either = self.split[first][0] | self.split[second][0]
                for word in (first, second):
                    self.candidates[word] += [
                        (("and", first, second), both), (("nand", first, second), self.full & ~both),
                        (("or", first, second), either), (("nor", first, second), self.full & ~either)]
        self.sources = {}
        self.gated = {}
        self.base_masks = base_masks
        self.fast_masks(new_support, new_region)
        self.copy_masks()
        self.rectify(region)
        self.regroup()
        self.check_loops()

    # FAST MASKS
    # A new mask built from the new netlist's own gates reaches the gates some 50 ps later than
    # the base's mask, and the segment's operand paths have less than that to spare. Each new
    # mask is therefore made as the base's mask or an extra term, mask | (terms & new register),
    # in one AO cell whose terms are control nets of the layout (a decode of the half width and
    # the room of one side), so that the base's mask path gains one cell.
    def fast_masks(self, new_support, new_region):
        layout = self.layout
        full = self.full
        self.fast = {}
        self.control_nets = {}
        memo = {}

        def level(net):
            # Cells from the control registers, or None for a net that reads anything else.
            if net in memo:
                return memo[net]
            memo[net] = None
            driver = layout.driver.get(net)
            if driver is None:
                return None
            if driver[0] in self.control:
                memo[net] = 0
                return 0
            if is_anchor(layout.cells[driver[0]][0]):
                return None
            found = 0
            for wire in layout.logic_inputs(driver[0]).values():
                below = 0 if wire.startswith("'") else level(wire)
                if below is None:
                    return None
                found = max(found, below + 1)
            memo[net] = found
            return found

        seen = set()
        stack = [net for cell in self.control for _, net in output_pins(layout, cell)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, _ in layout.loads.get(net, []):
                if not is_anchor(layout.cells[cell][0]):
                    stack.extend(output for _, output in output_pins(layout, cell))
        levels = {net: level(net) for net in seen}
        levels = {net: found for net, found in levels.items() if found is not None}
        # Only nets at the head of a buffer tree serve as sources, since a net inside a tree may
        # lie below a buffer whose input the split moves, which would close a loop.
        for net, level in sorted(levels.items(), key=lambda item: (item[1], item[0])):
            driver = layout.driver[net][0]
            if not layout.is_buffer(driver) and function(layout.cells[driver][0]) != "INV":
                self.control_nets.setdefault(layout.value(net), net)

        registers = self.layout.anchors()
        added = {cell for cell, (master, _) in self.new.cells.items()
                 if is_anchor(master) and register_key(cell) not in registers}
        # A new register's own output comes first, ahead of the buffers and inverter pairs that
        # synthesis hung on it for its other loads.
        new_terms = {}
        for cell in sorted(added):
            for _, net in output_pins(self.new, cell):
                new_terms.setdefault(self.new.value(net), net)
        for cell in new_region:
            for _, net in output_pins(self.new, cell):
                items = new_support(net)
                if items and all(item in added for item in items):
                    new_terms.setdefault(self.new.value(net), self.new.root(net))

        # Terms are control nets of the layout, or one new gate on the control registers' outputs.
        terms = [(level, 0, ("net", net), layout.value(net)) for net, level in levels.items()
                 if level <= 3 and not layout.is_buffer(layout.driver[net][0])]
        literals = sorted(net for net, level in levels.items() if level == 0)
        self.literal_nets = literals
        self.new_term_nets = new_terms
        evaluate = layout.patterns.evaluate
        for count, kinds in ((2, ("AND2x2", "NAND2x1", "NOR2x1")), (3, ("AND3x1",))):
            for chosen in itertools.combinations(literals, count):
                inputs = dict(zip(("A", "B", "C"), chosen))
                for kind in kinds:
                    master = kind + "_ASAP7_75t_L"
                    value = evaluate(master, "Y", {pin: layout.value(net) for pin, net in inputs.items()})
                    terms.append((1, 1, ("gate", master, tuple(sorted(inputs.items()))), value))
        terms.sort(key=lambda term: (term[0], term[1], repr(term[2])))
        made = {}

        def term_source(term):
            if term[0] == "net":
                return Source("layout", layout.value(term[1]), net=term[1])
            if term not in made:
                inputs = {pin: Source("layout", layout.value(net), net=net) for pin, net in term[2]}
                value = evaluate(term[1], "Y", {pin: source.value for pin, source in inputs.items()})
                made[term] = self.new_cell(term[1], inputs, value)
            return made[term]

        for word, (mask, _) in sorted(self.split.items()):
            base = self.base_masks[word][0]
            if base not in self.control_nets:
                continue
            best = None
            extra = mask & ~base
            for term_value, term_net in sorted(new_terms.items(), key=lambda item: item[1]):
                if extra & ~term_value:
                    continue
                covering = [term for term in terms if not extra & ~term[3]]
                for count in (1, 2):
                    for chosen in itertools.combinations(covering, count):
                        value = term_value
                        for term in chosen:
                            value &= term[3]
                        if base | value != mask:
                            continue
                        cost = (sum(term[1] for term in chosen), max(term[0] for term in chosen), count)
                        if best is None or cost < best[0]:
                            best = (cost, [term[2] for term in chosen], term_net)
                    if best is not None:
                        break
            if best is None:
                continue
            _, chosen, term_net = best
            self.fast[word] = ([term_source(term) for term in chosen],
                               Source("new", self.new.value(term_net), net=term_net),
                               Source("layout", base, net=self.control_nets[base]))

    # COPIED MASK GATES
    # Better still, where it exists: a copy of the base's mask gate in which one input reads a
    # new term, built only from registers that the kept inputs do not read, so that every path
    # through the kept inputs has the base's depth. On the segment the kept inputs carry the
    # half-width decode, whose register is clocked late and starts the slowest operand paths,
    # and the AO form put one more cell behind it.
    def copy_masks(self):
        layout = self.layout
        full = self.full
        evaluate = layout.patterns.evaluate
        self.copies = {}
        self.copy_terms = {}
        self.term_gates = {}
        for word, (mask, _) in sorted(self.split.items()):
            base = self.base_masks[word][0]
            net = self.control_nets.get(base)
            if net is None:
                continue
            cell, output = layout.driver[net]
            master = layout.cells[cell][0]
            inputs = layout.logic_inputs(cell)
            values = {pin: layout.value(wire) for pin, wire in inputs.items()}
            best = None
            for pin in sorted(inputs):
                kept = set()
                for other, wire in inputs.items():
                    if other != pin:
                        kept |= self.support(wire)
                high = evaluate(master, output, dict(values, **{pin: full}))
                low = evaluate(master, output, dict(values, **{pin: 0}))
                if (high ^ mask) & (low ^ mask):
                    continue
                must_high = ~(high ^ mask) & (low ^ mask) & full
                must_low = ~(low ^ mask) & (high ^ mask) & full
                literals = self.word_literals(word, kept)
                found = self.term_for(literals, must_high, must_low)
                if found is None:
                    continue
                cost, build = found
                if best is None or cost < best[0]:
                    best = (cost, pin, build)
            if best is not None:
                _, pin, build = best
                pins = {other: Source("layout", values[other], net=wire)
                        for other, wire in inputs.items() if other != pin}
                self.copies[word] = (master, output, pins, pin, build)
                continue

            # Where no single input can change, the new mask is an AND of one or two nets of the
            # base mask's cone and a new term on the other registers, the kept nets chosen to
            # read as many of the base mask's registers as they can.
            cone = []
            stack = [(net, 0)]
            while stack:
                wire, depth = stack.pop()
                driver = layout.driver.get(wire)
                if driver is None or is_anchor(layout.cells[driver[0]][0]) or depth > 3:
                    continue
                if wire != net and wire not in cone and not layout.is_buffer(driver[0]):
                    cone.append(wire)
                stack.extend((above, depth + 1) for above in layout.logic_inputs(driver[0]).values())
            choices = []
            for size in (2, 1):
                for kept_nets in itertools.combinations(sorted(cone), size):
                    care = full
                    kept = set()
                    for wire in kept_nets:
                        care &= layout.value(wire)
                        kept |= self.support(wire)
                    if mask & ~care:
                        continue
                    literals = self.word_literals(word, kept)
                    found = self.term_for(literals, mask, care & ~mask)
                    if found is not None:
                        choices.append(((found[0][0] + 1, -len(kept)), kept_nets, found[1]))
            if choices:
                _, kept_nets, build = min(choices, key=lambda choice: (choice[0], choice[1]))
                names = ("A", "B", "C")
                pins = {names[index]: Source("layout", layout.value(wire), net=wire)
                        for index, wire in enumerate(kept_nets)}
                kind = "AND2x4" if len(kept_nets) == 1 else "AND3x4"
                self.copies[word] = (kind + VT_SUFFIX.search(master).group(0), "Y", pins,
                                     names[len(kept_nets)], build)

    def word_literals(self, word, kept):
        # Register outputs behind the word's new mask that the kept inputs do not read: of the
        # layout, and of registers that only the new netlist has.
        layout = self.layout
        wanted = self.word_control[word]
        literals = []
        for wire in sorted(self.literal_nets):
            driver = layout.driver[wire][0]
            if driver not in kept and register_key(driver) in wanted:
                literals.append((Source("layout", layout.value(wire), net=wire), 0))
        for value, wire in sorted(self.new_term_nets.items(), key=lambda item: item[1]):
            items = self.new_support(wire)
            if len(items) == 1 and all(isinstance(item, str) and register_key(item) in wanted
                                       for item in items):
                literals.append((Source("new", value, net=wire), 0))
        return literals

    def term_for(self, literals, must_high, must_low):
        # The cheapest term of at most two gates on the literals that is 1 on must_high and 0 on
        # must_low: a literal, one gate, or one gate ANDed with up to three literals. It is
        # returned as (cost, (kind, pins, value, literals)), which make_term builds.
        def fits(value):
            return not must_high & ~value and not value & must_low

        for source, _ in literals:
            if fits(source.value):
                return (0, 0), (None, {"A": source}, source.value, [])
        first = []
        count = len(literals)
        for i in range(count):
            for j in range(i + 1, count):
                x, y = literals[i][0], literals[j][0]
                first.append((0, "AND2", {"A": x, "B": y}, x.value & y.value))
                first.append((0, "OR2", {"A": x, "B": y}, x.value | y.value))
                for k in range(count):
                    if k in (i, j):
                        continue
                    z = literals[k][0]
                    first.append((1, "AO21", {"A1": x, "A2": y, "B": z}, (x.value & y.value) | z.value))
                    first.append((1, "OA21", {"A1": x, "A2": y, "B": z}, (x.value | y.value) & z.value))
                    if k > j:
                        first.append((1, "AND3", {"A": x, "B": y, "C": z}, x.value & y.value & z.value))
                        for m in range(count):
                            if m in (i, j, k):
                                continue
                            w = literals[m][0]
                            first.append((2, "AO31", {"A1": x, "A2": y, "A3": z, "B": w},
                                          (x.value & y.value & z.value) | w.value))
        first.sort(key=lambda item: item[0])
        for _, kind, pins, value in first:
            if fits(value):
                return (1, 1), (kind, pins, value, [])
        for size in (1, 2, 3):
            for _, kind, pins, value in first:
                if value & must_high != must_high:
                    continue
                for chosen in itertools.combinations(range(count), size):
                    extra = [literals[index][0] for index in chosen]
                    total = value
                    for source in extra:
                        total &= source.value
                    if fits(total):
                        return (2, 2), (kind, pins, value, extra)
        return None

    def make_term(self, spec, inverted=False, kept=None):
        # The term's cells. With kept pins, the term joins them in one AND (or NAND) of up to
        # four inputs where it can, so that the gate and its literals add no level.
        kind, pins, value, extra = spec
        if kind is None:
            gate = pins["A"]
        else:
            key = (kind,) + tuple((pin, source.kind, source.net if source.net else id(source))
                                  for pin, source in sorted(pins.items()))
            if key not in self.term_gates:
                self.term_gates[key] = self.new_cell(COPY_CELLS[kind], pins, value)
            gate = self.term_gates[key]
        inputs = list((kept or {}).values()) + [gate] + extra
        total = value
        for source in extra:
            total &= source.value
        if kept is not None and len(inputs) <= (3 if inverted else 4):
            out = total
            for source in kept.values():
                out &= source.value
            master = ("NAND" if inverted else "AND") + f"{len(inputs)}" + ("x2" if not inverted else
                                                                          "x1" if len(inputs) == 2 else "x2")
            pins = dict(zip(("A", "B", "C", "D"), inputs))
            return self.new_cell(master + "_ASAP7_75t_SL", pins, self.full & ~out if inverted else out)
        if not extra:
            return gate
        names = ("A", "B", "C", "D")
        return self.new_cell(COPY_CELLS[f"AND{len(extra) + 1}"], dict(zip(names, [gate] + extra)), total)

    def copied_mask(self, word, inverted):
        master, output, pins, pin, spec = self.copies[word]
        value = self.split[word][0]
        flat = function(master) in ("AND2", "AND3") and set(pins) | {pin} <= {"A", "B", "C"}
        key = ("copy", word, inverted)
        if key in self.sources:
            return self.sources[key]
        if flat and spec[3] and len(pins) + 1 + len(spec[3]) <= (3 if inverted else 4):
            found = self.make_term(spec, inverted, kept=pins)
        elif (not inverted and function(master) == "AND2" and spec[0] == "OA21" and not spec[3]):
            # ((A1 | A2) & B) & C in one cell.
            term = spec[1]
            found = self.new_cell("OA211x2" + VT_SUFFIX.search(master).group(0),
                                  {"A1": term["A1"], "A2": term["A2"], "B": term["B"],
                                   "C": next(iter(pins.values()))}, value, output=output)
        elif (not inverted and function(master) == "OA21" and pin == "B" and spec[0] == "OA21"
              and not spec[3]):
            # (A1 | A2) & ((B1 | B2) & C) in one cell.
            term = spec[1]
            found = self.new_cell("OA221x2" + VT_SUFFIX.search(master).group(0),
                                  {"A1": pins["A1"], "A2": pins["A2"], "B1": term["A1"],
                                   "B2": term["A2"], "C": term["B"]}, value, output=output)
        else:
            if word not in self.copy_terms:
                self.copy_terms[word] = self.make_term(spec)
            term = self.copy_terms[word]
            complement = COMPLEMENT_CELLS.get(function(master))
            if not inverted:
                found = self.new_cell(master, dict(pins, **{pin: term}), value, output=output)
            elif complement is None:
                found = self.new_cell(SPLIT_CELLS["INV"], {"A": self.copied_mask(word, False)},
                                      self.full & ~value)
            else:
                found = self.new_cell(complement + VT_SUFFIX.search(master).group(0),
                                      dict(pins, **{pin: term}), self.full & ~value)
        self.sources[key] = found
        return found

    # TARGET VALUES
    def leaf(self, cell, pin):
        value = self.layout.patterns.leaf((register_key(cell), pin))
        if cell in self.control:
            return self.full if value >> self.opening & 1 else 0
        if cell in self.data:
            mask = self.split[word_of(cell)][0]
            return value | (self.full & ~mask) if pin == "QN" else value & mask
        return value

    def target_value(self, net):
        if net in self.target:
            return self.target[net]
        layout = self.layout
        driver = layout.driver.get(net)
        if driver is None or net.startswith("'"):
            value = layout.value(net)
        elif is_anchor(layout.cells[driver[0]][0]):
            value = self.leaf(*driver)
        else:
            master, pins = layout.cells[driver[0]]
            inputs = {pin: self.target_value(wire) for pin, wire in pins.items()
                      if pin not in OUTPUT_PINS}
            value = layout.patterns.evaluate(master, driver[1], inputs)
        self.target[net] = value
        return value

    def value(self, net):
        return self.actual.get(net, self.layout.value(net))

    # NET KINDS
    def kind(self, net):
        items = self.support(net)
        data = any(item in self.data for item in items)
        control = any(item in self.control for item in items)
        if data:
            return "masked" if control else "raw"
        return "control" if control else "other"

    def words(self, net):
        return sorted({word_of(item) for item in self.support(net) if item in self.data})

    # SOURCES
    def new_cell(self, master, inputs, value, output="Y"):
        # The partitions bar fractional-drive cells, which a copy of a base gate can bring: the
        # copy takes the smallest whole drive of its kind.
        if FRACTIONAL.search(master):
            for size in ("x1", "x2"):
                whole = FRACTIONAL.sub(size, master)
                if (whole, output) in self.layout.patterns.functions:
                    master = whole
                    break
        source = Source("cell", value, master=master, inputs=inputs, output=output)
        self.cells.append(source)
        return source

    def source(self, name):
        if name in self.sources:
            return self.sources[name]
        full = self.full
        operation = name[0]
        if operation == "word":
            value = self.split[name[1]][0]
        elif operation == "not":
            value = full & ~self.split[name[1]][0]
        elif operation in ("and", "nand"):
            value = self.split[name[1]][0] & self.split[name[2]][0]
        else:
            value = self.split[name[1]][0] | self.split[name[2]][0]
        if operation in ("nand", "nor"):
            value = full & ~value
        if value in self.control_nets:
            found = Source("layout", value, net=self.control_nets[value])
        elif operation in ("word", "not") and name[1] in self.copies:
            found = self.copied_mask(name[1], operation == "not")
        elif operation == "word" and name[1] in self.fast:
            terms, new_term, base = self.fast[name[1]]
            pins = dict(zip(("A1", "A2", "A3"), terms + [new_term]))
            pins["B"] = base
            found = self.new_cell(SPLIT_CELLS["AO21" if len(terms) == 1 else "AO31"], pins, value)
        elif operation == "not" and name[1] in self.fast and len(self.fast[name[1]][0]) == 1:
            terms, new_term, base = self.fast[name[1]]
            found = self.new_cell(SPLIT_CELLS["AOI21"], {"A1": terms[0], "A2": new_term, "B": base},
                                  value)
        elif operation == "not" and name[1] in self.fast:
            found = self.new_cell(SPLIT_CELLS["INV"], {"A": self.source(("word", name[1]))}, value)
        elif operation in ("and", "nand", "or", "nor") and all(word in self.fast or word in self.copies
                                                              for word in name[1:]):
            sense = "word" if operation in ("and", "or") else "not"
            kind = "AND" if operation in ("and", "nor") else "OR"
            found = self.new_cell(SPLIT_CELLS[kind], {"A": self.source((sense, name[1])),
                                                      "B": self.source((sense, name[2]))}, value)
        elif value in self.new_nets:
            found = Source("new", value, net=self.new_nets[value])
        elif operation == "word":
            found = self.new_cell(SPLIT_CELLS["INV"], {"A": self.source(("not", name[1]))}, value)
        elif operation == "not":
            found = self.new_cell(SPLIT_CELLS["INV"], {"A": self.source(("word", name[1]))}, value)
        elif operation in ("and", "nor"):
            sense = "word" if operation == "and" else "not"
            found = self.new_cell(SPLIT_CELLS["AND"], {"A": self.source((sense, name[1])),
                                                       "B": self.source((sense, name[2]))}, value)
        else:
            sense = "word" if operation == "or" else "not"
            found = self.new_cell(SPLIT_CELLS["OR"], {"A": self.source((sense, name[1])),
                                                      "B": self.source((sense, name[2]))}, value)
        self.sources[name] = found
        return found

    def gated_source(self, net, build):
        # A source of the net's target value for a raw operand net: a gate of the layout that
        # already carries it, or a new gate on the bit, or a copy of the net's driver on gated
        # inputs. With build False it only counts the cells it would add.
        target = self.target_value(net)
        if target in self.gated:
            return self.gated[target], 0
        layout = self.layout
        items = self.support(net)
        evaluate = layout.patterns.evaluate
        actual = self.value(net)
        if len(items) == 1:
            word = word_of(next(iter(items)))
            for operation, sense in (("AND", "word"), ("OR", "not")):
                mask = self.source((sense, word)) if build else None
                mask_value = self.split[word][0] if sense == "word" else self.full & ~self.split[word][0]
                value = actual & mask_value if operation == "AND" else actual | mask_value
                if value == target:
                    if not build:
                        return None, 1
                    found = self.new_cell(SPLIT_CELLS[operation],
                                          {"A": Source("layout", actual, net=net), "B": mask}, target)
                    self.gated[target] = found
                    return found, 1
            return None, None
        driver = layout.driver.get(net)
        if driver is None or is_anchor(layout.cells[driver[0]][0]) or layout.is_buffer(driver[0]):
            return None, None
        master, pins = layout.cells[driver[0]]
        inputs = {}
        values = {}
        cost = 1
        for pin, wire in layout.logic_inputs(driver[0]).items():
            if self.kind(wire) == "raw":
                found, added = self.gated_source(wire, build)
                if added is None:
                    return None, None
                cost += added
                inputs[pin] = found
                values[pin] = self.target_value(wire)
            else:
                inputs[pin] = Source("layout", self.value(wire), net=wire)
                values[pin] = self.value(wire)
        if evaluate(master, driver[1], values) != target:
            return None, None
        if not build:
            return None, cost
        found = self.new_cell(master, inputs, target, output=driver[1])
        self.gated[target] = found
        return found, cost

    # RECTIFICATION
    def solve(self, cell, values, outputs, mask_pins, names):
        # The first choice of new masks for the gate's mask inputs that gives every output its
        # target value, fewest pins first.
        evaluate = self.layout.patterns.evaluate
        master = self.layout.cells[cell][0]

        def fits(trial):
            return all(evaluate(master, pin, trial) == self.target_value(net) for pin, net in outputs)

        if fits(values):
            return {}
        options = [(name, self.source_value(name)) for name in names]
        for count in range(1, len(mask_pins) + 1):
            for chosen in itertools.combinations(mask_pins, count):
                for picks in itertools.product(options, repeat=count):
                    trial = dict(values)
                    trial.update({pin: value for pin, (_, value) in zip(chosen, picks)})
                    if fits(trial):
                        return {pin: name for pin, (name, _) in zip(chosen, picks)}
        return None

    def source_value(self, name):
        full = self.full
        operation = name[0]
        if operation in ("word", "not"):
            value = self.split[name[1]][0]
        elif operation in ("and", "nand"):
            value = self.split[name[1]][0] & self.split[name[2]][0]
        else:
            value = self.split[name[1]][0] | self.split[name[2]][0]
        return full & ~value if operation in ("not", "nand", "nor") else value

    def rectify(self, region):
        layout = self.layout
        order = []
        seen = set()

        def visit(cell):
            stack = [(cell, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                for wire in layout.logic_inputs(current).values():
                    driver = layout.driver.get(wire)
                    if driver and driver[0] in region and driver[0] not in seen:
                        stack.append((driver[0], False))

        for cell in sorted(region):
            visit(cell)
        gates = [cell for cell in order if not is_anchor(layout.cells[cell][0])
                 and any(self.kind(net) == "masked" for _, net in output_pins(layout, cell))]
        # Gates on raw bits and masks alone go first, so that their outputs serve as the gated
        # bits of the gates behind them.
        first = [cell for cell in gates
                 if all(self.kind(net) != "masked" for net in layout.logic_inputs(cell).values())]
        rest = [cell for cell in gates if cell not in set(first)]
        self.unsolved = []
        for cell in first + rest:
            self.fix(cell, index=cell in first)

    def check_loops(self):
        # A rewired pin may not read a net of the layout that its own cell drives, through any
        # path of the layout.
        layout = self.layout
        cones = {}

        def layout_nets(source, found):
            if source.kind == "layout":
                found.add(source.net)
            for feed in source.inputs.values():
                layout_nets(feed, found)
            return found

        for (cell, pin), source in self.rewires.items():
            for net in layout_nets(source, set()):
                if net not in cones:
                    cones[net] = layout.cone([net])
                if cell in cones[net]:
                    raise ChainError(f"the split would close a loop through {cell} {pin}")

    # BUFFER TREES
    # A mask net of the base reaches its gates through a tree of buffers and inverters. Where a
    # whole branch of it needs the same new mask, the branch's first buffer is moved instead of
    # its gates, which keeps the new masks' loads few and the base's buffers in use. The choice
    # per branch takes the fewest moved pins.
    def regroup(self):
        layout = self.layout
        names = {}
        for name, source in self.sources.items():
            names[id(source)] = name
        wanted = {}
        for place, source in self.rewires.items():
            if id(source) in names:
                wanted[place] = names[id(source)]
        if not wanted:
            return

        def inverts(cell):
            return function(layout.cells[cell][0]) == "INV"

        def passes(cell):
            return layout.is_buffer(cell) or inverts(cell)

        def root(net):
            while net in layout.driver and passes(layout.driver[net][0]):
                net = layout.cells[layout.driver[net][0]][1]["A"]
            return net

        trees = collections.defaultdict(set)
        for cell, pin in wanted:
            trees[root(layout.cells[cell][1][pin])].add((cell, pin))
        ports = set(layout.outputs.values())
        moves = {}
        tops = {}

        def complement(name):
            if name == "base":
                return "base"
            flipped = {"word": "not", "not": "word", "and": "nand", "nand": "and",
                       "or": "nor", "nor": "or"}[name[0]]
            return (flipped,) + name[1:]

        for top in trees:
            values = sorted({name for name in wanted.values()}, key=repr)
            memo = {}

            def cost(net, value, inverted):
                # Moved pins under the net when it carries the value ("base" is the net's own).
                key = (net, value, inverted)
                if key in memo:
                    return memo[key]
                total = 0 if net not in ports or value == "base" else len(layout.loads) + 1
                for cell, pin in layout.loads.get(net, []):
                    if passes(cell) and (cell, pin) not in self.rewires:
                        output = layout.cells[cell][1]["Y"]
                        flip = inverts(cell)
                        below = complement(value) if flip else value
                        keep = cost(output, below, inverted ^ flip)
                        move = 1 + min(cost(output, other, inverted ^ flip) for other in values)
                        total += min(keep, move)
                    else:
                        need = wanted.get((cell, pin))
                        if need is None and (cell, pin) in self.rewires:
                            total += 0
                        elif need is None:
                            total += 0 if value == "base" else len(layout.loads) + 1
                        else:
                            total += 0 if value == need else 1
                memo[key] = total
                return total

            def assign(net, value, inverted):
                for cell, pin in layout.loads.get(net, []):
                    if passes(cell) and (cell, pin) not in self.rewires:
                        output = layout.cells[cell][1]["Y"]
                        flip = inverts(cell)
                        below = complement(value) if flip else value
                        keep = cost(output, below, inverted ^ flip)
                        best = min(values, key=lambda other: (cost(output, other, inverted ^ flip),
                                                              repr(other)))
                        if 1 + cost(output, best, inverted ^ flip) < keep:
                            moves[(cell, pin)] = complement(best) if flip else best
                            assign(output, best, inverted ^ flip)
                        else:
                            assign(output, below, inverted ^ flip)
                    elif (cell, pin) in wanted and wanted[(cell, pin)] != value:
                        moves[(cell, pin)] = wanted[(cell, pin)]

            assign(top, "base", False)
            tops.update({place: top for place in moves if place not in tops})
        for place in wanted:
            del self.rewires[place]

        # A moved pin below the first level takes a copy of the base's branch above it, buffer
        # for buffer, fed by the new mask. The copy has the base branch's drive and depth, where
        # buffers that the repair grew from nothing came out some 200 ps slower on the operand
        # paths.
        shadows = {}

        def shadow(net, top, value):
            if net == top:
                return self.source(value)
            key = (net, value)
            if key not in shadows:
                cell = layout.driver[net][0]
                parent = shadow(layout.cells[cell][1]["A"], top, value)
                master = layout.cells[cell][0]
                output = layout.patterns.evaluate(master, "Y", {"A": parent.value})
                shadows[key] = self.new_cell(master, {"A": parent}, output)
            return shadows[key]

        def parity(net, top):
            flips = False
            while net != top:
                cell = layout.driver[net][0]
                flips ^= inverts(cell)
                net = layout.cells[cell][1]["A"]
            return flips

        # With short_shadows a copy leaves out the links of the branch that feed one load
        # alone: a buffer, or an inverter behind an inverter, whose load then reads the net
        # before the pair. Where the repair has grown long
        # chains on a tree whose loads need two or three new masks, the copies of those chains
        # cost more cells than the patch has room for; the stage's sizing drives the shorter
        # copies instead.
        if self.short_shadows:
            users = collections.Counter()
            listed = set()
            for place, name in moves.items():
                net = layout.cells[place[0]][1][place[1]]
                top = tops[place]
                value = complement(name) if parity(net, top) else name
                users[(net, value)] += 1
                while net != top and (net, value) not in listed:
                    listed.add((net, value))
                    above = layout.cells[layout.driver[net][0]][1]["A"]
                    users[(above, value)] += 1
                    net = above

            def single(net, top, value):
                return net != top and users[(net, value)] == 1

            def short(net, top, value):
                if net == top:
                    return self.source(value)
                key = (net, value)
                if key in shadows:
                    return shadows[key]
                cell = layout.driver[net][0]
                above = layout.cells[cell][1]["A"]
                if single(net, top, value) and layout.is_buffer(cell):
                    found = short(above, top, value)
                elif (single(net, top, value) and inverts(cell) and above != top
                      and inverts(layout.driver[above][0])):
                    found = short(layout.cells[layout.driver[above][0]][1]["A"], top, value)
                else:
                    parent = short(above, top, value)
                    master = layout.cells[cell][0]
                    output = layout.patterns.evaluate(master, "Y", {"A": parent.value})
                    found = self.new_cell(master, {"A": parent}, output)
                shadows[key] = found
                return found

            shadow = short  # noqa: F811

        for place, name in sorted(moves.items(), key=repr):
            net = layout.cells[place[0]][1][place[1]]
            top = tops[place]
            value = complement(name) if parity(net, top) else name
            self.rewires[place] = shadow(net, top, value)

    def fix(self, cell, index):
        layout = self.layout
        evaluate = layout.patterns.evaluate
        master = layout.cells[cell][0]
        inputs = layout.logic_inputs(cell)
        outputs = output_pins(layout, cell)
        values = {pin: self.value(net) for pin, net in inputs.items()}
        mask_pins = [pin for pin, net in inputs.items() if self.kind(net) == "control"]
        words = sorted({word for _, net in outputs for word in self.words(net)})
        names = []
        for word in words:
            names += [name for name, _ in self.candidates[word] if name not in names]
        choice = self.solve(cell, values, outputs, mask_pins, names)
        gated = {}
        if choice is None:
            raw = [pin for pin, net in inputs.items()
                   if self.kind(net) == "raw" and values[pin] != self.target_value(net)]
            best = None
            for count in range(1, len(raw) + 1):
                for chosen in itertools.combinations(raw, count):
                    costs = [self.gated_source(inputs[pin], build=False)[1] for pin in chosen]
                    if None in costs or best is not None and sum(costs) >= best[0]:
                        continue
                    trial = dict(values)
                    trial.update({pin: self.target_value(inputs[pin]) for pin in chosen})
                    found = self.solve(cell, trial, outputs, mask_pins, names)
                    if found is not None:
                        best = (sum(costs), chosen, found)
            if best is None:
                self.unsolved.append(cell)
                for pin, net in outputs:
                    self.actual[net] = evaluate(master, pin, values)
                return
            _, chosen, choice = best
            for pin in chosen:
                gated[pin], _ = self.gated_source(inputs[pin], build=True)
        for pin, name in choice.items():
            self.rewires[(cell, pin)] = self.source(name)
            values[pin] = self.sources[name].value
        for pin, source in gated.items():
            self.rewires[(cell, pin)] = source
            values[pin] = source.value
        for pin, net in outputs:
            self.actual[net] = evaluate(master, pin, values)
            if index and len(self.words(net)) == 1 and self.actual[net] == self.target_value(net):
                self.gated.setdefault(self.actual[net], Source("layout", self.actual[net], net=net))


# SPLICED ENDPOINTS
# Where a changed endpoint's new value is its layout value with one product term added
# (new = old | term), the endpoint keeps its layout logic behind one OR2, and the term is an AND
# of register outputs and ports: those that are 1 wherever the term must be, less every one
# that the term can do without. A read multiplexer that gains one source keeps its other inputs
# this way, with the address decode of that source rebuilt from the address register.
def splice(patch, new, layout, layout_net, old_value, new_value):
    full = new.patterns.mask
    need = new_value & ~old_value
    if not need or old_value & ~new_value:
        return None
    literals = []
    for net, (cell, pin) in sorted(layout.driver.items()):
        if is_anchor(layout.cells[cell][0]):
            value = layout.value(net)
            literals.append((value, ["pin", layout.odb_names[cell], pin]))
            other = patch.index.get((full & ~value, layout.support(net)))
            if other is not None:
                literals.append((full & ~value, other))
    for port in sorted(layout.inputs):
        literals.append((layout.value(port), ["port", port]))
    registers = layout.anchors()
    for cell, (master, pins) in sorted(new.cells.items()):
        if is_anchor(master) and register_key(cell) not in registers:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    literals.append((new.value(net), net))
                    for load, _ in new.loads.get(net, []):
                        if function(new.cells[load][0]) == "INV":
                            literals.append((full & ~new.value(net), new.cells[load][1]["Y"]))
    chosen = [literal for literal in literals if not need & ~literal[0]]
    cube = full
    for value, _ in chosen:
        cube &= value
    if cube & ~new_value:
        return None
    for index in reversed(range(len(chosen))):
        trial = full
        for other, (value, _) in enumerate(chosen):
            if other != index:
                trial &= value
        if not trial & ~new_value:
            del chosen[index]
    if len(chosen) > 12:
        return None

    def reference(source):
        return source if isinstance(source, list) else patch.reference(source)

    inputs = [reference(source) for _, source in chosen]
    while len(inputs) > 1:
        group, inputs = inputs[:4], inputs[4:]
        name = f"splice_{len(patch.cells)}"
        output = patch.name(name + "_y")
        patch.cells[name] = (f"AND{len(group)}x1_ASAP7_75t_L" if len(group) > 2 else "AND2x2_ASAP7_75t_L",
                             [("Y", ["new", output])] + list(zip("ABCD", group)))
        inputs.append(["new", output])
    if layout_net in layout.inputs:
        kept = ["port", layout_net]
    else:
        driver, pin = layout.driver[layout_net]
        kept = ["pin", layout.odb_names[driver], pin]
    name = f"splice_{len(patch.cells)}"
    output = patch.name(name + "_y")
    patch.cells[name] = ("OR2x2_ASAP7_75t_L", [("Y", ["new", output]), ("A", kept), ("B", inputs[0])])
    return ["new", output]


def split_reference(patch, source, scope):
    layout = patch.layout
    if source.kind == "layout":
        if source.net in layout.inputs:
            return ["port", source.net]
        cell, pin = layout.driver[source.net]
        return ["pin", layout.odb_names[cell], pin]
    if source.kind == "new":
        return patch.reference(source.net)
    if source.name is None:
        source.name = f"{scope}.split_{len(patch.cells)}" if scope else f"split_{len(patch.cells)}"
        patch.cells[source.name] = None
        listed = [(source.output, ["new", patch.name(source.name + "_y")])]
        for pin, feed in sorted(source.inputs.items()):
            listed.append((pin, split_reference(patch, feed, scope)))
        patch.cells[source.name] = (source.master, listed)
        # Cones copied later, such as the taps count, take these masks too.
        support = 0
        for feed in source.inputs.values():
            if feed.kind == "cell":
                support |= feed.support
            elif feed.kind == "layout":
                support |= layout.support(feed.net)
            else:
                support |= patch.new.support(feed.net)
        source.support = support
        patch.copies.setdefault((source.value, support), ["new", patch.name(source.name + "_y")])
    return ["new", patch.name(source.name + "_y")]


def clock_peers(new, layout, flop):
    # Registers of the layout that share the new flop's clock in the new netlist.
    clock = new.cells[flop][1]["CLK"]
    registers = layout.anchors()
    peers = [layout.odb_names[registers[register_key(name)]]
             for name, (master, pins) in new.cells.items()
             if pins.get("CLK") == clock and name != flop and register_key(name) in registers
             and function(master).startswith("DFF")]
    return sorted(peers)


def main():
    parser = argparse.ArgumentParser(
        description="Write the layout patch that turns a routed layout of one netlist into another.")
    parser.add_argument("old", help="the synthesized netlist that the layout was built from")
    parser.add_argument("new", help="the synthesized netlist of the changed RTL")
    parser.add_argument("layout", help="the routed layout's netlist")
    parser.add_argument("-o", "--output", required=True, help="the patch file")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns a net")
    parser.add_argument("--limit", type=int, help="most cells that the patch may add")
    parser.add_argument("--limit-warns", action="store_true",
                        help="write a patch over the limit all the same, with a warning")
    parser.add_argument("--no-split", action="store_true",
                        help="take changed mask words as plain cones, without the mask split")
    parser.add_argument("--short-shadows", action="store_true",
                        help="leave out the single-load buffers and inverter pairs of copied mask branches")
    parser.add_argument("--splice", action="store_true",
                        help="keep a changed endpoint's layout logic behind an OR2 with a product term of register outputs")
    parser.add_argument("--sparse", action="store_true",
                        help="give the upper half of the patterns sparse register outputs, as with --control")
    parser.add_argument("--earliest", action="store_true",
                        help="read each value from the net with the fewest gates before it")
    parser.add_argument("--prove", action="store_true",
                        help="prove every reused value and every unchanged endpoint with Z3 (needs --no-split)")
    parser.add_argument("--prove-units", nargs="+", default=[],
                        help="the instances whose RTL changed; with --prove, only endpoints whose logic runs through their gates are proved")
    parser.add_argument("--prove-timeout", type=int, default=20000,
                        help="milliseconds that Z3 may take for one proof")
    parser.add_argument("--control", nargs="+", default=[],
                        help="registers whose combinations all patterns cover, found by a first pass")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    if args.prove and (args.splice or not args.no_split):
        print("eco_patch: --prove takes --no-split and no --splice", file=sys.stderr)
        return 1
    try:
        count = args.patterns
        if args.control:
            count = max(count, 64 << len(args.control))
        patterns = Patterns(count, args.liberty, args.control, True if args.sparse else None)
        old = Design(args.old, patterns)
        new = Design(args.new, patterns)
        layout = Design(args.layout, patterns)
    except (ChainError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    # CHANGED ENDPOINTS
    old_ends = values(old)
    new_ends = values(new)
    changed = sorted(end for end, value in new_ends.items() if old_ends.get(end) != value)
    prover = None
    if args.prove:
        # An endpoint is kept only if its function is proved unchanged in every state.
        try:
            prover = Prover(patterns, args.prove_timeout)
            old_nets = old.endpoints()
            old_touch = Touches(old, args.prove_units)
            new_touch = Touches(new, args.prove_units)
            changed = sorted(end for end, net in new.endpoints().items()
                             if end in changed or end not in old_nets
                             or ((not args.prove_units or new_touch.endpoint(end, net)
                                  or old_touch.endpoint(end, old_nets[end]))
                                 and not prover.equal(old, old_nets[end], new, net)))
        except ChainError as error:
            print(f"eco_patch: {error}", file=sys.stderr)
            return 1
        print(f"eco_patch: {len(changed)} endpoints changed after the proofs ({prover.summary()})")
    old_registers = old.anchors()
    new_registers = new.anchors()
    registers = layout.anchors()
    removed = sorted(set(old_registers) - set(new_registers))
    for key in sorted(set(old_registers) & set(new_registers)):
        old_pins = old.cells[old_registers[key]][1]
        new_pins = new.cells[new_registers[key]][1]
        for pin in CLOCK_PINS & set(new_pins):
            old_clock = old.driver.get(old_pins[pin], ("port",))[0]
            new_clock = new.driver.get(new_pins[pin], ("port",))[0]
            if register_key(old_clock) != register_key(new_clock):
                print(f"eco_patch: the clock of {key} changed, and the tree is frozen", file=sys.stderr)
                return 1
    missing = [key for key in removed if key not in registers]
    if missing:
        print(f"eco_patch: {missing[0]} is not in the layout", file=sys.stderr)
        return 1

    # NEW SOURCES
    # The layout is simulated again with the new sources in place. A changed pin that then reads
    # the new value needs nothing more, and one that does not takes a copy of its new cone. No
    # other pin may change its value.
    new_nets = new.endpoints()
    ends = []
    for key, pin in changed:
        if key == "port":
            print(f"eco_patch: output {pin} changed, which the patch does not cover", file=sys.stderr)
            return 1
        if key in registers:
            ends.append((registers[key], pin))
    # Each round looks behind the gates that the sources before it have corrected.
    layout_ends = values(layout)
    layout_nets = layout.endpoints()
    sources = {}
    split = MaskSplit(new, layout, ends, [new_nets[end] for end in changed], args.short_shadows)
    # The split serves B0's mask words. A change of other registers can look like one to it, and
    # its every-combination patterns then outgrow memory (34 control registers in A1's segment).
    if args.no_split:
        split.split = {}
        split.rewires = {}
    # A split is worked out again on patterns that cover every combination of its control
    # registers and the new ones. On random patterns alone it gave a pre-adder carry of the
    # segment the right side's mask where it was wrong for a right tap with its low 13 bits
    # clear, which sign-off's equivalence check found.
    if split.split and not args.control:
        keys = sorted({register_key(cell) for cell in split.new_control})
        print(f"eco_patch: again with every combination of {len(keys)} control registers")
        sys.stdout.flush()
        os.execv(sys.executable, [sys.executable] + sys.argv + ["--control"] + keys)
    for _ in range(0 if split.split else 8):
        found = {place: net for place, net in new_sources(new, layout, ends).items()
                 if place not in sources}
        if not found:
            break
        sources.update(found)
        for _ in range(10):
            layout.overrides = {place: new.value(net) for place, net in sources.items()}
            layout.memo = {}
            patched_ends = values(layout)
            broken = [end for end, value in patched_ends.items()
                      if end not in changed and value != layout_ends[end]]
            if not broken:
                break
            # Sources in the cone of a pin that must keep its value are dropped.
            cone = layout.cone([layout_nets[end] for end in broken])
            sources = {place: net for place, net in sources.items() if place[0] not in cone}
        else:
            sources = {}
    proven = set()
    if prover is not None:
        try:
            sources, proven = prove_sources(prover, layout, new, sources, changed)
        except ChainError as error:
            print(f"eco_patch: {error}", file=sys.stderr)
            return 1
        print(f"eco_patch: {len(sources)} new sources proved, which give {len(proven)} changed endpoints their new logic")
    layout.overrides = {place: new.value(net) for place, net in sources.items()}
    layout.overrides.update({place: source.value for place, source in split.rewires.items()})
    layout.memo = {}
    patched_ends = values(layout)
    broken = [end for end, value in patched_ends.items()
              if end not in changed and value != layout_ends[end]]
    if broken:
        print(f"eco_patch: the new sources change {broken[0][0]} {broken[0][1]}", file=sys.stderr)
        return 1

    # CONES
    index_nets = {}
    patch = Patch(new, layout, layout_index(layout, args.earliest, index_nets), args.prefix, prover, index_nets)
    rewired = []
    for (cell, pin), net in sorted(sources.items()):
        rewired.append((layout.odb_names[cell], pin, patch.reference(net)))
    for (cell, pin), source in sorted(split.rewires.items()):
        rewired.append((layout.odb_names[cell], pin, split_reference(patch, source, unit(cell))))
    split_cells = len(patch.cells)
    copied = 0
    spliced = 0
    for key, pin in changed:
        if key not in registers:
            patch.add_flop(new_registers[key])
        elif ((key, pin) not in proven) if args.prove else patched_ends.get((key, pin)) != new_ends[(key, pin)]:
            cell = registers[key]
            reference = None
            if args.splice:
                reference = splice(patch, new, layout, layout.cells[cell][1][pin],
                                   patched_ends[(key, pin)], new_ends[(key, pin)])
            if reference is None:
                reference = patch.reference(new_nets[(key, pin)])
                copied += 1
            else:
                spliced += 1
            rewired.append((layout.odb_names[cell], pin, reference))

    with open(args.output, "w") as stream:
        stream.write(f"# {os.path.basename(args.old)} to {os.path.basename(args.new)}: "
                     f"{len(changed)} endpoints changed\n")
        for key in removed:
            stream.write(f"remove {layout.odb_names[registers[key]]}\n")
        targets = {cell: patch.name(cell) for cell in patch.cells}
        targets.update({cell: new.odb_names[cell] for cell in patch.flops})
        for kind, cells in (("cell", patch.cells), ("flop", patch.flops)):
            for cell, (master, _) in sorted(cells.items()):
                stream.write(f"{kind} {targets[cell]} {master}\n")
        for cells in (patch.cells, patch.flops):
            for cell, (_, connections) in sorted(cells.items()):
                for pin, reference in connections:
                    stream.write(f"connect {targets[cell]} {pin} {' '.join(reference)}\n")
        for flop in sorted(patch.flops):
            stream.write(f"clock {targets[flop]} {' '.join(clock_peers(new, layout, flop))}\n")
        for cell, pin, reference in rewired:
            stream.write(f"rewire {cell} {pin} {' '.join(reference)}\n")

    # SUMMARY
    units = collections.Counter(unit(cell) or "(top)" for cell in patch.cells)
    print(f"eco_patch: {len(changed)} endpoints changed, {len(removed)} registers removed")
    if split.split:
        print(f"eco_patch: mask split of {len(split.split)} words ({', '.join(sorted(split.split))}): "
              f"{len(split.rewires)} pins rewired, {split_cells} cells, "
              f"{len(split.unsolved)} gates left to the cones")
        for word in sorted(split.split):
            if word in split.copies:
                master, _, _, pin, _ = split.copies[word]
                print(f"  {word}: copy of {master} with {pin} changed")
            elif word in split.fast:
                print(f"  {word}: AO cell behind the base's mask")
            else:
                print(f"  {word}: gates of the new netlist")
    print(f"eco_patch: {len(patch.cells)} cells and {len(patch.flops)} flops to add, "
          f"{len(rewired)} pins to rewire: {len(sources)} new sources, {copied} new cones, "
          f"{spliced} spliced")
    for name, count in sorted(units.items()):
        print(f"  {name}: {count} cells")
    if prover is not None:
        print(f"eco_patch: proofs: {prover.summary()}; {patch.refused} values that the patterns matched were not proved")
    for cell, pin in changed[:40]:
        print(f"  changed: {cell} {pin}")
    added = len(patch.cells) + len(patch.flops)
    if args.limit is not None and added > args.limit:
        print(f"eco_patch: {added} cells to add, over the limit of {args.limit}", file=sys.stderr)
        if not args.limit_warns:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
