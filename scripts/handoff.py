#!/usr/bin/env python3
# Hand-off package of both levels

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("bpc_slice", "bpc_engine")
CELL_MASTER = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOORPLAN_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES")
DROPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "NETS", "GROUPS",
                    "SCANCHAINS", "FILLS", "STYLES")


def views_of(level, build):
    """Return the package's files of one level: name, source, content."""
    folder = f"{build}/{level}"
    views = [
        (f"{level}.gds", f"{folder}/final.gds", "merged GDS"),
        (f"{level}.lef", f"{folder}/{level}.lef", "abstract LEF"),
    ]
    for corner, label in (("ss", "SS, 0.63 V, 100 C"), ("tt", "TT"), ("ff", "FF")):
        views.append((f"{level}_{corner}.lib", f"{folder}/{level}_{corner}.lib", f"Liberty at {label}"))
    views += [
        (f"{level}.v", f"{folder}/final.v", "routed netlist, fillers left out"),
        (f"{level}.spef", f"{folder}/{level}.spef", "extracted parasitics of the routed layout"),
    ]
    for mode in ("func", "shift"):
        content = f"constraints of mode {mode} as the timer resolves them"
        if level == "bpc_engine":
            content += ", the engine's budget"
        views.append((f"{level}_{mode}.sdc", f"{folder}/{level}_{mode}.sdc", content))
    views += [
        (f"{level}_floorplan.def", f"{folder}/final.def",
         "floorplan: outline, rows, tracks, macros and pins of the final DEF"),
        (f"{level}_pins.csv", f"{folder}/{level}_pins.csv", "pin assignment: port, direction, layer, edge, position"),
    ]
    if level == "bpc_engine":
        views.append(("context_budgets.txt", f"{build}/sta/context/budgets.txt",
                      "engine budgets against the four placed contexts, from make check-context"))
    return views


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_floorplan(source, target):
    """Keep the header, rows, tracks, macros, pins and blockages of a DEF, and drop cells and wiring."""
    section = None
    statement = []
    kept = []
    with open(source) as file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in FLOORPLAN_SECTIONS or word in DROPPED_SECTIONS:
                    section = word
                    if word == "COMPONENTS":
                        components = []
                    elif word in FLOORPLAN_SECTIONS:
                        kept.append(line)
                elif word:
                    kept.append(line)
                continue
            if word == "END" and line.split()[1:2] == [section]:
                if section == "COMPONENTS":
                    kept.append(f"COMPONENTS {len(components)} ;\n")
                    kept.extend(line for component in components for line in component)
                if section in FLOORPLAN_SECTIONS:
                    kept.append(line)
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    master = statement[0].split()[2]
                    if not CELL_MASTER.search(master):
                        components.append(statement)
                    statement = []
            elif section in FLOORPLAN_SECTIONS:
                kept.append(line)
    if section is not None or not kept or not kept[-1].startswith("END DESIGN"):
        raise ValueError(f"{source} ends inside section {section} or has no END DESIGN")
    with open(target, "w") as file:
        file.write(f"# generated-by: scripts/handoff.py from {source}\n")
        file.writelines(kept)
    return len(components)


def git_state():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    try:
        commit = git("rev-parse", "HEAD")
        changed = [line for line in git("status", "--porcelain").splitlines() if line]
    except (OSError, subprocess.CalledProcessError) as error:
        raise ValueError(f"git state unknown: {error}")
    return commit, changed


def read_report(level, build, name):
    """Return the verdict and run date of a level's sign-off report, with the source of the date."""
    path = f"{build}/signoff/{level}/report.json"
    report = json.load(open(path))
    verdict = report.get("verdict")
    if not verdict:
        raise ValueError(f"{path} has no verdict")
    if report.get("name") != name:
        raise ValueError(f"{path} is of the run {report.get('name')}, not {name}")
    dates = {key: value for key, value in report.items() if "date" in key.lower() and value}
    if dates:
        key = sorted(dates)[0]
        date, date_source = str(dates[key]), f"field {key} of {path}"
    else:
        # The report carries no date, so the time at which the run wrote it stands in.
        stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
        date = stamp.strftime("%Y-%m-%d %H:%M UTC")
        date_source = f"modification time of {path}, because the report has no date field"
    checks = report.get("checks", {})
    counts = {}
    for check in checks.values():
        counts[check.get("status", "unknown")] = counts.get(check.get("status", "unknown"), 0) + 1
    return {
        "report": path,
        "verdict": verdict,
        "release": report.get("release"),
        "version": report.get("version"),
        "date": date,
        "date_source": date_source,
        "checks": dict(sorted(counts.items())),
        "inputs": report.get("inputs", {}),
    }


