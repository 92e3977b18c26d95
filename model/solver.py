#!/usr/bin/env python3
import cmath
import math
import random
import sys

WIDTH = 18
FRACTION = 16
ACC_FRACTION = 2 * FRACTION
PIVOT_BITS = 12
RHS_GUARD = 2
INIT_LIMIT = (1 << 38) - 1
SCALED_LIMIT = (1 << 25) - 1


def msb(value):
    return value.bit_length() - 1


def magnitude(value):
    return value if value >= 0 else -value - 1


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def exponent_of(value):
    return max(0, msb(magnitude(value)) - (WIDTH - 3))


def half_exponent(value):
    return msb(value) // 2 + 1


def seed(index):
    return ((math.isqrt((1 << 31) // (2 * index + 1))) + 1) >> 1


SEED_TABLE = [seed(t) if t >= 64 else 0 for t in range(256)]


def rsqrt(pivot):
    n = msb(pivot)
    e = n // 2 - 7
    f = pivot >> (2 * e) if e >= 0 else pivot << (-2 * e)
    y0 = SEED_TABLE[f >> 8]
    p = rnd(f * y0 * y0, 18)
    err = 3 * (1 << 18) - p
    mantissa = rnd(y0 * err, 13)
    return e, mantissa


def scale(value, e, mantissa):
    scaled = sat(rnd(value, e + 1), FRACTION + 10)
    return sat(rnd(scaled * mantissa, 23), WIDTH)


def scale_complex(value, e, mantissa):
    return (scale(value[0], e, mantissa), scale(value[1], e, mantissa))


def conj(z):
    return (z[0], -z[1])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def shift_init(mantissa, shift):
    return sat(rnd(mantissa, -shift), ACC_FRACTION + 7)


def output(value, shift):
    return sat(rnd(value, -shift), 24)


def split(beats):
    quantities = [[(beats[16 * q + 2 * n], beats[16 * q + 2 * n + 1]) for n in range(8)] for q in range(5)]
    return quantities


def normalise(beats, load):
    c1, c3, g0, g1, g2 = split(beats)

    # lag blocks with block exponents
    lags = []
    for q, g in enumerate((g0, g1, g2)):
        first = g[0][0] + (load if q != 1 else 0)
        x = exponent_of(first)
        block = [(sat(rnd(first, x), WIDTH), 0)]
        for d in range(1, 8):
            block.append((sat(rnd(g[d][0], x), WIDTH), sat(rnd(g[d][1], x), WIDTH)))
        lags.append((x, block, first))

    # right-hand side, one exponent per component
    rhs = []
    for value in c1 + c3:
        parts = []
        for component in value:
            x = exponent_of(component)
            parts.append((rnd(component, x), x))
        rhs.append(parts)
    return lags, rhs


def solve(beats, load):
    lags, rhs = normalise(beats, load)
    diag_a = lags[0][2]
    diag_c = lags[2][2]
    if diag_a <= 0 or diag_c <= 0:
        return [(0, 0)] * 16, 1
    h_a = half_exponent(diag_a)
    h_c = half_exponent(diag_c)
    h = [h_a] * 8 + [h_c] * 8

    # right-hand side exponent
    top = None
    for j in range(16):
        for m, x in rhs[j]:
            t = x + msb(magnitude(m)) + 1 - h[j]
            top = t if top is None else max(top, t)
    h_r = top + RHS_GUARD

    def init(i, j):
        if i == 16:
            (mr, xr), (mi, xi) = rhs[j]
            return (shift_init(mr, xr + ACC_FRACTION - h[j] - h_r), shift_init(-mi, xi + ACC_FRACTION - h[j] - h_r))
        if i < 8 and j < 8:
            x, block, _ = lags[0]
            z = block[i - j]
        elif i >= 8 and j >= 8:
            x, block, _ = lags[2]
            z = block[i - j]
        else:
            x, block, _ = lags[1]
            d = i - 8 - j
            z = block[d] if d >= 0 else conj(block[-d])
        s = x + ACC_FRACTION - h[i] - h[j]
        return (shift_init(z[0], s), shift_init(z[1], s))

    # factor with the right-hand side as row 16
    factor = [[None] * 16 for _ in range(17)]
    pivots = []
    for j in range(16):
        accs = {}
        for i in range(j, 17):
            acc = list(init(i, j))
            for k in range(j):
                p = mul_conj(factor[i][k], factor[j][k])
                acc[0] -= p[0]
                acc[1] -= p[1]
            accs[i] = acc
        pivot = accs[j][0]
        if pivot < (1 << (ACC_FRACTION - PIVOT_BITS)):
            return [(0, 0)] * 16, 1
        e, mantissa = rsqrt(pivot)
        pivots.append((e, mantissa))
        for i in range(j + 1, 17):
            factor[i][j] = scale_complex(accs[i], e, mantissa)

    # back substitution on the conjugated system
    s = [list(factor[16][i]) for i in range(16)]
    v = [None] * 16
    for j in range(15, -1, -1):
        e, mantissa = pivots[j]
        v[j] = (sat(rnd(s[j][0] * mantissa, 8 + e), WIDTH), sat(rnd(s[j][1] * mantissa, 8 + e), WIDTH))
        for i in range(j):
            p = mul(factor[j][i], v[j])
            s[i][0] = sat(rnd((s[i][0] << FRACTION) - p[0], FRACTION), WIDTH)
            s[i][1] = sat(rnd((s[i][1] << FRACTION) - p[1], FRACTION), WIDTH)

    coefs = []
    for n in range(16):
        shift = h_r - h[n] + (8 if n < 8 else 16) - FRACTION
        coefs.append((output(v[n][0], shift), output(-v[n][1], shift)))
    return coefs, 0


# reference problems

def twiddle(i):
    def away(x):
        return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)
    return (away(16384 * math.cos(2 * math.pi * i / 256)), away(16384 * math.sin(2 * math.pi * i / 256)))


TWIDDLE = [twiddle(i) for i in range(256)]


def project(values, n):
    re = 0
    im = 0
    for k, value in enumerate(values):
        z = value if isinstance(value, tuple) else (value, 0)
        w = TWIDDLE[(k * n) % 256]
        re += z[0] * w[0] - z[1] * w[1]
        im += z[0] * w[1] + z[1] * w[0]
    return (rnd(re, 14), rnd(im, 14))


def beats_from_statistics(s0, s1, q0, q1, q2):
    beats = []
    for values in (s0, s1, q0, q1, q2):
        for n in range(8):
            re, im = project(values, n)
            beats += [re, im]
    return beats


def statistics(z, p, excluded):
    s0, s1, q0, q1, q2 = [], [], [], [], []
    for k in range(256):
        a = [0, 0]
        b = [0, 0]
        counts = [0, 0, 0]
        for s in range(16):
            if excluded[s][k]:
                continue
            zr, zi = z[s][k]
            pc = p[s][k]
            a[0] += zr
            a[1] += zi
            b[0] += pc * zr
            b[1] += pc * zi
            counts[0] += 1
            counts[1] += pc
            counts[2] += pc * pc
        s0.append(tuple(a))
        s1.append(tuple(b))
        q0.append(counts[0])
        q1.append(counts[1])
        q2.append(counts[2])
    return s0, s1, q0, q1, q2


def random_problem(rng, power=None, exclude=0.0, leak=2000.0, noise=20.0):
    a = [complex(rng.gauss(0, leak), rng.gauss(0, leak)) / (n + 1) for n in range(8)]
    b = [complex(rng.gauss(0, leak / 200), rng.gauss(0, leak / 200)) / (n + 1) for n in range(8)]
    w = [cmath.exp(2j * math.pi * i / 256) for i in range(256)]
    z = [[None] * 256 for _ in range(16)]
    p = [[0] * 256 for _ in range(16)]
    excluded = [[rng.random() < exclude for _ in range(256)] for _ in range(16)]
    for k in range(256):
        h1 = sum(a[n] * w[(-k * n) % 256] for n in range(8))
        h3 = sum(b[n] * w[(-k * n) % 256] for n in range(8))
        for s in range(16):
            pc = power if power is not None else rng.randint(1, 255)
            value = h1 + pc * h3 + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            zr = max(-32767, min(32767, int(round(value.real))))
            zi = max(-32767, min(32767, int(round(value.imag))))
            z[s][k] = (zr, zi)
            p[s][k] = pc
    return beats_from_statistics(*statistics(z, p, excluded)), a, b


def float_solve(beats, load):
    c1, c3, g0, g1, g2 = split(beats)
    g = [[complex(*x) for x in block] for block in (g0, g1, g2)]
    for block in g:
        block[0] = complex(block[0].real, 0.0)

    def lag(q, d):
        return g[q][d] if d >= 0 else g[q][-d].conjugate()
    matrix = [[0j] * 16 for _ in range(16)]
    for i in range(16):
        for j in range(16):
            q = (i >= 8) + (j >= 8)
            matrix[i][j] = lag(q, (i % 8) - (j % 8))
        matrix[i][i] += load
    rhs = [complex(*x) for x in c1 + c3]
    # plain Gaussian elimination with partial pivoting
    n = 16
    a = [row[:] + [rhs[i]] for i, row in enumerate(matrix)]
    for col in range(n):
        best = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[best] = a[best], a[col]
        for r in range(col + 1, n):
            f = a[r][col] / a[col][col]
            for c in range(col, n + 1):
                a[r][c] -= f * a[col][c]
    u = [0j] * n
    for r in range(n - 1, -1, -1):
        u[r] = (a[r][n] - sum(a[r][c] * u[c] for c in range(r + 1, n))) / a[r][r]
    return u


def relative_error(beats, load, coefs):
    u = float_solve(beats, load)
    ref = [u[n] * (256 if n < 8 else 65536) for n in range(16)]
    got = [complex(*c) for c in coefs]
    num = math.sqrt(sum(abs(ref[n] - got[n]) ** 2 for n in range(16)))
    den = math.sqrt(sum(abs(x) ** 2 for x in ref))
    return num / den


ERROR_BOUND = 3e-3


def selftest(count, seed_value, corrupt=False):
    rng = random.Random(seed_value)
    worst = 0.0
    for case in range(count):
        beats, _, _ = random_problem(rng, exclude=0.1 * (case % 3))
        load = rng.choice([0, 1, 16])
        coefs, fail = solve(beats, load)
        if corrupt:
            beats = beats[:]
            beats[34] += beats[34] // 8 + 1000
        error = relative_error(beats, load, coefs)
        worst = max(worst, error)
        print(f"case {case}: load {load} fail {fail} relative error {error:.3e}")
        if fail:
            print("unexpected pivot failure")
            return 1
    print(f"worst relative error {worst:.3e} (bound {ERROR_BOUND:.0e})")
    return 0 if worst <= ERROR_BOUND else 1


def deficit(index):
    y = SEED_TABLE[index]
    return (1 << 28) - index * y * y


def rsqrt_split(fraction, table=None):
    # the hardware's form of the Newton step, with F = 256 t + f and the table giving Y0, Y0^2 and
    # D = 2^28 - t Y0^2, so that both multiplies are short
    t, f = fraction >> 8, fraction & 255
    y = SEED_TABLE[t]
    d = deficit(t) if table is None else table[t]
    q = (f * y * y - (d << 8) + (1 << 17)) >> 18
    return ((y << 19) - y * q + (1 << 12)) >> 13


def root_check(corrupt=False):
    table = [deficit(t) if t >= 64 else 0 for t in range(256)]
    if corrupt:
        table[200] += 1 << 10
    wrong = 0
    for fraction in range(1 << 14, 1 << 16):
        y = SEED_TABLE[fraction >> 8]
        err = 3 * (1 << 18) - rnd(fraction * y * y, 18)
        if rsqrt_split(fraction, table) != rnd(y * err, 13):
            wrong += 1
    print(f"{wrong} of {3 << 14} fractions differ from the Newton step")
    return 0 if wrong == 0 else 1


def seed_module():
    lines = ["// generated by model/solver.py --seed-table; do not edit",
             "module niamey_solver_seed (",
             "    input  logic [7:0]  index,",
             "    output logic [10:0] seed,",
             "    output logic [21:0] square,",
             "    output logic [21:0] deficit",
             ");",
             "",
             "  logic [54:0] entry;",
             "",
             "  assign seed = entry[54:44];",
             "  assign square = entry[43:22];",
             "  assign deficit = entry[21:0];",
             "",
             "  always_comb begin",
             "    case (index)"]
    for t in range(64, 256):
        y = SEED_TABLE[t]
        lines.append(f"      8'd{t}: entry = {{11'd{y}, 22'd{y * y}, 22'd{deficit(t)}}};")
    lines += ["      default: entry = 55'd0;",
              "    endcase",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--seed-table":
        sys.stdout.write(seed_module())
        sys.exit(0)
    if len(sys.argv) > 1 and sys.argv[1] == "--root-check":
        sys.exit(root_check(corrupt="--corrupt" in sys.argv))
    if len(sys.argv) > 1 and sys.argv[1] == "--selftest":
        count = int(sys.argv[2]) if len(sys.argv) > 2 else 6
        sys.exit(selftest(count, 1, corrupt="--corrupt" in sys.argv))
    print("usage: solver.py --selftest [COUNT] [--corrupt] | --root-check [--corrupt] | --seed-table")
    sys.exit(2)
