#!/usr/bin/env python3
# Supply bump points of the slice

import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")


def bumps(net, width, height, bump_pitch, pad):
    """Return the centres of one rail's bumps whose pads lie wholly inside the outline, column by column."""
    first = bump_pitch / 2 if net == "VDD" else bump_pitch
    centres = []
    x = first
    while x + pad / 2 <= width:
        y = first
        while y + pad / 2 <= height:
            centres.append((x, y))
            y += bump_pitch
        x += bump_pitch
    return centres


def straps(net, width, margin, pitch, offset):
    """Return the centres of one rail's M9 straps, each centred inside the core. VSS takes the grid's offset and VDD
    lies half a pitch east of it."""
    x = margin + offset + (pitch / 2 if net == "VDD" else 0.0)
    centres = []
    while x <= width - margin:
        centres.append(round(x, 3))
        x += pitch
    return centres


def sources(options):
    """Return, for each rail, one list of points for each bump: every strap under its pad, five points along it."""
    steps = [-options.pad / 2 + options.pad / 4 * k for k in range(5)]
    found = {}
    for net in NETS:
        lines = []
        strap_list = straps(net, options.width, options.margin, options.pitch, options.offset)
        for x, y in bumps(net, options.width, options.height, options.bump_pitch, options.pad):
            under = [strap for strap in strap_list if x - options.pad / 2 <= strap <= x + options.pad / 2]
            if not under:
                raise ValueError(f"no {net} strap lies under the bump at ({x}, {y})")
            lines.append([["M9", strap, round(y + step, 3)] for strap in under for step in steps])
        found[net] = lines
    return found


def as_toml(found):
    text = []
    for net in NETS:
        text.append(f"sources.{net} = [")
        for line in found[net]:
            text.append("  " + ", ".join(f'["{layer}", {float(x)!r}, {float(y)!r}]' for layer, x, y in line) + ",")
        text.append("]")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the slice's supply bumps.")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="die outline in um")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each rail's M9 straps in um")
    parser.add_argument("--offset", type=float, required=True, help="offset of the grid's first M9 strap in um")
    parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--check", metavar="CONFIG", help="compare with the [power] sources of a configuration")
    options = parser.parse_args()
    options.width, options.height = options.outline

    try:
        found = sources(options)
    except ValueError as error:
        print(f"bump points: FAIL, {error}", file=sys.stderr)
        return 1
    if not options.check:
        print(as_toml(found))
        return 0

    # Compare point by point, in order, with a configuration's lists
    try:
        with open(options.check, "rb") as file:
            given = tomllib.load(file)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"bump points: FAIL, {options.check} has no readable [power] sources: {error}")
        return 1
    status = 0
    for net in NETS:
        made = [point for line in found[net] for point in line]
        listed = [list(point) for point in given.get(net, [])]
        if made == listed:
            print(f"bump points: {net} {len(made)} points, {len(found[net])} bumps, equal to {options.check}")
            continue
        status = 1
        first = next((k for k, (a, b) in enumerate(zip(made, listed)) if a != b), min(len(made), len(listed)))
        print(f"bump points: {net} differs from {options.check}: {len(made)} points made, {len(listed)} listed, "
              f"first difference at point {first + 1}")
    print("bump points: PASS" if status == 0 else "bump points: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
