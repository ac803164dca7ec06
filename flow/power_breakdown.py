#!/usr/bin/env python3
"""Split the sign-off power check's per-instance table by cell class, by unit and by register group.

Inputs are the power check's instance table (instance, cell, internal, switching, leakage, total in watts), the
activity that it was computed with (a Tcl file of rate and duty per pin) and the clock branches of the same
database (flow/clock_branches.tcl). The clock part of a register group is estimated from the flops of the design
whose D and Q never toggle and whose clock runs at a fifth of the full rate or more: their power per clock
transition, per cell, is what an idle clocked flop costs (leakage is then a small part of it), and a
group's clock part is that figure times its flops' clock rates. The rest of the group's power follows its data.

Writes a text report and, with --csv, the register groups as a table.
"""
import argparse
import collections
import csv
import re
import statistics
import sys

FLOP = re.compile(r"^sg13g2_(s?dfr|dfr|sdf|df)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{([^ ]+) ([^ }]+)\}$')


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """The unit of an instance from its hierarchical name; flat names belong to the top level."""
    match = re.match(r"^g_hyp\[(\d+)\]\.(u_\w+)\.", name)
    if match:
        return match.group(2)[2:], int(match.group(1))
    match = re.match(r"^(u_\w+)\.", name)
    if match:
        return match.group(1)[2:], None
    return "top", None


def group_of(name):
    """The register group of a flop: its register's name with bit indices taken out. The bank queue entries are
    split by role (the flattened index holds role, entry and bit)."""
    base = re.sub(r"\$_.*$", "", name)
    match = re.match(r"^(g_hyp\[\d+\]\.u_bank\.entry)\[(\d+)\]$", base)
    if match:
        return "bank.entry.role%d" % (int(match.group(2)) // 384)
    unit, _ = unit_of(name)
    base = re.sub(r"^g_hyp\[\d+\]\.", "", base)
    base = re.sub(r"^u_\w+?\.", "", base) if unit != "top" else base
    base = re.sub(r"\[\d+\]", "", base)
    return "%s.%s" % (unit, base)


def read_activity(path):
    rates = {}
    # The table of rates comes first, then the loop that applies it, which is the only other text allowed.
    with open(path) as handle:
        lines = handle.read().splitlines()
    loop = False
    for line in lines:
        match = ACTIVITY.match(line.strip())
        if match and not loop:
            rates[plain(match.group(1))] = float(match.group(2))
        elif line.startswith("foreach {objects setter}"):
            loop = True
        elif not loop:
            raise SystemExit("unparsed activity line: %s" % line.strip())
    if not loop or not rates:
        raise SystemExit("activity file without rates or without its loop")
    return rates


def read_branches(path):
    branches = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            branches[plain(row["instance"])] = (row["role"], plain(row["root"]))
    return branches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("branches")
    parser.add_argument("--clock", default="clk", help="clock port whose rate is full rate")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    branches = read_branches(args.branches)
    full_rate = rates[args.clock]

    rows = []
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            rows.append((plain(row["instance"]), row["cell"], float(row["total_w"])))
    if not rows:
        raise SystemExit("empty instance table")

    classes = collections.Counter()
    class_count = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock_rate": 0.0, "q_rate": 0.0,
                                              "cells": collections.Counter(), "roots": collections.Counter()})
    trees = collections.Counter()
    tree_count = collections.Counter()
    idle = collections.defaultdict(list)
    unmapped = 0
    for name, cell, power in rows:
        role, root = branches.get(name, (None, None))
        if FLOP.match(cell):
            kind = "flip-flops"
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            kind = "clock gates"
        elif REPEATER.match(cell) and role == "tree":
            kind = "clock-tree buffers"
        elif REPEATER.match(cell):
            kind = "other buffers and inverters"
        elif cell.startswith("RM_IHPSG13"):
            kind = "SRAMs"
        else:
            kind = "logic"
        classes[kind] += power
        class_count[kind] += 1
        if kind == "clock-tree buffers":
            # A tree buffer belongs to the unit of the gate above it; the free trees to the top level.
            unit = unit_of(root)[0] if root not in ("clk", "clk_ring") else "top"
            trees[root] += power
            tree_count[root] += 1
        else:
            unit = unit_of(name)[0]
        units[unit][kind] += power
        if kind == "flip-flops":
            clock_rate = rates.get(name + ".CLK")
            q_rate = rates.get(name + ".Q")
            d_rate = rates.get(name + ".D")
            if clock_rate is None or q_rate is None:
                unmapped += 1
                continue
            group = groups[group_of(name)]
            group["flops"] += 1
            group["power"] += power
            group["clock_rate"] += clock_rate
            group["q_rate"] += q_rate
            group["cells"][cell] += 1
            group["roots"][root] += 1
            if q_rate == 0 and d_rate == 0 and clock_rate >= 0.2 * full_rate:
                idle[cell].append(power / clock_rate)
    if unmapped:
        raise SystemExit("%d flops without a clock or output activity" % unmapped)

    # Power of an idle flop per clock transition, per cell.
    per_transition = {cell: statistics.median(values) for cell, values in idle.items()}
    total = sum(classes.values())
    out = []
    out.append("Power by cell class (mW, share of %.2f mW)" % (total * 1e3))
    for kind in ("flip-flops", "clock gates", "clock-tree buffers", "other buffers and inverters", "logic", "SRAMs"):
        out.append("  %-30s %7d cells %8.3f mW %5.1f%%" % (kind, class_count[kind], classes[kind] * 1e3,
                                                          100 * classes[kind] / total))
    out.append("")
    out.append("Idle clocked flop, per clock transition (flops whose D and Q never toggle, clocked at 20% or more)")
    for cell, value in sorted(per_transition.items()):
        out.append("  %-20s %5d flops  %.3f uW at the full clock rate" % (cell, len(idle[cell]), value * full_rate * 1e6))
    out.append("")
    out.append("Power by unit (mW): flops, gates, tree, other buffers, logic, SRAMs, total")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        parts = units[unit]
        out.append("  %-10s %7.3f %6.3f %6.3f %6.3f %6.3f %6.3f  %7.3f" % (
            unit, *(parts[k] * 1e3 for k in ("flip-flops", "clock gates", "clock-tree buffers",
                                             "other buffers and inverters", "logic", "SRAMs")),
            sum(parts.values()) * 1e3))
    out.append("")
    out.append("Clock trees by root (mW, buffers)")
    for root in sorted(trees, key=lambda r: -trees[r]):
        out.append("  %-45s %4d %7.3f" % (root, tree_count[root], trees[root] * 1e3))
    out.append("")
    out.append("Register groups (all instances of a unit together), by power")
    out.append("  %-34s %6s %8s %6s %6s %8s %6s  %s" % ("group", "flops", "mW", "clk%", "q%", "clock mW", "clock%",
                                                       "clock roots"))
    table = []
    for key, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        clock_part = 0.0
        for cell, count in group["cells"].items():
            if cell not in per_transition:
                clock_part = float("nan")
                break
        if clock_part == clock_part:
            mean_rate = group["clock_rate"] / group["flops"]
            cell_mix = sum(per_transition[c] * n for c, n in group["cells"].items()) / group["flops"]
            clock_part = cell_mix * mean_rate * group["flops"]
        clock_share = clock_part / group["power"] if group["power"] > 0 else float("nan")
        roots = ",".join(sorted(set(re.sub(r"g_hyp\[\d+\]", "g_hyp[*]", r or "none") for r in group["roots"])))
        row = (key, group["flops"], group["power"] * 1e3, 100 * group["clock_rate"] / group["flops"] / full_rate,
               100 * group["q_rate"] / group["flops"] / full_rate, clock_part * 1e3, 100 * min(clock_share, 1.0),
               roots)
        table.append(row)
        out.append("  %-34s %6d %8.3f %6.1f %6.2f %8.3f %6.1f  %s" % row)
    text = "\n".join(out) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "flops", "power_mw", "clock_rate_pct", "q_rate_pct", "clock_mw",
                             "clock_share_pct", "clock_roots"])
            for row in table:
                writer.writerow([row[0], row[1], "%.4f" % row[2], "%.2f" % row[3], "%.3f" % row[4], "%.4f" % row[5],
                                 "%.1f" % row[6], row[7]])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
