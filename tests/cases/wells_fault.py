#!/usr/bin/env python3
# ==============================================================================
# wells_fault.py : planted untapped n-well for the well check
# ==============================================================================
# Run as: $PYTHON_EXE tests/cases/wells_fault.py GOOD_GDS OUT_DIR [--top ope_tile]
import argparse
import pathlib
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/well_check"))
import check_wells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", default="ope_tile")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
layers = check_wells.layer_numbers(check_wells.PLATFORM / "KLayout/asap7.lyp")
layout = check_wells.read_gds(pathlib.Path(args.gds))
top = layout.cell(args.top)
if top is None:
    sys.exit(f"wells fault: {args.gds} has no cell {args.top}")
dbu = layout.dbu
nwell_layer = layout.find_layer(*layers["nwell"])

# ------------------------------------------------------------------------------
# Lowest row and the one above
# ------------------------------------------------------------------------------
nwell = check_wells.flat(layout, top, layers["nwell"])
nwell.merge()
wells = sorted(nwell.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
bottoms = sorted({well.bbox().bottom for well in wells})
lowest = [well for well in wells if well.bbox().bottom == bottoms[0]]
above = [well for well in wells if well.bbox().bottom == bottoms[1]]


def taps_in(row):
    region = db.Region()
    for well in row:
        region.insert(well)
    found = []
    for instance in top.each_inst():
        if not instance.cell.name.startswith("TAPCELL_"):
            continue
        box = instance.bbox_per_layer(nwell_layer)
        if not box.empty() and not db.Region(box).overlapping(region).is_empty():
            found.append(instance)
    return found


def copy_of(master, name, drop):
    if layout.cell(name) is not None:
        return layout.cell(name)
    copy = layout.create_cell(name)
    copy.copy_shapes(master)
    well = db.Region(copy.shapes(nwell_layer))
    for key in drop:
        shapes = copy.shapes(layout.find_layer(*layers[key]))
        over_well = [shape for shape in shapes.each()
                     if not db.Region(shape.polygon).overlapping(well).is_empty()]
        for shape in over_well:
            shapes.erase(shape)
    return copy


# ------------------------------------------------------------------------------
# Taps of the lowest row without their contact
# ------------------------------------------------------------------------------
# The opened copies keep the TAPCELL name, so a check by cell name still passes
# the row and only the missing contact can fail it.
opened = 0
for instance in taps_in(lowest):
    master = instance.cell
    instance.cell_index = copy_of(master, master.name + "_OPEN", ["sdt", "lisd"]).cell_index()
    opened += 1

# ------------------------------------------------------------------------------
# Taps of the next row under another name
# ------------------------------------------------------------------------------
# Cells are renamed with their contact kept, so this row must still pass.
renamed = 0
for instance in taps_in(above):
    master = instance.cell
    instance.cell_index = copy_of(master, master.name.replace("TAPCELL_", "WELL_TIE_"), []).cell_index()
    renamed += 1

if opened == 0 or renamed == 0:
    sys.exit(f"wells fault: found {opened} taps in the lowest row and {renamed} in the next")

faulty = out / f"{args.top}_fault.gds"
layout.write(str(faulty))

# Lines the check must print
expected = [f"wells: no tap in n-well {check_wells.place_of(well.bbox(), dbu)} um "
            f"({check_wells.size_of(well.bbox(), dbu)})" for well in lowest]
expected.append(f"wells: {len(wells)} n-wells, {len(lowest)} without a tap")
(out / "expected.txt").write_text("\n".join(expected) + "\n")

for well in lowest:
    print(f"wells fault: {opened} taps without contact in n-well {check_wells.place_of(well.bbox(), dbu)} um")
for well in above:
    print(f"wells fault: {renamed} taps renamed in n-well {check_wells.place_of(well.bbox(), dbu)} um")
print(f"wells fault: wrote {faulty}")
