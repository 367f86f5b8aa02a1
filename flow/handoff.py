#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db as kdb

import stamp

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "ocu_hub"
PARTITIONS = ("ocu_bank", "ocu_fetch")
LEVELS = PARTITIONS + (TOP,)
CORNERS = ("SS", "TT", "FF")
FINAL = "6_final"
STAGE_TARGETS = {"3_place": "place", "4_cts": "cts", "5_1_grt": "grt", "6_final": "finish"}

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["check", "collect", "gds"],
                    help="check the inputs, collect the views with their manifest, or check a top layout")
parser.add_argument("layouts", nargs="*", help="gds: the top's layout, then each partition's")
parser.add_argument("--stage", default=FINAL, choices=sorted(STAGE_TARGETS))
parser.add_argument("--views", default=os.path.join(ROOT, "build", "views"))
parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"))
parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff"))
args = parser.parse_args()
final = args.stage == FINAL
manifest = os.path.join(args.out, "MANIFEST.txt")


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def results(level, name):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base", name)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def fail(problems):
    for problem in problems:
        print(f"handoff: {problem}")
    if os.path.exists(manifest):
        os.remove(manifest)
        print(f"handoff: removed the previous {relative(manifest)}")
    print(f"handoff: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, no manifest written")
    sys.exit(1)


# CONSTRAINTS
# The mode files that sign-off reads, and every project file that they
# source. Files sourced from outside the project are named, not delivered.
def constraints_of(level):
    config = os.path.join(ROOT, "signoff", f"{level}.toml")
    with open(config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    files = {}
    outside = []
    for mode in modes:
        pending = list(mode.get("sdc", []))
        while pending:
            name = pending.pop(0)
            path = os.path.normpath(os.path.join(ROOT, name))
            if not path.startswith(ROOT + os.sep):
                if name not in outside:
                    outside.append(name)
                continue
            modes_of = files.setdefault(path, [])
            if mode["name"] not in modes_of:
                modes_of.append(mode["name"])
            if os.path.isfile(path):
                with open(path) as stream:
                    for line in stream:
                        sourced = re.match(r"\s*source\s+(\S+)", line)
                        if sourced:
                            pending.append(sourced.group(1))
    return modes, files, outside


# VIEWS
# One row a file: delivered name, level, kind, corner or mode, source, make
# target that wrote the source.
def views_of(level):
    flow_target = f"{STAGE_TARGETS[args.stage]}-{level}"
    view_target = f"top-views-{level}" if level in PARTITIONS else f"handoff-views-{level}"
    views = []
    if final:
        views.append((f"{level}.gds", level, "GDS", "", os.path.join(ROOT, "build", level, "final.gds"), flow_target))
    views.append((f"{level}.lef", level, "LEF", "", os.path.join(args.views, f"{level}.lef"), view_target))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", level, "Liberty (estimate)", corner,
                      os.path.join(args.views, f"{level}_{corner}.lib"), view_target))
    if final:
        views.append((f"{level}.v", level, "Verilog netlist", "", results(level, "6_final.v"), flow_target))
    modes, files, outside = constraints_of(level)
    mode_files = [name for mode in modes for name in mode.get("sdc", [])]
    for path, modes_of in files.items():
        kind = "SDC" if relative(path) in mode_files else "SDC, sourced"
        views.append((os.path.basename(path), level, kind, ", ".join(modes_of), path, "committed"))
    return views


def parasitics_of(level):
    return {corner: os.path.join(args.signoff, level, "parasitics", f"{corner}.spef") for corner in CORNERS}


def extraction_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                total.update(line)
    return total.hexdigest()


# INPUTS
# Sign-off's parasitics must be newer than the database that it extracted.
def check_inputs(with_top_views):
    problems = []
    for level in LEVELS:
        config = os.path.join(ROOT, "signoff", f"{level}.toml")
        if not os.path.isfile(config):
            problems.append(f"{relative(config)} is missing")
            continue
        modes, files, outside = constraints_of(level)
        if not modes:
            problems.append(f"{relative(config)} names no mode")
        database = results(level, f"{args.stage}.odb")
        if not os.path.isfile(database):
            problems.append(f"{relative(database)} is missing (make {STAGE_TARGETS[args.stage]}-{level})")
        for name, _, kind, _, source, target in views_of(level):
            if level == TOP and target.startswith("handoff-views") and not with_top_views:
                continue
            if not os.path.isfile(source):
                made = "" if target == "committed" else f" (make {target})"
                problems.append(f"{relative(source)} is missing{made}")
        if not final:
            continue
        routed = os.path.join(ROOT, "build", level, "final.odb")
        for corner, source in parasitics_of(level).items():
            folder = os.path.dirname(source)
            if not os.path.isfile(source) and os.path.isdir(folder):
                problems.append(f"{relative(source)} is missing, and {relative(folder)} holds "
                                f"{', '.join(sorted(os.listdir(folder))) or 'nothing'}")
            elif not os.path.isfile(source):
                problems.append(f"{relative(source)} is missing (make signoff-{level})")
            elif os.path.isfile(routed) and os.path.getmtime(source) < os.path.getmtime(routed):
                problems.append(f"{relative(source)} is older than {relative(routed)} (make signoff-{level})")
    if final and not os.path.isfile(results(TOP, "6_final.spef")):
        problems.append(f"{relative(results(TOP, '6_final.spef'))} is missing (make finish-{TOP})")
    return problems


