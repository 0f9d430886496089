def sat(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient
