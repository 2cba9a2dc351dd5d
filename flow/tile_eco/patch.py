# ==============================================================================
# patch.py : copy changed register cones into the routed tile
# ==============================================================================
# Run as: openroad -python -no_init -exit patch.py
import collections
import fnmatch
import gzip
import hashlib
import os
import random
import re
import sys

import odb

out = os.environ["TILE_ECO_OUT"]
start_path = os.environ["TILE_ECO_START"]
synth_path = os.environ["TILE_ECO_SYNTH"]
reports = os.path.join(out, "reports")
os.makedirs(reports, exist_ok=True)
sys.setrecursionlimit(100000)


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            cells.setdefault(name, parse_cell(text[match.end():position]))
    return cells


def parse_cell(body):
    cell = Cell()
    cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        pin = body[match.end():position]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
        if direction and direction.group(1) == "input":
            cell.inputs.append(match.group(1))
            if re.search(r"\bclock\s*:\s*true", pin):
                cell.clocks.add(match.group(1))
        elif direction and direction.group(1) == "output":
            cell.outputs[match.group(1)] = function.group(1) if function else None
    return cell


def compile_function(text, inputs):
    # Liberty syntax: ! and ' invert, * & and juxtaposition are AND, + | OR
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(mask ^ " + unary() + ")"
        term = primary()
        while peek() == "'":
            take()
            term = "(mask ^ " + term + ")"
        return term

    def primary():
        token = take()
        if token == "(":
            term = expression()
            take()
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token not in inputs:
            raise ValueError(f"function {text} names {token}")
        return f"values[{inputs.index(token)}]"

    source = expression()
    return eval(f"lambda values, mask: {source}")


libraries = read_liberty(os.environ["TILE_LIBS_TT"].split())
functions = {}
for name, cell in libraries.items():
    if cell.sequential or not cell.outputs:
        continue
    try:
        functions[name] = {pin: compile_function(text, cell.inputs)
                           for pin, text in cell.outputs.items()}
    except (ValueError, TypeError):
        continue


def is_logic(master):
    return master.getName() in functions


# ------------------------------------------------------------------------------
# Random simulation of a netlist
# ------------------------------------------------------------------------------
# Every register output, macro output and input port gets the same random
# words in both netlists, and each net's word is its signature. Two sets are
# biased to 1/8 and 7/8, so wide AND and OR terms also toggle.
WIDTH_EVEN = 1 << 16
WIDTH_BIASED = 1 << 14
WIDTH = WIDTH_EVEN + 2 * WIDTH_BIASED
MASK = (1 << WIDTH) - 1


