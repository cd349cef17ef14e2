#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

import count_cells

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
               "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

SEGMENT_SOUTH = [
    "config_valid", "config_write", "config_address", "config_write_data", "config_read_valid",
    "config_read_data", "sequence_valid", "sequence_kind", "sequence_symbol", "rst_n", "scan_en",
    "scan_in", "scan_out",
    "tone_valid", "tone_kind", "tone_first", "tone_rx0_i", "tone_rx0_q", "tone_rx1_i", "tone_rx1_q",
    "clk_bb",
    "matrix_valid", "matrix_stop", "matrix_kind", "matrix_tone", "matrix_row", "matrix_entry0_i",
    "matrix_entry0_q", "matrix_entry1_i", "matrix_entry1_q",
]
SEGMENT_NORTH = [
    "pilot_valid", "pilot_tone", "pilot_correlation_i", "pilot_correlation_q",
    "phasor_valid", "phasor_start_i", "phasor_start_q", "phasor_step_i", "phasor_step_q",
]
TRACKER_SOUTH = [
    "config_valid", "config_write", "config_address", "config_write_data", "config_read_valid",
    "config_read_data", "clk_bb", "sequence_valid", "sequence_kind", "sequence_symbol", "rst_n",
    "scan_en", "scan_in", "scan_out",
]
TRACKER_NORTH = (
    [f"pilot_seg{s}_{f}" for s in range(4) for f in ("valid", "tone", "correlation_i", "correlation_q")]
    + ["phasor_valid"]
    + [f"phasor_seg{s}_{f}" for s in range(4) for f in ("start_i", "start_q")]
    + ["phasor_step_i", "phasor_step_q"]
)
LANE = ["valid", "kind", "first", "rx0_i", "rx0_q", "rx1_i", "rx1_q"]
MATRIX = ["valid", "ready", "kind", "tone", "row", "entry0_i", "entry0_q", "entry1_i", "entry1_q"]
TOP_SOUTH = [name for s in range(4) for name in
             [f"tone_seg{s}_{f}" for f in LANE] + [f"matrix_seg{s}_{f}" for f in MATRIX]]
TOP_WEST = ["clk_bb", "rst_n", "scan_en", "scan_in", "scan_out"]

