#!/usr/bin/env python3
# ==============================================================================
# test_model.py : unit tests of the reference and cycle models
# ==============================================================================

import io
import itertools
import random
import re
import unittest
from fractions import Fraction
from pathlib import Path

import cycle_model
import ope_model as ope


def random_matrix(generator, rows, columns, limit=2048):
    return [[(generator.randrange(-limit, limit), generator.randrange(-limit, limit))
             for _ in range(columns)] for _ in range(rows)]


# ==============================================================================
# SEC-DED code
# ==============================================================================

class CodeTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(55)
        self.samples = [0, ope.mask(48), 0x555555555555, 0xAAAAAAAAAAAA]
        self.samples += [generator.getrandbits(48) for _ in range(12)]

    def test_columns(self):
        columns = ope.H_COLUMNS
        self.assertEqual(len(columns), 48)
        self.assertEqual(len(set(columns)), 48)
        self.assertEqual(columns[:5], [0x07, 0x0B, 0x0D, 0x0E, 0x13])
        self.assertEqual(columns[35:42], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F])
        for column in columns:
            self.assertEqual(bin(column).count("1") % 2, 1)
            self.assertNotEqual(column & (column - 1), 0)
            self.assertLess(column, 1 << 7)
        self.assertEqual([bin(column).count("1") for column in columns], [3] * 35 + [5] * 13)

    def test_clean_words(self):
        for data in self.samples:
            word = ope.encode(data)
            self.assertEqual(ope.syndrome(word), 0)
            self.assertEqual(ope.decode(word), (data, ope.NO_ERROR))

    def test_single_errors_corrected(self):
        for data in self.samples:
            word = ope.encode(data)
            for bit in range(ope.CODE_BITS):
                self.assertEqual(ope.decode(word ^ (1 << bit)), (data, ope.CORRECTED), f"bit {bit}")

    def test_double_errors_flagged(self):
        for data in self.samples:
            word = ope.encode(data)
            for first, second in itertools.combinations(range(ope.CODE_BITS), 2):
                damaged = word ^ (1 << first) ^ (1 << second)
                read_data = damaged & ope.mask(48)
                self.assertEqual(ope.decode(damaged), (read_data, ope.UNCORRECTABLE),
                                 f"bits {first} {second}")

    def test_unused_bits_ignored(self):
        for data in self.samples:
            word = ope.encode(data)
            for bit in range(ope.CODE_BITS, ope.STORED_BITS):
                self.assertEqual(ope.decode(ope.inject(word, bit)), (data, ope.NO_ERROR))

    def test_classify_every_syndrome(self):
        for value in range(1 << 7):
            status, bit = ope.classify(value)
            weight = bin(value).count("1")
            if value == 0:
                self.assertEqual(status, ope.NO_ERROR)
            elif weight == 1:
                self.assertEqual((status, bit), (ope.CORRECTED, None))
            elif value in ope.H_COLUMNS:
                self.assertEqual((status, bit), (ope.CORRECTED, ope.H_COLUMNS.index(value)))
            else:
                self.assertEqual((status, bit), (ope.UNCORRECTABLE, None))

    def test_known_words(self):
        self.assertEqual(ope.encode(0), 0)
        self.assertEqual(ope.encode(1), 1 | 0x07 << 48)
        self.assertEqual(ope.encode(1 << 47), 1 << 47 | 0x6B << 48)
        self.assertEqual(ope.check_bits(ope.mask(48)), 0x0C)
        self.assertEqual(ope.CHECK_MASKS[0], 0xDEF844B12CB7)
        self.assertEqual(ope.CHECK_MASKS[6], 0xFE07FFF00000)

    def test_listing_matches(self):
        listing = io.StringIO()
        ope.print_code(listing)
        columns = {}
        masks = {}
        for line in listing.getvalue().splitlines():
            fields = line.split()
            if fields[0] == "COLUMN":
                columns[int(fields[1][1:])] = int(fields[4], 16)
            elif fields[0] == "CHECK":
                masks[int(fields[1][1:])] = int(fields[4], 16)
                terms = {int(term[1:]) for term in fields[7:] if term != "^"}
                self.assertEqual(sum(1 << bit for bit in terms), masks[int(fields[1][1:])])
        self.assertEqual([columns[bit] for bit in range(48)], ope.H_COLUMNS)
        self.assertEqual([masks[row] for row in range(7)], ope.CHECK_MASKS)

    def test_injection(self):
        word = ope.encode(0x123456789ABC)
        self.assertEqual(ope.inject(word, 9, 9), word)
        self.assertEqual(ope.decode(ope.inject(word, 9)), (0x123456789ABC, ope.CORRECTED))
        self.assertEqual(ope.decode(ope.inject(word, 9, 50))[1], ope.UNCORRECTABLE)
        self.assertEqual(ope.decode(ope.inject(word, 9, 60)), (0x123456789ABC, ope.CORRECTED))

    def test_check_equations(self):
        for row in range(7):
            for bit in range(48):
                expected = ope.H_COLUMNS[bit] >> row & 1
                self.assertEqual(ope.CHECK_MASKS[row] >> bit & 1, expected)


