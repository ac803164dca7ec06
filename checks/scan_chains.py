import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
PERIOD_NS = 40.0
INPUT_NS = 10.0
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = defaultdict(list)
    driver = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, driver


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def clock_source(net, cells, driver):
    inverted = False
    for _ in range(200):
        if net not in driver:
            return net, inverted
        name, _pin = driver[net]
        cell, connections = cells[name]
        if is_buffer(cell):
            net = connections["A"]
        elif is_inverter(cell):
            net = connections["A"]
            inverted = not inverted
        elif "lgcp" in cell:
            net = connections["CLK"]
        else:
            return f"{cell} {name}", inverted
    return "loop", inverted


def next_step(net, port, cells, loads):
    found = []
    reached = None
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            reached = inverted
        for name, pin in loads.get(net, []):
            cell, connections = cells[name]
            if pin == "SCD":
                found.append((name, inverted))
            elif is_buffer(cell) and pin == "A":
                queue.append((connections["X"], inverted))
            elif is_inverter(cell) and pin == "A":
                queue.append((connections["Y"], not inverted))
    return found, reached


def shift_delay(polarities):
    # A bit is driven INPUT_NS after a rising edge and sampled just before a later rising edge.
    time = INPUT_NS
    for falling in polarities:
        offset = PERIOD_NS / 2 if falling else 0.0
        edges = (time - offset) // PERIOD_NS + 1
        time = edges * PERIOD_NS + offset
    return int(time // PERIOD_NS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args", required=True, help="plusargs for the scan bench")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells, loads, driver = read_netlist(options.netlist)
    scan_flops = {name for name, (cell, connections) in cells.items() if "SCD" in connections}
    problems = []
    chained = {}
    plusargs = []
    lines = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        port = f"scan_out[{k}]"
        flops = []
        inverted = False
        while True:
            found, reached = next_step(net, port, cells, loads)
            if reached is not None and not found:
                inverted ^= reached
                break
            if len(found) != 1:
                problems.append(f"chain {k}: {len(found)} scan inputs after {len(flops)} flops"
                                + (" and the output port" if reached is not None else ""))
                break
            name, step_inverted = found[0]
            if name in chained:
                problems.append(f"chain {k}: {name} is already on chain {chained[name]}")
                break
            chained[name] = k
            inverted ^= step_inverted
            flops.append(name)
            net = cells[name][1].get("Q") or cells[name][1].get("Q_N")
            if "Q" not in cells[name][1]:
                inverted = not inverted
        sources = defaultdict(int)
        polarities = []
        for name in flops:
            source, falling = clock_source(cells[name][1]["CLK"], cells, driver)
            sources[source] += 1
            polarities.append(falling)
        expected_clock = "clk_ring" if k == 0 else "clk"
        if set(sources) != {expected_clock}:
            problems.append(f"chain {k}: clocked by {dict(sources)}, not by {expected_clock} alone")
        delay = shift_delay(polarities)
        plusargs += [f"+length{k}={delay}", f"+invert{k}={int(inverted)}"]
        lines.append(f"chain {k}  {expected_clock:8s} {len(flops):5d} flops  {sum(polarities):3d} on the falling edge  "
                     f"delay {delay:5d} cycles  {'inverting' if inverted else 'direct'}")
    # A spare is left out by its name only while its output is open. A spare that an ECO put to use is renamed
    # and chained, and one that drives a load without either is counted as a scan flop on no chain.
    unchained = scan_flops - set(chained)
    spares = {name for name in unchained if name.startswith("spare_") and not loads.get(cells[name][1].get("Q"))}
    counted = len(scan_flops) - len(spares)
    missing = len(unchained) - len(spares)
    if missing:
        problems.append(f"{missing} of {counted} scan flops are on no chain")
    lines.append(f"{len(chained)} of {counted} scan flops on {CHAINS} chains")
    lines.append(f"{len(spares)} spare flip-flops left out")
    lines += problems

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.args, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
