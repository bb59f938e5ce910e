from .tx import burst_length, crc_matches

PASSES = 4
ITERATIONS_PER_PASS = 2


# imported on use, so that the test-vector writer and the stand-in tests can
# run without the bit-exact units
def units():
    from . import decoder, front_end
    return front_end, decoder


def decode_burst(i_list, q_list, K, f1, f2, window=16):
    front_end, decoder = units()
    length = burst_length(K)
    if len(i_list) != length or len(q_list) != length:
        raise ValueError(f"burst of {len(i_list)} samples, expected {length}")

    words = front_end.burst_words(i_list, q_list)
    ext1 = [0] * K
    ext2 = [0] * K
    ext2_valid = False
    half_iterations = 0
    early_stop = False
    nonzero = False
    passes = 0

    for pass_index in range(1, PASSES + 1):
        passes = pass_index
        segments = front_end.estimate(words, length, pass_index)
        llr_sys, llr_par, nonzero = front_end.equalize(words, segments, length, K)
        llr_par = list(llr_par)

        for iteration in range(ITERATIONS_PER_PASS):
            last_iteration = iteration == ITERATIONS_PER_PASS - 1

            # type 1, a priori from u_ext2 once this burst has written it
            result = decoder.half_iteration(
                1, K, f1, f2, window, llr_sys, llr_par, ext1,
                ext2 if ext2_valid else [0] * K,
                half_iterations == 0, last_iteration)
            half_iterations += 1
            ext1 = list(result["ext"])
            if last_iteration:
                llr_par = list(result["llr_par"])
            if result["crc_ok"] and nonzero:
                early_stop = True
                break

            result = decoder.half_iteration(
                2, K, f1, f2, window, llr_sys, llr_par, ext1, ext2,
                False, last_iteration)
            half_iterations += 1
            ext2 = list(result["ext"])
            ext2_valid = True
            if last_iteration:
                llr_par = list(result["llr_par"])

        if early_stop:
            break
        if pass_index < PASSES:
            words = front_end.soft_map(words, length, K, llr_sys, ext1,
                                       ext2, llr_par)

    # output sweep
    bits = list(decoder.decisions(llr_sys, ext1, ext2, ext2_valid))
    zero_input = not nonzero
    crc_ok = crc_matches(bits) and not zero_input
    return {
        "bits": bits,
        "tuser_fields": {
            "half_iterations_minus_one": half_iterations - 1,
            "zero_input": int(zero_input),
            "early_stop": int(early_stop),
            "crc_pass": int(crc_ok),
        },
        "passes": passes,
        "half_iterations": half_iterations,
        "early_stop": early_stop,
        "crc_ok": crc_ok,
        "zero_input": zero_input,
        "llr_sys": list(llr_sys),
        "ext1": ext1,
        "ext2": ext2,
        "ext2_valid": ext2_valid,
    }


def tuser(sequence, fields, last):
    value = (sequence & 0xFF) << 8
    value |= (fields["half_iterations_minus_one"] & 0xF) << 4
    value |= fields["zero_input"] << 3
    value |= fields["early_stop"] << 2
    if last:
        value |= fields["crc_pass"]
    return value


def beats(bits, K, sequence, fields):
    count = (K + 31) // 32
    result = []
    for b in range(count):
        data = 0
        for j in range(32):
            k = 32 * b + j
            if k < K and bits[k]:
                data |= 1 << j
        last = b == count - 1
        result.append((int(last), tuser(sequence, fields, last), data))
    return result
