# =============================================================================
# test_model.py    Self-checks of the reference model and vectors
# =============================================================================

import argparse
import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import srs_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    if condition:
        print("PASS  %s" % name)
    else:
        print("FAIL  %s  %s" % (name, detail))


def guarded(name, function, *arguments):
    # A check that raises counts as a failure
    try:
        function(*arguments)
    except Exception as error:
        check(name, False, "raised %s: %s" % (type(error).__name__, error))


# -----------------------------------------------------------------------------
# Primitives
# -----------------------------------------------------------------------------

def test_primitives():
    check("rnd rounds half up", [model.rnd(x, 1) for x in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2])
    check("rnd by 9", model.rnd(255, 9) == 0 and model.rnd(256, 9) == 1 and model.rnd(-257, 9) == -1)
    check("sat limits", model.sat(40000, 16) == 32767 and model.sat(-40000, 16) == -32768
          and model.sat(-5, 16) == -5)
    exact = all(model.reciprocal(d) == min(math.floor(Fraction(2 ** 39, d) + Fraction(1, 2)), 2 ** 31 - 1)
                for d in (1 << 8, 3840, 22135, 113954, 8355840, (1 << 23) - 1))
    check("reciprocal is 2^39 / D rounded half up", exact)
    check("reciprocal limit", model.reciprocal(1) == 2 ** 31 - 1 and model.reciprocal(255) == 2 ** 31 - 1)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def test_tables():
    check("QW end points", model.QUARTER_WAVE[0] == 511 and model.QUARTER_WAVE[32] == 0)
    check("QW monotonic", all(a > b for a, b in zip(model.QUARTER_WAVE, model.QUARTER_WAVE[1:])))
    check("Gt(0) = (32640, 0)", model.GRAM[0] == (32640, 0), str(model.GRAM[0]))

    # Closed form: zero at even D, 511^2 (1 - j cot(pi D / 128)) at odd D
    scale = 511 * 511 / 512
    expected = [(32640, 0)]
    for delta in range(1, 32):
        if delta % 2 == 0:
            expected.append((0, 0))
        else:
            imag = -scale / math.tan(math.pi * delta / 128)
            expected.append((math.floor(scale + 0.5), math.floor(imag + 0.5)))
    wrong = [d for d in range(32) if model.GRAM[d] != expected[d]]
    check("Gram table against the closed form", not wrong, "deltas %s" % wrong)

    power_0 = sum(b[0] ** 2 + b[1] ** 2 for b in model.BASIS[0])
    power_1 = sum(b[0] ** 2 + b[1] ** 2 for b in model.BASIS[1])
    check("sum |b|^2 at d = 0 is 16,711,744", power_0 == 16711744, str(power_0))
    check("sum |b|^2 at d = 1 is 16,707,806", power_1 == 16707806, str(power_1))
    check("no exact Gram table", power_0 != power_1)

    angles = all(model.basis_sample(d, k) == model.BASIS[d][k] for d in range(32) for k in range(64))
    close = max(abs(complex(*model.BASIS[d][k]) - 511 * complex(math.cos(2 * math.pi * k * d / 128),
                                                                 -math.sin(2 * math.pi * k * d / 128)))
                for d in range(32) for k in range(64))
    check("basis within 1 LSB of 511 exp(-j 2 pi k d / 128)", angles and close < 1.0, "%.3f" % close)

    with open(os.path.join(REPOSITORY, "rtl", "srs_tables_pkg.sv")) as handle:
        committed = handle.read()
    check("rtl/srs_tables_pkg.sv matches the generator", committed == model.tables_package())


# -----------------------------------------------------------------------------
# Single tap and zero taps
# -----------------------------------------------------------------------------

def single_tap_port(rng, delay):
    gains = [(int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))) for _ in range(32)]
    samples = [[model.csat(model.crnd(model.cmul(gain, model.BASIS[delay][k]), 8), 16) for k in range(64)]
               for gain in gains]
    return samples, gains


def test_single_tap():
    rng = numpy.random.default_rng(7)
    for delay in (0, 1, 6, 19, 31):
        samples, gains = single_tap_port(rng, delay)
        result = model.run_port(samples, 1, 0)
        error = max(abs(e - g) for row, gain in zip(result["estimates"], gains)
                    for e, g in zip(row[0], gain))
        check("noise-free single tap at d = %d recovered" % delay,
              result["support"] == [delay] and error <= 2,
              "support %s, error %d LSB" % (result["support"], error))

    # The residual after the tap is near zero, so a threshold of 1 stops at one tap
    samples, gains = single_tap_port(rng, 13)
    result = model.run_port(samples, 6, 1)
    check("single tap stops by threshold", result["support"] == [13], str(result["support"]))


def test_zero_taps():
    rng = numpy.random.default_rng(8)
    samples, _ = single_tap_port(rng, 4)
    quiet = [[(0, 0)] * 64 for _ in range(32)]
    for name, port, taps, threshold in (("TAPS = 0", samples, 0, 0),
                                        ("threshold above P", samples, 6, 2 ** 32 - 1),
                                        ("all-zero port", quiet, 6, 1)):
        result = model.run_port(port, taps, threshold)
        beats = model.estimate_beats(5, result["support"], result["estimates"])
        check("zero taps, %s" % name,
              result["support"] == [] and beats[0] == 5 and len(beats) == 97 and not any(beats[1:]),
              "support %s, header %x" % (result["support"], beats[0]))
    result = model.run_port(samples, 7, 0)
    check("TAPS = 7 acts as 6", len(result["support"]) == 6)


