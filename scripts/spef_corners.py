#!/usr/bin/env python3
"""Compare a level's SPEF of one corner with another's, net by net.

Usage: spef_corners.py REFERENCE.spef OTHER.spef

Prints how many nets each file lists, whether the sets are equal, how many
nets differ in total capacitance, how many differ anywhere in their
sections, and the largest change of a net's summed resistance. Nets are
matched by the names that the files write (name-map indices where the files
use a name map), so both must be extracted from one database. It is a
report, with no verdict: the exit status is 0 when both files were read
through, and 1 when a file lists no net or ends inside a net.
"""
import sys


def read_nets(path):
    """Return {net: (total_cap, summed_res, section_text)}."""
    nets = {}
    name = None
    section = None
    lines = []
    cap = res = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                fields = line.split()
                name, cap, res, section, lines = fields[1], float(fields[2]), 0.0, None, [line]
                continue
            if name is None:
                continue
            lines.append(line)
            if line.startswith('*END'):
                nets[name] = (cap, res, ''.join(lines))
                name = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    res += float(fields[3])
    if name is not None:
        sys.exit(f'{path}: ends inside net {name}')
    if not nets:
        sys.exit(f'{path}: lists no net')
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    ref, other = (read_nets(p) for p in sys.argv[1:])
    print(f'{sys.argv[1]}: {len(ref)} nets')
    print(f'{sys.argv[2]}: {len(other)} nets')
    common = ref.keys() & other.keys()
    print(f'same net set: {"yes" if ref.keys() == other.keys() else "no"}'
          f' ({len(ref.keys() - other.keys())} only in the first,'
          f' {len(other.keys() - ref.keys())} only in the second)')
    cap = sum(1 for n in common if abs(ref[n][0] - other[n][0]) > 1e-12)
    text = sum(1 for n in common if ref[n][2] != other[n][2])
    worst, worst_net = 0.0, '-'
    for n in common:
        if ref[n][1] > 0:
            change = abs(ref[n][1] - other[n][1]) / ref[n][1]
            if change > worst:
                worst, worst_net = change, n
    print(f'nets with another total capacitance: {cap}')
    print(f'nets whose sections differ: {text}')
    print(f'largest change of a net\'s summed resistance: {100 * worst:.5f}% ({worst_net})')


if __name__ == '__main__':
    main()
