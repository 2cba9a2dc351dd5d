#!/usr/bin/env python3
# ==============================================================================
# check_wells.py : n-well tap check on a flattened GDS
# ==============================================================================
import argparse
import collections
import os
import pathlib
import re
import sys
import time

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
KIT_LIBRARIES = ["asap7sc7p5t_28_R_220121a.gds",
                 "asap7sc7p5t_28_L_220121a.gds",
                 "asap7sc7p5t_28_SL_220121a.gds"]

# Layer names as the platform's layer properties give them
LAYER_NAMES = {"nwell":   "well drawing",
               "active":  "Active drawing",
               "nselect": "Nselect drawing",
               "sdt":     "SDT drawing",
               "lisd":    "LISD drawing",
               "v0":      "V0 drawing"}

GDS_HEADER   = b"\x00\x06\x00\x02"
LISTED_WELLS = 20
GRID_UM      = 5.0


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------
def layer_numbers(properties):
    if not properties.is_file():
        raise CheckError(f"layer map {properties} not found")
    found = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>",
                                            properties.read_text()):
        found.setdefault(name, (int(layer), int(datatype)))
    missing = [name for name in LAYER_NAMES.values() if name not in found]
    if missing:
        raise CheckError(f"layer map {properties} has no {', '.join(missing)}")
    return {key: found[name] for key, name in LAYER_NAMES.items()}


def read_gds(path):
    if not path.is_file():
        raise CheckError(f"GDS {path} not found")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CheckError(f"{path} is not a GDS stream")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} could not be read ({error})")
    return layout


# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
def flat(layout, cell, layer, near=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if near is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, near, False))


# A tap is n+ active (ACTIVE inside NSELECT) in the n-well with SDT and LISD over
# it and a V0 on that LISD, as in the kit's TAPCELL layouts. No other kit cell has
# n+ active in the well, and diffusion without that contact does not count.
def find_taps(layout, cell, layers, nwell):
    diffusion = flat(layout, cell, layers["active"]) & flat(layout, cell, layers["nselect"]) & nwell
    if diffusion.is_empty():
        return diffusion
    trench = flat(layout, cell, layers["sdt"], diffusion)
    local = flat(layout, cell, layers["lisd"], diffusion)
    vias = flat(layout, cell, layers["v0"], local) if not local.is_empty() else db.Region()
    return diffusion.overlapping(trench).overlapping(local.overlapping(vias))


# Hold the rule to the kit's cells on every run, because a changed layer map or
# library would otherwise miscount the taps without notice.
def check_kit(layers, platform):
    tap_cells = other_cells = 0
    for library in KIT_LIBRARIES:
        layout = read_gds(platform / "gds" / library)
        for cell in layout.each_cell():
            nwell = flat(layout, cell, layers["nwell"])
            nwell.merge()
            has_tap = not find_taps(layout, cell, layers, nwell).is_empty()
            if cell.name.startswith("TAPCELL_"):
                if not has_tap:
                    raise CheckError(f"tap rule finds no tap in the kit's {cell.name}")
                tap_cells += 1
            else:
                if has_tap:
                    raise CheckError(f"tap rule finds a tap in the kit's {cell.name}")
                other_cells += 1
    if tap_cells == 0:
        raise CheckError("kit libraries hold no tap cell")
    return tap_cells, other_cells


