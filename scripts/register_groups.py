#!/usr/bin/env python3

import argparse
import collections
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},.;:=#]")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[LRS]$")
BIT_INDEX = re.compile(r"\[\d+\]$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


class NetlistError(Exception):
    pass


# LIBERTY
def read_directions(paths):
    """Direction of every pin and bus of every cell, from Liberty files."""
    directions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
    if not directions:
        raise NetlistError("no cells in the Liberty files")
    return directions


# VERILOG
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, top, directions):
        self.top = top
        self.directions = directions
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.ranges = {}
        self._read(path)
        self._connect()

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1).lstrip("\\")] = match.group(2)
        if self.top not in modules:
            raise NetlistError(f"module {self.top} not found in {path}")
        tokens = TOKEN.findall(modules[self.top])
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement and statement[0] != ")":
            self._statement(statement)

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head.startswith("(") or head == ")":
            return
        if head in ("input", "output", "inout", "wire"):
            self._declaration(tokens)
        elif head == "assign":
            raise NetlistError("assign statements are not handled: " + " ".join(tokens[:8]))
        elif len(tokens) >= 3 and tokens[2] == "(":
            self._instance(tokens)

    def _declaration(self, tokens):
        kind = tokens[0]
        position = 1
        width = None
        if position < len(tokens) and tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            width = (msb, lsb)
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if width is not None:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self, tokens):
        """Bit nets of a connection, most significant first; None for a constant bit."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size = int(token.split("'")[0])
                nets.extend([None] * size)
                position += 1
                continue
            name = token.lstrip("\\")
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    nets.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            nets.extend(self.bits(name))
            position += 1
        return nets

    def _instance(self, tokens):
        cell = tokens[0].lstrip("\\")
        instance = Instance(tokens[1].lstrip("\\"), cell)
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            for end in range(position + 2, len(tokens)):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            nets = self._expression(tokens[start:end])
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    instance.pins[f"{pin}[{index}]"] = net
            position = end + 1
        if instance.name in self.instances:
            raise NetlistError(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise NetlistError(f"cell {cell} is in no Liberty file")
        base = BIT_INDEX.sub("", pin)
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise NetlistError(f"pin {pin} of cell {cell} is in no Liberty file")

    def _connect(self):
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads[bit].append((None, bit))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if self.direction(instance.cell, pin) == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


# CELL KINDS
def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def is_flop(cell):
    return re.match(r"(DFF|SDF)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", base_cell(cell)) is not None


def is_inverter(cell):
    return base_cell(cell).startswith("INV")


def is_and_or(cell):
    return re.match(r"AO\d+x", base_cell(cell)) is not None


def output_pin(instance, netlist):
    for pin in instance.pins:
        if netlist.direction(instance.cell, pin) == "output":
            return pin
    return None


def unit_of(name):
    return name.split(".")[0]


def register_of(name):
    name = REGISTER_SUFFIX.sub("", name)
    while BIT_INDEX.search(name):
        name = BIT_INDEX.sub("", name)
    return name


def register_bits(names):
    """Register names with their bit ranges, such as entry_route[8-15]."""
    bits = collections.defaultdict(list)
    for name in names:
        name = REGISTER_SUFFIX.sub("", name)
        match = re.match(r"(.*?)((\[\d+\])*)$", name)
        bits[match.group(1)].append(match.group(2))
    parts = []
    for register, indices in sorted(bits.items()):
        if all(re.fullmatch(r"\[\d+\]", index) for index in indices):
            numbers = sorted(int(index[1:-1]) for index in indices)
            ranges = []
            for number in numbers:
                if ranges and number == ranges[-1][1] + 1:
                    ranges[-1][1] = number
                else:
                    ranges.append([number, number])
            text = ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)
            parts.append(f"{register}[{text}]")
        elif all(index == "" for index in indices):
            parts.append(register)
        else:
            parts.append(f"{register}({len(indices)} bits)")
    return " ".join(parts)


def root(netlist, net):
    """The net behind any buffers that drive this one."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] is None or not is_buffer(source[0].cell):
            return net
        inputs = [value for pin, value in source[0].pins.items()
                  if value is not None and netlist.direction(source[0].cell, pin) == "input"]
        if len(inputs) != 1:
            return net
        net = inputs[0]
    return net


