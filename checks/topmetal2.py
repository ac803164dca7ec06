import argparse
import sys

import klayout.db as db

TOP_METAL1 = 126
TOP_METAL2 = 134
DRAWING = 0
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # TopMetal1 is counted too, so that an empty TopMetal2 is seen not to come from an unread file.
    shapes = {}
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (TOP_METAL1, TOP_METAL2):
            continue
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        shapes[f"{info.layer}/{info.datatype}"] = count
        if info.layer == TOP_METAL2 and info.datatype == DRAWING:
            drawn = db.Region(top.begin_shapes_rec(index))
    drawn.merge()

    # TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 line beside them over more than 50 um.
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = drawn.sized(-half_width).sized(half_width)
    pairs = drawn.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Region.Euclidian, None,
                                   int(round(RUN_UM / dbu)) + 1, None)

    top_metal1 = sum(count for name, count in shapes.items() if name.startswith(f"{TOP_METAL1}/"))
    top_metal2 = sum(count for name, count in shapes.items() if name.startswith(f"{TOP_METAL2}/"))
    lines = [f"{top.name}: {top_metal2} TopMetal2 shapes and {top_metal1} TopMetal1 shapes, by layer {shapes}",
             f"{drawn.count()} merged TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um",
             f"{pairs.count()} TM2.bR violations (space under {SPACE_UM:g} um beside a wide line over {RUN_UM:g} um)"]
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        lines.append(f"  violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                     f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if pairs.count() else 0


if __name__ == "__main__":
    sys.exit(main())
