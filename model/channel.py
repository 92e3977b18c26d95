import math

from .reference import round_shift, saturate

SYMBOLS = 16
SUBCARRIERS = 256
CELLS = SYMBOLS * SUBCARRIERS
TAPS = 8
EXCLUDED = (-32768, 0)
QUANTITIES = ("c1", "c3", "g0", "g1", "g2")


def _rnd(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def _twiddles():
    table = []
    for i in range(SUBCARRIERS):
        angle = 2 * math.pi * i / SUBCARRIERS
        table.append((_rnd(16384 * math.cos(angle)), _rnd(16384 * math.sin(angle))))
    return table


TW = _twiddles()


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def rotate(a, quarter):
    # multiply by j**quarter, exact
    quarter %= 4
    if quarter == 0:
        return a
    if quarter == 1:
        return (-a[1], a[0])
    if quarter == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


# division

def divide(tdata, tuser, symbol):
    if tuser or symbol.zero:
        return EXCLUDED
    yi = _signed16(tdata)
    yq = _signed16(tdata >> 16)
    wi = yi * symbol.xi + yq * symbol.xq
    wq = yq * symbol.xi - yi * symbol.xq
    zi = saturate(round_shift(wi * symbol.recip, symbol.exp), 16)
    zq = saturate(round_shift(wq * symbol.recip, symbol.exp), 16)
    return (zi, zq)


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# statistics per subcarrier

def statistics(grid, codes):
    s0 = [(0, 0)] * SUBCARRIERS
    s1 = [(0, 0)] * SUBCARRIERS
    q0 = [0] * SUBCARRIERS
    q1 = [0] * SUBCARRIERS
    q2 = [0] * SUBCARRIERS
    for k in range(SUBCARRIERS):
        a0 = a1 = b0 = b1 = n0 = n1 = n2 = 0
        for s in range(SYMBOLS):
            z = grid[SUBCARRIERS * s + k]
            if z == EXCLUDED:
                continue
            p = codes[SUBCARRIERS * s + k]
            a0 += z[0]
            a1 += z[1]
            b0 += p * z[0]
            b1 += p * z[1]
            n0 += 1
            n1 += p
            n2 += p * p
        s0[k] = (a0, a1)
        s1[k] = (b0, b1)
        q0[k], q1[k], q2[k] = n0, n1, n2
    return {"S0": s0, "S1": s1, "Q0": [(v, 0) for v in q0],
            "Q1": [(v, 0) for v in q1], "Q2": [(v, 0) for v in q2]}


# projection onto the taps

def project_sum(values, n):
    re = im = 0
    for k in range(SUBCARRIERS):
        product = cmul(values[k], TW[(k * n) % SUBCARRIERS])
        re += product[0]
        im += product[1]
    return (re, im)


def project_fold(values, n):
    quarter = SUBCARRIERS // 4
    re = im = 0
    for k in range(quarter):
        folded_re = folded_im = 0
        for m in range(4):
            term = rotate(values[k + quarter * m], m * n)
            folded_re += term[0]
            folded_im += term[1]
        product = cmul((folded_re, folded_im), TW[(k * n) % SUBCARRIERS])
        re += product[0]
        im += product[1]
    return (re, im)


def projection(stats, project=project_sum):
    sources = {"c1": "S0", "c3": "S1", "g0": "Q0", "g1": "Q1", "g2": "Q2"}
    result = {}
    for name in QUANTITIES:
        values = stats[sources[name]]
        sums = [project(values, n) for n in range(TAPS)]
        result[name] = [(round_shift(re, 14), round_shift(im, 14)) for re, im in sums]
    return result


def beats(projected):
    stream = []
    for name in QUANTITIES:
        for value in projected[name]:
            stream.extend(value)
    return stream


# regenerator table

def table_sum(coefs, k):
    re = im = 0
    for n, a in enumerate(coefs):
        product = cmul(a, conj(TW[(k * n) % SUBCARRIERS]))
        re += product[0]
        im += product[1]
    return (re, im)


def table(coefs):
    h1 = []
    h3 = []
    for k in range(SUBCARRIERS):
        for order, out in ((coefs[:TAPS], h1), (coefs[TAPS:], h3)):
            re, im = table_sum(order, k)
            out.append((saturate(round_shift(re, 22), 16), saturate(round_shift(im, 22), 16)))
    return h1, h3


def table_fold(coefs):
    quarter = SUBCARRIERS // 4
    h1 = [None] * SUBCARRIERS
    h3 = [None] * SUBCARRIERS
    for order, out in ((coefs[:TAPS], h1), (coefs[TAPS:], h3)):
        for k in range(quarter):
            partial = [[0, 0] for _ in range(4)]
            for n, a in enumerate(order):
                product = cmul(a, conj(TW[(k * n) % SUBCARRIERS]))
                partial[n % 4][0] += product[0]
                partial[n % 4][1] += product[1]
            for m in range(4):
                re = im = 0
                for r in range(4):
                    term = rotate(partial[r], -m * r)
                    re += term[0]
                    im += term[1]
                out[k + quarter * m] = (saturate(round_shift(re, 22), 16),
                                        saturate(round_shift(im, 22), 16))
    return h1, h3


# residual

def residual(z, code, h1, h3):
    if z == EXCLUDED:
        return 1, 0
    ri = saturate(z[0] - h1[0] - round_shift(code * h3[0], 8), 16)
    rq = saturate(z[1] - h1[1] - round_shift(code * h3[1], 8), 16)
    return 0, (rq & 0xFFFF) << 16 | (ri & 0xFFFF)


def residuals(grid, codes, h1, h3):
    return [residual(grid[i], codes[i], h1[i % SUBCARRIERS], h3[i % SUBCARRIERS])
            for i in range(CELLS)]
