import argparse
import re
import sys
from collections import Counter, defaultdict

UNDEFINED_SECTION = "Registers without a defined value"
CHUNK = 64                              # bits of a word of the check
TEST_PORTS = {"scan_mode", "scan_en"}   # held low in the main mode
CLOCKS = ("clk", "clk_ring")            # the check's domains, each read at the falling edge


# LIBERTY
# Cells are classed by what the Liberty says of them: a flip-flop has an ff group, a clock gate
# the clock_gating_integrated_cell attribute, a tie cell a constant function and a buffer or an
# inverter a single input that its one output follows.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|\\\n|[{}();:,]|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(token) for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            context = " ".join(tokens[position:position + 8])
            raise ValueError(f"{path}: cannot read Liberty near token {position}: {context}")
    return root


class CellClass:
    def __init__(self, cell):
        self.inputs = []
        self.outputs = {}
        for pin in cell.children("pin"):
            direction = pin.attributes.get("direction", "")
            if direction == "input":
                self.inputs.append(pin.args[0])
            elif direction == "output":
                self.outputs[pin.args[0]] = pin.attributes.get("function", pin.attributes.get("state_function", ""))
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock = pin.args[0]
            if pin.attributes.get("clock_gate_enable_pin") == "true":
                self.gate_enable = pin.args[0]
        self.flop = None
        flops = cell.children("ff")
        if flops:
            flop = flops[0]
            states = set(flop.args)
            self.flop = {
                "clock": flop.attributes.get("clocked_on", "").strip("!'"),
                "clear": re.sub(r"[!'()\s]", "", flop.attributes.get("clear", "")),
                "preset": re.sub(r"[!'()\s]", "", flop.attributes.get("preset", "")),
                "outputs": [pin for pin, function in self.outputs.items()
                            if function.strip("!'() ") in states],
            }
        self.latch = bool(cell.children("latch"))
        self.clock_gate = "clock_gating_integrated_cell" in cell.attributes

    def is_tie(self):
        return not self.inputs and self.outputs and all(function in ("0", "1") for function in self.outputs.values())

    def follower(self):
        # (input, output, inverted) for a buffer or an inverter, else None
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.latch or self.clock_gate:
            return None
        source = self.inputs[0]
        output, function = next(iter(self.outputs.items()))
        function = function.replace(" ", "")
        if function in (source, f"({source})"):
            return source, output, False
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return source, output, True
        return None


def cell_classes(liberty):
    classes = {}
    for library in liberty.children("library"):
        for cell in library.children("cell"):
            classes[cell.args[0]] = CellClass(cell)
    return classes


# NETLIST
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.driver = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position):
    # A net, a bit of a bus, a constant or a concatenation of them, as a list of bit names
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        return [f"'{digit.lower()}" for digit in digits.zfill(int(width))[-int(width):]], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise ValueError(f"part select near {name}[{index}")
        name = f"{name}[{index}]"
        position += 3
    return [name], position


def read_netlist(path, classes):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    unknown_cells = Counter()

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"{path}: expected '{token}' before '{' '.join(tokens[position:position + 6])}'")
        position += 1

    expect("module")
    netlist.module = net_name(tokens[position])
    position += 1
    expect("(")
    while tokens[position] != ")":
        position += 1
    position += 1
    expect(";")
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = (high, low)
                position += 5
            while True:
                name = net_name(tokens[position])
                position += 1
                if keyword != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = keyword
                    else:
                        netlist.ports[name] = keyword
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not followed: {' '.join(tokens[position:position + 6])}")
        cell = keyword
        name = net_name(tokens[position + 1])
        position += 2
        expect("(")
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            bits = []
            if tokens[position] != ")":
                bits, position = parse_expression(tokens, position)
            expect(")")
            connections[pin] = bits
        position += 1
        expect(";")
        netlist.instances[name] = (cell, connections)
        kind = classes.get(cell)
        if kind is None:
            unknown_cells[cell] += 1
            continue
        for pin, bits in connections.items():
            if pin in kind.outputs:
                for bit in bits:
                    netlist.driver[bit] = (name, pin)
    if "module" in tokens[position:]:
        raise ValueError(f"{path}: more than one module, the netlist must be flat")
    return netlist, unknown_cells


