import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from prx_model import tx  # noqa: E402


class ScriptedFrontEnd:
    """Records every call and returns fixed LLRs."""

    def __init__(self, K, nonzero=True, llr=4):
        self.K = K
        self.nonzero = nonzero
        self.llr = llr
        self.calls = []

    def burst_words(self, i_list, q_list):
        self.calls.append(("words",))
        return list(zip(i_list, q_list))

    def estimate(self, words, length, pass_index):
        self.calls.append(("estimate", pass_index))
        return [pass_index]

    def equalize(self, words, segments, length, K):
        self.calls.append(("equalize", segments[0]))
        value = self.llr if self.nonzero else 0
        return [value] * K, [-segments[0]] * K, self.nonzero

    def soft_map(self, words, length, K, llr_sys, ext1, ext2, llr_par):
        self.calls.append(("remap", ext1[0], ext2[0], llr_par[0]))
        return words


class ScriptedDecoder:
    """Half-iteration n (counted from 1) returns extrinsics equal to n and, in
    the last iteration of a pass, parity LLRs equal to 100 + n.  crc_ok is
    true after the type-1 half-iterations listed in crc_at."""

    def __init__(self, crc_at=()):
        self.crc_at = set(crc_at)
        self.calls = []
        self.sweeps = []

    def half_iteration(self, kind, K, f1, f2, window, llr_sys, llr_par, ext1,
                       ext2, first_of_burst, last_iteration):
        number = len(self.calls) + 1
        apriori = ext2[0] if kind == 1 else ext1[0]
        self.calls.append((kind, first_of_burst, last_iteration, apriori, llr_par[0]))
        result = {"ext": [number] * K, "llr_par": list(llr_par),
                  "crc_ok": (number in self.crc_at) if kind == 1 else True}
        if last_iteration:
            result["llr_par"] = [100 + number] * K
        return result

    def decisions(self, llr_sys, ext1, ext2, ext2_valid):
        self.sweeps.append((ext1[0], ext2[0], ext2_valid))
        return [1 if llr_sys[k] + ext1[k] + (ext2[k] if ext2_valid else 0) < 0 else 0
                for k in range(len(llr_sys))]


class SimpleFrontEnd:
    """Floating-point gain estimate from the known symbols and max-log LLRs
    in the contract's units, saturated to +-15."""

    def burst_words(self, i_list, q_list):
        return [complex(i, q) for i, q in zip(i_list, q_list)]

    def estimate(self, words, length, pass_index):
        top = bottom = 0
        for i in range(length):
            if tx.is_known(i):
                x = complex(*tx.known_value(i))
                top += x.conjugate() * words[i]
                bottom += abs(x) ** 2
        return [top / bottom]

    def equalize(self, words, segments, length, K):
        h = segments[0]
        llr_sys = [0] * K
        llr_par = [0] * K
        for i, entry in enumerate(tx.burst_layout(K)):
            if entry[0] != "data":
                continue
            n = entry[1]
            z = words[i] * h.conjugate() / abs(h) ** 2 if h else 0
            for k, u in ((2 * n, complex(z).real), (2 * n + 1, complex(z).imag)):
                llr_sys[k] = clip(round(4 * u))
                llr_par[k] = clip(round(4 * (abs(u) - 2)))
        return llr_sys, llr_par, any(llr_sys)

    def soft_map(self, words, length, K, llr_sys, ext1, ext2, llr_par):
        return words


class SimpleDecoder:
    """No trellis: extrinsics are zero and the CRC is taken over the signs of
    the systematic LLRs."""

    def half_iteration(self, kind, K, f1, f2, window, llr_sys, llr_par, ext1,
                       ext2, first_of_burst, last_iteration):
        apriori = [0] * K if first_of_burst else ext2
        bits = [1 if llr_sys[k] + apriori[k] < 0 else 0 for k in range(K)]
        return {"ext": [0] * K, "llr_par": list(llr_par),
                "crc_ok": tx.crc_matches(bits) if kind == 1 else None}

    def decisions(self, llr_sys, ext1, ext2, ext2_valid):
        return [1 if llr_sys[k] + ext1[k] + (ext2[k] if ext2_valid else 0) < 0 else 0
                for k in range(len(llr_sys))]


def clip(value):
    return max(-15, min(15, value))
