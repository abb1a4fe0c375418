#!/usr/bin/env python3
import os
import sys
import tomllib

if not os.path.isfile(sys.argv[1]):
    sys.exit(f"FAIL: missing {sys.argv[1]}")
with open(sys.argv[1], "rb") as stream:
    entries = tomllib.load(stream).get("timing", {}).get("port", [])

# one line per window entry: number, modes, names, input_ns, output_ns
count = 0
for number, entry in enumerate(entries, 1):
    if "input_ns" not in entry and "output_ns" not in entry:
        continue
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    windows = []
    for key in ("input_ns", "output_ns"):
        window = entry.get(key, [])
        if window and (len(window) != 2 or not all(isinstance(value, (int, float)) for value in window)):
            sys.exit(f"FAIL: {sys.argv[1]}: [[timing.port]] {number}: {key} is not a window")
        windows.append(" ".join(str(value) for value in window))
    modes = " ".join(entry.get("modes", []))
    print(f"{number} {{{modes}}} {{{' '.join(names)}}} {{{windows[0]}}} {{{windows[1]}}}")
    count += 1

if count == 0:
    sys.exit(f"FAIL: {sys.argv[1]} has no port budget")