# ==============================================================================
# Readout
# ==============================================================================

# Cases of the readout table in the specification, section 2.4. For s > 0
# the input is multiple * 2^(s-1) + offset.
TABLE_SHIFTED = [
    # multiple  offset  half up  half even
    (1,         0,      1,       0),
    (3,         0,      2,       2),
    (5,         0,      3,       2),
    (-1,        0,      0,       0),
    (-3,        0,      -1,      -2),
    (-5,        0,      -2,      -2),
    (253,       0,      127,     126),
    (255,       0,      128,     128),
    (-253,      0,      -126,    -126),
    (-255,      0,      -127,    -128),
    (1,         -1,     0,       0),
    (1,         1,      1,       1),
    (-1,        1,      0,       0),
    (-1,        -1,     -1,      -1),
    (5,         1,      3,       3),
    (-5,        -1,     -3,      -3),
    (6,         0,      3,       3),
    (-6,        0,      -3,      -3),
]

TABLE_SATURATION = [
    # multiple  offset  half up  half even
    (65533,     0,      32767,   32766),
    (65533,     1,      32767,   32767),
    (65534,     0,      32767,   32767),
    (65535,     -1,     32767,   32767),
    (65535,     0,      32767,   32767),
    (65536,     0,      32767,   32767),
    (-65535,    1,      -32767,  -32767),
    (-65535,    0,      -32767,  -32768),
    (-65536,    0,      -32768,  -32768),
    (-65537,    0,      -32768,  -32768),
    (-65537,    -1,     -32768,  -32768),
]

TABLE_UNSHIFTED = [
    # input     result of both designs
    (1,         1),
    (-1,        -1),
    (3,         3),
    (12345,     12345),
    (-12345,    -12345),
    (32767,     32767),
    (32768,     32767),
    (-32768,    -32768),
    (-32769,    -32768),
    (1 << 24,   32767),
    (-(1 << 24), -32768),
]

# Least I and Q of eight terms
LEAST_REAL = -(1 << 26) + (1 << 14)
LEAST_IMAG = -(1 << 26) + (1 << 15)

TABLE_EXTREMES = [
    # input       shift  half up  half even
    (LEAST_REAL,  0,     -32768,  -32768),
    (LEAST_IMAG,  0,     -32768,  -32768),
    (LEAST_REAL,  1,     -32768,  -32768),
    (LEAST_IMAG,  1,     -32768,  -32768),
]

TABLE_SHIFTS            = range(1, 16)
TABLE_SATURATION_SHIFTS = range(1, 11)


