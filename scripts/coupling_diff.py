#!/usr/bin/env python3
"""Compare the extracted capacitance of the nets of one path in two layouts.

For each net of a path (the .nets.tsv that scripts/path_trace.tcl writes),
reads the net's total capacitance and its coupling capacitance to each
neighbour from two SPEF files, and prints the nets whose total changed with
the neighbours that account for the change. Exits with 1 when a net of the
list is missing from either SPEF.
"""
import argparse
import collections
import sys


def read_spef(path, wanted):
    """Total capacitance and coupling by neighbour (fF) of the wanted nets."""
    names = {}
    totals = {}
    coupling = {}
    with open(path) as spef:
        in_map = False
        current = None
        section = None
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith('*'):
                    names[words[0]] = words[1]
                    continue
                if line.strip() == '':
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                words = line.split()
                name = names.get(words[1], words[1])
                current = name if name in wanted else None
                section = None
                if current is not None:
                    totals[current] = float(words[2])
                    coupling[current] = collections.Counter()
                    own = words[1]
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES') or line.startswith('*END'):
                section = None
                if line.startswith('*END'):
                    current = None
                continue
            if section == 'cap':
                words = line.split()
                if len(words) == 4:
                    first = words[1].split(':')[0]
                    second = words[2].split(':')[0]
                    other = second if first == own else first
                    coupling[current][names.get(other, other)] += float(words[3])
    return totals, coupling


def scale(totals, coupling, unit):
    """Values in fF, from the SPEF's unit (pF or fF)."""
    factor = 1000.0 if unit == 'PF' else 1.0
    for net in totals:
        totals[net] *= factor
        for other in coupling[net]:
            coupling[net][other] *= factor


def cap_unit(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                return line.split()[2].upper()
            if line.startswith('*D_NET'):
                break
    raise SystemExit(f'coupling_diff: {path} has no *C_UNIT line')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--nets', required=True, help='the .nets.tsv of path_trace.tcl')
    parser.add_argument('--before', required=True, help='SPEF of the earlier layout')
    parser.add_argument('--after', required=True, help='SPEF of the later layout')
    parser.add_argument('--min-ff', type=float, default=0.05,
                        help='smallest change of a net or a neighbour to print')
    args = parser.parse_args()

    with open(args.nets) as table:
        rows = [line.rstrip('\n').split('\t') for line in table][1:]
    wanted = {row[0] for row in rows}
    before = read_spef(args.before, wanted)
    after = read_spef(args.after, wanted)
    scale(*before, cap_unit(args.before))
    scale(*after, cap_unit(args.after))
    missing = [net for net in wanted if net not in before[0] or net not in after[0]]
    if missing:
        print(f'coupling_diff: not in both SPEF files: {" ".join(sorted(missing))}', file=sys.stderr)
        return 1

    print('net\tdriver\tbefore_ff\tafter_ff\tchange_ff\tneighbour\tneighbour_before_ff\tneighbour_after_ff')
    for net, driver in rows:
        change = after[0][net] - before[0][net]
        if abs(change) < args.min_ff:
            continue
        old, new = before[1][net], after[1][net]
        others = sorted(set(old) | set(new), key=lambda other: -abs(new[other] - old[other]))
        shown = [other for other in others if abs(new[other] - old[other]) >= args.min_ff] or ['-']
        for other in shown:
            print(f'{net}\t{driver}\t{before[0][net]:.3f}\t{after[0][net]:.3f}\t{change:+.3f}\t'
                  f'{other}\t{old.get(other, 0.0):.3f}\t{new.get(other, 0.0):.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
