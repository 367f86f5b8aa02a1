import re
import sys

from openroad import Design, Tech

HALO = 2.0  # um around every SRAM, kept free of rows and cells
SITE_WIDTH = 0.054
MACRO_PIN_GRID = 0.048  # M4 pitch, which puts the SRAM pins on tracks
TRACK = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_SIZE = {"M3": (0.018, 0.192), "M4": (0.192, 0.024), "M5": (0.024, 0.192), "M6": (0.192, 0.032)}

level, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_left = core.xMin() / dbu
core_right = core.xMax() / dbu
core_bottom = core.yMin() / dbu
core_top = core.yMax() / dbu
design.evalTclString("suppress_message PPL 70")


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 3)


def snap_down(value, grid):
    return round((round(value / grid, 6) // 1) * grid, 3)


def macros(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if not found:
        raise SystemExit(f"floorplan: no instance of {master_name}")
    return sorted(found, key=lambda inst: inst.getName())


def place_macro(inst, x, y, orient="MY"):
    master = inst.getMaster()
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    halo = round(HALO * dbu)
    inst.setHalo(halo, halo, halo, halo, False)
    print(f"macro {inst.getName()} {master.getName()} at {x:.3f} {y:.3f} {orient}")
    return x + master.getWidth() / dbu, y + master.getHeight() / dbu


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


def slice_of(name, part, parts):
    bits = bus(name)
    width = len(bits) // parts
    return bits[part * width:(part + 1) * width]


def place_pins(names, edge, start, end, layers):
    # Pins are spread evenly from start to end along the edge, on tracks of
    # the given layers in turn, so that neighbours on one layer stay apart.
    step = (end - start) / max(len(names), 1)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = TRACK[layer]
        along = snap_down(start + step * (index + 0.5) - offset, pitch) + offset
        width, height = PIN_SIZE[layer]
        if edge == "south":
            x, y = along, die.yMin() / dbu
        elif edge == "north":
            x, y = along, die.yMax() / dbu
        elif edge == "west":
            x, y = die.xMin() / dbu, along
        else:
            x, y = die.xMax() / dbu, along
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
            f" -pin_size {{{width} {height}}} -force_to_die_boundary"
        )
    print(f"pins {len(names)} on the {edge} edge from {start:.2f} to {end:.2f} um on {' '.join(layers)}")


def floorplan_bank():
    # SRAM COLUMNS
    # The entry SRAM takes the south end of the far (west) edge and the two
    # waiter SRAMs stand above it. The tag SRAM forms a second column beside
    # the waiters, so that tag and entry pins (the B1 path) face the logic
    # directly, and the waiter pins reach it over the tag SRAM on M5 and M6.
    # Every SRAM is mirrored so that its pins face east.
    entry = macros("fakeram_256x64")[0]
    waiters = macros("fakeram7_256x34")
    tag = macros("fakeram_256x128")[0]
    entry_right, entry_top = place_macro(entry, core_left, snap_up(core_bottom, MACRO_PIN_GRID))
    waiter_bottom = snap_up(entry_top + 2 * HALO, MACRO_PIN_GRID)
    tag_bottom = waiter_bottom
    for waiter in waiters:
        waiter_right, waiter_top = place_macro(waiter, core_left, waiter_bottom)
        waiter_bottom = snap_up(waiter_top + 2 * HALO, MACRO_PIN_GRID)
    if waiter_top + HALO > core_top:
        raise SystemExit("floorplan: the core is too short for the SRAM column")
    tag_right, _ = place_macro(tag, snap_up(waiter_right + 2 * HALO, SITE_WIDTH), tag_bottom)
    logic_left = entry_right + HALO

    # CROSSBAR, CLOCK AND REGISTER PINS ON THE SOUTH EDGE
    # The response leaves west of the clock and the check enters east of it,
    # all east of the entry SRAM.
    south = (bus("rsp_valid") + bus("rsp_port") + bus("rsp_data") + bus("clk")
             + bus("chk_valid") + bus("chk_data") + bus("chk_credit") + bus("rsp_ack")
             + bus("rst_n") + bus("enable") + bus("table_limit")
             + bus("idle") + bus("cnt_hit") + bus("cnt_miss") + bus("cnt_parity") + bus("scan_en"))
    place_pins(south, "south", logic_left, core_right, ["M5"])

    # SCAN PINS
    # Each chain covers one strip of the logic, west to east, so its input and
    # output sit under the middle of that strip, on M3 beside the M5 pins.
    scan_in = bus("scan_in")
    scan_out = bus("scan_out")
    strip = (core_right - logic_left) / len(scan_in)
    for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
        middle = logic_left + strip * (chain + 0.5)
        place_pins([first, last], "south", middle - 0.2, middle + 0.2, ["M3"])

    # FETCH PINS AT THE NORTH-EAST CORNER
    # The corner faces fetch-and-commit in banks 0 and 1; banks 2 and 3 are
    # the same layout mirrored, so their corner faces it too.
    north = (bus("miss_valid") + bus("miss_pend") + bus("miss_gn") + bus("miss_credit")
             + bus("fill_valid") + bus("fill_pend") + bus("fill_entry") + bus("fill_error")
             + bus("fill_done") + bus("chg_valid") + bus("chg_op") + bus("chg_gn")
             + bus("chg_entry") + bus("chg_ack"))
    place_pins(north, "north", core_right - len(north) * 0.1, core_right, ["M5", "M3"])


def floorplan_fetch():
    # PARK STACK
    # Both park SRAMs stand in the south-east corner, beat 1 below beat 0, with
    # the tracker between them. Their pins face west, so the logic is one
    # area: a strip beside the stack and the north part across the full width.
    # The tracker's word index selects the entry from the whole pin column of
    # both park SRAMs in the send stage, so the tracker sits at the column's
    # middle and on its west edge, which shortens that select's longest wire
    # by about half (runs/closure.rst).
    park = macros("fakeram7_64x256")
    tracker = macros("fakeram7_64x28")[0]
    park_width = park[0].getMaster().getWidth() / dbu
    left = snap_down(core_right - park_width, SITE_WIDTH)
    if left - HALO - core_left < 14.0:
        raise SystemExit("floorplan: rows beside the park stack would be under 14 um")
    bottom = snap_up(core_bottom, MACRO_PIN_GRID)
    beat_1, beat_0 = reversed(park)
    _, top = place_macro(beat_1, left, bottom, "R0")
    bottom = snap_up(top + 2 * HALO, MACRO_PIN_GRID)
    _, top = place_macro(tracker, left, bottom, "R0")
    bottom = snap_up(top + 2 * HALO, MACRO_PIN_GRID)
    _, stack_top = place_macro(beat_0, left, bottom, "R0")
    logic_right = left - HALO

    # AXI AND SECURITY PINS ON THE NORTH EDGE
    # M3 and M5 take pins in turn. From west to east: security, write address,
    # read address, write response, read data, write data. The read data
    # channel (267 inputs, each registered with a reset gate and given hold
    # buffers against the 20 ps input hold budget) once took the east end,
    # where it met the ports of banks 2 and 3: the 9 x 8 um there held 521
    # cells at 100% of its area, and detailed routing left 55 of its 60
    # violations in it (runs/closure.rst). It now takes the middle, nearer the
    # park SRAMs' pins on the stack's west face, and the write data channel,
    # registered outputs without hold buffers, takes the east end.
    channels = {
        "aw": ("awvalid", "awready", "awid", "awaddr", "awlen", "awsize", "awburst", "awlock",
               "awcache", "awprot", "awqos", "awregion"),
        "w": ("wvalid", "wready", "wdata", "wstrb", "wlast"),
        "b": ("bvalid", "bready", "bid", "bresp"),
        "ar": ("arvalid", "arready", "arid", "araddr", "arlen", "arsize", "arburst", "arlock",
               "arcache", "arprot", "arqos", "arregion"),
        "r": ("rvalid", "rready", "rid", "rdata", "rresp", "rlast"),
    }
    axi = [bus(f"axi_{name}") for channel in ("aw", "ar", "b", "r", "w") for name in channels[channel]]
    security = [bus(f"sec_{name}") for name in (
        "cmd_valid", "cmd_ready", "cmd_data", "ack_valid", "ack_ready", "ack_data")]
    north = sum(security, []) + sum(axi, [])
    place_pins(north, "north", core_left, core_right, ["M5", "M3"])

    # BANK PORTS AT THE NORTH END OF THE SIDE EDGES
    # Banks 0 and 1 lie to the west, banks 2 and 3 to the east. The outer bank,
    # whose bus comes along the north strip, takes the pins nearest to it. The
    # two groups share the east edge above the park stack and its halo (once
    # 9.5 um each, from 115 um up), and the west edge takes the same heights.
    ports = ("miss_valid", "miss_pend", "miss_gn", "miss_credit", "fill_valid", "fill_pend",
             "fill_entry", "fill_error", "fill_done", "chg_valid", "chg_op", "chg_gn",
             "chg_entry", "chg_ack")
    group_height = (core_top - (stack_top + HALO) - 1.0) / 2
    for edge, banks in (("west", (0, 1)), ("east", (3, 2))):
        top = core_top
        for bank in banks:
            names = sum((slice_of(port, bank, 4) for port in ports), [])
            place_pins(names, edge, top - group_height, top, ["M4", "M6"])
            top -= group_height + 1.0

    # CLOCK, RESET, REGISTER AND SCAN PINS ON THE SOUTH EDGE, WEST OF THE STACK
    south = (bus("rst_n") + bus("enable") + bus("table_base") + bus("table_limit") + bus("clk")
             + bus("idle") + bus("cnt_read_err") + bus("cnt_write_err") + bus("scan_en"))
    place_pins(south, "south", core_left, logic_right, ["M5"])
    scan_in = bus("scan_in")
    scan_out = bus("scan_out")
    step = (logic_right - core_left) / len(scan_in)
    for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
        middle = core_left + step * (chain + 0.5)
        place_pins([first, last], "south", middle - 0.2, middle + 0.2, ["M3"])


if level == "ocu_bank":
    floorplan_bank()
elif level == "ocu_fetch":
    floorplan_fetch()
else:
    raise SystemExit(f"floorplan: unknown partition {level}")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getFirstPinPlacementStatus() == "NONE"]
if unplaced:
    raise SystemExit(f"floorplan: {len(unplaced)} pins unplaced, first {unplaced[0]}")
design.writeDb(target)
