# ============================================================================
# release_compare.py : figures of two release builds side by side
# ============================================================================
# Run as: python3 flow/common/release_compare.py OUT
#         LABEL RUNS BUILD KINDS SURVEY LEVELS  LABEL RUNS BUILD KINDS SURVEY LEVELS
# LABEL names the release and its commit, RUNS the runs of runs/runs.rst
# that its build holds. KINDS is the table of flow/common/cell_kinds.py for
# that build, SURVEY the folder that make hold-survey wrote for it, LEVELS
# the comma-separated configurations that the release signs off. The output
# names releases, commits and runs, never the folders read.

import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hold_survey"))
from hold_survey import CLUSTER_CLASSES, TILE_CLASSES

if len(sys.argv) != 14:
    sys.exit("release_compare: give OUT and LABEL RUNS BUILD KINDS SURVEY LEVELS twice")
output_path = sys.argv[1]
releases = [sys.argv[2:8], sys.argv[8:14]]

levels = ["ope_tile", "ope_tile_eco", "ope_tile_metal_eco", "ope_cluster", "ope_cluster_eco", "ope_cluster_metal_eco"]
required = {"ope_tile", "ope_tile_eco", "ope_cluster", "ope_cluster_eco"}
# Flat timing folder of each stage, with the configuration that brings it
flat_stages = [("flat", "frozen", "ope_cluster"), ("flat_eco", "after ECO", "ope_cluster_eco"),
               ("flat_metal_eco", "after metal ECO", "ope_cluster_metal_eco")]


