"""tka reference model tests"""

import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import tka_model as model  # noqa: E402

KEY_BASE = 0x20_0000_0000
INDEX_BASE = 0x10_0000_0000
TABLE_BYTES = model.TABLE_UNIT * ((1 << 7) - 1)
KEY_REGION = model.TOKENS * model.KEY_BYTES


def first_token(level, candidate):
    return candidate * model.chunk_size(level)


def last_token(level, candidate):
    return (candidate + 1) * model.chunk_size(level) - 1


def uniform_key(value):
    return [value] * model.KEY_BYTES


class Memory:
    """Sparse memory holding the index tables and keys of one head."""

    def __init__(self, entry=first_token, key=lambda token: uniform_key(0), errors=()):
        self.entry = entry
        self.key = key
        self.errors = set(errors)
        self.keys = {}
        self.error_calls = []

    def table_entry(self, offset):
        level = 0
        while offset >= model.TABLE_UNIT * ((2 << level) - 1):
            level += 1
        relative = offset - model.TABLE_UNIT * ((1 << level) - 1)
        value = self.entry(level, relative // 4)
        return (value >> (8 * (relative % 4))) & 0xFF

    def read_byte(self, address):
        if INDEX_BASE <= address < INDEX_BASE + TABLE_BYTES:
            return self.table_entry(address - INDEX_BASE)
        if KEY_BASE <= address < KEY_BASE + KEY_REGION:
            token, element = divmod(address - KEY_BASE, model.KEY_BYTES)
            if token not in self.keys:
                self.keys[token] = [value & 0xFF for value in self.key(token)]
            return self.keys[token][element]
        return 0

    def is_error(self, address):
        self.error_calls.append(address)
        return address in self.errors

    def run(self, query, shift):
        return model.run_head(query, shift, self.read_byte, self.is_error, KEY_BASE, INDEX_BASE)


def unit_query(element=0):
    query = [0] * model.QUERY_ELEMENTS
    query[element] = 1
    return query


def key_with_first(values, default=0, rest=0):
    def key(token):
        values_of_token = [rest] * model.KEY_BYTES
        values_of_token[0] = values.get(token, default)
        return values_of_token
    return key


def key_reads(memory):
    return {(address - KEY_BASE) // model.KEY_BYTES
            for address in memory.error_calls
            if KEY_BASE <= address < KEY_BASE + KEY_REGION}


def index_reads(memory):
    return {address for address in memory.error_calls
            if INDEX_BASE <= address < INDEX_BASE + TABLE_BYTES}


def check_status(result, index_error, read_error):
    assert result.index_error is index_error, f"index_error {result.index_error}"
    assert result.read_error is read_error, f"read_error {result.read_error}"


# Hand-checked head
def test_hand_case():
    # Tables point at each chunk's last token, so tokens 65535 and 40959 (the last of chunk 319
    # at level 0) represent their chunk at every level. Token 0 is seen only in round 8, where
    # -1 >> 2 must stay -1 and drop it behind the tokens that score 0.
    scores = {65535: 100, 40959: 50, 0: -1}
    memory = Memory(entry=last_token, key=key_with_first(scores, rest=77))
    result = memory.run(unit_query(), 2)
    assert result.tokens == [65535, 40959] + list(range(1, 255)), result.tokens[:8]
    check_status(result, False, False)


# Ties
def test_all_keys_equal():
    query = [(7 * i) % 256 - 128 for i in range(model.QUERY_ELEMENTS)]
    memory = Memory(key=lambda token: uniform_key(3))
    result = memory.run(query, 4)
    assert result.tokens == list(range(256)), result.tokens[:8]
    check_status(result, False, False)


def test_ties_in_upper_half():
    memory = Memory(key=lambda token: [5 if token >= 32768 else 0] + [0] * 127)
    result = memory.run(unit_query(), 0)
    assert result.tokens == list(range(32768, 33024)), result.tokens[:8]


# Score arithmetic
def test_dot_product_extremes():
    assert model.dot_product([-128] * 128, [-128] * 128) == 2097152
    assert model.dot_product([-128] * 128, [127] * 128) == -2080768
    assert model.dot_product([127] * 128, [127] * 128) == 2064512


def test_saturation():
    assert model.scale(32767, 0) == 32767
    assert model.scale(32768, 0) == 32767
    assert model.scale(2097152, 0) == 32767
    assert model.scale(2097152, 6) == 32767
    assert model.scale(2097152, 7) == 16384
    assert model.scale(-32768, 0) == -32768
    assert model.scale(-32769, 0) == -32768
    assert model.scale(-2080768, 0) == -32768
    assert model.scale(-2080768, 5) == -32768
    assert model.scale(-2080768, 6) == -32512


def test_shift_rounds_toward_minus_infinity():
    assert model.scale(5, 2) == 1
    assert model.scale(-5, 2) == -2
    assert model.scale(-1, 1) == -1
    assert model.scale(-3, 1) == -2
    assert model.scale(-4, 1) == -2
    assert model.scale(-1, 15) == -1
    assert model.scale(-32768, 15) == -1
    assert model.scale(-32769, 15) == -2
    assert model.scale(32767, 15) == 0
    assert model.scale(2097152, 15) == 64
    assert model.scale(-2080768, 15) == -64


def test_saturation_in_a_head():
    # With a query of -128, a key of k scores -16384 k: token 300 (k = -128) and token 200
    # (k = -2) both clamp to 32767, tokens 5 to 7 (k = 127) clamp to -32768 like the rest (k = 2).
    values = {300: -128, 200: -2, 5: 127, 6: 127, 7: 127}
    memory = Memory(key=lambda token: uniform_key(values.get(token, 2)))
    result = memory.run([-128] * model.QUERY_ELEMENTS, 0)
    expected = [200, 300] + list(range(0, 200)) + list(range(201, 255))
    assert result.tokens == expected, result.tokens[:8]


def test_shift_0_and_15_in_a_head():
    # Odd tokens below 200 score -128 before the shift, token 401 scores 128, and all others 0.
    # Every representative of rounds 1 to 7 is even, so round 8 sees tokens 0 to 511.
    def value(token):
        if token == 401:
            return 1
        if token < 200 and token % 2:
            return -1
        return 0

    memory = Memory(key=lambda token: uniform_key(value(token)))
    evens = list(range(0, 200, 2))
    at_0 = memory.run([1] * model.QUERY_ELEMENTS, 0)
    assert at_0.tokens == [401] + evens + list(range(200, 355)), at_0.tokens[:8]
    at_15 = memory.run([1] * model.QUERY_ELEMENTS, 15)
    assert at_15.tokens == evens + list(range(200, 356)), at_15.tokens[:8]


# Index check
def test_entry_check_bounds():
    assert model.entry_is_well_formed(0, 0, 0)
    assert model.entry_is_well_formed(127, 0, 0)
    assert not model.entry_is_well_formed(128, 0, 0)
    assert model.entry_is_well_formed(128, 1, 0)
    assert not model.entry_is_well_formed(127, 1, 0)
    assert model.entry_is_well_formed(201, 100, 6)
    assert not model.entry_is_well_formed(202, 100, 6)
    assert model.entry_is_well_formed(65535, 32767, 6)
    assert not model.entry_is_well_formed(0x0001_0000, 0, 0)
    assert not model.entry_is_well_formed(0x8000_0000 | 200, 100, 6)


def test_index_with_upper_bits():
    # Chunk 300's entry carries junk in bits 31:16 above a token of its own chunk.
    bad_entry = 0xABCD_0000 | (300 * 128 + 5)

    def entry(level, candidate):
        if level == 0 and candidate == 300:
            return bad_entry
        return first_token(level, candidate)

    memory = Memory(entry=entry, key=key_with_first({38405: 50}))
    result = memory.run(unit_query(), 0)
    check_status(result, True, False)
    assert 38405 in key_reads(memory)
    assert model.key_address(KEY_BASE, bad_entry) not in memory.error_calls
    assert model.pair_address(INDEX_BASE, 1, 300) in index_reads(memory)
    assert result.tokens == list(range(256)), result.tokens[:8]


def test_index_outside_its_chunk():
    # Chunk 400 (tokens 51200 to 51327) names token 60000. Its key is fetched and scores
    # best, the candidate stays chunk 400, and its children lead to token 51200.
    def entry(level, candidate):
        if level == 0 and candidate == 400:
            return 60000
        return first_token(level, candidate)

    memory = Memory(entry=entry, key=key_with_first({60000: 50, 51200: 30}))
    result = memory.run(unit_query(), 0)
    check_status(result, True, False)
    assert 60000 in key_reads(memory)
    assert model.pair_address(INDEX_BASE, 1, 400) in index_reads(memory)
    assert model.pair_address(INDEX_BASE, 1, 468) not in index_reads(memory)
    assert result.tokens == [51200] + list(range(255)), result.tokens[:8]


# Error responses
def test_error_on_key_beat():
    scores = {65535: 100, 40959: 50, 0: -1}
    errors = [model.key_address(KEY_BASE, 65535) + 96]
    memory = Memory(entry=last_token, key=key_with_first(scores, rest=77), errors=errors)
    result = memory.run(unit_query(), 2)
    check_status(result, False, True)
    assert result.tokens == [65535, 40959] + list(range(1, 255)), result.tokens[:8]


def test_error_on_index_beat():
    errors = [model.pair_address(INDEX_BASE, 3, 5)]
    memory = Memory(errors=errors)
    result = memory.run(unit_query(), 0)
    check_status(result, False, True)
    assert result.tokens == list(range(256))


def test_error_on_unread_beat():
    errors = [model.key_address(KEY_BASE, 65000), model.pair_address(INDEX_BASE, 6, 40000)]
    memory = Memory(errors=errors)
    result = memory.run(unit_query(), 0)
    check_status(result, False, False)


# Addresses
def test_table_addresses():
    offsets = [model.table_address(INDEX_BASE, level) - INDEX_BASE for level in range(7)]
    assert offsets == [0, 2048, 6144, 14336, 30720, 63488, 129024]
    assert model.pair_address(INDEX_BASE, 2, 5) == INDEX_BASE + 6144 + 40
    assert model.key_address(KEY_BASE, 3) == KEY_BASE + 384
    assert model.key_address(0xFF_FFFF_FF80, 1) == 0


def test_reads_of_a_head():
    # Every round of a tie keeps survivors 0 to 255, so each round reads the same pairs.
    memory = Memory()
    memory.run(unit_query(), 0)
    expected = Counter()
    for level in range(8):
        if level < 7:
            for survivor in range(256):
                expected[model.pair_address(INDEX_BASE, level, survivor)] += 1
        for candidate in range(512):
            address = model.key_address(KEY_BASE, first_token(level, candidate))
            for beat in range(4):
                expected[address + 32 * beat] += 1
    assert len(memory.error_calls) == 7 * 256 + 8 * 512 * 4 == 18176
    assert Counter(memory.error_calls) == expected


def test_byte_lanes():
    # The memory is built as 32-byte beats, so a pair read takes lanes ARADDR[4:0] to +7.
    # Survivor 150's pair lies at +1200, in lanes 16 to 23 of its beat. Its odd entry names
    # token 38593 of chunk 301, whose key wins round 1, so chunk 301 asks for its own pair
    # at level 1.
    def beat(address):
        offset = address - INDEX_BASE
        if not 0 <= offset < model.TABLE_UNIT:
            return None
        data = bytearray(32)
        for lane in range(0, 32, 4):
            candidate = (offset + lane) // 4
            token = 38593 if candidate == 301 else first_token(0, candidate)
            data[lane:lane + 4] = token.to_bytes(4, "little")
        return data

    memory = Memory(key=key_with_first({38593: 9}))
    plain_read = memory.read_byte

    def read_byte(address):
        data = beat(address & ~31)
        if data is None:
            return plain_read(address)
        return data[address & 31]

    result = model.run_head(unit_query(), 0, read_byte, memory.is_error, KEY_BASE, INDEX_BASE)
    assert model.pair_address(INDEX_BASE, 0, 150) & 31 == 16
    check_status(result, False, False)
    assert 38593 in key_reads(memory)
    assert model.pair_address(INDEX_BASE, 1, 301) in index_reads(memory)
    assert result.tokens == list(range(256)), result.tokens[:8]


# Port formats
def test_decode_descriptor():
    junk = (0x55 << 0) | (0x1234567 << 40) | (0xABCDEF << 104) | (1 << 255)
    beat = junk | (0x12_3456_7880 >> 7) << 7 | (0x0F_EDCB_A9E0 >> 5) << 69
    assert model.decode_descriptor(beat) == (0x12_3456_7880, 0x0F_EDCB_A9E0)


def test_decode_query():
    beats = [sum(((32 * b + i) % 256) << (8 * i) for i in range(32)) for b in range(4)]
    query = model.decode_query(beats)
    assert query[0] == 0
    assert query[127] == 127
    assert query[33] == 33
    beats = [0xFF | (0x80 << 248), 0, 0, 0x7F << 8]
    query = model.decode_query(beats)
    assert query[0] == -1
    assert query[31] == -128
    assert query[97] == 127


def test_arguments_rejected():
    memory = Memory()
    bad_calls = [
        ([0] * 127, 0, KEY_BASE, INDEX_BASE),
        ([128] + [0] * 127, 0, KEY_BASE, INDEX_BASE),
        ([0] * 128, 16, KEY_BASE, INDEX_BASE),
        ([0] * 128, 0, KEY_BASE + 64, INDEX_BASE),
        ([0] * 128, 0, KEY_BASE, INDEX_BASE + 16),
        ([0] * 128, 0, 1 << 40, INDEX_BASE),
    ]
    for query, shift, key_base, index_base in bad_calls:
        try:
            model.run_head(query, shift, memory.read_byte, memory.is_error, key_base, index_base)
        except ValueError:
            continue
        raise AssertionError(f"accepted shift {shift}, bases 0x{key_base:x} 0x{index_base:x}")


# Random head
def test_random_head_order():
    def mix(value):
        value = (value + 0x9E3779B97F4A7C15) & 0xFFFF_FFFF_FFFF_FFFF
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFF_FFFF_FFFF_FFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFF_FFFF_FFFF_FFFF
        return value ^ (value >> 31)

    def key(token):
        return [mix(token * 128 + i) % 256 - 128 for i in range(128)]

    def entry(level, candidate):
        return first_token(level, candidate) + mix(candidate + (level << 20)) % model.chunk_size(level)

    query = [mix(1000 + i) % 256 - 128 for i in range(128)]
    memory = Memory(entry=entry, key=key)
    start = time.perf_counter()
    result = memory.run(query, 9)
    print(f"  random head took {time.perf_counter() - start:.2f} s")
    check_status(result, False, False)
    assert len(set(result.tokens)) == 256

    # Recompute the survivors' scores from the keys
    scores = [model.scale(sum(q * k for q, k in zip(query, key(token))), 9) for token in result.tokens]
    for position in range(255):
        higher = scores[position] > scores[position + 1]
        tie = scores[position] == scores[position + 1] and result.tokens[position] < result.tokens[position + 1]
        assert higher or tie, f"position {position}: {scores[position:position + 2]}"
    assert scores[0] > scores[-1]


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"{name} FAILED: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"{name} passed", flush=True)
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
