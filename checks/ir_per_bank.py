"""Report the worst static drop at each SRAM's supply pins from the sign-off run's voltage files."""
import csv
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^(.*u_sram\.u_macro)(_\d+)?$")


def worst_by_macro(path, supply, ground):
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            match = MACRO.match(row["Instance"].replace("\\", ""))
            if not match:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if not ground else voltage
            name = match.group(1)
            worst[name] = max(worst.get(name, 0.0), drop)
    return worst


def main(ir_dir, supply):
    ir = Path(ir_dir)
    rows = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        path = ir / f"{net}.voltage.csv"
        if not path.exists():
            print(f"ir-per-bank: FAIL missing {path}")
            return 1
        for name, drop in worst_by_macro(path, supply, ground).items():
            rows.setdefault(name, {})[net] = drop
    if len(rows) != 10:
        print(f"ir-per-bank: FAIL found {len(rows)} SRAMs in the voltage files, expected 10")
        return 1
    print(f"{'SRAM':40s} {'VDD drop mV':>12s} {'VSS rise mV':>12s} {'worst %':>8s}")
    for name in sorted(rows):
        vdd = rows[name].get("VDD", 0.0) * 1000
        vss = rows[name].get("VSS", 0.0) * 1000
        print(f"{name:40s} {vdd:12.3f} {vss:12.3f} {100 * max(vdd, vss) / 1000 / supply:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 1.2))
