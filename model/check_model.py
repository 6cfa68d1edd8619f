#!/usr/bin/env python3
"""Self-test of the reference model and of the committed test vectors."""

import cmath
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

from ief_model import (FLOOR_FULL, SINE, WINDOW, Model, config_word, detect, forward, frame_power,
                       inverse, lane, power_code, power_value, sample_word, symbol_transform)

CASES = os.path.join(HERE, "..", "tests", "cases")
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def chirp(n_points, symbol, amplitude):
    return [(round(amplitude * math.cos(math.pi * (n * n + 2 * symbol * n) / n_points)),
             round(amplitude * math.sin(math.pi * (n * n + 2 * symbol * n) / n_points)))
            for n in range(n_points)]


def dft(values):
    size = len(values)
    return [sum(complex(*v) * cmath.exp(-2j * math.pi * k * n / size)
                for n, v in enumerate(values)) for k in range(size)]


# Tables

def test_tables():
    check(WINDOW[:4] == [39, 353, 967, 1859], "window taper")
    check(WINDOW[16:48] == [16384] * 32, "window centre")
    check(all(WINDOW[n] == WINDOW[63 - n] for n in range(64)), "window symmetry")
    check(SINE[0] == (16384, 0) and SINE[128] == (0, 16384) and SINE[256] == (-16384, 0),
          "sine table axes")
    check(SINE[64] == (11585, 11585), "sine table at 45 degrees")


# Transforms

def test_round_trip():
    rng = random.Random(1)
    for amplitude in (40, 300, 2047):
        for _ in range(20):
            x = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                 for _ in range(64)]
            y = inverse(forward(x))
            error = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(y, x[16:48]))
            check(error <= 2, "round trip error %d at amplitude %d" % (error, amplitude))


def test_forward_against_dft():
    rng = random.Random(2)
    x = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(64)]
    xw = [((re * WINDOW[n]) >> 14, (im * WINDOW[n]) >> 14) for n, (re, im) in enumerate(x)]
    reference = dft(xw)
    for k, (re, im) in enumerate(forward(x)):
        expected = reference[k] / 4
        check(abs(re - expected.real) <= 8 and abs(im - expected.imag) <= 8,
              "forward bin %d off the DFT" % k)


def test_symbol_transform_against_dft():
    rng = random.Random(3)
    for sf in (5, 8):
        z = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(1 << sf)]
        reference = dft(z)
        for k, (re, im) in enumerate(symbol_transform(z, sf)):
            expected = reference[k] / (1 << sf)
            check(abs(re - expected.real) <= sf and abs(im - expected.imag) <= sf,
                  "SF%d symbol bin %d off the DFT" % (sf, k))


# Detector and lane

def test_power_code():
    check(all(power_code(p) == p and power_value(p) == p for p in range(4096)), "codes below 4096")
    check(power_code(6400) == 0x1480 and power_code(2 ** 31) == 0xA800 and power_value(0xA800) == 2 ** 31,
          "codes above 4096")
    rng = random.Random(5)
    values = sorted(rng.randrange(2 ** rng.randint(1, 31) + 1) for _ in range(2000))
    codes = [power_code(p) for p in values]
    check(codes == sorted(codes), "codes order as the powers do")
    check(all(p - (p >> 11) <= power_value(c) <= p for p, c in zip(values, codes)),
          "a code keeps the top 12 bits")


def test_detector():
    coefficients = [(0, 0)] * 64
    coefficients[5] = (800, 0)
    coefficients[9] = (32767, 32767)
    coefficients[12] = (80, 0)
    floors = [power_code(6400)] * 64
    q, hits, new_floors, energy = detect(coefficients, floors, 16, 16)
    check(power_value(q[5]) == 640000 and power_value(q[9]) == 4095 << 19 and q[0] == 0
          and power_value(q[12]) == 6400, "bin power")
    check(hits[5] and hits[9] and not hits[0] and not hits[12], "hit flags")
    check(power_value(new_floors[0]) == 6200 and power_value(new_floors[5]) == 26200
          and new_floors[12] == floors[12], "floor update, rounded up")
    check(power_value(new_floors[9]) == (6400 + (((4095 << 19) - 6400 + 31) >> 5)) >> 14 << 14,
          "floor update, truncated to 12 bits")
    check(energy == 640000 + (4095 << 19) + 6400, "frame power")

    # The first frame sets the floor, and no bin is hit before the fourth
    _, hits, new_floors, _ = detect(coefficients, [FLOOR_FULL] * 64, 16, 0)
    check(new_floors == q and not any(hits), "first frame")
    _, hits, _, _ = detect(coefficients, floors, 16, 3)
    check(not any(hits), "no hit in the first four frames")
    _, _, new_floors, _ = detect(coefficients, floors, 16, 1)
    check(power_value(new_floors[0]) == 3200 and power_value(new_floors[5]) == 323200,
          "second frame takes half the gap")

    # A floor of a few LSB still follows noise of a few LSB
    _, _, new_floors, _ = detect([(1, 1)] * 64, [0] * 64, 16, 16)
    check(new_floors == [1] * 64, "floor near zero rises")


