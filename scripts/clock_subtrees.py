#!/usr/bin/env python3
"""Summary of flow/clock_subtrees.tcl's listings: each stage's clock pins by
subtree (the topmost buffer of the clock path), with the midway arrival's
range and median at SS. A reading, not a check."""
import collections
import csv
import os
import sys

if len(sys.argv) < 2:
    sys.exit("usage: clock_subtrees.py LISTING.csv ...")
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        sys.exit(f"clock_subtrees: no {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"clock_subtrees: {path} lists no clock pin")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["subtree"]].append(float(row["mid_ps"]))
    every = sorted(float(row["mid_ps"]) for row in rows)
    print(f"{os.path.basename(path)}: {len(every)} clock pins, {every[0]:.1f} to {every[-1]:.1f} ps, "
          f"spread {every[-1] - every[0]:.1f} ps")
    for name, times in sorted(groups.items(), key=lambda item: -len(item[1])):
        times.sort()
        print(f"  {name:24s} {len(times):6d} pins  {times[0]:7.1f} to {times[-1]:7.1f} ps, "
              f"median {times[len(times) // 2]:7.1f}")
