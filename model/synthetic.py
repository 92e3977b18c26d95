import cmath
import math

from .channel import SUBCARRIERS
from .reference import pack_symbol

LIMIT20 = (1 << 19) - 1


def qam_symbol(rng, levels, amplitude):
    # square constellation of levels x levels points, unit mean power
    norm = math.sqrt(2 * (levels * levels - 1) / 3)
    i = (2 * rng.randrange(levels) - levels + 1) / norm
    q = (2 * rng.randrange(levels) - levels + 1) / norm
    return _clip(round(i * amplitude), LIMIT20), _clip(round(q * amplitude), LIMIT20)


def constant_symbol(rng, amplitude):
    return (rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))


def symbol_word(x):
    return pack_symbol(*x)


def response(taps, k):
    return sum(tap * cmath.exp(-2j * math.pi * k * n / SUBCARRIERS) for n, tap in enumerate(taps))


def random_taps(rng, magnitude, decay):
    taps = []
    for n in range(8):
        scale = magnitude * decay ** n
        taps.append(complex(rng.gauss(0, scale), rng.gauss(0, scale)))
    return taps


def scaled_taps(rng, peak, decay):
    taps = random_taps(rng, 1.0, decay)
    largest = max(abs(response(taps, k)) for k in range(SUBCARRIERS))
    return [tap * peak / largest for tap in taps]


def cell(y, overranged=False):
    yi = _clip(round(y.real), 32767)
    yq = _clip(round(y.imag), 32767)
    if overranged:
        yi, yq = 32767, -32768
    return (1 if overranged else 0, (yq & 0xFFFF) << 16 | (yi & 0xFFFF))


def _clip(value, limit):
    return max(-limit - 1, min(limit, value))
