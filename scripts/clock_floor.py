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
import re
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
    parser.add_argument("--groups", action="store_true",
                        help="also move each partition subtree and each of the top's gated groups on its own")
    parser.add_argument("--later", type=float, default=30.0,
                        help="with --groups: largest delay added at a subtree's or group's root, ps")
    parser.add_argument("--earlier", type=float, default=0.0,
                        help="with --groups: largest advance of a top gated group (a stronger gate), ps")
    parser.add_argument("--leaves", default="",
                        help="with --groups: comma-separated partitions whose leaf nets also move on their own")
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
    if args.groups:
        if "common_mid_ps" not in values:
            sys.exit(f"clock_floor: {figures} has no common_mid_ps")
        leaves = {name for name in args.leaves.split(",") if name}
        unknown = leaves - set(PARTITIONS)
        if unknown:
            sys.exit(f"clock_floor: no partition {sorted(unknown)[0]}")
        group_moves(rows, credit, late_ratio, early_ratio, float(values["common_mid_ps"]),
                    args.later, args.earlier, leaves)


TOP_GROUP = re.compile(r"^clknet_(?:\d+_\d+__)?leaf_(?:\d+_)?")


def group_moves(rows, credit, late_ratio, early_ratio, common_mid, later, earlier, leaves):
    """Move the roots of the trees below the hub's trunk on their own, each only as the layout can:

    * a partition subtree (the main one below clkbuf_0_clk, the one behind the tree builder's delay buffers)
      later by a delay cell at its root inside the partition. The four banks are one block, so a bank
      subtree moves alike in every copy; each copy's trunk branch adds a delay of its own;
    * each of the top's gated groups (a clock gate and the leaves below it) and the top's ungated tree
      later by a delay cell in front of the gate, or earlier by up to --earlier (a stronger gate);
    * with --leaves, each leaf net of the named partitions later on its own.

    For each floor L of early arrival, every unit is moved by the least delay that keeps its earliest early
    arrival at L or above (or advanced down to it, within --earlier); the floor with the lowest skew wins.
    Pairs of sinks in one partition copy are credited down to the copy's pin, pairs elsewhere get the
    run's common credit."""
    units = collections.defaultdict(list)
    for row in rows:
        late, early, mid = float(row["late_ps"]), float(row["early_ps"]), float(row["mid_ps"])
        level = level_of(row["sink"])
        if level == "top":
            key = ("top", "top", TOP_GROUP.sub("", row["clock_net"]))
        else:
            sub = row["entry_pin"].split("/", 1)[1]
            if level.startswith("u_bank"):
                kind = "bank"
            else:
                kind = "fetch"
            if level in leaves:
                sub = sub + " leaf " + row["clock_net"]
            key = (kind, level, sub)
        units[key].append((late, early, mid, float(row["entry_mid_ps"] or 0)))
    # One entry per unit: latest late, earliest early, lowest entry-pin arrival of its copy.
    extent = {}
    for key, sinks in units.items():
        extent[key] = (max(s[0] for s in sinks), min(s[1] for s in sinks), min(s[3] for s in sinks) or None)

    def place(floor):
        shift = {}
        for key, (late, early, pin) in extent.items():
            need = (floor - early) / early_ratio
            low = -earlier if key[0] == "top" and key[2] != "clk_regs" else 0.0
            shift[key] = max(low, need)
        # A partition subtree's shift is the copy's branch plus the block's own delay at the subtree root:
        # the block's delay is one figure for the four banks, taken as the least of what each copy needs
        # beyond its branch, so the branch (per copy) takes up the rest.
        for kind in ("bank", "fetch"):
            subs = sorted({k[2] for k in extent if k[0] == kind})
            copies = sorted({k[1] for k in extent if k[0] == kind})
            branch = {c: min(shift[(kind, c, sub)] for sub in subs) for c in copies}
            own = {sub: min(shift[(kind, c, sub)] - branch[c] for c in copies) for sub in subs}
            for c in copies:
                branch[c] = max(shift[(kind, c, sub)] - own[sub] for sub in subs)
                for sub in subs:
                    shift[(kind, c, sub)] = branch[c] + own[sub]
        if max(shift.values()) > later:
            return None
        worst = None
        lates = sorted(((extent[k][0] + late_ratio * shift[k], k) for k in extent), reverse=True)[:40]
        earlies = sorted((extent[k][1] + early_ratio * shift[k], k) for k in extent)[:40]
        for late, a in lates:
            for early, b in earlies:
                if a == b:
                    continue
                if a[1] == b[1] and a[0] != "top":
                    pin = min(extent[a][2], extent[b][2])
                    got = late - early - (late_ratio - early_ratio) * pin
                else:
                    got = late - early - credit
                if worst is None or got > worst[0]:
                    worst = (got, a, b)
        return worst, shift

    lowest = min(e[1] for e in extent.values())
    best = None
    for step in range(0, 400):
        floor = lowest + 0.25 * step
        got = place(floor)
        if got is None:
            continue
        (value, a, b), shift = got
        if best is None or value < best[0] - 0.01:
            best = (value, a, b, shift, floor)
    value, a, b, shift, floor = best
    mids = [(s[2] + shift[k], k) for k in units for s in units[k]]
    part = [m for m, k in mids if k[0] != "top"]
    mean = sum(part) / len(part)
    print(f"\nbest with subtrees and gated groups moved on their own (later by up to {later:g} ps, top groups "
          f"earlier by up to {earlier:g} ps{', leaves of ' + ','.join(sorted(leaves)) if leaves else ''}): "
          f"skew {value:.1f} ps, late {a[1]} {a[2]} against early {b[1]} {b[2]}")
    print(f"midway window {min(m for m, _ in mids):.1f} to {max(m for m, _ in mids):.1f} ps, "
          f"M {mean:.1f} ps (mean of partition sinks), M - C {mean - common_mid:.1f} ps, "
          f"latest late {max(extent[k][0] + late_ratio * shift[k] for k in extent):.1f} ps")
    for copy in ["top", *PARTITIONS]:
        copy_mids = [m for m, k in mids if k[1] == copy]
        print(f"  {copy:8s} midway {min(copy_mids):6.1f} to {max(copy_mids):6.1f} ps "
              f"(span {max(copy_mids) - min(copy_mids):4.1f}), mean {sum(copy_mids) / len(copy_mids):6.1f}")
    print("moves (ps of midway arrival, 0 left out):")
    for kind in ("bank", "fetch"):
        copies = sorted({k[1] for k in extent if k[0] == kind})
        subs = sorted({k[2] for k in extent if k[0] == kind})
        branch = {c: min(shift[(kind, c, sub)] for sub in subs) for c in copies}
        for c in copies:
            if branch[c]:
                print(f"  trunk branch of {c}: {branch[c]:+.1f}")
        for sub in subs:
            own = shift[(kind, copies[0], sub)] - branch[copies[0]]
            if own:
                print(f"  {kind} block, subtree {sub}: {own:+.1f}")
    for key in sorted(k for k in extent if k[0] == "top"):
        if shift[key]:
            print(f"  top group {key[2]}: {shift[key]:+.1f}")
    return value


if __name__ == "__main__":
    main()
