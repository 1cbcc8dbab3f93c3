"""Bit-exact reference model of raa_enc, the repeat-accumulate-accumulate row encoder."""

import argparse
import sys

P = 0xFFFF_FFFF_0000_0001
MASK64 = (1 << 64) - 1
EPSILON = (1 << 32) - 1

MESSAGE_LENGTH = 64
CODEWORD_LENGTH = 256
REPEAT = 4
BEATS_PER_GROUP = 256
MIN_LANES = 4
MAX_LANES = 8

MSG_WORD_MASK = 0x3F
MID_ADDR_SHIFT = 8
MID_ADDR_MASK = 0xFF
RESERVED_MASK = 0xFFFF_FFFF & ~(MSG_WORD_MASK | (MID_ADDR_MASK << MID_ADDR_SHIFT))


# field

def reduce(x):
    """Canonical residue of any 64-bit value (one subtraction is enough)."""
    if not 0 <= x <= MASK64:
        raise ValueError(f"not a 64-bit value: {x:#x}")
    return x - P if x >= P else x


def is_canonical(x):
    return 0 <= x < P


def add(a, b):
    return (a + b) % P


def add_hw(a, b):
    """Accumulator adder as built: pick a + b + (2^32 - 1) when it or a + b carries out."""
    s = a + b
    s_alt = s + EPSILON
    if s >> 64 or s_alt >> 64:
        return s_alt & MASK64
    return s


def add_case(a, b):
    """0: no wrap, 1: wraps without a 64-bit carry, 2: wraps with a 64-bit carry."""
    s = a + b
    if s >> 64:
        return 2
    if s >= P:
        return 1
    return 0


# generator and permutations

