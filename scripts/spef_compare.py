#!/usr/bin/env python3
"""Compare the total capacitance of every net in two SPEF files of one block.

Usage: spef_compare.py LABEL BEFORE.spef AFTER.spef [NET ...]

Prints how many nets are new, gone or changed, the ten largest changes (after minus before, in fF), and each named
NET's capacitance in both. An unreadable file, a file without nets or a named net missing from either file ends it
with status 1.
"""

import re
import sys

NAME = re.compile(r'^\*(\d+)\s+(\S+)')
UNITS = {'PF': 1e3, 'FF': 1.0, 'NF': 1e6}


def load(path):
    """Return {net: total capacitance in fF} of a SPEF file."""
    names = {}
    caps = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()[:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith('*D_NET'):
                _, net, cap = line.split()[:3]
                if scale is None:
                    raise ValueError(f'{path}: no *C_UNIT before the first net')
                caps[names.get(net, net)] = float(cap) * scale
            else:
                match = NAME.match(line)
                if match:
                    names['*' + match.group(1)] = match.group(2)
    return caps


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    label, before_path, after_path = sys.argv[1:4]
    try:
        before = load(before_path)
        after = load(after_path)
    except (OSError, ValueError, KeyError) as error:
        print(f'net caps: {label}: FAIL, {error}')
        return 1
    if not before or not after:
        print(f'net caps: {label}: FAIL, no nets read')
        return 1
    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changes = sorted(((after[net] - before[net], net) for net in set(before) & set(after)
                      if after[net] != before[net]), key=lambda item: -abs(item[0]))
    print(f'net caps: {label}: {len(before)} nets before, {len(after)} after, {len(new)} new, {len(gone)} gone, '
          f'{len(changes)} changed')
    for change, net in changes[:10]:
        print(f'net caps: {label}: {net}: {before[net]:.3f} to {after[net]:.3f} fF ({change:+.3f})')
    status = 0
    for net in sys.argv[4:]:
        if net not in before or net not in after:
            print(f'net caps: {label}: FAIL, {net} is not in both files')
            status = 1
            continue
        print(f'net caps: {label}: named {net}: {before[net]:.3f} to {after[net]:.3f} fF '
              f'({after[net] - before[net]:+.3f})')
    return status


if __name__ == '__main__':
    sys.exit(main())
