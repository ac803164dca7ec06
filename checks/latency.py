import argparse
import re
import sys

# The specification's bound on the latency from a video beat to its record and detection
LATENCY_BOUND = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    options = parser.parse_args()
    with open(options.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    figures = [int(match.group(1)) for line in lines
               for match in [re.search(r"FIGURE latency_cycles (\d+)", line)] if match]
    changes = [line for line in lines if "latency changed" in line]
    passed = any(line.strip() == "BENCH PASS" for line in lines)

    problems = []
    if not figures:
        problems.append("no FIGURE latency_cycles line")
    elif len(set(figures)) > 1:
        problems.append(f"latency figures differ: {sorted(set(figures))}")
    if changes:
        problems.append(f"{len(changes)} latency changes, first: {changes[0].strip()}")
    if figures and max(figures) > LATENCY_BOUND:
        problems.append(f"latency {max(figures)} cycles over {LATENCY_BOUND}")
    if figures and min(figures) <= 0:
        problems.append("no record was measured")
    if not passed:
        problems.append("the bench did not pass")

    latency = "/".join(str(figure) for figure in sorted(set(figures))) or "none"
    if problems:
        print(f"FAIL latency {latency} cycles: " + "; ".join(problems))
        return 1
    print(f"PASS latency {latency} cycles, constant, at most {LATENCY_BOUND}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
