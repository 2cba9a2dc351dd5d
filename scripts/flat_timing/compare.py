#!/usr/bin/env python3
# ==============================================================================
# compare.py : flat timing against each level's own result
# ==============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

NEGATIVE_SLACK = 1
MISSING_FIGURE = 2
PORT_SKEW_OVER = 4
NOT_EXTRACTED = 8

REASONS = {
    NEGATIVE_SLACK: "negative flat slack",
    MISSING_FIGURE: "missing figure",
    PORT_SKEW_OVER: "port register skew over the limit",
    NOT_EXTRACTED: "parasitics estimated or not annotated",
}


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 2)
        if len(fields) >= 2:
            figures[fields[0]] = fields[1]
    return figures


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# ------------------------------------------------------------------------------
# Level figures
# ------------------------------------------------------------------------------
# A sign-off run gives its slack in ns. Without one, the flow's own report of
# the final stage is read, which is in ps.
def level_slack(root, level, mode, corner, build):
    result = {}
    report = root / "build" / "signoff" / level / "report.json"
    if report.exists():
        figures = json.loads(report.read_text()).get("figures", {})
        for check in ("setup", "hold"):
            value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if value is not None:
                result[check] = (float(value) * 1000.0, "signoff")
    flow = root / build / "reports" / f"final_timing_{mode}_{corner}.txt"
    if flow.exists():
        text = flow.read_text()
        for check in ("setup", "hold"):
            match = re.search(rf"^{check} worst slack\s+(-?[0-9.]+)", text, re.M)
            if match and check not in result:
                result[check] = (float(match.group(1)), "flow")
    return result


def cell(value, width=9):
    if value is None:
        return f"{'missing':>{width}}"
    if isinstance(value, float):
        return f"{value:>{width}.1f}"
    return f"{value:>{width}}"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--sessions", default="func:SS,func:FF,shift:SS,shift:FF")
    parser.add_argument("--out", default="build/flat/flat_timing.txt")
    parser.add_argument("--tile-signoff", default="ope_tile")
    parser.add_argument("--cluster-signoff", default="ope_cluster")
    parser.add_argument("--tile-build", default="build/ope_tile")
    parser.add_argument("--cluster-build", default="build/ope_cluster")
    args = parser.parse_args()

    root = Path(args.root)
    flat = root / args.flat
    status = 0
    rows = []
    notes = []

    header = ("mode   corner  setup WNS  setup TNS  fail   hold WNS   hold TNS  fail  cross setup"
              "  cross hold  port skew  tile setup   tile hold  clus setup   clus hold  inside hold")
    rows.append(header)
    rows.append("-" * len(header))

    for session in re.split(r"[,\s]+", args.sessions.strip()):
        mode, corner = session.split(":")
        summary_path = flat / f"{mode}_{corner}" / "summary.txt"
        figures = read_summary(summary_path) if summary_path.exists() else {}
        if not figures:
            notes.append(f"{mode} {corner}: no flat result at {summary_path}")
            status |= MISSING_FIGURE

        def value(key):
            return number(figures.get(key))

        setup_wns = value("setup_wns")
        hold_wns = value("hold_wns")
        for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "crossing_setup",
                    "crossing_hold", "port_difference", "port_skew_limit"):
            if value(key) is None:
                status |= MISSING_FIGURE
                if figures:
                    notes.append(f"{mode} {corner}: flat figure {key} missing")
        for key in ("setup_wns", "hold_wns"):
            if value(key) is not None and value(key) < 0:
                status |= NEGATIVE_SLACK

        # Port skew
        offsets = [value("port_difference"), value("port_register_off_mean")]
        skew = max((v for v in offsets if v is not None), default=None)
        limit = value("port_skew_limit")
        if figures and figures.get("port_skew") != "pass":
            status |= PORT_SKEW_OVER
            notes.append(f"{mode} {corner}: port registers off by {cell(skew, 0)} ps, "
                         f"limit {cell(limit, 0)} ps")

        # Parasitics
        for level in ("cluster", "tile"):
            source = figures.get(f"{level}_parasitics")
            if figures and source != "extracted":
                status |= NOT_EXTRACTED
                notes.append(f"{mode} {corner}: {level} parasitics {source or 'missing'}")
        unannotated = value("unannotated_loaded_drivers")
        if figures and (unannotated is None or unannotated > 0):
            status |= NOT_EXTRACTED
            notes.append(f"{mode} {corner}: {figures.get('unannotated_loaded_drivers', 'unknown')} loaded drivers without parasitics")

        # Each level alone
        tile = level_slack(root, args.tile_signoff, mode, corner, args.tile_build)
        cluster = level_slack(root, args.cluster_signoff, mode, corner, args.cluster_build)
        for level, found in (("ope_tile", tile), ("ope_cluster", cluster)):
            for check in ("setup", "hold"):
                if check not in found:
                    status |= MISSING_FIGURE
                    notes.append(f"{mode} {corner}: {level} {check} slack missing")
                else:
                    notes.append(f"{mode} {corner}: {level} {check} from the {found[check][1]} report")

        # Hold inside the tiles, flat against the tile alone
        inside = [value(key) for key in figures if key.startswith("inside_hold_")]
        inside = min((v for v in inside if v is not None), default=None)

        def level_value(found, check):
            return found[check][0] if check in found else None

        rows.append(" ".join([
            f"{mode:<6}", f"{corner:<6}", cell(setup_wns, 10), cell(value("setup_tns"), 10),
            cell(figures.get("setup_failing"), 5), cell(hold_wns, 10), cell(value("hold_tns"), 10),
            cell(figures.get("hold_failing"), 5), cell(value("crossing_setup"), 12),
            cell(value("crossing_hold"), 11), cell(skew, 10),
            cell(level_value(tile, "setup"), 11), cell(level_value(tile, "hold"), 11),
            cell(level_value(cluster, "setup"), 11), cell(level_value(cluster, "hold"), 11),
            cell(inside, 12)]))
        if figures:
            notes.append(f"{mode} {corner}: run {figures.get('run_seconds', '?')} s, "
                         f"peak memory {figures.get('peak_memory_mb', '?')} MB")

    lines = ["Flat timing of ope_cluster with its tiles (ps)", ""] + rows + [""]
    lines += notes + [""]
    if status:
        reasons = [text for bit, text in REASONS.items() if status & bit]
        lines.append("FLAT TIMING FAIL: " + ", ".join(reasons))
    else:
        lines.append("FLAT TIMING PASS")

    out = root / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
