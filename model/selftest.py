import cmath
import math
import random
import sys

from . import channel, synthetic
from .channel import TW, SUBCARRIERS, CELLS, TAPS, EXCLUDED
from .niamey_model import cancellation_db, channel_cpi
from .reference import Symbol, fits_signed, pack_symbol, reciprocal, symbols

# stated bounds
RECIP_REL_ERROR = 2.0 ** -15
DEPTH_NOISELESS_DB = 60.0
EXCESS_FLOOR_DB = 60.0
EXCESS_SHARE = 0.002
COEF_REL_ERROR = 1e-2
DEPTH_LOADED_DB = 50.0

failures = []


def check(name, ok, figure):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {figure}")
    if not ok:
        failures.append(name)


def twiddle_table():
    rotated = all(TW[(i + 64) % SUBCARRIERS] == channel.rotate(TW[i], 1) for i in range(SUBCARRIERS))
    check("twiddle TW[i+64] = j*TW[i]", rotated, "256 entries")
    nearest = min(abs(abs(16384 * f(2 * math.pi * i / SUBCARRIERS)) % 1 - 0.5)
                  for i in range(SUBCARRIERS) for f in (math.cos, math.sin))
    check("twiddle no value near a half", nearest > 1e-6, f"closest fraction {nearest:.2e} from 0.5")
    error = max(abs(TW[i][c] - 16384 * f(2 * math.pi * i / SUBCARRIERS))
                for i in range(SUBCARRIERS) for c, f in ((0, math.cos), (1, math.sin)))
    check("twiddle rounding", error <= 0.5, f"max error {error:.3f} LSB")


def reciprocal_accuracy(rng):
    worst = 0.0
    powers = [(1 << 15) + m for m in range(1 << 15)]
    powers += [rng.randrange(1, 1 << 39) >> rng.randrange(39) or 1 for _ in range(20000)]
    powers += [1, 2, 3, (1 << 39), (1 << 39) - 1]
    for power in powers:
        recip, e = reciprocal(power)
        worst = max(worst, abs(recip * 2.0 ** -(e + 16) * power - 1))
    check("reciprocal R*2^-(e+16) against 1/P", worst <= RECIP_REL_ERROR,
          f"max relative error {worst:.3e} (bound {RECIP_REL_ERROR:.3e})")


def division_accuracy(rng):
    worst = 0.0
    unsaturated = 0
    for _ in range(20000):
        xi, xq = rng.randrange(-(1 << 19), 1 << 19), rng.randrange(-(1 << 19), 1 << 19)
        scale = rng.randrange(1, 20)
        xi >>= scale
        xq >>= scale
        sym = Symbol(pack_symbol(xi, xq), 16)
        if sym.zero:
            continue
        yi, yq = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
        z = channel.divide((yq & 0xFFFF) << 16 | (yi & 0xFFFF), 0, sym)
        exact = complex(yi, yq) / complex(xi, xq) * 65536
        for got, want in ((z[0], exact.real), (z[1], exact.imag)):
            if abs(want) < 32766:
                worst = max(worst, abs(got - want) - abs(want) * RECIP_REL_ERROR)
            elif abs(want) >= 32768 and got != math.copysign(32767, want):
                unsaturated += 1
    check("division Z against (Y/X)*2^16", worst <= 0.5 and unsaturated == 0,
          f"max error beyond the reciprocal's share {worst:.3f} LSB (bound 0.5), "
          f"{unsaturated} quotients beyond full scale not saturated")


def random_grid(rng, excluded_share):
    grid = []
    codes = []
    for _ in range(CELLS):
        codes.append(rng.randrange(256))
        if rng.random() < excluded_share:
            grid.append(EXCLUDED)
        else:
            grid.append((rng.randrange(-32767, 32768), rng.randrange(-32767, 32768)))
    return grid, codes


def extreme_grid(n):
    # each subcarrier at full scale with the phase that adds up in tap n
    grid = []
    for s in range(16):
        for k in range(SUBCARRIERS):
            tw = TW[(k * n) % SUBCARRIERS]
            grid.append((32767 if tw[0] >= 0 else -32767, -32767 if tw[1] >= 0 else 32767))
    return grid, [255] * CELLS


def float_projection(stats):
    result = {}
    sources = {"c1": "S0", "c3": "S1", "g0": "Q0", "g1": "Q1", "g2": "Q2"}
    for name, source in sources.items():
        values = stats[source]
        result[name] = [sum(complex(*values[k]) * cmath.exp(2j * math.pi * k * n / SUBCARRIERS)
                            for k in range(SUBCARRIERS)) for n in range(TAPS)]
    return result


