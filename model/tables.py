"""Sine, cosine and twiddle tables, rounded half to even without floating point."""

from decimal import Decimal, getcontext
from fractions import Fraction

getcontext().prec = 60

AMPLITUDE = 511
SINCOS_POINTS = 1024
TWIDDLE_POINTS = 256


def _pi():
    getcontext().prec += 2
    three = Decimal(3)
    last, total, term, n, na, d, da = 0, three, three, 1, 0, 0, 24
    while total != last:
        last = total
        n, na = n + na, na + 8
        d, da = d + da, da + 32
        term = (term * n) / d
        total += term
    getcontext().prec -= 2
    return +total


PI = _pi()


def _cos_turns(numerator, denominator):
    # Rational multiples of a turn with a rational cosine (Niven) are kept exact
    # so that a possible tie is resolved on the exact value.
    turn = Fraction(numerator, denominator) % 1
    exact = {
        Fraction(0): 1, Fraction(1, 6): Fraction(1, 2), Fraction(1, 4): 0,
        Fraction(1, 3): Fraction(-1, 2), Fraction(1, 2): -1,
        Fraction(2, 3): Fraction(-1, 2), Fraction(3, 4): 0,
        Fraction(5, 6): Fraction(1, 2),
    }
    if turn in exact:
        return Fraction(exact[turn])

    # Taylor series at 60 digits
    getcontext().prec += 10
    x = 2 * PI * Decimal(turn.numerator) / Decimal(turn.denominator)
    if x > PI:
        x -= 2 * PI
    term = Decimal(1)
    total = Decimal(1)
    k = 0
    while True:
        k += 2
        term = -term * x * x / (k * (k - 1))
        if abs(term) < Decimal(10) ** -70:
            break
        total += term
    getcontext().prec -= 10
    return +total


def _round_half_even(value):
    if isinstance(value, Fraction):
        return round(value)
    floor = int(value.to_integral_value(rounding="ROUND_FLOOR"))
    remainder = value - floor
    # A remainder this close to one half can only come from an exact value.
    assert abs(remainder - Decimal("0.5")) > Decimal(10) ** -40
    return floor + 1 if remainder > Decimal("0.5") else floor


def _scaled_cos(numerator, denominator, scale):
    value = _cos_turns(numerator, denominator)
    return _round_half_even(value * scale)


def sincos_table():
    cos_q = []
    sin_q = []
    for t in range(SINCOS_POINTS):
        cos_q.append(_scaled_cos(t, SINCOS_POINTS, AMPLITUDE))
        # sin(a) = cos(a - quarter turn)
        sin_q.append(_scaled_cos(4 * t - SINCOS_POINTS, 4 * SINCOS_POINTS, AMPLITUDE))
    return cos_q, sin_q


def twiddle_table():
    wr = []
    wi = []
    for m in range(TWIDDLE_POINTS):
        wr.append(_scaled_cos(m, TWIDDLE_POINTS, AMPLITUDE))
        wi.append(_scaled_cos(4 * m - TWIDDLE_POINTS, 4 * TWIDDLE_POINTS, -AMPLITUDE))
    return wr, wi


COS_Q, SIN_Q = sincos_table()
WR, WI = twiddle_table()
