#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sqrd_model as model  # noqa: E402

BINS = [("<10", 0.0, 1e1), ("10-100", 1e1, 1e2), ("100-1e3", 1e2, 1e3),
        ("1e3-1e4", 1e3, 1e4), (">1e4", 1e4, np.inf)]
FILLED_FROM = 1e2     # bins from this condition number up get extra tones
BATCH = 4096
MAX_BATCHES = 200
METRICS = [("orthogonality", "max |Q^H Q - I|"),
           ("residual", "||HP - QR||_F / ||H||_F"),
           ("diagonal", "max |r_ii - r_ii,ref| / r_ii,ref")]
Q_LOW = -(1 << (model.Q_BITS - 1))
Q_HIGH = (1 << (model.Q_BITS - 1)) - 1
ENTRY_HIGH = (1 << (model.ENTRY_BITS - 1)) - 1


class AccuracyError(Exception):
    pass


# TONES
def uniform_tones(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-2048, 2048, size=(count, 4, 4, 2))


def near_dependent_tones(rng, count):
    """One column is a combination of the other three plus Gaussian noise of 1e-3 to 300 LSB."""
    parts = rng.integers(-2048, 2048, size=(count, 4, 4, 2))
    matrices = matrix_of(parts)
    dependent = rng.integers(0, 4, size=count)
    weights = rng.normal(size=(count, 4)) + 1j * rng.normal(size=(count, 4))
    weights[np.arange(count), dependent] = 0
    weights *= (rng.uniform(0.3, 0.7, size=count) / np.abs(weights).sum(axis=1))[:, None]
    sigma = 10.0 ** rng.uniform(-3, 2.5, size=count)
    noise = sigma[:, None] * (rng.normal(size=(count, 4)) + 1j * rng.normal(size=(count, 4)))
    column = np.einsum("nrc,nc->nr", matrices, weights) + noise
    parts[np.arange(count), dependent, :, 0] = np.clip(np.round(column.real), -2048, 2047)
    parts[np.arange(count), dependent, :, 1] = np.clip(np.round(column.imag), -2048, 2047)
    return parts


def matrix_of(tone):
    """Complex H[row, column] from parts[column, row, (I, Q)]."""
    return (tone[..., 0] + 1j * tone[..., 1]).swapaxes(-1, -2).astype(complex)


def bin_of(condition):
    for index, (_, low, high) in enumerate(BINS):
        if low <= condition < high:
            return index
    raise AccuracyError(f"condition number {condition} fits no bin")


def extra_tones(uniform_conditions, fill, seed):
    """Near-dependent tones for the bins from a condition number of 100 up, until each holds fill tones."""
    rng = np.random.default_rng(seed)
    wanted = []
    for index, (_, low, _) in enumerate(BINS):
        have = int(np.sum([bin_of(c) == index for c in uniform_conditions]))
        wanted.append(max(0, fill - have) if low >= FILLED_FROM else 0)

    kept = []
    for _ in range(MAX_BATCHES):
        if not any(wanted):
            break
        batch = near_dependent_tones(rng, BATCH)
        conditions = np.linalg.cond(matrix_of(batch))
        for tone, condition in zip(batch, conditions):
            index = bin_of(condition)
            if wanted[index] and exact_determinant(tone) != (0, 0):
                wanted[index] -= 1
                kept.append(tone)
    if any(wanted):
        short = ", ".join(f"{BINS[i][0]} short by {n}" for i, n in enumerate(wanted) if n)
        raise AccuracyError(f"extra tones did not fill the bins ({short})")
    return np.array(kept).reshape(-1, 4, 4, 2)


def exact_determinant(tone):
    """Determinant over the Gaussian integers, so that singular tones are recognised exactly."""
    rows = [[(int(tone[c][r][0]), int(tone[c][r][1])) for c in range(4)] for r in range(4)]

    def multiply(a, b):
        return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])

    def determinant(matrix):
        if len(matrix) == 1:
            return matrix[0][0]
        total = (0, 0)
        for column, entry in enumerate(matrix[0]):
            minor = [row[:column] + row[column + 1:] for row in matrix[1:]]
            term = multiply(entry, determinant(minor))
            sign = -1 if column % 2 else 1
            total = (total[0] + sign * term[0], total[1] + sign * term[1])
        return total

    return determinant(rows)


# DETECTOR BEATS TO REAL VALUES
def field(word, low, bits):
    return model.to_signed(word >> low, bits)


