"""Join the setup slacks of the same endpoints at global route and after routing."""
import argparse
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("estimate", help="endpoint and slack at global route, one a line")
parser.add_argument("routed", help="endpoint and slack on the extracted wires, one a line")
parser.add_argument("--worst", type=int, default=20, help="rows printed")
args = parser.parse_args()


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


estimate = read(args.estimate)
routed = read(args.routed)
common = sorted(set(estimate) & set(routed), key=lambda name: routed[name])
if not common:
    sys.exit("no endpoint in both lists")
gaps = [routed[name] - estimate[name] for name in common]

print(f"{len(common)} endpoints in both lists ({len(estimate)} at global route, {len(routed)} routed)")
print(f"routed less global route: mean {statistics.mean(gaps):+.1f} ps, "
      f"median {statistics.median(gaps):+.1f} ps, worst {min(gaps):+.1f} ps, best {max(gaps):+.1f} ps")
print(f"worst slack: global route {min(estimate.values()):+.1f} ps, routed {min(routed.values()):+.1f} ps")
print()
print(f"{'global route':>12} {'routed':>8} {'gap':>7}  endpoint (worst routed first)")
for name in common[:args.worst]:
    print(f"{estimate[name]:12.1f} {routed[name]:8.1f} {routed[name] - estimate[name]:+7.1f}  {name}")
