# ============================================================================
# bumps.py : bump feed points for the cluster IR analysis
# ============================================================================

import argparse
import sys
import tomllib

import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--spacing", type=float, default=2.0)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--output")
    parser.add_argument("--check", metavar="CONFIG")
    return parser.parse_args()


def fail(message):
    print(f"bumps: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(first, second):
    x_low = max(first[0], second[0])
    y_low = max(first[1], second[1])
    x_high = min(first[2], second[2])
    y_high = min(first[3], second[3])
    if x_low >= x_high or y_low >= y_high:
        return None
    return (x_low, y_low, x_high, y_high)


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def square(x, y, size):
    half = size / 2
    return (x - half, y - half, x + half, y + half)


def clamp(value, low, high):
    return min(max(value, low), high)


def strap_points(strap, pad, spacing):
    piece = overlap(strap, pad)
    if piece is None:
        return []
    x_low, y_low, x_high, y_high = piece
    strap_vertical = (strap[3] - strap[1]) >= (strap[2] - strap[0])
    if strap_vertical:
        start, length, across = y_low, y_high - y_low, (x_low + x_high) / 2
    else:
        start, length, across = x_low, x_high - x_low, (y_low + y_high) / 2
    count = max(1, round(length / spacing))
    step = length / count
    points = []
    for index in range(count):
        along = start + (index + 0.5) * step
        point = (across, along) if strap_vertical else (along, across)
        points.append((round(point[0], 3), round(point[1], 3)))
    return points


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def supply_nets(block):
    nets = {"POWER": [], "GROUND": []}
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in nets:
            nets[net.getSigType()].append(net)
    for kind, found in nets.items():
        if len(found) != 1:
            names = ", ".join(net.getName() for net in found) or "none"
            fail(f"expected one {kind} net, found {names}")
    return nets["POWER"][0], nets["GROUND"][0]


def straps(net, layer_name, units):
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            boxes.append((box.xMin() / units, box.yMin() / units,
                          box.xMax() / units, box.yMax() / units))
    return boxes


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# The rails share one array at half the pitch. The power net takes the sites
# whose column and row are both even and the ground net those where both are
# odd, so each rail sits on its own full-pitch grid and neighbours alternate.
def bump_sites(die, pitch, pad):
    half_pitch = pitch / 2
    columns = int((die[2] - die[0] - pad) // half_pitch) + 1
    rows = int((die[3] - die[1] - pad) // half_pitch) + 1
    x_first = (die[0] + die[2]) / 2 - (columns - 1) * half_pitch / 2
    y_first = (die[1] + die[3]) / 2 - (rows - 1) * half_pitch / 2
    sites = {0: [], 1: []}
    for row in range(rows):
        for column in range(columns):
            if row % 2 == column % 2:
                sites[row % 2].append((x_first + column * half_pitch,
                                       y_first + row * half_pitch))
    return sites


def feed_points(sites, boxes, pitch, pad, spacing):
    bumps = []
    moved = 0
    dropped = 0
    for x, y in sites:
        covered = [box for box in boxes if overlap(box, square(x, y, pad))]
        if not covered:
            cell = square(x, y, pitch)
            candidates = [box for box in boxes if overlap(box, cell)]
            if not candidates:
                dropped += 1
                continue
            nearest = min(candidates, key=lambda box: distance(x, y, box))
            x = clamp((nearest[0] + nearest[2]) / 2, cell[0], cell[2])
            y = clamp(clamp(y, nearest[1], nearest[3]), cell[1], cell[3])
            moved += 1
        points = []
        for box in boxes:
            for point in strap_points(box, square(x, y, pad), spacing):
                if point not in points:
                    points.append(point)
        bumps.append(points)
    return bumps, moved, dropped


# ----------------------------------------------------------------------------
# Output and comparison
# ----------------------------------------------------------------------------

def power_table(mode, layer, sources):
    lines = ["# Feed points from flow/cluster/bumps.py (make ir-sources)",
             "[power]",
             f'mode = "{mode}"']
    for net_name, bumps in sources.items():
        lines.append(f"sources.{net_name} = [")
        for points in bumps:
            entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            lines.append(f"  {entries},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def same_points(expected, found):
    if len(expected) != len(found):
        return False
    for first, second in zip(sorted(expected), sorted(found)):
        if first[0] != second[0]:
            return False
        if abs(first[1] - second[1]) > 0.0005 or abs(first[2] - second[2]) > 0.0005:
            return False
    return True


def check_config(path, table):
    with open(path, "rb") as handle:
        configured = tomllib.load(handle).get("power", {})
    generated = tomllib.loads(table)["power"]
    differences = []
    if configured.get("mode") != generated["mode"]:
        differences.append(f"mode is {configured.get('mode')!r}, generated {generated['mode']!r}")
    configured_sources = configured.get("sources", {})
    for net_name in sorted(set(configured_sources) | set(generated["sources"])):
        expected = generated["sources"].get(net_name, [])
        found = configured_sources.get(net_name, [])
        if not same_points(expected, found):
            differences.append(f"sources.{net_name} differs ({len(found)} points "
                               f"configured, {len(expected)} generated)")
    for line in differences:
        print(f"bumps: {path}: {line}", file=sys.stderr)
    return not differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    if chip is None:
        fail(f"{arguments.database} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / units, area.yMin() / units,
           area.xMax() / units, area.yMax() / units)

    power, ground = supply_nets(block)
    sites = bump_sites(die, arguments.pitch, arguments.pad)

    sources = {}
    for parity, net in ((0, power), (1, ground)):
        boxes = straps(net, arguments.layer, units)
        if not boxes:
            fail(f"{net.getName()} has no {arguments.layer} straps in {arguments.database}")
        bumps, moved, dropped = feed_points(sites[parity], boxes, arguments.pitch,
                                            arguments.pad, arguments.spacing)
        if not bumps:
            fail(f"no bump of {net.getName()} reaches a {arguments.layer} strap")
        points = sum(len(entry) for entry in bumps)
        print(f"bumps: {net.getName()}: {len(bumps)} bumps, {points} points, "
              f"{len(boxes)} {arguments.layer} straps, {moved} moved to a strap, "
              f"{dropped} dropped", file=sys.stderr)
        sources[net.getName()] = bumps

    table = power_table(arguments.mode, arguments.layer, sources)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(table)
    elif not arguments.check:
        sys.stdout.write(table)

    if arguments.check and not check_config(arguments.check, table):
        fail(f"the [power] table of {arguments.check} differs from the generated one")


main()
