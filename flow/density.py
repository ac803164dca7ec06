#!/usr/bin/env python3
"""Layer densities of the block, over its whole area and in the density windows of the kit's deck."""
import argparse
import sys
import time

import klayout.db as kdb

# Layer, GDS layers that the kit's density deck counts (drawn and filler, less slits), global and
# window limits in percent (None where the deck has no such rule).
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], (35.0, 55.0), (25.0, 65.0)),
    ("GatPoly", [(5, 0), (5, 22)], [], (15.0, None), (None, None)),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], (35.0, 60.0), (25.0, 75.0)),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], (35.0, 60.0), (25.0, 75.0)),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], (35.0, 60.0), (25.0, 75.0)),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], (35.0, 60.0), (25.0, 75.0)),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], (35.0, 60.0), (25.0, 75.0)),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], (25.0, 70.0), (None, None)),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], (25.0, 70.0), (None, None)),
]
BOUNDARY = (189, 0)
WINDOW_UM = 800.0
STEP_UM = 400.0


def window_origins(low, high):
    origins = []
    position = low
    while position + WINDOW_UM <= high + 1e-6:
        origins.append(position)
        position += STEP_UM
    if not origins:
        return [low]
    if origins[-1] + WINDOW_UM < high - 1e-6:
        origins.append(high - WINDOW_UM)
    return origins


def layer_region(layout, top, store, pairs):
    region = None
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        part = kdb.Region(top.begin_shapes_rec(index), store)
        region = part if region is None else region + part
    return region if region is not None else kdb.Region()


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) < 5:
                    sys.exit(f"{path}: DIEAREA without UNITS or with fewer than two points")
                return tuple(float(value) / units for value in words[1:5])
    sys.exit(f"{path}: no DIEAREA")


def limit_text(value):
    return "-" if value is None else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="vfb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is the outline where the GDS has no prBoundary")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    store = kdb.DeepShapeStore()
    store.threads = args.threads

    # The die outline: prBoundary where the GDS has it, else the die area given from the DEF
    boundary_index = layout.find_layer(*BOUNDARY)
    if boundary_index is not None:
        chip = kdb.Region(top.begin_shapes_rec(boundary_index)).merged()
        outline = "prBoundary"
    elif args.def_file:
        x0, y0, x1, y1 = die_area(args.def_file)
        chip = kdb.Region(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        outline = "the DEF's DIEAREA"
    else:
        sys.exit("no prBoundary (189/0) in the GDS and no --def")
    chip_area = chip.area() * dbu * dbu
    box = chip.bbox()
    left, bottom, right, top_edge = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
    windows = []
    for y0 in window_origins(bottom, top_edge):
        for x0 in window_origins(left, right):
            window = kdb.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + WINDOW_UM) / dbu), round((y0 + WINDOW_UM) / dbu))
            windows.append(kdb.Region(window) & chip)

    lines = [
        f"# Densities of {args.gds} (top {args.top}), chip area {chip_area:.0f} um2 from {outline},",
        f"# {len(windows)} windows of {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um stepped by {STEP_UM:.0f} um, with a row and a",
        "# column ending on the top and right edges. Written by flow/density.py.",
        "layer,global_pct,global_min,global_max,window_low_pct,window_high_pct,window_min,window_max,seconds",
    ]
    for name, pairs, slits, global_limits, window_limits in LAYERS:
        start = time.time()
        region = layer_region(layout, top, store, pairs)
        if slits:
            region -= layer_region(layout, top, store, slits)
        region = region.merged()
        area = region.area() * dbu * dbu
        ratios = []
        for window in windows:
            window_area = window.area() * dbu * dbu
            ratios.append(100.0 * (region & window).area() * dbu * dbu / window_area)
        lines.append(",".join([
            name, f"{100.0 * area / chip_area:.2f}", limit_text(global_limits[0]), limit_text(global_limits[1]),
            f"{min(ratios):.2f}", f"{max(ratios):.2f}", limit_text(window_limits[0]), limit_text(window_limits[1]),
            f"{time.time() - start:.0f}"]))
        print(lines[-1], flush=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
