"""Hold the routed flow's own results to zero router markers and no negative slack."""
import re
import sys
from pathlib import Path

TIMING_LINE = re.compile(r"^(\w+)\s+(setup|hold)\s+(slow|fast|TNS)\s+(-?\d+(?:\.\d+)?)")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main(final_dir, pending_file):
    final = Path(final_dir)
    pending = pending_keys(Path(pending_file))
    failures = []

    timing = final / "timing.txt"
    drc = final / "drc.rpt"
    for required in (timing, drc):
        if not required.exists():
            print(f"flow-results: FAIL missing {required}")
            return 1

    figures = {}
    for line in timing.read_text().splitlines():
        match = TIMING_LINE.match(line)
        if match:
            figures[f"{match.group(2)}_{match.group(3)}"] = float(match.group(4))
        elif line.strip() and not line.split()[1:2] == ["cell"]:
            print(f"flow-results: FAIL unparsed line in {timing}: {line}")
            return 1
    for key in ("setup_slow", "hold_slow", "setup_fast", "hold_fast"):
        if key not in figures:
            failures.append(f"no {key.replace('_', ' ')} figure")
        elif figures[key] < 0 and "vfb:flow-slack" not in pending:
            failures.append(f"{key.replace('_', ' ')} slack {figures[key]:.3f} ns")

    markers = [line for line in drc.read_text().splitlines() if line.strip()]
    if markers and "vfb:flow-drc" not in pending:
        failures.append(f"{len(markers)} lines of router DRC markers")

    summary = ", ".join(f"{key} {value:.3f}" for key, value in sorted(figures.items()))
    if failures:
        print(f"flow-results: FAIL {'; '.join(failures)} ({summary})")
        return 1
    print(f"flow-results: PASS {summary}, {len(markers)} router DRC markers")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
