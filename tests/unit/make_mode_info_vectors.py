#!/usr/bin/env python3
# =============================================================================
# make_mode_info_vectors.py
# Vectors for the mode-info path unit testbench
# =============================================================================
"""Writes tests/unit/mode_info_vectors/<test>/ from the reference model.

Files of a test (hexadecimal, one value a line):
  frames.hex       {frame number[3:0], size[19:0]} of each frame start
  mode_info.hex    mode-info beats sent first
  mode_info_2.hex  mode-info beats sent after the entropy reset (empty otherwise)
  edges.hex        expected edge beats, superblocks fully filtered
  edges_cut.hex    the same with the frame in flight at the reset unfiltered
  frames_2.hex     frame starts after a core reset (empty otherwise)
  edges_2.hex      expected edge beats after a core reset
  counts.hex       frames, beats of each mode-info file, edge beats, edge
                   beats to see before the reset, reset kind (0 none,
                   1 entropy, 2 core), frames and edge beats after a core reset

The vectors are generated; run this script again after a model change.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from av1_loop_filter import FilterConfig, Record  # noqa: E402
from broom_lf_model import (PACKET_BEATS, Frame, frame_edges, packet_beats, pair_frames,  # noqa: E402
                            parse_mode_info, superblock_edge_stream,
                            superblock_mode_info)

OUTPUT = os.path.join(HERE, "mode_info_vectors")


# -----------------------------------------------------------------------------
# Random mode info
# -----------------------------------------------------------------------------

def random_config(rng, number, width8, height8):
    def level():
        return rng.choice([0, 63, rng.randint(1, 62), rng.randint(1, 62)])

    features = [[(rng.randint(0, 1), rng.randint(-63, 63)) for _ in range(4)] for _ in range(8)]
    return FilterConfig(number=number, width8=width8, height8=height8,
                        levels=[level() for _ in range(4)],
                        sharpness=rng.randint(0, 7),
                        delta_enabled=rng.randint(0, 1),
                        delta_lf_present=rng.randint(0, 1),
                        delta_lf_multi=rng.randint(0, 1),
                        segmentation_enabled=rng.randint(0, 1),
                        ref_deltas=[rng.randint(-64, 63) for _ in range(8)],
                        mode_deltas=[rng.randint(-64, 63) for _ in range(2)],
                        segment_features=features)


def block_record(rng, width_log, height_log):
    uv_width = max(0, width_log - 1)
    uv_height = max(0, height_log - 1)
    return Record(tx_w=rng.randint(0, width_log), tx_h=rng.randint(0, height_log),
                  uv_tx_w=rng.randint(0, min(3, uv_width)), uv_tx_h=rng.randint(0, min(3, uv_height)),
                  block_w=width_log, block_h=height_log,
                  skip=rng.randint(0, 1), ref_frame=rng.choice([0, 0, rng.randint(1, 7)]),
                  mode_type=rng.randint(0, 1), segment_id=rng.randint(0, 7))


def partition(rng, grid, row, col, size_log):
    """Fill a square of 4 << size_log pixels with aligned blocks."""
    choices = ["leaf", "horizontal", "vertical"]
    if size_log > 0:
        choices += ["split", "split"]
    if size_log >= 2:
        choices += ["horizontal4", "vertical4"]
    choice = rng.choice(choices) if size_log > 0 else "leaf"
    span = 1 << size_log
    if choice == "split":
        half = span >> 1
        for dr in (0, half):
            for dc in (0, half):
                partition(rng, grid, row + dr, col + dc, size_log - 1)
        return
    if choice == "leaf" or size_log == 0:
        parts = [(row, col, size_log, size_log)]
    elif choice == "horizontal":
        parts = [(row + k * (span >> 1), col, size_log, size_log - 1) for k in range(2)]
    elif choice == "vertical":
        parts = [(row, col + k * (span >> 1), size_log - 1, size_log) for k in range(2)]
    elif choice == "horizontal4":
        parts = [(row + k * (span >> 2), col, size_log, size_log - 2) for k in range(4)]
    else:
        parts = [(row, col + k * (span >> 2), size_log - 2, size_log) for k in range(4)]
    for top, left, width_log, height_log in parts:
        record = block_record(rng, width_log, height_log)
        for r in range(top, top + (1 << height_log)):
            for c in range(left, left + (1 << width_log)):
                grid[r][c] = record


def random_superblock(rng, style):
    if style == "noise":
        return [Record(tx_w=rng.randint(0, 4), tx_h=rng.randint(0, 4),
                       uv_tx_w=rng.randint(0, 3), uv_tx_h=rng.randint(0, 3),
                       block_w=rng.randint(0, 4), block_h=rng.randint(0, 4),
                       skip=rng.randint(0, 1), ref_frame=rng.randint(0, 7),
                       mode_type=rng.randint(0, 1), segment_id=rng.randint(0, 7))
                for _ in range(256)]
    grid = [[None] * 16 for _ in range(16)]
    partition(rng, grid, 0, 0, 4)
    return [grid[i // 16][i % 16] for i in range(256)]


def random_delta(rng):
    return tuple(rng.randint(-63, 63) for _ in range(4))


def frame_mode_info(rng, frame, config, style="partition"):
    beats = packet_beats(config)
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            beats += superblock_mode_info(frame.number, sx, sy, random_superblock(rng, style),
                                          random_delta(rng))
    return beats


# -----------------------------------------------------------------------------
# Expected edge streams
# -----------------------------------------------------------------------------

def edge_beats(frames, mode_info, unfiltered_frames=()):
    infos = pair_frames(frames, parse_mode_info(mode_info))
    beats = []
    for index, (frame, info) in enumerate(zip(frames, infos)):
        if index in unfiltered_frames:
            info.filtered = [[False] * frame.columns for _ in range(frame.rows)]
        edges = frame_edges(frame, info)
        for sy in range(frame.rows):
            for sx in range(frame.columns):
                beats += superblock_edge_stream(frame, info, edges, sx, sy)
    return beats


def write_test(name, frames, mode_info, edges, mode_info_2=(), edges_cut=None, reset_after=0,
               reset_kind=0, frames_2=(), edges_2=()):
    folder = os.path.join(OUTPUT, name)
    os.makedirs(folder, exist_ok=True)
    if edges_cut is None:
        edges_cut = edges

    def write(file_name, values, digits):
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("// Generated by tests/unit/make_mode_info_vectors.py\n")
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("frames.hex", [frame.number << 20 | frame.size for frame in frames], 6)
    write("mode_info.hex", mode_info, 16)
    write("mode_info_2.hex", mode_info_2, 16)
    write("edges.hex", edges, 16)
    write("edges_cut.hex", edges_cut, 16)
    write("frames_2.hex", [frame.number << 20 | frame.size for frame in frames_2], 6)
    write("edges_2.hex", edges_2, 16)
    write("counts.hex", [len(frames), len(mode_info), len(mode_info_2), len(edges), reset_after,
                         reset_kind, len(frames_2), len(edges_2)], 8)
    print("%-14s %d frames, %d + %d mode-info beats, %d edge beats"
          % (name, len(frames), len(mode_info), len(mode_info_2), len(edges)))


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

def levels_test(rng):
    """Paired frames of several sizes, random configuration and mode info."""
    shapes = [(25, 17, "partition"), (8, 8, "noise"), (3, 9, "partition"), (17, 2, "noise")]
    frames = []
    mode_info = []
    for number, (width8, height8, style) in enumerate(shapes, start=5):
        frame = Frame(number, width8, height8)
        config = random_config(rng, frame.number, width8, height8)
        if number == 6:
            config.levels = [0, 0, rng.randint(1, 63), 0]
        if number == 7:
            config.delta_enabled = 1
            config.levels = [63, 60, 62, 1]
        frames.append(frame)
        mode_info += frame_mode_info(rng, frame, config, style)
        if number == 6:
            mode_info += [0x0000_0000_dead_beef, 0x0123_4567_89ab_cdef]
    return frames, mode_info


def unpaired_test(rng):
    """Stale, early and mismatched packets, orphan records and headers."""
    frames = [Frame(n, w, h) for n, w, h in ((3, 9, 9), (4, 9, 9), (5, 16, 8), (6, 8, 8), (7, 10, 10))]
    configs = {f.number: random_config(rng, f.number, f.width8, f.height8) for f in frames}
    stream = []

    # Orphan records and a stale packet ahead of frame 3
    stream += [0x4000_0000_4000_0000 | rng.getrandbits(24) for _ in range(5)]
    stale = Frame(13, 9, 9)
    stream += frame_mode_info(rng, stale, random_config(rng, 13, 9, 9))

    # Frame 3 paired, with a header of the wrong position and its records ahead
    records = random_superblock(rng, "partition")
    stream += packet_beats(configs[3])
    stream += superblock_mode_info(3, 1, 0, records, random_delta(rng))
    for sy in range(frames[0].rows):
        for sx in range(frames[0].columns):
            stream += superblock_mode_info(3, sx, sy, random_superblock(rng, "partition"),
                                           random_delta(rng))

    # Frame 4 has no packet, frame 5 finds P(6) ahead (both unpaired)
    stream += [0xC000_0000_0000_0004]
    stream += frame_mode_info(rng, frames[3], configs[6], "noise")

    # P(7) with another size: discarded with its records, frame 7 unpaired
    other = Frame(7, 12, 10)
    stream += frame_mode_info(rng, other, random_config(rng, 7, 12, 10))

    # A trailing packet lets frame 7 stop waiting
    stream += packet_beats(random_config(rng, 9, 8, 8))
    return frames, stream


def entropy_reset_test(rng):
    """Entropy reset while frame 10's records are still arriving."""
    first = Frame(10, 24, 16)
    second = Frame(11, 13, 9)
    third = Frame(12, 8, 16)
    config = random_config(rng, 10, 24, 16)
    config.levels = [40, 33, 20, 12]
    whole = frame_mode_info(rng, first, config)
    cut = 11 + 3 * 129 + 40
    phase_1 = whole[:cut]
    phase_2 = (frame_mode_info(rng, second, random_config(rng, 11, 13, 9))
               + frame_mode_info(rng, third, random_config(rng, 12, 8, 16), "noise"))

    frames = [first, second, third]
    filtered = edge_beats([first], whole) + edge_beats([second, third], phase_2)
    unfiltered = edge_beats([first], whole, unfiltered_frames=(0,)) + edge_beats([second, third], phase_2)
    return frames, phase_1, phase_2, filtered, unfiltered, 97


