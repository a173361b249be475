#!/usr/bin/env python3

import argparse
import re
import sys


def read_def(path):
    """Returns the DEF's units, die height and the M7 straps of each supply net."""
    units = 1000
    die_height = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_height = max(numbers[1::2])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in ("VDD", "VSS"):
                shape = re.search(r"(?:ROUTED|NEW)\s+M7\s+(\d+)(.*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if shape and "STRIPE" in shape.group(2):
                    x = int(shape.group(3))
                    y_low = int(shape.group(4))
                    y_high = y_low if shape.group(6) == "*" else int(shape.group(6))
                    if shape.group(5) in ("*", shape.group(3)):
                        straps.setdefault(net, []).append((x, min(y_low, y_high), max(y_low, y_high)))
    if die_height is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die_height, straps


def main():
    # The chip's M8 straps of one net repeat at the pitch, and those of the
    # other net lie half a pitch away. Each feed point sits where an M8 strap
    # would cross an M7 strap of the same net.
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=20.0, help="M8 strap pitch of one net, um")
    arguments = parser.parse_args()

    units, die_height, straps = read_def(arguments.def_file)
    offsets = {"VDD": arguments.pitch / 2, "VSS": arguments.pitch}
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{arguments.def_file}: no M7 straps on {net}")
        points = []
        for x, y_low, y_high in sorted(straps[net]):
            y = offsets[net]
            while y * units < die_height:
                if y_low <= y * units <= y_high:
                    points.append((x / units, y))
                y += arguments.pitch
        rows = ",\n".join(f'  ["M7", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n{rows},\n]")
        print(f"{net}: {len(straps[net])} M7 straps, {len(points)} feed points")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
