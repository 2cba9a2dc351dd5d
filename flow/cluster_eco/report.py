# ============================================================================
# report.py : changes and slack of the cluster ECO round
# ============================================================================
# Run as: openroad -python -no_init -exit report.py
import collections
import os
import re
import sys

import odb

out = os.environ["CLUSTER_ECO_OUT"]
reports = os.path.join(out, "reports")
frozen_path = os.environ["CLUSTER_ECO_FROZEN_DB"]
final_path = os.path.join(out, "final.odb")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_fill(inst):
    return inst.getMaster().getName().startswith("FILLER")


def cells(block):
    table = {}
    for inst in block.getInsts():
        table[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(),
                                 inst.getOrient(), is_fill(inst))
    return table


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return tuple(sorted(pins))


# A wire is compared by its length and its vias by name, because extraction
# orders a net's wire again, which changes its encoding but not its shapes.
def wire_shape(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    length = 0
    vias = collections.Counter()
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif opcode == odb.dbWireDecoder.VIA:
            vias[decoder.getVia().getName()] += 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            vias[decoder.getTechVia().getName()] += 1
        opcode = decoder.next()
    return length, tuple(sorted(vias.items()))


def nets(block):
    table = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        table[net.getName()] = (net_pins(net), wire_shape(net), net.getSigType())
    return table


# ----------------------------------------------------------------------------
# Cells and nets against the frozen top
# ----------------------------------------------------------------------------
frozen = read_block(frozen_path)
final = read_block(final_path)
frozen_cells, final_cells = cells(frozen), cells(final)
frozen_nets, final_nets = nets(frozen), nets(final)

added = sorted(name for name in final_cells if name not in frozen_cells)
removed = sorted(name for name in frozen_cells if name not in final_cells)
kept = [name for name in final_cells if name in frozen_cells]
resized = sorted(name for name in kept
                 if final_cells[name][0] != frozen_cells[name][0] and not final_cells[name][3])
moved = sorted(name for name in kept
               if final_cells[name][1:3] != frozen_cells[name][1:3])
fill_changed = [name for name in kept
                if final_cells[name][3] and final_cells[name][0] != frozen_cells[name][0]]

logic_added = [name for name in added if not final_cells[name][3]]
logic_removed = [name for name in removed if not frozen_cells[name][3]]
fill_added = [name for name in added if final_cells[name][3]]
fill_removed = [name for name in removed if frozen_cells[name][3]]
logic_moved = [name for name in moved if not final_cells[name][3]]

nets_added = sorted(name for name in final_nets if name not in frozen_nets)
nets_removed = sorted(name for name in frozen_nets if name not in final_nets)
common = [name for name in final_nets if name in frozen_nets]
reconnected = sorted(name for name in common if final_nets[name][0] != frozen_nets[name][0])
rerouted = sorted(name for name in common if final_nets[name][1] != frozen_nets[name][1])
clock_rerouted = [name for name in rerouted if final_nets[name][2] == "CLOCK"]

masters = collections.Counter(final_cells[name][0] for name in logic_added)

# ----------------------------------------------------------------------------
# Slack before and after
# ----------------------------------------------------------------------------
def slack(stage, mode, corner):
    path = os.path.join(reports, f"{stage}_timing_{mode}_{corner}.txt")
    figures = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"(setup|hold) worst slack\s+(-?[\d.]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = re.match(r"timing\s+(\w+)", line)
            if match:
                figures["timing"] = match.group(1)
    return figures


rows = []
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        before, after = slack("frozen", mode, corner), slack("final", mode, corner)
        rows.append(f"{mode:<6} {corner:<6} {before['setup']:>10.1f} {after['setup']:>10.1f}"
                    f" {before['hold']:>10.1f} {after['hold']:>10.1f}  {after['timing']}")

with open(os.path.join(reports, "round.txt")) as channel:
    repaired = channel.read().split()[0] == "repaired"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
lines = [
    "Cluster ECO round",
    f"frozen top         {frozen_path}",
    f"tile views         {os.environ['CLUSTER_ECO_TILE_VIEWS']}",
    f"tile layout        {os.environ['CLUSTER_ECO_TILE_GDS']}",
    "round              " + ("repaired, the frozen top missed timing on the tile's views" if repaired
                             else "none, the frozen top met timing; its cells and wires are kept and its database is read again against the ECO tile (assemble.tcl)"),
    "",
    "Changes against the frozen top",
    f"cells added        {len(logic_added):>7}",
    f"cells removed      {len(logic_removed):>7}",
    f"cells resized      {len(resized):>7}",
    f"cells moved        {len(logic_moved):>7}",
    f"fillers added      {len(fill_added):>7}",
    f"fillers removed    {len(fill_removed):>7}",
    f"fillers resized    {len(fill_changed):>7}",
    f"nets added         {len(nets_added):>7}",
    f"nets removed       {len(nets_removed):>7}",
    f"nets reconnected   {len(reconnected):>7}",
    f"nets rerouted      {len(rerouted):>7}  ({len(clock_rerouted)} clock)",
]
if masters:
    lines.append("added by master    " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
for label, names in (("resized", resized), ("moved", logic_moved), ("added", logic_added)):
    if names:
        lines.append(f"first {label:<12} " + " ".join(names[:8]))
lines += [
    "",
    "Worst slack (ps), before and after the round, extracted parasitics",
    f"{'mode':<6} {'corner':<6} {'setup was':>10} {'setup':>10} {'hold was':>10} {'hold':>10}  timing",
] + rows

with open(os.path.join(reports, "eco_summary.txt"), "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0)
