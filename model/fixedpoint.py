ACCUMULATOR_BITS = 20
ACCUMULATOR_MAX = (1 << (ACCUMULATOR_BITS - 1)) - 1
ACCUMULATOR_MIN = -(1 << (ACCUMULATOR_BITS - 1))

LEVELS = tuple(range(-15, 16, 2))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unwrap(level, reference):
    rho = wrap(reference, 10)
    quotient = (reference - rho) >> 10
    offset = 32 * level - rho
    if offset > 512:
        adjust = -1
    elif offset < -512:
        adjust = 1
    else:
        adjust = 0
    return level + 32 * (quotient + adjust)


def dfe_term(coefficient, decision):
    return (coefficient * decision) >> 4


def slice_input(value):
    wrapped = wrap(value, 10)
    quotient = wrapped >> 6
    level = 2 * quotient + 1
    return wrapped, quotient + 8, level, wrapped - 32 * level


def quantize_error(error):
    # (sign, exponent); sign 0 is the zero flag
    magnitude = abs(error)
    if magnitude == 0:
        return 0, 0
    return (1 if error > 0 else -1), magnitude.bit_length() - 1


def lms_delta(regressor, exponent, step):
    return (regressor * (1 << exponent)) >> step
