#!/usr/bin/env python3
# =============================================================================
# make_engine_vectors.py
# Superblock and output-unit vectors for the engine testbench
# =============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import broom_lf_model as model  # noqa: E402
import make_cases as cases  # noqa: E402
from av1_loop_filter import FilterConfig  # noqa: E402


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def superblock_pixels(frame):
    beats = []
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            for plane, y, x0, count in frame.superblock_rows(sx, sy):
                beats += model.row_beats(frame, plane, y, x0, count)
    return beats


def unit_beats(result):
    """Output beats with the unit's last beat marked: {last, start, frame, data}."""
    frame = result.filtered_frame
    beats = []
    first = True
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            unit = []
            for plane, y, x0, count in model.unit_rows(frame, sx, sy):
                unit += model.row_beats(frame, plane, y, x0, count)
            for index, data in enumerate(unit):
                last = index == len(unit) - 1
                beats.append(last << 165 | first << 164 | frame.number << 160 | data)
                first = False
    return beats


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_off(rng):
    """Frames without mode info: every edge off, output is the input re-windowed."""
    frames = [cases.new_frame(rng, 2, 200, 136), cases.new_frame(rng, 3, 64, 64),
              cases.new_frame(rng, 4, 320, 128)]
    # A packet for a later frame number leaves these frames unpaired
    later = FilterConfig(number=9, width8=8, height8=8, levels=[20, 20, 20, 20])
    return frames, model.packet_beats(later)


def case_random(rng):
    frames = []
    mode_info = []
    sizes = [(200, 136), (64, 192), (320, 128), (136, 64)]
    for number, (width, height) in enumerate(sizes):
        frame = cases.new_frame(rng, number + 5, width, height)
        config = cases.random_config(rng, frame.number, frame.width8, frame.height8)
        mode_info += cases.frame_mode_info(frame, config, lambda sx, sy: cases.random_records(rng))
        frames.append(frame)
    return frames, mode_info


def case_workload(rng):
    frame = cases.new_frame(rng, 0, 512, 320)
    config = FilterConfig(number=0, width8=64, height8=40, levels=[40, 44, 36, 38], sharpness=0,
                          delta_enabled=1, ref_deltas=[1, 0, -1, -1, 0, 1, 0, -1],
                          mode_deltas=[0, 1])
    mode_info = cases.frame_mode_info(frame, config, lambda sx, sy: cases.all_4x4_records(rng))
    return [frame], mode_info


def case_small(rng):
    frame = cases.new_frame(rng, 1, 192, 128)
    config = cases.random_config(rng, frame.number, frame.width8, frame.height8)
    mode_info = cases.frame_mode_info(frame, config, lambda sx, sy: cases.random_records(rng))
    return [frame], mode_info


CASES = {"off": case_off, "random": case_random, "workload": case_workload, "small": case_small}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    frames, mode_info = CASES[arguments.case](rng)
    results = model.run(frames, mode_info)

    pixels = []
    edges = []
    outputs = []
    for frame, result in zip(frames, results):
        pixels += superblock_pixels(frame)
        edges += [beat for stream in result.edge_streams() for beat in stream]
        outputs += unit_beats(result)

    os.makedirs(arguments.folder, exist_ok=True)
    write_lines(os.path.join(arguments.folder, "pixels.hex"), pixels, 40)
    write_lines(os.path.join(arguments.folder, "edges.hex"), edges, 16)
    write_lines(os.path.join(arguments.folder, "units.hex"), outputs, 42)
    superblocks = sum(frame.superblocks for frame in frames)
    write_lines(os.path.join(arguments.folder, "counts.hex"), [superblocks, len(outputs)], 8)
    print("%s: %d superblocks, %d output beats" % (arguments.case, superblocks, len(outputs)))


if __name__ == "__main__":
    main()