def logical(netlist, net):
    """The net behind buffers and inverters, with "!" where an odd number of
    inverters lies between, so that copies of one enable compare equal."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] is None:
            break
        instance = source[0]
        if not (is_buffer(instance.cell) or is_inverter(instance.cell)):
            break
        inputs = [value for pin, value in instance.pins.items()
                  if value is not None and netlist.direction(instance.cell, pin) == "input"]
        if len(inputs) != 1:
            break
        inverted ^= is_inverter(instance.cell)
        net = inputs[0]
    return ("!" if inverted else "") + net


def copies(netlist, net, inversions=1):
    """Nets that carry this net through buffers and at most the given number
    of inverters, with the number of inversions on the way."""
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                continue
            inverting = is_inverter(instance.cell)
            if not (inverting or is_buffer(instance.cell)):
                continue
            count = found[current] + (1 if inverting else 0)
            if count > inversions:
                continue
            output = instance.pins.get(output_pin(instance, netlist))
            if output is not None and output not in found:
                found[output] = count
                queue.append(output)
    return found


def describe_driver(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return "undriven"
    instance, pin = source
    if instance is None:
        return f"port {pin}"
    return f"{instance.name}/{pin} ({base_cell(instance.cell)})"


# RESET
def reset_nets(netlist, pattern):
    """Nets that depend on a reset stage's output through logic alone."""
    sources = set()
    for instance in netlist.instances.values():
        if is_flop(instance.cell) and re.search(pattern, instance.name):
            for pin in ("QN", "Q"):
                if instance.pins.get(pin) is not None:
                    sources.add(instance.pins[pin])
    marked = set(sources)
    queue = list(sources)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None or is_flop(instance.cell) or is_clock_gate(instance.cell):
                continue
            output = output_pin(instance, netlist)
            if output is None:
                continue
            target = instance.pins.get(output)
            if target is not None and target not in marked:
                marked.add(target)
                queue.append(target)
    return sources, marked


# HOLD MULTIPLEXERS
def split_term(netlist, net, own):
    """The inputs of a two-input AND or NOR that forms a hold term on its own
    cell, where one of them carries the flop's output."""
    source = netlist.driver.get(net)
    if source is None or source[0] is None:
        return None
    gate = source[0]
    if re.match(r"(AND2|NOR2)x", base_cell(gate.cell)) is None:
        return None
    inputs = [(f"{gate.name}/{pin}", value) for pin, value in gate.pins.items()
              if netlist.direction(gate.cell, pin) == "input"]
    if not any(value in own for _, value in inputs):
        return None
    return inputs


def hold_multiplexers(netlist):
    """Every flop whose D comes from an AND-OR cell with one term on the
    flop's own output, and the terms of that cell. A term of one pin may be
    an AND or NOR of its own."""
    found = []
    for instance in netlist.instances.values():
        if not is_flop(instance.cell):
            continue
        data = instance.pins.get("D")
        output = instance.pins.get("QN") or instance.pins.get("Q")
        if data is None or output is None:
            continue
        source = netlist.driver.get(root(netlist, data))
        if source is None or source[0] is None or not is_and_or(source[0].cell):
            continue
        mux = source[0]
        own = copies(netlist, output)
        terms = collections.defaultdict(list)
        for pin, net in mux.pins.items():
            if netlist.direction(mux.cell, pin) == "input":
                terms[pin[0]].append((f"{mux.name}/{pin}", net))
        for letter, pins in list(terms.items()):
            if len(pins) == 1 and pins[0][1] not in own:
                inputs = split_term(netlist, pins[0][1], own)
                if inputs is not None:
                    terms[letter] = inputs
        holding = [letter for letter, pins in terms.items() if any(net in own for _, net in pins)]
        if len(holding) != 1:
            continue
        hold = terms[holding[0]]
        select = [(pin, net) for pin, net in hold if net not in own]
        if not select:
            continue
        load = [(pin, net) for letter, pins in terms.items() if letter != holding[0] for pin, net in pins]
        found.append({"flop": instance, "mux": mux, "select": select, "load": load})
    return found


