CRC24A_POLY = 0x864CFB

STATES = 8
METRIC_BITS = 10
METRIC_START = -256
LLR_LIMIT = 15
WINDOW_MIN = 16
WINDOW_MAX = 24
VALUES_PER_WORD = 6


def saturate(value, limit=LLR_LIMIT):
    return max(-limit, min(limit, value))


def wrap(value, bits=METRIC_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def transition(state, u):
    d1 = (state >> 2) & 1
    d2 = (state >> 1) & 1
    d3 = state & 1
    w = u ^ d2 ^ d3
    z = w ^ d1 ^ d3
    return (w << 2) | (d1 << 1) | d2, z


TRELLIS = [[transition(s, u) for u in (0, 1)] for s in range(STATES)]

# predecessor pairs of every state, as (state, u, z), lower state first
PREDECESSORS = [[] for _ in range(STATES)]
for _s in range(STATES):
    for _u in (0, 1):
        _next, _z = TRELLIS[_s][_u]
        PREDECESSORS[_next].append((_s, _u, _z))


def branch(u, z, a, p):
    return (a if u == 0 else 0) + (p if z == 0 else 0)


def select(first, second):
    # modulo compare of the hardware, first wins a tie
    return first if wrap(first - second) >= 0 else second


def forward_step(alpha, a, p):
    result = []
    for state in range(STATES):
        (s0, u0, z0), (s1, u1, z1) = PREDECESSORS[state]
        result.append(wrap(select(alpha[s0] + branch(u0, z0, a, p),
                                  alpha[s1] + branch(u1, z1, a, p))))
    return result


def backward_step(beta, a, p):
    result = []
    for state in range(STATES):
        (n0, z0), (n1, z1) = TRELLIS[state]
        result.append(wrap(select(beta[n0] + branch(0, z0, a, p),
                                  beta[n1] + branch(1, z1, a, p))))
    return result


def relative(metrics):
    return [wrap(m - metrics[0]) for m in metrics]


def step_output(alpha, beta_next, a, p):
    alpha_rel = relative(alpha)
    beta_rel = relative(beta_next)
    ext_best = [None, None]
    par_best = [None, None]
    for state in range(STATES):
        for u in (0, 1):
            next_state, z = TRELLIS[state][u]
            metric = alpha_rel[state] + beta_rel[next_state]
            e = metric + (p if z == 0 else 0)
            q = metric + (a if u == 0 else 0)
            if ext_best[u] is None or e > ext_best[u]:
                ext_best[u] = e
            if par_best[z] is None or q > par_best[z]:
                par_best[z] = q
    extrinsic = ext_best[0] - ext_best[1]
    parity = p + par_best[0] - par_best[1]
    return extrinsic, parity


def scale_extrinsic(extrinsic):
    return saturate((3 * extrinsic + 2) >> 2)


def siso(sys_llr, apriori, par_llr, par_used, window):
    """Max-log-MAP over one constituent trellis, in the hardware's windows.

    Returns (ext, par_out, bits) per step in step order.
    """
    if not WINDOW_MIN <= window <= WINDOW_MAX:
        raise ValueError(f"window length {window} outside {WINDOW_MIN}..{WINDOW_MAX}")
    K = len(sys_llr)
    a_list = [sys_llr[k] + apriori[k] for k in range(K)]
    p_list = [par_llr[k] if par_used[k] else 0 for k in range(K)]

    alpha = [0] + [METRIC_START] * (STATES - 1)
    alphas = []
    for k in range(K):
        alphas.append(alpha)
        alpha = forward_step(alpha, a_list[k], p_list[k])

    ext = [0] * K
    par_out = [0] * K
    bits = [0] * K
    windows = (K + window - 1) // window
    for n in range(windows):
        start = n * window
        stop = min(start + window, K)

        # warm-up over the next window from equal metrics
        beta = [0] * STATES
        for k in range(min(stop + window, K) - 1, stop - 1, -1):
            beta = backward_step(beta, a_list[k], p_list[k])

        for k in range(stop - 1, start - 1, -1):
            extrinsic, parity = step_output(alphas[k], beta, a_list[k], p_list[k])
            ext[k] = scale_extrinsic(extrinsic)
            par_out[k] = saturate(parity) if par_used[k] else par_llr[k]
            bits[k] = 1 if a_list[k] + ext[k] < 0 else 0
            beta = backward_step(beta, a_list[k], p_list[k])
    return ext, par_out, bits


def interleave_index(K, f1, f2, k):
    return (f1 * k + f2 * k * k) % K


def interleaver_addresses(K, f1, f2):
    """QPP addresses by the recursion of the hardware, as (word, lane)."""
    position = 0
    increment = (f1 + f2) % K
    step = (2 * f2) % K
    addresses = []
    for _ in range(K):
        addresses.append(divmod(position, VALUES_PER_WORD))
        position = (position + increment) % K
        increment = (increment + step) % K
    return addresses


def crc24a_remainder(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24A_POLY
    return register


def decisions(llr_sys, ext1, ext2, ext2_valid):
    K = len(llr_sys)
    return [1 if llr_sys[k] + ext1[k] + (ext2[k] if ext2_valid else 0) < 0 else 0
            for k in range(K)]


def half_iteration(kind, K, f1, f2, window, llr_sys, llr_par, ext1, ext2,
                   first_of_burst, last_iteration):
    if kind not in (1, 2):
        raise ValueError("half-iteration kind is 1 or 2")
    llr_par_out = list(llr_par[:K])

    if kind == 1:
        apriori = [0] * K if first_of_burst else list(ext2[:K])
        used = [k % 2 == 0 for k in range(K)]
        ext, par, bits = siso(llr_sys[:K], apriori, llr_par[:K], used, window)
        if last_iteration:
            llr_par_out = par
        crc_ok = crc24a_remainder(bits) == 0
        return {"ext": ext, "llr_par": llr_par_out, "crc_ok": crc_ok}

    order = [VALUES_PER_WORD * word + lane
             for word, lane in interleaver_addresses(K, f1, f2)]
    sys_in = [llr_sys[i] for i in order]
    apriori = [ext1[i] for i in order]
    used = [j % 2 == 1 for j in range(K)]
    ext_j, par, _ = siso(sys_in, apriori, llr_par[:K], used, window)
    ext = [0] * K
    for j, i in enumerate(order):
        ext[i] = ext_j[j]
    if last_iteration:
        llr_par_out = par
    return {"ext": ext, "llr_par": llr_par_out, "crc_ok": None}


def pack_words(values, words, fill=None):
    """Six 5-bit values to a word, value v in bits 5*(v mod 6) + 4 .. 5*(v mod 6)."""
    image = list(fill) if fill is not None else [0] * words
    for w in range((len(values) + VALUES_PER_WORD - 1) // VALUES_PER_WORD):
        word = 0
        for lane in range(VALUES_PER_WORD):
            v = VALUES_PER_WORD * w + lane
            if v < len(values):
                word |= (values[v] & 0x1F) << (5 * lane)
        image[w] = word
    return image


def unpack_words(image, count):
    values = []
    for v in range(count):
        field = (image[v // VALUES_PER_WORD] >> (5 * (v % VALUES_PER_WORD))) & 0x1F
        values.append(field - 32 if field & 0x10 else field)
    return values
