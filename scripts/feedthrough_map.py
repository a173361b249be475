#!/usr/bin/env python3
"""Writes the partition's feedthrough pin map from its routed layout."""

import argparse
import hashlib
import re
import sys

BITS = 136
PAIRS = (
    ("outer_to_spine", "bridge_outer_in", "bridge_spine_out"),
    ("spine_to_outer", "bridge_spine_in", "bridge_outer_out"),
)
PORT_EDGE = {
    "bridge_outer_in": "outer",
    "bridge_outer_out": "outer",
    "bridge_spine_in": "spine",
    "bridge_spine_out": "spine",
}
TOLERANCE = 0.001  # um


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].split()


# LEF
def read_lef(path):
    """Macros with their size and pins: direction, use, first layer and rectangle."""
    macros = {}
    macro = pin = None
    layer = None
    stream = tokens(path)
    for word in stream:
        if word == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[next(stream)] = macro
            pin = None
        elif macro is None:
            continue
        elif word == "SIZE":
            width = float(next(stream))
            next(stream)
            macro["size"] = (width, float(next(stream)))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layer": None, "rect": None}
            macro["pins"][next(stream)] = pin
        elif word == "OBS":
            pin = None
        elif pin is None:
            continue
        elif word == "DIRECTION":
            pin["direction"] = next(stream)
        elif word == "USE":
            pin["use"] = next(stream)
        elif word == "LAYER":
            layer = next(stream)
        elif word == "RECT" and pin["rect"] is None:
            values = [next(stream) for _ in range(4)]
            if values[0] == "MASK":
                values = values[2:] + [next(stream), next(stream)]
            pin["layer"] = layer
            pin["rect"] = tuple(float(value) for value in values)
    return macros


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(lines):
    """DEF statements of one section, each as a list of words up to its ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    units = None
    die = None
    pins = {}
    components = {}
    nets = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    units = float(line.split()[3])
                elif head == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head in ("PINS", "COMPONENTS", "NETS"):
                    section = head
                    body = []
                continue
            if head == "END" and line.split()[1:2] == [section]:
                if section == "PINS":
                    pins = read_pins(statements(body))
                elif section == "COMPONENTS":
                    components = read_components(statements(body))
                else:
                    nets = read_nets(body)
                section = None
                continue
            body.append(line)
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["x"] *= scale
        pin["y"] *= scale
    for component in components.values():
        component["x"] *= scale
        component["y"] *= scale
    return die, pins, components, nets


def read_pins(source):
    pins = {}
    for words in source:
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "layer": None, "box": None, "x": None, "y": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [float(value) for value in words[index + 2:index + 10] if value not in "()"]
                pin["box"] = numbers[:4]
            elif word in ("FIXED", "PLACED") and pin["x"] is None:
                x, y = float(words[index + 2]), float(words[index + 3])
                orient = words[index + 5]
                low = ORIENTATIONS[orient](*pin["box"][:2])
                high = ORIENTATIONS[orient](*pin["box"][2:])
                pin["x"] = x + (low[0] + high[0]) / 2
                pin["y"] = y + (low[1] + high[1]) / 2
            index += 1
        pins[name] = pin
    return pins


def read_components(source):
    components = {}
    for words in source:
        if not words or words[0] != "-":
            continue
        component = {"master": words[2], "x": 0.0, "y": 0.0}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                component["x"] = float(words[index + 2])
                component["y"] = float(words[index + 3])
        components[words[1]] = component
    return components


def read_nets(lines):
    """Each net's connections, read up to its first '+' so that routes are skipped."""
    nets = {}
    name = None
    open_list = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            nets[name] = []
            words = words[2:]
            open_list = True
        if not open_list:
            continue
        for index, word in enumerate(words):
            if word in ("+", ";"):
                open_list = False
                break
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                nets[name].append((words[index + 1], words[index + 2]))
    return nets