def decode(beats, out_scale):
    """Q, R and the order from three detector payloads, scaled as the interface defines them."""
    if len(beats) != 3 or any(beat >> 200 for beat in beats):
        raise AccuracyError("detector payload is not three 200-bit beats")
    if any(beats[b] >> 192 for b in range(2)):
        raise AccuracyError("bits 199:192 of a Q beat are not zero")

    q = np.zeros((4, 4), dtype=complex)
    for step in range(4):
        word = beats[step // 2] >> (96 * (step % 2))
        for row in range(4):
            q[row, step] = complex(field(word, 24 * row, 12), field(word, 24 * row + 12, 12)) / 1024

    payload = beats[2]
    r = np.zeros((4, 4), dtype=complex)
    for step in range(4):
        r[step, step] = field(payload, 12 * step, 12)
    offsets = {(0, 1): 48, (0, 2): 72, (0, 3): 96, (1, 2): 120, (1, 3): 144, (2, 3): 168}
    for (i, j), offset in offsets.items():
        r[i, j] = complex(field(payload, offset, 12), field(payload, offset + 12, 12))
    r *= 2 ** out_scale
    order = [(payload >> (192 + 2 * step)) & 3 for step in range(4)]
    return q, r, order


def check_result(result, q, r, order, out_scale):
    """The decoded beats must agree with the model's own result in its internal formats."""
    if sorted(result.order) != [0, 1, 2, 3] or order != result.order:
        raise AccuracyError(f"order {result.order} is not a permutation or does not match the beat")
    if len(result.q) != 4 or any(len(column) != 4 for column in result.q):
        raise AccuracyError("Q is not four columns of four entries")
    for step, column in enumerate(result.q):
        for row, (real, imag) in enumerate(column):
            if not (Q_LOW <= real <= Q_HIGH and Q_LOW <= imag <= Q_HIGH):
                raise AccuracyError(f"q[{step}][{row}] = ({real}, {imag}) is outside the 14-bit range")
            expected = complex(model.output_q(real), model.output_q(imag)) / 1024
            if q[row, step] != expected:
                raise AccuracyError(f"Q beat entry ({row}, {step}) does not match q of the result")
    for step, value in enumerate(result.diagonal):
        if value < 0 or r[step, step] != model.output_r(value, out_scale) * 2 ** out_scale:
            raise AccuracyError(f"r{step}{step} of the beat does not match the result")
    for (i, j), (real, imag) in result.upper.items():
        expected = complex(model.output_r(real, out_scale), model.output_r(imag, out_scale)) * 2 ** out_scale
        if r[i, j] != expected:
            raise AccuracyError(f"r{i}{j} of the beat does not match the result")


# DOUBLE-PRECISION REFERENCE
def sorted_order(matrix):
    """Sorted modified Gram-Schmidt with exact remaining norms, ties to the lowest column."""
    columns = matrix.copy()
    remaining = [0, 1, 2, 3]
    order = []
    for _ in range(4):
        norms = [np.vdot(columns[:, c], columns[:, c]).real for c in remaining]
        pivot = remaining[int(np.argmin(norms))]
        remaining.remove(pivot)
        order.append(pivot)
        length = np.sqrt(np.vdot(columns[:, pivot], columns[:, pivot]).real)
        if length == 0:
            continue
        unit = columns[:, pivot] / length
        for _ in range(2):
            for c in remaining:
                columns[:, c] -= unit * np.vdot(unit, columns[:, c])
    return order


def reference_diagonal(matrix, order):
    _, r = np.linalg.qr(matrix[:, order])
    return np.abs(np.diag(r))


# MEASUREMENT
def measure(tone, out_scale, norms):
    result, steps, _ = trace(tone, norms)
    beats = model.detector_beats(result, out_scale)
    q, r, order = decode(beats, out_scale)
    check_result(result, q, r, order, out_scale)

    matrix = matrix_of(tone)
    permuted = matrix[:, order]
    reference = reference_diagonal(matrix, order)
    gram = q.conj().T @ q - np.eye(4)
    length_part = np.max(np.abs(np.diag(gram)))
    direction_part = np.max(np.abs(gram - np.diag(np.diag(gram))))
    orthogonality = max(length_part, direction_part)
    residual = np.linalg.norm(permuted - q @ r) / np.linalg.norm(matrix)
    diagonal = np.max(np.abs(np.real(np.diag(r)) - reference) / reference)
    values = (orthogonality, residual, diagonal)
    if not all(np.isfinite(values)):
        raise AccuracyError(f"a measure is not finite: {values}")

    last = steps[-1]
    return {"result": result, "order": order, "float_order": sorted_order(matrix),
            "condition": np.linalg.cond(matrix), "values": values,
            "drift": last["norm"] - sum(part * part for part in last["pivot"]),
            "last_norm": reference[-1] ** 2, "length_error": length_part >= direction_part}


def measure_all(uniform, extra, out_scale, norms):
    records = []
    for source, tones in (("uniform", uniform), ("extra", extra)):
        for index, tone in enumerate(tones):
            record = measure(tone, out_scale, norms)
            record.update(source=source, index=index, tone=tone, bin=bin_of(record["condition"]))
            records.append(record)
    return records


def statistics(values):
    return np.median(values), np.percentile(values, 99), np.max(values)


def groups_of(records):
    groups = [(name, [record for record in records if record["bin"] == index])
              for index, (name, _, _) in enumerate(BINS)]
    groups.append(("uniform", [record for record in records if record["source"] == "uniform"]))
    for name, members in groups:
        if not members:
            raise AccuracyError(f"bin {name} has no tones")
    return groups


def table_rows(records):
    rows = []
    for name, members in groups_of(records):
        row = {"bin": name,
               "uniform": sum(record["source"] == "uniform" for record in members),
               "extra": sum(record["source"] == "extra" for record in members),
               "order_differs": sum(record["order"] != record["float_order"] for record in members)}
        for metric, (key, _) in enumerate(METRICS):
            median, percentile, worst = statistics([record["values"][metric] for record in members])
            row[f"{key}_median"] = median
            row[f"{key}_p99"] = percentile
            row[f"{key}_worst"] = worst
        rows.append(row)
    return rows


def format_table(rows, args, uniform_count, extra_count):
    variant = "" if args.norms == "downdate" else f", norms {args.norms}"
    lines = [f"uniform 12-bit tones: {uniform_count} (seed {args.seed}), "
             f"near-dependent tones: {extra_count} (seed {args.extra_seed}), scale {args.scale}{variant}"]
    header = f"{'condition':<10}{'uniform':>8}{'extra':>7}{'order':>7}"
    for key, _ in METRICS:
        header += f"  {key + ' median':>20}{'99%':>9}{'worst':>9}"
    lines.append(header)
    for row in rows:
        line = f"{row['bin']:<10}{row['uniform']:>8}{row['extra']:>7}{row['order_differs']:>7}"
        for key, _ in METRICS:
            line += f"  {row[key + '_median']:>20.2e}{row[key + '_p99']:>9.2e}{row[key + '_worst']:>9.2e}"
        lines.append(line)
    lines.append("uniform: every uniform tone, in all bins")
    lines.append("order: tones whose order differs from double-precision sorted QR")
    for key, title in METRICS:
        lines.append(f"{key}: {title}")
    return "\n".join(lines)


def format_causes(records):
    lines = [f"{'condition':<10}{'clamped':>8}{'|n - column norm| median':>26}{'99%':>10}"
             f"{'r33^2 median':>14}{'orthogonality > 0.05':>22}{'length':>8}"]
    for name, members in groups_of(records):
        drift = np.abs([record["drift"] for record in members])
        poor = [record for record in members if record["values"][0] > 0.05]
        lines.append(f"{name:<10}{sum(record['result'].norm_clamp for record in members):>8}"
                     f"{np.median(drift):>26.0f}{np.percentile(drift, 99):>10.0f}"
                     f"{np.median([record['last_norm'] for record in members]):>14.3g}"
                     f"{len(poor):>22}{sum(record['length_error'] for record in poor):>8}")
    lines.append("clamped: tones with norm_clamp")
    lines.append("n - column norm: running norm of the last pivot less the squared norm of its working column")
    lines.append("r33^2: last squared diagonal of double-precision QR in the model's order")
    lines.append("length: tones whose largest entry of Q^H Q - I is on the diagonal")
    return "\n".join(lines)


# INTERMEDIATE VALUES OF ONE TONE
def trace(tone, norms):
    """Runs the model with its unit operations wrapped, and returns what each step saw."""
    h = [[(int(tone[c][r][0]), int(tone[c][r][1])) for r in range(4)] for c in range(4)]
    steps = []
    events = {"product_saturated": 0, "entry_saturated": 0, "clamped": []}
    originals = {name: getattr(model, name)
                 for name in ("rsqrt", "normalize", "inner_product", "update_entry", "update_norm")}

    def rsqrt(norm):
        answer = originals["rsqrt"](norm)
        steps.append({"norm": norm, "rsqrt": answer, "pivot": [], "q": []})
        return answer

    def normalize(entry, mantissa, exponent):
        answer = originals["normalize"](entry, mantissa, exponent)
        steps[-1]["pivot"].append(entry)
        steps[-1]["q"].append(answer)
        return answer

    def inner_product(pivot, column):
        real = sum(pr * cr + pi * ci for (pr, pi), (cr, ci) in zip(pivot, column))
        imag = sum(pr * ci - pi * cr for (pr, pi), (cr, ci) in zip(pivot, column))
        answer = originals["inner_product"](pivot, column)
        events["product_saturated"] += answer != (real, imag)
        return answer

    def update_entry(entry, coefficient, pivot):
        answer = originals["update_entry"](entry, coefficient, pivot)
        events["entry_saturated"] += any(abs(part) >= ENTRY_HIGH for part in answer)
        return answer

    def update_norm(norm, coefficient):
        answer = originals["update_norm"](norm, coefficient)
        if answer[1]:
            events["clamped"].append((len(steps) - 1, norm, coefficient))
        return answer

    try:
        for name, wrapper in (("rsqrt", rsqrt), ("normalize", normalize), ("inner_product", inner_product),
                              ("update_entry", update_entry), ("update_norm", update_norm)):
            setattr(model, name, wrapper)
        traced = model.decompose(h, norms)
    finally:
        for name, original in originals.items():
            setattr(model, name, original)

    if traced != model.decompose(h, norms):
        raise AccuracyError("the traced decomposition differs from the plain one")
    return traced, steps, events


def describe(label, record, out_scale, norms):
    tone = record["tone"]
    result, steps, events = trace(tone, norms)
    matrix = matrix_of(tone)
    reference = reference_diagonal(matrix, result.order)
    beats = model.estimate_beats([[tuple(int(v) for v in entry) for entry in column] for column in tone])
    q, _, _ = decode(model.detector_beats(result, out_scale), out_scale)
    gram = q.conj().T @ q - np.eye(4)
    off_diagonal = gram - np.diag(np.diag(gram))
    orthogonality, residual, diagonal = record["values"]
    norm_title = "downdated n" if norms == "downdate" else "pivot n"

    lines = [f"{label}: {record['source']} tone {record['index']}, condition {record['condition']:.3g}",
             f"  estimate beats {beats[0]:048x} {beats[1]:048x}",
             f"  order {result.order}, double precision {record['float_order']}, "
             f"flags norm_clamp {int(result.norm_clamp)} rsqrt_sat {int(result.rsqrt_sat)} "
             f"norm_tie {int(result.norm_tie)}",
             f"  orthogonality {orthogonality:.3g} (diagonal {np.max(np.abs(np.diag(gram))):.3g}, "
             f"off-diagonal {np.max(np.abs(off_diagonal)):.3g}), residual {residual:.3g}, "
             f"diagonal {diagonal:.3g}",
             f"  saturated inner products {events['product_saturated']}, "
             f"saturated column entries {events['entry_saturated']}",
             f"  {'step':>4}{'pivot':>6}{norm_title:>13}{'column norm':>13}{'double':>14}"
             f"{'rsqrt err':>11}{'|q|^2':>8}{'q sat':>7}{'max |v|':>8}"]
    for step, seen in enumerate(steps):
        mantissa, exponent, saturated = seen["rsqrt"]
        column_norm = sum(part * part for part in seen["pivot"])
        if saturated:
            error = "zero"
        else:
            error = f"{mantissa * 2.0 ** (exponent - 27) * np.sqrt(seen['norm']) - 1:.2e}"
        length = sum(part * part for part in seen["q"]) / 2.0 ** (2 * model.Q_FRACTION)
        clipped = sum(part in (Q_LOW, Q_HIGH) for part in seen["q"])
        largest = max(abs(part) for part in seen["pivot"])
        lines.append(f"  {step:>4}{result.order[step]:>6}{seen['norm']:>13}{column_norm:>13}"
                     f"{reference[step] ** 2:>14.1f}{error:>11}{length:>8.3f}{clipped:>7}{largest:>8}")
    for step, norm, (real, imag) in events["clamped"]:
        lines.append(f"  step {step} clamped a norm of {norm} after r = {real / 4}{imag / 4:+}j")
    return "\n".join(lines)


# COMPARISON
def compare(records, baseline, args):
    """Lines of the comparison against twice the baseline, and the count of misses and clamped tones."""
    lines = [f"{args.norms} against {args.against}: a figure passes when it is at most twice that of "
             f"{args.against}",
             f"{'condition':<10}{'measure':<15}{'99%':>9}{'limit':>9}{'':>6}{'worst':>9}{'limit':>9}"]
    misses = 0
    figures = 0
    for (name, members), (_, others) in zip(groups_of(records), groups_of(baseline)):
        for metric, (key, _) in enumerate(METRICS):
            _, percentile, worst = statistics([record["values"][metric] for record in members])
            _, other_percentile, other_worst = statistics([record["values"][metric] for record in others])
            line = f"{name:<10}{key:<15}"
            for value, limit in ((percentile, 2 * other_percentile), (worst, 2 * other_worst)):
                verdict = "PASS" if value <= limit else "MISS"
                misses += verdict == "MISS"
                figures += 1
                line += f"{value:>9.2e}{limit:>9.2e}{verdict:>6}"
            lines.append(line.rstrip())

    lines.append("")
    lines.append(f"{'tones with norm_clamp':<24}{args.norms:>12}{args.against:>12}")
    clamped = 0
    for source, title in (("uniform", "uniform"), ("extra", "near-dependent")):
        count = sum(record["result"].norm_clamp for record in records if record["source"] == source)
        other = sum(record["result"].norm_clamp for record in baseline if record["source"] == source)
        clamped += count
        lines.append(f"{title:<24}{count:>12}{other:>12}")
    verdict = "PASS" if misses == 0 and clamped == 0 else "FAIL"
    lines.append(f"comparison {verdict}: {misses} of {figures} figures miss, "
                 f"{clamped} tones of {args.norms} clamp a norm")
    return lines, misses + clamped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tones", type=int, default=20000, help="uniform 12-bit tones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fill", type=int, default=2000,
                        help="least tones in every bin from a condition number of 100 up")
    parser.add_argument("--extra-seed", type=int, default=2)
    parser.add_argument("--scale", type=int, default=0, choices=range(4), help="output scale of R")
    parser.add_argument("--worst", type=int, default=3, help="tones to detail for each measure")
    parser.add_argument("--norms", default="downdate", choices=model.NORM_VARIANTS,
                        help="norm variant of the model")
    parser.add_argument("--against", choices=model.NORM_VARIANTS,
                        help="variant whose figures, doubled, bound those of --norms")
    parser.add_argument("--out", type=Path, help="CSV table")
    args = parser.parse_args()

    try:
        if args.tones < 1:
            raise AccuracyError("no uniform tones asked for")
        uniform = uniform_tones(args.tones, args.seed)
        conditions = np.linalg.cond(matrix_of(uniform))
        extra = extra_tones(conditions, args.fill, args.extra_seed)

        records = measure_all(uniform, extra, args.scale, args.norms)
        rows = table_rows(records)
        table = format_table(rows, args, len(uniform), len(extra))
        causes = format_causes(records)

        details = []
        for metric, (key, _) in enumerate(METRICS):
            ranked = sorted(records, key=lambda record: record["values"][metric], reverse=True)
            for rank, record in enumerate(ranked[:args.worst], 1):
                details.append(describe(f"{key} worst {rank}", record, args.scale, args.norms))

        comparison, faults = [], 0
        if args.against:
            baseline = measure_all(uniform, extra, args.scale, args.against)
            comparison, faults = compare(records, baseline, args)

        if args.out:
            with args.out.open("w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
                writer.writeheader()
                writer.writerows(rows)
    except Exception as error:  # no table at all after a failure, so a partial one is never read as a result
        print(f"FAIL {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)

    print(table)
    print()
    print(causes)
    print()
    if args.norms == "downdate":
        print("worst tones: downdated n is the running norm given to the reciprocal square root, column norm the")
    else:
        print("worst tones: pivot n is the norm given to the reciprocal square root, column norm the")
    print("exact squared norm of the 14-bit working column, double the squared r_ii of double-precision QR")
    print("in the model's order, q sat the parts of q at the 14-bit limit")
    print()
    print("\n\n".join(details))
    if comparison:
        print()
        print("\n".join(comparison))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
