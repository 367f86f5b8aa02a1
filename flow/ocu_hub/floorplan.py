import re
import sys

from openroad import Design, Tech

HALO = 2.0  # um around every partition, kept free of rows and cells
CHANNEL = 4.0  # um at least between partitions: two halos, so no row lies in a channel
FETCH_CHANNEL = 8.0  # um beside u_fetch, whose side edges take the bank buses
SOUTH_STRIP = 29.952  # um to the partition row, a multiple of 0.192 so that M4 and M6 pins stay on tracks
TRACK = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
         "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_SIZE = {"M3": (0.018, 0.192), "M4": (0.192, 0.024), "M5": (0.024, 0.192),
            "M6": (0.192, 0.032), "M7": (0.032, 0.192)}

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu
design.evalTclString("suppress_message PPL 70")


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 3)


def snap_down(value, grid):
    return round((round(value / grid, 6) // 1) * grid, 3)


def partition(name):
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().isBlock():
        raise SystemExit(f"floorplan: no partition {name}")
    return inst


def bus(name):
    pattern = re.compile(re.escape(name) + r"(\[(\d+)\])?$")
    bits = []
    for bterm in block.getBTerms():
        match = pattern.match(bterm.getName())
        if match:
            bits.append((int(match.group(2) or 0), bterm.getName()))
    if not bits:
        raise SystemExit(f"floorplan: no port {name}")
    return [bit_name for _, bit_name in sorted(bits)]


def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def place_pin(name, layer, edge, along):
    offset, pitch = TRACK[layer]
    along = snap_down(along - offset, pitch) + offset
    width, height = PIN_SIZE[layer]
    x, y = {"south": (along, die.yMin() / dbu), "north": (along, die.yMax() / dbu),
            "west": (die.xMin() / dbu, along), "east": (die.xMax() / dbu, along)}[edge]
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{{width} {height}}} -force_to_die_boundary"
    )


def place_pins(names, edge, start, end, layers):
    # Pins are spread evenly from start to end along the edge. Each layer takes
    # a share of them in proportion to its pitch, so that neighbours on one
    # layer are at least two tracks apart, and pins keep their order.
    weights = [1.0 / TRACK[layer][1] for layer in layers]
    shares = [len(names) * weight / sum(weights) for weight in weights]
    counts = [0] * len(layers)
    chosen = []
    for index in range(len(names)):
        layer = max(range(len(layers)), key=lambda k: shares[k] * (index + 1) / len(names) - counts[k])
        counts[layer] += 1
        chosen.append(layer)
    placed = [0] * len(layers)
    for name, layer in zip(names, chosen):
        step = (end - start) / counts[layer]
        if step < 2 * TRACK[layers[layer]][1]:
            raise SystemExit(f"floorplan: {counts[layer]} pins on {layers[layer]} do not fit "
                             f"between {start:.2f} and {end:.2f} um")
        place_pin(name, layers[layer], edge, start + step * (placed[layer] + 0.5))
        placed[layer] += 1
    print(f"pins {len(names)} on the {edge} edge from {start:.2f} to {end:.2f} um on "
          + ", ".join(f"{layer} {count}" for layer, count in zip(layers, counts)))


