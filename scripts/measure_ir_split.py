#!/usr/bin/env python3
import json
import re
import sys
import tomllib

# The drops of the two levels add on each rail. Each level's figure, read from
# its own sign-off report, is held to that level's share in its limits file,
# and their sum to the whole limit.
LIMIT_PCT = 3.0


def level_share(limits_path):
    try:
        with open(limits_path, "rb") as limits_file:
            limits = tomllib.load(limits_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: no limits to read at {limits_path} ({error})")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        sys.exit(f"FAIL: no ir_drop_pct under [limits] in {limits_path}")
    return float(share)


def rail_drops(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: no sign-off report to read at {path} ({error})")
    checks = report.get("checks")
    ir = checks.get("ir") if isinstance(checks, dict) else None
    if ir is None or ir.get("status") not in ("pass", "fail"):
        status = "absent" if ir is None else ir.get("status")
        sys.exit(f"FAIL: no IR figure in {path} (ir check {status})")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        figure = re.match(r"([0-9.]+) %", item["text"])
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
        elif match:
            sys.exit(f"FAIL: unread IR item in {path}: {item['text']}")
    if not drops:
        sys.exit(f"FAIL: no rail in the IR check of {path}")
    return report["name"], drops


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: measure_ir_split PARTITION_REPORT PARTITION_LIMITS TOP_REPORT TOP_LIMITS")
    levels = []
    for report_path, limits_path in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
        name, drops = rail_drops(report_path)
        levels.append((name, drops, level_share(limits_path)))
    share_sum = sum(share for _, _, share in levels)
    if share_sum > LIMIT_PCT:
        sys.exit(f"FAIL: the shares add to {share_sum:.2f}%, over the limit of {LIMIT_PCT}% a rail")

    rails = sorted(set(levels[0][1]) | set(levels[1][1]))
    failures = 0
    for rail in rails:
        missing = [name for name, drops, _ in levels if rail not in drops]
        if missing:
            print(f"FAIL: rail {rail} has no drop at {', '.join(missing)}")
            failures += 1
            continue
        for name, drops, share in levels:
            verdict = "PASS" if drops[rail] <= share else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}: rail {rail} drops {drops[rail]:.3f}% at {name}, share {share}%")
        total = sum(drops[rail] for _, drops, _ in levels)
        shares = ", ".join(f"{name} {drops[rail]:.3f}%" for name, drops, _ in levels)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}: rail {rail} drops {total:.3f}% in all ({shares}), limit {LIMIT_PCT}%")
        print(f"FIGURE ir_split_{rail}_pct {total:.3f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
