#!/usr/bin/env python3
# ==============================================================================
# compare.py : port slack on a level's views against flat timing
# ==============================================================================
import argparse
import re
import statistics
import sys
from pathlib import Path

# Bounds of the integration notes, section 7.6
OPTIMISM_PS = 2.0
CLASS_PESSIMISM_PS = 10.0
BOUNDED = {("setup", "SS"), ("hold", "FF")}

TILE_CLASSES = [
    (r"outer_in_", "outer link inputs"),
    (r"outer_out_", "outer link outputs"),
    (r"inner_in_", "inner link inputs"),
    (r"inner_out_", "inner link outputs"),
    (r"scan_", "scan ports"),
]
CLUSTER_CLASSES = [
    (r"west_in_", "west link inputs"),
    (r"west_out_", "west link outputs"),
    (r"east_in_", "east link inputs"),
    (r"east_out_", "east link outputs"),
    (r"load_", "load stream"),
    (r"result_", "result stream"),
    (r"s_axi_|irq$", "AXI4-Lite and interrupt"),
    (r"core_rst_n$|axi_rst_n$", "resets"),
    (r"scan_", "scan ports"),
]


def port_class(level, name, direction):
    port = name.split("/")[-1]
    for pattern, label in TILE_CLASSES if level == "tile" else CLUSTER_CLASSES:
        if re.match(pattern, port):
            return label
    if level == "tile":
        return "spine inputs" if direction == "input" else "spine outputs"
    return "other " + direction + "s"


def read_ports(path):
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields, read {len(fields)}")
            name, direction, setup, hold, _ = fields
            values = []
            for text in (setup, hold):
                values.append(None if text == "none" else float(text))
            ports[name] = {"direction": direction, "setup": values[0], "hold": values[1]}
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def compare(level, mode, corner, view, flat):
    """Rows by check and class, failures and the most optimistic ports."""
    rows = []
    failures = []
    optimistic = []
    for check in ("setup", "hold"):
        bounded = (check, corner) in BOUNDED
        classes = {}
        for name in sorted(set(view) | set(flat)):
            if name not in view or name not in flat:
                failures.append(f"{level} {mode} {corner}: {name} is timed on one side only")
                continue
            seen, true = view[name][check], flat[name][check]
            label = port_class(level, name, flat[name]["direction"])
            entry = classes.setdefault(label, {"diffs": [], "view": [], "flat": [], "view_only": 0, "flat_only": 0})
            if seen is None and true is None:
                continue
            if seen is None:
                entry["flat_only"] += 1
                if bounded:
                    failures.append(f"{level} {mode} {corner} {check}: {name} has no check on the view, flat slack {true:.1f} ps")
                continue
            if true is None:
                entry["view_only"] += 1
                continue
            difference = seen - true
            entry["diffs"].append(difference)
            entry["view"].append(seen)
            entry["flat"].append(true)
            if bounded and difference > OPTIMISM_PS:
                optimistic.append((difference, name, check, seen, true))
        for label in sorted(classes):
            entry = classes[label]
            if not entry["diffs"]:
                rows.append((check, label, 0, None, None, None, None, None, entry["view_only"], entry["flat_only"], bounded))
                continue
            worst_view, worst_flat = min(entry["view"]), min(entry["flat"])
            most = max(entry["diffs"])
            mean = statistics.mean(entry["diffs"])
            rows.append((check, label, len(entry["diffs"]), worst_view, worst_flat, most, mean, min(entry["diffs"]),
                         entry["view_only"], entry["flat_only"], bounded))
            if not bounded:
                continue
            if mean < -CLASS_PESSIMISM_PS:
                failures.append(f"{level} {mode} {corner} {check}: {label} read {-mean:.1f} ps worse on the views on average")
            if worst_view < worst_flat - CLASS_PESSIMISM_PS:
                failures.append(f"{level} {mode} {corner} {check}: {label} worst slack {worst_view:.1f} ps on the views, "
                                f"{worst_flat:.1f} ps flat")
    for difference, name, check, seen, true in optimistic:
        failures.append(f"{level} {mode} {corner} {check}: {name} reads {difference:+.1f} ps on the views "
                        f"({seen:.1f} ps against {true:.1f} ps flat)")
    optimistic.sort(reverse=True)
    return rows, failures, optimistic


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare port slack on a level's views with flat timing")
    parser.add_argument("--check", required=True, help="folder with LEVEL_SOURCE_MODE_CORNER/ports.tsv")
    parser.add_argument("--levels", default="tile cluster")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.check)
    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines += [f"Difference = slack on the views - flat slack, ps. Bounded: setup at SS and hold at FF, "
              f"each port at most +{OPTIMISM_PS:.0f} ps, each class at most {CLASS_PESSIMISM_PS:.0f} ps worse "
              f"(mean difference and worst slack).", ""]
    failures = []
    for level in arguments.levels.split():
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                paths = [folder / f"{level}_{source}_{mode}_{corner}" / "ports.tsv" for source in ("view", "flat")]
                missing = [str(path) for path in paths if not path.is_file()]
                if missing:
                    failures += [f"{level} {mode} {corner}: missing {path}" for path in missing]
                    continue
                try:
                    view, flat = (read_ports(path) for path in paths)
                except ValueError as error:
                    failures.append(str(error))
                    continue
                rows, found, optimistic = compare(level, mode, corner, view, flat)
                failures += found
                lines.append(f"{level} {mode} {corner}")
                lines.append(f"  {'check':6} {'class':26} {'ports':>5} {'view worst':>10} {'flat worst':>10} "
                             f"{'most':>7} {'mean':>7} {'least':>7} {'view only':>9} {'flat only':>9}")
                for check, label, count, worst_view, worst_flat, most, mean, least, view_only, flat_only, bounded in rows:
                    mark = "*" if bounded else " "
                    lines.append(f"{mark} {check:6} {label:26} {count:5d} {number(worst_view):>10} {number(worst_flat):>10} "
                                 f"{number(most):>7} {number(mean):>7} {number(least):>7} {view_only:9d} {flat_only:9d}")
                for difference, name, check, seen, true in optimistic[:5]:
                    lines.append(f"  optimistic {check}: {name} {difference:+.1f} ps ({seen:.1f} against {true:.1f})")
                lines.append("")
    lines.append(f"failures {len(failures)}")
    lines += failures[:200]
    if len(failures) > 200:
        lines.append(f"... and {len(failures) - 200} more")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:400]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
