#!/usr/bin/env python3
# =============================================================================
# dsf_model.py    Bit-exact reference model of the data set formatter
# =============================================================================

import argparse
import sys

# -----------------------------------------------------------------------------
# Format constants
# -----------------------------------------------------------------------------

ROWS              = 48
DATA_ROWS         = 40
COLUMNS           = 58
PARITY_BYTES      = 8
ROW_DATA_BYTES    = COLUMNS * 8                       # 464
ROW_BYTES         = ROW_DATA_BYTES + 2 * PARITY_BYTES   # 480
TRACKS            = 16
ROWS_PER_TRACK    = ROWS // TRACKS                    # 3
SET_CYCLES        = ROWS_PER_TRACK * ROW_BYTES * 8    # 11,520
HALFWORDS_PER_SET = DATA_ROWS * COLUMNS * 4           # 9,280
BANKS             = 8

FIELD_POLYNOMIAL = 0x11D
ALPHA            = 0x02

# -----------------------------------------------------------------------------
# GF(256) arithmetic
# -----------------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
for power in range(255, 512):
    EXP[power] = EXP[power - 255]
del value, power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % 255]


def poly_mul(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= gf_mul(a, b)
    return product


def poly_eval(coefficients, x):
    result = 0
    for coefficient in coefficients:
        result = gf_mul(result, x) ^ coefficient
    return result

# -----------------------------------------------------------------------------
# Reed-Solomon encoder
# -----------------------------------------------------------------------------

# Coefficients highest degree first, [1, g7, g6, ..., g0]
GENERATOR = [1]
for root in range(PARITY_BYTES):
    GENERATOR = poly_mul(GENERATOR, [1, gf_pow(ALPHA, root)])
del root


def rs_remainder(msg_bytes):
    remainder = [0] * PARITY_BYTES
    for symbol in msg_bytes:
        feedback = symbol ^ remainder[0]
        for i in range(PARITY_BYTES - 1):
            remainder[i] = remainder[i + 1] ^ gf_mul(feedback, GENERATOR[i + 1])
        remainder[PARITY_BYTES - 1] = gf_mul(feedback, GENERATOR[PARITY_BYTES])
    return remainder

# -----------------------------------------------------------------------------
# Words and bytes
# -----------------------------------------------------------------------------

def word_byte(word, lane):
    return (word >> (56 - 8 * lane)) & 0xFF


def word_bytes(word):
    return [word_byte(word, lane) for lane in range(8)]


def bytes_to_word(lanes):
    word = 0
    for byte in lanes:
        word = (word << 8) | byte
    return word

# -----------------------------------------------------------------------------
# Outer code
# -----------------------------------------------------------------------------

def encode_subset(words40x58):
    if len(words40x58) != DATA_ROWS:
        raise ValueError(f"expected {DATA_ROWS} data rows, got {len(words40x58)}")
    encoded = [list(row) for row in words40x58]
    for row in encoded:
        if len(row) != COLUMNS:
            raise ValueError(f"expected {COLUMNS} words a row, got {len(row)}")

    parity_rows = [[0] * COLUMNS for _ in range(PARITY_BYTES)]
    for column in range(COLUMNS):
        lanes = []
        for lane in range(8):
            message = [word_byte(encoded[row][column], lane) for row in range(DATA_ROWS)]
            lanes.append(rs_remainder(message))

        # Row 40 + i holds p(7 - i)
        for i in range(PARITY_BYTES):
            parity_rows[i][column] = bytes_to_word([lanes[lane][i] for lane in range(8)])

    return encoded + parity_rows

# -----------------------------------------------------------------------------
# Inner code and row layout
# -----------------------------------------------------------------------------

def row_bytes(words_row):
    data = []
    for word in words_row:
        data.extend(word_bytes(word))

    parity_a = rs_remainder(data[0::2])
    parity_b = rs_remainder(data[1::2])

    parity = []
    for i in range(PARITY_BYTES):
        parity.append(parity_a[i])
        parity.append(parity_b[i])
    return data + parity

# -----------------------------------------------------------------------------
# Track mapping
# -----------------------------------------------------------------------------

def track_rows(track, set_index):
    return [row for row in range(ROWS) if (row + set_index) % TRACKS == track]


def track_bytes(encoded_sets):
    result = []
    for set_index, encoded in enumerate(encoded_sets):
        rows = [row_bytes(encoded[row]) for row in range(ROWS)]
        tracks = []
        for track in range(TRACKS):
            stream = []
            for row in track_rows(track, set_index):
                stream.extend(rows[row])
            tracks.append(stream)
        result.append(tracks)
    return result


def bytes_to_bits(stream):
    bits = []
    for byte in stream:
        for bit in range(7, -1, -1):
            bits.append((byte >> bit) & 1)
    return bits


def track_bits(list_of_subsets):
    return [[bytes_to_bits(stream) for stream in tracks]
            for tracks in track_bytes(list_of_subsets)]

# -----------------------------------------------------------------------------
# Input packing
# -----------------------------------------------------------------------------

def halfwords_to_subsets(halfwords):
    if len(halfwords) % HALFWORDS_PER_SET:
        raise ValueError(f"{len(halfwords)} halfwords is not a whole number "
                         f"of sub data sets ({HALFWORDS_PER_SET} each)")
    for halfword in halfwords:
        if not 0 <= halfword <= 0xFFFF:
            raise ValueError(f"halfword out of range: {halfword:#x}")

    subsets = []
    for start in range(0, len(halfwords), HALFWORDS_PER_SET):
        block = halfwords[start:start + HALFWORDS_PER_SET]
        words = []
        for index in range(0, HALFWORDS_PER_SET, 4):
            word = 0
            for halfword in block[index:index + 4]:
                word = (word << 16) | halfword
            words.append(word)
        subsets.append([words[row * COLUMNS:(row + 1) * COLUMNS]
                        for row in range(DATA_ROWS)])
    return subsets

# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

def bank_location(row, column, half):
    if not (0 <= row < ROWS and 0 <= column < COLUMNS and half in (0, 1)):
        raise ValueError(f"no word ({row}, {column}) in half {half}")
    bank = (row + column) % BANKS
    address = (half << 9) | (row << 3) | (column >> 3)
    return bank, address

# -----------------------------------------------------------------------------
# File input and output
# -----------------------------------------------------------------------------

def is_comment(line):
    return line.startswith("#") or line.startswith("//")


def read_halfwords(path):
    halfwords = []
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or is_comment(text):
                continue
            if len(text) != 4:
                raise ValueError(f"{path}:{number}: expected 4 hex digits, got '{text}'")
            halfwords.append(int(text, 16))
    return halfwords


def write_tracks(path, streams, as_bits, header_lines):
    with open(path, "w", encoding="ascii") as handle:
        for line in header_lines:
            handle.write(f"// {line}\n")
        for tracks in streams:
            for stream in tracks:
                if as_bits:
                    text = "".join(str(bit) for bit in bytes_to_bits(stream))
                else:
                    text = "".join(f"{byte:02x}" for byte in stream)
                handle.write(text + "\n")

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Encode halfwords into the expected bits of the 16 tracks.",
        epilog="The output has one line for each sub data set and track, "
               "set-major, then track 0 to 15, each line being the "
               f"{ROWS_PER_TRACK * ROW_BYTES} bytes of that track as hex "
               f"(or its {SET_CYCLES} bits with --bits), first sent first.")
    parser.add_argument("input", help="hex file, one 4-digit halfword a line, "
                                      "'#' or '//' comment lines allowed")
    parser.add_argument("output", help="file of expected track data")
    parser.add_argument("--bits", action="store_true",
                        help="write 0 and 1 characters instead of hex bytes")
    arguments = parser.parse_args(argv)

    try:
        subsets = halfwords_to_subsets(read_halfwords(arguments.input))
    except (OSError, ValueError) as error:
        print(f"dsf_model: {error}", file=sys.stderr)
        return 1
    if not subsets:
        print("dsf_model: no halfwords in input", file=sys.stderr)
        return 1

    streams = track_bytes([encode_subset(words) for words in subsets])
    header = [f"Expected track data from {arguments.input}, "
              f"{len(subsets)} sub data sets x {TRACKS} tracks"]
    write_tracks(arguments.output, streams, arguments.bits, header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
