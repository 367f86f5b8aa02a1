import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# The specification fixes 56% at RTL freeze. The outline is fixed in whole rows
# and sites while each synthesis moves the cell area by a few percent, so the
# band is 2 points either side: wide enough for that, narrow enough to catch an
# outline that was not sized again after the RTL grew.
UTILIZATION = (54.0, 58.0)
# Placement repair adds buffers on top; past 65% legalisation starts to cost slack.
PLACED_UTILIZATION_MAX = 65.0
TOP_LAYER = {"ocu_bank": "M6", "ocu_fetch": "M6", "ocu_hub": "M7"}
SUPPLY_PIN_LAYER = "M6"
# The top's supply runs above its signals, in straps over the whole die.
TOP_SUPPLY_LAYERS = ("M8", "M9")

# Top level: the partition row west to east with each orientation, the widest
# channel, and the outline of about 2:1 taken as 5% either side.
PARTITION_ROW = [("u_bank0", "R0"), ("u_bank1", "R0"), ("u_fetch", "R0"), ("u_bank2", "MY"), ("u_bank3", "MY")]
BANK_FETCH_PINS = r"(miss|fill|chg)_"
CHANNEL_MAX = 10.0
ASPECT_BAND = (1.9, 2.1)

# Pin sides: the first pattern that matches a pin gives its edge, and for some
# the part of that edge (fractions of its length, from west or south). In the
# top the part can also be named: a partition instance (the span of its
# outline) or the south strip (below the partition row).
PIN_SIDES = {
    "ocu_bank": [
        (r"(miss|fill|chg)_", "north", (0.5, 1.0)),
        (r".*", "south", (0.0, 1.0)),
    ],
    "ocu_fetch": [
        (r"(axi|sec)_", "north", (0.0, 1.0)),
        (r"(miss_valid|miss_credit|fill_valid|fill_error|fill_done|chg_valid|chg_ack)\[[01]\]$", "west", (0.6, 1.0)),
        (r"(miss_pend|fill_pend)\[([0-9]|1[01])\]$", "west", (0.6, 1.0)),
        (r"(miss_gn|chg_gn)\[([0-9]|[1-7][0-9])\]$", "west", (0.6, 1.0)),
        (r"(fill_entry|chg_entry)\[([0-9]|[12][0-9]|3[01])\]$", "west", (0.6, 1.0)),
        (r"chg_op\[[0-3]\]$", "west", (0.6, 1.0)),
        (r"(miss|fill|chg)_", "east", (0.6, 1.0)),
        (r".*", "south", (0.0, 1.0)),
    ],
    "ocu_hub": [
        (r"l2s0_", "south", "u_bank0"),
        (r"l2s1_", "south", "u_bank1"),
        (r"l2s2_", "south", "u_bank2"),
        (r"l2s3_", "south", "u_bank3"),
        (r"(clk|rst_n|scan_en|test_mode)$", "south", "u_fetch"),
        (r"(axi|sec)_", "north", "u_fetch"),
        (r"(apb_|pclk$|presetn$|scan_(in|out)\[33\]$)", "west", "south strip"),
        (r"scan_(in|out)\[", "south", (0.0, 1.0)),
    ],
}

results = []


def item(name, passed, detail):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name:28} {detail}")


def read_settings(path, settings):
    # export NAME = value lines, following includes, as make would set them
    lines = open(path).read().replace("\\\n", " ").splitlines()
    root = os.path.abspath(os.path.join(os.path.dirname(path), "..", ".."))
    for line in lines:
        line = line.split("#")[0].strip()
        match = re.match(r"include\s+(\S+)", line)
        if match:
            read_settings(match.group(1).replace("$(OCU_ROOT)", root), settings)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*:?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--config", required=True)
parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                    help="override one of the flow's settings, for example MAX_ROUTING_LAYER=M7")
args = parser.parse_args()

try:
    settings = read_settings(args.config, {})
    for override in args.set:
        name, value = override.split("=", 1)
        settings[name] = value
    level = settings["DESIGN_NAME"]
    top = level == "ocu_hub"
    tech = Tech()
    design = Design(tech)
    if not os.path.isfile(args.database):
        raise FileNotFoundError(args.database)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
