#!/usr/bin/env python3
"""Static drop in the top's M7 straps and the partitions' M6 supply pins.

Each partition's current is spread along its M6 supply pins in proportion to
length, and leaves through the M6-M7 vias where the top's straps of the same
net cross them. The feed points of the chip's M8 straps hold the supply.
"""

import argparse
import re
import sys
import tomllib

import numpy

M6_OHMS_SQUARE = 0.38
M7_OHMS_SQUARE = 0.401
V6_OHMS_CUT = 8.2
V6_CUTS = 28              # 4 x 7 cuts in each M6-M7 via of the grid
M6_PIN_WIDTH = 0.288


def read_top(path):
    units = None
    straps = {"VDD": [], "VSS": []}
    partitions = []
    net = None
    section = None
    stripe = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and len(words) > 2 and words[2] == "lane_group":
                match = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    sys.exit(f"{path}: placement of {words[1]} not understood")
                partitions.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = stripe.search(line)
                if match and net in straps:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        low, high = sorted((int(y0), int(y1)))
                        straps[net].append((int(x0) / units, low / units, high / units, int(width) / units))
    if units is None or not partitions:
        sys.exit(f"{path}: no units or no lane_group instances")
    for name, strap_list in straps.items():
        if not strap_list:
            sys.exit(f"{path}: no M7 straps on {name}")
    return straps, [(name, x / units, y / units, orient) for name, x, y, orient in partitions]


def read_pins(path):
    size = None
    pins = {"VDD": [], "VSS": []}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name in pins and layer == "M6":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if x1 - x0 > y1 - y0:
                    pins[name].append((x0, x1, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins["VDD"] or not pins["VSS"]:
        sys.exit(f"{path}: no SIZE or no horizontal M6 supply pins")
    return size, pins


class Network:
    def __init__(self):
        self.index = {}
        self.edges = []
        self.load = []
        self.fixed = set()

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
            self.load.append(0.0)
        return self.index[key]

    def resistor(self, first, second, ohms):
        self.edges.append((self.node(first), self.node(second), 1.0 / ohms))

    def solve(self):
        count = len(self.index)
        edges = numpy.array(self.edges)
        low = edges[:, 0].astype(int)
        high = edges[:, 1].astype(int)
        conductance = edges[:, 2]
        fixed = numpy.zeros(count, dtype=bool)
        fixed[[self.index[key] for key in self.fixed]] = True
        load = numpy.array(self.load)
        diagonal = numpy.bincount(low, conductance, count) + numpy.bincount(high, conductance, count)

        # Conjugate gradients on the free nodes, with the feed points at zero drop.
        def apply(drop):
            drop = numpy.where(fixed, 0.0, drop)
            result = diagonal * drop
            result -= numpy.bincount(low, conductance * drop[high], count)
            result -= numpy.bincount(high, conductance * drop[low], count)
            return numpy.where(fixed, 0.0, result)

        drop = numpy.zeros(count)
        residual = numpy.where(fixed, 0.0, load)
        direction = residual.copy()
        norm = residual @ residual
        target = 1e-20 * max(norm, 1e-30)
        for _ in range(20 * count):
            product = apply(direction)
            step = norm / (direction @ product)
            drop += step * direction
            residual -= step * product
            new_norm = residual @ residual
            if new_norm < target:
                break
            direction = residual + (new_norm / norm) * direction
            norm = new_norm
        else:
            sys.exit("the solver did not converge")
        if numpy.isnan(drop).any():
            sys.exit("the solver gave no number for some node")
        return drop


def analyse(net, straps, sources, partitions, size, pins, current):
    network = Network()
    width, height = size
    strap_points = {index: set() for index in range(len(straps))}
    pin_rows = []
    for name, origin_x, origin_y, orient in partitions:
        for x0, x1, y in pins:
            die_y = origin_y + (height - y if orient in ("FS", "MX") else y)
            left, right = origin_x + x0, origin_x + x1
            crossings = [index for index, (x, low, high, _) in enumerate(straps)
                         if left <= x <= right and low <= die_y <= high]
            if not crossings:
                sys.exit(f"{net}: a pin of {name} at y {die_y:.3f} meets no M7 strap")
            pin_rows.append((name, left, right, die_y, crossings))
            for index in crossings:
                strap_points[index].add(die_y)

    fed = 0
    for index, (x, low, high, strap_width) in enumerate(straps):
        points = set(strap_points[index]) | {low, high}
        for layer, source_x, source_y in sources:
            if layer == "M7" and abs(source_x - x) <= strap_width / 2 and low <= source_y <= high:
                points.add(source_y)
                network.fixed.add(("M7", index, source_y))
                fed += 1
        points = sorted(points)
        for first, second in zip(points, points[1:]):
            network.resistor(("M7", index, first), ("M7", index, second),
                             M7_OHMS_SQUARE * (second - first) / strap_width)
    if fed == 0:
        sys.exit(f"{net}: no feed point lies on an M7 strap")

    pin_current = current / (len(pins))
    worst = {}
    for name, left, right, y, crossings in pin_rows:
        cross_x = sorted(straps[index][0] for index in crossings)
        points = sorted(set([left, right] + cross_x +
                            [(a + b) / 2 for a, b in zip([left] + cross_x, cross_x + [right])]))
        per_um = pin_current / (right - left)
        for first, second in zip(points, points[1:]):
            network.resistor(("M6", name, y, first), ("M6", name, y, second),
                             M6_OHMS_SQUARE * (second - first) / M6_PIN_WIDTH)
            share = per_um * (second - first) / 2
            network.load[network.node(("M6", name, y, first))] += share
            network.load[network.node(("M6", name, y, second))] += share
        for index in crossings:
            network.resistor(("M6", name, y, straps[index][0]), ("M7", index, y), V6_OHMS_CUT / V6_CUTS)

    drop = network.solve()
    for key, position in network.index.items():
        if key[0] == "M6":
            worst[key[1]] = max(worst.get(key[1], 0.0), drop[position])
    strap_worst = max(drop[position] for key, position in network.index.items() if key[0] == "M7")
    return worst, strap_worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("partition_lef")
    parser.add_argument("sources")
    parser.add_argument("--partition-mw", type=float, required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    straps, partitions = read_top(arguments.def_file)
    size, pins = read_pins(arguments.partition_lef)
    with open(arguments.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    current = arguments.partition_mw / 1000 / arguments.volts

    failed = False
    for net in ("VDD", "VSS"):
        worst, strap_worst = analyse(net, straps[net], sources[net], partitions, size, pins[net], current)
        for name in sorted(worst):
            percent = 100 * worst[name] / arguments.volts
            print(f"{net} {name}: {1000 * worst[name]:.2f} mV ({percent:.3f}%) at its M6 pins")
        percent = 100 * max(worst.values()) / arguments.volts
        print(f"{net}: worst {percent:.3f}% at the partitions' pins, {100 * strap_worst / arguments.volts:.3f}% on the M7 straps, "
              f"{len(straps[net])} straps, {current * 1000:.1f} mA a partition")
        if percent > arguments.limit_pct:
            failed = True
    print("TOP IR FAIL" if failed else "TOP IR PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
