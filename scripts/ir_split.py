#!/usr/bin/env python3
# Static drop split between the levels

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

DROP_ITEM = re.compile(r"^(?P<share>\S+) % \(at most (?P<limit>\S+)\), (?P<mv>\S+) mV at (?P<instance>.+) \(\S+, \S+\)$")
COMPONENT = re.compile(r"^\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)")


class Missing(Exception):
    pass


def limit_of(level):
    with open(f"signoff/{level}.limits.toml", "rb") as stream:
        limits = tomllib.load(stream)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise Missing(f"signoff/{level}.limits.toml sets no ir_drop_pct")


def drops_of(run):
    """Return the worst drop of each rail of one sign-off run, as rail: (share in %, drop in mV, instance)."""
    report_file = run / "report.json"
    if not report_file.is_file():
        raise Missing(f"{report_file} does not exist")
    report = json.loads(report_file.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{report_file} has no ir check")
    if check["status"] not in ("pass", "fail"):
        raise Missing(f"the ir check in {report_file} did not run ({check['status']})")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        found = DROP_ITEM.match(item["text"])
        if not found:
            raise Missing(f"{report_file}: item {item['name']} not understood: {item['text']}")
        drops[item["name"][len("drop/"):]] = (float(found["share"]), float(found["mv"]), found["instance"])
    if not drops:
        raise Missing(f"{report_file} gives no drop for any rail")
    return report["top"], drops


def instance_voltages(run, rail):
    """Return the voltage at every instance of a rail, from the solver's file of the top's run."""
    path = run / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    voltages = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                voltages[row["Instance"].replace("\\", "")] = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Missing(f"{path}: row not understood: {row}")
    return voltages


def copies_of(run, master):
    """Return the instances of a master in the placed layout of a run."""
    layout = run / "layout" / "final.def"
    if not layout.is_file():
        raise Missing(f"{layout} does not exist")
    copies = []
    inside = False
    with open(layout) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found and found["master"] == master:
                    copies.append(found["name"].replace("\\", ""))
    if not copies:
        raise Missing(f"{layout} places no {master}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Add the engine's static drop to the slice's at each engine copy.")
    parser.add_argument("--engine", type=Path, required=True, help="folder of the engine's sign-off run")
    parser.add_argument("--slice", type=Path, required=True, help="folder of the slice's sign-off run")
    parser.add_argument("--total", type=float, help="limit across both levels in %% (default: the sum of the shares)")
    arguments = parser.parse_args()

    try:
        engine_limit = limit_of("bpc_engine")
        slice_limit = limit_of("bpc_slice")
        total_limit = arguments.total if arguments.total is not None else engine_limit + slice_limit
        print(f"ir split: limits {engine_limit:g}% engine, {slice_limit:g}% top, {total_limit:g}% total per rail")
        print(f"ir split: engine run {arguments.engine}, slice run {arguments.slice}")
        engine_top, engine_drops = drops_of(arguments.engine)
        _, slice_drops = drops_of(arguments.slice)
        if engine_drops.keys() != slice_drops.keys():
            raise Missing(f"the rails differ: engine {sorted(engine_drops)}, slice {sorted(slice_drops)}")
        copies = copies_of(arguments.slice, engine_top)

        # Add the engine's own drop to the top's drop at each engine copy
        failed = False
        print(f"ir split: {'rail':5} {'engine':>8} {'top':>8} {'at engine':>10} {'total':>8}  worst place")
        for rail in sorted(slice_drops):
            engine_share = engine_drops[rail][0]
            top_share, top_mv, top_instance = slice_drops[rail]
            if top_share <= 0 or top_mv <= 0:
                raise Missing(f"the slice's drop on {rail} is zero, so its supply cannot be found")
            supply_mv = 100 * top_mv / top_share
            voltages = instance_voltages(arguments.slice, rail)
            if top_instance not in voltages:
                raise Missing(f"the voltage file of {rail} lacks {top_instance}")

            # The supply lies one worst drop away from the worst instance, on the side that bounds every other one.
            worst = voltages[top_instance]
            nominal = worst + top_mv / 1000
            if any(abs(value - nominal) * 1000 > top_mv * 1.001 for value in voltages.values()):
                nominal = worst - top_mv / 1000
            at_copy = {}
            for copy in copies:
                if copy not in voltages:
                    raise Missing(f"the voltage file of {rail} lacks {copy}")
                at_copy[copy] = 100 * abs(voltages[copy] - nominal) * 1000 / supply_mv
            copy = max(at_copy, key=at_copy.get)
            total = max(top_share, at_copy[copy] + engine_share)
            place = top_instance if top_share >= at_copy[copy] + engine_share else f"inside {copy}"
            print(f"ir split: {rail:5} {engine_share:7.3f}% {top_share:7.3f}% {at_copy[copy]:9.3f}% {total:7.3f}%  {place}")
            for name, share, limit in (("engine", engine_share, engine_limit), ("top", top_share, slice_limit),
                                       ("total", total, total_limit)):
                if share > limit:
                    print(f"ir split: {rail} {name} drop {share:.3f}% is over {limit:g}%")
                    failed = True
    except (Missing, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir split: FAIL, {error}")
        return 1

    print("ir split: FAIL" if failed else "ir split: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