def fail(message):
    sys.exit(f"release_compare: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    report = json.load(open(path))
    verdict = report.get("verdict")
    figures = report.get("figures") or {}
    for key in ("placed_cells", "cell_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return verdict, figures


def read_flat(build, folder):
    path = os.path.join(build, folder, "flat_timing.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    if "FLAT TIMING PASS" not in text and "FLAT TIMING FAIL" not in text:
        fail(f"{path} has no verdict")
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 16 and fields[0] in ("func", "shift") and fields[1] in ("SS", "FF"):
            rows[(fields[0], fields[1])] = {
                "setup": float(fields[2]),
                "hold": float(fields[5]),
                "skew": float(fields[10]),
            }
    if len(rows) != 4:
        fail(f"{path}: {len(rows)} of 4 mode and corner rows read")
    return ("FLAT TIMING PASS" in text), rows


def read_kinds(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    rules = 0
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("===="):
            rules += 1
            continue
        if rules != 2 or not line.strip():
            continue
        match = re.match(r"^(.*?)\s{2,}([\d,]+)\s+(\S.*?)\s+(\S+(?: SRAMs)?)$", line)
        if not match:
            fail(f"{path}: unparsed row '{line}'")
        kind = match.group(1).strip()
        tile = int(match.group(2).replace(",", ""))
        top = match.group(3).replace(" tiles", "").replace(",", "")
        rows[kind] = (tile, int(top))
    if rules != 3 or "hold buffers" not in rows:
        fail(f"{path}: no complete kind table")
    return rows


def read_survey(folder, level):
    path = os.path.join(folder, f"{level}.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows or "class" not in rows[0]:
        fail(f"{path} has no class column")
    return collections.Counter(row["class"] for row in rows)


data = []
for label, runs, build, kinds_path, survey, signed in releases:
    signed = signed.split(",")
    unknown = [level for level in signed if level not in levels]
    if unknown or not required <= set(signed):
        fail(f"{label}: levels {','.join(signed)} are not {', '.join(sorted(required))} and optional metal levels")
    entry = {"label": label, "runs": runs, "levels": signed}
    entry["reports"] = {level: read_report(build, level) for level in signed}
    for folder, _, level in flat_stages:
        if level in signed:
            entry[folder] = read_flat(build, folder)
    entry["kinds"] = read_kinds(kinds_path)
    entry["survey"] = {"tile": read_survey(survey, "tile"), "cluster": read_survey(survey, "cluster")}
    data.append(entry)

for entry in data:
    for scope, column in (("tile", 0), ("cluster", 1)):
        counted = sum(entry["survey"][scope].values())
        placed = entry["kinds"]["hold buffers"][column]
        if counted != placed:
            fail(f"{entry['label']}: {counted} {scope} hold buffers classed, {placed} placed")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(title_row, rows):
    widths = [max(len(str(row[i])) for row in [title_row] + rows) for i in range(len(title_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{widths[i]}s}" for i, cell in enumerate(title_row)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:{widths[i]}s}" for i, cell in enumerate(row)).rstrip())
    lines.append(rule)
    return lines


def count(value):
    return f"{value:,}"


def picoseconds(value):
    return f"{value * 1000:+.1f} ps"


def pair(getter, needs=None):
    return [getter(entry) if needs is None or needs in entry["levels"] else "not in release" for entry in data]


labels = [entry["label"] for entry in data]
lines = []
lines.append(".. " + "=" * 76)
lines.append(".. release_compare.rst : two releases side by side")
lines.append(".. " + "=" * 76)
lines.append("")
lines.append("Generated by flow/common/release_compare.py from the builds of the")
lines.append("releases below, their sign-off reports, flat timing reports, cell kind")
lines.append("tables (flow/common/cell_kinds.py) and hold-buffer surveys (make")
lines.append("hold-survey).")
lines.append("")
for entry in data:
    lines.append(f"- Release {entry['label']}: runs {entry['runs']}")
lines.append("")

# Hold buffers by class
for scope, column, name in (("tile", 0, "tile"), ("cluster", 1, "top's own")):
    lines.append(f"Hold buffers of the {name} by class:")
    lines.append("")
    classes = TILE_CLASSES if scope == "tile" else CLUSTER_CLASSES
    known = {key for key, _ in classes}
    for entry in data:
        for key in entry["survey"][scope]:
            if key not in known:
                fail(f"{entry['label']}: {scope} class {key} is not a class of the survey")
    rows = [[title.replace(" (listed below)", "")] + [count(entry["survey"][scope][key]) for entry in data]
            for key, title in classes]
    rows.append(["Total"] + [count(sum(entry["survey"][scope].values())) for entry in data])
    lines += table(["Class"] + labels, rows)
    lines.append("")

# Cells by kind
lines.append("Placed instances by kind (tile, top's own, and four tiles with the top):")
lines.append("")
kinds = [kind for kind in data[0]["kinds"] if kind not in ("fill", "decap", "macros")]
kinds += [kind for kind in data[1]["kinds"] if kind not in kinds and kind not in ("fill", "decap", "macros")]
rows = []
for kind in kinds:
    row = [kind]
    for entry in data:
        tile, top = entry["kinds"].get(kind, (0, 0))
        row += [count(tile), count(top), count(4 * tile + top)]
    rows.append(row)
title_row = ["Kind"]
for label in labels:
    title_row += [f"{label} tile", "top", "cluster"]
lines += table(title_row, rows)
lines.append("")

# Level figures
lines.append("Sign-off figures at each level (setup at SS, hold at FF, power at TT on the")
lines.append("workload):")
lines.append("")
rows = []
for level in levels:
    if not any(level in entry["levels"] for entry in data):
        continue
    for name, key, form in (
        ("verdict", None, None),
        ("placed cells", "placed_cells", lambda v: count(int(v))),
        ("cell area", "cell_area_um2", lambda v: f"{v:,.1f} um2"),
        ("power", "power_mw", lambda v: f"{v:.1f} mW"),
        ("setup", "setup_slack_ns", picoseconds),
        ("hold", "hold_slack_ns", picoseconds),
    ):
        if key is None:
            rows.append([f"{level} {name}"] + pair(lambda e: str(e["reports"][level][0]), level))
        else:
            rows.append([f"{level} {name}"] + pair(lambda e: form(e["reports"][level][1][key]), level))
lines += table(["Figure"] + labels, rows)
lines.append("")

# Flat timing
lines.append("Flat timing of the cluster with its tiles, frozen and after each ECO:")
lines.append("")
rows = []
for folder, name, level in flat_stages:
    if not any(level in entry["levels"] for entry in data):
        continue
    rows.append([f"{name} verdict"] + pair(lambda e: "PASS" if e[folder][0] else "FAIL", level))
    for mode, corner, key in (
        ("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"),
        ("func", "SS", "skew"), ("func", "FF", "skew"),
    ):
        form = (lambda v: f"{v:.1f} ps") if key == "skew" else (lambda v: f"{v:+.1f} ps")
        label = "port skew" if key == "skew" else key
        rows.append([f"{name} {mode} {corner} {label}"] + pair(lambda e: form(e[folder][1][(mode, corner)][key]), level))
lines += table(["Figure"] + labels, rows)
lines.append("")

text = "\n".join(lines)
open(output_path, "w").write(text)
print(text)
