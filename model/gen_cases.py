import argparse
import hashlib
import os
import random
import sys

from . import synthetic
from .channel import CELLS, SUBCARRIERS
from .niamey_model import cancellation_db, run_cpi
from .reference import to_unsigned

CHANNELS = 8
COMMAND = "python3 -m model.gen_cases"


class Leakage:
    def __init__(self, rng, peak1, peak3_share, noise, pwr_shift):
        self.taps1 = synthetic.scaled_taps(rng, peak1, rng.uniform(0.5, 0.8))
        self.taps3 = synthetic.scaled_taps(rng, peak1 * peak3_share / 255, rng.uniform(0.5, 0.8))
        self.noise = noise
        self.pwr_shift = pwr_shift
        self.drift = complex(rng.gauss(0, 0.01), rng.gauss(0, 0.01))

    def responses(self, cpi):
        turn = (1 + self.drift) ** cpi
        one = [synthetic.response([t * turn for t in self.taps1], k) for k in range(SUBCARRIERS)]
        three = [synthetic.response([t * turn for t in self.taps3], k) for k in range(SUBCARRIERS)]
        return one, three

    def cells(self, rng, cpi, symbols, overranged):
        one, three = self.responses(cpi)
        out = []
        for i, (xi, xq) in enumerate(symbols):
            k = i % SUBCARRIERS
            x = complex(xi, xq)
            z = one[k] + abs(x) ** 2 / 2 ** self.pwr_shift * three[k]
            y = x * z / 65536 + complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
            out.append(synthetic.cell(y, i in overranged))
        return out


def workload_symbols(rng, zero_cells):
    symbols = []
    for s in range(16):
        levels = 4 if s % 2 == 0 else 8
        offset = rng.uniform(-3.0, 3.0)
        for k in range(SUBCARRIERS):
            if 256 * s + k in zero_cells:
                symbols.append((0, 0))
                continue
            # mean power log-uniform over 9 dB around a per-symbol offset of up to 3 dB
            amplitude = 2 ** (14.6 + (offset + rng.uniform(-4.5, 4.5)) / 6.02)
            symbols.append(synthetic.qam_symbol(rng, levels, amplitude))
    return symbols


# CPIs of workload-like traffic, each channel with its own leakage and the cells that
# overranged(c) draws for it in every CPI
def workload_cpis(rng, pwr_shift, count, overranged):
    leaks = [Leakage(rng, rng.uniform(4000, 12000), rng.uniform(0.1, 0.3), rng.uniform(1.0, 8.0), pwr_shift)
             for _ in range(CHANNELS)]
    cpis = []
    for cpi in range(count):
        symbols = workload_symbols(rng, set(rng.sample(range(CELLS), 3)))
        channels = [leaks[c].cells(rng, cpi, symbols, set(overranged(c))) for c in range(CHANNELS)]
        cpis.append((symbols, channels))
    return cpis


def case_workload():
    rng = random.Random(4101)
    pwr_shift = 24
    loads = [0, 0, 0, 0, 0, 4, 0, 16]
    cpis = workload_cpis(rng, pwr_shift, 5, lambda c: rng.sample(range(CELLS), rng.randrange(2, 12)))
    notes = ["Five CPIs on all eight channels. Symbols are 16-QAM (even symbols) and 64-QAM (odd",
             "symbols) with a power that varies over about 21 dB, so p spans most of 0..255 and",
             "saturates on a few cells. Each channel has its own eight-tap linear leakage, a third-order",
             "term at 10 to 30% of it, a slow drift between CPIs and noise of 1 to 8 LSB in Y. Every CPI",
             "has 3 cells with P = 0 and 2 to 11 overranged cells per channel. Channels 5 and 7 carry a",
             "small loading."]
    return pwr_shift, loads, cpis, notes


def case_qpsk():
    rng = random.Random(4102)
    pwr_shift = 24
    amplitude = 1 << 15
    loads = [0, 0, 0, 0, 1 << 8, 1 << 12, 1 << 16, 1 << 20]
    leaks = [Leakage(rng, rng.uniform(4000, 12000), 0.2, 2.0, pwr_shift) for _ in range(CHANNELS)]
    cpis = []
    for cpi in range(2):
        symbols = [synthetic.constant_symbol(rng, amplitude) for _ in range(CELLS)]
        channels = [leaks[c].cells(rng, cpi, symbols, set()) for c in range(CHANNELS)]
        cpis.append((symbols, channels))
    notes = ["Two CPIs of QPSK at constant power (I and Q of +-2^15, P = 2^31, p = 128 on every cell),",
             "so the third-order columns of the Gram matrix equal 128 times the linear ones and the",
             "matrix is singular. No cell is excluded. Channels 0 to 3 have no loading and must fail",
             "the pivot. Channels 4 to 7 are loaded and must solve."]
    return pwr_shift, loads, cpis, notes


