# ============================================================================
# stream.py : cluster GDS from the final DEF and cell layouts
# ============================================================================
# Run as: klayout -zz -r stream.py -rd tech_file=... -rd lef_files=...
#         -rd gds_files=... -rd in_def=... -rd out_file=... -rd report=...
import collections
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with its LEFs
# ----------------------------------------------------------------------------
# The LEFs are given by full path, because the platform's .lyt looks for them
# beside the DEF and would drop the signal vias without an error.
tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every cell that a GDS draws (standard cells, and the tile once it is
# routed) is emptied and read again from that GDS. A cell without one keeps
# the pins and obstructions of its LEF.
drawn = collections.defaultdict(list)
for path in gds_files.split():  # noqa: F821
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn[cell.name].append(path)

# The tile's GDS carries its own copies of the kit's cells. Read by default,
# each copy is appended to the cell already read, so its shapes are drawn
# twice; a later copy therefore replaces the earlier one.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():  # noqa: F821
    layout.read(path, gds_options)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)
final.write(out_file)  # noqa: F821

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
placed = collections.Counter(instance.cell.name for instance in final_top.each_inst())
# The banks are black boxes, left empty in the tile's GDS.
empty = sorted(cell.name for cell in final.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram"))
orphans = sorted(cell.name for cell in final.each_cell()
                 if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0)
abstract = sorted(name for name in placed if name not in drawn and "via" not in name.lower())

lines = [
    f"top cell           {final_top.name}",
    f"instances          {sum(placed.values())}",
    f"distinct cells     {len(placed)}",
    f"cells from GDS     {len([name for name in placed if name in drawn])}",
    f"tile from          {', '.join(sorted(set(drawn.get('ope_tile', ['LEF abstract only']))))}",
    f"bank from          {', '.join(sorted(set(drawn.get('fakeram_256x64', ['LEF abstract only']))))}",
    f"cells without GDS  {len(abstract)} {' '.join(abstract[:8])}",
]
errors = []
if empty:
    errors.append(f"{len(empty)} empty cells, first {empty[0]}")
if orphans:
    errors.append(f"{len(orphans)} orphan cells, first {orphans[0]}")
lines += [f"error: {error}" for error in errors] or ["no empty or orphan cells"]
with open(report, "w") as channel:  # noqa: F821
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if errors else 0)
