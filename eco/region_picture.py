"""Draw the region of a change in metal from the routed DEF: the cells as outlines, the cells of the change
filled, and the wires of the changed nets by layer."""
import argparse
import re
import subprocess
import sys
import tempfile

LAYER_COLOURS = {"Metal1": "#4060ff", "Metal2": "#e03030", "Metal3": "#20a020", "Metal4": "#d0a000",
                 "Metal5": "#b040d0"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, nets_wanted, prefix):
    units = 1000
    components = []
    wires = {}
    changed = set()
    section = None
    net = None
    layer = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif stripped.startswith("NETS"):
                section = "nets"
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    net = name if name.replace("\\", "") in nets_wanted else None
                    layer = None
                    routed = False
                if net is None:
                    continue
                if "ROUTED" in stripped:
                    routed = True
                if not routed and net.startswith(prefix):
                    changed.update(inst for inst, pin in CONNECTION.findall(stripped) if inst != "PIN")
                words = stripped.replace("+ ROUTED", "").replace("NEW", "").split()
                if words and words[0] in LAYER_COLOURS:
                    layer = words[0]
                    points = []
                    last = None
                    for x, y in POINT.findall(stripped):
                        x = last[0] if x == "*" else int(x) / units
                        y = last[1] if y == "*" else int(y) / units
                        points.append((x, y))
                        last = (x, y)
                    if len(points) > 1:
                        wires.setdefault(net, []).append((layer, points))
    return components, wires, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--prefix", required=True, help="name prefix of the change's new nets")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()

    with open(options.nets) as handle:
        nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
    sizes = read_sizes(options.lef)
    components, wires, changed_names = read_def(options.def_file, nets, options.prefix)
    changed = [c for c in components if c[0] in changed_names]
    changed_names = {c[0] for c in changed}
    if not changed:
        sys.exit("no cell of the change in the DEF")
    xs = [c[2] for c in changed]
    ys = [c[3] for c in changed]
    margin = 40.0
    x0, x1 = min(xs) - margin, max(xs) + margin
    y0, y1 = min(ys) - margin, max(ys) + margin
    scale = options.width / (x1 - x0)
    height = int((y1 - y0) * scale)

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return height - (y - y0) * scale

    parts = [f"viewbox 0 0 {options.width} {height}", "fill white", f"rectangle 0,0 {options.width},{height}",
             "stroke-width 0.5"]
    for name, master, x, y, orient in components:
        if master not in sizes or not (x0 <= x <= x1 and y0 <= y <= y1) or master.startswith("sg13g2_fill"):
            continue
        width, tall = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        fill = "#303030" if name in changed_names else ("#b0b0b0" if name.startswith("spare_") else "#ececec")
        parts.append(f"fill {fill} stroke #d0d0d0 rectangle {sx(x):.1f},{sy(y + tall):.1f} "
                     f"{sx(x + width):.1f},{sy(y):.1f}")
    parts.append("fill none stroke-width 2")
    for segments in wires.values():
        for layer, points in segments:
            path = " ".join(f"{sx(x):.1f},{sy(y):.1f}" for x, y in points)
            parts.append(f"stroke {LAYER_COLOURS[layer]} polyline {path}")
    parts.append("stroke none font DejaVu-Sans font-size 11")
    legend_y = 14
    for layer, colour in LAYER_COLOURS.items():
        parts.append(f"fill {colour} text 6,{legend_y} '{layer}'")
        legend_y += 13
    parts.append(f"fill black text 6,{height - 6} '{x1 - x0:.0f} x {y1 - y0:.0f} um; dark: cells of the change, "
                 f"grey: other spares'")
    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as drawing:
        drawing.write("\n".join(parts) + "\n")
        drawing.flush()
        subprocess.run(["convert", f"mvg:{drawing.name}", "-colors", "32", "-define", "png:exclude-chunks=date,time",
                        f"PNG8:{options.png}"], check=True)
    print(f"{options.png}: {len(changed)} cells of the change, {sum(len(s) for s in wires.values())} wire runs "
          f"on {len(wires)} nets, {x1 - x0:.0f} x {y1 - y0:.0f} um")


if __name__ == "__main__":
    main()
