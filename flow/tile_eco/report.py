# ==============================================================================
# report.py : size of the ECO against the frozen tile
# ==============================================================================
# Run as: openroad -python -no_init -exit report.py
import collections
import os
import re

import odb

out = os.environ["TILE_ECO_OUT"]
reports = os.path.join(out, "reports")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_fill(inst):
    return inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))


def wire_key(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


start = load(os.environ["TILE_ECO_START"])
final = load(os.path.join(out, "final.odb"))

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
start_cells = {inst.getName(): inst for inst in start.getInsts() if not is_fill(inst)}
final_cells = {inst.getName(): inst for inst in final.getInsts() if not is_fill(inst)}
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
resized = sorted(name for name in set(start_cells) & set(final_cells)
                 if start_cells[name].getMaster().getName() != final_cells[name].getMaster().getName())
moved = sorted(name for name in set(start_cells) & set(final_cells)
               if start_cells[name].getLocation() != final_cells[name].getLocation()
               or start_cells[name].getOrient() != final_cells[name].getOrient())

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
start_nets = {net.getName(): net for net in start.getNets() if net.getSigType() not in ("POWER", "GROUND")}
final_nets = {net.getName(): net for net in final.getNets() if net.getSigType() not in ("POWER", "GROUND")}
new_nets = sorted(set(final_nets) - set(start_nets))
gone_nets = sorted(set(start_nets) - set(final_nets))
rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                  if wire_key(start_nets[name]) != wire_key(final_nets[name]))
patch_nets = set()
with open(os.path.join(reports, "eco_route_nets.txt")) as channel:
    patch_nets = {line.strip() for line in channel if line.strip()}
neighbours = [name for name in rerouted if name not in patch_nets]
clock_rerouted = [name for name in rerouted if final_nets[name].getSigType() == "CLOCK"]


def by_prefix(names):
    counts = collections.Counter()
    for name in names:
        counts[re.sub(r"\d+.*$", "", name.split("/")[-1]) or name] += 1
    return ", ".join(f"{prefix} {count}" for prefix, count in counts.most_common(6))


lines = [
    "ECO of the routed tile against its frozen database.",
    "",
    f"{'figure':<32s} {'count':>7s}  detail",
    f"{'cells added':<32s} {len(added):7d}  {by_prefix(added)}",
    f"{'cells removed':<32s} {len(removed):7d}",
    f"{'cells resized':<32s} {len(resized):7d}",
    f"{'cells moved':<32s} {len(moved):7d}",
    f"{'nets added':<32s} {len(new_nets):7d}",
    f"{'nets removed':<32s} {len(gone_nets):7d}",
    f"{'nets rerouted, kept names':<32s} {len(rerouted):7d}",
    f"{'  of them not touched by the ECO':<32s} {len(neighbours):7d}",
    f"{'  of them clock nets':<32s} {len(clock_rerouted):7d}",
]

for name in ("eco_patch.txt", "eco_place.txt", "eco_rewire.txt", "eco_route.txt"):
    path = os.path.join(reports, name)
    if os.path.exists(path):
        with open(path) as channel:
            body = channel.read().split("\n\n")[0].strip().splitlines()
        lines += ["", *body]

timing = []
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        path = os.path.join(reports, f"final_timing_{mode}_{corner}.txt")
        if not os.path.exists(path):
            continue
        figures = {}
        with open(path) as channel:
            for line in channel:
                match = re.match(r"(setup worst slack|hold worst slack|setup endpoints failing|hold endpoints failing)\s+(\S+)", line)
                if match:
                    figures[match.group(1)] = match.group(2)
        timing.append(f"{mode:<6s} {corner:<4s} {figures.get('setup worst slack', '-'):>9s} "
                      f"{figures.get('hold worst slack', '-'):>9s} {figures.get('setup endpoints failing', '-'):>8s} "
                      f"{figures.get('hold endpoints failing', '-'):>8s}")
if timing:
    lines += ["", "Final timing, extracted, one corner and mode a session (ps).",
              f"{'mode':<6s} {'corner':<4s} {'setup':>9s} {'hold':>9s} {'setup ep':>8s} {'hold ep':>8s}", *timing]

with open(os.path.join(reports, "eco_summary.txt"), "w") as channel:
    channel.write("\n".join(lines) + "\n")
with open(os.path.join(reports, "eco_cells.txt"), "w") as channel:
    channel.write("\n".join([f"added {name} {final_cells[name].getMaster().getName()}" for name in added]
                            + [f"removed {name} {start_cells[name].getMaster().getName()}" for name in removed]
                            + [f"resized {name} {start_cells[name].getMaster().getName()} "
                               f"{final_cells[name].getMaster().getName()}" for name in resized]
                            + [f"moved {name}" for name in moved]) + "\n")
with open(os.path.join(reports, "eco_rerouted.txt"), "w") as channel:
    channel.write("\n".join(rerouted) + "\n")
print("\n".join(lines))
