import math

from . import channel
from .reference import symbols, to_signed
from .solver import solve


def channel_cpi(cells, syms, load):
    grid = [channel.divide(tdata, tuser, sym) for (tuser, tdata), sym in zip(cells, syms)]
    codes = [sym.code for sym in syms]
    stats = channel.statistics(grid, codes)
    projected = channel.projection(stats)
    stream = channel.beats(projected)
    coefs, fail = solve(stream, load)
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
