#!/usr/bin/env python3
# ==============================================================================
# cycle_model.py : tile scheduler and cluster throughput model
# ==============================================================================

import argparse
import collections
import sys

from ope_model import LANES, SLOTS, word_location

# ==============================================================================
# Parameters
# ==============================================================================

ACCUM_SLOTS       = 4
YOUNGER_SLOTS     = 2
CYCLE_LIMIT       = 1_000_000

# Complex MACs per tile, as the MAC_COUNT parameter of ope_tile
MAC_COUNTS        = (2, 4)
MAC_COUNT         = 2

# Issue of a block's last step (S0) to the block at the tile result port,
# with four MACs. The block leaves its accumulator slot one cycle earlier, at
# readout. Two MACs add one cycle for the second half of the step.
LATENCY           = 7

# Load beat accepted to word at the tile's bank write, per tile. The upper
# tiles sit behind one more spine stage.
LOAD_LATENCY      = (3, 3, 4, 4)
LOAD_QUEUE_DEPTH  = 6

# Tile readout FIFO and spine tile FIFO counted as one queue
RESULT_DEPTH      = 6
MERGE_LATENCY     = 1


class Product:
    def __init__(self, index, rows, columns, depth):
        self.index = index
        self.rows = rows
        self.columns = columns
        self.depth = depth
        self.steps = rows * columns * depth // 4
        self.words = depth * (rows + columns) // 2
        self.block_count = (rows // 2) * (columns // 2)
        self.pair = None
        self.slot = index % SLOTS
        self.accepted = None
        self.written = 0
        self.ready = None
        self.issued = 0
        self.finished_issue = None
        self.open_slot = None
        self.done = [None] * self.block_count
        self.transferred = 0
        self.retired = None

    def word_bank(self, index):
        return word_location(self.rows, self.columns, self.depth, index, self.slot, self.pair)[0]

    def banks(self):
        return (2 * self.pair, 2 * self.pair + 1)


# ==============================================================================
# Bank pair rules
# ==============================================================================

def pair_by_balance(tile, candidate, cycle):
    """Pair with the smaller sum of resident steps, on a tie the other pair."""
    sums = [0, 0]
    for other in tile.resident(cycle):
        sums[other.pair] += other.steps
    if sums[0] != sums[1]:
        return 0 if sums[0] < sums[1] else 1
    return 1 - tile.previous_pair


def pair_by_index(tile, candidate, cycle):
    return candidate.index % 2


PAIR_RULES = {
    "balance": pair_by_balance,
    "fixed":   pair_by_index,
}


# ==============================================================================
# Tile
# ==============================================================================

class Tile:
    def __init__(self, number, shapes, pair_rule, latency, early_release=False, mac_count=MAC_COUNT):
        if mac_count not in MAC_COUNTS:
            raise ValueError(f"MAC count {mac_count} is not one of {MAC_COUNTS}")
        self.number = number
        self.step_cycles = 4 // mac_count
        self.hold = False
        self.products = [Product(index, *shape) for index, shape in enumerate(shapes)]
        self.pair_rule = pair_rule
        self.latency = latency
        self.early_release = early_release
        self.credited = set()
        self.accepted = 0
        self.previous_pair = 1
        self.accum = [None] * ACCUM_SLOTS
        self.load_queue = collections.deque()
        self.result_queue = collections.deque()
        self.transfer_product = 0
        self.freed_accum = []
        self.oldest_wait = 0
        self.stats = collections.Counter()

    # Slot and residency state as registered at the start of a cycle

    def resident(self, cycle):
        for product in self.products[:self.accepted]:
            if product.finished_issue is None or product.finished_issue >= cycle:
                yield product

    def slot_free(self, cycle):
        if self.accepted >= len(self.products):
            return False
        if self.accepted < SLOTS:
            return True
        older = self.products[self.accepted - SLOTS]
        return older.retired is not None and older.retired < cycle

    def accept(self, cycle):
        product = self.products[self.accepted]
        product.pair = self.pair_rule(self, product, cycle)
        product.accepted = cycle
        self.previous_pair = product.pair
        self.accepted += 1

    # Readout transfer, in product order and row-major block order

    def transfer(self, cycle):
        if self.transfer_product >= self.accepted:
            return
        product = self.products[self.transfer_product]
        block = product.transferred
        finish = product.done[block]
        if finish is None or finish > cycle:
            return
        if (product.index, block) in self.credited:
            if finish != cycle:
                raise RuntimeError(f"tile {self.number} cycle {cycle}: released block left late")
            self.credited.discard((product.index, block))
        elif len(self.result_queue) >= RESULT_DEPTH:
            self.stats["result_full"] += 1
            return
        self.result_queue.append(cycle + 1 + MERGE_LATENCY)
        if len(self.result_queue) > RESULT_DEPTH:
            raise RuntimeError(f"tile {self.number} cycle {cycle}: result FIFO overflow")
        for slot, owner in enumerate(self.accum):
            if owner == (product.index, block):
                self.freed_accum.append(slot)
        product.transferred += 1
        if product.transferred == product.block_count:
            product.retired = cycle
            self.transfer_product += 1

    # Compute step choice and load write

    def head_word(self, cycle):
        if not self.load_queue:
            return None
        visible, index, word = self.load_queue[0]
        product = self.products[index]
        if visible > cycle or product.accepted is None or product.accepted >= cycle:
            return None
        return product, word

    def can_issue(self, product, oldest, younger_held):
        if product.open_slot is not None:
            return True
        if None not in self.accum:
            return False
        if product is not oldest and younger_held >= YOUNGER_SLOTS:
            return False
        return True

    def schedule(self, cycle):
        # In the second cycle of a two-cycle step the scheduler issues nothing,
        # and a waiting load word writes to whichever bank it needs, because the
        # step's operands are already held in registers.
        if self.hold:
            self.hold = False
            self.held_cycle(cycle)
            return

        resident = list(self.resident(cycle))
        oldest = resident[0] if resident else None
        younger_held = 0
        if oldest is not None:
            younger_held = sum(1 for owner in self.accum if owner is not None and owner[0] > oldest.index)
        ready = [product for product in resident if product.ready is not None and product.ready <= cycle]
        issuable = [product for product in ready if self.can_issue(product, oldest, younger_held)]

        head = self.head_word(cycle)
        load_bank = None
        if head is not None:
            load_bank = head[0].word_bank(head[1])

        chosen = issuable[0] if issuable else None
        load_writes = head is not None
        if chosen is not None and load_bank in chosen.banks():
            escape = [product for product in issuable if product.index > chosen.index and product.pair != chosen.pair]
            if escape:
                chosen = escape[0]
                self.stats["escape"] += 1
            else:
                load_writes = False
                self.stats["load_wait"] += 1
        if chosen is None and ready:
            self.stats["slot_wait"] += 1
        if chosen is None:
            self.stats["idle"] += 1

        # Invariants
        if chosen is not None and load_writes and load_bank in chosen.banks():
            raise RuntimeError(f"tile {self.number} cycle {cycle}: load and step share bank {load_bank}")
        if younger_held > YOUNGER_SLOTS:
            raise RuntimeError(f"tile {self.number} cycle {cycle}: younger products hold {younger_held} slots")

        # Oldest product wait
        if oldest is not None and oldest in ready and chosen is not oldest:
            self.oldest_wait += 1
            self.stats["oldest_wait_max"] = max(self.stats["oldest_wait_max"], self.oldest_wait)
        else:
            self.oldest_wait = 0

        if chosen is not None:
            self.issue(chosen, cycle)
            self.hold = self.step_cycles == 2
        if load_writes:
            self.write(head[0], cycle)

    def held_cycle(self, cycle):
        resident = list(self.resident(cycle))
        oldest = resident[0] if resident else None
        if oldest is not None and oldest.ready is not None and oldest.ready <= cycle:
            self.oldest_wait += 1
            self.stats["oldest_wait_max"] = max(self.stats["oldest_wait_max"], self.oldest_wait)
        else:
            self.oldest_wait = 0
        self.stats["held"] += 1
        head = self.head_word(cycle)
        if head is not None:
            self.stats["held_write"] += 1
            self.write(head[0], cycle)

    def issue(self, product, cycle):
        if product.open_slot is None:
            slot = self.accum.index(None)
            block = product.issued // product.depth
            self.accum[slot] = (product.index, block)
            product.open_slot = slot
        product.issued += 1
        if product.issued % product.depth == 0:
            block = product.issued // product.depth - 1
            product.done[block] = cycle + self.latency - 1 + self.step_cycles - 1
            if self.early_release and self.in_order(product, block):
                self.credited.add((product.index, block))
                self.freed_accum.append(product.open_slot)
                self.stats["early_release"] += 1
            product.open_slot = None
        if product.issued == product.steps:
            product.finished_issue = cycle
        self.stats["steps"] += 1

    def in_order(self, product, block):
        """True when every older block has left or holds a result FIFO credit."""
        if len(self.result_queue) + len(self.credited) >= RESULT_DEPTH:
            return False
        for older in self.products[self.transfer_product:product.index + 1]:
            last = block if older is product else older.block_count
            for index in range(older.transferred, last):
                if (older.index, index) not in self.credited:
                    return False
        return True

    def write(self, product, cycle):
        self.load_queue.popleft()
        product.written += 1
        if product.written == product.words:
            product.ready = cycle + 1

    def release(self):
        for slot in self.freed_accum:
            self.accum[slot] = None
        self.freed_accum = []


# ==============================================================================
# Cluster
# ==============================================================================

def simulate(batches, pair_rule="balance", latency=LATENCY, early_release=False, mac_count=MAC_COUNT):
    """Cycle count and MACs per cycle of a list of (M, N, K, G) batches."""
    if latency < 2:
        raise ValueError("latency counts S0 and the readout stage, so it is at least 2")
    shapes = []
    for rows, columns, depth, groups in batches:
        shapes.extend([(rows, columns, depth)] * groups)
    rule = PAIR_RULES[pair_rule]
    tiles = [Tile(number, shapes, rule, latency, early_release, mac_count) for number in range(LANES)]

    beats = []
    for index, (rows, columns, depth) in enumerate(shapes):
        beats.extend((index, word) for word in range(depth * (rows + columns) // 2))
    blocks_total = sum((rows // 2) * (columns // 2) for rows, columns, _ in shapes)

    next_beat = 0
    merge_phase = 0
    result_beats = 0
    last_beat = None
    cycle = 0
    while result_beats < 2 * blocks_total:
        if cycle > CYCLE_LIMIT:
            raise RuntimeError("cycle model made no progress")

        # Readout and merge
        for tile in tiles:
            tile.transfer(cycle)
        pair = tiles[2 * merge_phase:2 * merge_phase + 2]
        if all(tile.result_queue and tile.result_queue[0] <= cycle for tile in pair):
            for tile in pair:
                tile.result_queue.popleft()
            result_beats += 1
            last_beat = cycle + 1
            merge_phase ^= 1

        # Load beat acceptance
        load_ready = all(len(tile.load_queue) < LOAD_QUEUE_DEPTH for tile in tiles)

        # Commands, then tile schedulers
        if all(tile.slot_free(cycle) for tile in tiles):
            for tile in tiles:
                tile.accept(cycle)
        for tile in tiles:
            tile.schedule(cycle)

        if load_ready and next_beat < len(beats):
            index, word = beats[next_beat]
            for tile in tiles:
                tile.load_queue.append((cycle + LOAD_LATENCY[tile.number], index, word))
            next_beat += 1

        for tile in tiles:
            tile.release()
        cycle += 1

    macs = LANES * sum(rows * columns * depth for rows, columns, depth in shapes)
    cycles = last_beat + 1
    stats = collections.Counter()
    for tile in tiles:
        wait = max(stats["oldest_wait_max"], tile.stats.pop("oldest_wait_max", 0))
        stats.update(tile.stats)
        stats["oldest_wait_max"] = wait
    return cycles, macs / cycles, stats


# ==============================================================================
# Workloads
# ==============================================================================

def alternating(first, second, groups, products):
    """Batches of G groups alternating between two shapes, four products per group."""
    batches = []
    total = 0
    shape = first
    while total < products:
        batches.append(shape + (groups,))
        total += LANES * groups
        shape = second if shape == first else first
    return batches


SMALL = (4, 4, 4)
LARGE = (8, 8, 8)

WORKLOADS = [
    ("macs_per_cycle",                         alternating(SMALL, LARGE, 4, 256), "balance"),
    ("alternating_macs_per_cycle",             alternating(SMALL, LARGE, 1, 256), "balance"),
    ("fixed_pair_macs_per_cycle",              alternating(SMALL, LARGE, 4, 256), "fixed"),
    ("fixed_pair_alternating_macs_per_cycle",  alternating(SMALL, LARGE, 1, 256), "fixed"),
    ("k1_macs_per_cycle",                      [(8, 8, 1, 64)],                   "balance"),
    ("large_only_macs_per_cycle",              [(8, 8, 8, 64)],                   "balance"),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="OPE cluster cycle model")
    parser.add_argument("--macs", type=int, choices=MAC_COUNTS, default=MAC_COUNT, help="complex MACs per tile")
    parser.add_argument("--latency", type=int, default=LATENCY, help="issue to result port with four MACs, cycles")
    parser.add_argument("--rule", choices=sorted(PAIR_RULES), help="bank pair rule of the balance runs")
    parser.add_argument("--early-release", action="store_true",
                        help="free an in-order block's slot when its last step issues")
    parser.add_argument("--stats", action="store_true", help="print scheduler event counts")
    args = parser.parse_args(argv)

    # Figures of the default MAC count keep their plain names
    suffix = "" if args.macs == MAC_COUNT else f"_mac{args.macs}"
    for name, batches, rule in WORKLOADS:
        if args.rule is not None and rule == "balance":
            rule = args.rule
        cycles, figure, stats = simulate(batches, rule, args.latency, args.early_release, args.macs)
        name = name + suffix
        print(f"FIGURE {name} {figure:.3f}")
        if args.stats:
            counts = " ".join(f"{key}={stats[key]}" for key in sorted(stats))
            print(f"STATS {name} cycles={cycles} {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
