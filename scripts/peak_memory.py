#!/usr/bin/env python3
"""Run a command and write the peak of the resident memory of its whole process tree.

/usr/bin/time reports the largest single process of a run, which for a sign-off run with many
jobs is far below what the run holds at once. This script samples /proc every INTERVAL seconds,
sums the resident memory of the command and every process below it, and writes the largest sum,
the wall time and the command's exit status to OUT:

    peak_memory.py OUT [--interval S] -- COMMAND [ARGS...]

It exits with the command's status. It fails (status 2) without /proc, without a command, or when
not one sample could be read, and then writes no figure.
"""
import argparse
import os
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of root and its descendants, or None if root is gone."""
    parents = {}
    rss = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        # The command name may hold spaces and brackets: the parent is the second field after it.
        parents[pid] = int(stat[stat.rindex(")") + 2:].split()[1])
        rss[pid] = resident
    if root not in rss:
        return None
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("peak_memory: no command given", file=sys.stderr)
        return 2
    if not os.path.isdir("/proc/self"):
        print("peak_memory: /proc is not readable", file=sys.stderr)
        return 2
    start = time.monotonic()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: {command[0]} could not start: {error}", file=sys.stderr)
        return 2
    peak, samples = 0, 0
    while process.poll() is None:
        total = tree_rss(process.pid)
        if total is not None:
            peak = max(peak, total)
            samples += 1
        time.sleep(args.interval)
    status = process.returncode
    wall = time.monotonic() - start
    if samples == 0 and wall >= args.interval:
        print("peak_memory: no sample of the run could be read", file=sys.stderr)
        return 2
    with open(args.out, "w") as handle:
        handle.write(f"peak_tree_rss_gb {peak / 1e9:.2f}\nsamples {samples}\nwall_s {wall:.0f}\n"
                     f"exit {status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
