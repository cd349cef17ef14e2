#!/usr/bin/env python3
"""Clock and port figures of a level's hand-off, per corner, for the integration notes."""
import argparse
import re
import sys

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))
TRANSITION_PS = 20.0


class TableError(Exception):
    pass


def pin_block(text, pin):
    start = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not start:
        raise TableError(f"no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise TableError(f"pin {pin} is not closed")


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",")]


def at_transition(text, template, values):
    # The table's value at TRANSITION_PS, read between the two nearest index points.
    match = re.search(r'lu_table_template\(%s\)\s*\{[^}]*index_1\("([^"]*)"\)' % re.escape(template), text)
    if not match:
        raise TableError(f"no template {template}")
    index = numbers(match.group(1))
    if len(index) != len(values):
        raise TableError(f"template {template} has {len(index)} points and its table {len(values)}")
    for low in range(len(index) - 1):
        if index[low] <= TRANSITION_PS <= index[low + 1]:
            share = (TRANSITION_PS - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise TableError(f"template {template} does not reach {TRANSITION_PS} ps")


def clock_view(path, clock):
    with open(path) as stream:
        text = stream.read()
    block = pin_block(text, clock)
    capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;", block, re.M)
    if not capacitance:
        raise TableError(f"{path}: no capacitance on {clock}")
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*%s\s*;.*?cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)" % kind, block, re.S)
        if not match:
            raise TableError(f"{path}: no {kind} on {clock}")
        paths[kind] = at_transition(text, match.group(1), numbers(match.group(2)))
    return float(capacitance.group(1)), paths["min_clock_tree_path"], paths["max_clock_tree_path"]


def port_delays(path, level):
    with open(path) as stream:
        text = stream.read()
    mean = re.search(r"mean clock arrival at the\s*\n#\s*registers of %s ([-0-9.]+) ps" % re.escape(level), text)
    reference = re.findall(r"^# \(([^)]*)\) ([-0-9.]+) ps early and ([-0-9.]+) ps late\.", text, re.M)
    if not mean or len(reference) != 1:
        raise TableError(f"{path}: no mean arrival, or not one reference register")
    delays = {}
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay\s+(-?[0-9.]+)\s.*?(-max|-min)\b.*\[get_ports\s+\{?([^\]}]*)\}?\]", line)
        if not match:
            continue
        side, delay, bound, ports = match.groups()
        for port in ports.split():
            group = re.sub(r"\[[0-9]+\]$", "", port)
            group = "matrix_segS_ready" if re.fullmatch(r"matrix_seg[0-9]_ready", group) else group
            group = group if group == "matrix_segS_ready" else group.split("_")[0] + "_*"
            delays.setdefault((side, group, bound), set()).add(float(delay))
    for key, values in delays.items():
        if len(values) != 1:
            raise TableError(f"{path}: {key} has {len(values)} different delays")
    return float(mean.group(1)), float(reference[0][1]), float(reference[0][2]), \
        {key: values.pop() for key, values in delays.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's folder of a hand-off, such as build/handoff/A1/wismar_ce")
    parser.add_argument("--level", default="wismar_ce")
    parser.add_argument("--clock", default="clk_bb")
    args = parser.parse_args()
    rows = []
    try:
        for corner, name in CORNERS:
            capacitance, earliest, latest = clock_view(f"{args.folder}/{args.level}_{corner}.lib", args.clock)
            mean, early, late, delays = port_delays(f"{args.folder}/{args.level}.func_{corner}.sdc", args.level)
            rows.append((name, capacitance, earliest, latest, mean, early, late, delays))
    except (OSError, TableError) as error:
        print(f"handoff_table: {error}", file=sys.stderr)
        return 1
    print("corner  pin_fF  earliest  latest  mean  early  late  ports (max / min)")
    for name, capacitance, earliest, latest, mean, early, late, delays in rows:
        ports = "  ".join(f"{side[:2]} {group} {delays.get((side, group, '-max'), float('nan')):.1f} / "
                          f"{delays.get((side, group, '-min'), float('nan')):.1f}"
                          for side, group in sorted({(key[0], key[1]) for key in delays}))
        print(f"{name}  {capacitance:.2f}  {earliest:.0f}  {latest:.0f}  {mean:.1f}  {early:.1f}  {late:.1f}  {ports}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
