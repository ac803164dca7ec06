#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

STAGES = ["floorplan", "scan", "pdn", "global", "clone", "place", "cts", "route", "eco", "final"]

CLASSES = [
    "scan swap",
    "port buffers",
    "electrical repair",
    "clock tree",
    "hold, SRAM inputs",
    "hold, scan links",
    "hold, other",
    "setup repair, buffers",
    "setup repair, gates",
    "setup repair, resizing",
    "antenna diodes",
    "tie cells",
    "register copies",
    "routed ECO",
    "unclassified",
]
SEPARATE = ["fill", "tap"]

# Instance names that the layout tool gives the cells it inserts
TOOL_NAMES = [
    (r"input\d+", "port buffers"),
    (r"output\d+", "port buffers"),
    (r"(load_slew|fanout|max_cap)\d+", "electrical repair"),
    (r"hold\d+", "hold"),
    (r"rebuffer\d+", "setup repair, buffers"),
    (r"remap\d+", "setup repair, gates"),
]


class Cell:
    def __init__(self, master, loads="-", source="-"):
        self.master = master
        self.loads = set(loads.split(",")) if loads != "-" else set()
        self.source = source


def fail(message):
    print(f"cell_growth: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
def read_masters(path):
    masters = {}
    with open(path) as file:
        for line in file:
            name, role, area = line.split()
            masters[name] = (role, float(area))
    return masters


def read_netlist(path):
    cells = {}
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = Cell(match.group(1))
    if not cells:
        fail(f"no instances in {path}")
    return cells


def read_dump(path):
    cells = {}
    with open(path) as file:
        header = file.readline().split()
        if len(header) != 4 or header[0] != "database":
            fail(f"{path} has no database line")
        _, database, size, mtime = header
        if not os.path.exists(database):
            fail(f"{path} was written from {database}, which is gone")
        status = os.stat(database)
        if status.st_size != int(size) or int(status.st_mtime) != int(mtime):
            fail(f"{path} is older than {database}: dump it again")
        for number, line in enumerate(file, 2):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            name, master, _, loads, source = fields
            cells[name.replace("\\", "")] = Cell(master, loads, source)
    return cells


# CLASSES
def tool_class(name):
    for pattern, label in TOOL_NAMES:
        if re.fullmatch(pattern, name):
            return label
    return None


# Clock buffers are known by their loads, so a buffer that the clock stage puts on a small clock net counts too.
def added_class(stage, name, cell, role):
    if role in SEPARATE:
        return role
    if stage == "eco":
        return "routed ECO"
    if stage == "clone" and re.search(r"_clone\d+$", name):
        return "register copies"
    if role == "antenna":
        return "antenna diodes"
    if role == "tie":
        return "tie cells"
    label = tool_class(name)
    if role == "repeater":
        if cell.loads == {"clock"}:
            return "clock tree"
        if label == "hold":
            if "macro" in cell.loads:
                return "hold, SRAM inputs"
            if cell.loads == {"scd"}:
                return "hold, scan links"
            return "hold, other"
        if label == "port buffers":
            if name.startswith("input") and cell.source == "port":
                return label
            if name.startswith("output") and "port" in cell.loads:
                return label
            return "unclassified"
        if label in ("electrical repair", "setup repair, buffers", "setup repair, gates"):
            return label
    if role == "logic" and label == "setup repair, gates":
        return label
    return "unclassified"


# Synthesized cells leave only when the placer's timing repair or the setup repair removes buffers or rebuilds
# logic, or when constants get tie cells of their own.
def removed_class(stage, role, cell, origin):
    if stage == "eco":
        return "routed ECO"
    if stage == "clone":
        return "register copies"
    if origin is not None:
        return origin
    if role == "tie" or (role == "repeater" and cell.source == "tie"):
        return "tie cells"
    if role == "repeater":
        return "setup repair, buffers"
    if role == "logic":
        return "setup repair, gates"
    return "unclassified"


# A resized cell stays in the class that added it. Resized synthesized cells count as setup repair, although the
# electrical repair at placement and at the clock tree also resizes a few, which the databases cannot tell apart.
def resized_class(stage, old_role, new_role, origin):
    if old_role == "flop" and new_role == "scan_flop":
        return "scan swap"
    if stage == "eco":
        return "routed ECO"
    if old_role != new_role:
        return "unclassified"
    if origin is not None:
        return origin
    if new_role in ("logic", "repeater", "flop", "scan_flop"):
        return "setup repair, resizing"
    return "unclassified"


# GROWTH BY STAGE
def growth(netlist, dumps, masters):
    added = defaultdict(int)
    removed = defaultdict(int)
    resized = defaultdict(int)
    area = defaultdict(float)
    members = defaultdict(list)
    origin = {}

    def role_of(cell):
        if cell.master not in masters:
            fail(f"master {cell.master} is not in the masters list")
        return masters[cell.master][0]

    def area_of(cell):
        return masters[cell.master][1]

    previous = netlist
    for stage in STAGES:
        current = dumps[stage]
        for name, cell in current.items():
            old = previous.get(name)
            if old is None:
                label = added_class(stage, name, cell, role_of(cell))
                origin[name] = label
                added[label, stage] += 1
                area[label, stage] += area_of(cell)
                members[label].append((stage, "added", name))
            elif old.master != cell.master:
                label = resized_class(stage, role_of(old), role_of(cell), origin.get(name))
                resized[label, stage] += 1
                area[label, stage] += area_of(cell) - area_of(old)
                members[label].append((stage, "resized", name))
        for name, old in previous.items():
            if name not in current:
                label = removed_class(stage, role_of(old), old, origin.get(name))
                removed[label, stage] += 1
                area[label, stage] -= area_of(old)
                members[label].append((stage, "removed", name))
        previous = current
    return added, removed, resized, area, members


# TABLES
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{widths[0]}}" if i == 0 else f"{text:>{widths[i]}}"
                             for i, text in enumerate(header)), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{widths[0]}}" if i == 0 else f"{text:>{widths[i]}}"
                               for i, text in enumerate(row)))
    lines.append(rule)
    return "\n".join(lines)


