#!/usr/bin/env python3
import json
import re
import sys

# The drops of the two levels add on each rail, so their sum is held to the
# whole limit. Each level's figure is read from its own sign-off report.
LIMIT_PCT = 3.0


def rail_drops(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: no sign-off report to read at {path} ({error})")
    checks = report["checks"]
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
    if len(sys.argv) != 3:
        sys.exit("usage: measure_ir_split PARTITION_REPORT TOP_REPORT")
    levels = [rail_drops(path) for path in sys.argv[1:]]
    rails = sorted(set(levels[0][1]) | set(levels[1][1]))
    failures = 0
    for rail in rails:
        shares = []
        for name, drops in levels:
            if rail not in drops:
                print(f"FAIL: rail {rail} has no drop at {name}")
                failures += 1
                break
            shares.append(f"{name} {drops[rail]:.3f}%")
        else:
            total = sum(drops[rail] for _, drops in levels)
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}: rail {rail} drops {total:.3f}% in all ({', '.join(shares)}), limit {LIMIT_PCT}%")
            print(f"FIGURE ir_split_{rail}_pct {total:.3f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
