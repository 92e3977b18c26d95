PWR_SHIFT_RESET = 16


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unpack_symbol(word):
    return to_signed(word, 20), to_signed(word >> 20, 20)


def pack_symbol(xi, xq):
    return to_unsigned(xq, 20) << 20 | to_unsigned(xi, 20)


def exponent(power):
    return power.bit_length() - 1


def reciprocal(power):
    e = exponent(power)
    if e >= 15:
        mantissa = power >> (e - 15)
    else:
        mantissa = power << (15 - e)
    return min(65535, (1 << 31) // mantissa), e


def power_code(power, pwr_shift):
    return min(255, power >> pwr_shift)


class Symbol:
    __slots__ = ("xi", "xq", "power", "recip", "exp", "zero", "code")

    def __init__(self, word, pwr_shift):
        self.xi, self.xq = unpack_symbol(word)
        self.power = self.xi * self.xi + self.xq * self.xq
        self.zero = self.power == 0
        if self.zero:
            self.recip, self.exp = 0, 0
        else:
            self.recip, self.exp = reciprocal(self.power)
        self.code = power_code(self.power, pwr_shift)


def symbols(words, pwr_shift):
    return [Symbol(word, pwr_shift) for word in words]
