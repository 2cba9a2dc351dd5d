# ==============================================================================
# check_floorplan.py : floorplan, pin and scan targets on a database
# ==============================================================================
# Run as: openroad -python -no_init scripts/check_floorplan.py --level ope_tile --db DB
import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TILE = {
    "utilization_floorplan": (0.53, 0.55),
    "aspect": (1.8, 2.2),
    "banks": 4,
    "bank_master": "fakeram_256x64",
    "halo_um": 2.0,
    "channel_um": 14.0,
    "centre_tolerance_um": 1.0,
    "link_layers": {"M4", "M6"},
    "top_layer": 6,
    "chains": 4,
}

CLUSTER = {
    "tile_master": "ope_tile",
    "edge_gap_um": 4.0,
    "row_gap_max_um": 10.0,
    "south_layers": {"M5", "M7"},
    "top_layer": 7,
}

# One spare group at either level, by master stem
SPARES = {
    "group": {"TIELOx1": 1, "TIEHIx1": 1, "INVx1": 6, "INVx2": 1, "BUFx2": 1,
              "NAND2x1": 2, "NAND3x1": 1, "NOR2x1": 1, "NOR3x1": 1, "AOI21x1": 2,
              "AOI22x1": 1, "OAI21x1": 1, "OAI22x1": 1, "XOR2x1": 1, "XNOR2x1": 1},
    "flavour": "L",
    "reach_um": 25.0,
    "groups_in_reach": 4,
    "core_share_max": 0.01,
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append(box)
        shapes[bterm.getName()] = boxes
    return shapes


def pin_edge(box, die, tolerance):
    if box.xMin() - die.xMin() <= tolerance:
        return "west"
    if die.xMax() - box.xMax() <= tolerance:
        return "east"
    if box.yMin() - die.yMin() <= tolerance:
        return "south"
    if die.yMax() - box.yMax() <= tolerance:
        return "north"
    return "inside"


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def single_input_cell(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    return None


def next_scan_sink(net, seen, depth=0):
    # Buffers and inverters that repair adds on the scan path are followed,
    # so the search looks for an SI pin or an output port behind them.
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_scan_flop(inst) and \
                iterm.getMTerm().getName() == "SI" and inst.getId() not in seen:
            return inst
    if depth >= 8:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or is_scan_flop(inst) or inst.getId() in seen:
            continue
        output = single_input_cell(inst)
        if output is None or output.getNet() is None:
            continue
        found = next_scan_sink(output.getNet(), seen, depth + 1)
        if found is not None:
            return found
    return None


def trace_chain(block, start_port, limit=100000):
    bterm = block.findBTerm(start_port)
    if bterm is None or bterm.getNet() is None:
        return None, []
    net = bterm.getNet()
    flops = []
    seen = set()
    while len(flops) < limit:
        found = next_scan_sink(net, seen)
        if found is None:
            return None, flops
        if isinstance(found, str):
            return found, flops
        seen.add(found.getId())
        flops.append(found)
        output = [t for t in found.getITerms() if t.isOutputSignal()][0]
        net = output.getNet()
        if net is None:
            return None, flops
    return None, flops


def clock_root(block, inst, depth=0):
    clock_pin = None
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in ("CLK", "clk"):
            clock_pin = iterm
    if clock_pin is None or clock_pin.getNet() is None:
        return None
    net = clock_pin.getNet()
    for bterm in net.getBTerms():
        return bterm.getName()
    if depth > 40:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            for inner in driver.getITerms():
                name = inner.getMTerm().getName()
                if inner.isInputSignal() and name in ("A", "CLK"):
                    if name == "CLK":
                        return clock_root(block, driver, depth + 1)
                    fake = inner.getNet()
                    for bterm in fake.getBTerms():
                        return bterm.getName()
                    for upstream in fake.getITerms():
                        if upstream.isOutputSignal():
                            return clock_root_net(block, upstream.getInst(), depth + 1)
    return None


def clock_root_net(block, driver, depth):
    for inner in driver.getITerms():
        name = inner.getMTerm().getName()
        if inner.isInputSignal() and name in ("A", "CLK"):
            net = inner.getNet()
            for bterm in net.getBTerms():
                return bterm.getName()
            for upstream in net.getITerms():
                if upstream.isOutputSignal() and depth < 40:
                    return clock_root_net(block, upstream.getInst(), depth + 1)
    return None


def check_chains(block, domains, stitched):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and
             any(t.getMTerm().getName() in ("CLK",) for t in inst.getITerms()) and
             not inst.getMaster().getName().startswith("ICG")]
    plain = [inst for inst in flops if not is_scan_flop(inst)]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops (first: {plain[0].getName()})")
    lengths = {}
    chained = set()
    for index, domain in domains.items():
        end, chain = trace_chain(block, f"scan_in[{index}]")
        if not stitched:
            continue
        if end != f"scan_out[{index}]":
            fail(f"chain {index} does not end at scan_out[{index}] (ends at {end}, {len(chain)} flops)")
            continue
        lengths.setdefault(domain, []).append(len(chain))
        roots = {clock_root(block, inst) for inst in chain}
        if roots != {domain}:
            fail(f"chain {index} is clocked by {sorted(str(r) for r in roots)}, expected {domain}")
        chained.update(inst.getId() for inst in chain)
    if not stitched:
        note("chains not stitched yet, only scan flip-flop swap judged")
        return
    note(f"chain lengths {lengths}")
    missing = [inst for inst in flops if is_scan_flop(inst) and inst.getId() not in chained]
    if missing:
        fail(f"{len(missing)} scan flip-flops are on no chain (first: {missing[0].getName()})")
    for domain, group in lengths.items():
        if max(group) - min(group) > max(2, max(group) // 20):
            fail(f"{domain} chains unbalanced: {group}")


def sinks_through_buffers(net, depth=0):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            continue
        output = single_input_cell(inst)
        if output is not None and output.getNet() is not None and depth < 20:
            found.extend(sinks_through_buffers(output.getNet(), depth + 1))
    return found


def check_tile_chains(block):
    for tile in range(4):
        inst = block.findInst(f"u_tile{tile}")
        if inst is None:
            fail(f"u_tile{tile} not found for its scan chains")
            continue
        for chain in range(4):
            port = block.findBTerm(f"scan_in[{4 * tile + chain}]")
            pin = f"u_tile{tile}/scan_in[{chain}]"
            if port is None or port.getNet() is None or pin not in sinks_through_buffers(port.getNet()):
                fail(f"scan_in[{4 * tile + chain}] does not reach {pin}")
            iterm = inst.findITerm(f"scan_out[{chain}]")
            out = f"scan_out[{4 * tile + chain}]"
            if iterm is None or iterm.getNet() is None or out not in sinks_through_buffers(iterm.getNet()):
                fail(f"u_tile{tile}/scan_out[{chain}] does not reach {out}")


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
def check_tile(block, args):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    note(f"die {width:.2f} x {height:.2f} um, core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
    aspect = height / width
    low, high = TILE["aspect"]
    if not low <= aspect <= high:
        fail(f"aspect height/width {aspect:.2f} outside {low} to {high}")

    # Utilization leaves out the spare cells, because the outline was sized
    # for the logic alone at RTL freeze.
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif SPARE_NAME.match(inst.getName()):
            spare_area += area
        elif master.getType() == "CORE":
            cell_area += area
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = (cell_area + macro_area) / core_area
    note(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization * 100:.1f}%, "
         f"with the spare cells {(cell_area + macro_area + spare_area) / core_area * 100:.1f}%")
    if args.stage == "floorplan":
        low, high = TILE["utilization_floorplan"]
        if not low <= utilization <= high:
            fail(f"floorplan utilization {utilization * 100:.1f}% outside {low * 100:.0f} to {high * 100:.0f}%")

    # Banks
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE["bank_master"]]
    if len(banks) != TILE["banks"]:
        fail(f"{len(banks)} banks, expected {TILE['banks']}")
        return
    boxes = [inst.getBBox() for inst in banks]
    left = min(box.xMin() for box in boxes)
    columns = {"west": [], "east": []}
    for inst, box in zip(banks, boxes):
        columns["west" if box.xMin() == left else "east"].append(inst)
    if len(columns["west"]) != 2 or len(columns["east"]) != 2:
        fail(f"banks are not in two columns of two ({[i.getName() for i in banks]})")
        return
    for side, expected in (("west", "MY"), ("east", "R0")):
        for inst in columns[side]:
            if inst.getOrient() != expected:
                fail(f"bank {inst.getName()} in the {side} column is {inst.getOrient()}, expected {expected}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"bank {inst.getName()} is not fixed ({inst.getPlacementStatus()})")
    if (left - core.xMin()) / dbu > 0.5:
        fail(f"bank block is {(left - core.xMin()) / dbu:.2f} um from the outer core edge, expected flush")
    west_right = max(inst.getBBox().xMax() for inst in columns["west"])
    east_left = min(inst.getBBox().xMin() for inst in columns["east"])
    channel = (east_left - west_right) / dbu
    note(f"decode channel {channel:.2f} um")
    if channel < TILE["channel_um"]:
        fail(f"decode channel {channel:.2f} um below {TILE['channel_um']} um")
    block_low = min(box.yMin() for box in boxes)
    block_high = max(box.yMax() for box in boxes)
    offset = ((block_low + block_high) / 2 - (core.yMin() + core.yMax()) / 2) / dbu
    if abs(offset) > TILE["centre_tolerance_um"]:
        fail(f"bank block centre {offset:.2f} um off the core centre")
    halo = int(TILE["halo_um"] * dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo and
                    cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                fail(f"cell {inst.getName()} inside a bank halo")
                break

    # Pins
    shapes = pin_shapes(block)
    tolerance = int(0.5 * dbu)
    inner_low = die.yMin() + die.dy() / 3
    inner_high = die.yMin() + 2 * die.dy() / 3
    for name, pins in shapes.items():
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for box in pins:
            edge = pin_edge(box, die, tolerance)
            layer = box.getTechLayer().getName()
            expected = "west" if name.startswith("outer_") else "east"
            if edge != expected:
                fail(f"pin {name} on the {edge} edge, expected {expected}")
            if layer_number(layer) > TILE["top_layer"]:
                fail(f"pin {name} on {layer}, above the tile's top layer")
            link = name.startswith(("outer_", "inner_"))
            if link and layer not in TILE["link_layers"]:
                fail(f"link pin {name} on {layer}, expected M4 or M6")
            centre = (box.yMin() + box.yMax()) / 2
            if not link and not (inner_low <= centre <= inner_high):
                fail(f"spine port {name} outside the middle third of the inner edge")
            if name == "core_clk":
                if abs(centre - (die.yMin() + die.yMax()) / 2) > 2 * dbu:
                    fail("core_clk is not at the centre of the inner edge")
    heights = {}
    for name, pins in shapes.items():
        match = re.match(r"(outer|inner)_(in|out)_data\[(\d+)\]", name)
        if match and pins:
            heights[(match.group(1), match.group(2), int(match.group(3)))] = pins[0].yMin()
    mismatched = 0
    for bit in range(256):
        pairs = ((("outer", "in"), ("inner", "out")), (("inner", "in"), ("outer", "out")))
        for source, sink in pairs:
            a = heights.get(source + (bit,))
            b = heights.get(sink + (bit,))
            if a is not None and b is not None and abs(a - b) > 2 * dbu:
                mismatched += 1
    if mismatched:
        fail(f"{mismatched} feedthrough bits have input and output pins at different heights")

    check_chains(block, {index: "core_clk" for index in range(TILE["chains"])}, args.stage == "placed")


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
def check_cluster(block, args):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    note(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    tiles = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName() == CLUSTER["tile_master"]}
    expected = {"u_tile0": ("R0", "west", "lower"), "u_tile1": ("MY", "east", "lower"),
                "u_tile2": ("R0", "west", "upper"), "u_tile3": ("MY", "east", "upper")}
    if sorted(tiles) != sorted(expected):
        fail(f"tile instances {sorted(tiles)}, expected {sorted(expected)}")
        return
    gap = int(CLUSTER["edge_gap_um"] * dbu)
    for name, (orient, side, row) in expected.items():
        inst = tiles[name]
        box = inst.getBBox()
        if inst.getOrient() != orient:
            fail(f"{name} is {inst.getOrient()}, expected {orient}")
        distance = box.xMin() - die.xMin() if side == "west" else die.xMax() - box.xMax()
        if abs(distance - gap) > dbu // 10:
            fail(f"{name} outer edge {distance / dbu:.2f} um from the {side} die edge, expected 4")
    lower = max(tiles["u_tile0"].getBBox().yMax(), tiles["u_tile1"].getBBox().yMax())
    upper = min(tiles["u_tile2"].getBBox().yMin(), tiles["u_tile3"].getBBox().yMin())
    row_gap = (upper - lower) / dbu
    note(f"row gap {row_gap:.2f} um")
    if row_gap > CLUSTER["row_gap_max_um"]:
        fail(f"channel between tile rows {row_gap:.2f} um, above {CLUSTER['row_gap_max_um']} um")
    shapes = pin_shapes(block)
    tolerance = int(0.5 * dbu)
    for name, pins in shapes.items():
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for box in pins:
            edge = pin_edge(box, die, tolerance)
            layer = box.getTechLayer().getName()
            if name.startswith("west_"):
                wanted = "west"
            elif name.startswith("east_"):
                wanted = "east"
            else:
                wanted = "south"
            if edge != wanted:
                fail(f"pin {name} on the {edge} edge, expected {wanted}")
            if wanted == "south" and layer not in CLUSTER["south_layers"]:
                fail(f"south pin {name} on {layer}, expected M5 or M7")
            if layer_number(layer) > CLUSTER["top_layer"]:
                fail(f"pin {name} on {layer}, above the top's signal layers")

    spine = {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "axi_clk"}
    check_chains(block, spine, args.stage == "placed")
    if args.stage == "placed":
        check_tile_chains(block)


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
SYNTHESIZED = re.compile(r"^_\d+_$|\$_")


def spare_stem(master):
    match = re.match(r"^(.+)_ASAP7_75t_([A-Z]+)$", master.getName())
    return (match.group(1), match.group(2)) if match else (master.getName(), "")


def check_spares(block, stage):
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(inst)
    if not groups:
        fail("no spare cells (spare_*)")
        return

    faults = []
    area = 0.0
    centres = []
    for key, members in sorted(groups.items()):
        name = f"spare_{key[0]}_{key[1]}"
        counts = {}
        for inst in members:
            stem, flavour = spare_stem(inst.getMaster())
            counts[stem] = counts.get(stem, 0) + 1
            master = inst.getMaster()
            area += master.getWidth() * master.getHeight() / dbu / dbu
            if flavour != SPARES["flavour"]:
                faults.append(f"{inst.getName()} is {master.getName()}, expected the {SPARES['flavour']}VT flavour")
            if inst.getPlacementStatus() != "FIRM":
                faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, expected FIXED")
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} is not dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if stem.startswith("TIE"):
                    if net is None:
                        continue
                    strangers = [t for t in net.getITerms() if t.getInst().getId() != inst.getId()
                                 and not t.getInst().getName().startswith(name + "_")]
                    if strangers or net.getBTerms():
                        faults.append(f"{pin} drives outside its group ({net.getName()})")
                    if not net.isDoNotTouch():
                        faults.append(f"tie net {net.getName()} is not dont_touch")
                elif iterm.isOutputSignal():
                    if net is not None:
                        faults.append(f"{pin} is connected to {net.getName()}, expected open")
                else:
                    driver = None if net is None else net.getFirstOutput()
                    if driver is None or not driver.getInst().getName().startswith(name + "_tie"):
                        faults.append(f"{pin} is not tied within its group "
                                      f"({'open' if net is None else net.getName()})")
        if counts != SPARES["group"]:
            faults.append(f"group {name} holds {counts}, expected {SPARES['group']}")
        boxes = [inst.getBBox() for inst in members]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2 / dbu,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2 / dbu))
    for message in faults[:10]:
        fail(message)
    if len(faults) > 10:
        fail(f"{len(faults) - 10} more spare faults")

    # Groups within reach of every placed cell that synthesis named, which is
    # where an ECO changes the function. Buffers of the flow are left out, and
    # so is the floorplan, which has no placed logic yet.
    reach = SPARES["reach_um"]
    counted = []
    fewest = None
    cells = block.getInsts() if stage == "placed" else []
    for inst in cells:
        leaf = re.split(r"(?<!\\)/", inst.getName())[-1]
        if inst.getMaster().getType() != "CORE" or not inst.isPlaced() or not SYNTHESIZED.search(leaf):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        count = sum(1 for cx, cy in centres if abs(cx - x) <= reach and abs(cy - y) <= reach)
        counted.append(count)
        if fewest is None or count < fewest[0]:
            fewest = (count, x, y, inst.getName())
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    note(f"spares: {len(groups)} groups, {sum(len(m) for m in groups.values())} cells, "
         f"{area:.1f} um2, {100 * area / core_area:.2f}% of the core")
    if not counted:
        note("spares: reach judged once the logic is placed")
    else:
        counted.sort()
        note(f"spares: groups within {reach:.0f} um in x and y of {len(counted)} placed logic cells, "
             f"fewest {fewest[0]} at {fewest[3]} ({fewest[1]:.1f}, {fewest[2]:.1f} um), "
             f"median {counted[len(counted) // 2]}")
        if fewest[0] < SPARES["groups_in_reach"]:
            low = sum(1 for count in counted if count < SPARES["groups_in_reach"])
            fail(f"spares: {low} of {len(counted)} placed logic cells have fewer than {SPARES['groups_in_reach']} "
                 f"groups within {reach:.0f} um (fewest {fewest[0]} at {fewest[3]})")
    if area / core_area > SPARES["core_share_max"]:
        fail(f"spares take {100 * area / core_area:.2f}% of the core, above {100 * SPARES['core_share_max']:.0f}%")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def check_slvt_share(block, limit=0.35):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and
             inst.getMaster().getName().endswith(("_L", "_R", "_SL"))]
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(1, len(cells))
    note(f"SLVT {len(slvt)} of {len(cells)} cells, {share * 100:.1f}%")
    if share > limit:
        fail(f"SLVT share {share * 100:.1f}% above {limit * 100:.0f}%")


