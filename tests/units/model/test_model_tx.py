import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from prx_model import tx  # noqa: E402


def text_bits(text):
    return [(byte >> (7 - j)) & 1 for byte in text.encode() for j in range(8)]


def crc_by_division(bits):
    generator = (1 << 24) | tx.CRC24A_POLY
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value <<= 24
    for shift in range(value.bit_length() - 25, -1, -1):
        if value >> (shift + 24) & 1:
            value ^= generator << shift
    return [(value >> (23 - j)) & 1 for j in range(24)]


def crc_by_table(data):
    table = []
    for byte in range(256):
        register = byte << 16
        for _ in range(8):
            register <<= 1
            if register & 0x1000000:
                register ^= 0x1000000 | tx.CRC24A_POLY
        table.append(register)
    register = 0
    for byte in data:
        register = ((register << 8) & 0xFFFFFF) ^ table[(register >> 16) ^ byte]
    return [(register >> (23 - j)) & 1 for j in range(24)]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def test_crc_check_value():
    # CRC-24/LTE-A catalogue check value over the ASCII string 123456789
    assert bits_value(tx.crc24a(text_bits("123456789"))) == 0xCDE703
    assert bits_value(crc_by_table(b"123456789")) == 0xCDE703


def test_crc_single_one_is_generator():
    assert bits_value(tx.crc24a([1])) == 0x864CFB
    assert tx.crc24a([0] * 100) == [0] * 24


def test_crc_three_ways_agree():
    rng = np.random.default_rng(5)
    for length in (1, 7, 16, 24, 25, 100, 3048):
        bits = [int(b) for b in rng.integers(0, 2, length)]
        assert tx.crc24a(bits) == crc_by_division(bits)
        if length % 8 == 0:
            data = bytes(bits_value(bits[8 * n:8 * n + 8]) for n in range(length // 8))
            assert tx.crc24a(bits) == crc_by_table(data)


def test_crc_detects_a_flipped_bit():
    rng = np.random.default_rng(6)
    block = tx.information_block(104, rng)
    assert tx.crc_matches(block)
    for k in (0, 50, 79, 80, 103):
        flipped = list(block)
        flipped[k] ^= 1
        assert not tx.crc_matches(flipped)


def test_qpp_entries_are_permutations():
    assert len(tx.QPP_TABLE) >= 10
    for K in (40, 48, 56, 64, 72, 104, 512, 1024, 2048, 3072):
        f1, f2 = tx.qpp(K)
        order = sorted(tx.interleave_index(K, f1, f2, k) for k in range(K))
        assert order == list(range(K))
    assert tx.qpp(3072) == (47, 96)
    assert tx.qpp(40) == (3, 10)


def test_qpp_check_rejects_a_bad_pair():
    assert not tx.is_permutation(40, 3, 11)
    assert not tx.is_permutation(3072, 47, 95)
    saved = dict(tx.QPP_TABLE)
    try:
        tx.QPP_TABLE[40] = (4, 10)
        try:
            tx.qpp(40)
        except ValueError:
            pass
        else:
            raise AssertionError("a non-permutation pair was accepted")
    finally:
        tx.QPP_TABLE.clear()
        tx.QPP_TABLE.update(saved)


def trellis():
    # next state and parity for state s = 4 d1 + 2 d2 + d3 from the octal
    # generators, feedback 13 (1 + D^2 + D^3) and feedforward 15 (1 + D + D^3)
    table = {}
    for state in range(8):
        d1, d2, d3 = state >> 2 & 1, state >> 1 & 1, state & 1
        for u in (0, 1):
            w = u ^ d2 ^ d3
            table[state, u] = (4 * w + 2 * d1 + d2, w ^ d1 ^ d3)
    return table


def parity_by_trellis(bits):
    table = trellis()
    state = 0
    parity = []
    for u in bits:
        state, z = table[state, u]
        parity.append(z)
    return parity


def parity_by_recursion(bits):
    w = [0, 0, 0]
    parity = []
    for u in bits:
        w.append(u ^ w[-2] ^ w[-3])
        parity.append(w[-1] ^ w[-2] ^ w[-4])
    return parity


def test_encoder_against_state_machine():
    rng = np.random.default_rng(7)
    for K in (40, 48, 104, 2048, 3072):
        f1, f2 = tx.qpp(K)
        bits = tx.information_block(K, rng)
        x, p = tx.encode(bits, K, f1, f2)
        assert x == bits
        first = parity_by_trellis(bits)
        second = parity_by_trellis([bits[(f1 * k + f2 * k * k) % K] for k in range(K)])
        assert first == parity_by_recursion(bits)
        for k in range(K):
            assert p[k] == (first[k] if k % 2 == 0 else second[k])


def test_encoder_impulse():
    # impulse response of (1 + D + D^3) / (1 + D^2 + D^3) as a power series
    bits = [1] + [0] * 11
    assert parity_by_recursion(bits) == [1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0]
    assert parity_by_trellis(bits) == [1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0]


def test_burst_length():
    assert tx.burst_length(3072) == 1664
    assert tx.burst_length(40) == 47
    for K in tx.QPP_TABLE:
        layout = tx.burst_layout(K)
        assert len(layout) == tx.burst_length(K)
        assert layout[-1][0] == "data"


def test_layout_full_size():
    layout = tx.burst_layout(3072)
    known = [i for i, entry in enumerate(layout) if entry[0] != "data"]
    data = [entry[1] for entry in layout if entry[0] == "data"]
    assert len(known) == 128
    assert data == list(range(1536))
    assert known[:26] == list(range(26))
    assert known[26:] == [16 * s for s in range(2, 104)]
    assert (len(layout) + 15) // 16 == 104


def test_every_segment_holds_a_known_symbol():
    for K in tx.QPP_TABLE:
        layout = tx.burst_layout(K)
        for start in range(0, len(layout), 16):
            assert any(entry[0] != "data" for entry in layout[start:start + 16]), (K, start)


def test_known_values():
    assert [tx.known_value(i) for i in range(24)] == tx.SYNC_WORD
    assert all(abs(a) == 3 and abs(b) == 3 for a, b in tx.SYNC_WORD)
    assert tx.known_value(24) == (3, 3)
    assert tx.known_value(25) == (3, 3)
    assert tx.known_value(32) == (3, 3)
    assert tx.known_value(1648) == (3, 3)
    try:
        tx.known_value(26)
    except ValueError:
        pass
    else:
        raise AssertionError("symbol 26 is a data symbol")


def test_mapping():
    assert tx.axis_value(0, 1) == 3
    assert tx.axis_value(0, 0) == 1
    assert tx.axis_value(1, 0) == -1
    assert tx.axis_value(1, 1) == -3
    K = 40
    x = [0] * K
    p = [0] * K
    x[1], p[1] = 1, 1
    p[2] = 1
    x[3] = 1
    symbols = tx.map_symbols(x, p, K)
    assert symbols[26] == (1, -3)
    assert symbols[27] == (3, -1)
    assert symbols[32] == (3, 3)
    assert symbols[33] == (1, 1)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