# -----------------------------------------------------------------------------
# Solver against floating point
# -----------------------------------------------------------------------------

def float_solve(result):
    support = result["support"]
    count = len(support)
    gram = numpy.array([[complex(*model.gram_entry(support[i], support[j])) for j in range(count)]
                        for i in range(count)])
    solutions = []
    for a in range(32):
        c = [complex(*result["tap_registers"][i][a]) for i in range(count)]
        g = [complex(*model.lane_gain(result["tap_registers"][i][a])) / 256 for i in range(count)]
        y = numpy.array([c[i] + sum(gram[i][j] * g[j] for j in range(i)) for i in range(count)])
        solutions.append(numpy.linalg.solve(gram, y))
    return numpy.array(solutions), numpy.linalg.cond(gram)


def test_solver():
    cases = model.build_cases()
    ports = [("workload %d" % n, port) for n, port in enumerate(cases["workload"])]
    ports += [("illcond", cases["illcond"][0])]
    for name, (samples, taps, threshold) in ports:
        result = model.run_port(samples, taps, threshold)
        reference, condition = float_solve(result)
        count = len(result["support"])
        fixed = numpy.array([[complex(*result["estimates"][a][i]) / 256 for i in range(count)]
                             for a in range(32)])
        error = numpy.max(numpy.abs(fixed - reference))
        scale = numpy.max(numpy.abs(reference))
        # Loose bound: a few Q8 steps, growing with the conditioning
        limit = (4 + condition / 50) / 256
        check("solver against float LS, %s (cond %.0f, error %.4f, limit %.4f, peak %.1f)"
              % (name, condition, error, limit, scale), error <= limit)

    # The refit must beat the matched-filter gains on the samples themselves
    samples, taps, threshold = cases["workload"][0]
    result = model.run_port(samples, taps, threshold)
    basis = numpy.array([[complex(*model.BASIS[d][k]) / 256 for k in range(64)] for d in result["support"]])
    data = numpy.array([[complex(*x) for x in row] for row in samples])
    refit = numpy.array([[complex(*e) for e in row[:len(result["support"])]] for row in result["estimates"]])
    greedy = numpy.array([[complex(*model.lane_gain(result["tap_registers"][i][a]))
                           for i in range(len(result["support"]))] for a in range(32)])
    refit_error = numpy.linalg.norm(data - refit @ basis)
    greedy_error = numpy.linalg.norm(data - greedy @ basis)
    check("refit residual below matched-filter residual", refit_error < greedy_error,
          "%.0f against %.0f" % (refit_error, greedy_error))


# -----------------------------------------------------------------------------
# Streams and vectors
# -----------------------------------------------------------------------------

def test_layout():
    rng = numpy.random.default_rng(9)
    samples = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(64)]
               for _ in range(32)]
    beats = model.spectra_beats(samples)
    check("spectra round trip", len(beats) == 512 and model.samples_from_beats(beats) == samples)
    check("spectra beat 8 k + t holds tile t", (beats[8 * 5 + 2] & 0xFFFF) == samples[8][5][0] & 0xFFFF
          and (beats[8 * 5 + 2] >> 112) == samples[11][5][1] & 0xFFFF)
    header = model.header_beat(0x1234, [1, 2, 3, 4, 5, 31])
    expected = 0x1234 | (6 << 16) | (1 << 24) | (2 << 29) | (3 << 34) | (4 << 39) | (5 << 44) | (31 << 49)
    check("header layout", header == expected, "%x" % header)
    estimates = [[(i + 100 * a, -i - 1) for i in range(6)] for a in range(32)]
    beats = model.estimate_beats(0, [0] * 6, estimates)
    check("gain beat layout", beats[1 + 3 * 2 + 1] == (202 | (0xFFFD << 16) | (203 << 32) | (0xFFFC << 48)),
          "%x" % beats[8])


def test_vectors(directory):
    files = model.all_vector_files()
    missing = [name for name in files if not os.path.exists(os.path.join(directory, name))]
    check("every vector file present in %s" % directory, not missing, str(missing))
    differ = []
    for name, text in sorted(files.items()):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            with open(path, newline="") as handle:
                if handle.read() != text:
                    differ.append(name)
    check("vectors regenerate bit-identically", not differ, str(differ))

    names = sorted(name[:-len("_spectra.hex")] for name in files if name.endswith("_spectra.hex"))
    for name in names:
        guarded("model rerun from %s input files" % name, rerun, directory, name)


def rerun(directory, name):
    ports, mismatches = model.check_case(directory, name)
    check("model rerun from %s input files" % name, mismatches == 0,
          "%d ports, %d mismatched beats" % (ports, mismatches))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    for name, function, extra in (("primitives", test_primitives, ()),
                                  ("tables", test_tables, ()),
                                  ("single tap", test_single_tap, ()),
                                  ("zero taps", test_zero_taps, ()),
                                  ("solver", test_solver, ()),
                                  ("layout", test_layout, ()),
                                  ("vectors", test_vectors, (arguments.cases,))):
        guarded(name, function, *extra)

    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