# LAYOUTS
# The top's layout must hold each partition's cell with the outline,
# instances and shapes of the partition's own top cell.
def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{relative(path)} has {len(tops)} top cells"
    return tops[0], None


def cell_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return cell.dbbox(), cell.child_instances(), shapes


def check_top_layout(top_path, partition_paths):
    problems = []
    placements = {}
    layout = kdb.Layout()
    layout.read(top_path)
    top, problem = single_top(layout, top_path)
    if problem:
        return [problem], placements
    for path in partition_paths:
        own = kdb.Layout()
        own.read(path)
        own_top, problem = single_top(own, path)
        if problem:
            problems.append(problem)
            continue
        name = own_top.name
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{relative(top_path)} holds no cell {name}")
            continue
        placements[name] = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placements[name] == 0:
            problems.append(f"{top.name} in {relative(top_path)} does not place {name}")
        box, instances, shapes = cell_content(layout, cell)
        own_box, own_instances, own_shapes = cell_content(own, own_top)
        if cell.is_empty():
            problems.append(f"{name} is empty in {relative(top_path)}, and has {own_instances} instances and "
                            f"{sum(own_shapes.values())} shapes in {relative(path)}")
        elif (box, instances, shapes) != (own_box, own_instances, own_shapes):
            problems.append(f"{name} in {relative(top_path)} differs from {relative(path)}: outline {box} against "
                            f"{own_box}, {instances} instances against {own_instances}, {sum(shapes.values())} "
                            f"shapes against {sum(own_shapes.values())}")
    return problems, placements


def check_level_layout(level, path):
    layout = kdb.Layout()
    layout.read(path)
    top, problem = single_top(layout, path)
    if problem:
        return [problem]
    if top.name != level:
        return [f"the top cell of {relative(path)} is {top.name}, not {level}"]
    if top.is_empty():
        return [f"{level} in {relative(path)} is empty"]
    return []


# CONTENT
# A light look at each file, so that a wrong or truncated source is not
# delivered under a level's name.
def check_content(level, kind, path):
    patterns = {
        "LEF": rf"^MACRO {level}\s*$",
        "Liberty (estimate)": rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
        "Verilog netlist": rf"^module {level}\s*\(",
        "SPEF": rf"^\*DESIGN\s+\"?{level}\"?\s*$",
    }
    if kind not in patterns:
        return []
    with open(path, errors="replace") as stream:
        for line in stream:
            if re.match(patterns[kind], line):
                return []
    return [f"{relative(path)} has no line for {level} of its kind ({kind})"]