def projection_accuracy(rng):
    worst = 0.0
    fold_equal = True
    widest = 0
    widest_sum = 0
    widths = {"S0": 20, "S1": 28, "Q0": 6, "Q1": 13, "Q2": 21}
    stats_fit = True
    grids = [random_grid(rng, 0.1), random_grid(rng, 0.0), extreme_grid(1), extreme_grid(3)]
    for grid, codes in grids:
        stats = channel.statistics(grid, codes)
        stats_fit &= all(fits_signed(v[c], widths[name]) for name in widths for v in stats[name] for c in (0, 1))
        exact = channel.projection(stats)
        folded = channel.projection(stats, channel.project_fold)
        fold_equal &= exact == folded
        reference = float_projection(stats)
        sources = {"c1": "S0", "c3": "S1", "g0": "Q0", "g1": "Q1", "g2": "Q2"}
        for name, source in sources.items():
            spread = sum(abs(v[0]) + abs(v[1]) for v in stats[source]) * 0.5 / 16384
            for got, want in zip(exact[name], reference[name]):
                error = max(abs(got[0] - want.real), abs(got[1] - want.imag))
                worst = max(worst, (error - 0.5) / max(spread, 1e-9))
                widest = max(widest, abs(got[0]), abs(got[1]))
            for n in range(TAPS):
                raw = channel.project_sum(stats[source], n)
                widest_sum = max(widest_sum, abs(raw[0]), abs(raw[1]))
    check("statistics widths", stats_fit, "S0 20, S1 28 signed, Q0 5, Q1 12, Q2 20 unsigned")
    check("projection fold equals the exact sum", fold_equal, f"{len(grids)} grids, 40 quantities each")
    check("projection against a floating-point DFT", worst <= 1.0,
          f"max error {worst:.3f} of the bound 0.5 + sum|S|*0.5/2^14")
    check("projection sum width", fits_signed(widest_sum, 51), f"largest sum {widest_sum} (< 2^{widest_sum.bit_length()})")
    check("projection output width", fits_signed(widest, 40), f"largest component {widest} (< 2^{widest.bit_length()})")


def table_accuracy(rng):
    worst = 0.0
    fold_equal = True
    for trial in range(20):
        bits = 23 if trial < 5 else rng.randrange(8, 22)
        coefs = [(rng.randrange(-(1 << bits), 1 << bits), rng.randrange(-(1 << bits), 1 << bits))
                 for _ in range(16)]
        h1, h3 = channel.table(coefs)
        fold_equal &= (h1, h3) == channel.table_fold(coefs)
        for order, table in ((coefs[:TAPS], h1), (coefs[TAPS:], h3)):
            spread = sum(abs(a[0]) + abs(a[1]) for a in order) * 0.5 / 2 ** 22
            for k in range(SUBCARRIERS):
                want = sum(complex(*a) * cmath.exp(-2j * math.pi * k * n / SUBCARRIERS)
                           for n, a in enumerate(order)) / 256
                for got, value in ((table[k][0], want.real), (table[k][1], want.imag)):
                    if abs(value) < 32766:
                        worst = max(worst, (abs(got - value) - 0.5) / max(spread, 1e-9))
    check("table fold equals the direct sum", fold_equal, "20 coefficient sets")
    check("table against the floating-point sum", worst <= 1.0,
          f"max error {worst:.3f} of the bound 0.5 + sum|a|*0.5/2^22")


def least_squares(grid, codes):
    stats = channel.statistics(grid, codes)
    proj = float_projection(stats)
    size = 2 * TAPS
    gram = [[0j] * size for _ in range(size)]

    def lag(name, d):
        value = proj[name][abs(d)]
        return value if d >= 0 else value.conjugate()

    for i in range(TAPS):
        for j in range(TAPS):
            gram[i][j] = lag("g0", i - j)
            gram[i][j + TAPS] = gram[i + TAPS][j] = lag("g1", i - j)
            gram[i + TAPS][j + TAPS] = lag("g2", i - j)
    rhs = proj["c1"] + proj["c3"]
    return _solve_float(gram, rhs)