def leaf_word(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    even = generator.getrandbits(WIDTH_EVEN)
    words = [generator.getrandbits(WIDTH_BIASED) for _ in range(6)]
    low = words[0] & words[1] & words[2]
    high = words[3] | words[4] | words[5]
    return even | (low << WIDTH_EVEN) | (high << (WIDTH_EVEN + WIDTH_BIASED))


def is_signal(net):
    return net.getSigType() not in ("POWER", "GROUND")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def leaf_name(driver):
    if isinstance(driver, odb.dbBTerm):
        return "port " + driver.getName()
    return driver.getInst().getName() + "/" + driver.getMTerm().getName()


class Netlist:
    def __init__(self, block):
        self.block = block
        self.words = {}
        self.supports = {}

    def word(self, net):
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            key = current.getId()
            if key in self.words:
                stack.pop()
                continue
            driver = driver_of(current)
            if driver is None:
                self.words[key] = 0
                stack.pop()
                continue
            if isinstance(driver, odb.dbBTerm) or not is_logic(driver.getInst().getMaster()):
                self.words[key] = leaf_word(leaf_name(driver))
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster().getName()
            inputs = [inst.findITerm(pin).getNet() for pin in libraries[master].inputs]
            missing = [n for n in inputs if n is not None and n.getId() not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = [self.words[n.getId()] if n is not None else 0 for n in inputs]
            self.words[key] = functions[master][driver.getMTerm().getName()](values, MASK)
            stack.pop()
        return self.words[net.getId()]

    def support(self, net):
        key = net.getId()
        if key in self.supports:
            return self.supports[key]
        driver = driver_of(net)
        if driver is None:
            result = frozenset()
        elif isinstance(driver, odb.dbBTerm) or not is_logic(driver.getInst().getMaster()):
            result = frozenset([leaf_name(driver)])
        else:
            result = frozenset()
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    result |= self.support(iterm.getNet())
        self.supports[key] = result
        return result


def digest(word):
    return hashlib.blake2b(word.to_bytes(WIDTH // 8, "little"), digest_size=16).digest()


routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, start_path)
routed_block = routed_db.getChip().getBlock()
new_db = odb.dbDatabase.create()
odb.read_db(new_db, synth_path)
new_block = new_db.getChip().getBlock()
routed = Netlist(routed_block)
new = Netlist(new_block)

unknown = sorted({inst.getMaster().getName() for block in (routed_block, new_block)
                  for inst in block.getInsts()
                  if inst.getMaster().getName() not in libraries
                  and any(iterm.isOutputSignal() for iterm in inst.getITerms())
                  and not inst.getMaster().isBlock()})
if unknown:
    sys.exit(f"patch: no Liberty function for {', '.join(unknown)}")

# ------------------------------------------------------------------------------
# Changed sinks
# ------------------------------------------------------------------------------
# A sink is a data input of a register, clock gate or macro, or an output
# port. Its next state differs where the two signatures differ.
changed = []
compared = 0
for inst in new_block.getInsts():
    master = inst.getMaster()
    if is_logic(master):
        continue
    target = routed_block.findInst(inst.getName())
    if target is None:
        sys.exit(f"patch: {inst.getName()} is not in the routed database")
    clocks = libraries[master.getName()].clocks if master.getName() in libraries else set()
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if not iterm.isInputSignal() or pin in clocks or iterm.getNet() is None:
            continue
        routed_iterm = target.findITerm(pin)
        if routed_iterm is None:
            sys.exit(f"patch: {inst.getName()}/{pin} is not in the routed database")
        compared += 1
        if new.word(iterm.getNet()) != routed.word(routed_iterm.getNet()):
            changed.append((iterm.getNet(), routed_iterm))
# Scan outputs are rewired by the scan stitching after synthesis, so they
# are not compared.
for bterm in new_block.getBTerms():
    if bterm.getIoType() != "OUTPUT" or fnmatch.fnmatch(bterm.getName(), "scan_out*"):
        continue
    routed_bterm = routed_block.findBTerm(bterm.getName())
    compared += 1
    if new.word(bterm.getNet()) != routed.word(routed_bterm.getNet()):
        changed.append((bterm.getNet(), routed_bterm))

print(f"patch: {compared} sinks compared, {len(changed)} differ")
if not changed:
    sys.exit("patch: the new netlist has the same function as the routed database")


def sink_name(sink):
    if isinstance(sink, odb.dbBTerm):
        return "port " + sink.getName()
    return sink.getInst().getName() + "/" + sink.getMTerm().getName()


def sink_location(sink):
    box = sink.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


for _, sink in changed:
    print(f"patch: changed {sink_name(sink)}")

# ------------------------------------------------------------------------------
# Existing nets by signature
# ------------------------------------------------------------------------------
existing = collections.defaultdict(list)
for net in routed_block.getNets():
    if is_signal(net) and net.getSigType() != "CLOCK" and driver_of(net) is not None:
        existing[digest(routed.word(net))].append(net)

centre_x = sum(sink_location(sink)[0] for _, sink in changed) // len(changed)
centre_y = sum(sink_location(sink)[1] for _, sink in changed) // len(changed)


def distance(net):
    driver = driver_of(net)
    x, y = sink_location(driver)
    return abs(x - centre_x) + abs(y - centre_y)


# A tapped net gains a pin and is routed again among held wires. On
# tile-eco-r1 the patch tapped a buffer output with 105 pins, whose new
# route slowed the next gate to 261 ps and missed setup by 108 ps. So a net
# of more than LIGHT_SINKS sinks is tapped only where no lighter net of the
# same function exists and the gate cannot be copied instead: a register
# output or a port.
LIGHT_SINKS = 16


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
        sum(1 for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT"))


def choose(candidates):
    return min(candidates, key=lambda net: (sinks(net) > LIGHT_SINKS, distance(net)))


taps = []


# ------------------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------------------
# A net of the new cone is taken from the routed database where a net there
# has the same signature over the same register outputs and ports;
# otherwise its gate is copied with an eco_ name and its inputs are followed.
mapped = {}
added = []
gained = set()
counter = 0


def routed_leaf(driver):
    if isinstance(driver, odb.dbBTerm):
        bterm = routed_block.findBTerm(driver.getName())
        net = bterm.getNet()
        if net is None:
            net = odb.dbNet_create(routed_block, driver.getName())
            bterm.connect(net)
        return net
    inst = routed_block.findInst(driver.getInst().getName())
    iterm = inst.findITerm(driver.getMTerm().getName())
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(routed_block, "eco_net_" + driver.getInst().getName().replace("/", "_"))
        iterm.connect(net)
    return net


def realise(net):
    global counter
    key = net.getId()
    if key in mapped:
        return mapped[key]
    driver = driver_of(net)
    if driver is None:
        sys.exit(f"patch: {net.getName()} of the new netlist has no driver")
    support = new.support(net)
    candidates = [candidate for candidate in existing.get(digest(new.word(net)), [])
                  if routed.support(candidate) == support]
    leaf = isinstance(driver, odb.dbBTerm) or not is_logic(driver.getInst().getMaster())
    if leaf:
        # A register output or port: the net itself, or a buffered copy of it
        # with fewer sinks.
        own = routed_leaf(driver)
        if own not in candidates:
            candidates.append(own)
        mapped[key] = min(candidates, key=lambda net: (sinks(net) > LIGHT_SINKS, sinks(net) if sinks(net) > LIGHT_SINKS else 0, distance(net)))
        taps.append(mapped[key])
        return mapped[key]
    if candidates:
        best = choose(candidates)
        if sinks(best) <= LIGHT_SINKS:
            mapped[key] = best
            taps.append(best)
            return mapped[key]

    inst = driver.getInst()
    master = routed_db.findMaster(inst.getMaster().getName())
    counter += 1
    copy = odb.dbInst_create(routed_block, master, f"eco_{counter}")
    added.append((copy.getName(), master.getName(), inst.getName()))
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            output = odb.dbNet_create(routed_block, f"eco_net_{counter}_{iterm.getMTerm().getName()}")
            copy.findITerm(iterm.getMTerm().getName()).connect(output)
            mapped[iterm.getNet().getId()] = output
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            source = realise(iterm.getNet())
            copy.findITerm(iterm.getMTerm().getName()).connect(source)
            gained.add(source.getName())
    return mapped[key]


original_nets = {net.getName() for net in routed_block.getNets()}
old_nets = []
for new_net, sink in changed:
    source = realise(new_net)
    old = sink.getNet()
    sink.disconnect()
    sink.connect(source)
    gained.add(source.getName())
    if old is not None:
        old_nets.append(old)

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# A logic gate whose every output is unloaded is removed, and its inputs are
# checked in turn.
def loaded(net):
    return any(iterm.isInputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms())


removed = []
lost = set()
destroyed = set()
work = list(old_nets)
while work:
    net = work.pop()
    if net.getName() in destroyed or loaded(net):
        lost.add(net.getName())
        continue
    driver = driver_of(net)
    if isinstance(driver, odb.dbITerm) and is_logic(driver.getInst().getMaster()):
        inst = driver.getInst()
        outputs = [iterm.getNet() for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(loaded(output) for output in outputs):
            lost.add(net.getName())
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        for output in outputs:
            destroyed.add(output.getName())
            odb.dbNet_destroy(output)
        work.extend(inputs)
    elif driver is None:
        destroyed.add(net.getName())
        odb.dbNet_destroy(net)
    else:
        lost.add(net.getName())
lost -= destroyed

# ------------------------------------------------------------------------------
# Tap buffers
# ------------------------------------------------------------------------------
# A net of the routed tile that feeds pins of the new cone feeds them
# through one new buffer, which the placement puts at the net's driver, so
# the net gains a single input pin and a short stub. Without it the taps
# loaded the shift decode of u_cmd_queue and u_readout (up to 22 loads and
# 265 ps of slew at placement), and 193 shifted registers, which the patch
# does not change, missed setup on placement estimates (tile-eco-r2). With
# buffers only where two or more pins were tapped, single taps on x1 gates
# of the accumulator read path (block_real) still cost 7 to 15 shifted
# registers up to 119 ps (tile-eco-r3, tile-eco-r4).
TAP_BUFFER = routed_db.findMaster("BUFx2_ASAP7_75t_L")
if TAP_BUFFER is None:
    sys.exit("patch: no BUFx2_ASAP7_75t_L in the routed database")
tap_buffers = 0
for net in list(routed_block.getNets()):
    if net.getName() not in original_nets or not is_signal(net):
        continue
    eco_pins = [iterm for iterm in net.getITerms()
                if iterm.isInputSignal() and iterm.getInst().getName().startswith("eco_")]
    if not eco_pins:
        continue
    tap_buffers += 1
    counter += 1
    buffer = odb.dbInst_create(routed_block, TAP_BUFFER, f"eco_tap_{counter}")
    added.append((buffer.getName(), TAP_BUFFER.getName(), "tap of " + net.getName()))
    output = odb.dbNet_create(routed_block, f"eco_net_{counter}_Y")
    buffer.findITerm("Y").connect(output)
    buffer.findITerm("A").connect(net)
    for iterm in eco_pins:
        iterm.disconnect()
        iterm.connect(output)

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
new_nets = sorted(net.getName() for net in routed_block.getNets() if net.getName().startswith("eco_net_"))
touched = sorted((gained | lost | set(new_nets)) - destroyed)
with open(os.path.join(reports, "eco_nets.txt"), "w") as channel:
    channel.write("\n".join(touched) + "\n")

lines = [
    "Cone copy into the routed tile.",
    f"{'sinks compared':<28s} {compared:7d}",
    f"{'sinks changed':<28s} {len(changed):7d}",
    f"{'cells added':<28s} {len(added):7d}",
    f"{'cells removed':<28s} {len(removed):7d}",
    f"{'nets created':<28s} {len(new_nets):7d}",
    f"{'nets removed':<28s} {len(destroyed):7d}",
    f"{'nets with new pins':<28s} {len(touched):7d}",
    f"{'nets tapped':<28s} {len(set(n.getName() for n in taps)):7d}",
    f"{'tap buffers':<28s} {tap_buffers:7d}",
    f"{'most sinks on a tapped net':<28s} {max([sinks(n) for n in taps] or [0]):7d}",
    "",
    "Changed sinks:",
]
lines += [f"  {sink_name(sink)}" for _, sink in changed]
lines += ["", "Cells added (name, master, copied from):"]
lines += [f"  {name:<12s} {master:<28s} {origin}" for name, master, origin in added]
lines += ["", "Cells removed (name, master):"]
lines += [f"  {name:<40s} {master}" for name, master in removed]
with open(os.path.join(reports, "eco_patch.txt"), "w") as channel:
    channel.write("\n".join(lines) + "\n")
for line in lines[:11]:
    print("patch: " + line)

odb.write_db(routed_db, os.path.join(out, "eco_1_patch.odb"))
print(f"patch: wrote {os.path.join(out, 'eco_1_patch.odb')}")
