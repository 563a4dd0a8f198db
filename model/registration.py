import sys

SHIFT_MIN = -256
SHIFT_MAX = 255
PASSES = 5
PLANE_GAIN = 12483
TABLE = [(1 << 31) // (index * index) for index in range(128, 256)]


def bitlen(value):
    return abs(value).bit_length()


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def normalise(value, width=17):
    amount = max(0, bitlen(value) - width)
    return value >> amount, amount


def reciprocal(det):
    k = bitlen(det) - 1
    if k >= 16:
        d = det >> (k - 16)
    else:
        d = det << (16 - k)
    yh = d >> 9
    t = TABLE[yh - 128]
    r = ((1024 * yh - d) * t) >> 17
    return r, k


def scale(value, z):
    if z > 0:
        return (value + (1 << (z - 1))) >> z
    return value << -z


def interpolate(model, band, tile, frame_lines, x, y, sx, sy):
    ix, fx = sx >> 6, sx & 63
    iy, fy = sy >> 6, sy & 63
    j = 8 * tile + x + ix + 4
    r = 8 * band + y + iy

    # FRAME EDGE
    # A sample whose rows would leave the frame reads the two rows inside it,
    # with the weight of the edge row, so its value is the clamped read. Its
    # vertical gradient is only known on the inner side, so half of it is
    # taken, and the sample stays out of the shift sums.
    edge = r < 0 or r >= frame_lines - 1
    if r < 0:
        fy = 0
    elif r >= frame_lines - 1:
        fy = 64
    r0 = clamp(r, 0, frame_lines - 2)
    r1 = r0 + 1
    m00 = model(r0, j)
    m10 = model(r0, j + 1)
    m01 = model(r1, j)
    m11 = model(r1, j + 1)
    i = (m00 * (64 - fx) + m10 * fx) * (64 - fy) + (m01 * (64 - fx) + m11 * fx) * fy
    gx = saturate(((m10 - m00) * (64 - fy) + (m11 - m01) * fy) >> 4, 16)
    gy = saturate(((m01 - m00) * (64 - fx) + (m11 - m10) * fx) >> (5 if edge else 4), 16)
    return i, gx, gy, edge


def solve(sums, threshold):
    a, s = normalise_group([sums["A"], sums["B"], sums["C"]])
    u, t = normalise_group([sums["U"], sums["V"]])
    a, b, c = a
    u, v = u

    det = a * c - b * b
    singular = det <= 0 or det < (threshold << 18) or det < 4 * ((a + c) >> 3) ** 2

    # SINGULAR SYSTEMS
    # The gradients then lie close to one direction, and (u, v) / (a + c) is
    # the shift along it. A second eigenvalue below about a fourteenth of the
    # first counts as singular too, which is 16 det < (a + c)^2 but for the floor.
    if singular:
        denominator, nx, ny = a + c, u, v
    else:
        denominator, nx, ny = det, c * u - b * v, a * v - b * u
    if denominator <= 0:
        return 0, 0, True
    r, k = reciprocal(denominator)
    increments = []
    for n in (nx, ny):
        nm, q = normalise(n)
        z = 10 + k + s - t - q
        increments.append(saturate(scale(nm * r, z), 10))
    return increments[0], increments[1], singular


def normalise_group(values):
    widest = max(bitlen(value) for value in values)
    amount = max(0, widest - 17)
    return [value >> amount for value in values], amount


def register_tile(heights, model, band, tile, frame_lines, tolerance, det_threshold):
    sx = sy = 0
    p0 = px = py = 0
    ax = bx = cx = ay = by = cy = 0
    singular = 0
    shifts = []
    planes = []
    sums_log = []
    entries = [[0] * 8 for _ in range(8)]

    for pass_index in range(PASSES):
        sums = dict.fromkeys(("A", "B", "C", "U", "V", "E", "EX", "EY",
                              "GX", "GY", "GXX", "GXY", "GYX", "GYY"), 0)
        for y in range(8):
            yc = 2 * y - 7
            for x in range(8):
                xc = 2 * x - 7
                i, gx, gy, edge = interpolate(model, band, tile, frame_lines, x, y, sx, sy)
                p = (i >> 6) + p0 + px * xc + py * yc
                e64 = 64 * heights[y][x] - p

                # RESIDUAL PASS
                if pass_index == PASSES - 1:
                    residual = (e64 + 32) >> 6
                    magnitude = min(abs(residual), 32767)
                    entries[y][x] = (0x8000 if magnitude > tolerance else 0) | magnitude
                    continue

                # SUMS
                e = saturate(e64 >> 4, 16)
                gpx = saturate(gx - ax - ((bx * xc + cx * yc) >> 4), 16)
                gpy = saturate(gy - ay - ((by * xc + cy * yc) >> 4), 16)
                if edge:
                    gpx = gpy = 0
                sums["A"] += gpx * gpx
                sums["B"] += gpx * gpy
                sums["C"] += gpy * gpy
                sums["U"] += gpx * e
                sums["V"] += gpy * e
                sums["E"] += e
                sums["EX"] += e * xc
                sums["EY"] += e * yc
                sums["GX"] += gx
                sums["GY"] += gy
                sums["GXX"] += gx * xc
                sums["GXY"] += gx * yc
                sums["GYX"] += gy * xc
                sums["GYY"] += gy * yc

        if pass_index == PASSES - 1:
            break
        sums_log.append(sums)

        # SHIFT
        # The first pass's error and gradients still hold the part's offset and
        # tilt, so its increment is not applied. The second pass then runs at
        # the same shift, net of the plane and gradient plane of the first.
        incx, incy, is_singular = solve(sums, det_threshold)
        singular += is_singular
        if pass_index == 0:
            incx = incy = 0
        new_sx = clamp(sx + incx, SHIFT_MIN, SHIFT_MAX)
        new_sy = clamp(sy + incy, SHIFT_MIN, SHIFT_MAX)
        dx, dy = new_sx - sx, new_sy - sy
        sx, sy = new_sx, new_sy
        shifts.append((sx, sy))

        # PLANE
        e_net = sums["E"] - ((dx * sums["GX"] + dy * sums["GY"]) >> 6)
        ex_net = sums["EX"] - ((dx * sums["GXX"] + dy * sums["GYX"]) >> 6)
        ey_net = sums["EY"] - ((dx * sums["GXY"] + dy * sums["GYY"]) >> 6)
        p0 = saturate(p0 + (e_net >> 2), 24)
        px = saturate(px + ((ex_net * PLANE_GAIN) >> 20), 20)
        py = saturate(py + ((ey_net * PLANE_GAIN) >> 20), 20)
        planes.append((p0, px, py))

        # GRADIENT PLANE
        ax = sums["GX"] >> 6
        bx = (sums["GXX"] * PLANE_GAIN) >> 20
        cx = (sums["GXY"] * PLANE_GAIN) >> 20
        ay = sums["GY"] >> 6
        by = (sums["GYX"] * PLANE_GAIN) >> 20
        cy = (sums["GYY"] * PLANE_GAIN) >> 20

    return {"entries": entries, "singular": singular, "shifts": shifts,
            "planes": planes, "sums": sums_log}


def ramp_ridge_model(slope, band):
    crest = 8 * band + 4

    def height(row, column):
        return 12000 + slope * column + 400 - 100 * abs(row - crest)
    return height


def rippled_ramp_model(row, column):
    return 8000 + 100 * column + 5 * (-1) ** column + 5 * (-1) ** row


def displaced_tile(surface, band, tile, shift_x, shift_y, offset):
    return [[int(round(surface(8 * band + y + shift_y, 8 * tile + x + 4 + shift_x) + offset))
             for x in range(8)] for y in range(8)]


def bilinear(model):
    def surface(row, column):
        r, c = int(row // 1), int(column // 1)
        fr, fc = row - r, column - c
        top = model(r, c) * (1 - fc) + model(r, c + 1) * fc
        bottom = model(r + 1, c) * (1 - fc) + model(r + 1, c + 1) * fc
        return top * (1 - fr) + bottom * fr
    return surface


def self_check():
    band, tile, frame_lines = 3, 6, 80
    cases = []
    for slope in (20, 5):
        model = ramp_ridge_model(slope, band)
        for shift in ((1.3, 0.0), (-1.3, 0.0), (1.3, 0.4)):
            heights = displaced_tile(bilinear(model), band, tile, shift[0], shift[1], 0)
            cases.append((f"ramp {slope} LSB/pixel shift {shift}", model, heights))
    heights = displaced_tile(bilinear(rippled_ramp_model), band, tile, 0.0, 0.0, 100)
    cases.append(("rippled ramp offset 100", rippled_ramp_model, heights))

    failures = 0
    for name, model, heights in cases:
        result = register_tile(heights, model, band, tile, frame_lines, 5, 1)
        worst = max(entry & 0x7FFF for row in result["entries"] for entry in row)
        verdict = "pass" if worst < 2 else "FAIL"
        failures += worst >= 2
        print(f"{verdict} {name}: worst residual {worst} LSB, shifts {result['shifts']}, "
              f"singular {result['singular']}")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
