"""Put the flow's routed timing beside the sign-off's on the same layout, as a table for the run record."""
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ROWS = [("func", "setup", "slow"), ("shift", "setup", "slow"), ("func", "hold", "fast"), ("shift", "hold", "fast"),
        ("func", "hold", "slow"), ("shift", "hold", "slow")]
LIMIT_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def flow_ends(folder, mode):
    ends = {}
    path = folder / f"ends_{mode}.tsv"
    for check, scene, slack, endpoint in csv.reader(path.open(), delimiter="\t"):
        ends.setdefault((check, scene), {}).setdefault(endpoint, float(slack))
    return ends


def signoff_ends(folder, mode, scene):
    ends = {"setup": {}, "hold": {}}
    path = folder / "timing" / mode / CORNERS[scene] / "sta.tsv"
    for row in csv.reader(path.open(), delimiter="\t"):
        if row[0] == "slack" and row[2] in ends:
            slack, endpoint = float(row[4]), row[5]
            ends[row[2]][endpoint] = min(slack, ends[row[2]].get(endpoint, slack))
    return ends


def limit_rows(path, scale):
    """Pins of a slew or capacitance report: (pin, value, slack), values in ns or fF."""
    rows = []
    for line in path.read_text().splitlines():
        match = LIMIT_ROW.match(line.strip())
        if match:
            rows.append((match[1], float(match[3]) * scale, float(match[4]) * scale))
    if not rows:
        sys.exit(f"no limit rows in {path}")
    return rows


def flow_limits(path, kind, scale):
    text = path.read_text()
    start = text.index(f"max {kind}")
    end = text.find("max ", start + 5)
    rows = []
    for line in text[start:end if end > 0 else None].splitlines():
        match = LIMIT_ROW.match(line.strip())
        if match:
            rows.append((match[1], float(match[3]) * scale, float(match[4]) * scale))
    if not rows:
        sys.exit(f"no {kind} rows in {path}")
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    summary, detail = [], []
    for mode, check, scene in ROWS:
        ours = flow_ends(args.flow, mode).get((check, scene), {})
        theirs = signoff_ends(args.signoff, mode, scene)[check]
        if not ours or not theirs:
            sys.exit(f"no {check} ends for {mode} at {scene}")
        worst_ours = sorted(ours.items(), key=lambda item: item[1])[:args.count]
        worst_theirs = sorted(theirs.items(), key=lambda item: item[1])[:args.count]
        summary.append([mode, f"{check} {scene}", f"{worst_ours[0][1]:.3f}", f"{worst_theirs[0][1]:.3f}",
                        f"{1000 * (worst_ours[0][1] - worst_theirs[0][1]):+.0f}"])
        rows = []
        for endpoint, slack in worst_theirs:
            flow = f"{ours[endpoint]:.3f}" if endpoint in ours else "beyond list"
            rows.append(["sign-off", endpoint, flow, f"{slack:.3f}"])
        for endpoint, slack in worst_ours:
            signoff = f"{theirs[endpoint]:.3f}" if endpoint in theirs else "not timed"
            rows.append(["flow", endpoint, f"{slack:.3f}", signoff])
        detail += [f"{mode}, {check} at {scene}", ""] + table(["worst of", "endpoint", "flow ns", "sign-off ns"], rows) + [""]

    for kind, unit, scale in (("slew", "ns", 1.0), ("capacitance", "fF", 1000.0)):
        ours = flow_limits(args.flow / "electrical_func.rpt", kind, scale)
        report = args.signoff / "timing" / "func" / CORNERS["slow"] / f"max_{'slew' if kind == 'slew' else 'capacitance'}.rpt"
        theirs = limit_rows(report, 1.0)
        summary.append(["func", f"worst {kind} slow", f"{ours[0][1]:.4g} {unit}", f"{theirs[0][1]:.4g} {unit}",
                        f"{100 * (ours[0][1] / theirs[0][1] - 1):+.1f}%"])
        detail += [f"func, {kind} at slow (tightest pin against its limit)", ""]
        detail += table(["side", "pin", f"value {unit}", f"slack {unit}"],
                        [["flow", pin, f"{value:.4g}", f"{slack:.4g}"] for pin, value, slack in ours[:args.count]]
                        + [["sign-off", pin, f"{value:.4g}", f"{slack:.4g}"] for pin, value, slack in theirs[:args.count]])
        detail.append("")

    print("\n".join(table(["mode", "figure", "flow", "sign-off", "difference (ps)"], summary) + [""] + detail))


if __name__ == "__main__":
    main()
