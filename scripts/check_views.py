#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\(')
VALUES = re.compile(r'values\(((?:[^;])*)\);', re.S)


def clock_to_output(path, clock):
    """The first value of every clock-to-output table of each output pin, in the file's unit."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    found = {}
    pin = None
    direction = None
    related = None
    edge = False
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, direction, related, edge = match.group(1), None, None, False
            continue
        if pin is None:
            continue
        if "direction :" in line:
            direction = line.split(":")[1].strip(" ;")
        elif "related_pin :" in line:
            related = line.split(":")[1].strip(' ";')
            edge = False
        elif "timing_type : rising_edge" in line:
            edge = True
        elif TABLE.match(line) and direction == "output" and related == clock and edge:
            text = "\n".join(lines[number:number + 12])
            values = VALUES.search(text)
            if not values:
                raise ValueError(f"{path}: no values after line {number + 1}")
            first = values.group(1).replace("\\", "").split(",")[0].strip(' "\n')
            found.setdefault(pin, []).append(float(first))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Checks that each corner's timing view of a level has that corner's clock-to-output.")
    parser.add_argument("folder", help="hand-off folder with LEVEL/LEVEL_CORNER.lib")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--clock", default="clk_bb")
    parser.add_argument("--min-ratio", type=float, default=1.3,
                        help="least ratio of slow to fast clock-to-output at every output arc")
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        arcs = {}
        for corner in CORNERS:
            try:
                arcs[corner] = clock_to_output(f"{arguments.folder}/{level}/{level}_{corner}.lib", arguments.clock)
            except (OSError, ValueError) as error:
                print(f"{level}: {error}")
                failures += 1
                break
        if len(arcs) != len(CORNERS):
            continue
        pins = sorted(arcs["slow"])
        if not pins or sorted(arcs["fast"]) != pins or sorted(arcs["typ"]) != pins:
            print(f"{level}: the corners' views do not have the same clock-to-output arcs")
            failures += 1
            continue
        bad = []
        lowest = None
        for pin in pins:
            for slow, typ, fast in zip(arcs["slow"][pin], arcs["typ"][pin], arcs["fast"][pin]):
                ratio = slow / fast if fast > 0 else 0.0
                if not slow > typ > fast or ratio < arguments.min_ratio:
                    bad.append(pin)
                lowest = ratio if lowest is None else min(lowest, ratio)
        example = pins[0]
        figures = ", ".join(f"{corner} {arcs[corner][example][0]:.1f}" for corner in CORNERS)
        print(f"{level}: {len(pins)} outputs; clock-to-output of {example} (rise, least slew and load): {figures} ps;"
              f" least slow/fast ratio {lowest:.2f}")
        if bad:
            print(f"{level}: {len(set(bad))} outputs whose clock-to-output does not fall from slow to typical"
                  f" to fast by at least {arguments.min_ratio}, first {sorted(set(bad))[0]}")
            failures += 1
    if failures:
        print("VIEW CHECK FAIL")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
