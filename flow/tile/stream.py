# ==============================================================================
# stream.py : GDS of ope_tile from its final DEF
# ==============================================================================
# Run as: klayout -zz -r stream.py -rd tech_file=... -rd lef_files=...
#         -rd gds_files=... -rd in_def=... -rd out_file=... -rd report=...
import collections
import sys

import pya

# ------------------------------------------------------------------------------
# DEF with its LEFs
# ------------------------------------------------------------------------------
# The platform's .lyt names its LEFs relative to the DEF, so a DEF elsewhere
# loses its signal vias with only a warning. The LEFs are given here by full
# path instead.
tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False
# The banks' LEF names a FOREIGN cell that the kit has no layout for, so
# the reader builds each from its LEF and the cell is emptied below.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# Each cell that the kit draws is emptied and read again from its GDS.
drawn = set()
for path in gds_files.split():  # noqa: F821
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# A bank stays an empty cell, the black box that sign-off takes as its LEF
# pins. Drawn from the LEF, its 24 nm pin squares 24 nm from its own M4 supply
# pins broke M4.S.2 and M4.W.5 (run tile-r8: 32 markers at the west banks).
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)
final.write(out_file)  # noqa: F821

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
errors = []
placed = collections.Counter()
for instance in final_top.each_inst():
    placed[instance.cell.name] += 1
empty = sorted(cell.name for cell in final.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram"))
orphans = sorted(cell.name for cell in final.each_cell()
                 if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0)
banks = [cell for cell in final.each_cell() if cell.name.startswith("fakeram")]
if empty:
    errors.append(f"{len(empty)} empty cells, first {empty[0]}")
if orphans:
    errors.append(f"{len(orphans)} orphan cells, first {orphans[0]}")
if not banks or not any(placed[cell.name] for cell in banks):
    errors.append("no bank is placed")
if any(not cell.is_empty() for cell in banks):
    errors.append("a bank cell has shapes")

shapes = collections.Counter()
for index in final.layer_indexes():
    info = final.get_info(index)
    count = final_top.shapes(index).size()
    if count:
        shapes[f"{info.layer}/{info.datatype}"] += count

lines = [
    f"top cell          {final_top.name}",
    f"instances         {sum(placed.values())}",
    f"distinct cells    {len(placed)}",
    f"drawn cells       {len([name for name in placed if name in drawn])}",
    f"bank instances    {sum(count for name, count in placed.items() if name.startswith('fakeram'))}",
    f"bank shapes       {sum(cell.shapes(index).size() for cell in banks for index in final.layer_indexes())}",
    "top shapes by layer/datatype:",
]
lines += [f"  {key:<14s}  {count}" for key, count in sorted(shapes.items())]
lines += [f"error: {error}" for error in errors] or ["no empty or orphan cells"]
with open(report, "w") as channel:  # noqa: F821
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if errors else 0)
