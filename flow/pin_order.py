"""Write the block's pin order from the final DEF: order along each edge, name, edge, layer, position, width."""
import csv
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def main(def_path, out_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {"north": [], "west": [], "south": [], "east": []}
    for name, body in PIN.findall(section):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shape, place = SHAPE.search(body), PLACE.search(body)
        if not shape or not place:
            sys.exit(f"pin_order: no shape or position for {name}")
        if place[3] != "N":
            sys.exit(f"pin_order: pin {name} is turned ({place[3]}), which this script does not read")
        layer, left, bottom, right, top = shape[1], *map(int, shape.groups()[1:])
        x, y = int(place[1]), int(place[2])
        gaps = {"west": x + left - x0, "east": x1 - (x + right), "south": y + bottom - y0, "north": y1 - (y + top)}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            sys.exit(f"pin_order: pin {name} does not touch the die's edge")
        width = right - left if edge in ("north", "south") else top - bottom
        pins[edge].append((name, layer, x / units, y / units, width / units))
    if not any(pins.values()):
        sys.exit(f"pin_order: no signal pin in {def_path}")
    pins["north"].sort(key=lambda pin: pin[2])
    pins["south"].sort(key=lambda pin: pin[2])
    pins["west"].sort(key=lambda pin: -pin[3])
    pins["east"].sort(key=lambda pin: -pin[3])
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["order", "name", "edge", "layer", "x_um", "y_um", "width_um"])
        for edge in ("north", "west", "south", "east"):
            for order, (name, layer, x, y, width) in enumerate(pins[edge], 1):
                writer.writerow([order, name, edge, layer, f"{x:.3f}", f"{y:.3f}", f"{width:.3f}"])
    print(f"pin_order: {', '.join(f'{len(found)} {edge}' for edge, found in pins.items())}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
