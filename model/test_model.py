# =============================================================================
# test_model.py    Tests of the reference model and its vectors
# =============================================================================

import os
import random

import pytest

import dsf_model as model
import gen_vectors

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                     os.pardir, "tests", "cases")

# -----------------------------------------------------------------------------
# Codeword checks
# -----------------------------------------------------------------------------

def syndromes(codeword):
    return [model.poly_eval(codeword, model.gf_pow(model.ALPHA, i))
            for i in range(model.PARITY_BYTES)]


def outer_codeword(encoded, column, lane):
    return [model.word_byte(encoded[row][column], lane) for row in range(model.ROWS)]


def inner_codewords(line):
    data = line[:model.ROW_DATA_BYTES]
    parity = line[model.ROW_DATA_BYTES:]
    return data[0::2] + parity[0::2], data[1::2] + parity[1::2]


def failing_codewords(encoded, lines):
    failures = []
    for column in range(model.COLUMNS):
        for lane in range(8):
            if any(syndromes(outer_codeword(encoded, column, lane))):
                failures.append(("outer", column, lane))
    for row, line in enumerate(lines):
        for name, codeword in zip("AB", inner_codewords(line)):
            if any(syndromes(codeword)):
                failures.append(("inner", row, name))
    return failures


def random_words(seed):
    generator = random.Random(seed)
    return [[generator.getrandbits(64) for _ in range(model.COLUMNS)]
            for _ in range(model.DATA_ROWS)]


@pytest.fixture(scope="module")
def encoded():
    return model.encode_subset(random_words(2024))


@pytest.fixture(scope="module")
def lines(encoded):
    return [model.row_bytes(words) for words in encoded]

# -----------------------------------------------------------------------------
# Field and generator
# -----------------------------------------------------------------------------

def test_gf_mul_by_hand():
    assert model.gf_mul(0x80, 0x02) == 0x1D
    assert model.gf_mul(0x02, 0x80) == 0x1D
    assert model.gf_mul(0x53, 0x00) == 0x00
    assert model.gf_mul(0x01, 0xA7) == 0xA7
    assert model.gf_mul(0x03, 0x04) == 0x0C

    # 0x8E x 0x02 = 0x11C, reduced by 0x11D
    assert model.gf_mul(0x8E, 0x02) == 0x01


