from dataclasses import dataclass, field
from math import isqrt

# FORMATS
ENTRY_BITS = 14      # working column entry, integer units of the input LSB
NORM_BITS = 26       # running norm, integer
PRODUCT_BITS = 27    # inner product, saturated
R_BITS = 16          # R entry, 2 fraction bits
R_FRACTION = 2
Q_BITS = 14          # normalized column entry, 12 fraction bits
Q_FRACTION = 12
OUT_BITS = 12        # detector Q and R entries
RSQRT_BITS = 16      # reciprocal mantissa, 15 fraction bits
RSQRT_ONE = 1 << 15
SLOPE_BITS = 10      # interpolation fraction

COLUMNS = 4
ROWS = 4


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Arithmetic right shift with rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# RECIPROCAL SQUARE ROOT
def _table_point(numerator, octave):
    # round(2^17 / sqrt(x)) with x = numerator / 2^(6 - octave)
    return (isqrt((1 << (42 - octave)) // numerator) + 1) >> 1


def _build_table():
    base = []
    slope = []
    for index in range(64):
        octave = index >> 5
        segment = index & 31
        start = _table_point(64 + 2 * segment, octave)
        middle = _table_point(65 + 2 * segment, octave)
        end = _table_point(66 + 2 * segment, octave)
        base.append((start - ((start + end - 2 * middle) >> 2) + 2) >> 2)
        slope.append((start - end + 2) >> 2)
    return base, slope


RSQRT_BASE, RSQRT_SLOPE = _build_table()


def rsqrt(norm):
    """Return (mantissa, exponent, saturated); the value is mantissa * 2^(exponent - 27)."""
    if norm == 0:
        return RSQRT_ONE, 12, True
    exponent = 0
    normalized = norm
    while normalized < (1 << 24):
        normalized <<= 2
        exponent += 1
    if normalized >> 25:
        index = 32 + ((normalized >> 20) & 31)
        fraction = (normalized >> 10) & 1023
    else:
        index = (normalized >> 19) & 31
        fraction = (normalized >> 9) & 1023
    mantissa = RSQRT_BASE[index] - ((RSQRT_SLOPE[index] * fraction + 512) >> SLOPE_BITS)
    return mantissa, exponent, False


# UNIT OPERATIONS
def inner_product(pivot, column):
    """Sum over rows of conj(pivot) * column, each part saturated to PRODUCT_BITS."""
    real = 0
    imag = 0
    for (pr, pi), (cr, ci) in zip(pivot, column):
        real += pr * cr + pi * ci
        imag += pr * ci - pi * cr
    return saturate(real, PRODUCT_BITS), saturate(imag, PRODUCT_BITS)


def scale(value, mantissa, exponent):
    """value * s as an R entry with 2 fraction bits."""
    return saturate(round_shift(value * mantissa, 25 - exponent), R_BITS)


def normalize(entry, mantissa, exponent):
    """entry * s as a Q entry with 12 fraction bits."""
    return saturate(round_shift(entry * mantissa, 15 - exponent), Q_BITS)


def update_entry(entry, coefficient, pivot):
    """entry - coefficient * pivot, back to integer units."""
    er, ei = entry
    cr, ci = coefficient
    qr, qi = pivot
    product_real = cr * qr - ci * qi
    product_imag = cr * qi + ci * qr
    half = 1 << (R_FRACTION + Q_FRACTION - 1)
    shift = R_FRACTION + Q_FRACTION
    real = (er << shift) - product_real + half
    imag = (ei << shift) - product_imag + half
    return saturate(real >> shift, ENTRY_BITS), saturate(imag >> shift, ENTRY_BITS)


def update_norm(norm, coefficient):
    """Returns (new norm, clamped)."""
    cr, ci = coefficient
    energy = (cr * cr + ci * ci + 8) >> (2 * R_FRACTION)
    result = norm - energy
    if result < 0:
        return 0, True
    return result, False


def column_norm(column):
    return sum(r * r + i * i for r, i in column)


def saturated_norm(column):
    return min(column_norm(column), (1 << NORM_BITS) - 1)


def output_q(value):
    return saturate(round_shift(value, Q_FRACTION - 10), OUT_BITS)


def output_r(value, out_scale):
    return saturate(round_shift(value, out_scale + R_FRACTION), OUT_BITS)


# DECOMPOSITION
@dataclass
class Result:
    order: list = field(default_factory=list)
    q: list = field(default_factory=list)         # q[step][row] = (I, Q), 12 fraction bits
    diagonal: list = field(default_factory=list)  # r[step][step], 2 fraction bits
    upper: dict = field(default_factory=dict)     # upper[(i, j)] = (I, Q), 2 fraction bits
    norm_clamp: bool = False
    rsqrt_sat: bool = False
    norm_tie: bool = False


NORM_VARIANTS = ("downdate", "pivot", "refresh", "exact", "reference")


def decompose(h, norms="downdate"):
    """h[column][row] = (I, Q) with signed 12-bit parts."""
    if norms not in NORM_VARIANTS:
        raise ValueError(f"unknown norm variant {norms!r}, expected one of {', '.join(NORM_VARIANTS)}")
    columns = [[tuple(entry) for entry in column] for column in h]
    running = [column_norm(column) for column in columns]
    remaining = list(range(COLUMNS))
    by_column = {}
    result = Result()

    for step in range(COLUMNS):
        if norms == "exact":
            for column in remaining:
                running[column] = saturated_norm(columns[column])
        smallest = min(running[c] for c in remaining)
        candidates = [c for c in remaining if running[c] == smallest]
        pivot_index = candidates[0]
        if len(candidates) > 1:
            result.norm_tie = True
        remaining.remove(pivot_index)
        result.order.append(pivot_index)

        # pivot norm
        pivot = columns[pivot_index]
        if norms == "downdate":
            pivot_norm = running[pivot_index]
        elif norms == "reference":
            pivot_norm = column_norm(pivot)
            # The reciprocal's table covers 26 bits only, so a wider norm would
            # silently index the wrong segment.
            if pivot_norm >> NORM_BITS:
                raise ValueError(f"reference pivot norm {pivot_norm} exceeds {NORM_BITS} bits")
        else:
            pivot_norm = saturated_norm(pivot)
        mantissa, exponent, saturated = rsqrt(pivot_norm)
        result.rsqrt_sat |= saturated

        normalized = [(normalize(r, mantissa, exponent), normalize(i, mantissa, exponent))
                      for r, i in pivot]
        result.q.append(normalized)
        result.diagonal.append(scale(pivot_norm, mantissa, exponent))

        # Refresh skips the downdate when one column remains, because the next
        # selection has no choice to make and a clamp there would mean nothing.
        downdating = norms != "exact" and not (norms == "refresh" and len(remaining) == 1)
        for column in remaining:
            product = inner_product(pivot, columns[column])
            coefficient = (scale(product[0], mantissa, exponent),
                           scale(product[1], mantissa, exponent))
            by_column[(step, column)] = coefficient
            if norms == "refresh":
                running[column] = saturated_norm(columns[column])
            if downdating:
                running[column], clamped = update_norm(running[column], coefficient)
                result.norm_clamp |= clamped
            columns[column] = [update_entry(entry, coefficient, pivot_entry)
                               for entry, pivot_entry in zip(columns[column], normalized)]

    for i in range(COLUMNS):
        for j in range(i + 1, COLUMNS):
            result.upper[(i, j)] = by_column[(i, result.order[j])]
    return result


# DETECTOR BEATS
def pack_entry(real, imag, bits):
    return to_unsigned(real, bits) | (to_unsigned(imag, bits) << bits)


def pack_column(column, bits=OUT_BITS):
    word = 0
    for row, (real, imag) in enumerate(column):
        word |= pack_entry(real, imag, bits) << (2 * bits * row)
    return word


def detector_beats(result, out_scale):
    """Three 200-bit payloads of the tone at the given output scale."""
    q_out = [[(output_q(r), output_q(i)) for r, i in column] for column in result.q]
    beats = [pack_column(q_out[0]) | (pack_column(q_out[1]) << 96),
             pack_column(q_out[2]) | (pack_column(q_out[3]) << 96)]
    payload = 0
    for step in range(COLUMNS):
        payload |= to_unsigned(output_r(result.diagonal[step], out_scale), 12) << (12 * step)
    offsets = {(0, 1): 48, (0, 2): 72, (0, 3): 96, (1, 2): 120, (1, 3): 144, (2, 3): 168}
    for key, offset in offsets.items():
        real, imag = result.upper[key]
        payload |= pack_entry(output_r(real, out_scale), output_r(imag, out_scale), 12) << offset
    for step, column in enumerate(result.order):
        payload |= column << (192 + 2 * step)
    beats.append(payload)
    return beats


def flag_bits(result):
    return (int(result.norm_clamp) << 2) | (int(result.rsqrt_sat) << 1) | int(result.norm_tie)


# ESTIMATE BEATS
def estimate_beats(h):
    """Two 192-bit payloads (beat 0: columns 0 and 1, beat 1: columns 2 and 3)."""
    return [pack_column(h[0]) | (pack_column(h[1]) << 96),
            pack_column(h[2]) | (pack_column(h[3]) << 96)]


def unpack_estimate(beats):
    h = []
    for beat in beats:
        for half in range(2):
            column = []
            for row in range(ROWS):
                entry = beat >> (96 * half + 24 * row)
                column.append((to_signed(entry, 12), to_signed(entry >> 12, 12)))
            h.append(column)
    return h
