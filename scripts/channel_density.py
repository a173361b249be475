#!/usr/bin/env python3
"""Placed cell density in each channel between neighbouring macros of a level."""

import argparse
import re
import sys


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_components(path, sizes):
    units = None
    cells = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match:
                    sys.exit(f"{path}: component line not understood: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"{path}: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if units is None or not cells:
        sys.exit(f"{path}: no units or no placed components")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--macros", default="fakeram")
    arguments = parser.parse_args()

    cells = read_components(arguments.def_file, read_sizes(arguments.lefs))
    macros = sorted((cell for cell in cells if cell[1].startswith(arguments.macros)), key=lambda cell: cell[2])
    if len(macros) < 2:
        sys.exit(f"{arguments.def_file}: fewer than two macros")
    logic = [cell for cell in cells if not cell[1].startswith(arguments.macros)]

    print(f"{'channel':56s} {'width um':>9s} {'area um2':>9s} {'cells':>6s} {'density':>8s}")
    for left, right in zip(macros, macros[1:]):
        x_low = left[2] + left[4]
        x_high = right[2]
        if x_high - x_low < 0.5:
            continue
        y_low = max(left[3], right[3])
        y_high = min(left[3] + left[5], right[3] + right[5])
        area = (x_high - x_low) * (y_high - y_low)
        used = 0.0
        count = 0
        for _, master, x, y, width, height in logic:
            overlap_x = min(x + width, x_high) - max(x, x_low)
            overlap_y = min(y + height, y_high) - max(y, y_low)
            if overlap_x > 0 and overlap_y > 0 and "TAPCELL" not in master and "FILLER" not in master \
                    and "DECAP" not in master:
                used += overlap_x * overlap_y
                count += 1
        name = f"{left[0].replace('.u_macro', '')} | {right[0].replace('.u_macro', '')}".replace("\\", "")
        print(f"{name:56s} {x_high - x_low:9.2f} {area:9.1f} {count:6d} {100 * used / area:7.1f}%")


if __name__ == "__main__":
    main()
