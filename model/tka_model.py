"""tka search reference model"""

from typing import Callable, NamedTuple, Sequence

TOKENS = 65536
LEVELS = 8
CANDIDATES = 512
SURVIVORS = 256
QUERY_ELEMENTS = 128
KEY_BYTES = 128
BEAT_BYTES = 32
TABLE_UNIT = 2048
ADDRESS_MASK = (1 << 40) - 1
SCORE_MIN = -32768
SCORE_MAX = 32767
SHIFT_MAX = 15


class HeadResult(NamedTuple):
    tokens: list
    index_error: bool
    read_error: bool


def chunk_size(level):
    return 128 >> level


def table_address(index_base, level):
    return (index_base + TABLE_UNIT * ((1 << level) - 1)) & ADDRESS_MASK


def pair_address(index_base, level, survivor):
    return (table_address(index_base, level) + 8 * survivor) & ADDRESS_MASK


def key_address(key_base, token):
    return (key_base + KEY_BYTES * token) & ADDRESS_MASK


def entry_is_well_formed(entry, candidate, level):
    return entry >> 16 == 0 and (entry & 0xFFFF) >> (7 - level) == candidate


def signed_byte(value):
    return value - 256 if value >= 128 else value


def dot_product(query, key):
    return sum(q * k for q, k in zip(query, key))


def scale(dot, shift):
    # Python's >> on a negative int rounds toward minus infinity, as the hardware's arithmetic shift does
    shifted = dot >> shift
    return max(SCORE_MIN, min(SCORE_MAX, shifted))


def decode_descriptor(beat):
    key_base = ((beat >> 7) & ((1 << 33) - 1)) << 7
    index_base = ((beat >> 69) & ((1 << 35) - 1)) << 5
    return key_base, index_base


def decode_query(beats):
    query = []
    for beat in beats:
        for i in range(32):
            query.append(signed_byte((beat >> (8 * i)) & 0xFF))
    return query


def read_bytes(read_byte, address, count):
    data = []
    for offset in range(count):
        value = read_byte((address + offset) & ADDRESS_MASK)
        if not 0 <= value <= 255:
            raise ValueError(f"read_byte(0x{address + offset:x}) gave {value}")
        data.append(value)
    return data


def check_arguments(query, shift, key_base, index_base):
    if len(query) != QUERY_ELEMENTS:
        raise ValueError(f"query has {len(query)} elements, not {QUERY_ELEMENTS}")
    if any(not -128 <= q <= 127 for q in query):
        raise ValueError("query element outside -128..127")
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError(f"shift {shift} outside 0..{SHIFT_MAX}")
    if key_base & 0x7F or not 0 <= key_base <= ADDRESS_MASK:
        raise ValueError(f"key base 0x{key_base:x} is not a 40-bit address with bits 6:0 zero")
    if index_base & 0x1F or not 0 <= index_base <= ADDRESS_MASK:
        raise ValueError(f"index base 0x{index_base:x} is not a 40-bit address with bits 4:0 zero")


def run_head(query: Sequence[int], shift: int,
             read_byte: Callable[[int], int], is_error: Callable[[int], bool],
             key_base: int, index_base: int) -> HeadResult:
    """Run one head and return its 256 tokens best first and the two STATUS error bits.

    read_byte(address) gives the memory byte at a 40-bit byte address. It must depend
    on the address alone and may be called for a byte any number of times.

    is_error(address) tells whether a beat answers with an error response (RRESP[1]
    set). It is called exactly once for every beat that the engine reads, with the
    address of the first byte that the engine takes from that beat:

    - an index read: the pair's address (ARADDR), once for each of the 256 survivors
      that enter rounds 1 to 7;
    - a key read of token t: key_base + 128 t + 32 b for beat b = 0..3, once for each of
      the 512 candidates of every round, 2048 calls a round.

    A head therefore makes 1,792 index calls and 16,384 key calls. Repeated reads of one
    address give repeated calls. The order of the calls is the model's own and differs
    from the engine's, so is_error must also depend on the address alone.
    """
    check_arguments(query, shift, key_base, index_base)

    index_error = False
    read_error = False

    # Start round 1 from survivors 0 to 255
    survivors = list(range(SURVIVORS))

    for level in range(LEVELS):

        # Pair children with their representative tokens
        candidates = []
        if level < LEVELS - 1:
            for survivor in survivors:
                address = pair_address(index_base, level, survivor)
                if is_error(address):
                    read_error = True
                data = read_bytes(read_byte, address, 8)
                for child in range(2):
                    entry = int.from_bytes(bytes(data[4 * child:4 * child + 4]), "little")
                    candidate = 2 * survivor + child
                    if not entry_is_well_formed(entry, candidate, level):
                        index_error = True
                    candidates.append((candidate, entry & 0xFFFF))
        else:
            for survivor in survivors:
                for child in range(2):
                    candidates.append((2 * survivor + child, 2 * survivor + child))

        # Score every candidate's key
        ranked = []
        for candidate, token in candidates:
            address = key_address(key_base, token)
            for beat in range(KEY_BYTES // BEAT_BYTES):
                if is_error((address + BEAT_BYTES * beat) & ADDRESS_MASK):
                    read_error = True
            key = [signed_byte(value) for value in read_bytes(read_byte, address, KEY_BYTES)]
            score = scale(dot_product(query, key), shift)
            ranked.append((-score, candidate))

        # Keep the best 256, ties to the lower candidate
        ranked.sort()
        survivors = [candidate for _, candidate in ranked[:SURVIVORS]]

    return HeadResult(survivors, index_error, read_error)
