# ==============================================================================
# hold_survey.py : hold buffers of both levels by class and pass
# ==============================================================================
import collections
import csv
import os
import sys

# ------------------------------------------------------------------------------
# Classes in table order
# ------------------------------------------------------------------------------
TILE_CLASSES = [
    ("scan_shift", "Scan shift, flop QN to next flop SI"),
    ("qn_net", "QN net ahead of its split to SI and to the Q inverter"),
    ("feedthrough", "Feedthrough, link input port to link register"),
    ("bank_pin", "Register to bank SRAM input pin"),
    ("input_port", "Other input port to register"),
    ("register", "Register to flop D"),
    ("scan_in", "Scan-in port to first SI"),
    ("scan_enable", "``scan_en``"),
    ("output_port", "To output port"),
    ("other", "Other (listed below)"),
]

CLUSTER_CLASSES = [
    ("load_input", "Load input to register"),
    ("scan_shift", "Scan shift in the spine"),
    ("axi_input", "AXI input to register"),
    ("axi_to_core", "``axi_clk`` to ``core_clk``"),
    ("core_to_axi", "``core_clk`` to ``axi_clk``"),
    ("tile_output", "Tile output pin to the spine"),
    ("reset", "Resets"),
    ("result_ready", "``result_ready`` input to register"),
    ("input_port", "Other input port to register"),
    ("register", "Spine register to register"),
    ("output_port", "To output port"),
    ("tile_input", "Into a tile input pin"),
    ("other", "Other (listed below)"),
]

RESET_REGISTERS = ("core_rst_n_q$", "axi_rst_n_q$")


class SurveyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tile classes from the netlist walk
# ------------------------------------------------------------------------------
def pair_class(starts, end):
    from_port = any(kind.startswith("port_") for kind in starts)
    from_register = bool(starts & {"register", "link_register", "macro", "gate"})
    if end in ("scan_in_pin", "port_scan_out"):
        return "scan_shift"
    if end == "scan_enable_pin":
        return "scan_enable"
    if end == "link_register" and "port_link_in" in starts:
        return "feedthrough_in"
    if end == "port_link_out" and "link_register" in starts:
        return "feedthrough_out"
    if end.startswith("port_"):
        return "register_to_output" if from_register else "input_to_output"
    if from_port:
        return "mixed_start" if from_register else "input_to_register"
    return "register_to_register" if from_register else "no_start"


def tile_class(row):
    if row["truncated"] != "0":
        return "other"
    starts = set(filter(None, row["start_kinds"].split(",")))
    ends = set(filter(None, row["end_kinds"].split(",")))
    pairs = sorted({pair_class(starts, end) for end in ends})
    if not pairs:
        return "other"
    if pairs == ["scan_shift"]:
        return "scan_in" if starts == {"port_scan_in"} else "scan_shift"
    # The QN net of an SDFH flop feeds the next SI and the inverter that
    # rebuilds Q, so a buffer ahead of that split pads both kinds of path.
    if "scan_shift" in pairs and "register_to_register" in pairs:
        return "qn_net"
    if pairs[0] == "feedthrough_in":
        return "feedthrough"
    if pairs in (["feedthrough_out"], ["register_to_output"]):
        return "output_port"
    if pairs == ["register_to_register"]:
        return "bank_pin" if "macro" in ends else "register"
    if pairs == ["input_to_register"]:
        return "input_port"
    if "scan_enable" in pairs:
        return "scan_enable"
    return "other"


def tile_detail(row):
    detail = f"ends {row['end_kinds'] or '-'} from {row['start_kinds'] or '-'}, " \
             f"{row['first_start']} to {row['first_end']}"
    if row["truncated"] != "0":
        detail += ", walk truncated"
    return detail