TARGETS = {
    "ce_segment": {
        "utilization": 46.0, "aspect": (1.8, 2.2), "chains": 2, "banks": 4,
        "pins": {"south": SEGMENT_SOUTH, "north": SEGMENT_NORTH}, "clock_middle": "south",
    },
    "ce_tracker": {
        "utilization": 58.0, "aspect": (5.0, 20.0), "chains": 2, "banks": 0,
        "pins": {"south": TRACKER_SOUTH, "north": TRACKER_NORTH}, "clock_middle": "south",
    },
    "wismar_ce": {
        "utilization": None, "aspect": (0.49, 0.51), "chains": 12, "banks": 0,
        "pins": {"south": TOP_SOUTH, "west": TOP_WEST}, "clock_middle": None,
        "row": ["u_segment0", "u_segment1", "u_tracker", "u_segment2", "u_segment3"],
        "channel_um": 12.0, "south_strip_um": 22.0, "north_strip_um": 12.0,
    },
}
ROW_HEIGHT = 0.27
UTILIZATION_GROWTH = 20.0
FIXED_OUTLINE_TOLERANCE = 0.5
FILL_MASTERS = ("FILLER", "DECAP")
SCAN_ENABLE_FANOUT = 100
REPEATERS = ("BUF", "HB", "INV", "CKINV")
KEEPOUT_FILL = 0.1


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.row_box = None
        self.rows = []
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                self._statement(section, statement)
                statement = []
        if self.die is None:
            raise ValueError(f"{path}: no DIEAREA")

    def _row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / self.units if words[10] == "STEP" else 0.0
        step_y = float(words[12]) / self.units if words[10] == "STEP" else 0.0
        box = [x, y, x + count_x * step_x, y + max(count_y * step_y, ROW_HEIGHT)]
        self.rows.append(box)
        if self.row_box is None:
            self.row_box = box
        else:
            self.row_box = [min(self.row_box[0], box[0]), min(self.row_box[1], box[1]),
                            max(self.row_box[2], box[2]), max(self.row_box[3], box[3])]

    def _statement(self, section, words):
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                status = next(w for w in words if w in ("PLACED", "FIXED", "FIRM"))
                at = words.index(status)
                x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                self.components[name] = (master, x / self.units, y / self.units, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
            self.pins[name] = (layer, place, use)
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            soft = "+ SOFT" in " ".join(words)
            box = [n / self.units for n in numbers[-4:]]
            self.blockages.append((box, soft))
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            position = 2
            while position < len(words):
                if words[position] == "(":
                    connections.append((words[position + 1], words[position + 2]))
                    position += 4
                elif words[position] == "+":
                    break
                else:
                    position += 1
            self.nets[name] = connections
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                    self.special_layers.add(words[position + 1])


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
    return sizes, classes


def make_variables(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def expand(pins, names):
    """Pin names of each port in order, lowest bit first."""
    result = []
    for name in names:
        bits = []
        for pin in pins:
            if pin == name:
                bits.append((-1, pin))
            else:
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
                if match:
                    bits.append((int(match.group(1)), pin))
        result.append((name, [pin for _, pin in sorted(bits)]))
    return result


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def side_of(die, point):
    x0, y0, x1, y1 = die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def check_outline(report, layout, target, variables, sizes, core, netlist):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    low, high = target["aspect"]
    report.check("outline", low <= aspect <= high,
                 f"die {width:.2f} x {height:.2f} um, height/width {aspect:.2f} (target {low} to {high})")

    if target["utilization"] is None:
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if "DIE_AREA" in variables or "CORE_AREA" in variables:
        # A fixed outline: the synthesized netlist's cells and macros must fill the target share
        # of the core, within FIXED_OUTLINE_TOLERANCE points.
        report.check("utilization setting", "CORE_UTILIZATION" not in variables
                     and "DIE_AREA" in variables and "CORE_AREA" in variables,
                     "fixed outline: DIE_AREA and CORE_AREA set, CORE_UTILIZATION not set")
        if netlist is None:
            raise ValueError("a fixed outline needs the synthesized netlist")
        area = 0.0
        for master, _ in count_cells.module_cells(netlist, variables["DESIGN_NAME"])[variables["DESIGN_NAME"]]:
            if master not in sizes:
                raise ValueError(f"no LEF size for {master} of {netlist}")
            area += sizes[master][0] * sizes[master][1]
        share = 100.0 * area / core_area
        report.check("utilization at the floorplan",
                     abs(share - target["utilization"]) <= FIXED_OUTLINE_TOLERANCE,
                     f"synthesized cells and macros {area:.0f} um2, {share:.2f}% of the core"
                     f" ({core_area:.0f} um2; target {target['utilization']} +/- {FIXED_OUTLINE_TOLERANCE})")
    else:
        setting = float(variables.get("CORE_UTILIZATION", "nan"))
        report.check("utilization setting", setting == target["utilization"],
                     f"CORE_UTILIZATION {setting} (target {target['utilization']})")
    # Fill and decap cells of a finished layout take the free sites, so they are not counted.
    used = 0.0
    for master, *_ in layout.components.values():
        if master.startswith(FILL_MASTERS):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    report.check("utilization placed", target["utilization"] - 1 <= utilization
                 <= target["utilization"] + UTILIZATION_GROWTH,
                 f"{utilization:.1f}% of the core ({used:.0f} of {core_area:.0f} um2)")


def cell_area_within(layout, sizes, classes, box):
    """Area of the standard cells other than taps, fill and decap whose centres lie in a box."""
    area = 0.0
    for master, x, y, _, _ in layout.components.values():
        if x is None or classes.get(master) == "BLOCK" or master.startswith(("TAPCELL",) + FILL_MASTERS):
            continue
        width, height = sizes[master]
        if box[0] <= x + width / 2 <= box[2] and box[1] <= y + height / 2 <= box[3]:
            area += width * height
    return area


def check_banks(report, layout, target, sizes, classes, core, variables):
    banks = {name: c for name, c in layout.components.items() if classes.get(c[0]) == "BLOCK"
             and c[0].startswith("fakeram")}
    report.check("bank count", len(banks) == target["banks"], f"{len(banks)} SRAM banks")
    if not banks:
        return
    middle = (core[0] + core[2]) / 2
    keepout = float(variables.get("HOLD_KEEPOUT_WIDTH", "0"))
    halo = float(variables.get("MACRO_ROWS_HALO_X", "0"))
    tops = []
    for name, (master, x, y, orient, status) in sorted(banks.items()):
        width, height = sizes[master]
        west = x + width / 2 < middle
        want = "FN" if west else "N"
        facing = "east" if orient == "FN" else "west"
        report.check(f"bank {name} orientation", orient == want and status in ("FIXED", "FIRM"),
                     f"{ORIENTATION.get(orient, orient)} {status}, pins facing {facing}")
        edge = core[0] if west else core[2] - width
        report.check(f"bank {name} column", abs(x - edge) < 0.5,
                     f"x {x:.3f} um against the core edge at {edge:.3f} um")
        tops.append(y + height)
        pin_edge = x + width + halo if west else x - halo
        strip = [pin_edge, y, pin_edge + keepout, y + height] if west else \
            [pin_edge - keepout, y, pin_edge, y + height]
        covered = any(soft and box[0] <= strip[0] + 0.01 and box[2] >= strip[2] - 0.01
                      and box[1] <= strip[1] + 0.01 and box[3] >= strip[3] - 0.01
                      for box, soft in layout.blockages)
        used = cell_area_within(layout, sizes, classes, strip)
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        free = used <= KEEPOUT_FILL * strip_area
        report.check(f"bank {name} keep-out", keepout >= 2.0 and covered and free,
                     f"{keepout} um soft blockage along the pin edge at x {pin_edge:.2f} um, "
                     f"{100 * used / strip_area:.1f}% of it taken by cells other than taps and fill")
    report.check("bank stack", max(tops) <= core[3] + 0.01 and core[3] - max(tops) < 1.0,
                 f"stack top {max(tops):.2f} um, core top {core[3]:.2f} um")


def check_pins(report, layout, target, top_layer):
    die = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin[2] not in ("POWER", "GROUND")}
    listed = set()
    for side, names in target["pins"].items():
        ordered = []
        for port, bits in expand(signal, names):
            if not bits:
                report.check(f"pins {side} {port}", False, "no such pin in the DEF")
                continue
            ordered.extend(bits)
        listed.update(ordered)
        wrong = [pin for pin in ordered if signal[pin][1] is None or side_of(die, signal[pin][1]) != side]
        report.check(f"pins {side} side", not wrong,
                     f"{len(ordered) - len(wrong)} of {len(ordered)} on the {side} edge"
                     + (f", first stray {wrong[0]}" if wrong else ""))
        axis = 0 if side in ("south", "north") else 1
        positions = [signal[pin][1][axis] for pin in ordered if signal[pin][1] is not None]
        backwards = [ordered[i + 1] for i in range(len(positions) - 1) if positions[i + 1] <= positions[i]]
        report.check(f"pins {side} order", not backwards,
                     f"{'west to east' if axis == 0 else 'south to north'} in the planned order"
                     + (f", first out of order {backwards[0]}" if backwards else ""))
    unlisted = sorted(set(signal) - listed)
    report.check("pins all planned", not unlisted,
                 f"{len(signal)} signal pins" + (f", unplanned {unlisted[:3]}" if unlisted else ""))
    high = [name for name, pin in signal.items()
            if pin[0] not in LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]]
    report.check("pins layers", not high, f"signal pins at or below {top_layer}"
                 + (f", {high[0]} on {signal[high[0]][0]}" if high else ""))
    if target["clock_middle"] and "clk_bb" in signal:
        middle = (die[0] + die[2]) / 2
        x = signal["clk_bb"][1][0]
        report.check("pins clock middle", abs(x - middle) <= 1.0,
                     f"clk_bb at x {x:.2f} um, middle of the south edge at {middle:.2f} um")


