#!/usr/bin/env python3
import argparse
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sqrd_model as model  # noqa: E402

SEED = 20260
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL = 2047
LOW = -2048


def column_of(values):
    return [tuple(entry) for entry in values]


def constant_tone(real, imag):
    return [[(real, imag)] * 4 for _ in range(4)]


def random_column(rng, bits):
    limit = 1 << (bits - 1)
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(4)]


def random_tone(rng, bits):
    return [random_column(rng, bits) for _ in range(4)]


def multiply(column, factor_real, factor_imag):
    result = []
    for real, imag in column:
        result.append((real * factor_real - imag * factor_imag, real * factor_imag + imag * factor_real))
    return result


def clip(column):
    return [(max(LOW, min(FULL, r)), max(LOW, min(FULL, i))) for r, i in column]


# DIRECTED CASES
def directed(rng):
    cases = []
    cases.append(("all entries -2048-2048j", constant_tone(LOW, LOW)))

    tone = random_tone(rng, 12)
    tone[2] = [(LOW, LOW)] * 4
    tone[3] = [(LOW, LOW)] * 4
    cases.append(("two equal columns at -2048-2048j", tone))

    tone = random_tone(rng, 12)
    tone[1] = list(tone[3])
    cases.append(("two equal random columns", tone))

    for zero_column in range(4):
        tone = random_tone(rng, 12)
        tone[zero_column] = [(0, 0)] * 4
        cases.append((f"zero column {zero_column}", tone))

    cases.append(("all-zero tone", constant_tone(0, 0)))
    cases.append(("all entries 2047+2047j", constant_tone(FULL, FULL)))
    cases.append(("all entries -2048+2047j", constant_tone(LOW, FULL)))

    for _ in range(8):
        tone = [[(rng.choice((LOW, FULL)), rng.choice((LOW, FULL))) for _ in range(4)] for _ in range(4)]
        cases.append(("full-scale entries", tone))

    for _ in range(4):
        base = random_column(rng, 12)
        tone = [base[row:] + base[:row] for row in range(4)]
        cases.append(("equal norms, rotated rows", tone))

    tone = [[(0, 0)] * 4 for _ in range(4)]
    for index in range(4):
        tone[index][index] = (1000, 0)
    cases.append(("equal norms, diagonal", tone))

    tone = [[(0, 0)] * 4 for _ in range(4)]
    for index in range(4):
        tone[index][3 - index] = (0, -1500 + 300 * index)
    cases.append(("anti-diagonal, distinct norms", tone))

    for bits in (12, 8, 3):
        base = random_column(rng, bits - 1)
        tone = [base, multiply(base, -1, 0), multiply(base, 0, 1), multiply(base, 0, -1)]
        cases.append((f"rank one, {bits}-bit", tone))

    for _ in range(4):
        tone = random_tone(rng, 11)
        tone[3] = clip([(a[0] + b[0], a[1] + b[1]) for a, b in zip(tone[0], tone[1])])
        cases.append(("rank three, column 3 = column 0 + column 1", tone))

    for _ in range(4):
        tone = random_tone(rng, 11)
        tone[2] = clip(multiply(tone[0], 2, 0))
        tone[3] = clip(multiply(tone[1], 0, -2))
        cases.append(("rank two, scaled copies", tone))

    cases.append(("single unit entry", [[(1, 0)] + [(0, 0)] * 3] + [[(0, 0)] * 4] * 3))
    cases.append(("one LSB everywhere", constant_tone(1, -1)))
    return cases


def clamp_search(rng, wanted):
    """Rank-deficient tones whose norm update rounds below zero."""
    found = []
    while len(found) < wanted:
        tone = random_tone(rng, 12)
        factor = rng.choice(((1, 0), (-1, 0), (0, 1), (0, -1)))
        tone[rng.randrange(1, 4)] = multiply(tone[0], *factor)
        # Search with the release arithmetic whatever the variant, so every
        # variant gets the same tones and a variant that never clamps cannot stall.
        if model.decompose(tone, norms="downdate").norm_clamp:
            found.append(("rank three, norm clamped", tone))
    return found


def large_norm_cases(count):
    """A full-scale column orthogonal to three small ones keeps a squared norm above 2^24 at every step."""
    cases = []
    for index in range(count):
        part = FULL - index
        sign = -1 if index % 2 else 1
        large = [(sign * part, part), (sign * part, part), (sign * part, part), (sign * part, part)]
        small = 1 + index % 7
        others = [[(small, 0), (-small, 0), (0, 0), (0, 0)],
                  [(0, 0), (0, 0), (0, small), (0, -small)],
                  [(small, small), (small, small), (-small, -small), (-small, -small)]]
        position = index % 4
        tone = others[:position] + [large] + others[position:]
        cases.append(("large norm kept through every step", tone))
    return cases


def random_cases(rng):
    cases = []
    for bits in (2, 4, 7, 10, 12):
        for _ in range(256):
            cases.append((f"random {bits}-bit", random_tone(rng, bits)))
    for _ in range(128):
        scale = rng.choice((1, 3, 40, 400, 2047))
        tone = [[(max(LOW, min(FULL, round(rng.gauss(0, scale)))),
                  max(LOW, min(FULL, round(rng.gauss(0, scale))))) for _ in range(4)] for _ in range(4)]
        cases.append((f"gaussian, sigma {scale}", tone))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--norms", default="downdate", choices=model.NORM_VARIANTS,
                        help="norm variant of the model that gives the results")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the vector files")
    parser.add_argument("--large-norms", type=int, default=0,
                        help="directed tones with a column norm above 2^24 at every step")
    args = parser.parse_args()

    rng = random.Random(SEED)
    cases = directed(rng) + clamp_search(rng, 6) + random_cases(rng) + large_norm_cases(args.large_norms)

    tone_lines = []
    kind_lines = []
    result_lines = [[] for _ in range(4)]
    for index, (kind, tone) in enumerate(cases):
        kind_lines.append(f"{index} {kind}")
        for beat in model.estimate_beats(tone):
            tone_lines.append(f"{beat:048x}")
        result = model.decompose(tone, norms=args.norms)
        flags = model.flag_bits(result) << 200
        for out_scale in range(4):
            for beat in model.detector_beats(result, out_scale):
                result_lines[out_scale].append(f"{beat | flags:052x}")

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "tones.hex").write_text("\n".join(tone_lines) + "\n")
    (out / "tones.txt").write_text("\n".join(kind_lines) + "\n")
    for out_scale in range(4):
        (out / f"results_s{out_scale}.hex").write_text("\n".join(result_lines[out_scale]) + "\n")
    if out.resolve() != CASES:
        shutil.copyfile(CASES / "README.rst", out / "README.rst")
    print(f"{len(cases)} tones written to {out} (norms {args.norms})")


if __name__ == "__main__":
    main()