def stream(lanes, sf, amplitude, sigma, seed, **fields):
    """Lane 0 results of one channel from the sixth symbol on, with the symbols sent."""
    rng = random.Random(seed)
    n_points = 1 << sf
    model = Model(lanes)
    model.push(config_word(0, sf=sf - 5, **fields))
    symbols = []
    for _ in range(max(12, 1024 // n_points)):
        symbol = rng.randrange(n_points)
        symbols.append(symbol)
        for re, im in chirp(n_points, symbol, amplitude):
            model.push(sample_word(0, max(-2048, min(2047, re + round(rng.gauss(0, sigma)))),
                                   max(-2048, min(2047, im + round(rng.gauss(0, sigma))))))
    return [(r, symbols[r["window"]]) for r in model.results if r["lane"] == 0 and r["window"] >= 5]


def test_reset_settings():
    # Clean chirps keep their bin and metric, chirps in noise are found as
    # often as with excision off, and noise alone keeps most of its energy
    for lanes in (2, 4):
        for sf in (5, 6, 7, 8):
            for result, symbol in stream(lanes, sf, 1000, 0, sf):
                check(result["peak_bin"] == symbol and result["metric"] >= 29491 and result["excised"] <= 25,
                      "LANES=%d SF%d clean chirp: %s" % (lanes, sf, result))
            found = [sum(r["peak_bin"] == symbol for r, symbol in stream(lanes, sf, 50, 100, 10 + sf, mode=mode))
                     for mode in (3, 0)]
            check(found[0] >= found[1], "LANES=%d SF%d chirp in noise found %d times, %d with excision off"
                  % (lanes, sf, found[0], found[1]))
            excised = [r["excised"] for r, _ in stream(lanes, sf, 0, 100, 20 + sf)]
            check(max(excised) <= 25, "LANES=%d SF%d noise alone excised up to %d" % (lanes, sf, max(excised)))

            # The same at low levels, where the bin power has few levels
            for result, symbol in stream(lanes, sf, 60, 0, 30 + sf):
                check(result["peak_bin"] == symbol and result["metric"] >= 29491 and result["excised"] <= 38,
                      "LANES=%d SF%d clean chirp of 60: %s" % (lanes, sf, result))
            weak = {5: 16, 6: 12, 7: 9, 8: 8}[sf]
            found = [sum(r["peak_bin"] == symbol for r, symbol in stream(lanes, sf, weak, 20, 40 + sf, mode=mode))
                     for mode in (3, 0)]
            check(found[0] >= found[1] - 1, "LANES=%d SF%d chirp in noise of 20 found %d times, %d with excision off"
                  % (lanes, sf, found[0], found[1]))
            excised = [r["excised"] for r, _ in stream(lanes, sf, 0, 20, 50 + sf)]
            check(max(excised) <= 51, "LANES=%d SF%d noise of 20 alone excised up to %d" % (lanes, sf, max(excised)))

            # Faint clean chirps against excision off on the same samples
            for amplitude in (10, 20):
                kept = stream(lanes, sf, amplitude, 0, 60 + sf)
                plain = stream(lanes, sf, amplitude, 0, 60 + sf, mode=0)
                found = [sum(r["peak_bin"] == symbol for r, symbol in results) for results in (kept, plain)]
                check(found[0] >= found[1], "LANES=%d SF%d clean chirp of %d found %d times, %d with excision off"
                      % (lanes, sf, amplitude, found[0], found[1]))
                for (result, _), (reference, _) in zip(kept, plain):
                    check(4 * result["metric"] >= 3 * reference["metric"] and result["excised"] <= 38,
                          "LANES=%d SF%d clean chirp of %d: %s against %d with excision off"
                          % (lanes, sf, amplitude, result, reference["metric"]))


def test_clean_chirp():
    for sf in (5, 6, 7, 8):
        n_points = 1 << sf
        symbol = (37 * sf) % n_points
        c = chirp(n_points, symbol, 1000)
        result = lane(c, sf, sum(re * re + im * im for re, im in c))
        check(result["peak_bin"] == symbol, "SF%d chirp peak" % sf)
        check(abs(result["metric"] - 32768) <= 160, "SF%d chirp metric %d" % (sf, result["metric"]))
        check(result["excised"] == 0 and result["second"] < 100, "SF%d chirp side fields" % sf)


def test_zero_input():
    result = lane([(0, 0)] * 32, 5, 0)
    check(result["kept"] == 0 and result["metric"] == 0 and result["second"] == 0
          and result["excised"] == 0, "zero window")
    result = lane([(0, 0)] * 32, 5, 5000)
    check(result["metric"] == 0 and result["excised"] == 255, "window with nothing kept")


# Stream rules

def test_restart():
    model = Model(lanes=4)
    records = model.push(config_word(3, sf=0, lookback=7, tag=0x5a))
    settings = config_word(3, lookback=4, tag=0x5a) & 0x0FFFFFFF
    check(records == [(0, 1, (1 << 63) | (3 << 60) | (settings << 32))],
          "status record of the first word")

    rng = random.Random(4)
    records = []
    for _ in range(48 + 32):
        records += model.push(sample_word(3, rng.randint(-200, 200), rng.randint(-200, 200)))
    lanes = sorted((r >> 58) & 3 for _, _, r in records)
    check(lanes == [0, 0, 1, 2, 3], "SF5 windows ready after frame 1")

    # Lane 0 window 2 has its samples but not its last frame, so the word drops it
    for _ in range(16):
        records = model.push(sample_word(3, 100, -100))
        check(records == [], "no window before frame 2")
    floors = list(model.channels[3].floors)
    records = model.push(config_word(3, sf=3))
    check(len(records) == 1 and records[0][1] == 2, "restart gives only the status record")
    check(model.channels[3].floors == floors and floors != [FLOOR_FULL] * 64,
          "floors kept over the restart")

    check(model.channels[3].floor_frames == 2, "floor age kept over the restart")

    model.reset_core()
    check(model.channels[3].floors == [FLOOR_FULL] * 64 and model.channels[3].floor_frames == 0
          and model.segment == 1, "core reset clears the floors")


def test_blank_recovers():
    # A silent first frame seeds zero; the running power must still follow
    running, seeded = 0, False
    flags = []
    for energy in [0] + [500] * 40:
        blank, running, seeded = frame_power(energy, running, seeded, 16)
        flags.append(blank)
    check(flags[1] == 1 and flags[-1] == 0, "blanking stops once the running power follows")

    # A lasting rise is blanked for a few frames only
    running, seeded = 0, False
    flags = []
    for energy in [500] * 4 + [5000] * 30:
        blank, running, seeded = frame_power(energy, running, seeded, 16)
        flags.append(blank)
    check(flags[4] == 1 and 1 < sum(flags) < 20 and flags[-1] == 0,
          "a lasting rise is blanked for a few frames")


# Committed vectors

def test_committed_cases():
    if not os.path.isdir(CASES) or not os.listdir(CASES):
        check(False, "no vectors in tests/cases")
        return
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(os.listdir(scratch))
        check(names == sorted(os.listdir(CASES)), "run list differs from tests/cases")
        for name in names:
            for file_name in ("stim.hex", "expect.hex"):
                fresh = os.path.join(scratch, name, file_name)
                committed = os.path.join(CASES, name, file_name)
                check(os.path.exists(committed) and filecmp.cmp(fresh, committed, shallow=False),
                      "%s/%s differs from the model" % (name, file_name))

        # The comparison must see a single flipped bit
        fresh = os.path.join(scratch, names[0], "expect.hex")
        with open(fresh) as f:
            lines = f.readlines()
        lines[2] = "%020x\n" % (int(lines[2], 16) ^ (1 << 30))
        flipped = os.path.join(scratch, "flipped.hex")
        with open(flipped, "w") as f:
            f.writelines(lines)
        check(not filecmp.cmp(flipped, os.path.join(CASES, names[0], "expect.hex"), shallow=False),
              "a flipped record bit went unnoticed")


def main():
    tests = [test_tables, test_round_trip, test_forward_against_dft,
             test_symbol_transform_against_dft, test_power_code, test_detector, test_reset_settings, test_clean_chirp,
             test_zero_input, test_restart, test_blank_recovers, test_committed_cases]
    for test in tests:
        before = len(failures)
        test()
        print("%-36s %s" % (test.__name__, "ok" if len(failures) == before else "FAILED"))
    for message in failures:
        print("  " + message)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