except Exception as error:  # anything unreadable fails the check
    print(f"FAIL  {'inputs':28} cannot read: {error}")
    sys.exit(2)

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()
          if layer.getRoutingLevel() > 0}


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def halo_box(inst):
    halo = inst.getHalo()
    box = inst.getBBox()
    if halo is None:
        return box_um(box)
    return [(box.xMin() - halo.xMin()) / dbu, (box.yMin() - halo.yMin()) / dbu,
            (box.xMax() + halo.xMax()) / dbu, (box.yMax() + halo.yMax()) / dbu]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area_um2(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def physical_only(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") \
        or inst.getMaster().getType().startswith("ENDCAP")


# OUTLINE
expected_die = [float(value) for value in settings["DIE_AREA"].split()]
expected_core = [float(value) for value in settings["CORE_AREA"].split()]
item("outline", box_um(die) == expected_die and box_um(core) == expected_core,
     f"die {box_um(die)} core {box_um(core)} (settings {expected_die} {expected_core})")

# UTILIZATION
# Scan-inserted cell area is that of the netlist after the flop swap, before
# placement repair: the floorplan database beside the placed one.
core_box = box_um(core)
blocked = sum(overlap(halo_box(inst), core_box) for inst in macros)
free_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) - blocked
floorplan_db = os.path.join(os.path.dirname(os.path.abspath(args.database)), "2_floorplan.odb")
if top:
    print(f"note  {'utilization':28} the specification sets it for the partitions, not for the top")
else:
    try:
        scan_tech = Tech()
        scan_design = Design(scan_tech)
        scan_design.readDb(floorplan_db)
        scan_area = sum(area_um2(inst) for inst in scan_design.getBlock().getInsts()
                        if not inst.getMaster().isBlock() and not physical_only(inst))
        scan_utilization = 100.0 * scan_area / free_area
        item("utilization", UTILIZATION[0] <= scan_utilization <= UTILIZATION[1],
             f"{scan_utilization:.1f}% = {scan_area:.0f} um2 of scan-inserted cells over {free_area:.0f} um2 "
             f"left by macros and halos (band {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f})")
    except Exception as error:
        item("utilization", False, f"cannot read the scan-inserted netlist {floorplan_db}: {error}")
placed_area = sum(area_um2(inst) for inst in insts if not inst.getMaster().isBlock() and not physical_only(inst))
placed_utilization = 100.0 * placed_area / free_area
item("placed utilization", placed_utilization <= PLACED_UTILIZATION_MAX,
     f"{placed_utilization:.1f}% with placement repair ({placed_area:.0f} um2, at most {PLACED_UTILIZATION_MAX:.0f})")

# HALOS AND KEEP-OUTS
halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
short = [inst.getName() for inst in macros if inst.getHalo() is None
         or min(inst.getHalo().xMin(), inst.getHalo().yMin(), inst.getHalo().xMax(), inst.getHalo().yMax()) < halo * dbu]
item("macro halos", macros and not short, f"{len(macros)} macros, halo at least {halo} um" + (f"; short: {short}" if short else ""))
rows_in_halo = sum(1 for row in block.getRows() for inst in macros if overlap(box_um(row.getBBox()), halo_box(inst)) > 0)
cells_in_halo = sum(1 for cell in insts if not cell.getMaster().isBlock() and cell.isPlaced()
                    for inst in macros if overlap(box_um(cell.getBBox()), halo_box(inst)) > 0)
item("keep-outs", rows_in_halo == 0 and cells_in_halo == 0,
     f"{rows_in_halo} rows and {cells_in_halo} cells inside macro halos")
overlaps = sum(1 for index, a in enumerate(macros) for b in macros[index + 1:]
               if overlap(box_um(a.getBBox()), box_um(b.getBBox())) > 0)
outside = [inst.getName() for inst in macros if overlap(box_um(inst.getBBox()), core_box) < area_um2(inst) - 1e-6]
item("macro placement", not overlaps and not outside and all(inst.isFixed() for inst in macros),
     f"{overlaps} overlaps, {len(outside)} outside the core, all fixed: {all(inst.isFixed() for inst in macros)}")

# MACRO ORIENTATION
# fakeram pins are on the west edge of the macro: R0 faces them west, MY east.
# They must face the logic: the side with the wider run of rows beside the
# macro, over its height. A macro against a core edge has none on that side.
if not top:
    row_boxes = [box_um(row.getBBox()) for row in block.getRows()]

    def row_width(box, side):
        widths = [0.0]
        for row in row_boxes:
            if row[1] < box[1] or row[3] > box[3]:
                continue
            if side == "west" and row[2] <= box[0] + 1e-6:
                widths.append(row[2] - row[0])
            if side == "east" and row[0] >= box[2] - 1e-6:
                widths.append(row[2] - row[0])
        return max(widths)

    wrong = []
    for inst in macros:
        box = box_um(inst.getBBox())
        orient = inst.getOrient()
        facing = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(orient, "rotated")
        other = "east" if facing == "west" else "west"
        if facing == "rotated" or row_width(box, facing) == 0 or row_width(box, facing) < row_width(box, other):
            wrong.append(f"{inst.getName()} {orient}")
    item("macro orientation", not wrong, f"pins of {len(macros)} macros face the logic" + (f"; wrong: {wrong}" if wrong else ""))

# OUTLINE ASPECT
die_box = box_um(die)
if top:
    ratio = (die_box[2] - die_box[0]) / (die_box[3] - die_box[1])
    item("outline aspect", ASPECT_BAND[0] <= ratio <= ASPECT_BAND[1],
         f"{die_box[2] - die_box[0]:.3f} by {die_box[3] - die_box[1]:.3f} um, {ratio:.3f}:1 "
         f"(band {ASPECT_BAND[0]} to {ASPECT_BAND[1]})")

# PARTITION ROW
if top:
    placed = {inst.getName(): inst for inst in macros}
    expected_order = [name for name, _ in PARTITION_ROW]
    missing = [name for name in expected_order if name not in placed]
    row = sorted((placed[name] for name in expected_order if name in placed), key=lambda inst: inst.getBBox().xMin())
    order = [inst.getName() for inst in row]
    south_edges = sorted({inst.getBBox().yMin() / dbu for inst in row})
    item("partition row", not missing and order == expected_order and len(south_edges) == 1,
         f"west to east {' '.join(order)}, south edges at {' '.join(f'{edge:.3f}' for edge in south_edges)} um"
         + (f"; missing {' '.join(missing)}" if missing else ""))

# CHANNELS
# Only the gaps between neighbours in the row are channels. The row's ends
# face the core edge, and the top's own cells fill them.
if top:
    gaps = [((east.getBBox().xMin() - west.getBBox().xMax()) / dbu, west.getName(), east.getName())
            for west, east in zip(row, row[1:])]
    ends = [row[0].getBBox().xMin() / dbu - core_box[0], core_box[2] - row[-1].getBBox().xMax() / dbu] if row else []
    item("channels", len(gaps) == len(PARTITION_ROW) - 1 and all(0.0 <= gap <= CHANNEL_MAX for gap, _, _ in gaps),
         ", ".join(f"{west} to {east} {gap:.3f}" for gap, west, east in gaps)
         + f" um (at most {CHANNEL_MAX:.0f}); row ends {' and '.join(f'{end:.3f}' for end in ends)} um from the core edge")

# PARTITION ORIENTATION
# The orientation alone does not show where a bank's fetch pins land, so
# their placed boxes are measured too. They must lie in the north half of the
# bank and in the half towards u_fetch.
if top:
    wrong = [f"{name} {placed[name].getOrient()}, wants {orient}" for name, orient in PARTITION_ROW
             if name in placed and placed[name].getOrient() != orient]
    item("partition orientation", not missing and not wrong,
         " ".join(f"{name} {placed[name].getOrient()}" for name in order)
         + (f"; wrong: {'; '.join(wrong)}" if wrong else ""))
    fetch = placed.get("u_fetch")
    banks = [inst for inst in row if inst.getMaster().getName() == "ocu_bank"]
    away = []
    for bank in banks:
        pins = [iterm.getBBox() for iterm in bank.getITerms() if re.match(BANK_FETCH_PINS, iterm.getMTerm().getName())]
        if not pins or fetch is None:
            away.append(f"{bank.getName()} has no fetch pins" if pins == [] else "no u_fetch")
            continue
        box = box_um(bank.getBBox())
        pin_x = sum(pin.xMin() + pin.xMax() for pin in pins) / 2 / len(pins) / dbu
        pin_y = sum(pin.yMin() + pin.yMax() for pin in pins) / 2 / len(pins) / dbu
        fetch_x = (fetch.getBBox().xMin() + fetch.getBBox().xMax()) / 2 / dbu
        centre_x = (box[0] + box[2]) / 2
        if (pin_x - centre_x) * (fetch_x - centre_x) <= 0 or pin_y <= (box[1] + box[3]) / 2:
            away.append(f"{bank.getName()} at {pin_x:.1f} {pin_y:.1f}")
    item("bank fetch corners", len(banks) == 4 and not away,
         f"fetch pins of {len(banks)} banks face u_fetch from their north edge"
         + (f"; away from it: {'; '.join(away)}" if away else ""))

# PIN SIDES
width, height = die_box[2] - die_box[0], die_box[3] - die_box[1]
named_spans = {}
for inst in macros:
    box = box_um(inst.getBBox())
    across = ((box[0] - die_box[0]) / width, (box[2] - die_box[0]) / width)
    up = ((box[1] - die_box[1]) / height, (box[3] - die_box[1]) / height)
    named_spans[inst.getName()] = {"south": across, "north": across, "west": up, "east": up}
if macros:
    strip = (0.0, (min(inst.getBBox().yMin() for inst in macros) / dbu - die_box[1]) / height)
    named_spans["south strip"] = {"west": strip, "east": strip}
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins or not pins[0].getBoxes():
        misplaced.append(f"{bterm.getName()} unplaced")
        continue
    box = box_um(pins[0].getBoxes()[0])
    edge = ("west" if box[0] <= die_box[0] else "east" if box[2] >= die_box[2]
            else "south" if box[1] <= die_box[1] else "north" if box[3] >= die_box[3] else "inside")
    for pattern, side, span in PIN_SIDES.get(level, [(r".*", edge, (0.0, 1.0))]):
        if re.match(pattern, bterm.getName()):
            break
    else:
        misplaced.append(f"{bterm.getName()} has no side")
        continue
    if isinstance(span, str):
        if side not in named_spans.get(span, {}):
            misplaced.append(f"{bterm.getName()} wants {side} by {span}, which the database does not hold")
            continue
        span = named_spans[span][side]
    start, end = span
    if edge in ("south", "north"):
        along = ((box[0] + box[2]) / 2 - die_box[0]) / (die_box[2] - die_box[0])
    else:
        along = ((box[1] + box[3]) / 2 - die_box[1]) / (die_box[3] - die_box[1])
    if edge != side or not start <= along <= end:
        misplaced.append(f"{bterm.getName()} on {edge} at {along:.2f}, wants {side} {start:.2f}-{end:.2f}")
item("pin sides", not misplaced, f"{sum(1 for _ in block.getBTerms())} pins" + (f"; {len(misplaced)} wrong, first {misplaced[0]}" if misplaced else ""))

# ROUTING LAYERS
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            found.add(decoder.getLayer().getName())
    return found


limit = TOP_LAYER.get(level, "M6")
supply_limit = TOP_SUPPLY_LAYERS[-1] if top else limit
setting = settings.get("MAX_ROUTING_LAYER", "")
item("routing layer setting", layers.get(setting, 99) <= layers[limit],
     f"MAX_ROUTING_LAYER {setting or 'unset'}, at most {limit}")
above = set()
for bterm in block.getBTerms():
    ceiling = supply_limit if bterm.getSigType() in ("POWER", "GROUND") else limit
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layers.get(box.getTechLayer().getName(), 0) > layers[ceiling]:
                above.add(bterm.getName())
for net in block.getNets():
    ceiling = supply_limit if net.getSigType() in ("POWER", "GROUND") else limit
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and layers.get(box.getTechLayer().getName(), 0) > layers[ceiling]:
                above.add(net.getName())
    if net.getWire() is not None and any(layers.get(name, 0) > layers[ceiling] for name in wire_layers(net.getWire())):
        above.add(net.getName())
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
supply_pin_layers = set(TOP_SUPPLY_LAYERS) if top else {SUPPLY_PIN_LAYER}
item("routing layers", not above and supply_layers and supply_layers <= supply_pin_layers,
     f"signals up to {limit}, supply up to {supply_limit} ({len(above)} above), "
     f"supply pins on {' '.join(sorted(supply_layers)) or 'none'} (wants {' or '.join(sorted(supply_pin_layers))})"
     + (f"; first above: {sorted(above)[0]}" if above else ""))

# SUPPLY GRID
# Each rail's straps on M8 and on M9 must cover the core: their ends and the
# outermost straps no farther from the core edge than the straps' own pitch.
if top:
    grid = []
    short = []
    rails = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for net in rails:
        for layer in TOP_SUPPLY_LAYERS:
            straps = [box_um(box) for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getName() == layer]
            vertical = sum(box[3] - box[1] > box[2] - box[0] for box in straps) > len(straps) / 2
            along, across = (1, 0) if vertical else (0, 1)
            centres = sorted((box[across] + box[across + 2]) / 2 for box in straps)
            if len(centres) < 2:
                short.append(f"{net.getName()} {layer} {len(centres)} straps")
                continue
            pitch = max(second - first for first, second in zip(centres, centres[1:]))
            gaps = [centres[0] - core_box[across], core_box[across + 2] - centres[-1],
                    min(box[along] for box in straps) - core_box[along],
                    core_box[along + 2] - max(box[along + 2] for box in straps)]
            grid.append(f"{net.getName()} {layer} {len(centres)}")
            if max(gaps) > pitch:
                short.append(f"{net.getName()} {layer} leaves {max(gaps):.1f} um to the core edge, pitch {pitch:.1f}")
    item("supply grid", len(rails) >= 2 and not short,
         f"straps on {', '.join(grid) or 'no layer'}" + (f"; short: {'; '.join(short)}" if short else ""))

# SCAN CHAINS
loads = {}
for net in block.getNets():
    loads[net.getName()] = [(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                            if iterm.isInputSignal()]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        name = cell.getMaster().getName()
        source = "CLK" if name.startswith("ICG") else "A"
        if cell.findITerm(source) is None:
            return None
        net = cell.findITerm(source).getNet()
    return None


def next_on_chain(net):
    # follow buffers that repair put on the scan net, up to the next scan input
    found = []
    for inst, pin in loads.get(net.getName(), []):
        if pin == "SI":
            found.append(inst)
        elif inst.getMaster().getName().startswith("BUF") and pin == "A":
            found += next_on_chain(inst.findITerm("Y").getNet())
    return found


def reaches(net, target, depth=0):
    if net.getName() == target.getName():
        return True
    for inst, pin in loads.get(net.getName(), []):
        if depth < 8 and inst.getMaster().getName().startswith("BUF") and pin == "A":
            if reaches(inst.findITerm("Y").getNet(), target, depth + 1):
                return True
    return False


def partition_inputs(net, depth=0):
    # partition pins behind the buffers of a top-level scan port
    found = []
    for inst, pin in loads.get(net.getName(), []):
        if inst.getMaster().isBlock():
            found.append((inst, pin))
        elif depth < 8 and inst.getMaster().getName().startswith("BUF") and pin == "A":
            found += partition_inputs(inst.findITerm("Y").getNet(), depth + 1)
    return found


skip = settings.get("SCAN_SKIP", "").split()
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
scan_in = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                 key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
scan_out = {bterm.getName(): bterm for bterm in block.getBTerms() if re.match(r"scan_out\[\d+\]$", bterm.getName())}
chains = []
problems = []
# In the top, a partition's chains pass through to ports of their own. Each
# must enter exactly one partition scan input and come back out on the
# partition's scan output of the same bit, with only buffers on the way.
passing = []
passing_problems = []
for bterm in scan_in:
    index = re.search(r"\d+", bterm.getName()).group()
    end = scan_out.get(f"scan_out[{index}]")
    entered = partition_inputs(bterm.getNet()) if top and bterm.getNet() is not None else []
    if entered:
        inst, pin = entered[0]
        exit_pin = inst.findITerm(pin.replace("scan_in", "scan_out"))
        if len(entered) > 1 or not re.match(r"scan_in\[\d+\]$", pin):
            passing_problems.append(f"{bterm.getName()} reaches {len(entered)} partition pins, first {inst.getName()}/{pin}")
        elif end is None or exit_pin is None or exit_pin.getNet() is None or not reaches(exit_pin.getNet(), end.getNet()):
            passing_problems.append(f"{inst.getName()}/{pin} does not come back out on scan_out[{index}]")
        passing.append(f"{inst.getName()}/{pin}")
        continue
    chain = []
    net = bterm.getNet()
    while net is not None and len(chain) <= len(flops):
        following = next_on_chain(net)
        if len(following) > 1:
            problems.append(f"{bterm.getName()} branches after {len(chain)} flops")
            break
        if not following:
            break
        chain.append(following[0])
        net = following[0].findITerm("QN").getNet()
    if end is None or net is None or not reaches(net, end.getNet()):
        problems.append(f"chain from {bterm.getName()} does not end on scan_out[{index}]")
    chains.append(chain)
lengths = [len(chain) for chain in chains]
expected_chains = int(settings.get("SCAN_CHAINS", "0"))
longest_allowed = int(settings.get("SCAN_CHAIN_MAX", "1000"))
item("scan chain count", len(chains) == expected_chains and not problems,
     f"{len(chains)} chains of {lengths} flops (settings {expected_chains})" + (f"; {problems[0]}" if problems else ""))
item("scan chain length", bool(lengths) and max(lengths) <= longest_allowed,
     f"longest {max(lengths) if lengths else 0}, at most {longest_allowed}")
crossing = []
for number, chain in enumerate(chains):
    roots = {clock_root(flop) for flop in chain}
    if len(roots) != 1 or None in roots:
        crossing.append(f"chain {number}: {sorted(str(root) for root in roots)}")
item("scan clock domains", chains and not crossing, "one clock domain a chain" + (f"; {crossing[0]}" if crossing else ""))
if top:
    partition_scan_inputs = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in macros
                             for iterm in inst.getITerms() if re.match(r"scan_in\[\d+\]$", iterm.getMTerm().getName())]
    unreached = sorted(set(partition_scan_inputs) - set(passing))
    item("partition scan chains", bool(partition_scan_inputs) and not unreached and not passing_problems,
         f"{len(passing)} ports pass through to {len(partition_scan_inputs)} partition chains"
         + (f"; {passing_problems[0]}" if passing_problems else "")
         + (f"; not fed from a port: {unreached[0]}" if unreached else ""))


def skipped(name):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in skip)


