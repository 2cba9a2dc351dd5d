#!/usr/bin/env python3
# ==============================================================================
# pin_load.py : effective input-pin capacitance from a level's parasitics
# ==============================================================================
import gzip
import math
import re
from collections import defaultdict

# Slew thresholds of the kit's Liberty, 10 and 90 percent
SLEW_SPAN = 0.8


def spef_nets(path, wanted):
    """RC networks of the nets on the ports named in wanted, by port."""
    names = {}
    units = {"C": 1e3, "R": 1.0}
    nets = {}
    section = None
    current = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                units["C"] = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = None
                current = {"caps": [], "res": [], "port": None, "loads": [], "cells": []}
            elif section == "map" and len(fields) == 2 and key.startswith("*"):
                names[key] = fields[1]
            elif current is None:
                continue
            elif key in ("*CAP", "*RES") and current["port"] is None:
                current = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                current = None
            elif section == "*CONN" and key == "*P":
                port = names.get(fields[1], fields[1]).replace("\\", "")
                if port in wanted and current["port"] is None:
                    current["port"] = fields[1]
                    nets[port] = current
            elif section == "*CONN" and key == "*I":
                current["loads"].append(fields[1])
                if len(fields) >= 5 and fields[3] == "*D":
                    current["cells"].append((fields[4], fields[1].rsplit(":", 1)[-1]))
                else:
                    current["cells"].append((None, None))
            elif section == "*CAP" and len(fields) == 3:
                current["caps"].append(([fields[1]], float(fields[2]) * units["C"]))
            elif section == "*CAP" and len(fields) == 4:
                current["caps"].append(([fields[1], fields[2]], float(fields[3]) * units["C"]))
            elif section == "*RES" and len(fields) == 4:
                current["res"].append((fields[1], fields[2], float(fields[3]) * units["R"]))
            elif section in ("*CONN", "*CAP", "*RES"):
                raise ValueError(f"{path}: unparsed line in {section}: {line.strip()}")
    return nets


def pi_model(net, total):
    """Near capacitance, resistance and far capacitance (fF, ohm, fF) of the
    net as its driving point sees it, from the first three moments of the
    admittance, with the pin capacitance (total less wire) at the loads."""
    if net["port"] is None:
        return total, 0.0, 0.0
    nodes = {net["port"]}
    for a, b, _ in net["res"]:
        nodes.update((a, b))
    caps = dict.fromkeys(nodes, 0.0)
    for pair, value in net["caps"]:
        own = [node for node in pair if node in caps]
        if own:
            caps[own[0]] += value
    wire = sum(caps.values())
    loads = [node for node in net["loads"] if node in caps]
    if loads and total > wire:
        for node in loads:
            caps[node] += (total - wire) / len(loads)
    if not net["res"]:
        return sum(caps.values()), 0.0, 0.0

    if len(net["res"]) == len(nodes) - 1:
        first, second = tree_moments(net, caps)
    else:
        first, second = mesh_moments(net, caps)
    y1 = sum(caps.values())
    y2 = sum(caps[node] * first[node] for node in caps)
    y3 = sum(caps[node] * second[node] for node in caps)
    if y2 >= 0 or y3 <= 0:
        return y1, 0.0, 0.0
    far = y2 * y2 / y3
    resistance = -y3 * y3 / y2 ** 3
    if far >= y1:
        return y1, 0.0, 0.0
    return y1 - far, resistance, far