def check_routing_layers(script, top_layer):
    try:
        text = open(script).read()
    except OSError:
        fail(f"flow script {script} not found")
        return
    settings = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
    if not settings:
        fail(f"{script} sets no signal routing layers")
        return
    # A layer above the top one may stand in the global router's range only
    # at no capacity (adjustment 1.0), so that no net gets a guide on it.
    closed = {int(layer) for layer in
              re.findall(r"set_global_routing_layer_adjustment\s+M(\d+)\s+1(?:\.0*)?\s*$", text, re.M)}
    for low, high in settings:
        note(f"{script}: signal layers M{low} to M{high}")
        open_top = int(high)
        while open_top > top_layer and open_top in closed:
            open_top -= 1
        if open_top != int(high):
            note(f"{script}: M{open_top + 1} to M{high} at no global routing capacity")
        if open_top != top_layer:
            fail(f"{script} routes signals up to M{open_top}, expected M{top_layer}")


def check_signal_wires(block, top_layer):
    """Routed signal and clock wires must stay at or below the top layer."""
    counts = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        # Each wire point is counted on the layer that the decoder is on.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                name = decoder.getLayer().getName()
                counts[name] = counts.get(name, 0) + 1
    if not routed:
        return
    note("routed wire points by layer: " + ", ".join(f"{k} {counts[k]}" for k in sorted(counts)))
    above = {k: v for k, v in counts.items() if k.startswith("M") and layer_number(k) > top_layer}
    for name, count in sorted(above.items()):
        fail(f"{count} signal wire points on {name}, above the top signal layer M{top_layer}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["ope_tile", "ope_cluster"])
parser.add_argument("--db", required=True)
parser.add_argument("--stage", default="placed", choices=["floorplan", "placed"])
parser.add_argument("--flow", help="placement script whose layer settings are judged")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
print(f"check_floorplan {args.level} {args.stage} {args.db}")
if args.level == "ope_tile":
    check_tile(block, args)
    top_layer = TILE["top_layer"]
else:
    check_cluster(block, args)
    top_layer = CLUSTER["top_layer"]
check_spares(block, args.stage)
check_slvt_share(block)
check_signal_wires(block, top_layer)
if args.flow:
    check_routing_layers(args.flow, top_layer)

if failures:
    print(f"FLOORPLAN FAIL {len(failures)}")
    sys.exit(1)
print("FLOORPLAN PASS")