def drives_port(netlist, flop):
    """Whether the flop reaches an output port or a hardened block's pin
    through buffers and inverters alone."""
    output = flop.pins.get("QN") or flop.pins.get("Q")
    for net in copies(netlist, output, inversions=2):
        for instance, _ in netlist.loads.get(net, []):
            if instance is None or base_cell(instance.cell) == instance.cell and not is_flop(instance.cell) \
                    and "fakeram" not in instance.cell:
                return True
    return False


def group_multiplexers(netlist, muxes, reset_marked):
    groups = collections.OrderedDict()
    for entry in muxes:
        key = tuple(sorted({logical(netlist, net) for _, net in entry["select"] if net is not None}))
        groups.setdefault(key, []).append(entry)
    rows = []
    for key, members in groups.items():
        flops = [entry["flop"].name for entry in members]
        registers = sorted({register_of(name) for name in flops})
        units = sorted({unit_of(name) for name in flops})
        shared = None
        for entry in members:
            nets = {logical(netlist, net) for _, net in entry["load"] if net is not None}
            shared = nets if shared is None else shared & nets
        shared = sorted(shared or []) if len(members) > 1 else []
        flop_pins = {}
        for entry in members:
            flop_pins[entry["flop"].name] = [pin for pin, _ in entry["select"]] + [
                pin for pin, net in entry["load"] if net is not None and logical(netlist, net) in shared]
        rows.append({
            "unit": ",".join(units),
            "registers": ",".join(registers),
            "bits": register_bits(flops),
            "width": len(members),
            "select": ",".join(key),
            "select_driver": "; ".join(describe_driver(netlist, net.lstrip("!")) for net in key),
            "load_enable": ",".join(shared),
            "reset": "yes" if any(net.lstrip("!") in reset_marked for net in key) else "no",
            "mux_cells": ",".join(sorted({base_cell(entry["mux"].cell) for entry in members})),
            "ports": sum(1 for entry in members if drives_port(netlist, entry["flop"])),
            "pins": [pin for pins in flop_pins.values() for pin in pins],
            "flop_pins": flop_pins,
            "flop_mux": {entry["flop"].name: entry["mux"].name for entry in members},
            "flops": flops,
        })
    return rows


# CLOCK GATES
def clock_gates(netlist):
    rows = []
    for instance in netlist.instances.values():
        if not is_clock_gate(instance.cell):
            continue
        enable = instance.pins.get("ENA")
        gated = instance.pins.get("GCLK")
        flops = []
        queue = [gated] if gated is not None else []
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    continue
                if is_flop(load.cell) and pin == "CLK":
                    flops.append(load.name)
                elif is_buffer(load.cell) or is_inverter(load.cell):
                    output = load.pins.get(output_pin(load, netlist))
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
        enable_root = root(netlist, enable) if enable is not None else ""
        rows.append({
            "gate": instance.name,
            "unit": unit_of(instance.name),
            "registers": ",".join(sorted({register_of(name) for name in flops})),
            "bits": register_bits(flops),
            "width": len(flops),
            "enable": enable_root,
            "enable_driver": describe_driver(netlist, enable_root) if enable is not None else "unconnected",
            "ports": sum(1 for name in flops if drives_port(netlist, netlist.instances[name])),
            "pins": [f"{instance.name}/ENA"],
            "flops": flops,
        })
    return rows


# UNITS
def clock_tree(netlist, clock="clk"):
    """Buffers and inverters that carry the clock from its port, through
    clock gates, to the registers."""
    tree = set()
    queue = [clock]
    seen = {clock}
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            if is_buffer(instance.cell) or is_inverter(instance.cell) or (is_clock_gate(instance.cell) and pin == "CLK"):
                if not is_clock_gate(instance.cell):
                    tree.add(instance.name)
                output = instance.pins.get(output_pin(instance, netlist))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return tree