def _solve_float(gram, rhs):
    size = len(rhs)
    matrix = [row[:] + [rhs[i]] for i, row in enumerate(gram)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                for c in range(col, size + 1):
                    matrix[r][c] -= factor * matrix[col][c]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def float_residual(grid, codes, solution):
    power_in = power_out = 0.0
    count = 0
    for i, z in enumerate(grid):
        if z == EXCLUDED:
            continue
        k = i % SUBCARRIERS
        model = sum((solution[n] + codes[i] * solution[n + TAPS]) * cmath.exp(-2j * math.pi * k * n / SUBCARRIERS)
                    for n in range(TAPS))
        power_in += z[0] ** 2 + z[1] ** 2
        power_out += abs(complex(*z) - model) ** 2
        count += 1
    return power_in / count, power_out / count


def synthetic_cpi(rng, noise, overranged_share, pwr_shift):
    taps1 = synthetic.scaled_taps(rng, 8000.0, 0.7)
    taps3 = synthetic.scaled_taps(rng, 4000.0 / 255, 0.7)
    response1 = [synthetic.response(taps1, k) for k in range(SUBCARRIERS)]
    response3 = [synthetic.response(taps3, k) for k in range(SUBCARRIERS)]
    words = []
    cells = []
    clipped = 0
    for i in range(CELLS):
        k = i % SUBCARRIERS
        x = synthetic.qam_symbol(rng, rng.choice((4, 8)), 2 ** rng.uniform(13.0, 16.0))
        word = synthetic.symbol_word(x)
        code = Symbol(word, pwr_shift).code
        z = response1[k] + code * response3[k]
        y = complex(*x) * z / 65536 + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        clipped += max(abs(y.real), abs(y.imag)) > 32767
        words.append(word)
        cells.append(synthetic.cell(y, rng.random() < overranged_share))
    assert clipped == 0
    return words, cells


def fit_accuracy(rng):
    pwr_shift = 25
    cases = (("noiseless", 0.0, 0.0), ("noiseless, 3% excluded", 0.0, 0.03),
             ("noise of 20 LSB in Y, 1% excluded", 20.0, 0.01))
    for label, noise, share in cases:
        words, cells = synthetic_cpi(rng, noise, share, pwr_shift)
        result = channel_cpi(cells, symbols(words, pwr_shift), 0)
        solution = least_squares(result["grid"], result["codes"])
        depth = cancellation_db(result)
        power_in, power_float = float_residual(result["grid"], result["codes"], solution)
        power_fixed = power_in / 10 ** (depth / 10)
        depth_float = 10 * math.log10(power_in / power_float)
        got = [complex(a, b) / (256 if i < TAPS else 65536) for i, (a, b) in enumerate(result["coefs"])]
        error = max(_relative(got[:TAPS], solution[:TAPS]), _relative(got[TAPS:], solution[TAPS:]))
        print(f"      {label}: depth {depth:.1f} dB, floating-point least squares {depth_float:.1f} dB")
        check(f"fit {label}: solved", not result["fail"], "no pivot failure")
        # the fixed-point path may add noise 60 dB under the input, plus a small share of the noise it fits
        excess = power_fixed - power_float
        allowed = power_in * 10 ** (-EXCESS_FLOOR_DB / 10) + EXCESS_SHARE * power_float
        check(f"fit {label}: excess residual power", excess <= allowed,
              f"{excess:.3f} LSB^2 per cell, {10 * math.log10(power_in / max(excess, 1e-9)):.1f} dB under the "
              f"input, over {power_float:.1f} of floating point (bound {allowed:.3f})")
        check(f"fit {label}: coefficients", error <= COEF_REL_ERROR,
              f"relative error {error:.2e} (bound {COEF_REL_ERROR:.0e})")
        if noise == 0.0:
            check(f"fit {label}: cancellation depth", depth >= DEPTH_NOISELESS_DB,
                  f"{depth:.1f} dB (bound {DEPTH_NOISELESS_DB} dB)")


def collinear_fit(rng):
    pwr_shift = 24
    taps1 = synthetic.scaled_taps(rng, 8000.0, 0.7)
    response1 = [synthetic.response(taps1, k) for k in range(SUBCARRIERS)]
    words = []
    cells = []
    for i in range(CELLS):
        x = synthetic.constant_symbol(rng, 1 << 15)
        words.append(synthetic.symbol_word(x))
        cells.append(synthetic.cell(complex(*x) * response1[i % SUBCARRIERS] / 65536))
    syms = symbols(words, pwr_shift)
    unloaded = channel_cpi(cells, syms, 0)
    check("fit at constant power without loading fails the pivot", unloaded["fail"],
          f"fail {int(unloaded['fail'])}, coefficients all zero {all(c == (0, 0) for c in unloaded['coefs'])}")
    loaded = channel_cpi(cells, syms, 1 << 12)
    depth = cancellation_db(loaded)
    check("fit at constant power with loading 4096 solves", not loaded["fail"] and depth >= DEPTH_LOADED_DB,
          f"fail {int(loaded['fail'])}, depth {depth:.1f} dB (bound {DEPTH_LOADED_DB} dB)")


def _relative(got, want):
    return math.sqrt(sum(abs(g - w) ** 2 for g, w in zip(got, want)) / sum(abs(w) ** 2 for w in want))


def main():
    rng = random.Random(20261)
    twiddle_table()
    reciprocal_accuracy(rng)
    division_accuracy(rng)
    projection_accuracy(rng)
    table_accuracy(rng)
    fit_accuracy(rng)
    collinear_fit(rng)
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: all bounds met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
