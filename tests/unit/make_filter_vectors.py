#!/usr/bin/env python3
# =============================================================================
# make_filter_vectors.py
# Test vectors for the filter datapath unit testbench
# =============================================================================
#
# Writes cases/lf_filter.hex, which is generated and committed with this script.
# After a comment line, the first word holds the vector count. Every further word
# is one vector of 292 bits:
# {length[1:0], chroma, level[5:0], sharpness[2:0], pixels[139:0], expected[139:0]},
# pixel k at [10k+9:10k] with k = 0..6 for p6..p0 and k = 7..13 for q0..q6.
# Expected pixels come from the reference model (filter_edge).

import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from av1_loop_filter import filter_edge, filter_strength  # noqa: E402

VECTORS = 4000
SEED = 1
OUTPUT = os.path.join(ROOT, "tests", "unit", "cases", "lf_filter.hex")
LINE_DIGITS = 73
MINIMUM_PER_OUTCOME = 40


def clip_pixel(value):
    return max(0, min(1023, value))


# -----------------------------------------------------------------------------
# Pixel sets
# -----------------------------------------------------------------------------

def side(base, inner_noise, outer_noise, rng):
    # Samples 0..3 away from the edge use inner_noise, 4..6 outer_noise
    return [clip_pixel(base + rng.randint(-inner_noise, inner_noise) if k < 4
                       else base + rng.randint(-outer_noise, outer_noise)) for k in range(7)]


def make_pixels(rng):
    kind = rng.choice(["flat", "flat_inner", "edge", "edge", "rough", "extreme", "ramp"])
    base = rng.randint(0, 1023)
    if kind == "flat":
        p = side(base, rng.randint(0, 2), rng.randint(0, 2), rng)
        q = side(base + rng.randint(-8, 8), rng.randint(0, 2), rng.randint(0, 2), rng)
    elif kind == "flat_inner":
        p = side(base, rng.randint(0, 2), rng.randint(0, 40), rng)
        q = side(base + rng.randint(-8, 8), rng.randint(0, 2), rng.randint(0, 40), rng)
    elif kind == "edge":
        step = rng.choice([rng.randint(-40, 40), rng.randint(-400, 400)])
        p = side(base, rng.randint(0, 16), rng.randint(0, 64), rng)
        q = side(base + step, rng.randint(0, 16), rng.randint(0, 64), rng)
    elif kind == "rough":
        p = [rng.randint(0, 1023) for _ in range(7)]
        q = [rng.randint(0, 1023) for _ in range(7)]
    elif kind == "extreme":
        low = rng.choice([0, 1023])
        high = rng.choice([0, 1023, rng.randint(0, 1023)])
        p = side(low, rng.choice([0, 3, 12]), rng.choice([0, 3]), rng)
        q = side(high if rng.random() < 0.5 else low, rng.choice([0, 3, 12]), rng.choice([0, 3]), rng)
    else:
        slope = rng.randint(-6, 6)
        p = [clip_pixel(base - slope * (k + 1) + rng.randint(-1, 1)) for k in range(7)]
        q = [clip_pixel(base + slope * k + rng.randint(-1, 1)) for k in range(7)]
    # p is listed from the edge outwards, the port order is p6..p0, q0..q6
    return p[::-1] + q


def strong_edge(rng):
    # p1 - q1 near the filter4 clamp at +-512, which only high levels let through
    outer = rng.choice([1, -1]) * rng.randint(500, 520)
    p1 = rng.randint(max(0, outer), min(1023, 1023 + outer))
    q1 = p1 - outer
    inner = rng.randint(-200, 200)
    p0 = clip_pixel((p1 + q1) // 2 + inner // 2 + rng.randint(-3, 3))
    q0 = clip_pixel((p1 + q1) // 2 - inner // 2 + rng.randint(-3, 3))
    p = [p0, p1] + [clip_pixel(p1 + rng.randint(-8, 8)) for _ in range(5)]
    q = [q0, q1] + [clip_pixel(q1 + rng.randint(-8, 8)) for _ in range(5)]
    return p[::-1] + q


# -----------------------------------------------------------------------------
# Mask outcome, kept only to show that every filter path is exercised
# -----------------------------------------------------------------------------

def outcome(pixels, length, chroma, level, sharpness):
    if length == 0 or level == 0:
        return "off"
    limit, blimit, thresh = filter_strength(level, sharpness)
    p = pixels[6::-1]
    q = pixels[7:]
    taps = 4 if length == 1 else 6 if chroma else 8
    steps = [abs(p[1] - p[0]), abs(q[1] - q[0])]
    if taps >= 6:
        steps += [abs(p[2] - p[1]), abs(q[2] - q[1])]
    if taps >= 8:
        steps += [abs(p[3] - p[2]), abs(q[3] - q[2])]
    if max(steps) > limit or abs(p[0] - q[0]) * 2 + abs(p[1] - q[1]) // 2 > blimit:
        return "no_filter"
    near = [k for k in range(1, 7) if abs(p[k] - p[0]) <= 4 and abs(q[k] - q[0]) <= 4]
    flat = length > 1 and all(k in near for k in range(1, 3 if taps == 6 else 4))
    flat2 = flat and length == 3 and all(k in near for k in (4, 5, 6))
    if not flat:
        hev = abs(p[1] - p[0]) > thresh or abs(q[1] - q[0]) > thresh
        return "narrow_hev" if hev else "narrow"
    if flat2:
        return "thirteen"
    return "six" if taps == 6 else "eight"


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

def main():
    rng = random.Random(SEED)
    lines = ["// Generated by tests/unit/make_filter_vectors.py, do not edit",
             format(VECTORS, "0%dx" % LINE_DIGITS)]
    counts = {}
    extremes = 0
    for _ in range(VECTORS):
        length = 0 if rng.random() < 0.05 else rng.randint(1, 3)
        chroma = rng.randint(0, 1)
        if rng.random() < 0.1:
            level = rng.randint(56, 63)
            sharpness = rng.randint(0, 1)
            pixels = strong_edge(rng)
        else:
            level = 0 if rng.random() < 0.05 else rng.choice([rng.randint(1, 63), rng.randint(40, 63)])
            sharpness = rng.randint(0, 7)
            pixels = make_pixels(rng)
        expected = filter_edge(pixels, length, chroma, level, sharpness)
        assert len(expected) == 14 and all(0 <= v <= 1023 for v in expected)

        name = outcome(pixels, length, chroma, level, sharpness)
        counts[name] = counts.get(name, 0) + 1
        if 0 in expected or 1023 in expected:
            extremes += 1

        value = (length << 10) | (chroma << 9) | (level << 3) | sharpness
        for sample in pixels[::-1]:
            value = (value << 10) | sample
        for sample in expected[::-1]:
            value = (value << 10) | sample
        lines.append(format(value, "0%dx" % LINE_DIGITS))

    for name in ["off", "no_filter", "narrow", "narrow_hev", "six", "eight", "thirteen"]:
        count = counts.get(name, 0)
        print("%-10s %5d" % (name, count))
        if count < MINIMUM_PER_OUTCOME:
            sys.exit("outcome %s reached only %d times" % (name, count))
    print("%-10s %5d" % ("extremes", extremes))

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
