# Cluster transform reference

import argparse
import math
import os
import sys

# Pin numpy to one thread
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arith import multiply_add, negate_j, quantise, stored_twiddle, tw, write_back  # noqa: E402

POINTS = 2048
LANES_TOTAL = 16
ROWS = 128
COLUMN_POINTS = 16
POSITIONS = 8
COLUMN_PAIRS = 8
BEATS = POINTS // 2

# Error bound per output component, for inputs of magnitude up to 32767. The
# twiddle scale of 32767 loses 2^-16 of gain a stage, so the bound grows with
# the output magnitude (11 stages give 1/5958, bounded by 1/4096). The rms
# bound holds for the self-check's full-scale stimulus sets below, not for
# every input.
ERROR_BOUND_LSB = 3.0
ERROR_BOUND_GAIN = 1.0 / 4096
ERROR_BOUND_RMS = 0.5

# Beat layout
SAMPLE_MASK = 0xFFFF


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def folded_twiddle(column, span, k):
    """Phase-2 twiddle g^(8/span) * W_(2*span)^k as (stored sample, minus_j)."""
    if k >= max(1, span // 2):
        return folded_twiddle(column, span, k - span // 2)[0], True
    theta = -2.0 * math.pi * (column * (8 // span) / POINTS + k / (2 * span))
    return quantise(theta), False


def phase1_twiddles():
    return [stored_twiddle(ROWS, k)[0] for k in range(ROWS // 4)]


def phase2_twiddles(column):
    table = []
    for span in (1, 2, 4, 8):
        for k in range(max(1, span // 2)):
            table.append(folded_twiddle(column, span, k)[0])
    return table


def lane_twiddle_table(position, lane):
    """Samples 128..223 of the data memory of lane `lane` at chain position `position`."""
    table = list(phase1_twiddles())
    for pair in range(COLUMN_PAIRS):
        table.extend(phase2_twiddles(16 * pair + 2 * position + lane))
    return table


def _effective(sample, minus_j):
    if minus_j:
        i, q = negate_j(sample[0], sample[1])
        return int(i), int(q)
    return sample


def _fault_twiddle(sample):
    # Rotate the stored sample by about 3 degrees
    angle = math.atan2(sample[1], sample[0]) - 0.05
    return quantise(angle)


def _stage(data_i, data_q, top, bottom, twiddle_i, twiddle_q):
    c = (data_i[..., top], data_q[..., top])
    b = (data_i[..., bottom], data_q[..., bottom])
    a = (twiddle_i, twiddle_q)
    upper = write_back(multiply_add(a, b, c, halve=True))
    lower = write_back(multiply_add(a, b, c, subtract=True, halve=True))
    data_i[..., top], data_q[..., top] = upper
    data_i[..., bottom], data_q[..., bottom] = lower


def transform_array(x_i, x_q, fault=False):
    """Bit-accurate transform of a batch, arrays of shape (..., 2048). The -j
    modifier is applied to the stored twiddle exactly as the lane does, which
    gives the same operand as tw()."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    batch = x_i.shape[:-1]

    # Load phase 1 in bit-reversed row order
    rows = np.array([bitrev(pos, 7) for pos in range(ROWS)])
    index = 16 * rows[None, :] + np.arange(LANES_TOTAL)[:, None]
    data_i = x_i[..., index].copy()
    data_q = x_q[..., index].copy()

    # Run phase 1 stages
    for stage in range(7):
        span = 1 << stage
        top = np.array([i for i in range(ROWS) if not i & span])
        exponents = (top % span) * (64 // span)
        samples = []
        for exponent in exponents:
            sample, minus_j = stored_twiddle(ROWS, int(exponent))
            if fault and int(exponent) == 5:
                sample = _fault_twiddle(sample)
            samples.append(_effective(sample, minus_j))
        samples = np.array(samples, dtype=np.int64)
        _stage(data_i, data_q, top, top + span, samples[:, 0], samples[:, 1])

    # Gather columns, z[pos] = y_bitrev4(pos)[c]
    lanes = np.array([bitrev(pos, 4) for pos in range(COLUMN_POINTS)])
    column_i = np.swapaxes(data_i[..., lanes, :], -1, -2).copy()
    column_q = np.swapaxes(data_q[..., lanes, :], -1, -2).copy()

    # Run phase 2 stages
    for span in (1, 2, 4, 8):
        top = np.array([i for i in range(COLUMN_POINTS) if not i & span])
        twiddle_i = np.zeros((ROWS, len(top)), dtype=np.int64)
        twiddle_q = np.zeros((ROWS, len(top)), dtype=np.int64)
        for column in range(ROWS):
            for n, i in enumerate(top):
                sample, minus_j = folded_twiddle(column, span, int(i % span))
                twiddle_i[column, n], twiddle_q[column, n] = _effective(sample, minus_j)
        _stage(column_i, column_q, top, top + span, twiddle_i, twiddle_q)

    # Output X[c + 128*k2] = z_c[k2]
    out_i = np.swapaxes(column_i, -1, -2).reshape(batch + (POINTS,))
    out_q = np.swapaxes(column_q, -1, -2).reshape(batch + (POINTS,))
    return out_i, out_q


def transform(x, fault=False):
    """x: 2048 (i, q) tuples. Returns X[k] in natural order, 2048 (i, q) tuples."""
    samples = np.asarray(x, dtype=np.int64)
    out_i, out_q = transform_array(samples[:, 0], samples[:, 1], fault=fault)
    return [(int(i), int(q)) for i, q in zip(out_i, out_q)]


def pack_word(lo, hi):
    return ((lo[0] & SAMPLE_MASK) | (lo[1] & SAMPLE_MASK) << 16
            | (hi[0] & SAMPLE_MASK) << 32 | (hi[1] & SAMPLE_MASK) << 48)


def unpack_word(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    fields = [signed((word >> shift) & SAMPLE_MASK) for shift in (0, 16, 32, 48)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def beats_in(x):
    """Input port beats: beat b = lo x[2b], hi x[2b+1]."""
    return [pack_word(x[2 * b], x[2 * b + 1]) for b in range(BEATS)]


def output_order():
    """Index pairs (lo, hi) of X for result beats r = 128*j + 8*k2 + p."""
    order = []
    for pair in range(COLUMN_PAIRS):
        for k2 in range(COLUMN_POINTS):
            for position in range(POSITIONS):
                column = 16 * pair + 2 * position
                order.append((column + 128 * k2, column + 1 + 128 * k2))
    return order


def beats_out(X):
    return [pack_word(X[lo], X[hi]) for lo, hi in output_order()]


def input_words(x, row):
    """Chain input words of row m after re-pairing: word p = (x[16m+p], x[16m+p+8])."""
    return [pack_word(x[16 * row + p], x[16 * row + p + 8]) for p in range(POSITIONS)]


# Test stimuli

def _round_complex(values):
    return np.rint(values.real).astype(np.int64), np.rint(values.imag).astype(np.int64)


def _disc(rng, count, radius):
    magnitude = radius * np.sqrt(rng.random((count, POINTS)))
    phase = 2 * math.pi * rng.random((count, POINTS))
    return np.clip(_round_complex(magnitude * np.exp(1j * phase)), -32767, 32767)


def stimulus_sets(rng, count):
    n = np.arange(POINTS)
    sets = {}

    # Random inside the full-scale circle
    sets["random_disc"] = _disc(rng, count, 32767)

    # Constant magnitude, random phase
    phase = np.exp(2j * math.pi * rng.random((count, POINTS)))
    sets["random_phase_full"] = np.clip(_round_complex(32767 * phase), -32767, 32767)

    # Full-scale impulses
    impulse_i = np.zeros((count, POINTS), dtype=np.int64)
    impulse_q = np.zeros((count, POINTS), dtype=np.int64)
    places = rng.integers(0, POINTS, count)
    angles = 2 * math.pi * rng.random(count)
    impulse_i[np.arange(count), places] = np.rint(32767 * np.cos(angles)).astype(np.int64)
    impulse_q[np.arange(count), places] = np.rint(32767 * np.sin(angles)).astype(np.int64)
    sets["impulse_full"] = (impulse_i, impulse_q)

    # Full-scale tones on and between bins
    bins = rng.integers(0, POINTS, count) + rng.choice([0.0, 0.5], count)
    offsets = 2 * math.pi * rng.random(count)
    tone = 32767 * np.exp(1j * (2 * math.pi * bins[:, None] * n[None, :] / POINTS + offsets[:, None]))
    sets["tone_full"] = _round_complex(tone)

    # Random in the full-scale square, which can saturate
    sets["random_square"] = (rng.integers(-32768, 32768, (count, POINTS)),
                             rng.integers(-32768, 32768, (count, POINTS)))
    return sets


def measure(x_i, x_q, fault=False):
    out_i, out_q = transform_array(x_i, x_q, fault=fault)
    reference = np.fft.fft(x_i + 1j * x_q, axis=-1) / POINTS
    error = np.concatenate([(out_i - reference.real).ravel(), (out_q - reference.imag).ravel()])
    magnitude = np.concatenate([np.abs(reference).ravel()] * 2)
    excess = np.abs(error) - ERROR_BOUND_GAIN * magnitude
    return float(np.max(np.abs(error))), float(np.max(excess)), float(np.sqrt(np.mean(error ** 2)))


def self_check(count, seed, fault):
    rng = np.random.default_rng(seed)
    failures = 0
    print(f"bound: |error| <= {ERROR_BOUND_LSB} LSB + |X|/{1 / ERROR_BOUND_GAIN:.0f}, "
          f"rms <= {ERROR_BOUND_RMS} LSB, {count} transforms a set")
    for name, (x_i, x_q) in stimulus_sets(rng, count).items():
        worst, excess, rms = measure(x_i, x_q, fault=fault)
        bounded = name != "random_square"
        if bounded and (excess > ERROR_BOUND_LSB or rms > ERROR_BOUND_RMS):
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "pass" if bounded else "info"
        print(f"{name:18s} max {worst:7.3f} LSB  beyond gain term {excess:7.3f} LSB  rms {rms:6.3f} LSB  {verdict}")
    return failures


# Golden cases

def case_inputs():
    rng = np.random.default_rng(2048)
    n = np.arange(POINTS)
    cases = {}

    # Random, full and quarter scale
    cases["random_full"] = (rng.integers(-32768, 32768, POINTS), rng.integers(-32768, 32768, POINTS))
    cases["random_quarter"] = (rng.integers(-8192, 8192, POINTS), rng.integers(-8192, 8192, POINTS))

    # Impulse at n = 5 plus a tone on bin 300
    tone = 12000 * np.exp(2j * math.pi * 300 * n / POINTS)
    impulse_i, impulse_q = _round_complex(tone)
    impulse_i[5] += 16000
    impulse_q[5] -= 8000
    cases["impulse_tone"] = (impulse_i, impulse_q)

    # DC and Nyquist
    sign = 1 - 2 * (n % 2)
    cases["dc_nyquist"] = (9000 + 14000 * sign, -6000 + 5000 * sign)
    return cases


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, (x_i, x_q) in case_inputs().items():
        x = [(int(i), int(q)) for i, q in zip(x_i, x_q)]
        X = transform(x)
        headers = {
            "in": f"// generated by model/transform.py --cases {folder}, case {name}, input beats in port order",
            "out": f"// generated by model/transform.py --cases {folder}, case {name}, result beats in port order",
        }
        for kind, beats in (("in", beats_in(x)), ("out", beats_out(X))):
            path = os.path.join(folder, f"transform_{name}_{kind}.hex")
            with open(path, "w") as handle:
                handle.write(headers[kind] + "\n")
                for beat in beats:
                    handle.write(f"{beat:016x}\n")
            print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate reference of the 2,048-point transform.")
    parser.add_argument("--check", action="store_true", help="compare with a floating-point transform")
    parser.add_argument("--count", type=int, default=256, help="transforms per stimulus set")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="use a wrong phase-1 twiddle, to see the check fail")
    parser.add_argument("--cases", metavar="FOLDER", help="write the golden vectors to FOLDER")
    args = parser.parse_args()

    if not args.check and not args.cases:
        parser.error("give --check or --cases")
    if args.cases:
        write_cases(args.cases)
    if args.check:
        failures = self_check(args.count, args.seed, args.fault)
        print("MODEL CHECK FAIL" if failures else "MODEL CHECK PASS")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
