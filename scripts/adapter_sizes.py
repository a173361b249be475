#!/usr/bin/env python3
import argparse
import itertools
import sys

LANES = {"4x": 4, "2x": 2, "1x": 1}
LIMIT = {"4x": 3, "2x": 3, "1x": 2}
DRAIN = {"4x": "2", "2x": "1", "1x": "10"}
SIZE = {"4x": 6, "2x": 6, "1x": 5}   # lanes 0 and 2 hold six words, lanes 1 and 3 five
KINDS = ("none", "word", "start", "single", "end")


# One cycle of an adapter: the packet state after it and the words completed
def walk(open_packet, fill, pattern):
    completed = 0
    for kind in pattern:
        if kind == "none":
            continue
        if kind in ("start", "single"):
            if open_packet:
                completed += 1
            if kind == "start":
                open_packet, fill = True, 1
            else:
                completed += 1
                open_packet, fill = False, 0
        elif open_packet:
            fill += 1
            if kind == "end":
                completed += 1
                open_packet, fill = False, 0
            elif fill == 4:
                completed += 1
                fill = 0
    return open_packet, fill, completed


# Most words an adapter holds, the open word included, where ready falls at the
# limit and the starts of three more cycles still arrive
def largest(lanes, limit, drain):
    patterns = [p for p in itertools.product(KINDS, repeat=lanes)
                if sum(k in ("start", "single") for k in p) <= 2]
    # staging takes words in a repeating pattern, one figure a cycle
    drain = [int(d) for d in drain]
    # packet open, open word fill, completed words, ready of the last three cycles, drain phase
    first = (False, 0, 0, (True, True, True), 0)
    seen = {first}
    todo = [first]
    most = 0
    while todo:
        open_packet, fill, words, ready, phase = todo.pop()
        taken = min(drain[phase], words)
        for pattern in patterns:
            starts = any(k in ("start", "single") for k in pattern)
            if starts and not ready[2]:
                continue
            open_after, fill_after, completed = walk(open_packet, fill, pattern)
            words_after = words - taken + completed
            most = max(most, words_after + (1 if open_after and fill_after else 0))
            if words_after > 3 * lanes + 8:
                return None
            state = (open_after, fill_after, words_after, (words_after < limit, ready[0], ready[1]),
                     (phase + 1) % len(drain))
            if state not in seen:
                seen.add(state)
                todo.append(state)
    return most


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", action="append", default=[])
    parser.add_argument("--drain", action="append", default=[])
    args = parser.parse_args()
    limit = dict(LIMIT)
    drain = dict(DRAIN)
    for item in args.limit:
        width, value = item.split("=")
        limit[width] = int(value)
    for item in args.drain:
        width, value = item.split("=")
        drain[width] = value
    failed = False
    print("width  ready falls at  drain  most words  adapter")
    for width, lanes in LANES.items():
        most = largest(lanes, limit[width], drain[width])
        shown = "unbounded" if most is None else str(most)
        print(f"{width:5}  {limit[width]:14}  {drain[width]:5}  {shown:10}  {SIZE[width]:7}")
        if most is None or most > SIZE[width]:
            print(f"FAIL {width}: the adapter holds {SIZE[width]} words")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
