#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from register_groups import (NetlistError, Netlist, base_cell, clock_gates, copies, group_multiplexers,
                             hold_multiplexers, is_flop, is_inverter, read_directions, reset_nets, routed_pins,
                             unit_of, units)


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:len(wanted)] != wanted:
            raise NetlistError(f"{path} has the columns {header}, not {wanted}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(wanted):
                raise NetlistError(f"line not understood in {path}: {line.strip()}")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    if not power:
        raise NetlistError(f"no instances in {path}")
    return power


def read_activity(path):
    """Static probability of every pin, by instance and pin name."""
    probability = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            probability[name] = float(match.group(3))
    if not probability:
        raise NetlistError(f"no activity in {path}")
    return probability


def pin_probability(activity, pin):
    """Activity is keyed instance.PIN, the netlist's pins instance/PIN."""
    instance, name = pin.rsplit("/", 1)
    value = activity.get(f"{instance}.{name}")
    if value is None:
        raise NetlistError(f"no activity for pin {pin}")
    return value


def main():
    parser = argparse.ArgumentParser(description="Power of a routed level by unit and register group")
    parser.add_argument("netlist", help="synthesized netlist, which sets the groups")
    parser.add_argument("--routed", required=True, help="routed netlist, which the power report covers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--reset", default=r"(^|\.)u_reset\w*\.", help="name pattern of the reset stages")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--units", required=True, help="write power by unit as TSV here")
    parser.add_argument("--groups", required=True, help="write power by register group as TSV here")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        netlist = Netlist(args.netlist, args.top, directions)
        routed = Netlist(args.routed, args.top, directions)
        power = read_instances(args.instances)
        activity = read_activity(args.activity)

        missing = [name for name in routed.instances if name not in power]
        if missing:
            raise NetlistError(f"{len(missing)} instances of the routed netlist have no power, such as {missing[0]}")

        # UNITS
        # The first level of each name, and the same with the logic cells given
        # to the unit of the register that they feed.
        routed_muxes = hold_multiplexers(routed)
        owner = units(routed, routed_muxes)
        def first_level(name):
            instance = routed.instances.get(name)
            if "." in name or (instance is not None and base_cell(instance.cell) == instance.cell):
                return unit_of(name)
            return "(no unit in name)"

        by_name = collections.defaultdict(lambda: [0.0] * 4)
        by_owner = collections.defaultdict(lambda: [0.0] * 4)
        for name, values in power.items():
            for index, value in enumerate(values):
                by_name[first_level(name)][index] += value
                by_owner[owner.get(name, "(not in netlist)")][index] += value
        total = [sum(values[index] for values in power.values()) for index in range(4)]
        with open(args.units, "w") as handle:
            handle.write("unit\tnamed_mw\tattributed_mw\tinternal_mw\tswitching_mw\tleakage_mw\n")
            for unit in sorted(set(by_name) | set(by_owner)):
                named = by_name[unit][3] if unit in by_name else 0.0
                values = by_owner[unit] if unit in by_owner else [0.0] * 4
                handle.write(f"{unit}\t{named * 1e3:.3f}\t{values[3] * 1e3:.3f}\t{values[0] * 1e3:.3f}\t"
                             f"{values[1] * 1e3:.3f}\t{values[2] * 1e3:.3f}\n")
            handle.write(f"total\t{total[3] * 1e3:.3f}\t{total[3] * 1e3:.3f}\t{total[0] * 1e3:.3f}\t"
                         f"{total[1] * 1e3:.3f}\t{total[2] * 1e3:.3f}\n")

        # GROUPS
        # A group's power is that of its flops, their polarity inverters and
        # its hold multiplexers in the routed netlist. Its hold share is the
        # probability that the hold term is true, from the workload's
        # activity at the hold term's select pins.
        sources, marked = reset_nets(netlist, args.reset)
        groups = group_multiplexers(netlist, hold_multiplexers(netlist), marked)
        routed_pins(groups, netlist, routed)
        by_flop = {entry["flop"].name: entry for entry in routed_muxes}
        gate_rows = clock_gates(routed)
        gate_power = [power[row["gate"]][3] for row in gate_rows]
        gate_average = sum(gate_power) / len(gate_power) if gate_power else 0.0

        def inverters(flop):
            instance = routed.instances[flop]
            found = []
            for net, count in copies(routed, instance.pins.get("QN") or instance.pins.get("Q")).items():
                source = routed.driver.get(net)
                if count == 1 and source is not None and source[0] is not None and is_inverter(source[0].cell):
                    found.append(source[0].name)
            return found

        with open(args.groups, "w") as handle:
            handle.write("kind\tunit\tbits\twidth\tenable\tflops_uw\tflop_internal_uw\tinverters\tinverters_uw\t"
                         "muxes\tmuxes_uw\thold_share\tgate_saves_uw\tgate_saves_cells\n")
            for row in sorted(groups, key=lambda g: -g["width"]):
                flops_w = sum(power[name][3] for name in row["flops"])
                internal_w = sum(power[name][0] for name in row["flops"])
                inverter_names = [name for flop in row["flops"] for name in inverters(flop)]
                inverters_w = sum(power[name][3] for name in inverter_names)
                mux_names = set()
                holds = []
                for flop in row["flops"]:
                    entry = by_flop.get(flop)
                    if entry is None:
                        continue
                    mux_names.add(entry["mux"].name)
                    mux_names.update(pin.rsplit("/", 1)[0] for pin, _ in entry["select"])
                    share = 1.0
                    for pin, _ in entry["select"]:
                        value = pin_probability(activity, pin)
                        nor = re.match(r"NOR2", routed.instances[pin.rsplit("/", 1)[0]].cell)
                        share *= (1.0 - value) if nor else value
                    holds.append(share)
                muxes_w = sum(power[name][3] for name in mux_names)
                hold = sum(holds) / len(holds) if holds else 0.0
                saves_w = muxes_w + hold * internal_w - gate_average
                handle.write("\t".join(str(field) for field in [
                    "mux", row["unit"], row["bits"], row["width"], row["select"], f"{flops_w * 1e6:.2f}",
                    f"{internal_w * 1e6:.2f}", len(inverter_names), f"{inverters_w * 1e6:.2f}", len(mux_names),
                    f"{muxes_w * 1e6:.2f}", f"{hold:.3f}", f"{saves_w * 1e6:.2f}", len(mux_names) - 1]) + "\n")
            for row in sorted(gate_rows, key=lambda g: -g["width"]):
                flops_w = sum(power[name][3] for name in row["flops"])
                internal_w = sum(power[name][0] for name in row["flops"])
                inverter_names = [name for flop in row["flops"] for name in inverters(flop)]
                inverters_w = sum(power[name][3] for name in inverter_names)
                enable = pin_probability(activity, f"{row['gate']}/ENA")
                handle.write("\t".join(str(field) for field in [
                    "gate", row["unit"], row["bits"], row["width"], row["enable"], f"{flops_w * 1e6:.2f}",
                    f"{internal_w * 1e6:.2f}", len(inverter_names), f"{inverters_w * 1e6:.2f}", 1,
                    f"{power[row['gate']][3] * 1e6:.2f}", f"{1.0 - enable:.3f}", "", ""]) + "\n")

        # KINDS
        polarity = [instance.name for instance in routed.instances.values() if is_inverter(instance.cell)
                    and (routed.driver.get(instance.pins.get("A")) or (None,))[0] is not None
                    and is_flop(routed.driver[instance.pins["A"]][0].cell)]
        flops = [instance.name for instance in routed.instances.values() if is_flop(instance.cell)]
        mux_cells = {entry["mux"].name for entry in routed_muxes} | {
            pin.rsplit("/", 1)[0] for entry in routed_muxes for pin, _ in entry["select"]}
        gates = [row["gate"] for row in gate_rows]
        for label, names in [("flops", flops), ("polarity inverters", polarity), ("hold multiplexers", mux_cells),
                             ("clock gates", gates)]:
            print(f"KIND {label}: {len(names)} cells, {sum(power[name][3] for name in names) * 1e3:.3f} mW")

        print(f"{args.top}: {total[3] * 1e3:.3f} mW over {len(power)} instances; "
              f"{len(groups)} hold groups, {len(gate_rows)} clock gates (mean {gate_average * 1e6:.2f} uW each)")
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