def case_excluded():
    rng = random.Random(4103)
    pwr_shift = 24
    loads = [0] * CHANNELS
    leaks = [Leakage(rng, rng.uniform(4000, 12000), rng.uniform(0.1, 0.3), 4.0, pwr_shift)
             for _ in range(CHANNELS)]
    symbols = workload_symbols(rng, set())
    channels = []
    for c in range(CHANNELS):
        overranged = set(range(CELLS)) if c == 2 else set(rng.sample(range(CELLS), 4))
        channels.append(leaks[c].cells(rng, 0, symbols, overranged))
    notes = ["One CPI. Channel 2 has every cell overranged, so its statistics and Gram matrix are",
             "zero, its solve fails with no loading and every residual leaves excluded. The other",
             "channels carry workload-like traffic with 4 overranged cells each."]
    return pwr_shift, loads, [(symbols, channels)], notes


def case_sparse():
    rng = random.Random(4106)
    pwr_shift = 24
    loads = [0] * CHANNELS
    rates = [0.10, 0.25, 0.40, 0.05, 0.15, 0.20, 0.30, 0.35]
    cpis = workload_cpis(rng, pwr_shift, 2, lambda c: rng.sample(range(CELLS), int(rates[c] * CELLS)))
    notes = ["Two CPIs of workload-like traffic in which each channel has 5 to 40% of its cells",
             "overranged at random places (10, 25, 40, 5, 15, 20, 30 and 35% on channels 0 to 7). The",
             "count of cells differs from subcarrier to subcarrier, so every lag of g0 is nonzero, the",
             "linear block of the Gram matrix is not diagonal and its factor entries take every value of",
             "their low bits. No loading."]
    return pwr_shift, loads, cpis, notes


CASES = {"workload": case_workload, "qpsk": case_qpsk, "excluded": case_excluded, "sparse": case_sparse}


def solver_identity():
    path = os.path.join(os.path.dirname(__file__), "solver.py")
    with open(path, "rb") as handle:
        content = handle.read()
    blob = hashlib.sha1(b"blob %d\0" % len(content) + content).hexdigest()
    return f"model/solver.py, git blob {blob[:12]}"


def render(name, builder):
    pwr_shift, loads, cpis, notes = builder()
    files = {"txref.hex": [], "config.hex": [f"{pwr_shift:06x}"] + [f"{load:06x}" for load in loads]}
    for c in range(CHANNELS):
        for kind in ("cell", "res", "coef", "fail", "stat"):
            files[f"{kind}{c}.hex"] = []
    depths = [[] for _ in range(CHANNELS)]
    fails = [[] for _ in range(CHANNELS)]

    for symbols, channels in cpis:
        words = [synthetic.symbol_word(x) for x in symbols]
        files["txref.hex"] += [f"{word:010x}" for word in words]
        results = run_cpi(words, channels, pwr_shift, loads)
        for c, result in enumerate(results):
            files[f"cell{c}.hex"] += [f"{tuser << 32 | tdata:09x}" for tuser, tdata in channels[c]]
            files[f"res{c}.hex"] += [f"{tuser << 32 | tdata:09x}" for tuser, tdata in result["residuals"]]
            files[f"coef{c}.hex"] += [f"{to_unsigned(im, 24) << 24 | to_unsigned(re, 24):012x}"
                                      for re, im in result["coefs"]]
            files[f"fail{c}.hex"].append("1" if result["fail"] else "0")
            files[f"stat{c}.hex"] += [f"{to_unsigned(beat, 40):010x}" for beat in result["beats"]]
            depths[c].append(cancellation_db(result))
            fails[c].append(result["fail"])

    text = [f"Generated by {COMMAND} (solver: {solver_identity()}). Do not edit.", "",
            f"case {name}", f"NCPI {len(cpis)}", f"PWR_SHIFT {pwr_shift}",
            "LOAD " + " ".join(str(load) for load in loads), ""] + notes + ["",
            "Cancellation depth per channel and CPI (power of Z against power of the residual over",
            "non-excluded cells, dB), and pivot failures:"]
    for c in range(CHANNELS):
        cells = " ".join("   -  " if d is None else f"{d:6.1f}" for d in depths[c])
        failed = ",".join(str(n) for n, f in enumerate(fails[c]) if f) or "none"
        text.append(f"  channel {c}: {cells}   failed CPIs: {failed}")
    files["case.txt"] = text
    return files


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the model")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    args = parser.parse_args()

    out = args.out
    mismatches = 0
    for name in args.cases:
        files = render(name, CASES[name])
        folder = os.path.join(out, name)
        if not args.check:
            os.makedirs(folder, exist_ok=True)
        for filename, lines in files.items():
            path = os.path.join(folder, filename)
            content = "\n".join(lines) + "\n"
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == content
                except FileNotFoundError:
                    same = False
                if not same:
                    print(f"differs: {path}")
                    mismatches += 1
            else:
                with open(path, "w") as handle:
                    handle.write(content)
        print(f"{name}: {'checked' if args.check else 'written to ' + folder}")
        print("\n".join(files["case.txt"][-CHANNELS:]))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
