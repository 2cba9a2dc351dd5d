#!/usr/bin/env python3
# ==============================================================================
# model_fix.py : derated port timing into a written Liberty view
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

import pin_load

TEMPLATE = "check_transition"


def read_arcs(path):
    arcs = {"inputs": {}, "outputs": {}, "slews": {}, "untimed": []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "clock_transitions" and len(fields) >= 3 and len(fields) % 2 == 1:
                arcs["clock_transitions"] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
            elif kind == "transitions":
                arcs["transitions"] = [float(value) for value in fields[1:]]
            elif kind == "loads":
                arcs["loads"] = [float(value) for value in fields[1:]]
            elif kind == "untimed":
                arcs["untimed"].append(fields[1])
            elif kind == "input" and len(fields) >= 5:
                name, check, edge = fields[1:4]
                values = [None if value == "none" else float(value) for value in fields[4:]]
                arcs["inputs"].setdefault(name, {})[(check, edge)] = values
            elif kind in ("output", "slew") and len(fields) >= 5:
                name, side, edge = fields[1:4]
                values = [None if value == "none" else float(value) for value in fields[4:]]
                arcs["outputs" if kind == "output" else "slews"].setdefault(name, {})[(side, edge)] = values
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("clock_transitions", "transitions", "loads"):
        if key not in arcs:
            raise ValueError(f"{path}: no {key} line")
    for name, checks in arcs["inputs"].items():
        for key, values in checks.items():
            if len(values) != len(arcs["transitions"]):
                raise ValueError(f"{path}: {name} {key} has {len(values)} values for {len(arcs['transitions'])} transitions")
    for name, arrivals in list(arcs["outputs"].items()) + list(arcs["slews"].items()):
        for key, values in arrivals.items():
            if len(values) != len(arcs["loads"]):
                raise ValueError(f"{path}: {name} {key} has {len(values)} values for {len(arcs['loads'])} loads")
    return arcs


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced braces")


def interpolate(index, values, point):
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= point)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def fix_input(block, name, checks, transitions, counts):
    """Check arcs of one input pin as tables over its data transition."""
    index = ", ".join(f"{value:.3f}" for value in transitions)
    output = []
    position = 0
    found = set()
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        if match.start() < position:
            continue
        end = block_end(block, match.start())
        group = block[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else ""
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for edge in ("rise", "fall"):
                values = checks.get((check, edge))
                pattern = re.compile(edge + r"_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"[^\"]*\"\s*\)\s*;\s*\}")
                if values is None or any(value is None for value in values):
                    raise ValueError(f"{name}: the view has a {check} arc, the session timed no {check} {edge}")
                table = (f"{edge}_constraint({TEMPLATE}) {{\n          index_1(\"{index}\");\n"
                         f"          values(\"{', '.join(f'{value:.5f}' for value in values)}\");\n        }}")
                group, replaced = pattern.subn(table, group)
                if replaced != 1:
                    raise ValueError(f"{name}: {check} {edge} constraint is not one scalar")
                counts["constraints"] += 1
            found.add(check)
        elif kind.endswith("_rising") or kind.endswith("_falling"):
            raise ValueError(f"{name}: timing type {kind} is not handled")
        output.append(block[position:match.start()])
        output.append(group)
        position = end
    output.append(block[position:])
    for check in ("setup", "hold"):
        timed = any(value is not None for edge in ("rise", "fall") for value in checks.get((check, edge), []))
        if timed and check not in found:
            raise ValueError(f"{name}: the session timed {check}, the view has no {check} arc")
    return "".join(output)


def fix_output(block, name, arrivals, slews, loads, derates, counts):
    """Each clock-to-output arc twice: the late arrival and the early one, so
    that the parent's timer takes the later for setup and the earlier for
    hold. Each table gives the derated arrival at each load divided by the
    derate that the parent will apply, and its transition tables the
    transition of that arrival, which is not derated. The early copy carries
    the condition that its clock is high, which holds right after the rising
    edge, because OpenSTA keeps only the first of two unconditional arcs
    between two pins. The parent adds the pin's own capacitance, the tile's
    net inside, to the load that it looks the tables up at, so a table entry
    takes the arrival measured at its index less that capacitance."""
    table = re.compile(r"(cell_(rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*"
                       r"values\s*\(\s*\")([^\"]*)(\"\s*\)\s*;\s*\})")

    transition = re.compile(r"((rise|fall)_transition\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*"
                            r"values\s*\(\s*\")([^\"]*)(\"\s*\)\s*;\s*\})")

    def rewritten(group, side):
        def replace(match):
            edge = match.group(2)
            index = [float(value) for value in match.group(3).split(",")]
            measured = arrivals.get((side, edge))
            if measured is None or any(value is None for value in measured):
                raise ValueError(f"{name}: no {side} {edge} arrival for a clock-to-output table")
            values = [interpolate(loads, measured, load - own) / derates[side] for load in index]
            old = [float(value) for value in match.group(4).split(",")]
            counts["changes"][side].extend(new - before for new, before in zip(values, old))
            return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(5)
        group, replaced = table.subn(replace, group)
        if replaced != 2:
            raise ValueError(f"{name}: a clock-to-output arc has {replaced} delay tables, not 2")

        def replace_slew(match):
            edge = match.group(2)
            index = [float(value) for value in match.group(3).split(",")]
            measured = slews.get((side, edge))
            if measured is None or any(value is None for value in measured):
                raise ValueError(f"{name}: no {side} {edge} transition for a clock-to-output arc")
            return match.group(1) + ",".join(f"{max(0.0, interpolate(loads, measured, load - own)):.5f}"
                                             for load in index) + match.group(5)
        group, replaced = transition.subn(replace_slew, group)
        if replaced != 2:
            raise ValueError(f"{name}: a clock-to-output arc has {replaced} transition tables, not 2")
        return group

    own = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", block)
    own = float(own.group(1)) if own else 0.0
    output = []
    position = 0
    groups = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        if match.start() < position:
            continue
        end = block_end(block, match.start())
        group = block[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        if kind != "rising_edge":
            raise ValueError(f"{name}: output timing type {kind} is not handled")
        indent = block[block.rfind("\n", 0, match.start()) + 1:match.start()]
        output.append(block[position:match.start()])
        clock = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", group)
        if not clock:
            raise ValueError(f"{name}: a clock-to-output arc has no related pin")
        early = rewritten(group, "early")
        early = re.sub(r"(timing_type\s*:\s*rising_edge\s*;)",
                       r'\1\n' + indent + f'  when : "{clock.group(1)}";\n' + indent + f'  sdf_cond : "{clock.group(1)}";',
                       early, count=1)
        output.append(rewritten(group, "late") + "\n" + indent + early)
        position = end
        groups += 1
    output.append(block[position:])
    if groups == 0 and any(value is not None for values in arrivals.values() for value in values):
        raise ValueError(f"{name}: the session timed a clock-to-output arc, the view has none")
    counts["delays"] += groups
    return "".join(output)


def capacitance_range(block, name, net, table, counts, ranges):
    """Early analysis reads an input pin at the effective capacitance of the
    net behind it, late analysis at the whole of it. A lumped pin shows the
    parent's driver the net without its resistance, which slows that driver
    and hides hold misses at the pin. The low end takes each load pin at
    the low end of its own Liberty range, as flat timing's early analysis
    does; the clock pins get a range too, since the parent's capture clock
    is an early path."""
    match = re.search(r"(\n(\s*)capacitance\s*:\s*([-0-9.eE+]+)\s*;)", block)
    if not match:
        raise ValueError(f"{name}: input pin without capacitance")
    total = float(match.group(3))
    indent = match.group(2)
    lines = [match.group(1)]
    for edge in ("rise", "fall"):
        lower, unknown = pin_load.low_total(net, total, ranges, edge)
        counts["unknown"] += unknown
        least = pin_load.pin_minimum(net, lower, table[edge])
        lines.append(f"\n{indent}{edge}_capacitance : {total:.4f};")
        lines.append(f"\n{indent}{edge}_capacitance_range ({least:.4f}, {total:.4f});")
        counts["ranges"].append(total - least)
    return block[:match.start()] + "".join(lines) + block[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Put derated port timing into a Liberty view from write_timing_model")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--derate-early", type=float, default=0.95)
    parser.add_argument("--derate-late", type=float, default=1.05)
    parser.add_argument("--spef", required=True, help="the level's parasitics at the view's corner")
    parser.add_argument("--driver-lib", required=True, help="Liberty file that holds the driver cell")
    parser.add_argument("--driver-cell", required=True, help="the parent's driver that the pin range assumes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        arcs = read_arcs(arguments.arcs)
        text = Path(arguments.lib).read_text()
        derates = {"early": arguments.derate_early, "late": arguments.derate_late}
        counts = {"constraints": 0, "delays": 0, "changes": {"early": [], "late": []}, "ranges": [], "unknown": 0}
        driver = pin_load.driver_transitions(arguments.driver_lib, arguments.driver_cell)
        clocks = set(arcs["clock_transitions"])
        nets = pin_load.spef_nets(arguments.spef, set(arcs["inputs"]) | clocks)
        missing = sorted((set(arcs["inputs"]) | clocks) - set(nets))
        # The buffers and inverters of the driver's library, in each Vt,
        # give the load pins' ranges; other load cells stay lumped.
        libraries = sorted({re.sub(r"_(L|R|SL)VT_", f"_{vt}_", arguments.driver_lib)
                            for vt in ("LVT", "RVT", "SLVT")})
        libraries = [path for path in libraries if Path(path).exists()]
        cells = {cell for net in nets.values() for cell, _ in net["cells"] if cell}
        ranges = pin_load.pin_ranges(libraries, cells)
        if missing:
            raise ValueError(f"{arguments.spef}: no net on {len(missing)} timed inputs, such as {missing[0]}")
        pins = list(re.finditer(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text))
        output = []
        position = 0
        seen = set()
        for match in pins:
            name = match.group(1)
            if name not in arcs["inputs"] and name not in arcs["outputs"] and name not in clocks:
                continue
            end = block_end(text, match.start())
            block = text[match.start():end]
            if name in clocks:
                block = capacitance_range(block, name, nets.get(name), driver, counts, ranges)
                counts["clock_ranges"] = counts.get("clock_ranges", 0) + 1
            elif name in arcs["inputs"]:
                block = fix_input(block, name, arcs["inputs"][name], arcs["transitions"], counts)
                block = capacitance_range(block, name, nets.get(name), driver, counts, ranges)
            else:
                block = fix_output(block, name, arcs["outputs"][name], arcs["slews"].get(name, {}), arcs["loads"], derates, counts)
            seen.add(name)
            output.append(text[position:match.start()])
            output.append(block)
            position = end
        output.append(text[position:])
        missing = (set(arcs["inputs"]) | set(arcs["outputs"]) | clocks) - seen
        if missing:
            raise ValueError(f"{len(missing)} timed ports have no pin in the view, such as {sorted(missing)[0]}")
        text = "".join(output)

        index = ", ".join(f"{value:.3f}" for value in arcs["transitions"])
        template = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                    f"    index_1(\"{index}\");\n  }}\n")
        anchor = re.search(r"\n\s*lu_table_template\s*\(", text)
        if not anchor:
            raise ValueError("the view has no lu_table_template to place the new one beside")
        text = text[:anchor.start() + 1] + template + text[anchor.start() + 1:]
        clocks = ", ".join(f"{port} {value:g} ps" for port, value in arcs["clock_transitions"].items())
        text = re.sub(r'comment\s*:\s*"[^"]*"\s*;',
                      f'comment : "port timing derated by flow/common/model_fix.py, clock transition {clocks}";',
                      text, count=1)
        Path(arguments.out).write_text(text)
    except (OSError, ValueError) as error:
        print(f"model_fix: {error}", file=sys.stderr)
        return 1

    summary = f"model_fix: {counts['constraints']} constraints as tables, {counts['delays']} clock-to-output arcs split"
    for side, changes in counts["changes"].items():
        if changes:
            summary += f", {side} moved {min(changes):+.1f} to {max(changes):+.1f} ps"
    if counts["ranges"]:
        ranges = counts["ranges"]
        summary += (f", input capacitance ranges {min(ranges):.2f} to {max(ranges):.2f} fF below the lumped value"
                    f" ({sum(1 for value in ranges if value > 0.01)} of {len(ranges)} below,"
                    f" {counts.get('clock_ranges', 0)} clock pins, {counts['unknown']} load pins of other cells lumped)")
    print(summary + f", {len(arcs['untimed'])} ports untimed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
