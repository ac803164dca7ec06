"""Hold the change's hand-off views to the base's abstract and to a registered flag output."""
import argparse
import re
import sys
from pathlib import Path

FLAG_PIN = "det_tdata[11]"


def lef_sections(path):
    """The PIN and OBS sections of a LEF's one macro, as lists of stripped lines."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    body = macro.group(2)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[match.group(1)] = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = [line.strip() for line in obstruction.group(1).splitlines() if line.strip()] if obstruction else []
    return pins, obstructions


def flag_arcs(path):
    """The timing groups of the flag's pin in a Liberty file, as (related pin, timing type) pairs."""
    text = Path(path).read_text()
    start = text.find(f'pin ("{FLAG_PIN}")')
    if start < 0:
        start = text.find(f"pin({FLAG_PIN})")
    if start < 0:
        start = text.find(f'pin("{FLAG_PIN}")')
    if start < 0:
        raise ValueError(f"{path}: no pin {FLAG_PIN}")
    depth = 0
    end = start
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    body = text[start:end]
    arcs = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', timing.group(1))
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing.group(1))
        arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational"))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    options = parser.parse_args()

    failures = []
    lines = []
    try:
        base_pins, base_obstructions = lef_sections(options.base_lef)
        pins, obstructions = lef_sections(options.lef)
    except (OSError, ValueError) as error:
        print(f"views-check: FAIL {error}")
        return 1
    if sorted(base_pins) != sorted(pins):
        failures.append(f"pins differ: {sorted(set(base_pins) ^ set(pins))[:5]}")
    changed = [name for name in base_pins if name in pins and base_pins[name] != pins[name]]
    if changed:
        failures.append(f"{len(changed)} pins with other shapes, first {changed[0]}")
    if base_obstructions != obstructions:
        failures.append(f"obstructions differ ({len(base_obstructions)} lines in the base, {len(obstructions)} now)")
    lines.append(f"{len(pins)} pins and {len(obstructions)} obstruction lines against the base's")

    for lib in options.lib:
        try:
            arcs = flag_arcs(lib)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        edges = [arc for arc in arcs if arc[0] == "clk" and arc[1] == "rising_edge"]
        if not edges:
            failures.append(f"{Path(lib).name}: {FLAG_PIN} has no arc from the rising edge of clk ({arcs or 'no arc'})")
        else:
            lines.append(f"{Path(lib).name}: {FLAG_PIN} clock-to-output from clk")

    for line in lines:
        print(f"  {line}")
    if failures:
        print("views-check: FAIL " + "; ".join(failures))
        return 1
    print("views-check: PASS abstract equal to the base's, flag registered in every timing model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