# TRACING
def trace_clock(net, netlist, classes):
    # The port that clocks a pin, through the tree's buffers, inverters and clock gates
    for _ in range(500):
        if netlist.ports.get(net) == "input":
            return net
        if net.startswith("'"):
            return "constant"
        if net not in netlist.driver:
            return "undriven"
        name, _pin = netlist.driver[net]
        cell, connections = netlist.instances[name]
        kind = classes.get(cell)
        if kind is None:
            return f"macro {cell}"
        follower = kind.follower()
        if follower:
            net = connections[follower[0]][0]
        elif kind.clock_gate:
            net = connections[kind.gate_clock][0]
        elif kind.is_tie():
            return "constant"
        else:
            return f"logic {cell}"
    return "loop"


def trace_reset(net, netlist, classes, depth=0):
    # The ports and constants behind a clear pin, through any combinational cell and through the clear pin of a
    # reset synchronizer
    sources = set()
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("'"):
            sources.add("constant " + net[1:])
            continue
        if netlist.ports.get(net) == "input":
            sources.add(net)
            continue
        if net not in netlist.driver:
            sources.add("undriven")
            continue
        name, pin = netlist.driver[net]
        cell, connections = netlist.instances[name]
        kind = classes.get(cell)
        if kind is None:
            sources.add(f"macro {cell}")
        elif kind.is_tie():
            sources.add("constant " + kind.outputs[pin])
        elif kind.flop and kind.flop["clear"] and depth < 2:
            inner = trace_reset(connections[kind.flop["clear"]][0], netlist, classes, depth + 1)
            sources |= inner if inner - {"constant 1"} else {f"register {register_of(name)[0]}"}
        elif kind.flop or kind.latch or kind.clock_gate:
            sources.add(f"register {register_of(name)[0]}")
        else:
            for source in kind.inputs:
                queue.extend(connections.get(source, []))
    return sources


SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_(_clone\d+)?$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def register_of(instance):
    # Register name, bit and clone from the instance name that synthesis and the clone step gave the flip-flop
    suffix = SYNTHESIS_SUFFIX.search(instance)
    name = instance[:suffix.start()] if suffix else instance
    clone = suffix.group(2)[1:] if suffix and suffix.group(2) else ""
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2)), clone
    return name, None, clone


def reset_label(sources):
    # A clear pin tied inactive is no reset. The test ports only select the synchronizers' bypass.
    sources = sorted(sources - TEST_PORTS)
    if sources == ["constant 1"]:
        return "none"
    return "+".join(sources)


