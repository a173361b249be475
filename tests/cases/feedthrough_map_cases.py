#!/usr/bin/env python3
"""Writes the layouts and abstract of the feedthrough pin map's bad cases."""

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCE = "feedthrough_map_bad.lef"
BIT = 17
PORTS = ("bridge_outer_in", "bridge_spine_out", "bridge_spine_in", "bridge_outer_out")
REGISTER = {"bridge_outer_in": "south", "bridge_spine_out": "south",
            "bridge_spine_in": "north", "bridge_outer_out": "north"}


def read_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["RECT"] and name:
                pins[name] = tuple(float(value) for value in words[1:5])
                name = None
    return pins


def write_lef(path, pins, note):
    with open(path, "w") as handle:
        handle.write(f"# Written by tests/cases/feedthrough_map_cases.py from {SOURCE}: {note}\n")
        handle.write("VERSION 5.8 ;\nMACRO lane_group\n  SIZE 166.32 BY 166.32 ;\n")
        for name, rect in pins.items():
            handle.write(f"  PIN {name} DIRECTION {'INPUT' if '_in[' in name else 'OUTPUT'} ; PORT LAYER M5 ; "
                         f"RECT {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ; END END {name}\n")
        handle.write("END lane_group\nEND LIBRARY\n")


def write_def(path, pins, note, crossed=False):
    def micro(value):
        return round(value * 1000)

    with open(path, "w") as handle:
        handle.write(f"# Written by tests/cases/feedthrough_map_cases.py from {SOURCE}: {note}\n")
        handle.write("VERSION 5.8 ;\nDESIGN lane_group ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 166320 166320 ) ;\n")
        handle.write(f"COMPONENTS {2 * 136} ;\n")
        for side, y in (("south", 104760), ("north", 115830)):
            for bit in range(136):
                x = micro(pins[f"bridge_outer_in[{bit}]"][0])
                handle.write(f"    - {side}_{bit} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for name, (x_low, y_low, x_high, y_high) in pins.items():
            x, y = micro((x_low + x_high) / 2), micro((y_low + y_high) / 2)
            half_width, half_height = micro((x_high - x_low) / 2), micro((y_high - y_low) / 2)
            direction = "INPUT" if "_in[" in name else "OUTPUT"
            handle.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                         f"+ LAYER M5 ( {-half_width} {-half_height} ) ( {half_width} {half_height} ) "
                         f"+ FIXED ( {x} {y} ) N ;\n")
        handle.write("END PINS\n")
        handle.write(f"NETS {len(pins)} ;\n")
        for name in pins:
            port, bit = re.fullmatch(r"(\w+)\[(\d+)\]", name).groups()
            bit = int(bit)
            if crossed and port == "bridge_spine_out" and bit in (BIT, BIT + 1):
                bit = 2 * BIT + 1 - bit
            pin = "D" if "_in[" in name else "QN"
            handle.write(f"    - {name} ( PIN {name} ) ( {REGISTER[port]}_{bit} {pin} ) + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")


def main():
    shifted = read_pins(os.path.join(HERE, SOURCE))
    straight = dict(shifted)
    x_low, _, x_high, _ = shifted[f"bridge_outer_in[{BIT}]"]
    _, y_low, _, y_high = shifted[f"bridge_spine_out[{BIT}]"]
    straight[f"bridge_spine_out[{BIT}]"] = (x_low, y_low, x_high, y_high)

    write_def(os.path.join(HERE, "feedthrough_map_bad.def"), shifted,
              f"the layout of that abstract, with bridge_spine_out[{BIT}] 0.192 um away from bridge_outer_in[{BIT}]")
    write_lef(os.path.join(HERE, "feedthrough_map_straight.lef"), straight,
              f"that abstract with bridge_spine_out[{BIT}] put back at the x of bridge_outer_in[{BIT}]")
    write_def(os.path.join(HERE, "feedthrough_map_straight.def"), straight,
              f"a layout in which every bit runs straight, so bridge_spine_out[{BIT}] stands elsewhere than in "
              f"{SOURCE}")
    write_def(os.path.join(HERE, "feedthrough_map_crossed.def"), straight,
              f"every bit runs straight, but bridge_spine_out[{BIT}] and [{BIT + 1}] are driven by each other's "
              "register", crossed=True)


if __name__ == "__main__":
    main()
