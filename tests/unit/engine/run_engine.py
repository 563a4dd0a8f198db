import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import registration  # noqa: E402
import sdd_model  # noqa: E402

TILES = 15
RTL = os.path.join(ROOT, "rtl", "lane")
HERE = os.path.dirname(os.path.abspath(__file__))


def clip(value):
    return max(0, min(65535, int(value)))


def smooth_model(rng, roughness):
    terms = [(rng.uniform(50, 1500) * roughness, rng.uniform(0.05, 0.6), rng.uniform(0.05, 0.6),
              rng.uniform(0, 6.3), rng.uniform(0, 6.3)) for _ in range(3)]
    slope_x, slope_y = rng.uniform(-40, 40), rng.uniform(-40, 40)

    def height(row, column):
        value = 30000 + slope_x * column + slope_y * row
        for amplitude, fx, fy, px, py in terms:
            value += amplitude * math.sin(fx * column + px) * math.cos(fy * row + py)
        return clip(value)
    return height


def noise_model(seed):
    def height(row, column):
        return random.Random(seed * 1000003 + row * 131 + column).randrange(65536)
    return height


def displaced(model, band, tile, shift, offset, tilt, rng, noise, defects):
    surface = registration.bilinear(model)
    heights = []
    for y in range(8):
        line = []
        for x in range(8):
            value = surface(8 * band + y + shift[1], 8 * tile + x + 4 + shift[0])
            value += offset + tilt[0] * (x - 3.5) + tilt[1] * (y - 3.5)
            value += rng.gauss(0, noise) if noise else 0
            line.append(clip(round(value)))
        heights.append(line)
    for _ in range(defects):
        y, x = rng.randrange(8), rng.randrange(8)
        heights[y][x] = clip(heights[y][x] + rng.choice((-1, 1)) * rng.randrange(20, 3000))
    return heights


def build_run(rng, model, band, lines, tiles, tolerance=5, threshold=1, abort_after=0):
    base = rng.randrange(32)
    half = rng.randrange(2)

    # MODEL RING
    words = [[0] * 512 for _ in range(4)]
    low = 8 * band - 12
    for slot in range(32):
        row = low + (slot - base - low) % 32
        for column in range(128):
            value = model(row, column) if 0 <= row < lines else rng.randrange(65536)
            macro = 2 * (slot & 1) + (column & 1)
            address = 32 * (slot >> 1) + (column >> 2)
            words[macro][address] |= value << (16 * ((column >> 1) & 1))

    # RANGE BUFFER AND EXPECTED ENTRIES
    range_words = [rng.getrandbits(64) for _ in range(512)]
    expected = [0] * 241
    singular = 0
    shifts = []
    flagged = 0
    for tile, heights in enumerate(tiles):
        result = registration.register_tile(heights, model, band, tile, lines, tolerance, threshold)
        singular += result["singular"]
        shifts.append(result["shifts"][-1])
        flagged += sum(1 for line in result["entries"] for entry in line if entry & 0x8000)
        for y in range(8):
            for part in range(2):
                word = 2 * tile + part
                packed = sum(heights[y][4 * part + i] << (16 * i) for i in range(4))
                entries = sum(result["entries"][y][4 * part + i] << (16 * i) for i in range(4))
                range_words[256 * half + 32 * y + word] = packed
                expected[30 * y + word] = entries
    expected[240] = singular

    config = [half, band, lines, base, tolerance, threshold, rng.randrange(4),
              (abort_after << 16) | rng.randrange(8)]
    return {"model": [w for macro in words for w in macro], "range": range_words,
            "config": config, "expected": expected, "shifts": shifts, "flagged": flagged}


def clean_part(model_height, part_height, bands, band, lane):
    lines = 8 * bands
    model_rows = [[model_height(row, column) for column in range(480)] for row in range(lines)]
    model = sdd_model.lane_model(model_rows, lane)
    tiles = [[[part_height(8 * band + y, 120 * lane + 8 * tile + x) for x in range(8)] for y in range(8)]
             for tile in range(TILES)]
    return model, tiles, lines