def place_partition(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    halo = round(HALO * dbu)
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    print(f"partition {inst.getName()} {inst.getMaster().getName()} {orient} "
          f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")
    return box.xMax() / dbu


# PARTITION ROW
# West to east: bank 0, bank 1, fetch-and-commit, bank 2, bank 3. Banks 2 and
# 3 are mirrored, so that the fetch pins, at the north-east corner of the
# bank's own layout, face fetch-and-commit in every copy. The row is centred in
# the die.
# Fetch-and-commit takes 266 bank bus pins on each side edge, all within 21 um
# below its top, and every one of those nets comes down the channel beside it
# from the north strip. In 4 um channels they overflowed at global routing,
# since only M3, M5 and M7 run down a channel, so these two channels are 8 um.
# An unmirrored partition keeps its M3 and M5 pins on tracks when its x is a
# multiple of 0.144 um. A mirrored bank can have only one of the two on
# tracks, since no mirror axis maps the M3 and the M5 track grids both onto
# themselves. Its M5 pins (crossbar and fetch buses) are put on tracks, and x
# is picked so that its M3 pins lie 6 nm beside theirs, the least possible.
row = [("u_bank0", "R0"), ("u_bank1", "R0"), ("u_fetch", "R0"), ("u_bank2", "MY"), ("u_bank3", "MY")]
insts = [partition(name) for name, _ in row]
widths = [inst.getMaster().getWidth() / dbu for inst in insts]
height = max(inst.getMaster().getHeight() / dbu for inst in insts)
if SOUTH_STRIP + height > die_height:
    raise SystemExit("floorplan: the die is too short for the partition row")
channels = [FETCH_CHANNEL if "u_fetch" in (row[index][0], row[index + 1][0]) else CHANNEL
            for index in range(len(row) - 1)] + [0.0]
west = (die_width - sum(widths) - sum(channels)) / 2
if west < HALO + core.xMin() / dbu:
    raise SystemExit("floorplan: the die is too narrow for the partition row")
x = west
boxes = {}
for inst, (name, orient), width, channel in zip(insts, row, widths, channels):
    if orient == "R0":
        x = snap_up(x, 0.144)
    else:
        x = round(snap_up(x + width - 0.024, 0.048) - width + 0.024, 3)
        while abs(round((x + width) % 0.036, 3) - 0.018) > 0.006:
            x = round(x + 0.048, 3)
    left = x
    x = place_partition(inst, left, SOUTH_STRIP, orient)
    boxes[name] = (left, x)
    x += channel
if x > die_width - HALO - core.xMin() / dbu:
    raise SystemExit("floorplan: the partition row runs past the die")

# REQUESTER PORTS ON THE SOUTH EDGE
# Port N sits under bank N, whose strip of the south region holds its port
# registers. Each partition's scan pins follow on M3 under the partition.
for port, bank in enumerate(["u_bank0", "u_bank1", "u_bank2", "u_bank3"]):
    left, right = boxes[bank]
    prefix = f"l2s{port}_"
    names = (bus(prefix + "req_valid") + bus(prefix + "req_ready") + bus(prefix + "req_data")
             + bus(prefix + "rsp_valid") + bus(prefix + "rsp_ready") + bus(prefix + "rsp_data"))
    place_pins(names, "south", left + 2.0, right - 2.0, ["M5"])

scan_slices = {"u_bank0": (0, 5), "u_bank1": (6, 11), "u_bank2": (12, 17), "u_bank3": (18, 23), "u_fetch": (24, 27)}
for name, (first, last) in scan_slices.items():
    left, right = boxes[name]
    names = [pin for pair in zip(bits("scan_in", first, last), bits("scan_out", first, last)) for pin in pair]
    place_pins(names, "south", left + 2.0, right - 2.0, ["M3"])

# CLOCK, RESET AND TEST CONTROLS AT MID-SOUTH
# The clock root stands under u_fetch, at the middle of the die.
middle = die_width / 2
place_pin("clk", "M5", "south", middle)
place_pins(bus("rst_n") + bus("scan_en") + bus("test_mode"), "south", middle + 1.0, middle + 3.0, ["M5"])

# TOP SCAN CHAINS
# The five hub clock chains each cover a fifth of the die, west to east, and
# take their pins under the middle of it.
for chain in range(5):
    centre = die_width * (chain + 0.5) / 5
    place_pins([f"scan_in[{28 + chain}]", f"scan_out[{28 + chain}]"], "south", centre + 4.0, centre + 4.6, ["M3"])

# REGISTER PORT ON THE WEST EDGE
# The APB pins, pclk and presetn sit beside the south strip, where the APB
# slave and the register file are placed. The pclk chain ends there too.
apb = (bus("apb_psel") + bus("apb_penable") + bus("apb_pwrite") + bus("apb_paddr") + bus("apb_pwdata")
       + bus("pclk") + bus("presetn") + bus("apb_prdata") + bus("apb_pready") + bus("apb_pslverr")
       + ["scan_in[33]", "scan_out[33]"])
place_pins(apb, "west", core.yMin() / dbu + 1.0, SOUTH_STRIP - HALO - 1.0, ["M4", "M6"])

# TABLE AND SECURITY PORTS ON THE NORTH EDGE
# Above u_fetch, in the order of fetch-and-commit's own north pins, on M5 and
# M7 so that each pin has two tracks of its layer.
axi = [bus(f"axi_{name}") for name in (
    "awvalid", "awready", "awid", "awaddr", "awlen", "awsize", "awburst", "awlock",
    "awcache", "awprot", "awqos", "awregion",
    "wvalid", "wready", "wdata", "wstrb", "wlast",
    "bvalid", "bready", "bid", "bresp",
    "arvalid", "arready", "arid", "araddr", "arlen", "arsize", "arburst", "arlock",
    "arcache", "arprot", "arqos", "arregion",
    "rvalid", "rready", "rid", "rdata", "rresp", "rlast")]
security = [bus(f"sec_{name}") for name in (
    "cmd_valid", "cmd_ready", "cmd_data", "ack_valid", "ack_ready", "ack_data")]
left, right = boxes["u_fetch"]
place_pins(sum(security, []) + sum(axi, []), "north", left + 1.08, right - 1.08, ["M5", "M7"])

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getFirstPinPlacementStatus() == "NONE"]
if unplaced:
    raise SystemExit(f"floorplan: {len(unplaced)} pins unplaced, first {unplaced[0]}")
design.writeDb(target)
