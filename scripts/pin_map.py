#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("south", "west", "north", "east")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "SPECIAL" in line, "layers": [],
                               "direction": None, "location": None}
                    pins.append(current)
                    line = match.group(2)
                if current is None:
                    continue
                direction = DIRECTION.search(line)
                if direction:
                    current["direction"] = direction.group(1)
                current["layers"] += LAYER.findall(line)
                placed = PLACED.search(line)
                if placed:
                    current["location"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return units, die, pins


def edge_of(location, die, tolerance):
    x, y = location
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= tolerance else None


def bit_range(names):
    bits = [int(BIT.match(name).group(2)) for name in names if BIT.match(name)]
    if not bits:
        return ""
    return f"[{bits[0]}:{bits[-1]}]" if len(bits) > 1 else f"[{bits[0]}]"


def main():
    parser = argparse.ArgumentParser(description="Lists a layout's signal pins by edge, in order, from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="writes every pin, one a row")
    parser.add_argument("--tolerance", type=float, default=1.0, help="distance from an edge in um")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"pin map: {error}")
        return 2
    signals = [pin for pin in pins if not pin["special"]]
    if not signals:
        print(f"pin map: {arguments.def_file} has no signal pins")
        return 2
    rows = []
    for pin in signals:
        if pin["location"] is None:
            print(f"pin map: {pin['name']} is not placed")
            return 1
        edge = edge_of(pin["location"], die, arguments.tolerance * units)
        if edge is None:
            print(f"pin map: {pin['name']} is on no edge")
            return 1
        along = pin["location"][0] if edge in ("south", "north") else pin["location"][1]
        rows.append({"edge": edge, "along": along / units, "name": pin["name"],
                     "direction": (pin["direction"] or "").lower(), "layer": "/".join(sorted(set(pin["layers"]))),
                     "x": pin["location"][0] / units, "y": pin["location"][1] / units})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["along"]))
    for edge in EDGES:
        order = 0
        for row in rows:
            if row["edge"] == edge:
                order += 1
                row["order"] = order

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
            for row in rows:
                writer.writerow([row["edge"], row["order"], row["name"], row["direction"], row["layer"],
                                 f"{row['x']:.3f}", f"{row['y']:.3f}"])

    # Runs of pins of one bus, in order along each edge (west to east, or south to north).
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(rows)} signal pins, "
          f"{len(pins) - len(signals)} supply pins")
    for edge in EDGES:
        group = [row for row in rows if row["edge"] == edge]
        if not group:
            continue
        print(f"\n{edge}: {len(group)} pins, layers {', '.join(sorted(set(row['layer'] for row in group)))}")
        runs = []
        for row in group:
            bus = BIT.match(row["name"]).group(1) if BIT.match(row["name"]) else row["name"]
            if runs and runs[-1]["bus"] == bus and runs[-1]["layer"] == row["layer"]:
                runs[-1]["rows"].append(row)
            else:
                runs.append({"bus": bus, "layer": row["layer"], "rows": [row]})
        for run in runs:
            names = [row["name"] for row in run["rows"]]
            print(f"  {run['rows'][0]['order']:4d}-{run['rows'][-1]['order']:<4d} {run['bus']}{bit_range(names)} "
                  f"{len(names)} pins, {run['layer']}, {run['rows'][0]['along']:.3f} to {run['rows'][-1]['along']:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
