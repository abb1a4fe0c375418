#!/usr/bin/env python3
"""Compares what flow/lane_eco/keep.tcl wrote for the start database and
for the ECO's result. Outline, pins, macros and the supply grid must be
equal. Each scan chain must hold the same registers in the same order,
apart from the registers that the ECO plan adds or removes."""

import argparse
import sys


def read(path):
    fixed = []
    chains = {}
    unchained = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("chain "):
                head, members = line.split(": ", 1)
                chains[head.split()[1]] = members.split()
            elif line.startswith("unchained "):
                unchained.append(line.split()[1])
            else:
                fixed.append(line)
    return fixed, chains, unchained


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("plan")
    arguments = parser.parse_args()

    added = set()
    removed = set()
    with open(arguments.plan) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                added.add(fields[1])
            elif fields[0] == "unflop":
                removed.add(fields[1])

    base_fixed, base_chains, base_unchained = read(arguments.base)
    final_fixed, final_chains, final_unchained = read(arguments.final)
    failures = []
    for line in sorted(set(base_fixed) - set(final_fixed)):
        failures.append("start only: " + line)
    for line in sorted(set(final_fixed) - set(base_fixed)):
        failures.append("ECO only: " + line)
    if len(base_fixed) != len(final_fixed):
        failures.append("%d lines at the start, %d after the ECO" % (len(base_fixed), len(final_fixed)))

    for name in final_unchained:
        failures.append("register %s is in no chain" % name)
    chained = set()
    for port in sorted(set(base_chains) | set(final_chains)):
        final = final_chains.get(port, [])
        chained.update(final)
        if any(member.startswith(("branch(", "loop(")) for member in final):
            failures.append("chain %s is broken: %s" % (port, final[-1]))
        kept_base = [member for member in base_chains.get(port, []) if member not in removed]
        kept_final = [member for member in final if member not in added]
        if kept_base != kept_final:
            for position, (before, after) in enumerate(zip(kept_base + [""] * len(kept_final), kept_final + [""] * len(kept_base))):
                if before != after:
                    failures.append("chain %s differs at register %d: %s at the start, %s after the ECO" %
                                    (port, position, before or "end", after or "end"))
                    break
    for name in sorted(added - chained):
        failures.append("added register %s is in no chain" % name)
    for name in sorted(removed & chained):
        failures.append("removed register %s is still in a chain" % name)

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        sys.exit(1)
    print("outline, pins, macros and supply grid unchanged; %d chains, %d registers added, %d removed" %
          (len(final_chains), len(added), len(removed)))


if __name__ == "__main__":
    main()
