#!/usr/bin/env python3
# SYRK reference model

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_jobs  # noqa: E402

SLICES = 7
BANKS = 12
BANK_WORDS = 224
BANK_DEPTH = 256
DEFAULT_NAN = 0x7FF8000000000000
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
SEGMENTS = ((6, 7), (4, 5), (8, 9), (2, 3), (10, 11), (0, 1), (12,))
SIZES_N = range(8, 65, 8)
SIZES_K = range(8, 49, 8)


class ModelError(Exception):
    pass


# Slicing

def to_bits(values):
    return np.ascontiguousarray(values, dtype=np.float64).view(np.uint64)


def from_bits(bits):
    return np.ascontiguousarray(bits, dtype=np.uint64).view(np.float64)


def fields(bits):
    bits = int(bits)
    return bits >> 63, (bits >> 52) & 0x7FF, bits & ((1 << 52) - 1)


def round_shift(value, shift):
    # Shift a non-negative integer right with round to nearest even
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def row_exponent(row_bits):
    exponent = 1
    flag = 0
    for bits in row_bits:
        _, field, _ = fields(bits)
        exponent = max(exponent, field, 1)
        if field == 2047:
            flag = 1
    return exponent, flag


def convert(bits, exponent):
    sign, field, fraction = fields(bits)
    if field == 2047:
        return 0
    e = max(field, 1)
    mantissa = fraction + ((1 << 52) if field else 0)
    magnitude = round_shift(mantissa, exponent - e - 1)
    if magnitude >= 1 << 54:
        raise ModelError(f"converted magnitude {magnitude:#x} reaches 2^54")
    return -magnitude if sign else magnitude


def balanced_digits(x):
    digits = [0] * SLICES
    for s in range(SLICES - 1, -1, -1):
        low = x & 0xFF
        digit = low - 256 if low >= 128 else low
        digits[s] = digit
        x = (x - digit) >> 8
    if x != 0:
        raise ModelError("value does not fit seven balanced digits")
    return digits


def digits_value(digits):
    value = 0
    for digit in digits:
        value = value * 256 + digit
    return value


def slice_panel(panel_bits):
    rows, columns = panel_bits.shape
    exponents = np.zeros(rows, dtype=np.int64)
    flags = np.zeros(rows, dtype=np.int64)
    digits = np.zeros((SLICES, rows, columns), dtype=np.int64)
    for i in range(rows):
        exponents[i], flags[i] = row_exponent(panel_bits[i])
        for k in range(columns):
            x = convert(panel_bits[i, k], int(exponents[i]))
            digits[:, i, k] = balanced_digits(x)
    return exponents, flags, digits


# Integer partials

def segment_pairs(diagonal):
    return [(s, diagonal - s) for s in range(max(0, diagonal - 6), min(6, diagonal) + 1)]


def segment_weight(segment):
    return 8 * (12 - segment[-1])


def check_int32(value, what):
    if value.min() < INT32_MIN or value.max() > INT32_MAX:
        raise ModelError(f"int32 overflow in {what}")


def partials(digits):
    # Accumulate every segment in issue order and watch the int32 range
    _, rows, columns = digits.shape
    result = np.zeros((len(SEGMENTS), rows, rows), dtype=np.int64)
    for sigma, segment in enumerate(SEGMENTS):
        accumulator = None
        for position, diagonal in enumerate(segment):
            for pair_index, (s, t) in enumerate(segment_pairs(diagonal)):
                for k in range(columns):
                    product = np.outer(digits[s, :, k], digits[t, :, k])
                    if accumulator is None:
                        accumulator = product
                    elif position == 1 and pair_index == 0 and k == 0:
                        shifted = accumulator * 256
                        check_int32(shifted, f"segment {segment} shift")
                        accumulator = shifted + product
                    else:
                        accumulator = accumulator + product
                    check_int32(accumulator, f"segment {segment}")
        result[sigma] = accumulator
    return result


# Floating-point accumulation and scaling

def accumulate(partial_sums):
    total = partial_sums[0].astype(np.float64) * math.ldexp(1.0, segment_weight(SEGMENTS[0]))
    for sigma in range(1, len(SEGMENTS)):
        addend = partial_sums[sigma].astype(np.float64) * math.ldexp(1.0, segment_weight(SEGMENTS[sigma]))
        total = total + addend
    return total


