#!/usr/bin/env python3
# ==============================================================================
# ope_model.py : bit-exact reference of products, code and streams
# ==============================================================================

import argparse
import itertools
import sys

# ==============================================================================
# Widths
# ==============================================================================

ELEMENT_BITS   = 12
ACCUM_BITS     = 28
RESULT_BITS    = 16
DATA_BITS      = 48
CHECK_BITS     = 7
CODE_BITS      = DATA_BITS + CHECK_BITS
STORED_BITS    = 64
LANE_BITS      = 64
LANES          = 4
SLOTS          = 8
SLOT_WORDS     = 32
SHIFT_MAX      = 15

SHAPE_SIZES    = (2, 4, 6, 8)
DEPTH_MAX      = 8
RESULT_MIN     = -(1 << (RESULT_BITS - 1))
RESULT_MAX     = (1 << (RESULT_BITS - 1)) - 1


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & mask(bits)


# ==============================================================================
# Complex elements
# ==============================================================================

def pack_element(element, bits=ELEMENT_BITS):
    real, imag = element
    return (to_unsigned(imag, bits) << bits) | to_unsigned(real, bits)


def unpack_element(word, bits=ELEMENT_BITS):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def check_shape(rows, columns, depth):
    if rows not in SHAPE_SIZES or columns not in SHAPE_SIZES:
        raise ValueError(f"M and N must be in {SHAPE_SIZES}, got {rows}x{columns}")
    if not 1 <= depth <= DEPTH_MAX:
        raise ValueError(f"K must be 1 to {DEPTH_MAX}, got {depth}")


def check_operand(matrix, rows, columns):
    limit = 1 << (ELEMENT_BITS - 1)
    if len(matrix) != rows or any(len(row) != columns for row in matrix):
        raise ValueError("operand does not match its shape")
    for element in itertools.chain.from_iterable(matrix):
        if not all(-limit <= part < limit for part in element):
            raise ValueError(f"element {element} exceeds {ELEMENT_BITS} bits")


# ==============================================================================
# Product and accumulation
# ==============================================================================

def product(a_matrix, b_matrix):
    """Exact C = A x B with every sum checked against the 28-bit accumulator."""
    rows = len(a_matrix)
    depth = len(a_matrix[0])
    columns = len(b_matrix[0])
    check_shape(rows, columns, depth)
    check_operand(a_matrix, rows, depth)
    check_operand(b_matrix, depth, columns)

    limit = 1 << (ACCUM_BITS - 1)
    result = []
    for i in range(rows):
        row = []
        for j in range(columns):
            real = 0
            imag = 0
            for k in range(depth):
                term = complex_multiply(a_matrix[i][k], b_matrix[k][j])
                real += term[0]
                imag += term[1]
                if not (-limit <= real < limit and -limit <= imag < limit):
                    raise OverflowError("accumulator exceeds 28 bits")
            row.append((real, imag))
        result.append(row)
    return result


# ==============================================================================
# Readout
# ==============================================================================

def saturate(value):
    return max(RESULT_MIN, min(RESULT_MAX, value))


def round_shift(value, shift, rounding="half_up"):
    """Arithmetic shift right by shift bits with the readout's rounding."""
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError(f"shift must be 0 to {SHIFT_MAX}")
    if shift == 0:
        return value
    if rounding == "half_up":
        return (value + (1 << (shift - 1))) >> shift
    if rounding == "half_even":
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return quotient
    raise ValueError(f"unknown rounding {rounding}")


def readout(value, shift, rounding="half_up"):
    limit = 1 << (ACCUM_BITS - 1)
    if not -limit <= value < limit:
        raise ValueError("readout input exceeds 28 bits")
    return saturate(round_shift(value, shift, rounding))


def readout_element(element, shift, rounding="half_up"):
    real = readout(element[0], shift, rounding)
    imag = readout(element[1], shift, rounding)
    return pack_element((real, imag), RESULT_BITS)


# ==============================================================================
# Hsiao (55,48) code
# ==============================================================================

def odd_weight_columns():
    """Data columns: all weight-3 vectors, then the 13 smallest of weight 5."""
    weight3 = [value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 3]
    weight5 = [value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 5]
    return weight3 + weight5[:DATA_BITS - len(weight3)]


H_COLUMNS = odd_weight_columns()

COLUMN_OF_SYNDROME = {column: bit for bit, column in enumerate(H_COLUMNS)}

CHECK_MASKS = [
    sum(1 << bit for bit, column in enumerate(H_COLUMNS) if column >> row & 1)
    for row in range(CHECK_BITS)
]


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    data &= mask(DATA_BITS)
    return sum(parity(data & CHECK_MASKS[row]) << row for row in range(CHECK_BITS))


def encode(data):
    """55-bit code word, check bits in 54:48."""
    data &= mask(DATA_BITS)
    return data | (check_bits(data) << DATA_BITS)


def syndrome(word):
    data = word & mask(DATA_BITS)
    stored = (word >> DATA_BITS) & mask(CHECK_BITS)
    return check_bits(data) ^ stored


NO_ERROR      = "none"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"


def classify(value):
    """Return (status, data bit to flip or None) for a syndrome."""
    if value == 0:
        return NO_ERROR, None
    if value in COLUMN_OF_SYNDROME:
        return CORRECTED, COLUMN_OF_SYNDROME[value]
    if value & (value - 1) == 0:
        return CORRECTED, None
    return UNCORRECTABLE, None


