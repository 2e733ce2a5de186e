#!/usr/bin/env python3
"""Compare two timing views of one block, table by table.

Usage: view_compare.py LABEL BEFORE.lib AFTER.lib

Reads every pin's capacitance and max_transition and every values(...) table of each timing arc in both views,
pairs them in file order, and prints how many tables and pins differ and, for the five pins that differ most, the
largest difference, signed as after minus before, with its related pin, timing type and table. The views must have
the same pins, arcs and table sizes: any other difference, an unreadable file or a view without tables ends it with
status 1, since the two can't then be compared.
"""

import re
import sys

TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<arg>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<values>values\s*\((?P<body>(?:[^)]|\\\n)*)\)\s*;)'
    r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]+);)'
)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
SCALARS = ('capacitance', 'max_transition')


def load(path):
    """Return the list of (key, numbers) of a view, in file order."""
    with open(path) as handle:
        text = handle.read()
    stack = []
    entries = []
    pin = related = kind = None
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = match.group('group')
            arg = match.group('arg').strip().strip('"')
            stack.append(group)
            if group == 'pin':
                pin, related, kind = arg, None, None
            elif group == 'timing':
                related, kind = None, None
        elif match.group('close'):
            if stack:
                stack.pop()
        elif match.group('values') is not None:
            if pin is None:
                continue
            table = stack[-1] if stack else '?'
            numbers = [float(x) for x in NUMBER.findall(match.group('body'))]
            entries.append(((pin, related, kind, table), numbers))
        else:
            name = match.group('name')
            value = match.group('value').strip().strip('"')
            if name == 'related_pin':
                related = value
            elif name == 'timing_type':
                kind = value
            elif name in SCALARS and pin is not None and stack and stack[-1] == 'pin':
                entries.append(((pin, None, None, name), [float(value)]))
    return entries


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    label, before_path, after_path = sys.argv[1:]
    try:
        before = load(before_path)
        after = load(after_path)
    except OSError as error:
        print(f'view compare: {label}: FAIL, {error}')
        return 1
    if not before or not after:
        print(f'view compare: {label}: FAIL, no tables read')
        return 1
    if len(before) != len(after):
        print(f'view compare: {label}: FAIL, {len(before)} tables against {len(after)}')
        return 1
    changed_tables = 0
    worst = {}
    for (key_a, values_a), (key_b, values_b) in zip(before, after):
        if key_a[0] != key_b[0] or key_a[3] != key_b[3] or len(values_a) != len(values_b):
            print(f'view compare: {label}: FAIL, the views differ in structure at {key_a} and {key_b}')
            return 1
        step = max(((abs(b - a), b - a) for a, b in zip(values_a, values_b)), default=(0.0, 0.0))
        if step[0] > 0:
            changed_tables += 1
            if step[0] > worst.get(key_a[0], (0.0, 0.0, None))[0]:
                worst[key_a[0]] = (step[0], step[1], key_a)
    print(f'view compare: {label}: {len(before)} tables, {changed_tables} differ, on {len(worst)} pins')
    for pin, (_, change, key) in sorted(worst.items(), key=lambda item: -item[1][0])[:5]:
        _, related, kind, table = key
        arc = f'{kind} to {related}, ' if kind else ''
        print(f'view compare: {label}: {pin}: {arc}{table}: {change:+g}')
    largest = max((value for value, _, _ in worst.values()), default=0.0)
    print(f'view compare: {label}: largest difference {largest:g} (view units)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