def table_cases():
    """(input, shift, half up, half even) for every row at every shift of its range."""
    cases = [(value, 0, result, result) for value, result in TABLE_UNSHIFTED]
    cases += TABLE_EXTREMES
    for rows, shifts in ((TABLE_SHIFTED, TABLE_SHIFTS), (TABLE_SATURATION, TABLE_SATURATION_SHIFTS)):
        for shift in shifts:
            for multiple, offset, half_up, half_even in rows:
                cases.append((multiple * (1 << (shift - 1)) + offset, shift, half_up, half_even))
    return cases


SPEC = Path(__file__).resolve().parent.parent / "doc" / "spec.rst"


def spec_expression(text, shift):
    """Value of a cell such as 65533h + 1 or -32767.5 + 2^-s."""
    if not re.fullmatch(r"[-+ 0-9.h^s]+", text):
        raise ValueError(f"unexpected cell {text!r}")
    text = text.replace("2^-s", "F(1, 2 ** s)").replace("^", " ** ")
    text = re.sub(r"(\d+)h", r"\1 * h", text)
    text = re.sub(r"(\d+\.\d+)", r"F('\1')", text)
    names = {"F": Fraction, "h": Fraction(1 << shift, 2), "s": shift, "__builtins__": {}}
    return Fraction(eval(text, names))


def spec_cases():
    """(input, shift, half up, half even) of the readout table in the specification, section 2.4."""
    section = SPEC.read_text().split("\n2.4  Readout\n", 1)[1].split("\n3  ", 1)[0]
    rows = re.findall(r"^(\S[^\n]*?)\s{2,}(\d+(?: to \d+)?)\s{2,}(\S+(?: [-+] \S+)?)\s{2,}"
                      r"(\S+(?: [-+] \S+)?)\s{2,}(-?\d+)\s{2,}(-?\d+)$", section, re.MULTILINE)
    cases = []
    for _, shifts, value, ratio, half_up, half_even in rows:
        first, _, last = shifts.partition(" to ")
        for shift in range(int(first), int(last or first) + 1):
            number = spec_expression(value, shift)
            if number.denominator != 1 or spec_expression(ratio, shift) != number / (1 << shift):
                raise ValueError(f"row {value} at shift {shift} does not match its x / 2^s")
            cases.append((int(number), shift, int(half_up), int(half_even)))
    return cases


def nearest_even(value, shift):
    """Independent reference: Fraction rounds ties to even."""
    return max(-32768, min(32767, round(Fraction(value, 1 << shift))))


def term_extremes():
    """Least and greatest I and Q of one term, over the corners of the 12-bit range."""
    corners = (-2048, 2047)
    terms = [ope.complex_multiply((a, b), (c, d))
             for a, b, c, d in itertools.product(corners, repeat=4)]
    real = [term[0] for term in terms]
    imag = [term[1] for term in terms]
    return min(real), max(real), min(imag), max(imag)