def units(netlist, muxes):
    """Unit of every cell. Registers, gates and macros carry it in their
    names. Synthesis names logic cells after no unit, so each takes the unit
    of the nearest register or macro that it feeds; a polarity inverter and a
    hold multiplexer take their flop's, and the clock tree is a unit of its
    own."""
    unit = {}
    named = [instance for instance in netlist.instances.values()
             if "." in instance.name or base_cell(instance.cell) == instance.cell]
    level = []
    for instance in named:
        unit[instance.name] = unit_of(instance.name)
        for pin, net in instance.pins.items():
            if net is not None and netlist.direction(instance.cell, pin) == "input":
                level.append((net, unit[instance.name]))
    for name in netlist.ports:
        if netlist.ports[name] == "output":
            level.extend((bit, "(ports)") for bit in netlist.bits(name))

    # Cells are reached in rings of equal depth, and one that two units reach
    # in the same ring is shared.
    while level:
        reached = collections.defaultdict(set)
        for net, owner in level:
            source = netlist.driver.get(net)
            if source is None or source[0] is None or source[0].name in unit:
                continue
            reached[source[0].name].add(owner)
        level = []
        for name, owners in reached.items():
            owner = owners.pop() if len(owners) == 1 else "(shared)"
            unit[name] = owner
            instance = netlist.instances[name]
            for pin, value in instance.pins.items():
                if value is not None and netlist.direction(instance.cell, pin) == "input":
                    level.append((value, owner))
    for entry in muxes:
        owner = unit_of(entry["flop"].name)
        unit[entry["mux"].name] = owner
        for pin, _ in entry["select"]:
            if pin.rsplit("/", 1)[0] != entry["mux"].name:
                unit.setdefault(pin.rsplit("/", 1)[0], owner)
    for instance in netlist.instances.values():
        if is_inverter(instance.cell):
            source = netlist.driver.get(instance.pins.get("A"))
            if source is not None and source[0] is not None and is_flop(source[0].cell):
                unit[instance.name] = unit_of(source[0].name)
    for name in clock_tree(netlist):
        unit[name] = "(clock tree)"
    for instance in netlist.instances.values():
        unit.setdefault(instance.name, "(unattributed)")
    return unit


# SLACK
def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise NetlistError(f"line not understood in {path}: {line.strip()}")
            slack[fields[0]] = fields[1]
    return slack


def worst_slack(pins, slack):
    """Worst slack over the pins and the pin that has it; a pin without a
    figure makes the row fail."""
    worst = None
    where = ""
    for pin in pins:
        value = slack.get(pin)
        if value is None or value == "missing":
            raise NetlistError(f"no slack for pin {pin}")
        if value == "unconstrained":
            continue
        number = float(value)
        if worst is None or number < worst:
            worst, where = number, pin
    return worst, where


def same_function(first, second):
    return re.sub(r"x\d+\w*$", "", base_cell(first)) == re.sub(r"x\d+\w*$", "", base_cell(second))


def routed_pins(groups, netlist, routed):
    """Each group's enable pins in the routed netlist. Where the flop's D is
    still driven by the multiplexer of synthesis, its pins are taken by name.
    Where repair put another multiplexer in its place, that one's select
    pins are taken, and where the hold term was merged into other logic, the
    pins of synthesis that the layout kept."""
    found = {entry["flop"].name: entry for entry in hold_multiplexers(routed)}
    counts = collections.Counter()
    for row in groups:
        pins = []
        for flop, flop_pins in row["flop_pins"].items():
            entry = found.get(flop)
            kept = all(pin.rsplit("/", 1)[0] in routed.instances and same_function(
                routed.instances[pin.rsplit("/", 1)[0]].cell, netlist.instances[pin.rsplit("/", 1)[0]].cell)
                for pin in flop_pins)
            if entry is not None and entry["mux"].name == row["flop_mux"][flop]:
                pins.extend(flop_pins)
                counts["kept"] += 1
            elif entry is not None:
                pins.extend(pin for pin, _ in entry["select"])
                counts["replaced"] += 1
            elif kept:
                pins.extend(flop_pins)
                counts["merged"] += 1
            else:
                raise NetlistError(f"flop {flop} has no hold multiplexer in the routed netlist")
        row["pins"] = pins
    return counts


COLUMNS = ["kind", "unit", "registers", "width", "enable", "enable_driver", "load_enable", "reset_in_enable",
           "cells", "slack_ps", "slack_pin", "gate_rule", "port_flops", "bits"]


