# ==============================================================================
# floorplan_faults.py : planted faults for the floorplan check
# ==============================================================================
# Run as: openroad -python -no_init -exit tests/cases/floorplan_faults.py GOOD_DB OUT_DIR
import os
import sys

import odb

good, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, good)
    return database, database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Bank turned to R0 in the west column
# ------------------------------------------------------------------------------
database, block = load()
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
west = min(banks, key=lambda inst: inst.getBBox().xMin())
x, y = west.getBBox().xMin(), west.getBBox().yMin()
west.setPlacementStatus("PLACED")
west.setOrient("R0")
west.setLocation(x, y)
west.setPlacementStatus("FIRM")
odb.write_db(database, os.path.join(out_dir, "bank_orient.odb"))

# ------------------------------------------------------------------------------
# Link pin moved to the north edge
# ------------------------------------------------------------------------------
database, block = load()
die = block.getDieArea()
bterm = block.findBTerm("outer_in_data[0]")
for bpin in bterm.getBPins():
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    moved.setPlacementStatus("PLACED")
    x = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(moved, layer, x, die.yMax() - height, x + width, die.yMax())
    break
odb.write_db(database, os.path.join(out_dir, "pin_north.odb"))

# ------------------------------------------------------------------------------
# Scan chain cut at one flip-flop
# ------------------------------------------------------------------------------
database, block = load()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        scan_input = inst.findITerm("SI")
        if scan_input is not None and scan_input.getNet() is not None:
            scan_input.disconnect()
            break
odb.write_db(database, os.path.join(out_dir, "chain_cut.odb"))

# ------------------------------------------------------------------------------
# Two cells in five swapped to SLVT
# ------------------------------------------------------------------------------
database, block = load()
swapped = 0
for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    if index % 5 < 2 and name.endswith(("_R", "_L")) and not inst.isDoNotTouch():
        slvt = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if slvt is not None:
            inst.swapMaster(slvt)
            swapped += 1
odb.write_db(database, os.path.join(out_dir, "slvt_share.odb"))

# ------------------------------------------------------------------------------
# A signal wire one layer above the tile's top signal layer
# ------------------------------------------------------------------------------
database, block = load()
tech = database.getTech()
layer = tech.findLayer("M7")
net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getITermCount() > 1)
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
box = block.getCoreArea()
x, y = box.xMin() + 10000, box.yMin() + 10000
encoder.addPoint(x, y)
encoder.addPoint(x + 4000, y)
encoder.end()
odb.write_db(database, os.path.join(out_dir, "wire_above.odb"))

# ------------------------------------------------------------------------------
# Spare cell left movable
# ------------------------------------------------------------------------------
database, block = load()
spare = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_"))
spare.setPlacementStatus("PLACED")
odb.write_db(database, os.path.join(out_dir, "spare_unfixed.odb"))

# ------------------------------------------------------------------------------
# Spare inverter fed from a scan chain
# ------------------------------------------------------------------------------
database, block = load()
chain = next(inst.findITerm("SI").getNet() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet() is not None)
spare = next(inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("INVx1"))
tie_net = spare.findITerm("A").getNet()
tie_net.setDoNotTouch(False)
spare.setDoNotTouch(False)
spare.findITerm("A").connect(chain)
spare.setDoNotTouch(True)
tie_net.setDoNotTouch(True)
odb.write_db(database, os.path.join(out_dir, "spare_on_chain.odb"))

# ------------------------------------------------------------------------------
# Spare groups of the second grid column removed, the decode channel's
# ------------------------------------------------------------------------------
database, block = load()
column = sorted({int(inst.getName().split("_")[1]) for inst in block.getInsts()
                 if inst.getName().startswith("spare_")})[1]
insts = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{column}_")]
nets = [net for net in block.getNets() if net.getName().startswith(f"spare_{column}_")]
for item in insts + nets:
    item.setDoNotTouch(False)
for net in nets:
    odb.dbNet_destroy(net)
for inst in insts:
    odb.dbInst_destroy(inst)
odb.write_db(database, os.path.join(out_dir, "spare_column.odb"))
