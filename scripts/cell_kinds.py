#!/usr/bin/env python3

import argparse
import collections
import sys

from register_groups import (NetlistError, Netlist, base_cell, clock_gates, group_multiplexers,
                             hold_multiplexers, is_clock_gate, is_flop, is_inverter, read_directions,
                             reset_nets, unit_of, units)

KINDS = ["flops", "polarity_inverters", "hold_multiplexers", "clock_gates", "macros", "other_logic"]


def classify(netlist, muxes):
    """Kind of every instance. A hold multiplexer counts with the gate that
    forms its hold term where synthesis split that off."""
    kinds = {}
    for entry in muxes:
        kinds[entry["mux"].name] = "hold_multiplexers"
        for pin, _ in entry["select"]:
            kinds.setdefault(pin.rsplit("/", 1)[0], "hold_multiplexers")
    for instance in netlist.instances.values():
        if instance.name in kinds:
            continue
        if is_flop(instance.cell):
            kinds[instance.name] = "flops"
        elif is_clock_gate(instance.cell):
            kinds[instance.name] = "clock_gates"
        elif base_cell(instance.cell) == instance.cell:
            kinds[instance.name] = "macros"
        elif is_inverter(instance.cell):
            source = netlist.driver.get(instance.pins.get("A"))
            polarity = source is not None and source[0] is not None and is_flop(source[0].cell)
            kinds[instance.name] = "polarity_inverters" if polarity else "other_logic"
        else:
            kinds[instance.name] = "other_logic"
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit by kind")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--reset", default=r"(^|\.)u_reset\w*\.", help="name pattern of the reset stages")
    parser.add_argument("--table", required=True, help="write the cells by unit and kind as TSV here")
    parser.add_argument("--groups", help="write each unit's hold multiplexer groups and clock gates here")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top, read_directions(args.lib))
        muxes = hold_multiplexers(netlist)
        sources, marked = reset_nets(netlist, args.reset)
        groups = group_multiplexers(netlist, muxes, marked)
        gates = clock_gates(netlist)
        kinds = classify(netlist, muxes)

        owners = units(netlist, muxes)
        counts = collections.defaultdict(collections.Counter)
        for name, kind in kinds.items():
            counts[owners[name]][kind] += 1
        gated = collections.Counter()
        for row in gates:
            for flop in row["flops"]:
                gated[unit_of(flop)] += 1
        held = collections.Counter(unit_of(entry["flop"].name) for entry in muxes)

        columns = ["unit", "cells"] + KINDS + ["flops_behind_hold_multiplexers", "flops_behind_clock_gates",
                                                "hold_groups", "hold_groups_4_bits"]
        total = collections.Counter()
        with open(args.table, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for unit in sorted(counts):
                row = counts[unit]
                unit_groups = [g for g in groups if unit_of(g["flops"][0]) == unit]
                values = [sum(row.values())] + [row[kind] for kind in KINDS] + [
                    held[unit], gated[unit], len(unit_groups), sum(1 for g in unit_groups if g["width"] >= 4)]
                for column, value in zip(columns[1:], values):
                    total[column] += value
                handle.write("\t".join([unit] + [str(value) for value in values]) + "\n")
            handle.write("\t".join(["total"] + [str(total[column]) for column in columns[1:]]) + "\n")

        if args.groups:
            with open(args.groups, "w") as handle:
                handle.write("unit\tkind\twidth\tenable\tregisters\n")
                for row in sorted(groups, key=lambda g: (unit_of(g["flops"][0]), -g["width"])):
                    handle.write(f"{unit_of(row['flops'][0])}\thold\t{row['width']}\t{row['select']}\t{row['bits']}\n")
                for row in sorted(gates, key=lambda g: (g["unit"], g["gate"])):
                    handle.write(f"{row['unit']}\tgate\t{row['width']}\t{row['enable']}\t{row['bits']}\n")

        print(f"{args.top}: {len(netlist.instances)} cells, " + ", ".join(
            f"{total[kind]} {kind.replace('_', ' ')}" for kind in KINDS))
        if sum(total[kind] for kind in KINDS) != len(netlist.instances):
            raise NetlistError("the kinds do not add up to the cells")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