def test_gf_mul_against_shift_and_add():
    def slow_mul(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & 0x100:
                a ^= model.FIELD_POLYNOMIAL
        return product

    for a in range(256):
        for b in range(0, 256, 7):
            assert model.gf_mul(a, b) == slow_mul(a, b)


def test_alpha_is_primitive():
    powers = {model.gf_pow(model.ALPHA, i) for i in range(255)}
    assert len(powers) == 255
    assert 0 not in powers


def test_small_generators_by_hand():
    # (x + 1)(x + 2) and (x + 1)(x + 2)(x + 4)
    assert model.poly_mul([1, 1], [1, 2]) == [1, 3, 2]
    assert model.poly_mul([1, 3, 2], [1, 4]) == [1, 7, 0x0E, 8]


def test_generator_polynomial():
    coefficients = model.GENERATOR
    print("g(x) coefficients, x^8 first:",
          " ".join(f"{value:02x}" for value in coefficients))

    assert len(coefficients) == 9
    assert coefficients[0] == 1
    for i in range(8):
        assert model.poly_eval(coefficients, model.gf_pow(model.ALPHA, i)) == 0
    assert model.poly_eval(coefficients, model.gf_pow(model.ALPHA, 8)) != 0
    assert coefficients == [0x01, 0xFF, 0x0B, 0x51, 0x36, 0xEF, 0xAD, 0xC8, 0x18]

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

def test_remainder_of_zero_and_generator():
    assert model.rs_remainder([0] * 40) == [0] * 8

    # x^8 mod g(x) is g(x) less its leading term
    assert model.rs_remainder([1]) == model.GENERATOR[1:]


def test_every_codeword_has_zero_syndromes(encoded, lines):
    assert len(encoded) == model.ROWS
    assert all(len(row) == model.COLUMNS for row in encoded)
    assert all(len(line) == model.ROW_BYTES for line in lines)
    assert failing_codewords(encoded, lines) == []


def test_data_rows_pass_through(encoded):
    assert encoded[:model.DATA_ROWS] == random_words(2024)


def test_corrupted_byte_is_detected(encoded, lines):
    row, column, lane = 17, 33, 5
    error = 0x5A

    # Same byte hit in the buffer and on the track
    corrupted_words = [list(words) for words in encoded]
    corrupted_words[row][column] ^= error << (56 - 8 * lane)
    corrupted_lines = [list(line) for line in lines]
    row_byte = column * 8 + lane
    corrupted_lines[row][row_byte] ^= error

    expected = [("outer", column, lane), ("inner", row, "AB"[row_byte % 2])]
    assert failing_codewords(corrupted_words, corrupted_lines) == expected


def test_corrupted_parity_is_detected(encoded, lines):
    corrupted_words = [list(words) for words in encoded]
    corrupted_words[47][0] ^= 1
    corrupted_lines = [list(line) for line in lines]
    corrupted_lines[3][model.ROW_BYTES - 1] ^= 0x80

    expected = [("outer", 0, 7), ("inner", 3, "B")]
    assert failing_codewords(corrupted_words, corrupted_lines) == expected


def test_outer_parity_row_order():
    words = random_words(7)
    encoded = model.encode_subset(words)
    message = [model.word_byte(words[row][12], 2) for row in range(model.DATA_ROWS)]
    parity = model.rs_remainder(message)
    assert [model.word_byte(encoded[40 + i][12], 2) for i in range(8)] == parity


def test_row_layout(encoded):
    line = model.row_bytes(encoded[5])
    assert len(line) == model.ROW_BYTES
    assert line[:8] == model.word_bytes(encoded[5][0])
    assert line[456:464] == model.word_bytes(encoded[5][57])

    data = line[:model.ROW_DATA_BYTES]
    parity_a = model.rs_remainder(data[0::2])
    parity_b = model.rs_remainder(data[1::2])
    assert line[464:466] == [parity_a[0], parity_b[0]]
    assert line[478:480] == [parity_a[7], parity_b[7]]

# -----------------------------------------------------------------------------
# Track mapping
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("set_index", range(17))
def test_track_mapping_is_a_partition(set_index):
    seen = []
    for track in range(model.TRACKS):
        rows = model.track_rows(track, set_index)
        assert len(rows) == model.ROWS_PER_TRACK
        assert rows == sorted(rows)
        assert all((row + set_index) % model.TRACKS == track for row in rows)
        seen.extend(rows)
    assert sorted(seen) == list(range(model.ROWS))


def test_track_streams(encoded):
    sets = [model.encode_subset(random_words(99)), encoded]
    bits = model.track_bits(sets)
    assert len(bits) == 2
    for set_index, tracks in enumerate(bits):
        assert len(tracks) == model.TRACKS
        for track, stream in enumerate(tracks):
            assert len(stream) == model.SET_CYCLES
            assert set(stream) <= {0, 1}

            # Track 1 of set 1 starts with row 0, most significant bit first
            if (set_index, track) == (1, 1):
                first_byte = model.word_byte(encoded[0][0], 0)
                assert stream[:8] == [(first_byte >> (7 - i)) & 1 for i in range(8)]


def test_halfword_packing():
    halfwords = list(range(model.HALFWORDS_PER_SET))
    words = model.halfwords_to_subsets(halfwords)[0]
    assert words[0][0] == 0x0000_0001_0002_0003
    assert words[0][57] == (228 << 48) | (229 << 32) | (230 << 16) | 231
    assert words[1][0] == (232 << 48) | (233 << 32) | (234 << 16) | 235

    with pytest.raises(ValueError):
        model.halfwords_to_subsets(halfwords[:-1])

# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("half", [0, 1])
def test_bank_map_is_injective(half):
    locations = {model.bank_location(row, column, half)
                 for row in range(model.ROWS) for column in range(model.COLUMNS)}
    assert len(locations) == model.ROWS * model.COLUMNS

    for bank, address in locations:
        assert 0 <= bank < model.BANKS
        assert address >> 9 == half
        assert (address >> 3) & 0x3F < model.ROWS

    per_bank = [sum(1 for bank, _ in locations if bank == b) for b in range(model.BANKS)]
    assert per_bank == [model.ROWS * model.COLUMNS // model.BANKS] * model.BANKS


def test_bank_map_footprint():
    addresses = {model.bank_location(row, column, half)[1]
                 for half in (0, 1)
                 for row in range(model.ROWS) for column in range(model.COLUMNS)}
    assert len(addresses) == 768


def test_rows_and_columns_spread_over_banks():
    for half in (0, 1):
        for row in range(model.ROWS):
            for start in range(0, 56, 8):
                banks = {model.bank_location(row, column, half)[0]
                         for column in range(start, start + 8)}
                assert len(banks) == model.BANKS
        for column in range(model.COLUMNS):
            for start in range(0, model.ROWS, 8):
                banks = {model.bank_location(row, column, half)[0]
                         for row in range(start, start + 8)}
                assert len(banks) == model.BANKS


def test_parity_words_of_a_column():
    for half in (0, 1):
        for column in range(model.COLUMNS):
            locations = [model.bank_location(40 + k, column, half) for k in range(8)]
            banks = [bank for bank, _ in locations]
            assert banks == [(k + column) % model.BANKS for k in range(8)]

            # Addresses differ only in row bits 2:0, held at address bits 5:3
            for k, (_, address) in enumerate(locations):
                assert address & ~0x38 == (half << 9) | (40 << 3) | (column >> 3)
                assert (address >> 3) & 7 == k

# -----------------------------------------------------------------------------
# Workload vectors
# -----------------------------------------------------------------------------

def test_lfsr_pattern():
    halfwords = gen_vectors.lfsr_halfwords(4)
    assert halfwords == [0xACE1, 0xE270, 0x7138, 0x389C]

    period = 1
    state = (0xACE1 >> 1) ^ (0xB400 if 0xACE1 & 1 else 0)
    while state != 0xACE1:
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        period += 1
    assert period == 65535


def read_data_lines(path):
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_vectors.py")
    return [line for line in lines if not line.startswith("//")]


def test_committed_vectors_match_model():
    halfwords = gen_vectors.lfsr_halfwords(gen_vectors.WORKLOAD_SETS
                                           * model.HALFWORDS_PER_SET)
    streams = gen_vectors.workload_streams(halfwords)

    assert read_data_lines(os.path.join(CASES, "workload_in.hex")) == \
        [f"{halfword:04x}" for halfword in halfwords]

    lines = read_data_lines(os.path.join(CASES, "workload_tracks.hex"))
    assert len(lines) == gen_vectors.WORKLOAD_SETS * model.TRACKS
    expected = ["".join(f"{byte:02x}" for byte in stream)
                for tracks in streams for stream in tracks]
    assert lines == expected
    assert all(len(line) == 2880 for line in lines)

    memory = read_data_lines(os.path.join(CASES, "workload_tracks.mem"))
    assert len(memory) == gen_vectors.WORKLOAD_SETS * model.TRACKS * 1440
    assert memory == [line[i:i + 2] for line in expected for i in range(0, 2880, 2)]


def test_command_line(tmp_path):
    halfwords = gen_vectors.lfsr_halfwords(model.HALFWORDS_PER_SET)
    source = tmp_path / "input.hex"
    source.write_text("# pattern\n" + "\n".join(f"{h:04x}" for h in halfwords) + "\n")

    output = tmp_path / "tracks.txt"
    assert model.main([str(source), str(output), "--bits"]) == 0
    lines = [line for line in output.read_text().splitlines()
             if not line.startswith("//")]
    subsets = model.halfwords_to_subsets(halfwords)
    expected = model.track_bits([model.encode_subset(words) for words in subsets])
    assert lines == ["".join(map(str, stream)) for stream in expected[0]]

    short = tmp_path / "short.hex"
    short.write_text("ace1\n")
    assert model.main([str(short), str(tmp_path / "none.txt")]) == 1
