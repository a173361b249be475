#!/usr/bin/env python3

import argparse
import re
import sys

COLUMNS = ["gate", "mode", "corner", "check", "slack_ps"]
CHECKS = [("func", "setup", "slow"), ("shift", "setup", "slow"), ("func", "hold", "fast"), ("shift", "hold", "fast")]
GATE = re.compile(r"^\s*(ICG\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s", re.M)


class JoinError(Exception):
    pass


def read_gates(path):
    """Instance names of the integrated clock gates in a flat netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise JoinError(f"netlist {path} not read: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = len(MODULE.findall(text))
    if modules != 1:
        raise JoinError(f"netlist {path} holds {modules} modules, not one flat module")
    gates = [match.group(2).lstrip("\\") for match in GATE.finditer(text)]
    if not gates:
        raise JoinError(f"no clock gate in {path}")
    return set(gates)


def read_rows(paths):
    """Slack by gate and (mode, check). Every line must parse."""
    slacks = {}
    faults = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise JoinError(f"table {path} not read: {error.strerror}")
        if not lines or lines[0].split("\t") != COLUMNS:
            raise JoinError(f"{path} does not begin with the header {' '.join(COLUMNS)}")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise JoinError(f"{path}:{number} not understood: {line}")
            gate, mode, corner, check, slack = fields
            if (mode, check, corner) not in CHECKS:
                raise JoinError(f"{path}:{number} {mode} {check} at the {corner} corner is not one of the four checks")
            key = (mode, check)
            if gate in slacks and key in slacks[gate]:
                raise JoinError(f"{path}:{number} second {mode} {check} row for {gate}")
            if slack == "missing":
                faults.append(f"{gate} has no enable pin in {mode} {check}")
                value = slack
            elif slack == "unconstrained":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise JoinError(f"{path}:{number} slack not understood: {slack}")
            slacks.setdefault(gate, {})[key] = value
    return slacks, faults


def cell(value):
    if value is None:
        return "unconstrained"
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="gate_enables.tcl tables of one level")
    parser.add_argument("--netlist", required=True, help="the level's own netlist, which names every gate")
    parser.add_argument("--reference", required=True, help="netlist of the earlier release")
    parser.add_argument("--table", required=True, help="joined table")
    arguments = parser.parse_args()

    try:
        gates = read_gates(arguments.netlist)
        earlier = read_gates(arguments.reference)
        slacks, faults = read_rows(arguments.tables)
    except JoinError as error:
        print(f"FAIL {error}")
        return 1

    # ROWS AGAINST THE NETLIST
    for gate in sorted(gates):
        for mode, check, _ in CHECKS:
            if (mode, check) not in slacks.get(gate, {}):
                faults.append(f"{gate} has no {mode} {check} row")
    for gate in sorted(set(slacks) - gates):
        faults.append(f"{gate} is timed but not in {arguments.netlist}")

    # JOINED TABLE
    # New gates first, each group from the worst functional setup slack up.
    def order(gate):
        slack = slacks.get(gate, {}).get(("func", "setup"))
        return (gate in earlier, not isinstance(slack, float), slack if isinstance(slack, float) else 0.0, gate)

    with open(arguments.table, "w") as handle:
        handle.write("\t".join(["gate", "release"] + [f"{mode}_{check}_{corner}" for mode, check, corner in CHECKS]) + "\n")
        for gate in sorted(gates, key=order):
            row = [gate, "kept" if gate in earlier else "new"]
            for mode, check, _ in CHECKS:
                value = slacks.get(gate, {}).get((mode, check), "missing")
                row.append(value if value == "missing" else cell(value))
            handle.write("\t".join(row) + "\n")

    # WORST GATES
    new = sorted(gates - earlier)
    kept = sorted(gates & earlier)
    gone = sorted(earlier - gates)
    print(f"gates {len(gates)}: {len(new)} new, {len(kept)} kept, {len(gone)} of the reference's {len(earlier)} gone")
    for gate in gone:
        print(f"  gone {gate}")
    unconstrained = 0
    for mode, check, corner in CHECKS:
        for label, names in (("new", new), ("kept", kept)):
            timed = [(slacks[gate][(mode, check)], gate) for gate in names
                     if isinstance(slacks.get(gate, {}).get((mode, check)), float)]
            loose = sum(1 for gate in names if slacks.get(gate, {}).get((mode, check), "missing") is None)
            unconstrained += loose
            if not names:
                print(f"{mode:5} {check:5} {corner}  no {label} gates")
                continue
            if not timed:
                print(f"{mode:5} {check:5} {corner}  worst {label:4} none of {len(names)} timed")
                continue
            slack, gate = min(timed)
            negative = sum(1 for value, _ in timed if value < 0)
            print(f"{mode:5} {check:5} {corner}  worst {label:4} {slack:8.1f} ps  {gate}"
                  f"  ({negative} of {len(names)} negative, {loose} unconstrained)")
    if unconstrained > 0:
        faults.append(f"{unconstrained} enable pins without a timed path")

    print(f"table {arguments.table}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
