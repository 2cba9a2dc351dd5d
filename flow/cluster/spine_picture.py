# ============================================================================
# spine_picture.py : placed top with spine units in colour
# ============================================================================

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy
import odb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    return parser.parse_args()


def fail(message):
    print(f"spine_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Synthesis keeps the module path only in register and clock gate names, so
# the units are found by these prefixes and their logic by connectivity.
UNITS = [
    ("load split",   r"^u_load_split\.",   (31, 119, 180)),
    ("result merge", r"^u_result_merge\.", (255, 127, 14)),
    ("desc queue",   r"^u_desc_queue\.",   (148, 103, 189)),
    ("axi regs",     r"^u_axi_regs\.",     (44, 160, 44)),
    ("dispatch",     r"^u_dispatch\.",     (214, 39, 40)),
    ("link row 0",   r"^u_link0_",         (140, 86, 75)),
    ("link row 1",   r"^u_link1_",         (227, 119, 194)),
]
ANONYMOUS = r"^_\d+_$"

OTHER_CELL = (200, 200, 200)
TILE_FILL = (228, 232, 238)
TILE_EDGE = (90, 90, 90)
PIN_OTHER = (40, 40, 40)
TEXT = (0, 0, 0)

# Top ports and tile ports by the unit that serves them
TOP_PINS = [(r"^load_", 0), (r"^result_", 1), (r"^(s_axi_|irq)", 3)]
TILE_PINS = [(r"^load_", 0), (r"^result_", 1), (r"^(cfg_|stat_)", 3), (r"^cmd_", 4)]
LINK_UNITS = (5, 6)


def light(colour):
    return tuple((channel + 2 * 255) // 3 for channel in colour)


# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

def named_unit(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# Unnamed logic takes the unit that most of its neighbours on nets of small
# fanout belong to, repeated until nothing changes.
def attribute_logic(block, units, fanout_limit=40, rounds=30):
    anonymous = [inst for inst in block.getInsts() if re.match(ANONYMOUS, inst.getName())]
    neighbours = {}
    for inst in anonymous:
        found = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            iterms = net.getITerms()
            if len(iterms) > fanout_limit:
                continue
            for other in iterms:
                if other.getInst().getId() != inst.getId():
                    found.append(other.getInst().getId())
        neighbours[inst.getId()] = found
    logic = {}
    for _ in range(rounds):
        changed = 0
        for inst in anonymous:
            votes = collections.Counter()
            for other in neighbours[inst.getId()]:
                unit = units.get(other, logic.get(other))
                if unit is not None:
                    votes[unit] += 1
            if votes:
                unit = votes.most_common(1)[0][0]
                if logic.get(inst.getId()) != unit:
                    logic[inst.getId()] = unit
                    changed += 1
        if not changed:
            break
    return logic


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height, scale, die_height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
        self.scale = scale
        self.die_height = die_height

    def box_um(self, box, colour, minimum=1):
        x_low = int(box[0] * self.scale)
        x_high = max(int(box[2] * self.scale), x_low + minimum)
        y_low = int((self.die_height - box[3]) * self.scale)
        y_high = max(int((self.die_height - box[1]) * self.scale), y_low + minimum)
        self.box_px(x_low, y_low, x_high, y_high, colour)

    def box_px(self, x_low, y_low, x_high, y_high, colour):
        height, width, _ = self.pixels.shape
        x_low, x_high = max(x_low, 0), min(x_high, width)
        y_low, y_high = max(y_low, 0), min(y_high, height)
        if x_low < x_high and y_low < y_high:
            self.pixels[y_low:y_high, x_low:x_high] = colour

    def outline_um(self, box, colour, thickness=2):
        x_low = int(box[0] * self.scale)
        x_high = int(box[2] * self.scale)
        y_low = int((self.die_height - box[3]) * self.scale)
        y_high = int((self.die_height - box[1]) * self.scale)
        self.box_px(x_low, y_low, x_high, y_low + thickness, colour)
        self.box_px(x_low, y_high - thickness, x_high, y_high, colour)
        self.box_px(x_low, y_low, x_low + thickness, y_high, colour)
        self.box_px(x_high - thickness, y_low, x_high, y_high, colour)

    def mark_um(self, x, y, colour, size):
        x_pixel = int(x * self.scale)
        y_pixel = int((self.die_height - y) * self.scale)
        half = size // 2
        self.box_px(x_pixel - half, y_pixel - half, x_pixel + half + 1, y_pixel + half + 1, colour)

    def text(self, x, y, string, colour, size):
        for character in string.upper():
            rows = FONT.get(character, FONT[" "])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box_px(x + column * size, y + row * size,
                                    x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 6 * size

    def write_png(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# 5 x 7 font for the labels, one hex byte a row
FONT_ROWS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1E11111111111E", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E",
    "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "_": "0000000000001F", "-": "0000001F000000", ".": "00000000000C0C",
    "/": "01010204081010", " ": "00000000000000",
}
FONT = {character: [int(code[index:index + 2], 16) for index in range(0, 14, 2)]
        for character, code in FONT_ROWS.items()}


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    if chip is None:
        fail(f"{arguments.database} holds no design")
    block = chip.getBlock()
    units_per_um = block.getDbUnitsPerMicron()

    def box_of(box):
        return (box.xMin() / units_per_um, box.yMin() / units_per_um,
                box.xMax() / units_per_um, box.yMax() / units_per_um)

    die = box_of(block.getDieArea())
    scale = arguments.scale
    legend_width = 75 * scale
    canvas = Canvas(int(die[2] * scale + legend_width), int(die[3] * scale) + 1, scale, die[3])
    canvas.box_um(die, (245, 245, 245))
    canvas.outline_um(die, TILE_EDGE, 1)

    # Tiles
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(tiles) != 4:
        fail(f"expected four tiles, found {len(tiles)}")
    for tile in tiles:
        box = box_of(tile.getBBox())
        canvas.box_um(box, TILE_FILL)
        canvas.outline_um(box, TILE_EDGE)
        label = tile.getName()
        size = int(scale)
        canvas.text(int((box[0] + box[2]) / 2 * scale) - len(label) * 3 * size,
                    int((die[3] - (box[1] + box[3]) / 2) * scale), label, TILE_EDGE, size)

    # Cells
    units = {}
    for inst in block.getInsts():
        unit = named_unit(inst.getName())
        if unit is not None:
            units[inst.getId()] = unit
    if not units:
        fail("no spine unit found by name")
    logic = attribute_logic(block, units)
    counts = collections.Counter(units.values())
    layers = ([], [], [])
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        identifier = inst.getId()
        if identifier in units:
            layers[2].append((inst, UNITS[units[identifier]][2]))
        elif identifier in logic:
            layers[1].append((inst, light(UNITS[logic[identifier]][2])))
        else:
            layers[0].append((inst, OTHER_CELL))
    for layer in layers:
        for inst, colour in layer:
            canvas.box_um(box_of(inst.getBBox()), colour)

    # Tile ports
    for tile in tiles:
        row = 0 if tile.getBBox().yMin() < block.getDieArea().yMax() / 2 else 1
        for iterm in tile.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = iterm.getMTerm().getName()
            colour = PIN_OTHER
            if name.startswith("inner_"):
                colour = UNITS[LINK_UNITS[row]][2]
            for pattern, unit in TILE_PINS:
                if re.match(pattern, name):
                    colour = UNITS[unit][2]
            box = box_of(iterm.getBBox())
            canvas.mark_um((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, colour, 3)

    # Top ports
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        colour = PIN_OTHER
        for pattern, unit in TOP_PINS:
            if re.match(pattern, bterm.getName()):
                colour = UNITS[unit][2]
        box = box_of(bterm.getBBox())
        canvas.mark_um((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, colour, 5)

    # Legend
    size = max(2, int(scale * 0.75))
    x = int(die[2] * scale) + 4 * size
    y = 4 * size
    for index, (name, _, colour) in enumerate(UNITS):
        canvas.box_px(x, y, x + 7 * size, y + 7 * size, colour)
        canvas.box_px(x + 8 * size, y, x + 15 * size, y + 7 * size, light(colour))
        canvas.text(x + 18 * size, y, name, TEXT, size)
        canvas.text(x + 18 * size, y + 9 * size, f"{counts[index]} regs", TEXT, size)
        y += 22 * size
    canvas.box_px(x, y, x + 15 * size, y + 7 * size, OTHER_CELL)
    canvas.text(x + 18 * size, y, "other cells", TEXT, size)
    y += 14 * size
    canvas.text(x, y, "dark  registers", TEXT, size)
    y += 10 * size
    canvas.text(x, y, "light logic", TEXT, size)
    y += 10 * size
    canvas.text(x, y, "squares  ports", TEXT, size)

    canvas.write_png(arguments.output)
    print(f"spine_picture: {len(units)} unit registers, {len(logic)} logic cells "
          f"attributed, {arguments.output}")


main()