def scale(value, exponent):
    try:
        return math.ldexp(value, exponent)
    except OverflowError:
        return math.copysign(math.inf, value)


def finalize(sums, exponents, flags):
    rows = sums.shape[0]
    bits = np.zeros((rows, rows), dtype=np.uint64)
    for i in range(rows):
        for j in range(rows):
            if flags[i] or flags[j]:
                bits[i, j] = DEFAULT_NAN
                continue
            value = scale(float(sums[i, j]), int(exponents[i] + exponents[j] - 2152))
            bits[i, j] = np.float64(value).view(np.uint64)
    return bits


def syrk(panel):
    """Return (result bits N x N, NaN seen) for a panel given as float64 values or uint64 bits."""
    panel = np.asarray(panel)
    panel_bits = panel if panel.dtype == np.uint64 else to_bits(panel)
    exponents, flags, digits = slice_panel(panel_bits)
    sums = accumulate(partials(digits))
    return finalize(sums, exponents, flags), bool(flags.any())


# Result stream

def job_table(rows, lanes):
    return gen_jobs.generate(rows // 8, lanes)


def stream_positions(jobs):
    # List (row, column) of every result in stream order
    positions = []
    for job in jobs:
        group = job["group"]
        lanes = [c for c, v in enumerate(job["valid"]) if v]
        for r in range(8):
            for c in lanes:
                positions.append((8 * group + r, job["column"][c]))
        for c in lanes:
            column = job["column"][c]
            if column // 8 == group:
                continue
            for r in range(8):
                positions.append((column, 8 * group + r))
    return positions


def result_beats(result_bits, jobs):
    values = [int(result_bits[i, j]) for i, j in stream_positions(jobs)]
    if len(values) % 4:
        raise ModelError("result stream is not a whole number of beats")
    return [tuple(values[b:b + 4]) for b in range(0, len(values), 4)]


def operand_beats(panel_bits):
    rows, columns = panel_bits.shape
    return [tuple(int(v) for v in panel_bits[i, 4 * q:4 * q + 4])
            for i in range(rows) for q in range(columns // 4)]


# Bank maps

def a_copy_word(row, slice_index, k_group):
    position = 7 * k_group + slice_index
    return (gen_jobs.row_bank(row) + position) % BANKS, 4 * row + position // BANKS


def t_copy_word(group, slice_index, k, columns):
    position = slice_index * columns + k
    return (group + position) % BANKS, 28 * group + position // BANKS


def check_one_to_one(words, name):
    seen = {}
    per_bank = [0] * BANKS
    for key, (bank, address) in words.items():
        if not 0 <= address < BANK_DEPTH:
            raise ModelError(f"{name} word {key} at address {address}")
        if (bank, address) in seen:
            raise ModelError(f"{name} words {seen[(bank, address)]} and {key} share bank {bank} address {address}")
        seen[(bank, address)] = key
        per_bank[bank] += 1
    if max(per_bank) > BANK_WORDS:
        raise ModelError(f"{name} bank holds {max(per_bank)} words, over {BANK_WORDS}")
    return max(per_bank)


def check_distinct_banks(banks, what):
    if len(set(banks)) != len(banks):
        raise ModelError(f"bank conflict: {what} uses banks {banks}")


def check_column_reads(jobs, columns, tiles=8):
    # Check every slot of every sub-round for two words in one A-copy bank
    k_groups = columns // 8
    subround_starts = []
    for start in range(0, len(jobs), gen_jobs.ROUND_JOBS):
        end = min(start + gen_jobs.ROUND_JOBS, len(jobs))
        subround_starts += [(s, min(s + tiles, end)) for s in range(start, end, tiles)]
    for start, end in subround_starts:
        for slot in range(gen_jobs.SLOTS):
            readers = set()
            for job in jobs[start:end]:
                for c, column in enumerate(job["column"]):
                    if job["valid"][c] and job["slot"][c] == slot:
                        readers.add(column)
            for t in range(SLICES):
                for k_group in range(k_groups):
                    words = sorted({a_copy_word(j, t, k_group) for j in readers})
                    check_distinct_banks([bank for bank, _ in words],
                                         f"jobs {start}..{end - 1} slot {slot} t={t} kg={k_group}")


def check_maps(rows, columns, jobs, tiles=8):
    groups = rows // 8
    k_groups = columns // 8
    a_words = {(i, s, kg): a_copy_word(i, s, kg)
               for i in range(rows) for s in range(SLICES) for kg in range(k_groups)}
    t_words = {(g, s, k): t_copy_word(g, s, k, columns)
               for g in range(groups) for s in range(SLICES) for k in range(columns)}
    a_peak = check_one_to_one(a_words, "A-copy")
    t_peak = check_one_to_one(t_words, "T-copy")

    # Check the slicer's seven-word write
    for i in range(rows):
        for kg in range(k_groups):
            check_distinct_banks([a_words[(i, s, kg)][0] for s in range(SLICES)], f"slicer row {i} kg {kg}")

    # Check the transposer's eight reads and eight writes
    for g in range(groups):
        for s in range(SLICES):
            for kg in range(k_groups):
                check_distinct_banks([a_words[(8 * g + r, s, kg)][0] for r in range(8)],
                                     f"transposer read group {g} s {s} kg {kg}")
                check_distinct_banks([t_words[(g, s, 8 * kg + r)][0] for r in range(8)],
                                     f"transposer write group {g} s {s} kg {kg}")

    # Check row reads of all groups at one (s, k)
    for s in range(SLICES):
        for k in range(columns):
            check_distinct_banks([t_words[(g, s, k)][0] for g in range(groups)], f"row read s {s} k {k}")

    check_column_reads(jobs, columns, tiles)
    return a_peak, t_peak


# Throughput estimate

def segment_lengths(columns):
    return [sum(len(segment_pairs(d)) for d in segment) * columns for segment in SEGMENTS]


def mirror_cycles(job, lanes_valid):
    outside = sum(1 for c, v in enumerate(job["valid"]) if v and job["column"][c] // 8 != job["group"])
    return -(-8 * lanes_valid // 3) + 8 * outside


def estimate(rows, columns, lanes, tiles=8, fp_latency=4, read_pipeline=3):
    """Cycle estimate of one panel sent back to back: returns a dict of cycle counts."""
    jobs = job_table(rows, lanes)
    drain_beats = -(-8 * lanes // 3)
    lengths = segment_lengths(columns)
    subrounds = []
    for start in range(0, len(jobs), gen_jobs.ROUND_JOBS):
        end = min(start + gen_jobs.ROUND_JOBS, len(jobs))
        subrounds += [jobs[s:min(s + tiles, end)] for s in range(start, end, tiles)]

    # Walk the sub-rounds segment by segment
    time = 8
    stall = 0
    fp_free = 0
    drain_done = 0
    mirror_free = 0
    finals_read = 0
    for subround in subrounds:
        pass_cycles = len(subround) * drain_beats + fp_latency
        for sigma, length in enumerate(lengths):
            time += length
            copy_time = max(time, drain_done)
            stall += copy_time - time
            time = copy_time
            start = max(copy_time, fp_free, finals_read if sigma == 0 else 0)
            drain_done = start + pass_cycles
            fp_free = drain_done
        mirror_start = max(drain_done, mirror_free)
        reads = [mirror_cycles(job, sum(job["valid"])) for job in subround]
        finals_read = mirror_start + sum(reads[:-1]) + -(-8 * sum(subround[-1]["valid"]) // 3)
        mirror_free = mirror_start + sum(reads)

    compute = time + read_pipeline
    load = rows * columns // 4 + columns // 4 + 4 + 7 * (columns // 8) + 4
    period = load + compute
    busy = sum(sum(job["valid"]) for job in jobs)
    products = 8 * busy * 49 * columns
    return {
        "jobs": len(jobs),
        "subrounds": len(subrounds),
        "compute": compute,
        "stall": stall,
        "load": load,
        "period": period,
        "percent": 100.0 * products / (period * 64 * lanes),
    }


# Cross-check against exact arithmetic

def exact_integer(bits):
    sign, field, fraction = fields(bits)
    magnitude = fraction if field == 0 else ((1 << 52) + fraction) << (field - 1)
    return -magnitude if sign else magnitude


def compare_exact(panel_bits, result_bits):
    """Return the largest error in units of K * 2^(Ei+Ej-2046), and the count of exact results."""
    rows, columns = panel_bits.shape
    integers = [[exact_integer(panel_bits[i, k]) for k in range(columns)] for i in range(rows)]
    exponents = [row_exponent(panel_bits[i]) for i in range(rows)]
    worst = 0.0
    exact = 0
    for i in range(rows):
        for j in range(rows):
            if exponents[i][1] or exponents[j][1]:
                if int(result_bits[i, j]) != DEFAULT_NAN:
                    raise ModelError(f"C[{i}][{j}] should be the default NaN")
                continue
            truth = sum(a * b for a, b in zip(integers[i], integers[j]))
            value = float(from_bits(np.array([result_bits[i, j]]))[0])
            if math.isinf(value):
                raise ModelError(f"C[{i}][{j}] is infinite for a finite panel")
            numerator, denominator = value.as_integer_ratio()
            error = abs(numerator * (1 << 2148) // denominator - truth)
            unit = columns << (exponents[i][0] + exponents[j][0] - 2046 + 2148)
            worst = max(worst, error / unit)
            exact += error == 0
    return worst, exact


def random_panel(generator, rows, columns, exponent_spread=20, offset=0):
    mantissas = generator.uniform(-1.0, 1.0, size=(rows, columns))
    row_scale = generator.integers(-exponent_spread, exponent_spread + 1, size=(rows, 1)) + offset
    element_scale = generator.integers(-6, 1, size=(rows, columns))
    return np.ldexp(mantissas, row_scale + element_scale)


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of the SYRK engine: checks the bank maps and job tables "
                    "for every N, K and C, prints the throughput estimate and cross-checks "
                    "results against exact arithmetic.")
    parser.add_argument("--lanes", type=int, nargs="+", default=list(gen_jobs.LANE_CHOICES),
                        help="lanes per tile to check (default: 3 4 6)")
    parser.add_argument("--tiles", type=int, default=8, help="enabled tiles for the estimate (default 8)")
    parser.add_argument("--panels", type=int, default=4, help="random panels per size in the cross-check")
    parser.add_argument("--seed", type=int, default=1, help="seed of the cross-check panels")
    arguments = parser.parse_args()

    print("checking bank maps and column reads")
    for lanes in arguments.lanes:
        for rows in SIZES_N:
            jobs = job_table(rows, lanes)
            gen_jobs.check_table(jobs, rows // 8, lanes)
            for columns in SIZES_K:
                for tiles in (8, 2, 1):
                    a_peak, t_peak = check_maps(rows, columns, jobs, tiles)
                if rows == 64 and columns == 48:
                    print(f"  C={lanes} N=64 K=48: most words in one bank: A copy {a_peak}, T copy {t_peak}")
        print(f"  C={lanes}: maps one-to-one and conflict free for every N and K")

    print(f"throughput estimate with {arguments.tiles} tiles")
    print(f"{'N':>3} {'K':>3} {'C':>2} {'jobs':>5} {'compute':>8} {'stall':>6} {'load':>6} {'period':>7} {'use':>7}")
    for lanes in arguments.lanes:
        for rows in SIZES_N:
            for columns in SIZES_K:
                figures = estimate(rows, columns, lanes, arguments.tiles)
                print(f"{rows:>3} {columns:>3} {lanes:>2} {figures['jobs']:>5} {figures['compute']:>8} "
                      f"{figures['stall']:>6} {figures['load']:>6} {figures['period']:>7} {figures['percent']:>6.1f}%")

    print("cross-checking results against exact arithmetic")
    generator = np.random.default_rng(arguments.seed)
    worst = 0.0
    for rows, columns in ((8, 8), (16, 48), (24, 16), (64, 48)):
        for _ in range(arguments.panels):
            panel = random_panel(generator, rows, columns)
            result, _ = syrk(panel)
            error, _ = compare_exact(to_bits(panel), result)
            worst = max(worst, error)
            reference = panel @ panel.T
            relative = np.max(np.abs(from_bits(result) - reference) / np.abs(reference).max())
            if not np.array_equal(result, result.T):
                raise ModelError("result is not symmetric")
        print(f"  N={rows} K={columns}: largest error {worst:.3g} of K*2^(Ei+Ej-2046), "
              f"largest deviation from numpy {relative:.3g} of the largest result")
    if worst > 2.0 ** -48:
        raise ModelError(f"error {worst} above 2^-48")

    integers = generator.integers(-1000, 1001, size=(32, 24)).astype(np.float64)
    result, _ = syrk(integers)
    if not np.array_equal(from_bits(result), integers @ integers.T):
        raise ModelError("integer panel is not exact")
    print("  integer panel N=32 K=24 exact")
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