def clean_parts(rng):
    # parts that differ from their model by an offset or a tilt only, so every
    # tile must keep the true shift of zero and flag nothing
    def waves(row, column):
        return round(30000 + 1000 * math.sin(2 * math.pi * column / 60) + 1000 * math.sin(2 * math.pi * row / 60))

    ripple = 160 / (2 * math.pi)

    def rippled_ramp(row, column):
        return round(4000 + 100 * column + ripple * math.sin(2 * math.pi * column / 16)
                     + ripple * math.sin(2 * math.pi * row / 16))

    # The tilt gain 12483 / 2^20 is just under 1/84, so the tilt of the first
    # plane is 1/64 LSB per unit of XC short and the shift may move by up to 2/64 pixel.
    parts = [("waves, offset 300, band 0 of lane 0", waves, lambda r, c: waves(r, c) + 300, 0, 0, 25, 0),
             ("waves, offset 300, band 2 of lane 3", waves, lambda r, c: waves(r, c) + 300, 2, 3, 25, 0),
             ("rippled ramp, offset 100, band 2 of lane 3", rippled_ramp,
              lambda r, c: rippled_ramp(r, c) + 100, 2, 3, 5, 0),
             ("rippled ramp, offset 100, band 0 of lane 0", rippled_ramp,
              lambda r, c: rippled_ramp(r, c) + 100, 0, 0, 5, 0),
             ("rippled ramp, offset 100 and tilt 5 per pixel, band 1 of lane 1", rippled_ramp,
              lambda r, c: rippled_ramp(r, c) + 100 + 5 * (c - 240) + 5 * (r - 12), 1, 1, 5, 2)]
    runs = []
    for name, model_height, part_height, band, lane, tolerance, drift in parts:
        model, tiles, lines = clean_part(model_height, part_height, 3, band, lane)
        run = build_run(rng, model, band, lines, tiles, tolerance, 1)
        run["drift"] = drift
        runs.append((name, run))
    return runs


