#!/usr/bin/env python3
import argparse
import math
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def synthesized_area(log):
    with open(log) as handle:
        text = handle.read()
    found = re.findall(r"\[FLOW-040\] (\d+) cells, \d+ of them registers, area ([0-9.]+)", text)
    if len(found) != 1:
        fail(f"{log}: expected one FLOW-040 line with the cell area, found {len(found)}")
    cells, area = found[0]
    return int(cells), float(area)


def setting(path, name):
    with open(path) as handle:
        found = re.findall(rf"^export {name}\s*=\s*(.+)$", handle.read(), re.M)
    if len(found) != 1:
        fail(f"{path}: expected one setting of {name}, found {len(found)}")
    return found[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_log")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--grid", type=float, default=2.16)
    parser.add_argument("--margin", type=float, default=1.08, help="rows between core and outline, each side")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel")
    parser.add_argument("--strap-pitch", type=float, default=5.4)
    parser.add_argument("--tolerance", type=float, default=0.2)
    parser.add_argument("--config", help="partition config.mk to compare")
    parser.add_argument("--top-config", help="top config.mk to compare")
    args = parser.parse_args()

    cells, area = synthesized_area(args.synth_log)
    needed = math.sqrt(area / args.utilization)
    steps = math.ceil(needed / args.grid - 1e-9)
    core = round(steps * args.grid, 3)
    outline = round(core + 2 * args.margin, 3)

    # The partitions' supply pins draw their current at their centres, so the
    # pitch keeps them at the same offset from the top's M7 straps.
    channel = None
    for hundredths in range(int(round(args.channel * 100)), -1, -1):
        width = hundredths / 100
        pitch = outline + width
        offset = pitch - round(pitch / args.strap_pitch) * args.strap_pitch
        if abs(offset) <= args.tolerance + 1e-9:
            channel = width
            break
    if channel is None:
        fail(f"no channel up to {args.channel} um keeps the pitch within {args.tolerance} um of {args.strap_pitch} um")
    pitch = outline + channel
    offset = pitch - round(pitch / args.strap_pitch) * args.strap_pitch

    print(f"synthesized cells {cells}, area {area:.1f} um2 with the macros")
    print(f"core at {args.utilization:.0%}: {needed:.2f} um, {core:.2f} um on the {args.grid} um grid")
    print(f"outline {outline:.2f} um square, {outline * outline:.0f} um2")
    print(f"channel {channel:.2f} um, pitch {pitch:.2f} um, {offset:+.2f} um from {round(pitch / args.strap_pitch)} straps")

    failed = False
    if args.config:
        die = [float(value) for value in setting(args.config, "DIE_AREA")]
        if abs(die[2] - outline) > 1e-6 or abs(die[3] - outline) > 1e-6:
            print(f"FAIL {args.config}: DIE_AREA {die[2]} x {die[3]}, derived {outline:.2f}")
            failed = True
        core_area = [float(value) for value in setting(args.config, "CORE_AREA")]
        if abs(core_area[0] - args.margin) > 1e-6 or abs(core_area[2] - (outline - args.margin)) > 1e-6:
            print(f"FAIL {args.config}: CORE_AREA {' '.join(map(str, core_area))}, derived core {core:.2f}")
            failed = True
    if args.top_config:
        top_channel = float(setting(args.top_config, "TOP_CHANNEL")[0])
        if abs(top_channel - channel) > 1e-6:
            print(f"FAIL {args.top_config}: TOP_CHANNEL {top_channel}, derived {channel:.2f}")
            failed = True
    if failed:
        sys.exit(1)
    if args.config or args.top_config:
        print("PASS floorplan settings follow the netlist")


if __name__ == "__main__":
    main()