# ------------------------------------------------------------------------------
# Cluster classes from the worst FF hold path
# ------------------------------------------------------------------------------
def cluster_class(row):
    if row["paths"] == "0":
        return "other"
    start_kind, start_detail = row["start_kind"], row["start_detail"]
    end_kind, end_detail = row["end_kind"], row["end_detail"]
    launch, capture = row["launch_clock"], row["capture_clock"]
    if end_kind == "register" and end_detail == "SI":
        return "scan_shift"
    if end_kind == "port" and end_detail == "scan_out" and start_kind != "tile":
        return "scan_shift"
    if end_kind == "tile" and end_detail == "rst_n":
        return "reset"
    if start_kind == "port" and start_detail in ("core_rst_n", "axi_rst_n"):
        return "reset"
    if start_kind == "register" and row["startpoint"].startswith(RESET_REGISTERS):
        return "reset"
    if launch != capture:
        return {("axi_clk", "core_clk"): "axi_to_core", ("core_clk", "axi_clk"): "core_to_axi"}.get(
            (launch, capture), "other")
    if end_kind == "tile":
        return "tile_input"
    if start_kind == "tile":
        return "tile_output"
    if end_kind == "port":
        return "output_port"
    if start_kind == "port" and end_kind in ("register", "gate"):
        return {"load": "load_input", "axi": "axi_input", "result_ready": "result_ready"}.get(
            start_detail, "input_port")
    if start_kind == "register" and end_kind in ("register", "gate"):
        return "register"
    return "other"


def cluster_detail(row):
    if row["paths"] == "0":
        return "no hold path through the buffer"
    return f"{row['startpoint']} to {row['endpoint']} ({row['launch_clock']} to {row['capture_clock']}, " \
           f"{row['slack_ps']} ps)"