def cases(rng):
    runs = []
    lines = 80

    # R1 ramps, displaced in x with a ridge in y, and shifts at the clamp limits
    shifts = [(1.3, 0.0), (-1.3, 0.0), (1.3, 0.4), (0.7, -1.1), (3.9, 3.9), (-4.0, -4.0),
              (-4.6, 2.0), (4.7, -4.8), (0.0, 0.0), (2.2, 3.3), (-3.3, -2.2), (3.98, -3.98),
              (-3.99, 3.99), (1.3, -0.4), (-2.7, 1.6)]
    for slope in (20, 5):
        band = 3
        model = registration.ramp_ridge_model(slope, band)
        tiles = [displaced(model, band, t, shifts[t], 0, (0, 0), rng, 0, 0) for t in range(TILES)]
        runs.append(("ramp %d LSB per pixel" % slope, build_run(rng, model, band, lines, tiles)))

    # the same turned a quarter, a ramp in y with ridges across x
    def turned(row, column):
        return 12000 + 20 * row + 400 - 100 * abs((column - 4) % 8 - 4)
    band = 3
    tiles = [displaced(turned, band, t, shifts[t][::-1], 0, (0, 0), rng, 0, 0) for t in range(TILES)]
    runs.append(("turned ramp 20 LSB per pixel", build_run(rng, turned, band, lines, tiles)))

    # ridges at 45 degrees and just off the rows, with and without a ramp, so
    # that the gradients lie along one direction that is no axis
    def diagonal(slope, turn):
        def height(row, column):
            return round(12000 + slope * column + 600 * math.sin(2 * math.pi * (row + turn * column) / 24))
        return height
    for slope, turn, threshold in ((50, 1.0, 1), (0, 1.0, 1), (50, 0.1, 16), (20, -0.5, 1)):
        model = diagonal(slope, turn)
        tiles = [displaced(model, band, t, (rng.uniform(-1, 1), rng.uniform(-1, 1)), 0, (0, 0), rng, 0, 0)
                 for t in range(TILES)]
        run = build_run(rng, model, band, lines, tiles, 25, threshold)
        run["clean"] = True
        runs.append(("ridge of phase row + %g column on a ramp of %d LSB per pixel, THRESHOLD %d"
                     % (turn, slope, threshold), run))

    # rippled ramp, true shift 0 and part offset 100
    band = 5
    tiles = []
    for t in range(TILES):
        shift = (0.0, 0.0) if t < 5 else (rng.uniform(-4.5, 4.5), rng.uniform(-4.5, 4.5))
        tiles.append(displaced(registration.rippled_ramp_model, band, t, shift,
                               100 if t % 2 == 0 else -100, (0, 0), rng, 0, 0))
    runs.append(("rippled ramp", build_run(rng, registration.rippled_ramp_model, band, lines, tiles)))

    # frame edges, rows clamped
    for band, frame, shift_y in ((0, 40, -1), (4, 40, 1), (0, 16, 1)):
        model = smooth_model(rng, 1.0)
        tiles = []
        for t in range(TILES):
            shift = (rng.uniform(-4.5, 4.5), shift_y * rng.uniform(2.5, 4.8))
            tiles.append(displaced(model, band, t, shift, rng.uniform(-40, 40), (0, 0), rng, 1.0, 0))
        runs.append(("frame edge band %d of %d" % (band, frame // 8), build_run(rng, model, band, frame, tiles)))

    # random tiles
    for index in range(3):
        band = rng.randrange(1, 9)
        model = smooth_model(rng, rng.choice((0.2, 1.0, 3.0)))
        tiles = []
        for t in range(TILES):
            shift = (rng.uniform(-3.5, 3.5), rng.uniform(-3.5, 3.5))
            tilt = (rng.uniform(-5, 5), rng.uniform(-5, 5))
            tiles.append(displaced(model, band, t, shift, rng.uniform(-200, 200), tilt, rng,
                                   rng.choice((0, 0.5, 3.0)), rng.randrange(4)))
        runs.append(("random %d" % index, build_run(rng, model, band, lines, tiles,
                                                    rng.randrange(1, 40), rng.choice((0, 1, 16, 300)),
                                                    rng.randrange(1, 6000) if index else 0)))

    # saturation: noise model and noise heights, flat tiles
    model = noise_model(rng.randrange(1 << 30))
    tiles = []
    for t in range(TILES):
        if t % 3 == 0:
            tiles.append([[rng.randrange(65536) for _ in range(8)] for _ in range(8)])
        elif t % 3 == 1:
            tiles.append([[rng.choice((0, 65535)) for _ in range(8)] for _ in range(8)])
        else:
            tiles.append([[1234] * 8 for _ in range(8)])
    runs.append(("noise", build_run(rng, model, 2, lines, tiles, 100, 1)))

    flat = lambda row, column: 20000  # noqa: E731
    tiles = [[[20000 + rng.randrange(-3, 4) for _ in range(8)] for _ in range(8)] for _ in range(TILES)]
    runs.append(("flat model", build_run(rng, flat, 6, lines, tiles, 2, 1)))
    return runs + clean_parts(rng)


def write_cases(directory, runs):
    os.makedirs(directory, exist_ok=True)
    files = {"model": (8, "model.hex"), "range": (16, "range.hex"),
             "config": (8, "config.hex"), "expected": (16, "expected.hex")}
    for key, (digits, name) in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            for _, run in runs:
                for word in run[key]:
                    handle.write("%0*x\n" % (digits, word))


def write_reciprocal_cases(directory, rng):
    dets = list(range(1 << 16, 1 << 17))
    dets += [rng.randrange(1 << (length - 1), 1 << length) for length in range(1, 36) for _ in range(120)]
    with open(os.path.join(directory, "reciprocal.hex"), "w") as handle:
        for det in dets:
            r, k = registration.reciprocal(det)
            handle.write("%016x\n" % ((det << 28) | (k << 20) | r))
    return len(dets)


def simulate(arguments, top, bench, plusargs, sources):
    objects = os.path.join(arguments.build, "obj_" + top)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TICKCOUNT", "-Wno-INITIALDLY",
               "--top-module", top,
               "-Mdir", objects, "-o", top, os.path.join(HERE, bench)] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(objects, top)] + plusargs, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rtl", default=RTL)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    runs = cases(rng)
    write_cases(arguments.build, runs)
    clean = True
    for index, (name, run) in enumerate(runs):
        print("run %d: %s" % (index, name))
        if run.get("clean") and run["flagged"]:
            print("run %d FAIL: %d heights flagged on a clean displaced part" % (index, run["flagged"]))
            clean = False
        if "drift" in run:
            moved = [(tile, shift) for tile, shift in enumerate(run["shifts"])
                     if max(abs(shift[0]), abs(shift[1])) > run["drift"]]
            if moved or run["flagged"]:
                print("run %d FAIL: %d heights flagged, %d tiles off the true shift %s" % (
                    index, run["flagged"], len(moved), moved[:4]))
                clean = False

    sources = sorted(os.path.join(arguments.rtl, name) for name in os.listdir(arguments.rtl)
                     if name.startswith("sdd_") and name.endswith(".sv"))
    engine = simulate(arguments, "tb_engine", "tb_engine.sv",
                      ["+dir=" + arguments.build, "+runs=%d" % len(runs)], sources)
    count = write_reciprocal_cases(arguments.build, rng)
    reciprocal = simulate(arguments, "tb_reciprocal", "tb_reciprocal.sv",
                          ["+dir=" + arguments.build, "+cases=%d" % count], sources)
    passed = (clean and engine.returncode == 0 and "ENGINE PASS" in engine.stdout
              and reciprocal.returncode == 0 and "RECIPROCAL PASS" in reciprocal.stdout)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
