#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

TOP = "wismar_ce"
NETS = ("VDD", "VSS")
TOP_STRAP_LAYER = "M7"
PARTITION_PIN_LAYER = {"ce_segment": "M6", "ce_tracker": "M5"}
PARTITION_STRAP_LAYER = {"ce_segment": "M7", "ce_tracker": "M6"}

# The chip's M8 straps run east-west at this pitch for each net, VDD and VSS alternating. The
# integration notes give no offset, so VDD starts half a pitch above the south edge and each
# VSS strap lies half a pitch above a VDD strap.
CHIP_PITCH_UM = 50.0
CHIP_OFFSET_PITCHES = {"VDD": 0.5, "VSS": 1.0}

POINTS_PER_LINE = 4


class LayoutError(Exception):
    pass


def points_of(words):
    """(x, y) of each bracketed point, with '*' repeating the one before."""
    points, last = [], (None, None)
    position = 0
    while position < len(words):
        if words[position] != "(":
            position += 1
            continue
        end = words.index(")", position)
        values = words[position + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        last = (x, y)
        position = end + 1
    return points


class TopLayout:
    def __init__(self, path, masters):
        self.path = path
        self.units = None
        self.die = None
        self.via_layers = {}
        self.instances = []  # (name, master, x, y, orientation) in DEF units
        self.wires = {net: [] for net in NETS}  # (layer, box)
        self.vias = {net: [] for net in NETS}  # (lower layer, upper layer, x, y)
        section, statement = None, []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = points_of(words)
                        self.die = (*points[0], *points[1])
                    elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "VIAS":
                    self._via(statement)
                elif section == "COMPONENTS" and statement[2] in masters:
                    self._instance(statement)
                elif section == "SPECIALNETS" and statement[1] in NETS:
                    self._special(statement[1], statement)
                statement = []
        if self.units is None or self.die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")
        for net in NETS:
            if not self.wires[net]:
                raise LayoutError(f"{path}: {net} has no special wiring")

    def _via(self, words):
        if "LAYERS" in words:
            at = words.index("LAYERS")
            self.via_layers[words[1]] = (words[at + 1], words[at + 3])
        else:
            metals = sorted({words[at + 1] for at, word in enumerate(words) if word == "RECT"
                             and re.fullmatch(r"M\d+", words[at + 1])}, key=lambda name: int(name[1:]))
            self.via_layers[words[1]] = (metals[0], metals[-1])

    def _instance(self, words):
        status = next((word for word in ("FIXED", "PLACED") if word in words), None)
        if status is None:
            raise LayoutError(f"{self.path}: {words[1]} is not placed")
        at = words.index(status)
        self.instances.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))

    def _special(self, net, words):
        # Each wiring element starts at ROUTED or NEW: a layer, a width, options, then points
        # and an optional via name.
        starts = [at for at, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
        for begin, end in zip(starts, starts[1:] + [len(words)]):
            element = words[begin:end]
            layer, width = element[1], int(element[2])
            points = points_of(element)
            via = next((word for word in element if word in self.via_layers), None)
            if via:
                lower, upper = self.via_layers[via]
                self.vias[net].append((lower, upper, *points[-1]))
            elif len(points) >= 2:
                half = width // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if x1 == x2:
                        box = (box[0] - half, box[1], box[2] + half, box[3])
                    else:
                        box = (box[0], box[1] - half, box[2], box[3] + half)
                    self.wires[net].append((layer, box))


def read_abstract(path, name, units):
    """The supply pins of one macro, in DEF units of the macro's own coordinates."""
    pins = {net: [] for net in NETS}
    seen, macro, pin, layer = False, None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != name:
                continue
            elif words[0] == "SIZE":
                seen = True
            elif words[0] == "PIN":
                pin = words[1] if words[1] in NETS else None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                left, bottom, right, top = (round(float(value) * units) for value in words[1:5])
                pins[pin].append((layer, (left, bottom, right, top)))
    if not seen:
        raise LayoutError(f"{path}: no macro {name}")
    for net in NETS:
        if not pins[net]:
            raise LayoutError(f"{path}: {name} has no {net} pin")
    return pins


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def top_feeds(layout, pitch, offsets):
    """Crossings of the top's own straps with the chip's east-west straps."""
    feeds = {}
    for net in NETS:
        straps = [box for layer, box in layout.wires[net]
                  if layer == TOP_STRAP_LAYER and box[3] - box[1] > box[2] - box[0]]
        if not straps:
            raise LayoutError(f"{layout.path}: {net} has no vertical {TOP_STRAP_LAYER} strap")
        rows, y = [], round(offsets[net] * layout.units)
        while y < layout.die[3]:
            rows.append(y)
            y += round(pitch * layout.units)
        feeds[net] = sorted({((box[0] + box[2]) // 2, row)
                             for box in straps for row in rows if box[1] <= row <= box[3]})
    return feeds


def partition_feeds(layout, master, pins):
    """For each instance of the partition, the top's vias onto its supply pins, in its own coordinates."""
    pin_layer, strap_layer = PARTITION_PIN_LAYER[master], PARTITION_STRAP_LAYER[master]
    found = {}
    for name, instance_master, x, y, orientation in layout.instances:
        if instance_master != master:
            continue
        if orientation != "N":
            raise LayoutError(f"{layout.path}: {name} is placed {orientation}, and only N is handled")
        found[name] = {}
        for net in NETS:
            landed = set()
            for lower, upper, via_x, via_y in layout.vias[net]:
                if (lower, upper) != (pin_layer, strap_layer):
                    continue
                local = (via_x - x, via_y - y)
                if any(layer == pin_layer and inside(*local, box) for layer, box in pins[net]):
                    landed.add(local)
            if not landed:
                raise LayoutError(f"{layout.path}: no {strap_layer} strap of {net} lands on {name}")
            found[name][net] = sorted(landed)
    if not found:
        raise LayoutError(f"{layout.path}: no instance of {master}")
    return found


def worst_span(points, pins, layer, units):
    """The longest stretch of a supply pin without a feed, with an open end counted twice."""
    worst = 0
    for pin_layer, box in pins:
        if pin_layer != layer:
            continue
        along = 0 if box[2] - box[0] > box[3] - box[1] else 1
        fed = sorted(point[along] for point in points if inside(*point, box))
        if not fed:
            worst = max(worst, box[along + 2] - box[along])
            continue
        gaps = [later - earlier for earlier, later in zip(fed, fed[1:])]
        ends = [2 * (fed[0] - box[along]), 2 * (box[along + 2] - fed[-1])]
        worst = max(worst, *gaps, *ends)
    return worst / units


def choose(master, found, pins, units):
    """Per net, the instance with the fewest feed points, then the longest unfed span."""
    layer = PARTITION_PIN_LAYER[master]
    chosen, lines = {}, []
    for net in NETS:
        box = next(box for pin_layer, box in pins[net] if pin_layer == layer)
        along = 0 if box[2] - box[0] > box[3] - box[1] else 1
        ranking = []
        for name, feeds in sorted(found.items()):
            span = worst_span(feeds[net], pins[net], layer, units)
            places = len({point[along] for point in feeds[net]})
            ranking.append((len(feeds[net]), -span, name))
            lines.append(f"{master} {net} {name}: {len(feeds[net])} points, {places} along each pin, "
                         f"longest unfed span {span:.3f} um")
        chosen[net] = min(ranking)[2]
        lines.append(f"{master} {net}: taking {chosen[net]}")
    return chosen, lines


def write_feeds(path, feeds, layer, units, notes):
    lines = ["# Generated by scripts/feed_points.py (make feed-points) from the routed layouts.",
             "# Regenerate it rather than edit it."]
    lines += [f"# {line}" for note in notes for line in textwrap.wrap(note, 96)]
    lines += ["", "[power.sources]"]
    for net in NETS:
        rows = {}
        for x, y in feeds[net]:
            rows.setdefault(y, []).append(x)
        lines.append(f"{net} = [")
        for y in sorted(rows):
            row = [f'["{layer}", {x / units:.3f}, {y / units:.3f}]' for x in sorted(rows[y])]
            for start in range(0, len(row), POINTS_PER_LINE):
                lines.append(f"  {', '.join(row[start:start + POINTS_PER_LINE])},")
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layouts", default="build/pnr", help="folder with each level's final.def and views")
    parser.add_argument("--out", default="signoff", help="folder for the LEVEL.feeds.toml files")
    parser.add_argument("--pitch", type=float, default=CHIP_PITCH_UM, help="pitch of the chip's straps of each net, um")
    arguments = parser.parse_args()

    layouts = Path(arguments.layouts)
    try:
        layout = TopLayout(layouts / TOP / "final.def", PARTITION_PIN_LAYER)
        units = layout.units

        # TOP
        offsets = {net: share * arguments.pitch for net, share in CHIP_OFFSET_PITCHES.items()}
        feeds = top_feeds(layout, arguments.pitch, offsets)
        notes = [f"The chip's M8 straps run east-west at {arguments.pitch:g} um for each net, VDD from "
                 f"{offsets['VDD']:g} um and VSS from {offsets['VSS']:g} um above the south edge."]
        notes += [f"{net}: {len(feeds[net])} points on {len({x for x, _ in feeds[net]})} M7 straps "
                  f"in {len({y for _, y in feeds[net]})} rows." for net in NETS]
        write_feeds(Path(arguments.out) / f"{TOP}.feeds.toml", feeds, TOP_STRAP_LAYER, units, notes)
        for note in notes:
            print(f"{TOP}: {note}")

        # PARTITIONS
        for master in PARTITION_PIN_LAYER:
            pins = read_abstract(layouts / master / "views" / f"{master}.lef", master, units)
            found = partition_feeds(layout, master, pins)
            chosen, lines = choose(master, found, pins, units)
            for line in lines:
                print(line)
            feeds = {net: found[chosen[net]][net] for net in NETS}
            strap = PARTITION_STRAP_LAYER[master]
            layer = PARTITION_PIN_LAYER[master]
            notes = [f"The top's {strap} straps land on the {layer} supply pins through its vias."]
            if len(found) > 1:
                notes.append(f"Of the {len(found)} instances, each net takes the one with the fewest points, "
                             f"then the longest unfed span: " +
                             ", ".join(f"{net} from {chosen[net]}" for net in NETS) + ".")
            notes += [f"{net}: {len(feeds[net])} points." for net in NETS]
            write_feeds(Path(arguments.out) / f"{master}.feeds.toml", feeds, layer, units, notes)
    except (OSError, ValueError, LayoutError) as error:
        print(f"feed points: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
