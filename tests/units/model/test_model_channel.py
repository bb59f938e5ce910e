import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from prx_model import channel, tx  # noqa: E402


def burst(K=3072, seed=1):
    rng = np.random.default_rng(seed)
    bits = tx.information_block(K, rng)
    f1, f2 = tx.qpp(K)
    x, p = tx.encode(bits, K, f1, f2)
    return tx.map_symbols(x, p, K)


def test_noiseless_gain_and_phase():
    symbols = burst()
    gain, phase, scale = 0.8, 1.1, 80
    i_list, q_list = channel.transmit(symbols, gain, phase, None, 3, scale)
    rotation = gain * scale * np.exp(1j * phase)
    for (a, b), i, q in zip(symbols, i_list, q_list):
        wanted = rotation * complex(a, b)
        assert abs(i - wanted.real) <= 0.5 and abs(q - wanted.imag) <= 0.5


def test_range_and_saturation():
    symbols = burst()
    i_list, q_list = channel.transmit(symbols, 3.0, 0.0, None, 3, 80)
    assert max(i_list + q_list) == 511
    assert min(i_list + q_list) == -512
    i_list, q_list = channel.transmit(symbols, 1.0, 0.5, 5.0, 3, 80)
    assert all(-512 <= v <= 511 and isinstance(v, int) for v in i_list + q_list)


def test_seed_is_repeatable():
    symbols = burst()
    first = channel.transmit(symbols, 1.0, 0.2, 10.0, 42, 80)
    second = channel.transmit(symbols, 1.0, 0.2, 10.0, 42, 80)
    third = channel.transmit(symbols, 1.0, 0.2, 10.0, 43, 80)
    assert first == second
    assert first != third


def test_noise_power_follows_snr():
    symbols = burst()
    scale, gain = 40, 1.0
    clean_i, clean_q = channel.transmit(symbols, gain, 0.0, None, 9, scale)
    for snr_db in (5.0, 10.0, 20.0):
        noisy_i, noisy_q = channel.transmit(symbols, gain, 0.0, snr_db, 9, scale)
        noise = np.array(noisy_i) - np.array(clean_i) + 1j * (np.array(noisy_q) - np.array(clean_q))
        measured = np.mean(np.abs(noise) ** 2)
        wanted = (scale * gain) ** 2 * channel.SYMBOL_ENERGY / 10 ** (snr_db / 10)
        # quantisation adds about 1/6 of a unit squared to the noise power
        assert abs(measured - wanted - 1 / 6) < 0.1 * wanted + 0.2, (snr_db, measured, wanted)


def test_gain_drift_and_fade():
    symbols = [(3, 3)] * 200
    i_list, _ = channel.transmit(symbols, 1.0, 0.0, None, 1, 50, gain_drift=0.5,
                                 fades=((100, 109, 0.1),))
    assert i_list[0] == 150
    assert i_list[-1] == 225
    assert abs(i_list[105] - 0.1 * 150 * (1 + 0.5 * 105 / 199)) <= 0.5


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
