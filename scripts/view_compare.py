#!/usr/bin/env python3
"""Compare two timing views of one block, table by table.

Usage: view_compare.py LABEL BEFORE.lib AFTER.lib

Reads every pin's capacitance and max_transition and every values(...) table of each timing arc in both views,
pairs them in file order, and prints how many tables and pins differ and, for the five pins that differ most, the
largest difference, signed as after minus before, with its related pin, timing type and table. The view writer
chooses each table's index points from the pin's loads, so a pair of tables can have different points: the after
table is then read at the before table's points by linear interpolation, and points outside its range are left
out. The views must have the same pins and arcs: any other difference, a table whose template is missing or whose
size does not match its template, an unreadable file or a view without tables ends it with status 1, since the two
can't then be compared.
"""

import re
import sys

TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<arg>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<values>values\s*\((?P<body>(?:[^)]|\\\n)*)\)\s*;)'
    r'|(?P<index>index_(?P<axis>[12])\s*\(\s*"(?P<points>[^"]*)"\s*\)\s*;)'
    r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]+);)'
)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
SCALARS = ('capacitance', 'max_transition')


class ViewError(Exception):
    pass


def load(path):
    """Return the list of (key, numbers, axes) of a view, in file order, axes being the table's index points."""
    with open(path) as handle:
        text = handle.read()
    stack = []
    entries = []
    templates = {}
    template = None
    pin = related = kind = None
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = match.group('group')
            arg = match.group('arg').strip().strip('"')
            stack.append((group, arg))
            if group == 'pin':
                pin, related, kind = arg, None, None
            elif group == 'timing':
                related, kind = None, None
            elif group == 'lu_table_template':
                template = templates.setdefault(arg, {})
        elif match.group('close'):
            if stack:
                if stack.pop()[0] == 'lu_table_template':
                    template = None
        elif match.group('index') is not None:
            if template is not None:
                template[match.group('axis')] = [float(x) for x in NUMBER.findall(match.group('points'))]
        elif match.group('values') is not None:
            if pin is None:
                continue
            table, template_name = stack[-1] if stack else ('?', '')
            numbers = [float(x) for x in NUMBER.findall(match.group('body'))]
            axes = []
            if template_name != 'scalar':
                if template_name not in templates:
                    raise ViewError(f'{pin} {table} names the template {template_name}, which the view lacks')
                axes = [templates[template_name][axis] for axis in ('1', '2') if axis in templates[template_name]]
                size = 1
                for axis in axes:
                    size *= len(axis)
                if size != len(numbers):
                    raise ViewError(f'{pin} {table} holds {len(numbers)} values for a template of {size}')
            entries.append(((pin, related, kind, table), numbers, axes))
        else:
            name = match.group('name')
            value = match.group('value').strip().strip('"')
            if name == 'related_pin':
                related = value
            elif name == 'timing_type':
                kind = value
            elif name in SCALARS and pin is not None and stack and stack[-1][0] == 'pin':
                entries.append(((pin, None, None, name), [float(value)], []))
    return entries


def interpolate(points, values, x):
    """Return the linear interpolation of values over points at x, or None outside the points."""
    if x < points[0] or x > points[-1]:
        return None
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if low <= x <= high:
            share = 0.0 if high == low else (x - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def read_at(axes, numbers, point):
    """Return a table's value at a point of its one or two axes, or None outside its range."""
    if len(axes) == 1:
        return interpolate(axes[0], numbers, point[0])
    columns = len(axes[1])
    rows = [interpolate(axes[1], numbers[row * columns:(row + 1) * columns], point[1]) for row in range(len(axes[0]))]
    if None in rows:
        return None
    return interpolate(axes[0], rows, point[0])


def differences(before, after):
    """Return the after minus before differences of a pair of tables, and whether their points differ."""
    (_, values_a, axes_a), (_, values_b, axes_b) = before, after
    if axes_a == axes_b:
        if len(values_a) != len(values_b):
            raise ViewError(f'{before[0]} holds {len(values_a)} values against {len(values_b)}')
        return [b - a for a, b in zip(values_a, values_b)], False
    if len(axes_a) != len(axes_b):
        raise ViewError(f'{before[0]} has {len(axes_a)} axes against {len(axes_b)}')
    if len(axes_a) == 1:
        points = [(x,) for x in axes_a[0]]
    else:
        points = [(x, y) for x in axes_a[0] for y in axes_a[1]]
    steps = []
    for point, value in zip(points, values_a):
        other = read_at(axes_b, values_b, point)
        if other is not None:
            steps.append(other - value)
    return steps, True


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2])
        return 1
    label, before_path, after_path = sys.argv[1:]
    try:
        before = load(before_path)
        after = load(after_path)
    except (OSError, ViewError) as error:
        print(f'view compare: {label}: FAIL, {error}')
        return 1
    if not before or not after:
        print(f'view compare: {label}: FAIL, no tables read')
        return 1
    if len(before) != len(after):
        print(f'view compare: {label}: FAIL, {len(before)} tables against {len(after)}')
        return 1
    changed_tables = 0
    reindexed_tables = 0
    worst = {}
    for entry_a, entry_b in zip(before, after):
        key_a, key_b = entry_a[0], entry_b[0]
        if key_a[0] != key_b[0] or key_a[3] != key_b[3]:
            print(f'view compare: {label}: FAIL, the views differ in structure at {key_a} and {key_b}')
            return 1
        try:
            steps, reindexed = differences(entry_a, entry_b)
        except ViewError as error:
            print(f'view compare: {label}: FAIL, {error}')
            return 1
        reindexed_tables += reindexed
        step = max(((abs(change), change) for change in steps), default=(0.0, 0.0))
        if step[0] > 1e-9:
            changed_tables += 1
            if step[0] > worst.get(key_a[0], (0.0, 0.0, None))[0]:
                worst[key_a[0]] = (step[0], step[1], key_a)
    print(f'view compare: {label}: {len(before)} tables, {changed_tables} differ, on {len(worst)} pins; '
          f'{reindexed_tables} with other index points, read at the first view\'s points')
    for pin, (_, change, key) in sorted(worst.items(), key=lambda item: -item[1][0])[:5]:
        _, related, kind, table = key
        arc = f'{kind} to {related}, ' if kind else ''
        print(f'view compare: {label}: {pin}: {arc}{table}: {change:+g}')
    largest = max((value for value, _, _ in worst.values()), default=0.0)
    print(f'view compare: {label}: largest difference {largest:g} (view units)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