def commit():
    git = ["git", "-C", ROOT]
    head = subprocess.run(git + ["rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(git + ["status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + (" with local changes" if status.strip() else "")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n" for row in rows)


# CHECK OF ONE TOP LAYOUT
if args.action == "gds":
    if len(args.layouts) < 2:
        parser.error("gds needs the top's layout and at least one partition's")
    problems, placements = check_top_layout(args.layouts[0], args.layouts[1:])
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)
    for name, count in placements.items():
        print(f"PASS  {name} placed {count} times with the content of its own layout")
    sys.exit(0)

# CHECK OF THE INPUTS
if args.action == "check":
    problems = check_inputs(with_top_views=False)
    if problems:
        fail(problems)
    print(f"handoff: every input of the {args.stage} collection is present")
    sys.exit(0)

# COLLECTION
problems = check_inputs(with_top_views=True)
if problems:
    fail(problems)

views = []
for level in LEVELS:
    views.extend(views_of(level))
extractions = []
if final:
    for level in LEVELS:
        groups = {}
        for corner, source in parasitics_of(level).items():
            groups.setdefault(extraction_digest(source), []).append((corner, source))
        for members in groups.values():
            corners = [corner for corner, _ in members]
            name = f"{level}.spef" if len(groups) == 1 else f"{level}_{'_'.join(corners)}.spef"
            views.append((name, level, "SPEF", ", ".join(corners), members[0][1], f"signoff-{level}"))
        extractions.append((level, len(groups)))
kinds = ("GDS", "LEF", "Liberty (estimate)", "Verilog netlist", "SPEF", "SDC", "SDC, sourced")
views.sort(key=lambda view: (LEVELS.index(view[1]), kinds.index(view[2])))

databases = [results(level, f"{args.stage}.odb") for level in LEVELS]
inputs = sorted({view[4] for view in views}) + databases + [os.path.abspath(__file__)]
revision = commit()
settings = f"stage {args.stage} commit {revision}"
stamp_file = os.path.join(args.out, "stamps", "collect")
delivered = [os.path.join(args.out, view[1], view[0]) for view in views]
current = stamp.digest(inputs, settings, [])
if os.path.isfile(stamp_file) and all(os.path.isfile(path) for path in delivered + [manifest]):
    with open(stamp_file) as stream:
        if stream.read().strip() == current:
            print("handoff: up to date")
            sys.exit(0)

for name, level, kind, _, source, _ in views:
    problems.extend(check_content(level, kind, source))
placements = {}
if final:
    for level in LEVELS:
        problems.extend(check_level_layout(level, os.path.join(ROOT, "build", level, "final.gds")))
    layout_problems, placements = check_top_layout(
        os.path.join(ROOT, "build", TOP, "final.gds"),
        [os.path.join(ROOT, "build", partition, "final.gds") for partition in PARTITIONS])
    problems.extend(layout_problems)
if problems:
    fail(problems)

# COPIES
if os.path.exists(manifest):
    os.remove(manifest)
for level in LEVELS:
    shutil.rmtree(os.path.join(args.out, level), ignore_errors=True)
    os.makedirs(os.path.join(args.out, level))
file_rows = [("file", "level", "kind", "corner or mode", "made by", "sha256")]
for (name, level, kind, what, source, target), path in zip(views, delivered):
    shutil.copyfile(source, path)
    digest = sha256(path)
    if digest != sha256(source):
        fail([f"{relative(source)} changed while it was copied"])
    file_rows.append((f"{level}/{name}", level, kind, what or "-", target, digest))

database_rows = [("level", "database", "sha256")]
for level, database in zip(LEVELS, databases):
    database_rows.append((level, relative(database), sha256(database)))

# MANIFEST
lines = []
if not final:
    lines.append(f"TRIAL COLLECTION FROM {args.stage}, NOT A HAND-OFF. GDS, netlists and parasitics come only "
                 f"from {FINAL}, so none is here.\n\n")
lines.append(f"Hand-off views of {TOP} and its partitions {' and '.join(PARTITIONS)}\n\n")
lines.append(f"Every file was collected by make handoff from the checkout at commit {revision}, from each level's "
             f"{args.stage} database below.\n\n")
lines.append("Databases\n\n")
lines.append(table(database_rows))
lines.append("\nFiles\n\n")
lines.append(table(file_rows))
lines.append("\nNotes\n\n")
if final:
    lines.append("- Each level's GDS, netlist and LEF come from its 6_final database. The LEF is an abstract written "
                 "with write_abstract_lef.\n")
    placed = " and ".join(f"{name} ({count} {'placement' if count == 1 else 'placements'})"
                          for name, count in placements.items())
    lines.append(f"- {TOP}.gds holds {placed}, each with the outline, instances and shapes of the partition's own "
                 f"final GDS, read with klayout.\n")
    lines.append(f"- {TOP}.v holds the partitions as instances only. Their netlists are "
                 f"{' and '.join(f'{partition}/{partition}.v' for partition in PARTITIONS)}.\n")
parasitics = "the flow's extraction (6_final.spef)" if final else "placement parasitics (estimate_parasitics)"
clocks = "ideal clocks" if args.stage == "3_place" else "propagated clocks"
lines.append(f"- Every Liberty file is an estimate, and so is every timing figure taken from one, because the "
             f"fakeram SRAMs have a single typical view that serves every corner. Each file was written in an "
             f"openroad session with only its own corner loaded, with {parasitics} and {clocks}, from the func "
             f"constraints read without set_driving_cell. The top's sessions read the partitions' Liberty files of "
             f"the same corner.\n")
single = [f"{level}.spef" for level, groups in extractions if groups == 1]
if single:
    lines.append(f"- {' and '.join(single)}: sign-off wrote the same parasitics for SS, TT and FF (the three files "
                 f"differ only in their *DATE line), since ASAP7 has one RC rule set, so each is one extraction "
                 f"that serves every corner.\n")
for level, groups in extractions:
    if groups > 1:
        lines.append(f"- {level} has {groups} different extractions from sign-off, each named by the corners that "
                     f"it serves.\n")
if final:
    lines.append("- Every SPEF comes from the level's own sign-off run (build/signoff/LEVEL/parasitics) and is "
                 "newer than the database it was extracted from (build/LEVEL/final.odb). A partition's SPEF holds "
                 "the partition's own nets and is read once for each of its instances in the top (read_spef -path "
                 "u_bank0, for example). The top's holds the top's nets.\n")
lines.append("- The SDC files are the mode constraints that sign-off reads, and they source their other files by "
             "path from the project's root.\n")
for level in LEVELS:
    modes, files, outside = constraints_of(level)
    mode_files = [name for mode in modes for name in mode.get("sdc", [])]
    shared = [relative(path) for path in files if relative(path) not in mode_files]
    needs = [f"{name} (delivered)" for name in shared] + [f"{name} (outside the project, not delivered)"
                                                         for name in outside]
    if needs:
        lines.append(f"- The mode constraints of {level} source {' and '.join(needs)}.\n")

temporary = manifest + ".tmp"
with open(temporary, "w") as stream:
    stream.write("".join(lines))
os.replace(temporary, manifest)
os.makedirs(os.path.dirname(stamp_file), exist_ok=True)
with open(stamp_file, "w") as stream:
    stream.write(current + "\n")
print(f"handoff: {len(views)} files of {len(LEVELS)} levels in {relative(args.out)}, manifest {relative(manifest)}")
