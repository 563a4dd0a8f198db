"""Capture range table of the specification, as RST list-tables.

    python3 model/capture_range.py
"""
import math
import random
import sys

import gen_cases
import sdd_model as sdd
from registration import register_tile, solve

FRAME_BANDS = 5
BAND = 2
LANE = 1
TILES = range(1, 14)
DIRECTIONS = ((1, 0), (0, 1), (1, 1))
DISPLACEMENTS = (0.25, 0.5, 1, 1.5, 2, 2.5, 3, 3.5)
WAVES = ((16, 150), (24, 300), (32, 400), (60, 1000))
WAVE_BASE = 30000
TEXTURE_SEED = 101  # the workload case's seed, so its first surface drawn for this frame
TOLERANCE = 10
THRESHOLD = 1


def waves(length, amplitude):
    def surface(column, row):
        number = 2 * math.pi / length
        return WAVE_BASE + amplitude * math.sin(number * column) + amplitude * math.sin(number * row)
    return surface


def surfaces(lines):
    found = [(f"Waves of {length} pixels, {amplitude:,} LSB", waves(length, amplitude))
             for length, amplitude in WAVES]
    found.append(("Workload texture", gen_cases.Texture(random.Random(TEXTURE_SEED), lines)))
    return found


def displaced_heights(model_rows, tile, dx, dy):
    first = sdd.LANE_COLUMNS * LANE + 8 * tile
    return [[gen_cases.height(gen_cases.bilinear(model_rows, first + x + dx, sdd.BAND_LINES * BAND + y + dy))
             for x in range(8)] for y in range(8)]


def measure(model_rows, displacement):
    lines = len(model_rows)
    model = sdd.lane_model(model_rows, LANE)
    fine = coarse = singular = worst = 0

    for step_x, step_y in DIRECTIONS:
        dx, dy = step_x * displacement, step_y * displacement
        for tile in TILES:
            heights = displaced_heights(model_rows, tile, dx, dy)
            result = register_tile(heights, model, BAND, tile, lines, TOLERANCE, THRESHOLD)

            # a shift of (64 dx, 64 dy) is exact
            sx, sy = result["shifts"][-1]
            error = max(abs(sx - 64 * dx), abs(sy - 64 * dy))
            fine += error <= 1
            coarse += error <= 8
            worst = max([worst] + [entry & 0x7FFF for row in result["entries"] for entry in row])

            # The model counts singular passes only in total, so the fourth solve is repeated
            # from its own sums to tell whether it was singular.
            sums = result["sums"][-1]
            singular += solve(sums, THRESHOLD)[2]

    return fine, coarse, singular, worst


def list_table(title, rows):
    header = ["Model surface"] + [f"{value:g}" for value in DISPLACEMENTS]
    header[-1] += " pixels"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    lines = sdd.BAND_LINES * FRAME_BANDS
    tiles = len(TILES) * len(DIRECTIONS)
    captured = []
    singular = []
    residual = []

    for name, surface in surfaces(lines):
        model_rows = gen_cases.grid(surface, lines)
        results = [measure(model_rows, displacement) for displacement in DISPLACEMENTS]
        captured.append([name] + [f"{fine} / {coarse}" for fine, coarse, _, _ in results])
        singular.append([name] + [str(count) for _, _, count, _ in results])
        if name == "Workload texture":
            residual.append([name] + [str(worst) for _, _, _, worst in results])

    print(list_table(f"Tiles of {tiles} within 1/64 and within 1/8 pixel of their displacement", captured))
    print()
    print(list_table(f"Tiles of {tiles} singular in the fourth solve", singular))
    print()
    print(list_table("Worst residual (LSB)", residual))
    return 0


if __name__ == "__main__":
    sys.exit(main())