# Registers named by SCAN_SKIP, such as the reset synchronisers, may be plain flops.
on_chain = {flop.getName() for chain in chains for flop in chain}
off_chain = [flop.getName() for flop in flops if flop.getName() not in on_chain and not skipped(flop.getName())]
other_registers = [inst.getName() for inst in insts if re.match(r"D[FHL][FL]", inst.getMaster().getName())
                   and not skipped(inst.getName())]
item("scan coverage", bool(flops) and not off_chain and not other_registers,
     f"{len(on_chain)} of {len(flops)} scan flops on chains, skipped by SCAN_SKIP: {len(flops) - len(on_chain) - len(off_chain)}, "
     f"{len(other_registers)} registers without scan outside SCAN_SKIP"
     + (f"; first off chain {off_chain[0]}" if off_chain else "")
     + (f"; first without scan {other_registers[0]}" if other_registers else ""))
order_file = os.path.join(os.path.dirname(os.path.abspath(args.database)), "scan_chains.json")
try:
    recorded = [chain["flops"] for chain in json.load(open(order_file))["chains"]]
    item("scan chain order file", recorded == [[flop.getName() for flop in chain] for chain in chains],
         f"{order_file} matches the database")
except Exception as error:
    item("scan chain order file", False, f"cannot read {order_file}: {error}")

failed = results.count(False)
print(f"check_floorplan {level}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