class SplitMix64:
    """splitmix64, the usual constants."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E37_79B9_7F4A_7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def element(self):
        """Uniform canonical element, redrawing outputs at or above p."""
        while True:
            x = self.next()
            if x < P:
                return x


def shuffle(n, rng):
    """Fisher-Yates from the top: for i = n-1 down to 1, swap entries i and next() mod (i+1)."""
    perm = list(range(n))
    for i in range(n - 1, 0, -1):
        j = rng.below(i + 1)
        perm[i], perm[j] = perm[j], perm[i]
    return perm


def permutations(seed):
    """pi1 then pi2 from one splitmix64 stream started at seed, and the stream for the data."""
    rng = SplitMix64(seed)
    pi1 = shuffle(CODEWORD_LENGTH, rng)
    pi2 = shuffle(CODEWORD_LENGTH, rng)
    return pi1, pi2, rng


def inverse(perm):
    inv = [None] * len(perm)
    for i, target in enumerate(perm):
        inv[target] = i
    return inv


def check_permutation(perm, n):
    if len(perm) != n or sorted(perm) != list(range(n)):
        raise ValueError(f"not a permutation of {n} entries")


def identity(n=CODEWORD_LENGTH):
    return list(range(n))


def reverse(n=CODEWORD_LENGTH):
    return list(range(n - 1, -1, -1))


# index table

def index_entry(msg_word, mid_addr, reserved=0):
    if reserved & ~RESERVED_MASK:
        raise ValueError(f"reserved value {reserved:#x} overlaps a field")
    return (msg_word & MSG_WORD_MASK) | ((mid_addr & MID_ADDR_MASK) << MID_ADDR_SHIFT) | reserved


def index_table(pi1, pi2):
    check_permutation(pi1, CODEWORD_LENGTH)
    check_permutation(pi2, CODEWORD_LENGTH)
    t = inverse(pi2)
    return [index_entry(pi1[i] >> 2, t[i]) for i in range(CODEWORD_LENGTH)]


def with_reserved(table, rng):
    """Same table with random values in every bit that the datapath ignores."""
    return [entry | (rng.next() & RESERVED_MASK) for entry in table]


def msg_word(entry):
    return entry & MSG_WORD_MASK


def mid_addr(entry):
    return (entry >> MID_ADDR_SHIFT) & MID_ADDR_MASK


# encoder from the definition

def prefix_sum(values):
    out = []
    acc = 0
    for x in values:
        acc = add(acc, x)
        out.append(acc)
    return out


def encode_row(message, pi1, pi2):
    """Repeat, permute by pi1, prefix-sum, permute by pi2, prefix-sum. Any message length."""
    n = REPEAT * len(message)
    check_permutation(pi1, n)
    check_permutation(pi2, n)
    m = [reduce(x) for x in message]
    u = [m[k // REPEAT] for k in range(n)]
    y = [u[pi1[i]] for i in range(n)]
    a = prefix_sum(y)
    z = [a[pi2[j]] for j in range(n)]
    return prefix_sum(z)


# encoder as the datapath does it

def accumulate(values):
    out = []
    acc = None
    for x in values:
        acc = x if acc is None else add_hw(acc, x)
        out.append(acc)
    return out


def stage1(message, table, bank=None):
    """Gather by bits 5:0, accumulate, scatter to bits 15:8 in position order.

    Returns the intermediate bank after the group, starting from bank (None entries
    are addresses whose contents are unknown).
    """
    if len(message) != MESSAGE_LENGTH or len(table) != CODEWORD_LENGTH:
        raise ValueError("message must hold 64 elements and the table 256 entries")
    m = [reduce(x) for x in message]
    a = accumulate([m[msg_word(entry)] for entry in table])
    mid = list(bank) if bank is not None else [None] * CODEWORD_LENGTH
    for i, entry in enumerate(table):
        mid[mid_addr(entry)] = a[i]
    return mid


def stage2(mid):
    """Read addresses 0..255 in order and accumulate."""
    for address, value in enumerate(mid):
        if value is None:
            raise ValueError(f"intermediate address {address} was not written and no earlier contents were given")
    return accumulate(mid)


def encode_row_table(message, table, stale=None):
    """stale holds what the intermediate bank had before the group (only read at unwritten addresses)."""
    return stage2(stage1(message, table, stale))


# groups

def check_lanes(lanes):
    if not MIN_LANES <= lanes <= MAX_LANES:
        raise ValueError(f"LANES must be {MIN_LANES}..{MAX_LANES}, got {lanes}")


def check_group(rows):
    check_lanes(len(rows))
    for row in rows:
        if len(row) != MESSAGE_LENGTH:
            raise ValueError("every row must hold 64 elements")
        for x in row:
            if not 0 <= x <= MASK64:
                raise ValueError(f"not a 64-bit value: {x:#x}")


def encode_group(rows, pi1, pi2):
    check_group(rows)
    return [encode_row(row, pi1, pi2) for row in rows]


def encode_group_table(rows, table, stale=None):
    """stale, if given, is one list of 256 earlier intermediate values per row."""
    check_group(rows)
    if stale is None:
        stale = [None] * len(rows)
    return [encode_row_table(row, table, old) for row, old in zip(rows, stale)]


def noncanon_count(rows):
    return sum(1 for row in rows for x in row if x >= P)


def random_group(rng, lanes):
    check_lanes(lanes)
    return [[rng.element() for _ in range(MESSAGE_LENGTH)] for _ in range(lanes)]


# formats

def group_to_beats(rows):
    """Beat 4w+k carries bits 16k+15..16k of element w, row r on bits 16r+15..16r."""
    check_group(rows)
    beats = []
    for w in range(MESSAGE_LENGTH):
        for k in range(REPEAT):
            beat = 0
            for r, row in enumerate(rows):
                beat |= ((row[w] >> (16 * k)) & 0xFFFF) << (16 * r)
            beats.append(beat)
    return beats


def beats_to_group(beats, lanes):
    check_lanes(lanes)
    if len(beats) != BEATS_PER_GROUP:
        raise ValueError("a group is 256 beats")
    rows = [[0] * MESSAGE_LENGTH for _ in range(lanes)]
    for b, beat in enumerate(beats):
        if beat >> (16 * lanes):
            raise ValueError(f"beat {b} is wider than {16 * lanes} bits")
        w, k = divmod(b, REPEAT)
        for r in range(lanes):
            rows[r][w] |= ((beat >> (16 * r)) & 0xFFFF) << (16 * k)
    return rows


def pack_lanes(values):
    word = 0
    for r, x in enumerate(values):
        word |= (x & MASK64) << (64 * r)
    return word


def unpack_lanes(word, lanes):
    return [(word >> (64 * r)) & MASK64 for r in range(lanes)]


def memory_word(rows, w):
    """Message bank word w, elements already reduced."""
    return pack_lanes([reduce(row[w]) for row in rows])


def output_words(codewords):
    return [pack_lanes([c[j] for c in codewords]) for j in range(CODEWORD_LENGTH)]


# worked example

def example_lines():
    message = [k + 1 for k in range(MESSAGE_LENGTH)]
    pi1 = identity()
    pi2 = reverse()
    u = [message[k // REPEAT] for k in range(CODEWORD_LENGTH)]
    y = [u[pi1[i]] for i in range(CODEWORD_LENGTH)]
    a = prefix_sum(y)
    z = [a[pi2[j]] for j in range(CODEWORD_LENGTH)]
    c = encode_row(message, pi1, pi2)
    table = index_table(pi1, pi2)
    if c != encode_row_table(message, table):
        raise AssertionError("table encoder disagrees on the example")

    def head(values, count=8):
        return ", ".join(str(x) for x in values[:count])

    return [
        "m[k] = k + 1 (k = 0..63), pi1 = identity, pi2(j) = 255 - j",
        f"u[0..7]   = {head(u)}",
        f"y[0..7]   = {head(y)}",
        f"a[0..7]   = {head(a)}",
        f"a[248..255] = {', '.join(str(x) for x in a[248:])}",
        f"z[0..7]   = {head(z)}",
        f"c[0..7]   = {head(c)}",
        f"c[255]    = {c[255]}",
        "index[0..3] = " + ", ".join(f"0x{e:08X}" for e in table[:4]),
        "index[252..255] = " + ", ".join(f"0x{e:08X}" for e in table[252:]),
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--example", action="store_true", help="print the worked example")
    args = parser.parse_args(argv)
    if not args.example:
        parser.print_usage()
        return 2
    for line in example_lines():
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