def main():
    parser = argparse.ArgumentParser(description="Hold multiplexer groups and clock gates of a flat netlist")
    parser.add_argument("netlist", help="synthesized netlist, which sets the groups")
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", help="routed netlist, whose pins are timed")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--reset", default=r"(^|\.)u_reset\w*\.", help="name pattern of the reset stages")
    parser.add_argument("--pins", help="write the enable pins to time here, one a line")
    parser.add_argument("--slack", help="slack of each enable pin, pin and ps a line")
    parser.add_argument("--table", help="write the groups and gates as TSV here")
    parser.add_argument("--members", help="write every flop with its group here")
    parser.add_argument("--min-width", type=int, default=4)
    parser.add_argument("--min-slack", type=float, default=110.0)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        netlist = Netlist(args.netlist, args.top, directions)
        sources, marked = reset_nets(netlist, args.reset)
        if not sources:
            raise NetlistError(f"no reset stage matches {args.reset}")
        muxes = hold_multiplexers(netlist)
        groups = group_multiplexers(netlist, muxes, marked)
        gates = clock_gates(netlist)
        if not muxes and not gates:
            raise NetlistError("no hold multiplexer and no clock gate found")

        flops = sum(1 for instance in netlist.instances.values() if is_flop(instance.cell))
        print(f"{args.top}: {len(netlist.instances)} instances, {flops} flops, {len(sources)} reset stages")
        print(f"{len(muxes)} flops behind hold multiplexers in {len(groups)} groups"
              f" ({sum(1 for g in groups if g['width'] >= args.min_width)} of {args.min_width} bits or more,"
              f" {sum(g['width'] for g in groups if g['width'] >= args.min_width)} flops)")
        print(f"{len(gates)} clock gates with {sum(g['width'] for g in gates)} flops")

        if args.routed:
            routed = Netlist(args.routed, args.top, directions)
            counts = routed_pins(groups, netlist, routed)
            print(f"routed netlist: {counts['kept']} flops keep their multiplexer, {counts['replaced']} have"
                  f" another one, {counts['merged']} have the hold term merged into other logic")
            routed_gates = {row["gate"]: row for row in clock_gates(routed)}
            for row in gates:
                other = routed_gates.get(row["gate"])
                if other is None:
                    raise NetlistError(f"clock gate {row['gate']} is not in the routed netlist")
                if other["width"] != row["width"]:
                    print(f"note: clock gate {row['gate']} drives {other['width']} flops after routing,"
                          f" {row['width']} at synthesis")

        if args.pins:
            with open(args.pins, "w") as handle:
                for row in groups + gates:
                    for pin in row["pins"]:
                        handle.write(pin + "\n")

        if args.members:
            with open(args.members, "w") as handle:
                handle.write("flop\tkind\tgroup_enable\n")
                for row in groups:
                    for name in row["flops"]:
                        handle.write(f"{name}\tmux\t{row['select']}\n")
                for row in gates:
                    for name in row["flops"]:
                        handle.write(f"{name}\tgate\t{row['gate']}\n")

        if args.table:
            slack = read_slack(args.slack) if args.slack else None
            unconstrained = 0
            with open(args.table, "w") as handle:
                handle.write("\t".join(COLUMNS) + "\n")
                for row in sorted(groups, key=lambda g: (g["unit"], -g["width"], g["registers"])) + \
                        sorted(gates, key=lambda g: (g["unit"], g["gate"])):
                    value, where = worst_slack(row["pins"], slack) if slack is not None else (None, "")
                    if slack is not None and value is None:
                        unconstrained += 1
                    rule = ""
                    if value is not None and "gate" not in row:
                        rule = "meets" if row["width"] >= args.min_width and value >= args.min_slack else "fails"
                    if "gate" in row:
                        fields = ["gate", row["unit"], row["registers"], row["width"], row["enable"],
                                  row["enable_driver"], "", "", row["gate"]]
                    else:
                        fields = ["mux", row["unit"], row["registers"], row["width"], row["select"],
                                  row["select_driver"], row["load_enable"], row["reset"], row["mux_cells"]]
                    fields += ["" if value is None else f"{value:.1f}", where, rule, row["ports"], row["bits"]]
                    handle.write("\t".join(str(field) for field in fields) + "\n")
            if unconstrained:
                raise NetlistError(f"{unconstrained} rows have no timed path at their enable pins")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
