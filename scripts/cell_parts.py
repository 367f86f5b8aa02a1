import argparse
import collections
import os
import re
import sys

from openroad import Design, Tech

# PARTS BY NAME PREFIX
# Tried in this order on the last hierarchy level of every name that the
# synthesized netlist does not hold. Timing-driven global placement keeps the
# buffers of its own repair_design passes as place*, and the ECO names its
# slew buffers on routed nets eco_slew_N.
PARTS = [
    ("scan", ("scan_en_buffer", "scan_in_buffer_", "scan_out_buffer_")),
    ("clock tree", ("clkbuf_", "clkbal_", "clkload", "delaybuf_", "eco_clkpad_")),
    ("hold buffers", ("hold", "eco_hold_")),
    ("other repair", ("input", "output", "place", "load_slew", "wire", "rebuffer", "split", "eco_slew_")),
]

parser = argparse.ArgumentParser()
parser.add_argument("database", help="a level's final database")
parser.add_argument("netlist", help="the same level's synthesized netlist")
args = parser.parse_args()

# SYNTHESIZED NETLIST
# Every statement that is neither a declaration nor a cell or module instance
# stops the script.
identifier_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
token_pattern = re.compile(identifier_pattern.pattern + r"|\S")
declarations = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
                "supply0", "supply1"}


def database_name(identifier):
    # OpenDB drops the backslash of an escaped identifier and escapes its
    # brackets and slashes.
    if identifier.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", identifier[1:])
    return identifier


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    instances = None
    for statement in re.split(r";|\bendmodule\b", text):
        tokens = token_pattern.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            instances = modules.setdefault(tokens[1], [])
        elif tokens[0] in declarations:
            continue
        elif instances is not None and len(tokens) > 2 and tokens[2] == "(" and identifier_pattern.fullmatch(tokens[1]):
            instances.append((tokens[0], tokens[1]))
        else:
            raise ValueError(f"{path}: unparsed statement '{' '.join(tokens[:6])}'")
    return modules


def leaf_cells(modules, module, prefix, cells):
    for cell, identifier in modules[module]:
        name = prefix + database_name(identifier)
        if cell in modules:
            leaf_cells(modules, cell, name + "/", cells)
        else:
            cells[name] = cell
    return cells


def last_level(name):
    return re.split(r"(?<!\\)/", name)[-1]


try:
    for path in (args.database, args.netlist):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    database = tech.getDB()
    block = design.getBlock()
    level = block.getName()
    modules = read_netlist(args.netlist)
    if level not in modules:
        raise ValueError(f"{args.netlist} has no module {level}")
    synthesized = {}
    for name, cell in leaf_cells(modules, level, "", {}).items():
        master = database.findMaster(cell)
        if master is None:
            raise ValueError(f"{args.netlist}: cell {cell} of {name} is not in the database")
        if not master.isBlock():
            synthesized[name] = cell
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        raise ValueError(f"{level} has no connected scan_en port")
except Exception as error:  # anything unreadable fails
    print(f"cell_parts: cannot read: {error}")
    sys.exit(2)

# SCAN ENABLE TREE
# repair_design buffers the scan enable net after the stitch. Its buffers
# carry the names of any other repair, so they are found by tracing the net.
scan_tree = set()
nets = [scan_enable.getNet()]
while nets:
    for iterm in nets.pop().getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst.getName() in synthesized or inst.getName() in scan_tree:
            continue
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            continue
        scan_tree.add(inst.getName())
        nets += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]

# CELLS BY PART
counts = collections.Counter()
details = collections.defaultdict(collections.Counter)
not_counted = collections.Counter()
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()

    # left out as scripts/check_targets.py leaves them out
    if master.isBlock():
        not_counted["macros and partitions"] += 1
        continue
    if kind == "CORE_SPACER":
        not_counted["decaps" if master.getName().startswith("DECAP") else "fill"] += 1
        continue
    if kind in ("CORE_WELLTAP", "CORE_ANTENNACELL") or kind.startswith("ENDCAP"):
        not_counted["taps and row ends" if kind == "CORE_WELLTAP" else kind.lower()] += 1
        continue
    if not inst.isPlaced():
        unplaced += 1

    name = inst.getName()
    if name in synthesized:
        part, label = "synthesis logic", None
        cell = synthesized[name]
        if cell.startswith("DFFHQN") and master.getName().startswith("SDFH"):
            details[part]["scan flops"] += 1
            cell = cell.replace("DFFHQN", "SDFH")
        if master.getName() != cell:
            details[part]["resized"] += 1
    elif kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        # The flow's tie repair gives every tied pin a cell of its own, named
        # after the synthesized tie cell that it replaces.
        part, label = "tie cells", master.getName().split("_")[0]
    else:
        short = last_level(name)
        part, label = next(((part, prefix + "*") for part, prefixes in PARTS for prefix in prefixes
                            if short.startswith(prefix)), ("unclassified", re.sub(r"[0-9]+", "N", short)))
        if part == "other repair" and name in scan_tree:
            part, label = "scan", "scan enable tree"
    counts[part] += 1
    if label:
        details[part][label] += 1

# REPORT
removed = len(synthesized) - counts["synthesis logic"]
print(f"{level:10} {'synthesis logic':18} {counts['synthesis logic']:7}  of {len(synthesized)} in the netlist, "
      f"{removed} removed by the flow, {details['synthesis logic']['scan flops']} swapped to scan flops, "
      f"{details['synthesis logic']['resized']} resized")
for part in [part for part, _ in PARTS] + ["tie cells", "unclassified"]:
    labels = details[part].most_common()
    listing = ", ".join(f"{label} {count}" for label, count in labels[:10])
    if len(labels) > 10:
        listing += f" and {len(labels) - 10} more names"
    print(f"{level:10} {part:18} {counts[part]:7}  {listing}")
print(f"{level:10} {'total':18} {sum(counts.values()):7}  standard cells, {unplaced} of them unplaced")
listing = ", ".join(f"{label} {count}" for label, count in not_counted.most_common())
print(f"{level:10} {'not counted':18} {sum(not_counted.values()):7}  {listing}")
sys.exit(1 if counts["unclassified"] or unplaced else 0)
