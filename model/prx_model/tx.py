# gCRC24A of 3GPP TS 36.212, section 5.1.1, without the D^24 term
CRC24A_POLY = 0x864CFB

# 3GPP TS 36.212, Table 5.1.3-3 (turbo code internal interleaver parameters),
# the rows for the block sizes that the receiver and its tests use
QPP_TABLE = {
    40: (3, 10),
    48: (7, 12),
    56: (19, 42),
    64: (7, 16),
    72: (7, 18),
    80: (11, 20),
    88: (5, 22),
    96: (11, 24),
    104: (7, 26),
    112: (41, 84),
    120: (103, 90),
    128: (15, 32),
    256: (15, 32),
    512: (31, 64),
    1024: (31, 64),
    1536: (71, 48),
    2048: (31, 64),
    2560: (39, 80),
    3072: (47, 96),
}

SYNC_WORD = [
    (3, 3), (-3, 3), (3, -3), (3, 3), (-3, -3), (3, -3), (-3, 3), (-3, -3),
    (3, 3), (3, -3), (-3, 3), (3, 3), (-3, -3), (-3, 3), (3, -3), (3, 3),
    (-3, 3), (-3, -3), (3, -3), (-3, 3), (3, 3), (-3, -3), (3, -3), (-3, 3),
]

PILOT = (3, 3)
SEGMENT_LENGTH = 16
MAX_K = 3072


def crc24a(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24A_POLY
    return [(register >> (23 - j)) & 1 for j in range(24)]


def crc_matches(bits):
    return crc24a(bits[:-24]) == list(bits[-24:])


def is_permutation(K, f1, f2):
    seen = bytearray(K)
    for k in range(K):
        seen[(f1 * k + f2 * k * k) % K] = 1
    return all(seen)


def qpp(K):
    if K not in QPP_TABLE:
        raise ValueError(f"no QPP entry for K = {K}")
    f1, f2 = QPP_TABLE[K]
    if not is_permutation(K, f1, f2):
        raise ValueError(f"QPP pair ({f1}, {f2}) is not a permutation of {K}")
    return f1, f2


def interleave_index(K, f1, f2, k):
    return (f1 * k + f2 * k * k) % K


# constituent encoder of 3GPP TS 36.212, section 5.1.3.2.1, left unterminated
def constituent_parity(bits):
    d1 = d2 = d3 = 0
    parity = []
    for u in bits:
        w = u ^ d2 ^ d3
        parity.append(w ^ d1 ^ d3)
        d1, d2, d3 = w, d1, d2
    return parity


def encode(bits, K, f1, f2):
    if len(bits) != K:
        raise ValueError("block length differs from K")
    x = [b & 1 for b in bits]
    z1 = constituent_parity(x)
    z2 = constituent_parity([x[interleave_index(K, f1, f2, k)] for k in range(K)])
    p = [z1[k] if k % 2 == 0 else z2[k] for k in range(K)]
    return x, p


def burst_length(K):
    if K % 2 or K < 40 or K > MAX_K:
        raise ValueError(f"unsupported K = {K}")
    data_after_pilots = K // 2 - 6
    full, rest = divmod(data_after_pilots, SEGMENT_LENGTH - 1)
    return 32 + SEGMENT_LENGTH * full + (rest + 1 if rest else 0)


def is_known(i):
    return i < 26 or i % SEGMENT_LENGTH == 0


def burst_layout(K):
    layout = []
    n = 0
    for i in range(burst_length(K)):
        if i < len(SYNC_WORD):
            layout.append(("sync", i))
        elif is_known(i):
            layout.append(("pilot",))
        else:
            layout.append(("data", n))
            n += 1
    if n != K // 2:
        raise AssertionError("burst layout does not hold K/2 data symbols")
    return layout


def known_value(i):
    if i < len(SYNC_WORD):
        return SYNC_WORD[i]
    if is_known(i):
        return PILOT
    raise ValueError(f"symbol {i} is a data symbol")


def axis_value(sign, magnitude):
    return (1 if sign == 0 else -1) * (1 if magnitude == 0 else 3)


def map_symbols(x, p, K):
    symbols = []
    for i, entry in enumerate(burst_layout(K)):
        if entry[0] == "data":
            n = entry[1]
            symbols.append((axis_value(x[2 * n], p[2 * n]),
                            axis_value(x[2 * n + 1], p[2 * n + 1])))
        else:
            symbols.append(known_value(i))
    return symbols


def information_block(K, rng):
    payload = [int(b) for b in rng.integers(0, 2, K - 24)]
    return payload + crc24a(payload)