def core_reset_test(rng):
    """Core reset after P(2) and the start of frame 2's records are in."""
    first = Frame(1, 16, 16)
    second = Frame(2, 8, 8)
    third = Frame(3, 16, 8)
    stream_1 = frame_mode_info(rng, first, random_config(rng, 1, 16, 16))
    stream_2 = frame_mode_info(rng, second, random_config(rng, 2, 8, 8))
    stream_3 = frame_mode_info(rng, third, random_config(rng, 3, 16, 8))
    phase_1 = stream_1 + stream_2[:PACKET_BEATS + 12]
    phase_2 = stream_2[PACKET_BEATS + 12:] + stream_3

    # Phase 1 is checked as a prefix; frame 2 is sent again after the reset
    # and passes unfiltered, because its packet was lost with the reset.
    edges_1 = edge_beats([first, second], stream_1 + stream_2)
    edges_2 = edge_beats([second, third], phase_2)
    return [first, second], phase_1, phase_2, edges_1, [second, third], edges_2, 2 * 97


def main():
    rng = random.Random(20)

    frames, stream = levels_test(rng)
    write_test("levels", frames, stream, edge_beats(frames, stream))

    frames, stream = unpaired_test(rng)
    write_test("unpaired", frames, stream, edge_beats(frames, stream))

    frames, phase_1, phase_2, filtered, unfiltered, reset_after = entropy_reset_test(rng)
    write_test("entropy_reset", frames, phase_1, filtered, phase_2, unfiltered, reset_after, 1)

    frames, phase_1, phase_2, edges_1, frames_2, edges_2, reset_after = core_reset_test(rng)
    write_test("core_reset", frames, phase_1, edges_1, phase_2, None, reset_after, 2, frames_2, edges_2)


if __name__ == "__main__":
    main()