# UNDEFINED TABLE
def read_undefined(path, section):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number in range(len(lines) - 1):
        if lines[number].strip() == section and re.fullmatch(r"[-=~^\"'`#*+]{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise ValueError(f"{path}: no section '{section}'")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        if lines[number].strip() and re.fullmatch(r"([-~^\"'`#*+])\1{2,}", lines[number + 1].strip()):
            end = number
            break
    rules = [number for number in range(start, end) if re.fullmatch(r"=+( +=+)+", lines[number].strip())]
    if len(rules) < 3:
        raise ValueError(f"{path}: no table in section '{section}'")
    border = lines[rules[0]]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
    header = [lines[rules[0] + 1][begin:end if k + 1 < len(columns) else None].strip()
              for k, (begin, end) in enumerate(columns)]
    if "registers" not in header or "group" not in header:
        raise ValueError(f"{path}: the table of '{section}' has no group and registers columns: {header}")
    rows = []
    for number in range(rules[1] + 1, rules[2]):
        line = lines[number]
        if not line.strip():
            continue
        cells = []
        for k, (begin, end) in enumerate(columns):
            cells.append(line[begin:end if k + 1 < len(columns) else None].strip())
        if cells[0] or not rows:
            rows.append([cell for cell in cells])
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    table = []
    for row in rows:
        entry = dict(zip(header, row))
        patterns = [pattern.strip("`,") for pattern in entry["registers"].replace(",", " ").split()]
        table.append((entry["group"], [pattern for pattern in patterns if pattern]))
    return table


def pattern_regex(pattern):
    return re.compile("".join("[^.]*" if char == "*" else re.escape(char) for char in pattern) + r"$")


# CHECKER
def net_reference(net, ports):
    # A plain name, a bit of a port bus, or an escaped name, which ends at a space
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or (net in ports and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net)):
        return net
    return f"\\{net} "


CHECKER = """`timescale 1ns/1ps

module @MODULE@_register_check (
  input logic clk,
  input logic clk_ring,
  input logic rst_n,
  input logic rst_ring_n,
@PORTS@
);

  localparam int CORE_FROM = @CORE_FROM@;       // clk cycles after the core reset ends
  localparam int RING_FROM = @RING_FROM@;       // clk_ring cycles after the ring reset ends
  localparam int CORE_EVERY = @CORE_EVERY@;
  localparam int REPORTS = @REPORTS@;
  localparam int BITS = @BITS@;
  localparam int WORDS = @WORDS@;                // words of listed registers
  localparam int REGISTERS = @REGISTERS@;

  // RESET AGES
  // Edges of each clock since its reset input rose. The reset ends at the second edge, so the age in cycles
  // after the end is the count less two. A domain is read only once the other reset has been seen too,
  // because each side's synchronizers start from the other's reset.
  int  core_edges = -1;
  int  ring_edges = -1;
  bit  core_reset_seen = 1'b0;
  bit  ring_reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges <= 0;
      core_reset_seen <= 1'b1;
    end else if (core_reset_seen && core_edges < 1000000000) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_edges <= 0;
      ring_reset_seen <= 1'b1;
    end else if (ring_reset_seen && ring_edges < 1000000000) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // STATE
  // A bit of a listed register counts as loaded from the first sample at which it is known. A word of such
  // bits is settled once every bit has been loaded, and is then read as a whole.
  bit      survey = 1'b0;
  int      core_every = CORE_EVERY;
  int      core_open = 0;
  int      core_samples = 0;
  int      ring_samples = 0;
  int      reported = 0;
  int      unknown_bits = 0;
  bit      seen_unknown [BITS];
  realtime first_unknown [BITS];
  bit [63:0] loaded [WORDS > 0 ? WORDS : 1];
  bit      settled [WORDS > 0 ? WORDS : 1];
  int      survey_count [BITS];
  int      survey_relapses [BITS];
  int      survey_last_sample [BITS];
  realtime survey_last_time [BITS];
  string   names [BITS];
  string   register_names [REGISTERS];
  int      register_first [REGISTERS];
  int      register_last [REGISTERS];
  bit      register_listed [REGISTERS];

  initial begin
    survey = $test$plusargs("register_survey");
    if (survey) core_every = 1;
@NAMES@
  end

  // In a survey every register is read from the end of its reset and nothing is an error. The unknown
  // samples of each bit are counted, and a relapse is an unknown sample after a known one.
  function automatic void unknown(input int id, input string clock, input int age, input int sample,
    input bit listed);
    if (survey) begin
      if (survey_count[id] > 0 && survey_last_sample[id] != sample - 1) survey_relapses[id]++;
      if (survey_count[id] == 0 && sample > 1) survey_relapses[id]++;
      survey_count[id]++;
      survey_last_sample[id] = sample;
      survey_last_time[id] = $realtime;
      return;
    end
    if (!seen_unknown[id]) begin
      seen_unknown[id] = 1'b1;
      first_unknown[id] = $realtime;
      unknown_bits++;
      if (reported < REPORTS) begin
        reported++;
        $display("ERROR: register %s unknown at %0.1f ns, %0d %s cycles after the reset ended%s", names[id],
          $realtime, age, clock, listed ? ", after its first load" : "");
      end
    end
  endfunction

  function automatic void report(input int base, input bit [63:0] mask, input string clock, input int age,
    input int sample, input bit listed);
    for (int k = 0; k < 64; k++) begin
      if (mask[k]) unknown(base + k, clock, age, sample, listed);
    end
  endfunction

  // A known bit gives 0 in the word XOR itself and an unknown one gives x, which the two-state result
  // takes as 0.
  function automatic bit [63:0] known_bits(input logic [63:0] word);
    return ~(word ^ word);
  endfunction

  // Reads a word of a register that must be known
  function automatic void check_word(input logic [63:0] word, input int base, input string clock, input int age,
    input int sample);
    if ($isunknown(word)) report(base, ~known_bits(word), clock, age, sample, 1'b0);
  endfunction

  // Reads a word of a listed register, whose bits must stay known once loaded
  function automatic void check_listed(input logic [63:0] word, input int number, input int base,
    input string clock, input int age, input int sample);
    bit [63:0] known;
    if (settled[number] && !survey) begin
      if ($isunknown(word)) report(base, ~known_bits(word), clock, age, sample, 1'b1);
      return;
    end
    known = known_bits(word);
    report(base, loaded[number] & ~known | (survey ? ~known : 64'd0), clock, age, sample, 1'b1);
    loaded[number] |= known;
    settled[number] = &loaded[number];
  endfunction

  task automatic check_core(input int age, input int sample);
@CORE@
  endtask

  task automatic check_ring(input int age, input int sample);
@RING@
  endtask

  // SAMPLES
  // Registers are read at the falling edge of their clock, half a cycle away from every register update.
  always @(negedge clk) begin
    int age;
    age = core_edges - 2;
    if (rst_n && ring_reset_seen && age >= (survey ? 0 : CORE_FROM)) begin
      if (core_open % core_every == 0) begin
        core_samples++;
        check_core(age, core_samples);
      end
      core_open++;
    end
  end

  always @(negedge clk_ring) begin
    int age;
    age = ring_edges - 2;
    if (rst_ring_n && core_reset_seen && age >= (survey ? 0 : RING_FROM)) begin
      ring_samples++;
      check_ring(age, ring_samples);
    end
  end

  // REPORT
  // One line for each register with an unknown bit, and the count of listed bits that no sample saw loaded,
  // which the run could not judge.
  final begin
    int never_loaded;
    never_loaded = 0;
    for (int number = 0; number < WORDS; number++) never_loaded += 64 - $countones(loaded[number]);
    for (int register = 0; register < REGISTERS; register++) begin
      int bits;
      realtime first;
      bits = 0;
      for (int id = register_first[register]; id <= register_last[register]; id++) begin
        if (seen_unknown[id]) begin
          if (bits == 0 || first_unknown[id] < first) first = first_unknown[id];
          bits++;
        end
      end
      if (bits > 0) begin
        $display("UNKNOWN %s: %0d of %0d bits from %0.1f ns, %s", register_names[register], bits,
          register_last[register] - register_first[register] + 1, first,
          register_listed[register] ? "after the first load" : "after the reset end");
      end
    end
    if (survey) begin
      for (int id = 0; id < BITS; id++) begin
        if (survey_count[id] > 0) begin
          $display("SURVEY %0d %0d %0d %0.1f %s", id, survey_count[id], survey_relapses[id], survey_last_time[id],
            names[id]);
        end
      end
    end
    $display("REGISTERS %0d bits, %0d checked from the reset end and %0d from their first load (%0d never loaded), ",
      BITS, @CHECKED@, BITS - @CHECKED@, survey ? 0 : never_loaded,
      "%0d clk samples every %0d cycles from cycle %0d, %0d clk_ring samples from cycle %0d, %0d unknown%s",
      core_samples, core_every, CORE_FROM, ring_samples, RING_FROM, unknown_bits, survey ? " (survey)" : "");
  end

endmodule

bind @MODULE@ @MODULE@_register_check u_register_check (
  .clk       (clk),
  .clk_ring  (clk_ring),
  .rst_n     (rst_n),
  .rst_ring_n(rst_ring_n),
@CONNECTIONS@
);
"""


def write_checker(path, module, ports, entries, options):
    # Consecutive bits of one register, up to 64, form a word, which reaches the check through a port of its
    # own. The bind connects the ports to the Q nets, so the check never names an instance.
    words = []
    for index, entry in enumerate(entries):
        last = words[-1] if words else None
        if last and len(last) < CHUNK and last[-1][0] + 1 == index and all(
                last[0][1][key] == entry[key] for key in ("register", "status", "clock")):
            last.append((index, entry))
        else:
            words.append([(index, entry)])

    registers = []
    for index, entry in enumerate(entries):
        if registers and registers[-1][0] == entry["register"] and registers[-1][2] + 1 == index:
            registers[-1][2] = index
        else:
            registers.append([entry["register"], index, index, entry["status"] != "checked"])

    names = [f'    names[{index}] = "{entry["name"]}";' for index, entry in enumerate(entries)]
    for number, (register, first, last, is_listed) in enumerate(registers):
        names.append(f'    register_names[{number}] = "{register}";')
        names.append(f"    register_first[{number}] = {first};")
        names.append(f"    register_last[{number}] = {last};")
        names.append(f"    register_listed[{number}] = 1'b{int(is_listed)};")

    checks = {"clk": [], "clk_ring": []}
    listed = 0
    for number, word in enumerate(words):
        base, entry = word[0]
        if entry["status"] == "checked":
            checks[entry["clock"]].append(
                f'    check_word(64\'(word_{number}), {base}, "{entry["clock"]}", age, sample);')
        else:
            checks[entry["clock"]].append(
                f'    check_listed(64\'(word_{number}), {listed}, {base}, "{entry["clock"]}", age, sample);')
            listed += 1

    connections = []
    for number, word in enumerate(words):
        references = ", ".join(net_reference(entry["net"], ports) for _index, entry in reversed(word))
        connections.append(f"  .word_{number}({{{references}}})")

    fields = {
        "MODULE": module,
        "PORTS": ",\n".join(f"  input logic [{len(word) - 1}:0] word_{number}" for number, word in enumerate(words)),
        "CORE_FROM": options.core_from,
        "RING_FROM": options.ring_from,
        "CORE_EVERY": options.core_every,
        "REPORTS": options.reports,
        "BITS": len(entries),
        "WORDS": listed,
        "REGISTERS": len(registers),
        "NAMES": "\n".join(names),
        "CORE": "\n".join(checks["clk"]),
        "RING": "\n".join(checks["clk_ring"]),
        "CHECKED": sum(1 for entry in entries if entry["status"] == "checked"),
        "CONNECTIONS": ",\n".join(connections),
    }
    text = re.sub(r"@([A-Z_]+)@", lambda match: str(fields[match.group(1)]), CHECKER)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--undefined", required=True, help="reStructuredText file with the table of listed registers")
    parser.add_argument("--section", default=UNDEFINED_SECTION)
    parser.add_argument("--checker", required=True, help="SystemVerilog checker to write")
    parser.add_argument("--table", required=True, help="register table to write")
    parser.add_argument("--core-from", type=int, default=0, help="clk cycles after the core reset ends")
    parser.add_argument("--ring-from", type=int, default=0, help="clk_ring cycles after the ring reset ends")
    parser.add_argument("--core-every", type=int, default=1, help="clk cycles between samples")
    parser.add_argument("--reports", type=int, default=20)
    options = parser.parse_args()

    problems = []
    try:
        classes = cell_classes(read_liberty(options.liberty))
        netlist, unknown_cells = read_netlist(options.netlist, classes)
        table = read_undefined(options.undefined, options.section)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    macros = sorted(cell for cell in unknown_cells)
    for cell in macros:
        if not cell.startswith("RM_"):
            problems.append(f"cell {cell} is in no Liberty and is no SRAM macro")

    # REGISTERS AND CLOCK GATES
    entries = []
    spares = 0
    for name, (cell, connections) in netlist.instances.items():
        kind = classes.get(cell)
        if kind is None:
            continue
        if kind.latch and not kind.clock_gate:
            problems.append(f"latch {name} ({cell}) is not followed")
            continue
        if kind.flop:
            clock = trace_clock(connections[kind.flop["clock"]][0], netlist, classes) \
                if connections.get(kind.flop["clock"]) else "unconnected"
            outputs = [connections[pin][0] for pin in kind.flop["outputs"] if connections.get(pin)]
            if clock == "constant" and not outputs:
                spares += 1
                continue
            if not outputs:
                problems.append(f"flip-flop {name} has a clock and no output")
                continue
            register, bit, clone = register_of(name)
            reset_sources = set()
            for pin in (kind.flop["clear"], kind.flop["preset"]):
                if pin:
                    reset_sources |= trace_reset(connections[pin][0], netlist, classes)
            entries.append({
                "kind": "register", "instance": name, "cell": cell, "register": register, "bit": bit,
                "name": register + (f"[{bit}]" if bit is not None else "") + (f" {clone}" if clone else ""),
                "net": outputs[0], "clock": clock, "reset": reset_label(reset_sources) if reset_sources else "none"})
        elif kind.clock_gate:
            clock = trace_clock(connections[kind.gate_clock][0], netlist, classes)
            gate = connections.get(kind.gate_enable, [])
            if not gate:
                problems.append(f"clock gate {name} has no enable net")
                continue
            entries.append({
                "kind": "gate", "instance": name, "cell": cell, "register": name, "bit": 0,
                "name": f"{name} enable", "net": gate[0], "clock": clock, "reset": "none"})

    if not any(entry["kind"] == "register" for entry in entries):
        print(f"FAIL no flip-flop found in {options.netlist}")
        return 1

    for entry in entries:
        if entry["clock"] not in CLOCKS:
            problems.append(f"{entry['name']}: clock traced to {entry['clock']}")
        if any(source.split()[0] in ("undriven", "register", "macro") for source in entry["reset"].split("+")):
            problems.append(f"{entry['name']}: reset traced to {entry['reset']}")

    # UNDEFINED GROUPS
    compiled = [(group, pattern, pattern_regex(pattern)) for group, patterns in table for pattern in patterns]
    matched = Counter()
    for entry in entries:
        entry["status"] = "checked"
        entry["group"] = ""
        for group, pattern, regex in compiled:
            if entry["kind"] == "register" and regex.match(entry["register"]):
                matched[pattern] += 1
                if entry["reset"] != "none":
                    problems.append(f"{entry['name']} has the reset {entry['reset']} and is listed as undefined "
                                    f"({pattern})")
                entry["status"] = "undefined"
                entry["group"] = group
                break
    for group, pattern, _regex in compiled:
        if not matched[pattern]:
            problems.append(f"undefined pattern {pattern} ({group}) matches no register")

    entries.sort(key=lambda entry: (entry["clock"], entry["status"] != "checked", entry["register"], entry["bit"] or 0,
                                    entry["name"]))
    write_checker(options.checker, netlist.module, netlist.ports, entries, options)
    with open(options.table, "w") as handle:
        handle.write("id\tkind\tstatus\tgroup\tclock\treset\tcell\tname\tnet\n")
        for index, entry in enumerate(entries):
            handle.write("\t".join(str(value) for value in (
                index, entry["kind"], entry["status"], entry["group"] or "-", entry["clock"], entry["reset"],
                entry["cell"], entry["name"], entry["net"])) + "\n")

    # SUMMARY
    registers = [entry for entry in entries if entry["kind"] == "register"]
    gates = [entry for entry in entries if entry["kind"] == "gate"]
    with_reset = Counter(entry["reset"] for entry in registers if entry["reset"] != "none")
    print(f"flip-flops: {len(registers) + spares} in {netlist.module}, {spares} spares with a tied clock and no "
          f"output left out")
    print(f"registers: {len(registers)}, {sum(with_reset.values())} with a reset "
          f"({', '.join(f'{reset} {count}' for reset, count in sorted(with_reset.items()))}), "
          f"{len(registers) - sum(with_reset.values())} without")
    clocks = Counter(entry["clock"] for entry in registers)
    print(f"clocks: {', '.join(f'{clock} {count}' for clock, count in sorted(clocks.items()))}")
    print(f"clock gates: {len(gates)}, the enable is read as a register of the gate's clock")
    print(f"SRAM macros: {', '.join(f'{cell} {unknown_cells[cell]}' for cell in macros)}, read through the "
          f"capture registers")
    groups = defaultdict(Counter)
    for entry in entries:
        if entry["status"] == "undefined":
            groups[entry["group"]][re.sub(r"\[\d+\]", "[*]", entry["register"])] += 1
    listed = sum(sum(counts.values()) for counts in groups.values())
    print(f"undefined until their first load: {listed} in {len(groups)} groups")
    for group, counts in groups.items():
        print(f"  {group}: {sum(counts.values())} "
              f"({', '.join(f'{register} {count}' for register, count in sorted(counts.items()))})")
    checked = sum(1 for entry in registers if entry["status"] == "checked")
    print(f"checked {checked + len(gates)} bits from the reset end ({checked} registers and {len(gates)} clock-gate "
          f"enables) and {listed} from their first load")
    for problem in problems[:40]:
        print(f"problem: {problem}")
    if problems:
        print(f"FAIL {len(problems)} problems, first: {problems[0]}")
        return 1
    print(f"PASS {len(registers)} registers and {len(gates)} clock gates found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