class ReadoutTableTest(unittest.TestCase):

    def test_specification_table(self):
        cases = spec_cases()
        self.assertEqual(len(cases), len(table_cases()))
        self.assertEqual(sorted(cases), sorted(table_cases()))

    def test_half_even_rows(self):
        for value, shift, _, expected in table_cases():
            self.assertEqual(ope.readout(value, shift, "half_even"), expected, f"x {value} s {shift}")

    def test_half_up_rows(self):
        for value, shift, expected, _ in table_cases():
            self.assertEqual(ope.readout(value, shift), expected, f"x {value} s {shift}")
            self.assertEqual(ope.readout(value, shift, "half_up"), expected, f"x {value} s {shift}")

    def test_rows_against_fraction(self):
        for value, shift, _, expected in table_cases():
            self.assertEqual(nearest_even(value, shift), expected, f"x {value} s {shift}")

    def test_rows_reachable(self):
        # Every row lies within the 28-bit input, and within the 2^26 that a product can reach
        for value, shift, _, _ in table_cases():
            self.assertLessEqual(abs(value), 1 << 26, f"x {value} s {shift}")

    def test_rows_cover_ties(self):
        # Each shift has ties of both signs with even and with odd quotient
        for shift in TABLE_SHIFTS:
            kinds = set()
            for value, case_shift, _, _ in table_cases():
                quotient, remainder = divmod(value, 1 << shift)
                if case_shift == shift and remainder == 1 << (shift - 1):
                    kinds.add((value > 0, quotient % 2))
            self.assertEqual(len(kinds), 4, f"shift {shift}")

    def test_modes_differ_only_at_even_ties(self):
        generator = random.Random(17)
        for _ in range(20000):
            shift = generator.randrange(1, 16)
            quotient = generator.randrange(-40000, 40000)
            remainder = generator.choice((0, 1, (1 << (shift - 1)) - 1, 1 << (shift - 1),
                                          (1 << (shift - 1)) + 1, (1 << shift) - 1))
            value = (quotient << shift) + remainder
            if not -(1 << 27) <= value < 1 << 27:
                continue
            up = ope.round_shift(value, shift, "half_up")
            even = ope.round_shift(value, shift, "half_even")
            tie_even = remainder == 1 << (shift - 1) and quotient % 2 == 0
            self.assertEqual(up - even, 1 if tie_even else 0, f"x {value} s {shift}")

    def test_half_even_against_fraction(self):
        generator = random.Random(18)
        for _ in range(4000):
            shift = generator.randrange(16)
            value = generator.randrange(-(1 << 27), 1 << 27)
            if shift and generator.randrange(2):
                value = (value >> shift << shift) + (1 << (shift - 1))
            self.assertEqual(ope.readout(value, shift, "half_even"), nearest_even(value, shift))

    def test_streams_in_either_mode(self):
        # c00 is 3 - 3j, so shift 1 meets the ties 1.5 and -1.5
        a_matrix = [[(1, -1)], [(3, 0)]]
        b_matrix = [[(3, 0), (0, 0)]]
        group = [(a_matrix, b_matrix)] * 4
        results = {}
        for rounding in ("half_up", "half_even"):
            _, beats = ope.cluster_streams([(1, [group])], rounding)
            field = beats[0][0] & ope.mask(32)
            results[rounding] = ope.unpack_element(field, 16)
        self.assertEqual(results["half_up"], (2, -1))
        self.assertEqual(results["half_even"], (2, -2))
        self.assertEqual(ope.cluster_streams([(1, [group])])[1], ope.cluster_streams([(1, [group])], "half_up")[1])

    def test_term_extremes(self):
        # I reaches -2^26 + 2^14 in eight terms, but Q reaches only -2^26 + 2^15
        low_real, high_real, low_imag, high_imag = term_extremes()
        self.assertEqual((8 * low_real, 8 * high_real), (LEAST_REAL, -LEAST_REAL))
        self.assertEqual((8 * low_imag, 8 * high_imag), (LEAST_IMAG, 1 << 26))

    def test_full_scale_block(self):
        # C is (-2^26 + 2^14) + 16384j, 4194304 + 4194304j, 32752 - 32768j and -32768
        a_column = [[(-2048, -2048)] * 8, [(16, 0)] + [(0, 0)] * 7]
        b_row = [[(2047, -2048), (-2048, 0)]] + [[(2047, -2048), (0, 0)]] * 7
        group = [(a_column, b_row)] * 4
        c_matrix = ope.product(a_column, b_row)
        self.assertEqual(c_matrix, [[(LEAST_REAL, 16384), (4194304, 4194304)], [(32752, -32768), (-32768, 0)]])
        expected = {0: 0x00008000_80007FF0_7FFF7FFF_40008000, 1: 0x0000C000_C0003FF8_7FFF7FFF_20008000}
        for shift, block in expected.items():
            for rounding in ("half_up", "half_even"):
                _, beats = ope.cluster_streams([(shift, [group])], rounding)
                self.assertEqual([beat for beat, _ in beats], [block | block << 128] * 2, f"s {shift} {rounding}")


