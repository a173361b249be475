#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SCAN_TWIN = re.compile(r"SDFH(x\d+)_ASAP7_75t_(\w+)$")


def instances(path):
    """Returns the master of every instance of a netlist by instance name,
    and the statements that are neither a declaration nor an instance."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    unparsed = []
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words.pop(0)
        if not words or words[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(" ".join(words))
        if match is None:
            unparsed.append(" ".join(words)[:80])
            continue
        found[match.group(2)] = match.group(1)
    return found, unparsed


def leaf_name(name):
    return re.split(r"[./]", name.lstrip("\\"))[-1]


parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True)
parser.add_argument("netlist")
args = parser.parse_args()

patterns = os.environ.get("DONT_USE_CELLS", "").split()
if not patterns:
    sys.exit("FAIL: DONT_USE_CELLS is empty, so there is no list to check against")
for path in (args.synth, args.netlist):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: missing netlist {path}")

netlists = {}
for path in (args.synth, args.netlist):
    found, unparsed = instances(path)
    if unparsed:
        sys.exit(f"FAIL: {len(unparsed)} statements of {path} are not understood, first: {unparsed[0]}")
    if not found:
        sys.exit(f"FAIL: no instance in {path}")
    netlists[path] = found
synthesized = netlists[args.synth]
final = netlists[args.netlist]

# Scan flops are the twins of the synthesized flops, of the same size and
# threshold voltage. Clock gates are the wrapper's, of any size, since the
# clock tree sizes up those that drive an SRAM clock pin.
scan_flops = 0
clock_gates = 0
listed = collections.defaultdict(list)
for name, master in final.items():
    if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
        continue
    origin = synthesized.get(name)
    twin = SCAN_TWIN.match(master)
    if twin and origin == f"DFFHQN{twin.group(1)}_ASAP7_75t_{twin.group(2)}":
        scan_flops += 1
    elif leaf_name(name) == "u_icg" and origin is not None and origin.startswith("ICG") and master.startswith("ICG"):
        clock_gates += 1
    else:
        listed[master].append(name)

for master, names in sorted(listed.items()):
    shown = " ".join(names[:3]) + (" ..." if len(names) > 3 else "")
    print(f"FAIL: {master} is on the dont-use list ({len(names)} in all: {shown})")
count = sum(len(names) for names in listed.values())
if count:
    print(f"FAIL: {count} of {len(final)} instances in {args.netlist} are on the dont-use list")
    sys.exit(1)
print(f"PASS: no cell of the dont-use list in {args.netlist} ({len(final)} instances, "
      f"{scan_flops} scan flops of the scan swap, {clock_gates} clock gates of the wrapper)")