# TRACE
class Netlist:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.net_of = {}
        for name, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = name

    def pins(self, instance, direction):
        master = self.cells.get(self.components[instance]["master"])
        if master is None:
            raise LookupError(f"{instance} is a {self.components[instance]['master']}, which no cell LEF holds")
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    def is_register(self, instance):
        master = self.cells[self.components[instance]["master"]]
        return any(pin["use"] == "CLOCK" for pin in master["pins"].values())

    def forward(self, port):
        """Follows a port through single-input cells to the register it feeds."""
        net = self.net_of.get(("PIN", port))
        path = []
        while net is not None and len(path) < 32:
            loads = [(instance, pin) for instance, pin in self.nets[net]
                     if instance != "PIN" and pin in self.pins(instance, "INPUT") and self.pins(instance, "OUTPUT")]
            if len(loads) != 1:
                raise LookupError(f"{port}: net {net} has {len(loads)} loads")
            instance, pin = loads[0]
            if self.is_register(instance):
                return instance, pin, path
            inputs, outputs = self.pins(instance, "INPUT"), self.pins(instance, "OUTPUT")
            if len(inputs) != 1 or len(outputs) != 1:
                raise LookupError(f"{port}: {instance} is neither a register nor a buffer")
            path.append(instance)
            net = self.net_of.get((instance, outputs[0]))
        raise LookupError(f"{port} reaches no register")

    def backward(self, port):
        """Follows a port back through single-input cells to its driving register."""
        net = self.net_of.get(("PIN", port))
        path = []
        while net is not None and len(path) < 32:
            drivers = [(instance, pin) for instance, pin in self.nets[net]
                       if instance != "PIN" and pin in self.pins(instance, "OUTPUT")]
            if len(drivers) != 1:
                raise LookupError(f"{port}: net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if self.is_register(instance):
                return instance, pin, path
            inputs = self.pins(instance, "INPUT")
            if len(inputs) != 1:
                raise LookupError(f"{port}: {instance} is neither a register nor a buffer")
            path.append(instance)
            net = self.net_of.get((instance, inputs[0]))
        raise LookupError(f"{port} is driven by no register")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of lane_group")
    parser.add_argument("--lef", required=True, help="abstract of lane_group")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the standard cells")
    parser.add_argument("output")
    arguments = parser.parse_args()

    die, pins, components, nets = read_def(arguments.layout)
    abstract = read_lef(arguments.lef).get("lane_group")
    if abstract is None:
        sys.exit(f"{arguments.lef}: no MACRO lane_group")
    cells = {}
    for path in arguments.cell_lef:
        cells.update(read_lef(path))
    netlist = Netlist(components, nets, cells)
    failures = []

    # PINS
    # Each bridge bit must stand on its edge in the layout, at the place and on
    # the layer that the abstract gives.
    for port, edge in PORT_EDGE.items():
        for bit in range(BITS):
            name = f"{port}[{bit}]"
            pin = pins.get(name)
            if pin is None or pin["x"] is None:
                failures.append(f"{name} is not placed in the layout")
                continue
            y_edge = die[1] if edge == "outer" else die[3]
            if abs(pin["y"] - y_edge) > 0.5:
                failures.append(f"{name} at y {pin['y']:.3f} is not on the {edge} edge")
            lef = abstract["pins"].get(name)
            if lef is None or lef["rect"] is None:
                failures.append(f"{name} is missing from the abstract")
                continue
            x_low, y_low, x_high, y_high = lef["rect"]
            if lef["layer"] != pin["layer"] or abs((x_low + x_high) / 2 - pin["x"]) > TOLERANCE or \
                    abs((y_low + y_high) / 2 - pin["y"]) > TOLERANCE:
                failures.append(f"{name}: layout and abstract disagree ({pin['layer']} at {pin['x']:.3f} "
                                f"{pin['y']:.3f} against {lef['layer']} at {(x_low + x_high) / 2:.3f} "
                                f"{(y_low + y_high) / 2:.3f})")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"{len(failures)} feedthrough pins fail")

    # PAIRS
    # Bit i enters on one edge and leaves on the other at the same x, through
    # exactly one register of the layout.
    rows = []
    for direction, first, second in PAIRS:
        for bit in range(BITS):
            entry, leave = pins[f"{first}[{bit}]"], pins[f"{second}[{bit}]"]
            if abs(entry["x"] - leave["x"]) > TOLERANCE:
                failures.append(f"{first}[{bit}] and {second}[{bit}] are not at one x "
                                f"({entry['x']:.3f} and {leave['x']:.3f})")
            try:
                register, _, cells_in = netlist.forward(f"{first}[{bit}]")
                source, _, cells_out = netlist.backward(f"{second}[{bit}]")
            except LookupError as error:
                failures.append(str(error))
                continue
            if register != source:
                failures.append(f"{first}[{bit}] reaches {register} but {second}[{bit}] is driven by {source}")
                continue
            rows.append((direction, bit, first, second, entry, leave, register, len(cells_in), len(cells_out)))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"{len(failures)} feedthrough bits fail")

    with open(arguments.output, "w") as handle:
        handle.write(f"# lane_group feedthrough pin map, written by scripts/feedthrough_map.py from the routed layout "
                     f"{arguments.layout} (sha256 {digest(arguments.layout)}), pins checked against the abstract "
                     f"{arguments.lef} (sha256 {digest(arguments.lef)})\n")
        handle.write("direction,bit,in_pin,in_layer,in_x_um,in_y_um,out_pin,out_layer,out_x_um,out_y_um,"
                     "register,register_x_um,register_y_um,cells_in,cells_out\n")
        for direction, bit, first, second, entry, leave, register, cells_in, cells_out in rows:
            place = components[register]
            plain = register.replace("\\", "")
            handle.write(f"{direction},{bit},{first}[{bit}],{entry['layer']},{entry['x']:.3f},{entry['y']:.3f},"
                         f"{second}[{bit}],{leave['layer']},{leave['x']:.3f},{leave['y']:.3f},"
                         f"{plain},{place['x']:.3f},{place['y']:.3f},{cells_in},{cells_out}\n")

    # BAND
    places = sorted(pins[f"{port}[{bit}]"]["x"] for port in PORT_EDGE if "outer" in port for bit in range(BITS))
    steps = sorted({round(high - low, 3) for low, high in zip(places, places[1:])})
    layers = sorted({pins[f"{port}[{bit}]"]["layer"] for port in PORT_EDGE for bit in range(BITS)})
    print(f"{len(rows)} feedthrough pairs, band from x {places[0]:.3f} to {places[-1]:.3f} um on {' '.join(layers)}, "
          f"steps between neighbouring pins {' '.join(f'{step:.3f}' for step in steps)} um, "
          f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


if __name__ == "__main__":
    main()