class ReadoutTest(unittest.TestCase):

    def test_ties_positive(self):
        self.assertEqual(ope.readout(1, 1), 1)
        self.assertEqual(ope.readout(3, 1), 2)
        self.assertEqual(ope.readout(2, 2), 1)
        self.assertEqual(ope.readout(6, 2), 2)
        self.assertEqual(ope.readout(1 << 14, 15), 1)
        self.assertEqual(ope.readout(3 << 14, 15), 2)

    def test_ties_negative(self):
        self.assertEqual(ope.readout(-1, 1), 0)
        self.assertEqual(ope.readout(-3, 1), -1)
        self.assertEqual(ope.readout(-2, 2), 0)
        self.assertEqual(ope.readout(-6, 2), -1)
        self.assertEqual(ope.readout(-(1 << 14), 15), 0)
        self.assertEqual(ope.readout(-(3 << 14), 15), -1)

    def test_near_ties(self):
        self.assertEqual(ope.readout(5, 2), 1)
        self.assertEqual(ope.readout(7, 2), 2)
        self.assertEqual(ope.readout(-5, 2), -1)
        self.assertEqual(ope.readout(-7, 2), -2)

    def test_shift_zero(self):
        for value in (0, 1, -1, 12345, -12345, 32767, -32768):
            self.assertEqual(ope.readout(value, 0), value)
        self.assertEqual(ope.readout(32768, 0), 32767)
        self.assertEqual(ope.readout(-32769, 0), -32768)

    def test_saturation(self):
        top = (1 << 27) - 1
        bottom = -(1 << 27)
        self.assertEqual(ope.readout(top, 0), 32767)
        self.assertEqual(ope.readout(bottom, 0), -32768)
        self.assertEqual(ope.readout(65533, 1), 32767)
        self.assertEqual(ope.readout(65534, 1), 32767)
        self.assertEqual(ope.readout(65535, 1), 32767)
        self.assertEqual(ope.readout(-65536, 1), -32768)
        self.assertEqual(ope.readout(-65537, 1), -32768)
        self.assertEqual(ope.readout(-65538, 1), -32768)
        self.assertEqual(ope.readout(top, 11), 32767)
        self.assertEqual(ope.readout(bottom, 12), -32768)

    def test_shift_fifteen(self):
        self.assertEqual(ope.readout((1 << 27) - 1, 15), 4096)
        self.assertEqual(ope.readout(-(1 << 27), 15), -4096)
        self.assertEqual(ope.readout((1 << 14) - 1, 15), 0)
        self.assertEqual(ope.readout(-(1 << 14) - 1, 15), -1)

    def test_against_fraction(self):
        generator = random.Random(16)
        for _ in range(4000):
            value = generator.randrange(-(1 << 27), 1 << 27)
            shift = generator.randrange(16)
            exact = Fraction(value, 1 << shift) + Fraction(1, 2)
            expected = value if shift == 0 else exact.numerator // exact.denominator
            expected = max(-32768, min(32767, expected))
            self.assertEqual(ope.readout(value, shift), expected)

    def test_unknown_rounding(self):
        with self.assertRaises(ValueError):
            ope.readout(3, 1, "half_down")

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            ope.readout(1 << 27, 0)
        with self.assertRaises(ValueError):
            ope.readout(0, 16)


# ==============================================================================
# Arithmetic and stream formats
# ==============================================================================

