import math

from .tx import is_known, known_value

SEGMENT_LENGTH = 16
SOFT_UNIT = 8
GAIN_LIMIT = 1023
LLR_LIMIT = 15
LLR_PRE_LIMIT = 1023
KNOWN_ENERGY = 2 * (3 * SOFT_UNIT) ** 2
SOFT_INDEX_LIMIT = 31
VALUES_PER_WORD = 6

# round(64 * tanh(m / 4)) for an a posteriori LLR magnitude m in half nats
TANH_TABLE = [
    0, 16, 30, 41, 49, 54, 58, 60, 62, 63, 63, 63, 64, 64, 64, 64,
    64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64,
]


def saturate(value, limit):
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def segment_count(length):
    return (length + SEGMENT_LENGTH - 1) // SEGMENT_LENGTH


def fields(word):
    return (signed(word, 10), signed(word >> 10, 10),
            signed(word >> 20, 6), signed(word >> 26, 6))


def sample_word(sample_i, sample_q, soft_i, soft_q):
    return ((sample_i & 0x3FF) | (sample_q & 0x3FF) << 10
            | (soft_i & 0x3F) << 20 | (soft_q & 0x3F) << 26)


def burst_words(i_list, q_list):
    words = []
    for i, (sample_i, sample_q) in enumerate(zip(i_list, q_list)):
        if is_known(i):
            axis_i, axis_q = known_value(i)
            words.append(sample_word(sample_i, sample_q, SOFT_UNIT * axis_i,
                                     SOFT_UNIT * axis_q))
        else:
            words.append(sample_word(sample_i, sample_q, 0, 0))
    return words


# segment word

def segment_word(gain_i, gain_q, shift, mantissa):
    return ((gain_i & 0x7FF) | (gain_q & 0x7FF) << 11
            | (mantissa - 32) << 22 | shift << 27)


def segment_fields(word):
    return (signed(word, 11), signed(word >> 11, 11),
            (word >> 27) & 0x1F, 32 + ((word >> 22) & 0x1F))


# arithmetic of the estimator

def gain(sum_i, sum_q, energy):
    lead = energy.bit_length() - 1
    normalized = energy << (14 - lead)
    reciprocal = ((1 << 26) - 1) // normalized
    shift = 7 + lead
    half = 1 << (shift - 1)
    return (saturate((sum_i * reciprocal + half) >> shift, GAIN_LIMIT),
            saturate((sum_q * reciprocal + half) >> shift, GAIN_LIMIT))


def normalize16(value):
    lead = value.bit_length() - 1
    if lead <= 15:
        return value << (15 - lead), lead
    return value >> (lead - 15), lead


def inverse_variance(numerator, denominator):
    if denominator <= 0:
        return 0, 63
    numerator_n, numerator_lead = normalize16(numerator)
    denominator_n, denominator_lead = normalize16(denominator)
    quotient = (numerator_n * 64) // denominator_n
    if quotient >= 64:
        mantissa = quotient >> 1
        exponent = 5 + denominator_lead - numerator_lead
    else:
        mantissa = quotient
        exponent = 6 + denominator_lead - numerator_lead
    shift = exponent - 10
    if shift < 0:
        return 0, 63
    if shift > 31:
        return 31, 32
    return shift, mantissa


def interpolation(i, segments):
    segment = i // SEGMENT_LENGTH
    offset = i % SEGMENT_LENGTH
    if offset < 8:
        if segment == 0:
            return 0, 0, 0
        return segment - 1, segment, 2 * offset + 17
    if segment == segments - 1:
        return segment, segment, 0
    return segment, segment + 1, 2 * offset - 15


def interpolate(i, gains):
    first, second, weight = interpolation(i, len(gains))
    (first_i, first_q), (second_i, second_q) = gains[first], gains[second]
    return (((32 - weight) * first_i + weight * second_i + 16) >> 5,
            ((32 - weight) * first_q + weight * second_q + 16) >> 5)


def sums(words, positions):
    sum_i = sum_q = energy = power = 0
    for p in positions:
        y_i, y_q, x_i, x_q = fields(words[p])
        sum_i += x_i * y_i + x_q * y_q
        sum_q += x_i * y_q - x_q * y_i
        energy += x_i * x_i + x_q * x_q
        power += y_i * y_i + y_q * y_q
    return sum_i, sum_q, energy, power


def known_residual(word, g_i, g_q):
    # |32 y - g x|^2 for a known symbol, whose |x|^2 is always 1152
    z_i, z_q, _, power = sums([word], [0])
    return 1024 * power - 64 * (g_i * z_i + g_q * z_q) + KNOWN_ENERGY * (g_i * g_i + g_q * g_q)