def tree_moments(net, caps):
    """Voltage moments of an RC tree driven at its port by 1 V: each node's
    moment is its parent's less the resistance times the weighted charge
    downstream."""
    neighbours = defaultdict(list)
    for a, b, value in net["res"]:
        neighbours[a].append((b, value))
        neighbours[b].append((a, value))
    root = net["port"]
    order = [root]
    parent = {root: (None, 0.0)}
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    if len(order) != len(caps):
        return mesh_moments(net, caps)
    moments = []
    weight = dict.fromkeys(caps, 1.0)
    for _ in range(2):
        downstream = {node: caps[node] * weight[node] for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        moment = {root: 0.0}
        for node in order[1:]:
            above, value = parent[node]
            moment[node] = moment[above] - value * downstream[node]
        moments.append(moment)
        weight = moment
    return moments


def mesh_moments(net, caps):
    """Voltage moments of a general RC network, G m(k) = -C m(k-1), by
    elimination."""
    nodes = sorted(caps)
    index = {node: number for number, node in enumerate(nodes)}
    root = index[net["port"]]
    free = [number for number in range(len(nodes)) if number != root]
    position = {number: row for row, number in enumerate(free)}
    matrix = [[0.0] * len(free) for _ in free]
    for a, b, value in net["res"]:
        i, j = index[a], index[b]
        if i == j or value <= 0:
            continue
        for k, l, sign in ((i, i, 1), (j, j, 1), (i, j, -1), (j, i, -1)):
            if k in position and l in position:
                matrix[position[k]][position[l]] += sign / value
    capacitance = [caps[node] for node in nodes]
    previous = [1.0] * len(nodes)
    moments = []
    for _ in range(2):
        solution = solve(matrix, [-capacitance[number] * previous[number] for number in free])
        current = [0.0] * len(nodes)
        for number, value in zip(free, solution):
            current[number] = value
        moments.append({node: current[index[node]] for node in nodes})
        previous = current
    return moments


def solve(matrix, right):
    """Gaussian elimination with partial pivoting on copies of its inputs."""
    size = len(right)
    rows = [row[:] + [value] for row, value in zip(matrix, right)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise ValueError("floating node in an RC network")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        lead = rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / lead[column]
            if factor:
                target = rows[row]
                for k in range(column, size + 1):
                    target[k] -= factor * lead[k]
    values = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size] - sum(rows[row][k] * values[k] for k in range(row + 1, size))
        values[row] = total / rows[row][row]
    return values


def effective(near, resistance, far, ramp):
    """Capacitance that takes the same charge as the pi model up to the
    midpoint of a linear ramp of the given length at the driving point."""
    tau = resistance * far * 1e-3
    if tau <= 0 or ramp <= 0:
        return near + far
    half = ramp / 2
    return near + far * (1 - tau / half * (1 - math.exp(-half / tau)))


def driver_transitions(path, cell, pin="Y"):
    """Output transition tables, rise and fall, of one cell's arc to pin."""
    with gzip.open(path, "rt") if str(path).endswith(".gz") else open(path) as library:
        text = library.read()
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not start:
        raise ValueError(f"{path}: no cell {cell}")
    body = text[start.end():]
    output = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", body)
    if not output:
        raise ValueError(f"{path}: {cell} has no pin {pin}")
    body = body[output.end():]
    tables = {}
    for edge in ("rise", "fall"):
        match = re.search(edge + r"_transition\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                          r"\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*values\s*\(([^;]*)\)\s*;", body)
        if not match:
            raise ValueError(f"{path}: {cell}/{pin} has no {edge}_transition table")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
        tables[edge] = (slews, loads, rows)
    return tables


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated past the last index."""
    slews, loads, rows = table

    def bracket(index, point):
        low = max([i for i in range(len(index) - 1) if index[i] <= point] or [0])
        return low, (point - index[low]) / (index[low + 1] - index[low])

    i, x = bracket(slews, slew)
    j, y = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


def pin_ranges(paths, cells):
    """Input-pin capacitances of the named cells: for each cell and pin, the
    pin's capacitance and the low end of its rise and fall ranges (fF), or
    the capacitance where the Liberty gives no range."""
    found = {}
    for path in paths:
        with gzip.open(path, "rt") if str(path).endswith(".gz") else open(path) as library:
            text = library.read()
        for cell in cells:
            if cell in found:
                continue
            start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
            if not start:
                continue
            following = re.search(r"\n\s*cell\s*\(", text[start.end():])
            body = text[start.end():start.end() + following.start()] if following else text[start.end():]
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[match.end():match.end() + 2000]
                if not re.search(r"direction\s*:\s*input", chunk.split("timing")[0]):
                    continue
                value = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)", chunk)
                if not value:
                    continue
                lumped = float(value.group(1))
                lows = {}
                for edge in ("rise", "fall"):
                    low = re.search(edge + r"_capacitance_range\s*\(\s*([-0-9.eE+]+)\s*,", chunk)
                    lows[edge] = float(low.group(1)) if low else lumped
                pins[match.group(1)] = (lumped, lows)
            found[cell] = pins
    return found


def low_total(net, total, ranges, edge):
    """The lumped capacitance with each load pin at the low end of its
    Liberty range, and the number of load pins whose cell was not found."""
    unknown = 0
    lower = total
    for cell, pin in net.get("cells", []):
        entry = ranges.get(cell, {}).get(pin) if cell else None
        if entry is None:
            unknown += 1
            continue
        lumped, lows = entry
        lower -= lumped - lows[edge]
    return lower, unknown


def pin_minimum(net, total, table, slew=0.0):
    """Effective capacitance for the driver of the table, iterated with the
    driver's ramp on that capacitance."""
    near, resistance, far = pi_model(net, total)
    load = near + far
    for _ in range(50):
        ramp = lookup(table, slew, load) / SLEW_SPAN
        value = effective(near, resistance, far, ramp)
        if abs(value - load) < 1e-4:
            break
        load = value
    return min(load, total)