def signed(value, digits=0):
    return f"{value:+,.{digits}f}" if round(value, digits) else "0"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def totals(cells, masters, roles):
    count = sum(1 for cell in cells.values() if masters[cell.master][0] in roles)
    return count, sum(masters[cell.master][1] for cell in cells.values() if masters[cell.master][0] in roles)


def report(netlist, dumps, masters, added, removed, resized, area):
    counted = {"logic", "repeater", "flop", "scan_flop", "tie", "antenna", "unknown"}
    synth_count, synth_area = totals(netlist, masters, counted)
    final_count, final_area = totals(dumps[STAGES[-1]], masters, counted)
    grown_count = final_count - synth_count
    grown_area = final_area - synth_area

    print(heading("Cell growth after synthesis", "="))
    print(f"Synthesized netlist: {synth_count:,} cells, {synth_area:,.0f} um2. Final database: {final_count:,} "
          f"cells, {final_area:,.0f} um2, without fill, tap cells and macros. Growth: {grown_count:+,} cells "
          f"({100 * grown_count / synth_count:+.1f}%), {grown_area:+,.0f} um2 ({100 * grown_area / synth_area:+.1f}%).\n")

    def net(label, stage):
        return added[label, stage] - removed[label, stage]

    print(heading("Cells added by stage", "-"))
    rows = [[label] + [signed(net(label, stage)) for stage in STAGES] + [signed(sum(net(label, s) for s in STAGES))]
            for label in CLASSES]
    rows.append(["total"] + [signed(sum(net(label, stage) for label in CLASSES)) for stage in STAGES]
                + [signed(sum(net(label, s) for label in CLASSES for s in STAGES))])
    print(table(["class"] + STAGES + ["total"], rows) + "\n")

    print(heading("Area added by stage, um2", "-"))
    rows = [[label] + [signed(area[label, stage]) for stage in STAGES] + [signed(sum(area[label, s] for s in STAGES))]
            for label in CLASSES]
    rows.append(["total"] + [signed(sum(area[label, stage] for label in CLASSES)) for stage in STAGES]
                + [signed(sum(area[label, s] for label in CLASSES for s in STAGES))])
    print(table(["class"] + STAGES + ["total"], rows) + "\n")

    print(heading("Growth by class", "-"))
    rows = []
    for label in CLASSES + SEPARATE:
        label_area = sum(area[label, s] for s in STAGES)
        share = f"{100 * label_area / grown_area:.1f}" if label in CLASSES and grown_area else "-"
        rows.append([label, f"{sum(added[label, s] for s in STAGES):,}", f"{sum(removed[label, s] for s in STAGES):,}",
                     f"{sum(resized[label, s] for s in STAGES):,}", signed(sum(net(label, s) for s in STAGES)),
                     signed(label_area), share])
    print(table(["class", "added", "removed", "resized", "cells", "area um2", "% of area"], rows))
    print("\nFill and tap cells are not counted in the totals.")

    class_count = sum(net(label, s) for label in CLASSES for s in STAGES)
    class_area = sum(area[label, s] for label in CLASSES for s in STAGES)
    if class_count != grown_count or abs(class_area - grown_area) > 0.5:
        fail(f"the classes add up to {class_count:+,} cells and {class_area:+,.1f} um2, "
             f"not {grown_count:+,} and {grown_area:+,.1f}")
    unclassified = sum(added["unclassified", s] + removed["unclassified", s] + resized["unclassified", s]
                       for s in STAGES)
    return unclassified


def main():
    parser = argparse.ArgumentParser(description="Cell growth by class from synthesis to the final database")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("dumps", help="folder of the stage dumps and masters.txt")
    parser.add_argument("--list", metavar="CLASS", help="also list the instances of one class")
    arguments = parser.parse_args()

    masters_file = os.path.join(arguments.dumps, "masters.txt")
    if not os.path.exists(masters_file):
        fail(f"{masters_file} is missing")
    masters = read_masters(masters_file)
    netlist = read_netlist(arguments.netlist)
    dumps = {}
    for stage in STAGES:
        path = os.path.join(arguments.dumps, f"{stage}.txt")
        if not os.path.exists(path):
            fail(f"no dump of stage {stage}: {path}")
        dumps[stage] = read_dump(path)

    added, removed, resized, area, members = growth(netlist, dumps, masters)
    unclassified = report(netlist, dumps, masters, added, removed, resized, area)
    if arguments.list:
        if arguments.list not in CLASSES + SEPARATE:
            fail(f"no class '{arguments.list}'")
        print()
        for stage, change, name in members[arguments.list]:
            print(f"{stage} {change} {name}")
    if unclassified:
        for stage, change, name in members["unclassified"][:20]:
            print(f"unclassified: {stage} {change} {name}", file=sys.stderr)
        fail(f"{unclassified} cells are unclassified")


if __name__ == "__main__":
    main()
