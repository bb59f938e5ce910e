import numpy as np

SAMPLE_MAX = 511
SAMPLE_MIN = -512

# mean energy of a 16QAM data symbol with axis values +-1 and +-3
SYMBOL_ENERGY = 10.0


def quantize(values):
    return [int(v) for v in np.clip(np.rint(values), SAMPLE_MIN, SAMPLE_MAX)]


def transmit(symbols, gain, phase, snr_db, seed, scale, gain_drift=0.0,
             phase_drift=0.0, fades=()):
    """Pass burst symbols through a flat channel and return 10-bit samples.

    The complex gain is gain * exp(j phase) at the first symbol and moves
    linearly to gain * (1 + gain_drift) * exp(j (phase + phase_drift)) at the
    last one.  Each fade (first, last, factor) scales the gain of symbols
    first..last.  snr_db is the ratio of the mean data symbol energy at the
    receiver to the complex noise variance, with None for no noise.
    """
    count = len(symbols)
    rng = np.random.default_rng(seed)
    sent = np.array([complex(i, q) for i, q in symbols])
    ramp = np.linspace(0.0, 1.0, count) if count > 1 else np.zeros(count)
    magnitude = gain * (1.0 + gain_drift * ramp)
    for first, last, factor in fades:
        magnitude[first:last + 1] *= factor
    angle = phase + phase_drift * ramp
    received = scale * magnitude * np.exp(1j * angle) * sent

    if snr_db is not None:
        noise_variance = (scale * gain) ** 2 * SYMBOL_ENERGY / 10.0 ** (snr_db / 10.0)
        sigma = np.sqrt(noise_variance / 2.0)
        received = received + sigma * (rng.standard_normal(count)
                                       + 1j * rng.standard_normal(count))

    return quantize(received.real), quantize(received.imag)
