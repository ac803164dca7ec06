#!/usr/bin/env python3
import argparse
import collections
import decimal
import os
import re
import sys

# Flattened register layout of the bank: entry[role][entry][bit] with six 64-bit words a role, and
# sample_a and sample_b as one byte a role.
QUEUE_BITS_PER_ROLE = 384
SAMPLE_BITS_PER_ROLE = 8

QUEUE = re.compile(r"^g_hyp\[\d+\]\.u_bank\.entry\[(\d+)\]$")
SAMPLE = re.compile(r"^g_hyp\[\d+\]\.u_bank\.sample_[ab]\[(\d+)\]$")
LANE = re.compile(r"^g_hyp\[\d+\]\.u_lane\.")
UNNAMED = re.compile(r"^_\d+_$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

GROUPS = ("queue registers", "entry selects", "sample registers", "sample selects", "lane pipelines", "the rest")


class InputError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|(?:[^\s(){};:,"\[\]]|\[[^\]]*\])+|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read Liberty %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise InputError("%s: expected '%s', found '%s'" % (path, token, found))
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if position >= len(tokens):
            raise InputError("%s: ends inside '%s'" % (path, name))
        if tokens[position] == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "}"):
                if value and position + 1 < len(tokens) and tokens[position + 1] in (":", "("):
                    break
                value.append(tokens[position])
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = unquote(" ".join(value))
            return
        expect("(")
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
            expect("}")
            parent.children.append(group)
        elif position < len(tokens) and tokens[position] == ";":
            position += 1

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError("%s: expected one library group, found %d" % (path, len(libraries)))
    return libraries[0]


class CellType:
    def __init__(self, name, area, kind):
        self.name = name
        self.area = area
        self.kind = kind  # combinational, register, clock gate, macro, or other sequential
        self.directions = {}
        self.data_pins = set()


def read_cells(path, macro):
    cells = {}
    for group in parse_liberty(path).children:
        if group.kind != "cell":
            continue
        name = group.args[0]
        try:
            area = decimal.Decimal(group.attributes["area"])
        except (KeyError, decimal.InvalidOperation):
            raise InputError("%s: cell %s has no readable area" % (path, name))
        kinds = {child.kind for child in group.children}
        if macro:
            kind = "macro"
        elif "clock_gating_integrated_cell" in group.attributes:
            kind = "clock gate"
        elif kinds & {"ff", "latch", "ff_bank", "latch_bank"}:
            kind = "register"
        elif "statetable" in kinds:
            kind = "other sequential"
        else:
            kind = "combinational"
        cell = CellType(name, area, kind)
        for child in group.children:
            if child.kind in ("pin", "bus", "bundle"):
                direction = child.attributes.get("direction")
                if direction is None:
                    directions = {pin.attributes.get("direction") for pin in child.children if pin.kind == "pin"}
                    directions.discard(None)
                    direction = directions.pop() if len(directions) == 1 else None
                for pin in child.args:
                    cell.directions[re.sub(r"\[.*\]$", "", pin)] = direction
            elif child.kind in ("ff", "latch"):
                for attribute in ("next_state", "data_in"):
                    expression = child.attributes.get(attribute, "")
                    cell.data_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
        cells[name] = cell
    if not cells:
        raise InputError("%s: no cells" % path)
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],;.:=#]|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = []  # (pin, net)
        self.outputs = []


def net_key(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if SIMPLE_NAME.match(plain) else token
    return token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.ended = False
        self.vectors = {}
        self.scalars = set()
        self.port_directions = {}
        self.ports = []
        self.instances = []
        self.aliases = {}
        self.read()

    def fail(self, line, message):
        raise InputError("%s:%d: %s" % (self.path, line, message))

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError("cannot read netlist %s: %s" % (self.path, error.strerror))
        statement = []
        start = 0
        in_comment = False
        with handle:
            for number, line in enumerate(handle, 1):
                if in_comment:
                    end = line.find("*/")
                    if end < 0:
                        continue
                    line = line[end + 2:]
                    in_comment = False
                line = re.sub(r"/\*.*?\*/", " ", line)
                if "/*" in line:
                    line = line[:line.index("/*")]
                    in_comment = True
                line = re.sub(r"//.*", "", line)
                for token in NETLIST_TOKEN.findall(line):
                    if not statement:
                        start = number
                    if self.ended:
                        self.fail(number, "text after endmodule: %s" % token)
                    if token == "endmodule" and not statement:
                        if self.module is None:
                            self.fail(number, "endmodule without module")
                        self.ended = True
                        continue
                    statement.append(token)
                    if token == ";":
                        self.statement(statement, start)
                        statement = []
        if statement:
            self.fail(start, "unfinished statement at the end of the file")
        if in_comment:
            self.fail(number, "unfinished comment at the end of the file")
        if not self.ended:
            raise InputError("%s: no endmodule, the netlist is cut short" % self.path)

    def statement(self, tokens, line):
        keyword = tokens[0]
        if keyword == "module":
            if self.module is not None:
                self.fail(line, "a second module; the netlist must be flat")
            if len(tokens) < 3 or not (tokens[2] == ";" or tokens[2] == "(" and tokens[-2] == ")"):
                self.fail(line, "module header not understood")
            self.module = net_key(tokens[1])
            self.ports = [net_key(token) for token in tokens[3:-2] if token != ","]
            return
        if self.module is None:
            self.fail(line, "statement outside a module: %s" % keyword)
        if keyword in DECLARATIONS:
            self.declaration(tokens, line)
        elif keyword == "assign":
            self.assignment(tokens, line)
        elif keyword in self.cells:
            self.instance(tokens, line)
        elif SIMPLE_NAME.match(keyword) and len(tokens) > 2 and tokens[2] == "(" and \
                (tokens[1].startswith("\\") or SIMPLE_NAME.match(tokens[1])):
            self.fail(line, "cell %s is in no Liberty file given" % keyword)
        else:
            self.fail(line, "statement not understood: %s" % " ".join(tokens[:6]))

    def declaration(self, tokens, line):
        keyword = tokens[0]
        position = 1
        width = None
        if tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                self.fail(line, "range not understood")
            try:
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
            except ValueError:
                self.fail(line, "range not understood")
            position += 5
        names = tokens[position:-1]
        if not names or any(token == "," for token in names[::2]) or any(token != "," for token in names[1::2]):
            self.fail(line, "declaration not understood")
        for token in names[::2]:
            if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
                self.fail(line, "declaration not understood: %s" % token)
            name = net_key(token)
            if width:
                self.vectors[name] = width
            else:
                self.scalars.add(name)
            if keyword != "wire":
                self.port_directions[name] = keyword

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression(self, tokens, line):
        """Nets of a connection or an assignment side, in order; constants give None."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.fail(line, "concatenation not understood")
            nets = []
            part = []
            depth = 0
            for token in tokens[1:-1] + [","]:
                if token == "," and depth == 0:
                    if not part:
                        self.fail(line, "empty part of a concatenation")
                    nets.extend(self.expression(part, line))
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(token, 0)
                part.append(token)
            return nets
        if len(tokens) == 1 and re.match(r"^\d+'[sS]?[bBhHdDoO]", tokens[0]):
            return [None] * int(tokens[0].split("'")[0])
        if len(tokens) == 1 and tokens[0].isdigit():
            self.fail(line, "unsized constant not understood")
        name = net_key(tokens[0])
        if not (tokens[0].startswith("\\") or SIMPLE_NAME.match(tokens[0])):
            self.fail(line, "net not understood: %s" % tokens[0])
        if name not in self.vectors and name not in self.scalars:
            self.fail(line, "net %s is not declared" % tokens[0])
        if len(tokens) == 1:
            return self.bits(name)
        if name not in self.vectors:
            self.fail(line, "bit select of scalar net %s" % tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return ["%s[%s]" % (name, tokens[2])]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        self.fail(line, "net reference not understood: %s" % " ".join(tokens))

    def assignment(self, tokens, line):
        if "=" not in tokens:
            self.fail(line, "assign not understood")
        split = tokens.index("=")
        left = self.expression(tokens[1:split], line)
        right = self.expression(tokens[split + 1:-1], line)
        if len(left) != len(right) or None in left:
            self.fail(line, "assign not understood")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, tokens, line):
        cell = self.cells[tokens[0]]
        if len(tokens) < 5 or tokens[2] != "(" or tokens[-2] != ")":
            self.fail(line, "instance not understood")
        name = net_key(tokens[1])
        instance = Instance(name, cell)
        body = tokens[3:-2]
        position = 0
        seen = set()
        while position < len(body):
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                self.fail(line, "connection of %s not understood" % name)
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
                if end >= len(body):
                    self.fail(line, "connection of %s not understood" % name)
            if pin in seen:
                self.fail(line, "pin %s of %s connected twice" % (pin, name))
            seen.add(pin)
            if pin not in cell.directions:
                self.fail(line, "cell %s has no pin %s" % (cell.name, pin))
            direction = cell.directions[pin]
            nets = [net for net in self.expression(body[position + 3:end], line) if net is not None]
            if direction == "input":
                instance.inputs.extend((pin, net) for net in nets)
            elif direction == "output":
                instance.outputs.extend((pin, net) for net in nets)
            elif nets:
                self.fail(line, "pin %s of %s has direction %s" % (pin, cell.name, direction))
            position = end + 1
            if position < len(body):
                if body[position] != ",":
                    self.fail(line, "connection list of %s not understood" % name)
                position += 1
        self.instances.append(instance)

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise InputError("%s: assign loop at %s" % (self.path, net))
            seen.add(net)
            net = self.aliases[net]
            if net is None:
                return None
        return net


# ATTRIBUTION

def unit_of(name):
    """Components of the instance name up to the first u_ one; a name with none belongs to the top."""
    parts = name.lstrip("\\").split("$")[0].split(".")
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def register_group(name):
    base = name.lstrip("\\").split("$")[0]
    match = QUEUE.match(base)
    if match:
        return "queue registers", "queue role %d" % (int(match.group(1)) // QUEUE_BITS_PER_ROLE)
    match = SAMPLE.match(base)
    if match:
        return "sample registers", "sample role %d" % (int(match.group(1)) // SAMPLE_BITS_PER_ROLE)
    if LANE.match(base):
        return "lane pipelines", None
    return "other registers", None


class Design:
    def __init__(self, netlist):
        self.instances = netlist.instances
        drivers = {}
        for name in netlist.port_directions:
            if netlist.port_directions[name] == "input":
                for net in netlist.bits(name):
                    drivers[net] = "port"
        self.loads = collections.defaultdict(list)  # net -> [(instance index or None for a port, pin)]
        for index, instance in enumerate(self.instances):
            instance.inputs = [(pin, netlist.resolve(net)) for pin, net in instance.inputs if netlist.resolve(net)]
            instance.outputs = [(pin, netlist.resolve(net)) for pin, net in instance.outputs if netlist.resolve(net)]
            for pin, net in instance.outputs:
                if net in drivers:
                    raise InputError("%s: net %s has more than one driver (%s)" % (netlist.path, net, instance.name))
                drivers[net] = index
            for pin, net in instance.inputs:
                self.loads[net].append((index, pin))
        for name, direction in netlist.port_directions.items():
            if direction == "output":
                for net in filter(None, map(netlist.resolve, netlist.bits(name))):
                    self.loads[net].append((None, name))
        self.drivers = drivers
        self.undriven = sorted(net for net in self.loads if net not in drivers and
                               any(index is not None for index, _ in self.loads[net]))
        self.order = self.reverse_topological()

    def is_logic(self, index):
        return self.instances[index].cell.kind == "combinational"

    def fanout(self, index):
        return [load for _, net in self.instances[index].outputs for load in self.loads.get(net, [])]

    def reverse_topological(self):
        """Combinational cells, each after every combinational cell that it drives."""
        pending = {}
        ready = []
        for index in range(len(self.instances)):
            if self.is_logic(index):
                pending[index] = sum(1 for load, _ in self.fanout(index) if load is not None and self.is_logic(load))
                if pending[index] == 0:
                    ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for _, net in self.instances[index].inputs:
                driver = self.drivers.get(net)
                if isinstance(driver, int) and driver in pending:
                    pending[driver] -= 1
                    if pending[driver] == 0:
                        ready.append(driver)
        if len(order) != len(pending):
            raise InputError("combinational loop through %d cells" % (len(pending) - len(order)))
        return order

    def cones(self, register_tag):
        """Tag of each combinational cell whose every load is a data pin of a register with that tag, or a cell
        that has it."""
        tags = {}
        for index in self.order:
            tag = None
            loads = self.fanout(index)
            for load, pin in loads:
                if load is None:
                    tag = None
                    break
                cell = self.instances[load].cell
                if cell.kind == "register" and pin in cell.data_pins:
                    load_tag = register_tag(self.instances[load].name)
                elif cell.kind == "combinational":
                    load_tag = tags.get(load)
                else:
                    load_tag = None
                if load_tag is None or (tag is not None and load_tag != tag):
                    tag = None
                    break
                tag = load_tag
            if tag is not None:
                tags[index] = tag
        return tags

    def units(self):
        """Unit of every instance: its name's, or for an unnamed combinational cell the one unit of all its loads."""
        units = {}
        for index, instance in enumerate(self.instances):
            if not (UNNAMED.match(instance.name) and self.is_logic(index)):
                units[index] = unit_of(instance.name)
        for index in self.order:
            if index in units:
                continue
            found = {units[load] if load is not None else "top" for load, _ in self.fanout(index)}
            units[index] = found.pop() if len(found) == 1 else "top (several units)"
        return units


# REPORT

def area_text(area):
    return "{:,.1f}".format(area)


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[column + 1])
                                                   for column, value in enumerate(row[1:])]
        lines.append("  ".join(cells).rstrip())
        if row is headings:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def share(area, total):
    return "%.2f%%" % (100 * area / total) if total else "n/a"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a flat netlist by unit and by register group.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", help="standard cell library, for areas and pins")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro; may repeat")
    parser.add_argument("--report", help="write the report here instead of to standard output")
    options = parser.parse_args()

    # A failed run must not leave the last run's report behind.
    if options.report and os.path.exists(options.report):
        os.remove(options.report)

    cells = read_cells(options.liberty, macro=False)
    for path in options.macro_lib:
        for name, cell in read_cells(path, macro=True).items():
            if name in cells:
                raise InputError("%s: cell %s is also in another Liberty file" % (path, name))
            cells[name] = cell
    netlist = Netlist(options.netlist, cells)
    design = Design(netlist)
    instances = design.instances
    if not instances:
        raise InputError("%s: no cell instances" % options.netlist)
    if design.undriven:
        raise InputError("%s: %d nets with loads and no driver, such as %s"
                         % (options.netlist, len(design.undriven), design.undriven[0]))

    unsupported = sorted({instance.cell.name for instance in instances if instance.cell.kind == "other sequential"})
    if unsupported:
        raise InputError("sequential cells that are neither registers nor clock gates: %s" % ", ".join(unsupported))

    standard = [index for index, instance in enumerate(instances) if instance.cell.kind != "macro"]
    macros = [index for index, instance in enumerate(instances) if instance.cell.kind == "macro"]
    registers = [index for index in standard if instances[index].cell.kind == "register"]
    gates = [index for index in standard if instances[index].cell.kind == "clock gate"]
    total_area = sum((instances[index].cell.area for index in standard), decimal.Decimal(0))
    unloaded = [index for index in design.order if not design.fanout(index)]

    # Units
    units = design.units()
    by_unit = collections.defaultdict(lambda: [0, decimal.Decimal(0), set()])
    by_hypothesis = collections.defaultdict(lambda: [0, decimal.Decimal(0)])
    for index in standard:
        unit = units[index]
        folded = re.sub(r"\[\d+\]", "[*]", unit)
        entry = by_unit[folded]
        entry[0] += 1
        entry[1] += instances[index].cell.area
        entry[2].add(unit)
        match = re.match(r"^g_hyp\[(\d+)\]\.(u_\w+)$", unit)
        if match:
            item = by_hypothesis[(int(match.group(1)), match.group(2))]
            item[0] += 1
            item[1] += instances[index].cell.area

    # Register groups and their dedicated cones
    group_of = {index: register_group(instances[index].name) for index in registers}
    cone = design.cones(lambda name: register_group(name)[0])
    role_cone = design.cones(lambda name: register_group(name)[1])
    by_group = collections.defaultdict(lambda: [0, 0, decimal.Decimal(0)])  # registers, cells, area
    detail = collections.defaultdict(lambda: [0, decimal.Decimal(0)])
    for index in standard:
        area = instances[index].cell.area
        if index in group_of:
            group, role = group_of[index]
            if group == "other registers":
                group = "the rest"
                detail["other registers"][0] += 1
                detail["other registers"][1] += area
            elif group == "lane pipelines":
                detail["lane registers"][0] += 1
                detail["lane registers"][1] += area
            by_group[group][0] += 1
        else:
            source = cone.get(index)
            group = {"queue registers": "entry selects", "sample registers": "sample selects",
                     "lane pipelines": "lane pipelines"}.get(source, "the rest")
            if source == "lane pipelines":
                detail["lane dedicated logic"][0] += 1
                detail["lane dedicated logic"][1] += area
            elif group == "the rest":
                label = "clock gates" if instances[index].cell.kind == "clock gate" else "other logic"
                detail[label][0] += 1
                detail[label][1] += area
            role = role_cone.get(index)
        by_group[group][1] += 1
        by_group[group][2] += area
        if role:
            kind = "registers" if index in group_of else "selects"
            detail["%s %s" % (role, kind)][0] += 1
            detail["%s %s" % (role, kind)][1] += area

    # Register cell types
    types = collections.Counter(instances[index].cell.name for index in registers)
    group_types = collections.defaultdict(collections.Counter)
    for index in registers:
        group_types[group_of[index][0]][instances[index].cell.name] += 1

    # CHECKS
    problems = []
    if sum(entry[0] for entry in by_unit.values()) != len(standard):
        problems.append("unit cell counts do not add up to the total")
    if sum((entry[1] for entry in by_unit.values()), decimal.Decimal(0)) != total_area:
        problems.append("unit areas do not add up to the total")
    if sum(entry[1] for entry in by_group.values()) != len(standard):
        problems.append("group cell counts do not add up to the total")
    if sum((entry[2] for entry in by_group.values()), decimal.Decimal(0)) != total_area:
        problems.append("group areas do not add up to the total")
    if sum(entry[0] for entry in by_group.values()) != len(registers):
        problems.append("group register counts do not add up to the registers")
    for group in ("queue registers", "sample registers", "lane pipelines"):
        if not group_types[group]:
            problems.append("no register of the group '%s' found" % group)
    if problems:
        raise InputError("; ".join(problems))

    lines = []
    lines.append("netlist        %s (module %s)" % (options.netlist, netlist.module))
    lines.append("liberty        %s" % options.liberty)
    folders = sorted({os.path.dirname(path) for path in options.macro_lib})
    lines.append("macro liberty  %d files in %s" % (len(options.macro_lib), ", ".join(folders) or "none"))
    lines.append("")
    lines.append("cells          %s" % format(len(instances), ","))
    lines.append("standard cells %s, %s um2" % (format(len(standard), ","), area_text(total_area)))
    lines.append("registers      %s" % format(len(registers), ","))
    lines.append("clock gates    %s" % format(len(gates), ","))
    lines.append("macros         %d, %s um2, not in the standard-cell figures" % (
        len(macros), area_text(sum((instances[index].cell.area for index in macros), decimal.Decimal(0)))))
    lines.append("unloaded logic %d" % len(unloaded))

    lines += ["", "UNITS", ""]
    rows = []
    for unit, (count, area, members) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        label = unit if len(members) == 1 else "%s (%d)" % (unit, len(members))
        rows.append([label, format(count, ","), area_text(area), share(area, total_area)])
    rows.append(["total", format(len(standard), ","), area_text(total_area), share(total_area, total_area)])
    lines += table(rows, ["unit", "cells", "area um2", "share"])
    lines.append("")
    lines.append("Unnamed logic counts to the unit that holds all its loads, else to top (several units).")

    if by_hypothesis:
        lines += ["", "BANKS AND LANES BY HYPOTHESIS", ""]
        rows = []
        for hypothesis in sorted({key[0] for key in by_hypothesis}):
            row = [str(hypothesis)]
            for unit in ("u_bank", "u_lane"):
                count, area = by_hypothesis.get((hypothesis, unit), (0, 0))
                row += [format(count, ","), area_text(area)]
            rows.append(row)
        lines += table(rows, ["hypothesis", "bank cells", "bank um2", "lane cells", "lane um2"])

    lines += ["", "REGISTER GROUPS", ""]
    rows = []
    for group in GROUPS:
        registers_in, count, area = by_group.get(group, (0, 0, decimal.Decimal(0)))
        rows.append([group, format(registers_in, ","), format(count, ","), area_text(area), share(area, total_area)])
    rows.append(["total", format(len(registers), ","), format(len(standard), ","), area_text(total_area),
                 share(total_area, total_area)])
    lines += table(rows, ["group", "registers", "cells", "area um2", "share"])
    lines.append("")
    lines.append("A select or a lane's logic is a cell whose every load is a data pin of the group's registers or")
    lines.append("another such cell. Clock gates and macros are never attributed.")

    lines += ["", "DETAIL", ""]
    rows = []
    for label in sorted(detail):
        count, area = detail[label]
        rows.append([label, format(count, ","), area_text(area), share(area, total_area)])
    lines += table(rows, ["part", "cells", "area um2", "share"])
    lines.append("")
    lines.append("A role's selects are cells whose every load lies in that role's registers or selects.")

    lines += ["", "REGISTER CELLS", ""]
    names = sorted(types)
    rows = []
    for group in ("queue registers", "sample registers", "lane pipelines", "other registers"):
        rows.append([group] + [format(group_types[group][name], ",") for name in names]
                    + [format(sum(group_types[group].values()), ",")])
    rows.append(["total"] + [format(types[name], ",") for name in names] + [format(len(registers), ",")])
    lines += table(rows, ["group"] + names + ["all"])

    lines += ["", "MACROS", ""]
    rows = [[instances[index].name.lstrip("\\"), instances[index].cell.name, area_text(instances[index].cell.area)]
            for index in macros]
    lines += table(rows, ["instance", "cell", "area um2"]) if rows else ["none"]

    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report + ".new", "w") as handle:
            handle.write(text)
        os.replace(options.report + ".new", options.report)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.stderr.write("area_breakdown: %s\n" % error)
        sys.exit(1)
