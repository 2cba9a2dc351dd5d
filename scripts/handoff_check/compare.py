#!/usr/bin/env python3
# ==============================================================================
# compare.py : hand-off port slack against the sign-off run
# ==============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

# The sign-off report prints a slack to five significant digits in ns, a
# step of 0.1 ps at the 10 ns slacks of the shift mode. Five such steps are
# allowed. A port delay that counts from the clock edge instead of its
# reference register moves the slack by the clock insertion, hundreds of ps.
TOLERANCE_PS = 0.5

CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
PATHS = ["inputs", "outputs", "others"]
FIELDS = ["paths", "check", "slack_ps", "start", "end", "launch", "capture"]
NOTES = {("sdc", "foreign"): "lines of the SDC are not plain SDC commands",
         ("sdc", "warnings"): "warnings reading the SDC",
         ("spef", "warnings"): "warnings reading the SPEF",
         ("spef", "unannotated"): "drivers without parasitics"}


class Missing(Exception):
    pass


def read_session(path):
    """{(paths, check): row} of one fresh session."""
    if not path.is_file():
        raise Missing(f"missing {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        raise Missing(f"{path}:1: not a session table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) == len(FIELDS) and tuple(fields[:2]) in NOTES and fields[2].isdigit():
            rows[tuple(fields[:2])] = (int(fields[2]), fields[3])
            continue
        if len(fields) != len(FIELDS) or fields[0] not in PATHS or fields[1] not in ("setup", "hold"):
            raise Missing(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(FIELDS, fields))
        if row["slack_ps"] != "none":
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed slack: {line}")
        rows[(row["paths"], row["check"])] = row
    for note in NOTES:
        if note not in rows:
            raise Missing(f"{path}: no row for {' '.join(note)}")
    for paths in PATHS:
        for check, _, _ in CHECKS:
            if (paths, check) not in rows:
                raise Missing(f"{path}: no row for {paths} {check}")
    return rows


def read_items(path):
    """{item name: (status, text)} of every check in a report.json."""
    if not path.is_file():
        raise Missing(f"missing {path}")
    report = json.loads(path.read_text())
    items = {}
    for result in report.get("checks", {}).values():
        for item in result.get("items", []):
            items[item["name"]] = (item["status"], item.get("text", ""))
    return items


def item_slack(items, name, source):
    """Slack in ps, start and end of a slack item such as output_setup/func/SS."""
    if name not in items:
        raise Missing(f"{source}: no item {name}")
    status, text = items[name]
    match = re.match(r"(-?[\d.]+(?:e[+-]?\d+)?) ns \(at least 0\), (\S+) to (\S+?)(?:;|$)", text)
    if not match:
        raise Missing(f"{source}: unparsed item {name}: {text}")
    return float(match[1]) * 1000, match[2], match[3]


def input_slack(path, side):
    """Worst slack in ps, start and end among the endpoints whose worst path
    starts at an input port, from a sign-off session's endpoint rows."""
    if not path.is_file():
        raise Missing(f"missing {path}")
    inputs = set()
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, _, rest = line.partition("\t")
        fields = rest.split("\t")
        if kind == "port":
            if len(fields) < 5:
                raise Missing(f"{path}:{number}: unparsed port row: {line}")
            if fields[1] == "input" and fields[4] == "0":
                inputs.add(fields[0])
        elif kind == "slack":
            if len(fields) != 6:
                raise Missing(f"{path}:{number}: unparsed slack row: {line}")
            try:
                rows.append((float(fields[3]) * 1000, fields[0], fields[5], fields[4]))
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed slack row: {line}")
    found = [(slack, start, end) for slack, row_side, start, end in rows if row_side == side and start in inputs]
    if not inputs or not found:
        raise Missing(f"{path}: no endpoint row of a path from an input")
    return min(found)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off port slack with the sign-off run")
    parser.add_argument("--check", required=True, help="folder with LEVEL_MODE_CORNER.tsv")
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=sign-off run folder")
    parser.add_argument("--levels", default="ope_tile ope_cluster")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in arguments.signoff)
    folder = Path(arguments.check)
    failures = []
    rows = []
    for level in arguments.levels.split():
        if level not in runs:
            failures.append(f"{level}: no sign-off run named")
            continue
        run = Path(runs[level])
        try:
            items = read_items(run / "report.json")
        except Missing as error:
            failures.append(f"{level}: {error}")
            continue
        for mode in arguments.modes.split():
            for check, corner, side in CHECKS:
                label = f"{level} {mode} {check} {corner}"
                try:
                    fresh = read_session(folder / f"{level}_{mode}_{corner}.tsv")
                except Missing as error:
                    failures.append(f"{label}: {error}")
                    continue
                for note, words in NOTES.items():
                    count, first = fresh[note]
                    if count:
                        failures.append(f"{label}: {count} {words}, the first: {first}")
                for paths in PATHS:
                    try:
                        if paths == "inputs":
                            signed = input_slack(run / "timing" / mode / corner / "sta.tsv", side)
                        else:
                            name = f"{'output_' if paths == 'outputs' else ''}{check}/{mode}/{corner}"
                            signed = item_slack(items, name, run / "report.json")
                    except Missing as error:
                        failures.append(f"{label} {paths}: {error}")
                        rows.append((label, paths, None, None, None, "missing"))
                        continue
                    row = fresh[(paths, check)]
                    if row["slack_ps"] == "none":
                        failures.append(f"{label} {paths}: no path in the fresh session")
                        rows.append((label, paths, signed[0], None, None, "missing"))
                        continue
                    difference = row["slack_ps"] - signed[0]
                    status = "ok"
                    if abs(difference) > TOLERANCE_PS:
                        status = "differs"
                        failures.append(f"{label} {paths}: {row['slack_ps']:.1f} ps fresh ({row['start']} to {row['end']}), "
                                        f"{signed[0]:.1f} ps at sign-off ({signed[1]} to {signed[2]})")
                    ideal = [end for end in ("launch", "capture") if row[end] == "ideal"]
                    if ideal:
                        status = "ideal"
                        failures.append(f"{label} {paths}: {' and '.join(ideal)} clock ideal in the fresh session")
                    rows.append((label, paths, signed[0], row["slack_ps"], difference, status))

    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines += [f"Worst slack in ps: sign-off run against a fresh OpenSTA session on the hand-off files, "
              f"at most {TOLERANCE_PS} ps apart. Inputs are the paths from input ports, outputs those to "
              f"output ports, others the rest of the sign-off items setup and hold.", ""]
    lines.append(f"{'level mode check corner':32} {'paths':8} {'sign-off':>9} {'fresh':>9} {'diff':>6}  status")
    for label, paths, signed, fresh, difference, status in rows:
        lines.append(f"{label:32} {paths:8} {number(signed):>9} {number(fresh):>9} {number(difference):>6}  {status}")
    lines += ["", f"failures {len(failures)}"] + failures
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
