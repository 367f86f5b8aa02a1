#!/usr/bin/env python3
"""Where the hub's clock skew comes from, level by level, and how low it can
go by moving whole levels: a reading of the per-sink listing that make
flat-timing writes (clock_sinks.csv), not a check.

Skew is taken as the specification defines it: the latest late arrival less
the earliest early arrival less the late-early difference on the shared part
of the two paths. A pair of sinks at two levels shares the hub's root buffer,
so it gets the common credit of the run (clock.figures); a pair inside one
partition also shares that partition's pin and is left out of the floor. A
shift of d ps of midway arrival for a whole level (a trunk branch or the top's
own tree) is taken to move its late arrivals by d times the mean late to
midway ratio and its early ones by d times the early ratio, both measured over
every sink of the run.
"""
import argparse
import collections
import csv
import itertools
import os
import sys

PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_fetch")


def level_of(sink):
    for partition in PARTITIONS:
        if sink.startswith(partition + "/"):
            return partition
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="make flat-timing's output folder")
    parser.add_argument("--range", type=int, default=12, help="largest shift tried, ps")
    args = parser.parse_args()
    listing = os.path.join(args.folder, "clock_sinks.csv")
    figures = os.path.join(args.folder, "clock.figures")
    for path in (listing, figures):
        if not os.path.isfile(path):
            sys.exit(f"clock_floor: no {path}")
    with open(figures) as stream:
        words = stream.read().split()
    values = dict(zip(words[0::2], words[1::2]))
    if "common_credit_ps" not in values or "skew_ps" not in values:
        sys.exit(f"clock_floor: {figures} has no common_credit_ps or skew_ps")
    credit = float(values["common_credit_ps"])
    with open(listing) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"clock_floor: {listing} lists no sink")

    levels = collections.defaultdict(list)
    subtrees = collections.defaultdict(list)
    for row in rows:
        late, early, mid = float(row["late_ps"]), float(row["early_ps"]), float(row["mid_ps"])
        level = level_of(row["sink"])
        levels[level].append((late, early, mid))
        if level != "top":
            subtrees[(level, row["entry_pin"], row["entry_mid_ps"])].append(mid)
    late_ratio = sum(r[0] for rs in levels.values() for r in rs) / sum(r[2] for rs in levels.values() for r in rs)
    early_ratio = sum(r[1] for rs in levels.values() for r in rs) / sum(r[2] for rs in levels.values() for r in rs)

    print(f"{len(rows)} sinks, skew {values['skew_ps']} ps in the run, common credit {credit:.1f} ps, "
          f"late {late_ratio:.3f} and early {early_ratio:.3f} times the midway arrival on the mean")
    print("\nlevel      sinks   midway min  median    max   late max  early min")
    extremes = {}
    for level in ["top", *PARTITIONS]:
        if level not in levels:
            sys.exit(f"clock_floor: no sink at {level}")
        mids = sorted(r[2] for r in levels[level])
        late = max(r[0] for r in levels[level])
        early = min(r[1] for r in levels[level])
        extremes[level] = (late, early)
        print(f"{level:9s} {len(mids):6d}   {mids[0]:9.1f} {mids[len(mids) // 2]:7.1f} {mids[-1]:7.1f}"
              f"   {late:7.1f}   {early:7.1f}")
    print("\nsubtree (partition entry pin, its midway arrival)     sinks   midway min  median    max")
    for (level, pin, pin_mid), mids in sorted(subtrees.items()):
        mids.sort()
        print(f"{pin:42s} {pin_mid:>7s}  {len(mids):6d}   {mids[0]:9.1f} {mids[len(mids) // 2]:7.1f} {mids[-1]:7.1f}")

    def skew(shift):
        worst, pair = None, None
        for a, b in itertools.permutations(extremes, 2):
            value = (extremes[a][0] + late_ratio * shift.get(a, 0)
                     - extremes[b][1] - early_ratio * shift.get(b, 0) - credit)
            if worst is None or value > worst:
                worst, pair = value, (a, b)
        return worst, pair

    now, pair = skew({})
    print(f"\nacross levels as run: {now:.1f} ps, late {pair[0]} against early {pair[1]}")
    steps = range(-args.range, args.range + 1)
    best = None
    for top, fetch, banks, bank0 in itertools.product(steps, steps, steps, range(0, args.range + 1)):
        shift = {"top": top, "u_fetch": fetch, "u_bank1": banks, "u_bank2": banks, "u_bank3": banks,
                 "u_bank0": banks + bank0}
        value, pair = skew(shift)
        key = (round(value, 2), sum(abs(v) for v in shift.values()))
        if best is None or key < best[0]:
            best = (key, shift, pair)
    (value, _), shift, pair = best
    print(f"best with whole levels moved by up to {args.range} ps: {value:.1f} ps, late {pair[0]} against "
          f"early {pair[1]}; shifts " + ", ".join(f"{k} {v:+d}" for k, v in shift.items()))


if __name__ == "__main__":
    main()