STEP_ROW = re.compile(r"^(\S+) +(PASS|FAIL|OPEN|NOT RUN) +(\S+)  ?(.*)$")


def read_summary(path):
    """Return the header line, the step rows and the last line of the summary of make signoff.

    The summary is written again after every step, so while the run goes on it holds the steps before the
    package, and its last line says that the run is in progress. A line that is not of the summary's form
    is an error.
    """
    lines = open(path).read().splitlines()
    if len(lines) < 5 or lines[1] != "" or lines[2].split() != ["step", "result", "time", "note"]:
        raise ValueError(f"{path} does not begin with a header line and the step table")
    rows = []
    index = 3
    while index < len(lines) and lines[index] != "":
        match = STEP_ROW.match(lines[index])
        if not match:
            raise ValueError(f"{path}, line {index + 1}, is not a step row: {lines[index]!r}")
        rows.append({"step": match[1], "result": match[2], "time": match[3], "note": match[4].strip()})
        index += 1
    tail = [line for line in lines[index:] if line.strip()]
    if not tail or not tail[-1].startswith("sign-off: "):
        raise ValueError(f"{path} has no last line 'sign-off: ...'")
    return lines[0].strip(), rows, tail[-1]


def fail(out, reason):
    """Remove an earlier package, so that no stale folder passes for this one, and return the failure."""
    if os.path.isdir(out):
        shutil.rmtree(out)
        reason += f", and the earlier {out} was removed"
    print(f"handoff: FAIL, {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Build the hand-off folder from the signed layouts.")
    parser.add_argument("--build", default="build", help="build folder of the floorplan's levels")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--floorplan", default="row")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="name of a level's sign-off run, by default the level's own")
    parser.add_argument("--change", default="", help="the change that the package carries, and the release it changes")
    parser.add_argument("--summary", default="", help="summary of make signoff, by default the build folder's")
    options = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = options.build.rstrip("/")
    out = options.out.rstrip("/")
    names = {level: level for level in LEVELS}
    for entry in options.run:
        level, _, name = entry.partition("=")
        if level not in LEVELS or not name:
            print(f"handoff: FAIL, --run {entry} is not LEVEL=NAME for a level of {', '.join(LEVELS)}")
            return 1
        names[level] = name
    if not os.path.realpath(out).startswith(os.path.realpath(build) + os.sep):
        print(f"handoff: FAIL, the output folder {out} must lie inside {build}, because it is emptied first")
        return 1

    # Find every file before anything is written
    missing = []
    views = {level: views_of(level, build) for level in LEVELS}
    for level in LEVELS:
        for name, source, content in views[level]:
            if not os.path.isfile(source):
                missing.append(f"{source} ({level} {content})")
        report = f"{build}/signoff/{level}/report.json"
        if not os.path.isfile(report):
            missing.append(f"{report} ({level} sign-off report)")
    for path in missing:
        print(f"handoff: missing {path}")
    if missing:
        return fail(out, "a view or report is missing")

    # Read each level's verdict, and tie the layouts to the run that signed them
    errors = []
    runs = {}
    for level in LEVELS:
        try:
            runs[level] = read_report(level, build, names[level])
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            errors.append(str(error))
            continue
        print(f"handoff: {names[level]} SIGNOFF {runs[level]['verdict']}, run of {runs[level]['date']}")
        for signed in (f"{build}/{level}/final.gds", f"{build}/{level}/final.def"):
            key = os.path.relpath(signed)
            recorded = runs[level]["inputs"].get(key)
            # A level linked in from another build folder was signed under the path of that folder.
            if recorded is None:
                for other, value in runs[level]["inputs"].items():
                    if os.path.realpath(other) == os.path.realpath(signed):
                        key, recorded = other, value
            if recorded is None:
                errors.append(f"{runs[level]['report']} does not list {key} among its inputs")
            elif recorded != sha256_of(signed):
                errors.append(f"{signed} is not the layout that {runs[level]['report']} signed as {key}")
    try:
        commit, changed = git_state()
    except ValueError as error:
        errors.append(str(error))
    summary = options.summary or f"{build}/signoff/summary.txt"
    if os.path.isfile(summary):
        try:
            run_line, steps, state = read_summary(summary)
        except ValueError as error:
            errors.append(str(error))
    else:
        run_line, steps, state = f"none, {summary} does not exist", [], "none"
    for error in errors:
        print(f"handoff: {error}")
    if errors:
        return fail(out, "the package was not written")

    # Copy the views into a fresh folder
    if os.path.isdir(out):
        shutil.rmtree(out)
    files = []
    for level in LEVELS:
        os.makedirs(f"{out}/{level}")
        for name, source, content in views[level]:
            target = f"{out}/{level}/{name}"
            if name.endswith("_floorplan.def"):
                macros = write_floorplan(source, target)
                content += f" ({macros} macros)"
            else:
                shutil.copyfile(source, target)
            files.append({
                "file": f"{level}/{name}",
                "source": source,
                "content": content,
                "bytes": os.path.getsize(target),
                "sha256": sha256_of(target),
            })
            print(f"handoff: {level}/{name} from {source}")

    # Write the manifest as JSON and as text
    passed = sum(step["result"] == "PASS" for step in steps)
    steps_line = f"{len(steps)} steps in the summary, {passed} passed" + \
        ("" if passed == len(steps) else f", {len(steps) - passed} not passed")
    for run in runs.values():
        del run["inputs"]
    # A row manifest keeps the form of release 1.0, which named neither the floorplan nor the runs.
    other_floorplan = options.floorplan != "row" or bool(options.change)
    if other_floorplan:
        for level, run in runs.items():
            runs[level] = {"run": names[level], **run}
    manifest = {
        "design": "bpc_slice with four bpc_engine copies",
        **({"floorplan": options.floorplan} if other_floorplan else {}),
        **({"change": options.change} if options.change else {}),
        "commit": commit,
        "clean": not changed,
        "changed_files": len(changed),
        "signoff_run": run_line,
        "signoff_state": state,
        "signoff_steps": steps,
        "levels": runs,
        "files": files,
    }
    with open(f"{out}/MANIFEST.json", "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")

    lines = [
        "# generated-by: scripts/handoff.py",
        "Turbot-BPC hand-off",
        "",
    ]
    if other_floorplan:
        lines.append(f"floorplan    {options.floorplan}, runs {', '.join(names[level] for level in LEVELS)}")
    if options.change:
        lines.append(f"change       {options.change}")
    lines += [
        f"commit       {commit}" + ("" if not changed else f", {len(changed)} files changed or untracked"),
        f"tree         {'clean' if not changed else 'not clean'}",
        f"sign-off run {run_line}",
        f"run state    {state}",
        f"steps        {steps_line}",
        "",
        f"{'level':<12} {'verdict':<8} {'run date':<22} date from",
    ]
    for level, run in runs.items():
        lines.append(f"{level:<12} {run['verdict']:<8} {run['date']:<22} {run['date_source']}")
    if steps:
        lines += ["", f"{'step':<18} {'result':<8} {'time':>8}  note"]
        for step in steps:
            lines.append(f"{step['step']:<18} {step['result']:<8} {step['time']:>8}  {step['note']}".rstrip())
    lines += ["", f"{'file':<36} {'bytes':>11}  sha256", ]
    for entry in files:
        lines.append(f"{entry['file']:<36} {entry['bytes']:>11}  {entry['sha256']}")
    lines += ["", "content", ""]
    for entry in files:
        lines.append(f"{entry['file']:<36} {entry['content']}, from {entry['source']}")
    with open(f"{out}/MANIFEST.txt", "w") as file:
        file.write("\n".join(lines) + "\n")

    print(f"handoff: {steps_line}; {state}")
    print(f"handoff: PASS, {len(files)} files in {out}, manifest {out}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
