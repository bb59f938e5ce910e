import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import standins  # noqa: E402
from prx_model import channel, receiver, tx  # noqa: E402

K = 48
F1, F2 = 7, 12


def run(front_end, decoder, i_list=None, q_list=None, k_length=K):
    saved = receiver.units
    receiver.units = lambda: (front_end, decoder)
    try:
        length = tx.burst_length(k_length)
        f1, f2 = tx.qpp(k_length)
        return receiver.decode_burst(i_list or [0] * length, q_list or [0] * length,
                                     k_length, f1, f2)
    finally:
        receiver.units = saved


def test_full_schedule_without_early_stop():
    front_end = standins.ScriptedFrontEnd(K)
    decoder = standins.ScriptedDecoder()
    result = run(front_end, decoder)
    assert result["passes"] == 4
    assert result["half_iterations"] == 16
    assert not result["early_stop"]
    assert result["tuser_fields"]["half_iterations_minus_one"] == 15

    kinds = [call[0] for call in decoder.calls]
    assert kinds == [1, 2] * 8
    assert [call[1] for call in decoder.calls] == [True] + [False] * 15
    assert [call[2] for call in decoder.calls] == [False, False, True, True] * 4

    # a priori: zero until half-iteration 2 has written u_ext2
    apriori = [call[3] for call in decoder.calls]
    assert apriori[0] == 0
    for number in range(2, 17):
        assert apriori[number - 1] == number - 1

    estimates = [call[1] for call in front_end.calls if call[0] == "estimate"]
    assert estimates == [1, 2, 3, 4]
    remaps = [call for call in front_end.calls if call[0] == "remap"]
    assert [call[1:] for call in remaps] == [(3, 4, 104), (7, 8, 108), (11, 12, 112)]
    assert decoder.sweeps == [(15, 16, True)]


def test_parity_from_equalizer_until_the_last_iteration():
    decoder = standins.ScriptedDecoder()
    run(standins.ScriptedFrontEnd(K), decoder)
    parity = [call[4] for call in decoder.calls]
    # the equalizer writes -pass; the last iteration replaces the even then
    # the odd lanes, so half-iteration 4 sees what half-iteration 3 wrote
    assert parity[:4] == [-1, -1, -1, 103]
    assert parity[4:8] == [-2, -2, -2, 107]


def test_early_stop_after_first_half_iteration():
    front_end = standins.ScriptedFrontEnd(K)
    decoder = standins.ScriptedDecoder(crc_at={1})
    result = run(front_end, decoder)
    assert result["half_iterations"] == 1
    assert result["passes"] == 1
    assert result["early_stop"]
    assert decoder.sweeps == [(1, 0, False)]
    assert not [call for call in front_end.calls if call[0] == "remap"]
    fields = result["tuser_fields"]
    assert fields["half_iterations_minus_one"] == 0 and fields["early_stop"] == 1


def test_early_stop_in_second_iteration_of_pass_two():
    front_end = standins.ScriptedFrontEnd(K)
    decoder = standins.ScriptedDecoder(crc_at={7})
    result = run(front_end, decoder)
    assert result["passes"] == 2
    assert result["half_iterations"] == 7
    assert len([call for call in front_end.calls if call[0] == "remap"]) == 1
    assert decoder.sweeps == [(7, 6, True)]


def test_crc_is_only_checked_after_type_one():
    decoder = standins.ScriptedDecoder(crc_at={2, 4, 6})
    result = run(standins.ScriptedFrontEnd(K), decoder)
    assert result["half_iterations"] == 16


def test_zero_input_never_stops_and_fails_crc():
    front_end = standins.ScriptedFrontEnd(K, nonzero=False)
    decoder = standins.ScriptedDecoder(crc_at=set(range(1, 17)))
    result = run(front_end, decoder)
    assert result["half_iterations"] == 16
    assert result["zero_input"]
    # every decision is 0, which is a valid CRC24A codeword, yet TUSER fails it
    assert result["bits"] == [0] * K
    assert tx.crc_matches(result["bits"])
    assert not result["crc_ok"]
    fields = result["tuser_fields"]
    assert fields == {"half_iterations_minus_one": 15, "zero_input": 1,
                      "early_stop": 0, "crc_pass": 0}