def check_layers(report, layout, variables, routing):
    top_layer = routing["top_layer"]
    supply_layer = routing["top_supply_layer"]
    setting = variables.get("MAX_ROUTING_LAYER")
    report.check("routing layer setting", setting == top_layer,
                 f"MAX_ROUTING_LAYER {setting}, the specification's top layer {top_layer}")
    allowed = LAYER_ORDER[:LAYER_ORDER.index(supply_layer) + 1]
    high = sorted(layer for layer in layout.special_layers if layer.startswith("M") and layer not in allowed)
    report.check("supply layers", not high, f"supply wires on {sorted(layout.special_layers)}")
    supply_pins = {pin[0] for pin in layout.pins.values() if pin[2] in ("POWER", "GROUND")}
    report.check("supply pins", supply_pins == {supply_layer} or not supply_pins and
                 variables.get("DESIGN_NAME") == "wismar_ce",
                 f"supply pins on {sorted(layer for layer in supply_pins if layer)}")


def check_chains(report, layout, target, classes, variables):
    # Map every instance pin to its net, and every net to its instance loads.
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    masters = {name: c[0] for name, c in layout.components.items()}
    exclude = variables.get("SCAN_EXCLUDE", "").split()

    def excluded(name):
        return any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name.replace("\\", ""))
                   for pattern in exclude)

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if master.startswith("DFF") and not excluded(name)]
    report.check("scan flops", not plain and scan_flops,
                 f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside SCAN_EXCLUDE"
                 + (f", such as {plain[0]}" if plain else ""))

    fast = sorted(name for name, master in masters.items()
                  if re.match(r"(DFF|SDF|ICG|DHL|DLL).*_SL$", master))
    report.check("sequential cells in LVT", not fast,
                 f"{len(fast)} SLVT flops, latches or clock gates" + (f", such as {fast[0]}" if fast else ""))

    def reach(net):
        """Loads of a net, looking through repair and hold buffers and inverter pairs."""
        loads, frontier, seen = [], [net], {net}
        while frontier:
            for instance, pin in layout.nets.get(frontier.pop(), []):
                if instance != "PIN" and masters.get(instance, "").startswith(REPEATERS) and pin == "A":
                    following = net_of.get((instance, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append(following)
                else:
                    loads.append((instance, pin))
        return loads

    visited = set()
    lengths = []
    for index in range(target["chains"]):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = next((n for n, conns in layout.nets.items() if ("PIN", start) in conns), None)
        length = 0
        reached = False
        for _ in range(len(masters) + 2):
            if net is None:
                break
            loads = reach(net)
            if ("PIN", end) in loads:
                reached = True
                break
            following = None
            for instance, pin in loads:
                master = masters.get(instance, "")
                if master.startswith("SDFH") and pin == "SI" and instance not in visited:
                    visited.add(instance)
                    length += 1
                    following = net_of.get((instance, "QN"))
                elif classes.get(master) == "BLOCK" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    length += 1
                    following = net_of.get((instance, pin.replace("scan_in", "scan_out")))
            net = following
        lengths.append(length)
        report.check(f"chain {index}", reached and length > 0,
                     f"{length} stages from {start}"
                     + (f" to {end}" if reached else f", never reaches {end}"))
    missed = scan_flops - visited
    report.check("chains cover every scan flop", not missed,
                 f"{len(visited)} of {len(scan_flops)} on a chain"
                 + (f", such as {min(missed)}" if missed else ""))
    own = [length for length in lengths if length > 1]
    if own:
        report.check("chain balance", max(own) - min(own) <= max(2, max(own) // 100),
                     f"chain lengths {lengths}")

    # scan_en reaches every SE pin through buffers only, with a bounded fanout on each net.
    tree = {n for n, conns in layout.nets.items() if ("PIN", "scan_en") in conns}
    frontier = list(tree)
    widest = 0
    reached_se = set()
    while frontier:
        net = frontier.pop()
        loads = [(i, p) for i, p in layout.nets[net] if i != "PIN"]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if pin == "SE":
                reached_se.add(instance)
            elif masters.get(instance, "").startswith(REPEATERS) and pin == "A":
                following = net_of.get((instance, "Y"))
                if following and following not in tree:
                    tree.add(following)
                    frontier.append(following)
    report.check("scan enable tree", scan_flops <= reached_se and widest <= SCAN_ENABLE_FANOUT,
                 f"{len(reached_se & scan_flops)} of {len(scan_flops)} scan flops on scan_en, "
                 f"{len(tree)} nets, largest fanout {widest}")


def check_partitions(report, layout, target, sizes):
    row = []
    for name in target["row"]:
        component = layout.components.get(name)
        if component is None:
            report.check(f"partition {name}", False, "not in the DEF")
            return
        master, x, y, orient, _ = component
        width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        row.append((name, x, y, x + width, y + height))
    die = layout.die
    gaps = [(row[i][0], row[i + 1][0], row[i + 1][1] - row[i][3]) for i in range(len(row) - 1)]
    for west, east, gap in gaps:
        report.check(f"channel {west}-{east}", 0 < gap <= target["channel_um"],
                     f"{gap:.2f} um (at most {target['channel_um']})")
    for index in range(len(row) - 1):
        channel = [row[index][3], row[index][2], row[index + 1][1], row[index][4]]
        crossing = [box for box in layout.rows if box[0] < channel[2] and box[2] > channel[0]
                    and box[1] < channel[3] and box[3] > channel[1]]
        report.check(f"channel {row[index][0]}-{row[index + 1][0]} rows", not crossing,
                     f"{len(crossing)} rows in the channel, where they would get no taps")
    bottoms = {round(r[2], 2) for r in row}
    tops = {round(r[4], 2) for r in row}
    report.check("partition row", len(bottoms) == 1 and len(tops) == 1,
                 f"bottoms {sorted(bottoms)} um, tops {sorted(tops)} um")
    south = min(bottoms) - die[1]
    north = die[3] - max(tops)
    report.check("south strip", abs(south - target["south_strip_um"]) <= 3.0,
                 f"{south:.2f} um (about {target['south_strip_um']})")
    report.check("north strip", abs(north - target["north_strip_um"]) <= 3.0,
                 f"{north:.2f} um (about {target['north_strip_um']})")

    # Each lane's bus pins stand under their own segment.
    for segment in range(4):
        name = f"u_segment{segment}"
        box = next(r for r in row if r[0] == name)
        lane = [pin for pin, value in layout.pins.items()
                if re.match(fr"(tone|matrix)_seg{segment}_", pin) and value[1] is not None]
        xs = [layout.pins[pin][1][0] for pin in lane]
        margin = target["channel_um"] / 2
        inside = xs and box[1] - margin <= min(xs) and max(xs) <= box[3] + margin
        report.check(f"lane {segment} under {name}", bool(inside),
                     f"{len(lane)} pins from x {min(xs):.1f} to {max(xs):.1f} um, segment from "
                     f"{box[1]:.1f} to {box[3]:.1f} um" if xs else "no pins")


def partition_lef(root, name):
    return os.path.join(root, "build", "pnr", name, "results", "asap7", name, "base", f"{name}.lef")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", nargs="?", help="default build/pnr/LEVEL/placed.def")
    parser.add_argument("--config", help="the level's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--limits", help="the level's limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[],
                        help="block abstracts (default for the top: the partitions' placed abstracts)")
    parser.add_argument("--netlist", help="the synthesized netlist, read where the outline is fixed"
                        " (default build/synth/LEVEL/synth.v)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.def_file is None:
        args.def_file = os.path.join(root, "build", "pnr", args.level, "placed.def")
    if args.netlist is None:
        args.netlist = os.path.join(root, "build", "synth", args.level, "synth.v")
    if args.level == "wismar_ce" and not args.lef:
        args.lef = [partition_lef(root, name) for name in ("ce_segment", "ce_tracker")]
    config = args.config or os.path.join(root, "flow", args.level, "config.mk")
    limits = args.limits or os.path.join(root, "signoff", f"{args.level}.limits.toml")
    lefs = [os.path.join(args.platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")] + args.lef
    for path in [args.def_file, config, limits] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")

    target = TARGETS[args.level]
    variables = make_variables(config)
    with open(limits, "rb") as stream:
        routing = tomllib.load(stream)["routing"]
    sizes, classes = lef_sizes(lefs)
    layout = Def(args.def_file)
    if layout.row_box is None:
        raise ValueError(f"{args.def_file}: no ROW, so no core")
    core = layout.row_box
    unplaced = [name for name, c in layout.components.items() if c[4] == "UNPLACED"]

    report = Report()
    report.check("placed", not unplaced and layout.components,
                 f"{len(layout.components)} components, {len(unplaced)} unplaced")
    check_outline(report, layout, target, variables, sizes, core, args.netlist)
    if target["banks"] or args.level == "ce_tracker":
        check_banks(report, layout, target, sizes, classes, core, variables)
    if "row" in target:
        check_partitions(report, layout, target, sizes)
    check_pins(report, layout, target, routing["top_layer"])
    check_layers(report, layout, variables, routing)
    check_chains(report, layout, target, classes, variables)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, StopIteration, count_cells.NetlistError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)