class ArithmeticTest(unittest.TestCase):

    def test_product_against_direct(self):
        generator = random.Random(4)
        for rows, columns, depth in itertools.product((2, 4, 6, 8), (2, 4, 6, 8), (1, 3, 8)):
            a_matrix = random_matrix(generator, rows, depth)
            b_matrix = random_matrix(generator, depth, columns)
            result = ope.product(a_matrix, b_matrix)
            for i in range(rows):
                for j in range(columns):
                    total = sum(complex(*a_matrix[i][k]) * complex(*b_matrix[k][j]) for k in range(depth))
                    self.assertEqual(result[i][j], (int(total.real), int(total.imag)))

    def test_extreme_operands(self):
        low = -2048
        high = 2047
        cases = [((low, low), (low, high)), ((low, low), (low, low)), ((high, low), (low, high))]
        for a_element, b_element in cases:
            a_matrix = [[a_element] * 8 for _ in range(8)]
            b_matrix = [[b_element] * 8 for _ in range(8)]
            result = ope.product(a_matrix, b_matrix)
            expected = ope.complex_multiply(a_element, b_element)
            self.assertEqual(result[0][0], (8 * expected[0], 8 * expected[1]))
            self.assertLess(max(abs(part) for part in result[0][0]), 1 << 27)

    def test_element_packing(self):
        self.assertEqual(ope.pack_element((-1, 1)), 0x001FFF)
        self.assertEqual(ope.pack_element((-2048, 2047)), 0x7FF800)
        for element in ((0, 0), (-2048, 2047), (5, -7)):
            self.assertEqual(ope.unpack_element(ope.pack_element(element)), element)

    def test_command_word(self):
        self.assertEqual(ope.command_word(8, 8, 8, 15), 0x7FF)
        self.assertEqual(ope.command_word(2, 2, 1, 0), 0x000)
        self.assertEqual(ope.command_word(4, 6, 3, 2), 0x129)
        for shape in itertools.product((2, 4, 6, 8), (2, 4, 6, 8), range(1, 9), (0, 7, 15)):
            self.assertEqual(ope.command_fields(ope.command_word(*shape)), shape)

    def test_load_word_order(self):
        a_matrix = [[(10 * i + k, 0) for k in range(2)] for i in range(4)]
        b_matrix = [[(0, 10 * k + j) for j in range(6)] for k in range(2)]
        words = ope.load_words(a_matrix, b_matrix)
        self.assertEqual(len(words), ope.word_count(4, 6, 2))
        element = ope.pack_element
        expected = []
        for k in range(2):
            for block_row in range(2):
                expected.append(element(a_matrix[2 * block_row][k]) | element(a_matrix[2 * block_row + 1][k]) << 24)
        for k in range(2):
            for block_column in range(3):
                expected.append(element(b_matrix[k][2 * block_column]) | element(b_matrix[k][2 * block_column + 1]) << 24)
        self.assertEqual(words, expected)
        self.assertEqual(words[1], 20 | 30 << 24)
        self.assertEqual(words[4], element((0, 0)) | element((0, 1)) << 24)

    def test_word_location(self):
        self.assertEqual(ope.word_location(4, 6, 2, 0, 3, 1), (2, 96))
        self.assertEqual(ope.word_location(4, 6, 2, 3, 3, 1), (2, 96 + 1 * 2 + 1))
        self.assertEqual(ope.word_location(4, 6, 2, 4, 3, 1), (3, 96))
        self.assertEqual(ope.word_location(4, 6, 2, 9, 3, 1), (3, 96 + 1 * 3 + 2))
        self.assertEqual(ope.word_location(8, 8, 8, 63, 7, 0), (1, 224 + 31))

    def test_load_beats(self):
        generator = random.Random(7)
        group = [(random_matrix(generator, 2, 1), random_matrix(generator, 1, 4)) for _ in range(4)]
        beats = ope.load_beats(group)
        self.assertEqual(len(beats), 3)
        for lane, (a_matrix, b_matrix) in enumerate(group):
            words = ope.load_words(a_matrix, b_matrix)
            for beat, word in zip(beats, words):
                self.assertEqual((beat >> (64 * lane)) & ope.mask(64), word)

    def test_result_order(self):
        c_matrix = [[(100 * i + j, -(100 * i + j)) for j in range(4)] for i in range(4)]
        blocks = ope.result_blocks(c_matrix, 0)
        self.assertEqual(len(blocks), 4)
        for index, block in enumerate(blocks):
            block_row, block_column = divmod(index, 2)
            for r in range(2):
                for c in range(2):
                    value = 100 * (2 * block_row + r) + 2 * block_column + c
                    field = (block >> (32 * (2 * r + c))) & ope.mask(32)
                    self.assertEqual(ope.unpack_element(field, 16), (value, -value))

        tiles = [[[(tile, 0)] * 2 for _ in range(2)] for tile in range(4)]
        beats = ope.result_beats(tiles, 0)
        lanes = [[(beat >> (32 * part)) & ope.mask(16) for part in (0, 4)] for beat in beats]
        self.assertEqual(lanes, [[0, 1], [2, 3]])

    def test_cluster_streams(self):
        generator = random.Random(9)
        group = [(random_matrix(generator, 4, 2), random_matrix(generator, 2, 2)) for _ in range(4)]
        loads, results = ope.cluster_streams([(3, [group, group]), (0, [group])])
        self.assertEqual(len(loads), 3 * 6)
        self.assertEqual([last for _, last in results], [False] * 7 + [True] + [False, False, False, True])
        c_matrix = ope.product(*group[2])
        blocks = ope.result_blocks(c_matrix, 3)
        self.assertEqual(results[3][0] & ope.mask(128), blocks[1])


