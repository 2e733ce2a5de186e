#!/usr/bin/env python3
# SLVT share check

import re
import sys

LIMIT_PERCENT = 28.0


def count_cells(def_path):
    """Count the placed function cells of a DEF by threshold flavor, and the spare cells apart. Taps and fill are neither."""
    counts = {"R": 0, "L": 0, "SL": 0, "spare": 0}
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not flavor or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            counts["spare" if name.startswith("spare_") else flavor.group(1)] += 1
    return counts


def main():
    # each argument is a DEF, with ':N' for a level placed N times
    failed = False
    total_counts = {"R": 0, "L": 0, "SL": 0, "spare": 0}
    for argument in sys.argv[1:]:
        def_path, _, copies = argument.partition(":")
        counts = count_cells(def_path)
        for flavor in total_counts:
            total_counts[flavor] += counts[flavor] * int(copies or 1)
        failed |= not report(def_path, counts)
    if len(sys.argv) > 2:
        failed |= not report("all levels", total_counts)
    sys.exit(1 if failed else 0)


def report(name, counts):
    """Print the share of one set of counts and return whether it is within the limit.
    The share is of the function cells, without the spare cells, which are all RVT."""
    total = counts["R"] + counts["L"] + counts["SL"]
    share = 100.0 * counts["SL"] / total if total else 0.0
    passed = share <= LIMIT_PERCENT
    print(f"slvt: {'PASS' if passed else 'FAIL'} {name}: {counts['SL']} of {total} function cells SLVT"
          f" ({share:.1f}%, limit {LIMIT_PERCENT:.0f}%), {counts['L']} LVT, {counts['R']} RVT,"
          f" and {counts['spare']} spare cells")
    return passed


if __name__ == "__main__":
    main()