# ------------------------------------------------------------------------------
# Tables of the openroad sessions
# ------------------------------------------------------------------------------
def read_table(path, columns):
    if not os.path.isfile(path):
        raise SurveyError(f"{path} is missing")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != columns:
        raise SurveyError(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise SurveyError(f"{path} line {number} has {len(fields)} fields, expected {len(columns)}: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def survey(level, work, expected, classes, decide, detail, columns):
    stages = read_table(f"{work}/{level}_stages.tsv", ["database", "path", "hold_buffers", "instances"])
    names = read_table(f"{work}/{level}_names.tsv", ["database", "name", "master"])
    paths = read_table(f"{work}/{level}_paths.tsv", columns)
    if [stage["database"] for stage in stages] != expected or len(expected) < 3:
        raise SurveyError(f"{level}: databases read {' '.join(stage['database'] for stage in stages)}, "
                          f"expected {' '.join(expected)}")

    # Hold buffers of each stage
    held = collections.defaultdict(set)
    for row in names:
        held[row["database"]].add(row["name"])
    for stage in stages:
        found = sum(1 for row in names if row["database"] == stage["database"])
        if found != int(stage["hold_buffers"]) or found != len(held[stage["database"]]):
            raise SurveyError(f"{level}: {stage['database']} counts {stage['hold_buffers']} hold buffers, "
                              f"{found} names listed, {len(held[stage['database']])} distinct")
    final = stages[-1]["database"]
    passes = [stage["database"] for stage in stages[1:-1]]

    # Every final buffer walked or traced exactly once
    traced = collections.Counter(row["name"] for row in paths)
    repeated = sorted(name for name, count in traced.items() if count > 1)
    missing = sorted(held[final] - set(traced))
    extra = sorted(set(traced) - held[final])
    if repeated or missing or extra:
        raise SurveyError(f"{level}: paths table against {final}: {len(repeated)} repeated, {len(missing)} missing, "
                          f"{len(extra)} not hold buffers (first: {(repeated + missing + extra)[0]})")

    # Pass is the first repair stage holding the name; a buffer already in
    # the start database or in none of the passes is counted as other.
    rows = []
    for row in paths:
        name = row["name"]
        added = next((stage for stage in passes if name in held[stage]), "other")
        if name in held[stages[0]["database"]]:
            added = "other"
        rows.append({"name": name, "master": row["master"], "pass": added, "class": decide(row),
                     "detail": detail(row)})

    counts = collections.defaultdict(collections.Counter)
    for row in rows:
        counts[row["class"]][row["pass"]] += 1
    known = {key for key, title in classes}
    if set(counts) - known:
        raise SurveyError(f"{level}: classes without a table row: {sorted(set(counts) - known)}")
    total = sum(sum(counter.values()) for counter in counts.values())
    if not total == len(rows) == len(held[final]) == int(stages[-1]["hold_buffers"]):
        raise SurveyError(f"{level}: table total {total}, rows {len(rows)}, hold buffers in {final} "
                          f"{stages[-1]['hold_buffers']}")
    return stages, passes, rows, counts


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_rows(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["name", "master", "pass", "class", "detail"])
        for row in rows:
            writer.writerow([row["name"], row["master"], row["pass"], row["class"], row["detail"]])


def simple_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def class_table(classes, passes, counts):
    columns = passes + ["other"]
    body = []
    for key, title in classes:
        counter = counts.get(key, collections.Counter())
        body.append([title, f"{sum(counter.values()):,}"] + [f"{counter[name]:,}" for name in columns])
    totals = collections.Counter()
    for counter in counts.values():
        totals.update(counter)
    body.append(["Total", f"{sum(totals.values()):,}"] + [f"{totals[name]:,}" for name in columns])
    return simple_table(["Class", "Count"] + columns, body)


def undecided(rows):
    listed = [row for row in rows if row["class"] == "other" or row["pass"] == "other"]
    if not listed:
        return []
    lines = ["", "Buffers whose class or pass is other:", "", ".. code-block:: text", ""]
    lines += [f"   {row['name']}  {row['pass']}  {row['class']}  {row['detail']}" for row in listed]
    return lines


def main():
    build, out, spef, tile_stages, cluster_stages = sys.argv[1:6]
    work = f"{out}/work"
    tile = survey("tile", work, tile_stages.split(), TILE_CLASSES, tile_class, tile_detail,
                  ["name", "master", "end_kinds", "start_kinds", "ends", "starts", "truncated",
                   "first_start", "first_end"])
    cluster = survey("cluster", work, cluster_stages.split(), CLUSTER_CLASSES, cluster_class, cluster_detail,
                     ["name", "master", "paths", "start_kind", "start_detail", "end_kind", "end_detail",
                      "startpoint", "endpoint", "launch_clock", "capture_clock", "slack_ps"])
    write_rows(f"{out}/tile.tsv", tile[2])
    write_rows(f"{out}/cluster.tsv", cluster[2])

    def databases(stages):
        folder = os.path.relpath(os.path.dirname(stages[-1]["path"]), build)
        earlier = [stage["database"] for stage in stages[:-1]]
        return f"{folder}/{stages[-1]['database']}.odb against {', '.join(earlier[:-1])} and {earlier[-1]}"

    lines = [f"Hold buffers of the build in {build}: {databases(tile[0])}, and {databases(cluster[0])}, "
             f"timed with {os.path.relpath(spef, build)}.", ""]
    for title, (stages, passes, rows, counts), classes, method in (
            ("ope_tile", tile, TILE_CLASSES, "the endpoints and startpoints that its nets reach"),
            ("ope_cluster", cluster, CLUSTER_CLASSES, "the worst hold path through it at FF")):
        lines += [f"Hold buffers of {title} in {stages[-1]['database']}.odb by {method}, and by the "
                  f"first database that holds them after {stages[0]['database']}.odb:", ""]
        lines += class_table(classes, passes, counts)
        lines += undecided(rows)
        lines.append("")
    with open(f"{out}/classes.rst", "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except SurveyError as error:
        print(f"hold_survey: error: {error}")
        sys.exit(1)