# ==============================================================================
# Cycle model
# ==============================================================================

class CycleModelTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.figures = {}
        cls.cycles = {}
        for macs in cycle_model.MAC_COUNTS:
            for name, batches, rule in cycle_model.WORKLOADS:
                cycles, figure, _ = cycle_model.simulate(batches, rule, mac_count=macs)
                cls.figures[name, macs] = figure
                cls.cycles[name, macs] = cycles

    @staticmethod
    def peak(macs):
        return cycle_model.LANES * macs

    def test_required_throughput(self):
        # The target of 12.8 for four MACs scales with the MAC count
        for macs in cycle_model.MAC_COUNTS:
            target = 0.8 * self.peak(macs)
            self.assertGreaterEqual(self.figures["macs_per_cycle", macs], target, macs)
            self.assertGreaterEqual(self.figures["alternating_macs_per_cycle", macs], target, macs)

    def test_peak_bounds(self):
        for (name, macs), figure in self.figures.items():
            self.assertLessEqual(figure, self.peak(macs), f"{name} macs {macs}")
        for macs in cycle_model.MAC_COUNTS:
            self.assertLessEqual(self.figures["k1_macs_per_cycle", macs], 8.0)
            self.assertGreaterEqual(self.figures["large_only_macs_per_cycle", macs], 0.9375 * self.peak(macs))

    def test_fixed_pair_rule(self):
        for macs in cycle_model.MAC_COUNTS:
            self.assertAlmostEqual(self.figures["fixed_pair_macs_per_cycle", macs],
                                   self.figures["macs_per_cycle", macs], delta=0.5)
        self.assertLess(self.figures["fixed_pair_alternating_macs_per_cycle", 4], 12.8)

        # With two MACs a load writes in the second cycle of every step, so the
        # fixed pair no longer loses the alternating order.
        self.assertAlmostEqual(self.figures["fixed_pair_alternating_macs_per_cycle", 2],
                               self.figures["alternating_macs_per_cycle", 2], delta=0.1)

    def test_four_mac_figures(self):
        expected = {
            "macs_per_cycle":                        14.976,
            "alternating_macs_per_cycle":            15.538,
            "fixed_pair_alternating_macs_per_cycle": 11.944,
            "k1_macs_per_cycle":                     7.802,
        }
        for name, figure in expected.items():
            self.assertAlmostEqual(self.figures[name, 4], figure, places=3, msg=name)

    def test_workload_sizes(self):
        for name, batches, _ in cycle_model.WORKLOADS:
            products = cycle_model.LANES * sum(batch[3] for batch in batches)
            self.assertGreaterEqual(products, 128, name)
        bench = cycle_model.WORKLOADS[0][1]
        self.assertEqual(bench[:2], [(4, 4, 4, 4), (8, 8, 8, 4)])

    def test_early_release(self):
        for macs in cycle_model.MAC_COUNTS:
            for name, batches, rule in cycle_model.WORKLOADS:
                for latency in (7, 12):
                    _, held, _ = cycle_model.simulate(batches, rule, latency, mac_count=macs)
                    _, early, _ = cycle_model.simulate(batches, rule, latency, early_release=True, mac_count=macs)
                    self.assertGreaterEqual(early, held - 0.05, f"{name} latency {latency} macs {macs}")

    def test_single_product_latency(self):
        words = 2
        upper_load = cycle_model.LOAD_LATENCY[-1]
        for macs in cycle_model.MAC_COUNTS:
            base, _, _ = cycle_model.simulate([(2, 2, 1, 1)], latency=7, mac_count=macs)
            for latency in (2, 4, 12):
                cycles, _, _ = cycle_model.simulate([(2, 2, 1, 1)], latency=latency, mac_count=macs)
                self.assertEqual(cycles - base, latency - 7)
            second_half = 4 // macs - 1
            self.assertEqual(base, upper_load + words + 7 + second_half + cycle_model.MERGE_LATENCY + 2)

    def test_step_cycles(self):
        # One 8x8x8 product per tile: 128 steps of one or two cycles each
        for macs in cycle_model.MAC_COUNTS:
            cycles, _, stats = cycle_model.simulate([(8, 8, 8, 1)], mac_count=macs)
            self.assertEqual(stats["steps"], cycle_model.LANES * 128)
            self.assertEqual(stats["held"], cycle_model.LANES * 128 * (4 // macs - 1))
            self.assertGreaterEqual(cycles, 64 + 128 * 4 // macs)
        with self.assertRaises(ValueError):
            cycle_model.simulate([(2, 2, 1, 1)], mac_count=3)

    def test_pair_selection(self):
        shapes = [(4, 4, 4), (8, 8, 8), (4, 4, 4), (8, 8, 8), (4, 4, 4)]
        tile = cycle_model.Tile(0, shapes, cycle_model.pair_by_balance, 7)
        for cycle in range(5):
            tile.accept(cycle)
        self.assertEqual([product.pair for product in tile.products], [0, 1, 0, 0, 1])

        tile = cycle_model.Tile(0, [(4, 4, 4)] * 4, cycle_model.pair_by_balance, 7)
        for cycle in range(4):
            tile.accept(cycle)
        self.assertEqual([product.pair for product in tile.products], [0, 1, 0, 1])

    def test_random_workloads(self):
        generator = random.Random(3)
        for _ in range(12):
            batches = []
            for _ in range(generator.randrange(2, 8)):
                shape = (generator.choice((2, 4, 6, 8)), generator.choice((2, 4, 6, 8)), generator.randrange(1, 9))
                batches.append(shape + (generator.randrange(1, 5),))
            for macs, rule, early in itertools.product(cycle_model.MAC_COUNTS, ("balance", "fixed"), (False, True)):
                # Younger products can run at most two blocks of eight steps
                # ahead of the oldest, and a slot held by an older block frees
                # within the latency.
                step_cycles = 4 // macs
                wait_bound = 2 * ope.DEPTH_MAX * step_cycles + cycle_model.LATENCY + step_cycles - 1
                cycles, figure, stats = cycle_model.simulate(batches, rule, early_release=early, mac_count=macs)
                steps = cycle_model.LANES * sum(r * c * k // 4 * g for r, c, k, g in batches)
                self.assertEqual(stats["steps"], steps)
                self.assertLessEqual(figure, self.peak(macs))
                self.assertLessEqual(stats["oldest_wait_max"], wait_bound)


if __name__ == "__main__":
    unittest.main()
