#!/usr/bin/env python3
"""Writes the partition's feedthrough pin map from its LEF abstract."""

import argparse
import re
import sys

PORTS = ("bridge_outer_in", "bridge_spine_out", "bridge_spine_in", "bridge_outer_out")


def read_pins(path):
    size = None
    pins = {}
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
                layer = None
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
                pins[name] = (layer, (x_low + x_high) / 2, (y_low + y_high) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    (width, height), pins = read_pins(arguments.lef)
    rows = []
    for port in PORTS:
        bits = sorted(int(match.group(1)) for name in pins
                      if (match := re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)))
        if len(bits) != 136 or bits != list(range(136)):
            sys.exit(f"{arguments.lef}: {port} has {len(bits)} bits, not 0 to 135")
        for bit in bits:
            layer, x, y = pins[f"{port}[{bit}]"]
            if abs(y) < 0.5:
                edge = "outer"
            elif abs(y - height) < 0.5:
                edge = "spine"
            else:
                sys.exit(f"{arguments.lef}: {port}[{bit}] at y {y:.3f} is on neither edge")
            rows.append((port, bit, edge, layer, x))

    # Bit i of the bus enters on one edge and leaves on the other at the same x.
    place = {(port, bit): x for port, bit, _, _, x in rows}
    for first, second in (("bridge_outer_in", "bridge_spine_out"), ("bridge_spine_in", "bridge_outer_out")):
        for bit in range(136):
            if abs(place[(first, bit)] - place[(second, bit)]) > 0.001:
                sys.exit(f"{arguments.lef}: {first}[{bit}] and {second}[{bit}] are not at one x")

    with open(arguments.output, "w") as handle:
        handle.write("port,bit,edge,layer,x_um\n")
        for port, bit, edge, layer, x in rows:
            handle.write(f"{port},{bit},{edge},{layer},{x:.3f}\n")
    print(f"{len(rows)} feedthrough pins, outline {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
