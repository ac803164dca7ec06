import argparse
import sys
from pathlib import Path

# Window of the offset at each judged corner (ns); the typical corner is reported only
WINDOWS = {"slow": (0.9, 1.2), "fast": (0.42, None)}
OFFSET_MACROS = [f"g_hyp[{index}].u_bank.u_sram.u_macro" for index in range(8)] + ["u_recip.u_sram.u_macro"]
FIELDS = ["macro", "master", "mode", "corner", "offset", "clock", "mean", "registers", "first", "last", "slew",
          "holds", "other", "untimed"]


def read_session(path):
    rows = {}
    holds = None
    problems = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("figure "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "holds" and len(words) == 2:
                holds = int(words[1])
                continue
            if len(words) != len(FIELDS):
                raise ValueError(f"{len(words)} fields")
            row = dict(zip(FIELDS, words))
            for name in ("offset", "clock", "mean", "first", "last", "slew"):
                row[name] = float(row[name])
            for name in ("registers", "holds", "other", "untimed"):
                row[name] = int(row[name])
        except (ValueError, IndexError) as error:
            problems.append(f"{path.name} line {number} not read ({error})")
            continue
        rows[row["macro"]] = row
    if holds is None:
        problems.append(f"{path.name} has no closing line")
    return rows, holds, problems


def verdict(row):
    window = WINDOWS.get(row["corner"])
    if row["macro"] not in OFFSET_MACROS:
        return "not offset"
    if window is None:
        return "reported"
    low, high = window
    if row["offset"] < low or (high is not None and row["offset"] > high):
        return "FAIL"
    return "pass"


def window_text(corner):
    low, high = WINDOWS[corner]
    return f"{low} to {high}" if high is not None else f"at least {low}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--report", type=Path, required=True)
    options = parser.parse_args()

    problems = []
    sessions = {}
    for mode in options.modes:
        for corner in options.corners:
            path = options.folder / f"sram_offset_{mode}_{corner}.rpt"
            if not path.is_file():
                problems.append(f"no result for {mode} {corner}")
                continue
            rows, holds, found = read_session(path)
            problems += found
            sessions[mode, corner] = (rows, holds)
            problems += [f"{row['untimed']} registers without a clock around {macro} in {mode} {corner}"
                         for macro, row in rows.items() if row["untimed"]]
            missing = [macro for macro in OFFSET_MACROS if macro not in rows]
            if missing:
                problems.append(f"{mode} {corner} lacks {', '.join(missing)}")
    for corner in WINDOWS:
        if corner not in options.corners:
            problems.append(f"the {corner} corner is not run")

    lines = [f"SRAM clock offset{': ' + options.source if options.source else ''}",
             "Arrivals are those of the rising clock edge, midway between early and late. The offset is the mean",
             "arrival at the registers that launch into the macro's inputs and capture its read data, less the",
             "arrival at its A_CLK, at the same corner and mode.",
             "Window: " + ", ".join(f"{window_text(corner)} ns at the {corner} corner" for corner in WINDOWS) + ".",
             "Times in ns. mean, first and last are the registers' mean, earliest and latest arrivals.",
             "",
             f"{'macro':<32} {'mode':<5} {'corner':<6} {'offset':>7} {'A_CLK':>7} {'mean':>7} {'regs':>5} "
             f"{'first':>7} {'last':>7} {'slew':>6}  verdict"]
    misses = []
    judged = {corner: [] for corner in WINDOWS}
    for (mode, corner), (rows, _) in sessions.items():
        for macro in sorted(rows, key=lambda name: (name not in OFFSET_MACROS, name)):
            row = rows[macro]
            result = verdict(row)
            lines.append(f"{macro:<32} {mode:<5} {corner:<6} {row['offset']:7.3f} {row['clock']:7.3f} "
                         f"{row['mean']:7.3f} {row['registers']:5d} {row['first']:7.3f} {row['last']:7.3f} "
                         f"{row['slew']:6.3f}  {result}")
            if result == "FAIL":
                misses.append(f"{macro} {mode} {corner} {row['offset']:.3f}")
            if corner in judged and macro in OFFSET_MACROS:
                judged[corner].append(row["offset"])

    # Hold cells are counted on the database and do not change with the corner or mode.
    lines += ["", "Hold cells at the SRAM inputs (buffers and delay cells of hold repair):"]
    counts = {}
    totals = set()
    for rows, holds in sessions.values():
        totals.add(holds)
        for macro, row in rows.items():
            counts.setdefault(macro, set()).add(row["holds"])
    for macro in sorted(counts, key=lambda name: (name not in OFFSET_MACROS, name)):
        values = sorted(counts[macro])
        lines.append(f"  {macro:<32} {'/'.join(str(value) for value in values)}")
    totals.discard(None)
    offset_holds = sorted({sum(row["holds"] for macro, row in rows.items() if macro in OFFSET_MACROS)
                           for rows, holds in sessions.values()})
    total_text = "/".join(str(value) for value in sorted(totals)) or "none"
    offset_text = "/".join(str(value) for value in offset_holds) or "none"
    lines.append(f"  {total_text} in all, {offset_text} at the offset macros")

    ranges = "; ".join(f"{corner} {min(values):.3f} to {max(values):.3f} ns ({window_text(corner)})"
                       for corner, values in judged.items() if values)
    holds_text = f"{total_text} hold cells at SRAM inputs" if totals else "hold cells not counted"
    summary = f"{len(OFFSET_MACROS)} macros in {len(options.modes)} modes, offset {ranges or 'not measured'}, " \
              f"{holds_text}"
    failed = bool(misses or problems)
    if misses:
        summary += f"; {len(misses)} outside the window, first {misses[0]}"
    if problems:
        summary += f"; {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}"
    lines += [""] + [f"problem: {problem}" for problem in problems]
    lines.append(f"{'FAIL' if failed else 'PASS'} {summary}")

    text = "\n".join(lines) + "\n"
    options.report.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