def decode(word):
    """Return (48 data bits, status). Bits above 54 of a stored word are ignored."""
    data = word & mask(DATA_BITS)
    status, bit = classify(syndrome(word))
    if bit is not None:
        data ^= 1 << bit
    return data, status


def inject(word, first, second=None):
    """Flip stored bits first and second (0 to 63) as the injection register does."""
    word ^= 1 << first
    if second is not None:
        word ^= 1 << second
    return word


# ==============================================================================
# Command word
# ==============================================================================

def command_word(rows, columns, depth, shift):
    check_shape(rows, columns, depth)
    return (rows // 2 - 1) | ((columns // 2 - 1) << 2) | ((depth - 1) << 4) | (shift << 7)


def command_fields(word):
    rows = 2 * ((word & 0x3) + 1)
    columns = 2 * (((word >> 2) & 0x3) + 1)
    depth = ((word >> 4) & 0x7) + 1
    shift = (word >> 7) & 0xF
    return rows, columns, depth, shift


# ==============================================================================
# Load words
# ==============================================================================

def column_word(a_matrix, block_row, k):
    first = pack_element(a_matrix[2 * block_row][k])
    second = pack_element(a_matrix[2 * block_row + 1][k])
    return (second << 2 * ELEMENT_BITS) | first


def row_word(b_matrix, k, block_column):
    first = pack_element(b_matrix[k][2 * block_column])
    second = pack_element(b_matrix[k][2 * block_column + 1])
    return (second << 2 * ELEMENT_BITS) | first


def word_count(rows, columns, depth):
    return depth * (rows + columns) // 2


def load_words(a_matrix, b_matrix):
    """Words of one product in load order: column words, then row words, k outer."""
    rows = len(a_matrix)
    depth = len(a_matrix[0])
    columns = len(b_matrix[0])
    words = []
    for k in range(depth):
        for block_row in range(rows // 2):
            words.append(column_word(a_matrix, block_row, k))
    for k in range(depth):
        for block_column in range(columns // 2):
            words.append(row_word(b_matrix, k, block_column))
    return words


def word_location(rows, columns, depth, index, slot, pair):
    """Bank and address of load word index of a product in slot and bank pair."""
    column_words = depth * rows // 2
    if index < column_words:
        k, block_row = divmod(index, rows // 2)
        return 2 * pair, SLOT_WORDS * slot + k * (rows // 2) + block_row
    k, block_column = divmod(index - column_words, columns // 2)
    return 2 * pair + 1, SLOT_WORDS * slot + k * (columns // 2) + block_column


def load_beats(group):
    """256-bit load beats of one group, lane t from the product of tile t."""
    lanes = [load_words(a_matrix, b_matrix) for a_matrix, b_matrix in group]
    if len(lanes) != LANES or len({len(words) for words in lanes}) != 1:
        raise ValueError("a group holds four products of one shape")
    beats = []
    for words in zip(*lanes):
        beats.append(sum(word << (LANE_BITS * lane) for lane, word in enumerate(words)))
    return beats


# ==============================================================================
# Result blocks
# ==============================================================================

def result_blocks(c_matrix, shift, rounding="half_up"):
    """128-bit blocks {c11, c10, c01, c00} of one product in row-major block order."""
    rows = len(c_matrix)
    columns = len(c_matrix[0])
    blocks = []
    for block_row in range(rows // 2):
        for block_column in range(columns // 2):
            block = 0
            for r in range(2):
                for c in range(2):
                    element = c_matrix[2 * block_row + r][2 * block_column + c]
                    block |= readout_element(element, shift, rounding) << (32 * (2 * r + c))
            blocks.append(block)
    return blocks


def result_beats(group_results, shift, rounding="half_up"):
    """256-bit result beats of one group: {tile1, tile0}, then {tile3, tile2}, per block."""
    tiles = [result_blocks(c_matrix, shift, rounding) for c_matrix in group_results]
    beats = []
    for blocks in zip(*tiles):
        beats.append(blocks[0] | (blocks[1] << 128))
        beats.append(blocks[2] | (blocks[3] << 128))
    return beats


def cluster_streams(batches, rounding="half_up"):
    """Load beats and (result beat, last) pairs of a list of (shift, groups) batches."""
    loads = []
    results = []
    for shift, groups in batches:
        beats = []
        for group in groups:
            loads.extend(load_beats(group))
            beats.extend(result_beats([product(a, b) for a, b in group], shift, rounding))
        results.extend((beat, index == len(beats) - 1) for index, beat in enumerate(beats))
    return loads, results


# ==============================================================================
# Code listing
# ==============================================================================

def print_code(stream=sys.stdout):
    for bit, column in enumerate(H_COLUMNS):
        weight = bin(column).count("1")
        print(f"COLUMN  d{bit:<2d}  bit {bit:2d}  0x{column:02X}  weight {weight}", file=stream)

    for row, row_mask in enumerate(CHECK_MASKS):
        terms = " ^ ".join(f"d{bit}" for bit in range(DATA_BITS) if row_mask >> bit & 1)
        weight = bin(row_mask).count("1")
        position = DATA_BITS + row
        print(f"CHECK   c{row}   bit {position}  0x{row_mask:012X}  weight {weight}  {terms}", file=stream)


def main(argv=None):
    parser = argparse.ArgumentParser(description="OPE reference model")
    parser.add_argument("--code", action="store_true", help="print the SEC-DED code tables")
    args = parser.parse_args(argv)
    if args.code:
        print_code()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
