import math
import sys

from . import channel
from .reference import symbols, to_signed

try:
    from .solver import solve
    SOLVER = "model/solver.py"
except ModuleNotFoundError as missing:
    if missing.name != __package__ + ".solver":
        raise
    from .standin import float_solve_stand_in as solve
    SOLVER = "floating-point stand-in"
    print("warning: model/solver.py is absent, the fit uses a floating-point stand-in "
          "and its results are not expected values", file=sys.stderr)


def _coef_pairs(coefs):
    pairs = []
    for value in coefs:
        if isinstance(value, complex):
            pairs.append((int(value.real), int(value.imag)))
        else:
            pairs.append((int(value[0]), int(value[1])))
    return pairs


def channel_cpi(cells, syms, load):
    grid = [channel.divide(tdata, tuser, sym) for (tuser, tdata), sym in zip(cells, syms)]
    codes = [sym.code for sym in syms]
    stats = channel.statistics(grid, codes)
    projected = channel.projection(stats)
    stream = channel.beats(projected)
    coefs, fail = solve(stream, load)
    coefs = _coef_pairs(coefs)
    if fail:
        coefs = [(0, 0)] * (2 * channel.TAPS)
    h1, h3 = channel.table(coefs)
    return {
        "grid": grid,
        "codes": codes,
        "stats": stats,
        "beats": stream,
        "coefs": coefs,
        "fail": bool(fail),
        "h1": h1,
        "h3": h3,
        "residuals": channel.residuals(grid, codes, h1, h3),
    }


def run_cpi(txref, cells_by_channel, pwr_shift, loads):
    syms = symbols(txref, pwr_shift)
    return [channel_cpi(cells, syms, load) for cells, load in zip(cells_by_channel, loads)]


def residual_pair(tdata):
    return to_signed(tdata, 16), to_signed(tdata >> 16, 16)


def cancellation_db(result):
    power_in = power_out = 0
    for z, (tuser, tdata) in zip(result["grid"], result["residuals"]):
        if tuser:
            continue
        ri, rq = residual_pair(tdata)
        power_in += z[0] * z[0] + z[1] * z[1]
        power_out += ri * ri + rq * rq
    if power_in == 0:
        return None
    return 10 * math.log10(power_in / max(power_out, 1))
