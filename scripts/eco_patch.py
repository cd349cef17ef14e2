#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import random
import re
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
    def __init__(self, count, liberty_files):
        self.count = count
        self.mask = (1 << count) - 1
        self.functions = {}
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

    def support_bit(self, key):
        generator = random.Random(repr(("support", key)))
        return (1 << generator.randrange(1024)) | (1 << generator.randrange(1024))

    def leaf(self, key):
        return random.Random(repr(key)).getrandbits(self.count)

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


# LAYOUT INDEX
# For each balanced value, the net of the routed layout that carries it, named by its driver's pin.
def layout_index(layout):
    index = {}
    for net, (cell, pin) in layout.driver.items():
        master = layout.cells[cell][0]
        value = layout.value(net)
        if not layout.patterns.balanced(value):
            continue
        value = (value, layout.support(net))
        buffered = function(master) in BUFFERS
        if value not in index or index[value][0] and not buffered:
            index[value] = (buffered, ["pin", layout.odb_names[cell], pin])
    for port in layout.inputs:
        index.setdefault((layout.value(port), layout.support(port)), (False, ["port", port]))
    return {value: reference for value, (_, reference) in index.items()}


class Patch:
    def __init__(self, new, layout, index, prefix):
        self.new = new
        self.layout = layout
        self.registers = layout.anchors()
        self.index = index
        self.prefix = prefix
        self.cells = {}                  # new cell -> (master, [(pin, reference)])
        self.flops = {}
        self.nets = {}
        self.copies = {}                 # value -> a net that the patch adds

    def name(self, original):
        leaf = original.rsplit(".", 1)[-1].strip("_")
        scope = unit(original)
        name = f"{scope}.{self.prefix}{leaf}" if scope else f"{self.prefix}{leaf}"
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference(self, net):
        value = (self.new.value(net), self.new.support(net))
        if value in self.index:
            return self.index[value]
        if net.startswith("'"):
            return ["tie", net[1]]
        if net in self.new.inputs:
            return ["port", net]
        if value in self.copies and self.new.patterns.balanced(value[0]):
            return self.copies[value]
        cell, pin = self.new.driver[net]
        master, pins = self.new.cells[cell]
        if is_anchor(master):
            if register_key(cell) in self.registers:
                return ["pin", self.layout.odb_names[self.registers[register_key(cell)]], pin]
            self.add_flop(cell)
        else:
            self.add_cell(cell)
        self.copies[value] = ["new", self.nets[net]]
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
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        patterns = Patterns(args.patterns, args.liberty)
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
    for _ in range(8):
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
    layout.overrides = {place: new.value(net) for place, net in sources.items()}
    layout.memo = {}
    patched_ends = values(layout)

    # CONES
    patch = Patch(new, layout, layout_index(layout), args.prefix)
    rewired = []
    for (cell, pin), net in sorted(sources.items()):
        rewired.append((layout.odb_names[cell], pin, patch.reference(net)))
    copied = 0
    for key, pin in changed:
        if key not in registers:
            patch.add_flop(new_registers[key])
        elif patched_ends.get((key, pin)) != new_ends[(key, pin)]:
            cell = registers[key]
            rewired.append((layout.odb_names[cell], pin, patch.reference(new_nets[(key, pin)])))
            copied += 1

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
    print(f"eco_patch: {len(patch.cells)} cells and {len(patch.flops)} flops to add, "
          f"{len(rewired)} pins to rewire: {len(sources)} new sources, {copied} new cones")
    for name, count in sorted(units.items()):
        print(f"  {name}: {count} cells")
    for cell, pin in changed[:40]:
        print(f"  changed: {cell} {pin}")
    added = len(patch.cells) + len(patch.flops)
    if args.limit is not None and added > args.limit:
        print(f"eco_patch: {added} cells to add, over the limit of {args.limit}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