def estimate_known(words, length):
    segments = segment_count(length)
    known = [[i for i in range(SEGMENT_LENGTH * s, min(length, SEGMENT_LENGTH * (s + 1)))
              if is_known(i)] for s in range(segments)]
    records = [sums(words, positions) for positions in known]

    gains = []
    for s in range(segments):
        window = records[max(0, s - 1):min(segments, s + 2)]
        gains.append(gain(sum(r[0] for r in window), sum(r[1] for r in window),
                          sum(r[2] for r in window)))

    residual = 0
    count = 0
    for positions in known:
        for i in positions:
            residual += known_residual(words[i], *interpolate(i, gains))
            count += 1
    shift, mantissa = inverse_variance(1024 * count, residual)
    return [segment_word(g_i, g_q, shift, mantissa) for g_i, g_q in gains]


def estimate_soft(words, length):
    result = []
    for s in range(segment_count(length)):
        positions = range(SEGMENT_LENGTH * s, min(length, SEGMENT_LENGTH * (s + 1)))
        sum_i, sum_q, energy, power = sums(words, positions)
        g_i, g_q = gain(sum_i, sum_q, energy)
        residual = 32 * power - (g_i * sum_i + g_q * sum_q)
        shift, mantissa = inverse_variance(32 * len(positions), residual)
        result.append(segment_word(g_i, g_q, shift, mantissa))
    return result


def estimate(words, length, pass_index):
    if pass_index == 1:
        return estimate_known(words, length)
    return estimate_soft(words, length)


# equalizer

def llr(metric, shift, mantissa):
    scaled = saturate(metric >> shift, LLR_PRE_LIMIT)
    return saturate((scaled * mantissa + 512) >> 10, LLR_LIMIT)


def axis_metrics(projection, energy):
    doubled = 2 * projection
    if abs(doubled) <= energy:
        sign_metric = doubled
    elif doubled > 0:
        sign_metric = 2 * doubled - energy
    else:
        sign_metric = 2 * doubled + energy
    return sign_metric, energy - abs(doubled)


def equalize(words, seg_words, length, K):
    gains = [segment_fields(w)[:2] for w in seg_words]
    llr_sys = [0] * K
    llr_par = [0] * K
    n = 0
    for i in range(length):
        if is_known(i):
            continue
        y_i, y_q, _, _ = fields(words[i])
        g_i, g_q = interpolate(i, gains)
        _, _, shift, mantissa = segment_fields(seg_words[i // SEGMENT_LENGTH])
        projection_i = y_i * g_i + y_q * g_q
        projection_q = y_q * g_i - y_i * g_q
        energy = g_i * g_i + g_q * g_q
        sign_i, magnitude_i = axis_metrics(projection_i, energy)
        sign_q, magnitude_q = axis_metrics(projection_q, energy)
        llr_sys[2 * n] = llr(sign_i, shift, mantissa)
        llr_sys[2 * n + 1] = llr(sign_q, shift, mantissa)
        llr_par[2 * n] = llr(magnitude_i, shift, mantissa)
        llr_par[2 * n + 1] = llr(magnitude_q, shift, mantissa)
        n += 1
    if 2 * n != K:
        raise ValueError(f"burst of length {length} holds {n} data symbols, K = {K}")
    return llr_sys, llr_par, any(v != 0 for v in llr_sys)


# soft mapper

def soft_axis(sign_llr, magnitude_llr):
    sign_llr = saturate(sign_llr, SOFT_INDEX_LIMIT)
    t_sign = TANH_TABLE[abs(sign_llr)]
    t_magnitude = TANH_TABLE[abs(magnitude_llr)]
    if magnitude_llr < 0:
        t_magnitude = -t_magnitude
    value = (t_sign * (128 - t_magnitude) + 256) >> 9
    return -value if sign_llr < 0 else value


def soft_map(words, length, K, llr_sys, ext1, ext2, llr_par):
    if ext2 is None:
        ext2 = [0] * K
    result = list(words[:length])
    n = 0
    for i in range(length):
        if is_known(i):
            continue
        soft = []
        for v in (2 * n, 2 * n + 1):
            soft.append(soft_axis(llr_sys[v] + ext1[v] + ext2[v], llr_par[v]))
        y_i, y_q, _, _ = fields(words[i])
        result[i] = sample_word(y_i, y_q, soft[0], soft[1])
        n += 1
    return result


def pack_llrs(values):
    words = []
    for w in range((len(values) + VALUES_PER_WORD - 1) // VALUES_PER_WORD):
        word = 0
        for lane, value in enumerate(values[VALUES_PER_WORD * w:VALUES_PER_WORD * (w + 1)]):
            word |= (value & 0x1F) << (5 * lane)
        words.append(word)
    return words


def check_tanh_table():
    expected = [int(math.floor(64 * math.tanh(m / 4) + 0.5)) for m in range(32)]
    if expected != TANH_TABLE:
        raise AssertionError("soft mapper table differs from round(64 tanh(m/4))")
    return True