def test_clean_burst_end_to_end():
    rng = np.random.default_rng(11)
    for k_length in (40, 104, 3072):
        f1, f2 = tx.qpp(k_length)
        bits = tx.information_block(k_length, rng)
        x, p = tx.encode(bits, k_length, f1, f2)
        i_list, q_list = channel.transmit(tx.map_symbols(x, p, k_length), 1.1, 0.7,
                                          30.0, 12, 80)
        result = run(standins.SimpleFrontEnd(), standins.SimpleDecoder(),
                     i_list, q_list, k_length)
        assert result["bits"] == bits
        assert result["half_iterations"] == 1 and result["crc_ok"]


def test_noisy_burst_runs_every_pass():
    rng = np.random.default_rng(13)
    f1, f2 = tx.qpp(3072)
    bits = tx.information_block(3072, rng)
    x, p = tx.encode(bits, 3072, f1, f2)
    i_list, q_list = channel.transmit(tx.map_symbols(x, p, 3072), 1.0, 0.0, 8.0, 14, 80)
    result = run(standins.SimpleFrontEnd(), standins.SimpleDecoder(), i_list, q_list, 3072)
    assert result["half_iterations"] == 16 and not result["crc_ok"]


def test_bit_exact_model_decodes_clean_bursts():
    rng = np.random.default_rng(17)
    for k_length in (40, 48, 2048, 3072):
        f1, f2 = tx.qpp(k_length)
        bits = tx.information_block(k_length, rng)
        x, p = tx.encode(bits, k_length, f1, f2)
        i_list, q_list = channel.transmit(tx.map_symbols(x, p, k_length), 0.9, -0.4,
                                          30.0, 18, 80)
        result = receiver.decode_burst(i_list, q_list, k_length, f1, f2)
        assert result["bits"] == bits, k_length
        assert result["half_iterations"] == 1 and result["crc_ok"]


def test_bit_exact_model_corrects_channel_errors():
    # the systematic signs alone are wrong in many places, so a clean result
    # shows that encoder, interleaver and decoder agree on the code
    rng = np.random.default_rng(19)
    f1, f2 = tx.qpp(3072)
    bits = tx.information_block(3072, rng)
    x, p = tx.encode(bits, 3072, f1, f2)
    i_list, q_list = channel.transmit(tx.map_symbols(x, p, 3072), 1.0, 0.3, 9.0, 20, 80)
    result = receiver.decode_burst(i_list, q_list, 3072, f1, f2)
    raw_errors = sum((llr < 0) != bool(bit) for llr, bit in zip(result["llr_sys"], bits))
    assert raw_errors > 50
    assert result["bits"] == bits and result["crc_ok"]
    assert result["half_iterations"] > 1


def test_wrong_length_is_refused():
    try:
        run(standins.ScriptedFrontEnd(K), standins.ScriptedDecoder(), [0] * 10, [0] * 10)
    except ValueError:
        pass
    else:
        raise AssertionError("a burst of the wrong length was decoded")


def test_beats_and_tuser():
    fields = {"half_iterations_minus_one": 6, "zero_input": 0, "early_stop": 1,
              "crc_pass": 1}
    bits = [0] * 40
    bits[0] = 1
    bits[33] = 1
    bits[39] = 1
    beats = receiver.beats(bits, 40, 0x1A5, fields)
    assert beats == [(0, 0xA564, 0x00000001), (1, 0xA565, 0x00000082)]
    assert len(receiver.beats([0] * 3072, 3072, 0, fields)) == 96
    assert len(receiver.beats([0] * 2048, 2048, 0, fields)) == 64


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