# ------------------------------------------------------------------------------
# Wells
# ------------------------------------------------------------------------------
def tap_counts(wells, taps, bucket):
    grid = collections.defaultdict(list)
    for number, well in enumerate(wells):
        box = well.bbox()
        for column in range(box.left // bucket, box.right // bucket + 1):
            for row in range(box.bottom // bucket, box.top // bucket + 1):
                grid[column, row].append(number)

    counts = [0] * len(wells)
    for tap in taps.each():
        centre = tap.bbox().center()
        candidates = grid[centre.x // bucket, centre.y // bucket]
        owner = next((number for number in candidates if wells[number].inside(centre)), None)
        if owner is None:
            owner = next((number for number in candidates
                          if not db.Region(wells[number]).interacting(db.Region(tap)).is_empty()), None)
        if owner is not None:
            counts[owner] += 1
    return counts


def size_of(box, dbu):
    return f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f}"


def place_of(box, dbu):
    return (f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} "
            f"{box.right * dbu:.3f} {box.top * dbu:.3f}")


def select_top(layout, gds, name):
    if name:
        top = layout.cell(name)
        if top is None:
            raise CheckError(f"{gds} has no cell {name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise CheckError(f"{gds} has {len(tops)} top cells ({names}), give --top")
        top = tops[0]
    ghosts = [layout.cell(index).name for index in top.called_cells()
              if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{gds} places {len(ghosts)} cells that it never defines ({', '.join(ghosts[:5])})")
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the single top cell")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default=str(PLATFORM))
    args = parser.parse_args()

    gds = pathlib.Path(os.path.abspath(args.gds))
    report = pathlib.Path(args.report)
    platform = pathlib.Path(args.platform)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)

    try:
        start = time.monotonic()
        layers = layer_numbers(platform / "KLayout/asap7.lyp")
        tap_cells, other_cells = check_kit(layers, platform)
        layout = read_gds(gds)
        top = select_top(layout, gds, args.top)
        read = time.monotonic()

        # Merged n-wells and their taps
        nwell = flat(layout, top, layers["nwell"])
        nwell.merge()
        if nwell.is_empty():
            raise CheckError(f"no n-well on layer {layers['nwell'][0]}/{layers['nwell'][1]} in {top.name}")
        taps = find_taps(layout, top, layers, nwell)
        untapped = nwell.not_interacting(taps)
        flattened = time.monotonic()
    except CheckError as error:
        report.write_text(f"wells: {error}\nWELLS CHECK FAIL\n")
        print(f"wells: {error}")
        print("WELLS CHECK FAIL")
        return 1

    dbu = layout.dbu
    wells = list(nwell.each())
    counts = tap_counts(wells, taps, int(round(GRID_UM / dbu)))
    head = [f"wells: {top.name} from {gds}",
            f"wells: tap rule found a tap in {tap_cells} kit tap cells and in none of "
            f"{other_cells} other kit cells",
            "wells: layers " + ", ".join(f"{key} {layer}/{datatype}"
                                         for key, (layer, datatype) in layers.items())]

    # Classes by bounding box
    classes = collections.defaultdict(list)
    for well, count in zip(wells, counts):
        classes[well.bbox().width() * dbu, well.bbox().height() * dbu].append(count)
    table = ["", f"  {'n-well class (um)':20s} {'n-wells':>8s} {'no tap':>7s}   taps each"]
    for (width, height), found in sorted(classes.items(), key=lambda item: (-len(item[1]), item[0])):
        table.append(f"  {width:9.3f} x {height:6.3f}   {len(found):8d} {found.count(0):7d}   "
                     f"{min(found)} to {max(found)}")
    table.append("")

    # Wells without a tap
    missing = sorted((polygon.bbox() for polygon in untapped.each()),
                     key=lambda box: (box.bottom, box.left))
    listed = [f"wells: no tap in n-well {place_of(box, dbu)} um ({size_of(box, dbu)})"
              for box in missing]
    verdict = "WELLS CHECK PASS" if not missing else "WELLS CHECK FAIL"
    tail = [f"wells: {taps.count()} taps, kit and read {read - start:.0f} s, "
            f"flattened {flattened - read:.0f} s",
            f"wells: {len(wells)} n-wells, {len(missing)} without a tap",
            verdict]

    report.write_text("\n".join(head + table + listed + tail) + "\n")
    print("\n".join(head + table + listed[:LISTED_WELLS]))
    if len(listed) > LISTED_WELLS:
        print(f"wells: {len(listed) - LISTED_WELLS} more n-wells without a tap in {report}")
    print("\n".join(tail))
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
