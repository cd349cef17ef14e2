#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import ChainError, Design, Patterns, values  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Compare two netlists of one design, register by register, on random patterns.")
    parser.add_argument("reference", help="the synthesized netlist")
    parser.add_argument("candidate", help="the layout's netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--patterns", type=int, default=65536, help="patterns a net")
    parser.add_argument("--skip-port", nargs="*", default=[], help="output ports left out, by prefix")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        patterns = Patterns(args.patterns, args.liberty, sparse=True)
        reference = Design(args.reference, patterns)
        candidate = Design(args.candidate, patterns)
        expected = values(reference)
        found = values(candidate)
    except (ChainError, OSError, KeyError) as error:
        print(f"netlist_compare: ERROR {error}")
        return 2

    # ENDPOINTS
    # Register inputs are matched by the register's RTL name and output ports by name. Every
    # endpoint must be in both netlists, except the ports that are left out.
    def kept(end):
        return not (end[0] == "port" and any(end[1].startswith(prefix) for prefix in args.skip_port))

    missing = sorted(end for end in expected if kept(end) and end not in found)
    extra = sorted(end for end in found if kept(end) and end not in expected)
    differ = sorted(end for end in expected if kept(end) and end in found and expected[end] != found[end])
    compared = sum(1 for end in expected if kept(end) and end in found)
    for kind, ends in (("missing", missing), ("extra", extra), ("differs", differ)):
        for key, pin in ends[:20]:
            print(f"  {kind}: {key} {pin}")
    verdict = "FAIL" if missing or extra or differ or not compared else "PASS"
    print(f"netlist_compare: {verdict} {compared} endpoints on {args.patterns} patterns, "
          f"{len(differ)} differ, {len(missing)} missing, {len(extra)} extra (simulation, not a proof)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
