#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Generates the bench's case folders from the model
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from av1_loop_filter import FilterConfig, Record, filter_edge  # noqa: E402
import broom_lf_model as model  # noqa: E402

DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# -----------------------------------------------------------------------------
# File writers
# -----------------------------------------------------------------------------

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_pixel_in(path, beats):
    write_lines(path, [start << 184 | number << 180 | size << 160 | data
                       for start, number, size, data in beats], 47)


def write_pixel_out(path, beats):
    write_lines(path, [start << 164 | number << 160 | data for start, number, data in beats], 42)


def write_mode_info(path, beats):
    write_lines(path, beats, 16)


def write_counts(path, numbers):
    write_lines(path, numbers, 8)


# Steps of a scripted case, one line each: {step[63:60], a[59:40], b[39:20], c[19:0]}
STEP_SEND = 1              # input open to pixel beat a, mode info to beat b
STEP_WAIT_IN = 2           # until a pixel and b mode-info beats are taken
STEP_WAIT_OUT = 3          # until a output beats are seen
STEP_DELAY = 4             # a core cycles
STEP_CORE_RESET = 5        # core reset, then phase a
STEP_ENTROPY_RESET = 6     # entropy reset, then mode info from beat a
STEP_HOLD_VALID = 7        # a = 1: valid stays high through a reset
STEP_TAKEN_BEFORE = 8      # pixel beats 0..a-1 all taken before output unit b ends
STEP_ENTROPY_RESET_AT = 9  # entropy reset as pixel beat a is taken, then mode info from beat b
STEP_BOTH_RESET = 10       # both pins low a entropy cycles, entropy_rst_n b core cycles after core_rst_n,
                           # pixels of phase c from the core release
STEP_LEAD = 11             # print the lead of pixel beat a over mode-info beat b
STEP_PHASE = 15            # first pixel, mode-info and output beat of a phase


def step(kind, a=0, b=0, c=0):
    return kind << 60 | a << 40 | b << 20 | c


# -----------------------------------------------------------------------------
# Pixel content
# -----------------------------------------------------------------------------

TEXTURES = {
    "flat": (0, 1),
    "mild": (3, 2),
    "busy": (10, 6),
    "rough": (40, 40),
    "noise": (0, 300),
}


def fill_smooth(frame, rng, textures=("flat", "flat", "mild", "busy"), base=None):
    """Gentle gradients with a texture per 16x16 region and steps between
    regions and 4x4 blocks, so most masks pass and flat areas reach the
    wide filters."""
    for plane in frame.planes:
        level = base if base is not None else rng.randint(250, 770)
        slope_x = rng.uniform(-0.15, 0.15)
        slope_y = rng.uniform(-0.15, 0.15)
        for ry in range(0, len(plane), 16):
            for rx in range(0, len(plane[0]), 16):
                step, amplitude = TEXTURES[rng.choice(textures)]
                region = level + rng.randint(-12, 12)
                for by in range(ry, ry + 16, 4):
                    for bx in range(rx, rx + 16, 4):
                        offset = region + rng.randint(-step, step)
                        for y in range(by, by + 4):
                            row = plane[y]
                            for x in range(bx, bx + 4):
                                value = offset + slope_x * x + slope_y * y
                                value += rng.randint(-amplitude, amplitude)
                                row[x] = max(0, min(1023, int(value)))


def fill_columns(frame, rng, bases):
    """Superblock column c gets its own base level bases[c % len(bases)]."""
    fill_smooth(frame, rng)
    for plane_index, plane in enumerate(frame.planes):
        width = 64 if plane_index == 0 else 32
        for row in plane:
            for x in range(len(row)):
                shift = bases[(x // width) % len(bases)] - 512
                row[x] = max(0, min(1023, row[x] + shift))


# Stripe kinds as (level, place, step). Pixels at one place of the 4-pixel period
# take the step value and all others the level, where places 0 to 3 hold q0, q1,
# p1 and p0 of the edges. Each kind drives one narrow-filter output past one end
# of the range (q0 above 1023, p0 below 0, p0 above 1023 and q0 below 0) wherever
# the level keeps hev set.
RANGE_END_STRIPES = [(1023, 2, 1013), (0, 1, 10), (1023, 1, 1013), (0, 2, 10)]


def fill_range_ends(frame, sx, sy):
    """Stripes at the ends of the pixel range over the 2x2 superblocks from
    (sx, sy), for 4x4 transforms. The top quarter has vertical stripes, one
    kind per band of 8 luma rows, across the superblock column edge. The rest
    has horizontal stripes, one kind per band of 32 luma columns, across the
    superblock row edge."""
    for index, plane in enumerate(frame.planes):
        scale = 1 if index == 0 else 2
        size = 128 // scale
        left = 64 * sx // scale
        top = 64 * sy // scale
        for v in range(size):
            for u in range(size):
                if v < 32 // scale:
                    kind, place = v // (8 // scale), u % 4
                else:
                    kind, place = u // (32 // scale) % 4, v % 4
                level, step_place, step_value = RANGE_END_STRIPES[kind]
                plane[top + v][left + u] = step_value if place == step_place else level


# -----------------------------------------------------------------------------
# Mode-info content
# -----------------------------------------------------------------------------

def all_4x4_records(rng):
    """Worst case: 4x4 blocks and transforms, no skip."""
    return [Record(ref_frame=rng.randint(0, 7), mode_type=rng.randint(0, 1)) for _ in range(256)]


def _partition(rng, x, y, size, blocks):
    if size == 8:
        choice = rng.choice(("none", "horz", "vert", "split"))
    else:
        choice = rng.choice(("none", "horz", "vert", "split", "split", "horz4", "vert4"))
    if choice == "none":
        blocks.append((x, y, size, size))
    elif choice == "horz":
        blocks += [(x, y, size, size // 2), (x, y + size // 2, size, size // 2)]
    elif choice == "vert":
        blocks += [(x, y, size // 2, size), (x + size // 2, y, size // 2, size)]
    elif choice == "horz4":
        blocks += [(x, y + k * size // 4, size, size // 4) for k in range(4)]
    elif choice == "vert4":
        blocks += [(x + k * size // 4, y, size // 4, size) for k in range(4)]
    elif size == 8:
        blocks += [(x + dx, y + dy, 4, 4) for dy in (0, 4) for dx in (0, 4)]
    else:
        for dy in (0, size // 2):
            for dx in (0, size // 2):
                _partition(rng, x + dx, y + dy, size // 2, blocks)


def _log2(value):
    return value.bit_length() - 1


def random_records(rng, skip_rate=0.3, segments=1):
    """A random AV1-like partition of one superblock with its transforms."""
    blocks = []
    _partition(rng, 0, 0, 64, blocks)
    grid = [None] * 256
    for x, y, width, height in blocks:
        ref_frame = rng.choice((0, 0, 1, 2, 3, 4, 5, 6, 7))
        skip = int(rng.random() < skip_rate)
        if skip and ref_frame > 0:
            tx_width, tx_height = width, height
        else:
            tx_width = rng.choice([d for d in (4, 8, 16, 32, 64) if d <= width])
            choices = [d for d in (4, 8, 16, 32, 64)
                       if d <= height and max(d, tx_width) <= 4 * min(d, tx_width)]
            tx_height = rng.choice(choices)
        chroma_width = max(4, width // 2)
        chroma_height = max(4, height // 2)
        record = Record(tx_w=_log2(tx_width) - 2,
                        tx_h=_log2(tx_height) - 2,
                        uv_tx_w=_log2(min(32, chroma_width)) - 2,
                        uv_tx_h=_log2(min(32, chroma_height)) - 2,
                        block_w=_log2(width) - 2,
                        block_h=_log2(height) - 2,
                        skip=skip,
                        ref_frame=ref_frame,
                        mode_type=rng.randint(0, 1) if ref_frame else 0,
                        segment_id=rng.randrange(segments))
        for row in range(y // 4, (y + height) // 4):
            for col in range(x // 4, (x + width) // 4):
                grid[16 * row + col] = record
    return grid


def random_config(rng, number, width8, height8, **fields):
    config = FilterConfig(number=number, width8=width8, height8=height8,
                          levels=[rng.randint(8, 50) for _ in range(4)],
                          sharpness=rng.randint(0, 7))
    for name, value in fields.items():
        setattr(config, name, value)
    return config


def frame_mode_info(frame, config, records_of, deltas_of=None):
    """Packet then every superblock's header and records."""
    beats = model.packet_beats(config)
    beats += superblock_streams(frame, records_of, deltas_of)
    return beats


def superblock_streams(frame, records_of, deltas_of=None):
    beats = []
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            delta = deltas_of(sx, sy) if deltas_of else (0, 0, 0, 0)
            beats += model.superblock_mode_info(frame.number, sx, sy, records_of(sx, sy), delta)
    return beats


def new_frame(rng, number, width, height, **fill):
    frame = model.Frame(number, width // 8, height // 8)
    fill_smooth(frame, rng, **fill)
    return frame


# -----------------------------------------------------------------------------
# Case assembly
# -----------------------------------------------------------------------------

def run_checked(frames, mode_info, outcomes, unfiltered_from=None, alone_reset=False):
    results = model.run(frames, mode_info, unfiltered_from, alone_reset)
    found = [result.outcome for result in results]
    if found != outcomes:
        raise AssertionError("pairing outcomes %s, expected %s" % (found, outcomes))
    return results


def all_out(results):
    beats = []
    for result in results:
        beats += result.pixel_out()
    return beats


def all_in(frames):
    beats = []
    for frame in frames:
        beats += model.pixel_in_beats(frame)
    return beats


def write_ordinary(folder, frames, mode_info, outcomes):
    results = run_checked(frames, mode_info, outcomes)
    pixel_in = all_in(frames)
    pixel_out = all_out(results)
    edge = [beat for result in results for stream in result.edge_streams() for beat in stream]
    write_pixel_in(os.path.join(folder, "pixel_in.hex"), pixel_in)
    write_mode_info(os.path.join(folder, "mode_info.hex"), mode_info)
    write_pixel_out(os.path.join(folder, "pixel_out.hex"), pixel_out)
    write_mode_info(os.path.join(folder, "edge.hex"), edge)
    superblocks = sum(frame.superblocks for frame in frames)
    counts = [len(pixel_in), len(mode_info), len(pixel_out), superblocks, len(frames)]
    write_counts(os.path.join(folder, "counts.hex"), counts)
    return counts


def write_scripted(folder, pixel_in, mode_info, pixel_out, phases, steps, variants=(), variant_first=0):
    """A case run by its script: phases (pixel, mode-info and output beat where
    each starts), then the steps. variants replace the output beats from
    variant_first on, as after an entropy reset."""
    script = [step(STEP_PHASE, *phase) for phase in phases] + steps
    write_pixel_in(os.path.join(folder, "pixel_in.hex"), pixel_in)
    write_mode_info(os.path.join(folder, "mode_info.hex"), mode_info)
    write_pixel_out(os.path.join(folder, "pixel_out.hex"), pixel_out)
    write_mode_info(os.path.join(folder, "script.hex"), script)
    variant_beats = len(variants[0]) if variants else 0
    for k, variant in enumerate(variants):
        write_pixel_out(os.path.join(folder, "pixel_out_k%d.hex" % k), variant)
    counts = [len(pixel_in), len(mode_info), len(pixel_out), len(phases), len(steps), variant_first,
              variant_beats, len(variants)]
    write_counts(os.path.join(folder, "counts.hex"), counts)
    return counts


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(folder):
    rng = random.Random(1001)
    frame = new_frame(rng, 0, 512, 320)
    fill_range_ends(frame, 3, 1)
    config = FilterConfig(number=0, width8=64, height8=40, levels=[40, 44, 36, 38], sharpness=0,
                          delta_enabled=1, ref_deltas=[1, 0, -1, -1, 0, 1, 0, -1],
                          mode_deltas=[0, 1])
    mode_info = frame_mode_info(frame, config, lambda sx, sy: all_4x4_records(rng))
    return write_ordinary(folder, [frame], mode_info, ["paired"])


def case_narrow_rate(folder):
    rng = random.Random(1002)
    frame = new_frame(rng, 3, 128, 256)
    config = FilterConfig(number=3, width8=16, height8=32, levels=[40, 44, 36, 38])
    mode_info = frame_mode_info(frame, config, lambda sx, sy: all_4x4_records(rng))
    return write_ordinary(folder, [frame], mode_info, ["paired"])


def _random_frames(rng, sizes, first_number, **record_options):
    frames = []
    mode_info = []
    for k, (width, height) in enumerate(sizes):
        frame = new_frame(rng, first_number + k, width, height)
        config = random_config(rng, frame.number, frame.width8, frame.height8)
        mode_info += frame_mode_info(frame, config,
                                     lambda sx, sy: random_records(rng, **record_options))
        frames.append(frame)
    return frames, mode_info


def case_random_sizes(folder):
    rng = random.Random(1003)

    # The first two frames are one superblock wide, so the second frame's first
    # superblock has to wait with its line-buffer write until the first frame's last
    # row has read that column.
    sizes = [(8 * rng.randint(1, 7), 8 * rng.randint(17, 23)),
             (8 * rng.randint(1, 7), 8 * rng.randint(9, 31))]
    width8 = rng.choice([w for w in range(9, 41) if w % 8])
    height8 = rng.choice([h for h in range(9, 33) if h % 8])
    sizes.append((8 * width8, 8 * height8))
    frames, mode_info = _random_frames(rng, sizes, 6)
    return write_ordinary(folder, frames, mode_info, ["paired"] * 3)


def case_narrow_then_wide(folder):
    rng = random.Random(1004)
    frames, mode_info = _random_frames(rng, [(64, 192), (320, 128), (192, 128)], 9)
    return write_ordinary(folder, frames, mode_info, ["paired"] * 3)


def case_single_row(folder):
    rng = random.Random(1005)
    frames, mode_info = _random_frames(rng, [(448, 64), (200, 24)], 12)
    return write_ordinary(folder, frames, mode_info, ["paired"] * 2)


def case_random_modes(folder):
    rng = random.Random(1006)
    frames = []
    mode_info = []
    for k in range(2):
        frame = new_frame(rng, 2 + k, 192, 192,
                          textures=("flat", "mild", "busy", "rough", "noise"))
        config = random_config(rng, frame.number, 24, 24, delta_enabled=1,
                               ref_deltas=[rng.randint(-8, 8) for _ in range(8)],
                               mode_deltas=[rng.randint(-8, 8) for _ in range(2)],
                               segmentation_enabled=1,
                               segment_features=[[(rng.randint(0, 1), rng.randint(-12, 12))
                                                  for _ in range(4)] for _ in range(8)])
        mode_info += frame_mode_info(frame, config,
                                     lambda sx, sy: random_records(rng, skip_rate=0.4, segments=8))
        frames.append(frame)
    return write_ordinary(folder, frames, mode_info, ["paired"] * 2)


def case_levels(folder):
    rng = random.Random(1007)
    frames = []
    mode_info = []

    def delta_random(sx, sy):
        return tuple(rng.randint(-63, 63) for _ in range(4))

    def features(limit):
        return [[(1, rng.choice((-63, -limit, limit, 63))) for _ in range(4)] for _ in range(8)]

    variants = [
        dict(levels=[30, 20, 25, 35], delta_lf_present=1, delta_lf_multi=0),
        dict(levels=[30, 20, 25, 35], delta_lf_present=1, delta_lf_multi=1),
        dict(levels=[60, 2, 40, 10], segmentation_enabled=1, segment_features=features(10)),
        dict(levels=[63, 0, 63, 1], delta_enabled=1, ref_deltas=[-4, 63, -63, 10, -10, 1, -1, 0],
             mode_deltas=[-63, 63], segmentation_enabled=1, segment_features=features(5)),
        dict(levels=[0, 0, 63, 20], delta_lf_present=1, delta_lf_multi=1, delta_enabled=1,
             ref_deltas=[8, -8, 4, -4, 2, -2, 1, -1], mode_deltas=[3, -3]),
        dict(levels=[1, 63, 0, 63], sharpness=7, delta_lf_present=1, delta_lf_multi=0,
             delta_enabled=1, ref_deltas=[-1, -2, -3, -4, -5, -6, -7, -8], mode_deltas=[-1, 1]),
    ]
    for k, fields in enumerate(variants):
        frame = new_frame(rng, k, 128, 128)
        fields.setdefault("sharpness", rng.randint(0, 6))
        config = FilterConfig(number=k, width8=16, height8=16, **fields)
        mode_info += frame_mode_info(frame, config,
                                     lambda sx, sy: random_records(rng, segments=8),
                                     delta_random)
        frames.append(frame)

    # Luma level 0 beside a nonzero one, then both at 0 with chroma levels set
    for number, levels in ((6, [0, 30, 30, 40]), (7, [0, 0, 30, 40])):
        frame = new_frame(rng, number, 128, 128)
        config = FilterConfig(number=number, width8=16, height8=16, levels=levels, sharpness=2)
        mode_info += frame_mode_info(frame, config, lambda sx, sy: random_records(rng))
        frames.append(frame)
    mode_info += model.packet_beats(FilterConfig(number=8, width8=0, height8=0))

    results = run_checked(frames, mode_info, ["paired"] * len(frames))
    chroma_changed = [result.filtered_frame.planes[1:] != result.frame.planes[1:] for result in results[-2:]]
    if chroma_changed != [True, False]:
        raise AssertionError("levels: chroma of the last two frames changed %s" % chroma_changed)
    if results[-1].filtered_frame.planes != results[-1].frame.planes:
        raise AssertionError("levels: the frame with both luma levels at 0 is filtered")
    unmended = model.FilterConfig.plane_enabled
    model.FilterConfig.plane_enabled = lambda config, plane: (
        config.levels[0] != 0 or config.levels[1] != 0 if plane == 0 else config.levels[plane + 1] != 0)
    try:
        old_rule = run_checked(frames[-1:], mode_info[-(model.PACKET_BEATS + 4 * 129 + model.PACKET_BEATS):],
                               ["paired"])
    finally:
        model.FilterConfig.plane_enabled = unmended
    if old_rule[0].filtered_frame.planes[1:] == frames[-1].planes[1:]:
        raise AssertionError("levels: chroma levels 30 and 40 would change nothing in the last frame")
    return write_ordinary(folder, frames, mode_info, ["paired"] * len(frames))


def case_backpressure(folder):
    rng = random.Random(1008)
    frames, mode_info = _random_frames(rng, [(192, 128), (128, 128)], 0)

    # Ignored beats between packets, headers and records
    mixed = []
    for beat in mode_info:
        kind = beat >> 62
        if kind != model.KIND_PACKET and rng.random() < 0.02:
            mixed.append(rng.getrandbits(62))
        mixed.append(beat)
    return write_ordinary(folder, frames, mixed, ["paired"] * 2)


def case_rewrite(folder):
    rng = random.Random(1009)
    frames = []
    mode_info = []
    for k, bases in enumerate(([200, 520, 840], [860, 180, 500])):
        frame = model.Frame(4 + k, 24, 16)
        fill_columns(frame, rng, bases)
        config = random_config(rng, frame.number, 24, 16)
        mode_info += frame_mode_info(frame, config, lambda sx, sy: random_records(rng, skip_rate=0.1))
        frames.append(frame)
    return write_ordinary(folder, frames, mode_info, ["paired"] * 2)


def case_unpaired(folder):
    rng = random.Random(1010)
    numbers_sizes = [(14, 64, 64), (15, 128, 64), (0, 64, 64), (1, 128, 64), (2, 64, 64), (4, 64, 64)]
    frames = {number: new_frame(rng, number, w, h) for number, w, h in numbers_sizes}

    def config_for(number, width8=None, height8=None):
        frame = frames.get(number)
        return random_config(rng, number, width8 or frame.width8, height8 or frame.height8)

    def records(sx, sy):
        return random_records(rng)

    def orphan_superblock(number, sx, sy):
        return model.superblock_mode_info(number, sx, sy, records(sx, sy))

    beats = []

    # Frame 14: orphan records and an orphan header ahead of P(15)
    beats += model.record_beats(records(0, 0))[:3]
    beats += orphan_superblock(14, 0, 0)
    beats += [rng.getrandbits(62) for _ in range(2)]

    # Frame 15: paired, after a header of another frame and one at a wrong position
    beats += model.packet_beats(config_for(15))
    beats += orphan_superblock(9, 0, 0)
    beats += orphan_superblock(15, 1, 3)
    beats += superblock_streams(frames[15], records)

    # Frame 0: stale P(9) with records, then P(0) of another size
    beats += model.packet_beats(config_for(9, 8, 8))
    beats += orphan_superblock(9, 0, 0)
    beats += model.packet_beats(config_for(0, 16, 8))
    beats += orphan_superblock(0, 0, 0)

    # Frame 1: paired
    beats += frame_mode_info(frames[1], config_for(1), records)

    # Frame 2 has no packet, P(4) waits for frame 4
    beats += frame_mode_info(frames[4], config_for(4), records)

    order = [frames[number] for number, _, _ in numbers_sizes]
    outcomes = ["ahead", "paired", "size_differs", "paired", "ahead", "paired"]
    return write_ordinary(folder, order, beats, outcomes)


# Reset points: output beats seen before each reset, and beats of F+1's mode info that
# the core reset run sends ahead of its reset. The core reset of core_reset falls while
# the first engine still waits for chroma-merge reads of its returned strip, where a
# merge counter left out of reset would break the merges after it.
CORE_RESET_AFTER_OUT    = 750
CORE_RESET_MERGE_OUT    = 721
CORE_RESET_EARLY_BEATS  = 2
ENTROPY_RESET_AFTER_OUT = 200


def case_core_reset(folder):
    rng = random.Random(1011)
    first = 5
    frames = [new_frame(rng, first, 256, 128)] + [new_frame(rng, first + k, 128, 128) for k in (1, 2)]
    configs = [random_config(rng, frame.number, frame.width8, frame.height8) for frame in frames]
    streams = [superblock_streams(frame, lambda sx, sy: random_records(rng)) for frame in frames]

    # Phase 1: frame F complete, P(F+1) and the first beats of F+1's mode info
    phase1_in = all_in(frames[:2])
    phase1_mi = model.packet_beats(configs[0]) + streams[0]
    phase1_mi += model.packet_beats(configs[1]) + streams[1][:CORE_RESET_EARLY_BEATS]
    phase1_results = run_checked(frames[:1], phase1_mi, ["paired"])
    phase1_out = all_out(phase1_results)
    reset_after_in = frames[0].superblocks * model.SUPERBLOCK_BEATS + 16

    # The reset falls in the third output unit, while the first engine merges the strip
    # returned for its second superblock
    reset_after_out = CORE_RESET_MERGE_OUT

    # Phase 2: F+1 again without its packet, then F+2
    phase2_in = all_in(frames[1:])
    phase2_mi = streams[1][CORE_RESET_EARLY_BEATS:] + model.packet_beats(configs[2]) + streams[2]
    phase2_results = run_checked(frames[1:], phase2_mi, ["ahead", "paired"])
    phase2_out = all_out(phase2_results)

    write_pixel_in(os.path.join(folder, "phase1_pixel_in.hex"), phase1_in)
    write_mode_info(os.path.join(folder, "phase1_mode_info.hex"), phase1_mi)
    write_pixel_out(os.path.join(folder, "phase1_pixel_out.hex"), phase1_out)
    write_pixel_in(os.path.join(folder, "phase2_pixel_in.hex"), phase2_in)
    write_mode_info(os.path.join(folder, "phase2_mode_info.hex"), phase2_mi)
    write_pixel_out(os.path.join(folder, "phase2_pixel_out.hex"), phase2_out)
    counts = [len(phase1_in), len(phase1_mi), len(phase1_out),
              len(phase2_in), len(phase2_mi), len(phase2_out), reset_after_in, reset_after_out]
    write_counts(os.path.join(folder, "counts.hex"), counts)
    return counts


def case_entropy_reset(folder):
    rng = random.Random(1012)
    frames = [new_frame(rng, 8, 320, 128), new_frame(rng, 9, 128, 128), new_frame(rng, 10, 128, 128)]
    configs = [random_config(rng, frame.number, frame.width8, frame.height8) for frame in frames]
    mode_info = [frame_mode_info(frame, config, lambda sx, sy: random_records(rng))
                 for frame, config in zip(frames, configs)]
    phase1_mi = mode_info[0]
    phase2_mi = mode_info[1] + mode_info[2]
    superblocks = frames[0].superblocks
    reset_after_in = 2 * model.SUPERBLOCK_BEATS
    reset_after_out = ENTROPY_RESET_AFTER_OUT

    pixel_in = all_in(frames)
    later = run_checked(frames[1:], phase2_mi, ["paired", "paired"])
    pixel_out = all_out(later)
    first_beats = 0
    for cut in range(superblocks + 1):
        variant = run_checked(frames[:1], phase1_mi, ["paired"], {0: cut})
        beats = all_out(variant)
        first_beats = len(beats)
        write_pixel_out(os.path.join(folder, "pixel_out_k%d.hex" % cut), beats)

    write_pixel_in(os.path.join(folder, "pixel_in.hex"), pixel_in)
    write_mode_info(os.path.join(folder, "phase1_mode_info.hex"), phase1_mi)
    write_mode_info(os.path.join(folder, "phase2_mode_info.hex"), phase2_mi)
    write_pixel_out(os.path.join(folder, "pixel_out.hex"), pixel_out)
    counts = [len(pixel_in), len(phase1_mi), len(phase2_mi), len(pixel_out),
              superblocks, first_beats, reset_after_in, reset_after_out]
    write_counts(os.path.join(folder, "counts.hex"), counts)
    return counts


def case_column_order(folder):
    """Two frames three superblocks wide and three high. Frame 0 has no packet of
    its own, so its edge streams are all zero and its superblocks are sent to the
    engines at the pixel rate, faster than the engines filter. Superblocks 3 and
    6 then both wait for column 0 while superblock 0 still runs. Frame 1 is
    filtered, with superblock 0 of 4x4 blocks and two superblocks without edges."""
    rng = random.Random(1013)
    passed = new_frame(rng, 0, 192, 192)
    frame = new_frame(rng, 1, 192, 192)
    plain = Record(tx_w=4, tx_h=4, uv_tx_w=3, uv_tx_h=3, block_w=4, block_h=4, skip=1, ref_frame=1)

    def records(sx, sy):
        if sy == 0:
            return all_4x4_records(rng) if sx == 0 else [plain] * 256
        return random_records(rng)

    mode_info = frame_mode_info(frame, random_config(rng, 1, 24, 24), records)
    results = run_checked([passed, frame], mode_info, ["ahead", "paired"])
    pixel_in = all_in([passed, frame])
    steps = [step(STEP_SEND, len(pixel_in), len(mode_info)),
             step(STEP_TAKEN_BEFORE, 7 * model.SUPERBLOCK_BEATS, 0)]
    return write_scripted(folder, pixel_in, mode_info, all_out(results), [(0, 0, 0)], steps)


def fill_steps(frame, rng, base=480, rise=6):
    """Flat 32x32 luma and 16x16 chroma squares, each a little above the one
    left of it and above it, so every edge between them takes the widest filter."""
    for index, plane in enumerate(frame.planes):
        size = 32 if index == 0 else 16
        for y, row in enumerate(plane):
            for x in range(len(row)):
                row[x] = base + rise * (x // size + y // size) + rng.randint(-1, 1)


def case_skip_edges(folder):
    """Skipped inter blocks with 32x32 transforms: x = 32 and y = 32 lie between
    two blocks in one half of a superblock and inside one block in the other."""
    rng = random.Random(1014)

    def skipped(width, height):
        return Record(tx_w=3, tx_h=3, uv_tx_w=2, uv_tx_h=2, block_w=width, block_h=height, skip=1,
                      ref_frame=1, mode_type=1)

    quarter = skipped(3, 3)
    wide = skipped(4, 3)
    tall = skipped(3, 4)

    # Superblock 0 splits its upper or lower half, superblock 1 its left or right one
    def grid(split_first, split_second):
        upper = [quarter if split_first else wide] * 128 + [wide if split_first else quarter] * 128
        left = [quarter if (i % 16 < 8) == split_second else tall for i in range(256)]
        return [upper, left]

    layouts = [grid(True, True), grid(False, False)]
    all_split = [[quarter] * 256, [quarter] * 256]
    all_merged = [[wide] * 256, [tall] * 256]

    frames = []
    configs = []
    for k in range(2):
        frame = model.Frame(10 + k, 16, 8)
        fill_steps(frame, rng)
        frames.append(frame)
        configs.append(FilterConfig(number=frame.number, width8=16, height8=8, levels=[40, 40, 36, 36]))

    def stream(records_of_frame):
        beats = []
        for frame, config, layout in zip(frames, configs, records_of_frame):
            beats += frame_mode_info(frame, config, lambda sx, sy: layout[sx])
        return beats

    mode_info = stream(layouts)

    # Each half decides the result: filtering both halves alike changes the output
    expected = all_out(model.run(frames, mode_info))
    for name, wrong in (("split", [all_split] * 2), ("merged", [all_merged] * 2)):
        if all_out(model.run(frames, stream(wrong))) == expected:
            raise AssertionError("skip_edges: the %s layouts give the same output" % name)
    return write_ordinary(folder, frames, mode_info, ["paired", "paired"])


# Superblocks go to the engines in turn, counted across frames from a core reset
ENGINES = 4


def level_step(level):
    """Middle of the range of steps between two flat sides that the 4-tap
    filter changes at level and leaves alone with bit 1 of level cleared."""
    lower = level & ~2
    steps = []
    for rise in range(1, 400):
        taps = [500] * 7 + [500 + rise] * 7
        if filter_edge(taps, 1, False, level, 0) != filter_edge(taps, 1, False, lower, 0):
            steps.append(rise)
    if not steps:
        raise AssertionError("level_steps: no step tells level %d from %d" % (level, lower))
    return steps[len(steps) // 2]


def fill_checks(frame, rng, levels, base=400):
    """4x4 checks whose vertical and horizontal steps each suit their level."""
    for index, plane in enumerate(frame.planes):
        rise_x = level_step(levels[0 if index == 0 else index + 1])
        rise_y = level_step(levels[1 if index == 0 else index + 1])
        for y, row in enumerate(plane):
            for x in range(len(row)):
                row[x] = base + rise_x * (x // 4 % 2) + rise_y * (y // 4 % 2) + rng.randint(-1, 1)


def clear_level_bit(results, engine, lane, bit):
    """Edges of one engine's superblocks with one level bit cleared in one
    lane of the even edge beats, filtered again."""
    beats = []
    number = 0
    for result in results:
        frame = result.frame
        edges = [[[list(row) for row in grid] for grid in plane] for plane in result.edges]
        for sy in range(frame.rows):
            for sx in range(frame.columns):
                if number % ENGINES == engine:
                    for plane in range(3):
                        blocks = model.PLANE_BLOCKS[plane]
                        for direction in range(2):
                            grid = edges[plane][direction]
                            for i in range(blocks * blocks):
                                if i // 8 % 2 == 0 and i % 8 == lane:
                                    row = blocks * sy + i // blocks
                                    col = blocks * sx + i % blocks
                                    grid[row][col] &= ~(1 << bit)
                number += 1
        beats += model.pixel_out_beats(model.filter_frame(frame, result.info, edges))
    return beats


def case_level_steps(folder):
    """Two frames three superblocks wide, so superblocks 1 and 5 reach the
    second engine, with levels that have bit 1 set and steps at every 4x4
    edge that those levels filter and the levels without bit 1 do not."""
    rng = random.Random(1019)
    frames = []
    mode_info = []
    for k, levels in enumerate(([6, 10, 14, 38], [38, 14, 10, 6])):
        frame = model.Frame(6 + k, 24, 8)
        fill_checks(frame, rng, levels)
        config = FilterConfig(number=frame.number, width8=24, height8=8, levels=levels)
        mode_info += frame_mode_info(frame, config, lambda sx, sy: all_4x4_records(rng))
        frames.append(frame)
    results = run_checked(frames, mode_info, ["paired", "paired"])

    # Level bit 1 of lane 3 in the even beats of engine 1 must show at the output
    if clear_level_bit(results, 1, 3, 1) == all_out(results):
        raise AssertionError("level_steps: engine 1 lane 3 level bit 1 changes no output")
    return write_ordinary(folder, frames, mode_info, ["paired", "paired"])


def case_late_packet(folder):
    """A packet sent only after its frame's first beat waits at the port, then a
    frame whose packet is lost, closed by a packet of size 0, and a frame whose
    own packet follows that closing packet."""
    rng = random.Random(1015)
    late = new_frame(rng, 3, 128, 128)
    lost = new_frame(rng, 4, 192, 128)
    after = new_frame(rng, 5, 128, 64)

    def records(sx, sy):
        return random_records(rng)

    late_mode_info = frame_mode_info(late, random_config(rng, 3, 16, 16), records)
    closing = model.packet_beats(FilterConfig(number=5, width8=0, height8=0))
    after_mode_info = frame_mode_info(after, random_config(rng, 5, 16, 8), records)
    mode_info = late_mode_info + closing + after_mode_info
    results = run_checked([late, lost, after], mode_info, ["paired", "ahead", "paired"])
    if results[2].pixel_out() == model.pixel_out_beats(after):
        raise AssertionError("late_packet: the last frame is the same unfiltered")

    late_in = len(model.pixel_in_beats(late))
    lost_in = late_in + len(model.pixel_in_beats(lost))
    late_out = len(results[0].pixel_out())
    lost_out = late_out + len(results[1].pixel_out())
    pixel_in = all_in([late, lost, after])
    steps = [step(STEP_SEND, late_in, 0),
             step(STEP_DELAY, 3000),
             step(STEP_SEND, late_in, len(late_mode_info)),
             step(STEP_WAIT_OUT, late_out),
             step(STEP_SEND, lost_in, len(late_mode_info)),
             step(STEP_DELAY, 3000),
             step(STEP_SEND, lost_in, len(late_mode_info) + len(closing)),
             step(STEP_WAIT_OUT, lost_out),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(results), [(0, 0, 0)], steps)


def case_reset_lost_packet(folder):
    """A core reset, then an entropy reset, each losing the packet of the next
    frame, which differs in size from the frame before and is not a multiple of
    64 wide. Each such frame leaves unfiltered with its own output window."""
    rng = random.Random(1016)
    sizes = [(192, 128), (200, 136), (128, 128), (136, 200), (128, 64)]
    frames = [new_frame(rng, 5 + k, width, height) for k, (width, height) in enumerate(sizes)]
    configs = [random_config(rng, frame.number, frame.width8, frame.height8) for frame in frames]
    packets = [model.packet_beats(config) for config in configs]
    streams = [superblock_streams(frame, lambda sx, sy: random_records(rng)) for frame in frames]
    early = CORE_RESET_EARLY_BEATS

    # Phase 1: frame 5 and its mode info, then P(6) and the first beats of frame
    # 6's records, which the core reset loses
    phase1_in = all_in(frames[:2])
    phase1_mi = packets[0] + streams[0] + packets[1] + streams[1][:early]
    phase1_out = all_out(run_checked(frames[:1], phase1_mi, ["paired"]))

    # Phase 2: frames 6 to 9. P(8) and the first beats of frame 8's records are
    # taken before the entropy reset, with the input held at the end of frame 7.
    before_entropy_reset = streams[1][early:] + packets[2] + streams[2] + packets[3] + streams[3][:early]
    after_entropy_reset = streams[3][early:] + packets[4] + streams[4]
    phase2_in = all_in(frames[1:])
    phase2_mi = before_entropy_reset + after_entropy_reset
    seen_mi = streams[1][early:] + packets[2] + streams[2] + after_entropy_reset
    outcomes = ["ahead", "paired", "ahead", "paired"]
    phase2_results = run_checked(frames[1:], seen_mi, outcomes)
    phase2_out = all_out(phase2_results)

    # Had their packets arrived, frames 6 and 8 would leave filtered
    kept_mi = [beat for index in range(1, 5) for beat in packets[index] + streams[index]]
    kept = run_checked(frames[1:], kept_mi, ["paired"] * 4)
    for index in (0, 2):
        if kept[index].pixel_out() == phase2_results[index].pixel_out():
            raise AssertionError("reset_lost_packet: frame %d is the same filtered"
                                 % frames[1 + index].number)

    # Frame 7 was in flight at the entropy reset
    variants = [all_out(run_checked(frames[1:], seen_mi, outcomes, {1: cut}))[
        len(phase2_results[0].pixel_out()):][:len(phase2_results[1].pixel_out())]
        for cut in range(frames[2].superblocks + 1)]
    variant_first = len(phase1_out) + len(phase2_results[0].pixel_out())

    pixel_in = phase1_in + phase2_in
    mode_info = phase1_mi + phase2_mi
    phases = [(0, 0, 0), (len(phase1_in), len(phase1_mi), len(phase1_out))]
    frame5_in = frames[0].superblocks * model.SUPERBLOCK_BEATS
    frame7_in = len(phase1_in) + (frames[1].superblocks + frames[2].superblocks) * model.SUPERBLOCK_BEATS
    entropy_reset_mi = len(phase1_mi) + len(before_entropy_reset)
    steps = [step(STEP_SEND, frame5_in + 16, len(phase1_mi)),
             step(STEP_WAIT_IN, frame5_in + 16, len(phase1_mi)),
             step(STEP_WAIT_OUT, CORE_RESET_AFTER_OUT),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, frame7_in, entropy_reset_mi),
             step(STEP_WAIT_IN, frame7_in, entropy_reset_mi),
             step(STEP_DELAY, 200),
             step(STEP_ENTROPY_RESET, entropy_reset_mi),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, phase1_out + phase2_out, phases, steps, variants,
                          variant_first)


def case_reset_timing(folder):
    """Core reset and then entropy reset, each falling a quarter period after an
    edge while valid is high, and the next beats offered in the first cycle
    after release. Frames 2 and 3 have both started when the entropy reset
    falls, so the case lists every cut of the two. Frame 4 follows with its
    own packet, which it finds behind any mode info that frame 3 left."""
    rng = random.Random(1017)
    sizes = [(128, 128), (192, 128), (192, 128), (128, 64)]
    frames = [new_frame(rng, k, width, height) for k, (width, height) in enumerate(sizes)]
    mode_infos = [frame_mode_info(frame, random_config(rng, frame.number, frame.width8, frame.height8),
                                  lambda sx, sy: random_records(rng)) for frame in frames]
    frames.append(new_frame(rng, 4, 128, 64))
    mode_infos.append(frame_mode_info(frames[4], random_config(rng, 4, 16, 8), lambda sx, sy: random_records(rng)))

    phase1_in = all_in(frames[:2])
    phase1_mi = mode_infos[0] + mode_infos[1]
    phase1_out = all_out(run_checked(frames[:2], phase1_mi, ["paired", "paired"]))

    # P(3) follows the release of the entropy reset
    phase2_in = all_in(frames[2:])
    phase2_mi = mode_infos[2] + mode_infos[3] + mode_infos[4]
    outcomes = ["paired"] * 3
    phase2_results = run_checked(frames[2:], phase2_mi, outcomes)
    cut_beats = len(phase2_results[0].pixel_out()) + len(phase2_results[1].pixel_out())
    variants = [all_out(run_checked(frames[2:], phase2_mi, outcomes, {0: cut2, 1: cut3}))[:cut_beats]
                for cut2 in range(frames[2].superblocks + 1) for cut3 in range(frames[3].superblocks + 1)]

    pixel_in = phase1_in + phase2_in
    mode_info = phase1_mi + phase2_mi
    phases = [(0, 0, 0), (len(phase1_in), len(phase1_mi), len(phase1_out))]
    frame0_in = len(model.pixel_in_beats(frames[0]))
    records_start = len(phase1_mi) + model.PACKET_BEATS + 1 + model.RECORD_BEATS
    steps = [step(STEP_HOLD_VALID, 1),
             step(STEP_SEND, len(phase1_in), len(phase1_mi)),
             step(STEP_WAIT_IN, frame0_in + 500, 0),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, len(pixel_in), len(mode_info)),
             step(STEP_WAIT_IN, len(phase1_in) + model.SUPERBLOCK_BEATS + 100, records_start + 40),
             step(STEP_ENTROPY_RESET, len(phase1_mi) + len(mode_infos[2]))]
    return write_scripted(folder, pixel_in, mode_info, phase1_out + all_out(phase2_results), phases, steps,
                          variants, len(phase1_out))


# Each cut phase of reset_sweep is reset while the first engine merges the strip returned
# for its second superblock. That merge takes 288 cycles and starts about 234 cycles after
# the phase's last pixel beat is taken, so the base point lies near its middle and may
# move by about 130 cycles either way. A merge beat takes 9 cycles, and its read count is
# nonzero for only 3 of them, so the resets step by one cycle from phase to phase and
# cover every cycle of a merge beat.
SWEEP_BASE_DELAY = 374
SWEEP_DELAY_STEP = 1
SWEEP_CUT_PHASES = 9
SWEEP_PACKET_LEAD = 16


def case_reset_sweep(folder):
    """Core resets during the chroma merge of the first engine, one a phase, each
    later by SWEEP_DELAY_STEP cycles, then a last phase that runs to its end. Each
    phase holds two 128x128 frames of its own numbers with their packets, and every
    phase after a reset must leave exactly as the model gives it."""
    rng = random.Random(1018)
    pixel_in = []
    mode_info = []
    pixel_out = []
    phases = []
    steps = []
    for phase in range(SWEEP_CUT_PHASES + 1):
        frames = [new_frame(rng, (2 * phase + k) % 16, 128, 128) for k in (0, 1)]
        phase_mi = [beat for frame in frames
                    for beat in frame_mode_info(frame, random_config(rng, frame.number, 16, 16),
                                                lambda sx, sy: random_records(rng))]
        phase_out = all_out(run_checked(frames, phase_mi, ["paired", "paired"]))
        phases.append((len(pixel_in), len(mode_info), len(pixel_out)))
        pixel_in += all_in(frames)
        mode_info += phase_mi

        # After a core reset alone the first frame is filtered only if its packet
        # reaches the block before the frame starts
        if phase > 0:
            steps += [step(STEP_SEND, phases[-1][0], len(mode_info)),
                      step(STEP_WAIT_IN, phases[-1][0], phases[-1][1] + model.PACKET_BEATS),
                      step(STEP_DELAY, SWEEP_PACKET_LEAD)]
        steps.append(step(STEP_SEND, len(pixel_in), len(mode_info)))
        if phase < SWEEP_CUT_PHASES:
            steps += [step(STEP_WAIT_IN, len(pixel_in), phases[-1][1]),
                      step(STEP_DELAY, SWEEP_BASE_DELAY + SWEEP_DELAY_STEP * phase),
                      step(STEP_CORE_RESET, phase + 1)]
        pixel_out += phase_out
    return write_scripted(folder, pixel_in, mode_info, pixel_out, phases, steps)


# Output beats of the second frame seen before the core reset of core_reset_drained,
# half of its first unit
DRAINED_RESET_BEATS = 192


def two_frames_closed(rng, first_number):
    """Two 128x64 frames, each with its packet and records, and the closing
    packet after them."""
    frames = [new_frame(rng, first_number + k, 128, 64) for k in range(2)]
    mode_info = []
    for frame in frames:
        mode_info += frame_mode_info(frame, random_config(rng, frame.number, 16, 8),
                                     lambda sx, sy: random_records(rng))
    mode_info += model.packet_beats(FilterConfig(number=(first_number + 2) % 16, width8=0, height8=0))
    return frames, mode_info


def case_core_reset_drained(folder):
    """Two 128x64 frames and a closing packet, all mode info taken before the
    core reset cuts the second frame's output. The second frame is then sent
    again with no mode info behind it and must pass unfiltered."""
    rng = random.Random(1020)
    frames, mode_info = two_frames_closed(rng, 2)
    phase1_results = run_checked(frames, mode_info, ["paired", "paired"])
    resent = run_checked(frames[1:], [], ["nothing_owed"], alone_reset=True)
    if resent[0].pixel_out() == phase1_results[1].pixel_out():
        raise AssertionError("core_reset_drained: the second frame is the same filtered")

    phase1_in = all_in(frames)
    phase1_out = all_out(phase1_results)
    pixel_in = phase1_in + all_in(frames[1:])
    phases = [(0, 0, 0), (len(phase1_in), len(mode_info), len(phase1_out))]
    first_out = len(phase1_results[0].pixel_out())
    steps = [step(STEP_SEND, len(phase1_in), len(mode_info)),
             step(STEP_WAIT_IN, len(phase1_in), len(mode_info)),
             step(STEP_WAIT_OUT, first_out + DRAINED_RESET_BEATS),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, phase1_out + all_out(resent), phases, steps)


def case_entropy_reset_closing(folder):
    """A 128x64 frame and a closing packet, whose number tells that the next
    frame's packet is lost. An entropy reset flushes the closing packet, and
    the next frame, sent after it with no mode info, must pass unfiltered."""
    rng = random.Random(1021)
    frames = [new_frame(rng, 6 + k, 128, 64) for k in range(2)]
    mode_info = frame_mode_info(frames[0], random_config(rng, 6, 16, 8),
                                lambda sx, sy: random_records(rng))
    mode_info += model.packet_beats(FilterConfig(number=8, width8=0, height8=0))
    first = run_checked(frames[:1], mode_info, ["paired"])
    second = run_checked(frames[1:], [], ["nothing_owed"], alone_reset=True)

    # With its packet the second frame would leave filtered
    lost_mode_info = frame_mode_info(frames[1], random_config(rng, 7, 16, 8),
                                     lambda sx, sy: random_records(rng))
    if run_checked(frames[1:], lost_mode_info, ["paired"])[0].pixel_out() == second[0].pixel_out():
        raise AssertionError("entropy_reset_closing: the second frame is the same filtered")

    first_in = len(model.pixel_in_beats(frames[0]))
    pixel_in = all_in(frames)
    steps = [step(STEP_SEND, first_in, len(mode_info)),
             step(STEP_WAIT_IN, first_in, len(mode_info)),
             step(STEP_WAIT_OUT, len(first[0].pixel_out())),
             step(STEP_ENTROPY_RESET, len(mode_info)),
             step(STEP_DELAY, 20),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(first + second), [(0, 0, 0)], steps)


# Core cycles that the second frame's packet of entropy_reset_at_start waits at the
# head of the stream before the frame starts
AT_START_WAIT_CYCLES = 300


def case_entropy_reset_at_start(folder):
    """Two 128x64 frames. The second frame's packet waits at the head of the
    stream, with as many of its superblocks behind it as the FIFO holds, and
    entropy_rst_n falls in the core cycle that takes the frame's start beat.
    Nothing is sent after the reset, so the frame leaves with any number of
    its superblocks filtered."""
    rng = random.Random(1022)
    frames = [new_frame(rng, 9 + k, 128, 64) for k in range(2)]
    mode_infos = [frame_mode_info(frame, random_config(rng, frame.number, 16, 8),
                                  lambda sx, sy: random_records(rng)) for frame in frames]
    mode_info = mode_infos[0] + mode_infos[1]
    results = run_checked(frames, mode_info, ["paired", "paired"])
    variants = [all_out(run_checked(frames[1:], mode_infos[1], ["paired"], {0: cut}))
                for cut in range(frames[1].superblocks + 1)]
    if len(set(map(tuple, variants))) != len(variants):
        raise AssertionError("entropy_reset_at_start: two variants of the second frame are the same")

    first_in = len(model.pixel_in_beats(frames[0]))
    first_out = len(results[0].pixel_out())
    pixel_in = all_in(frames)
    steps = [step(STEP_SEND, first_in, len(mode_infos[0])),
             step(STEP_WAIT_OUT, first_out),
             step(STEP_SEND, first_in, len(mode_info)),
             step(STEP_WAIT_IN, first_in, len(mode_infos[0]) + model.PACKET_BEATS),
             step(STEP_DELAY, AT_START_WAIT_CYCLES),
             step(STEP_SEND, len(pixel_in), len(mode_info)),
             step(STEP_ENTROPY_RESET_AT, first_in, len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(results), [(0, 0, 0)], steps, variants,
                          first_out)


def unfiltered_differs(name, results):
    """A case that expects filtering must tell it from the unfiltered output."""
    for result in results:
        if result.outcome == "paired" and result.pixel_out() == model.pixel_out_beats(result.frame):
            raise AssertionError("%s: frame %d is the same unfiltered" % (name, result.frame.number))


# Packet beats that the block has taken when the core reset cuts the packet
CUT_PACKET_BEATS = 5
CUT_CLOSING_BEATS = 7

# Core cycles from a release to the pixels that follow the mode info
LATE_PIXEL_CYCLES = 3000


def case_core_reset_cut_packet(folder):
    """Four 128x64 frames with their packets and a closing packet, but only the
    first frame's pixels. The core reset cuts the second frame's packet, and
    the source goes on with the rest of it. The third and fourth frames follow
    long after and pair with their own packets."""
    rng = random.Random(1023)
    frames = [new_frame(rng, 11 + k, 128, 64) for k in range(4)]
    packets = [model.packet_beats(random_config(rng, frame.number, 16, 8)) for frame in frames]
    streams = [superblock_streams(frame, lambda sx, sy: random_records(rng)) for frame in frames]
    closing = model.packet_beats(FilterConfig(number=15, width8=0, height8=0))
    first_mi = packets[0] + streams[0]
    first = run_checked(frames[:1], first_mi, ["paired"])

    cut = len(first_mi) + CUT_PACKET_BEATS
    mode_info = [beat for k in range(4) for beat in packets[k] + streams[k]] + closing
    after = run_checked(frames[2:], mode_info[cut:], ["paired", "paired"], alone_reset=True)
    unfiltered_differs("core_reset_cut_packet", after)

    first_in = len(model.pixel_in_beats(frames[0]))
    first_out = len(first[0].pixel_out())
    pixel_in = all_in(frames[:1] + frames[2:])
    phases = [(0, 0, 0), (first_in, cut, first_out)]
    steps = [step(STEP_SEND, first_in, len(first_mi)),
             step(STEP_WAIT_OUT, first_out),
             step(STEP_SEND, first_in, cut),
             step(STEP_WAIT_IN, first_in, cut),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, first_in, len(mode_info)),
             step(STEP_DELAY, LATE_PIXEL_CYCLES),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(first + after), phases, steps)


def case_core_reset_cut_closing(folder):
    """Two 128x64 frames and a closing packet that the core reset cuts once
    both frames are out. The second frame, sent again, finds only the rest of
    the closing packet and leaves unfiltered. A new stream then pairs with a
    frame of the closing packet's number, sent long after its mode info."""
    rng = random.Random(1024)
    frames = [new_frame(rng, 1 + k, 128, 64) for k in range(3)]
    mode_infos = [frame_mode_info(frame, random_config(rng, frame.number, 16, 8),
                                  lambda sx, sy: random_records(rng)) for frame in frames]
    closings = [model.packet_beats(FilterConfig(number=number, width8=0, height8=0)) for number in (3, 4)]
    first_mi = mode_infos[0] + mode_infos[1] + closings[0]
    first = run_checked(frames[:2], first_mi, ["paired", "paired"])

    cut = len(first_mi) - model.PACKET_BEATS + CUT_CLOSING_BEATS
    resent = run_checked(frames[1:2], first_mi[cut:], ["nothing_owed"], alone_reset=True)
    if resent[0].pixel_out() == first[1].pixel_out():
        raise AssertionError("core_reset_cut_closing: the second frame is the same filtered")
    last_mi = mode_infos[2] + closings[1]
    last = run_checked(frames[2:], last_mi, ["paired"], alone_reset=True)
    unfiltered_differs("core_reset_cut_closing", last)

    first_in = len(all_in(frames[:2]))
    first_out = len(all_out(first))
    resent_in = first_in + len(model.pixel_in_beats(frames[1]))
    resent_out = first_out + len(resent[0].pixel_out())
    pixel_in = all_in(frames[:2] + frames[1:])
    mode_info = first_mi + last_mi
    phases = [(0, 0, 0), (first_in, cut, first_out)]
    steps = [step(STEP_SEND, first_in, cut),
             step(STEP_WAIT_IN, first_in, cut),
             step(STEP_WAIT_OUT, first_out),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, resent_in, len(first_mi)),
             step(STEP_WAIT_OUT, resent_out),
             step(STEP_SEND, resent_in, len(mode_info)),
             step(STEP_DELAY, LATE_PIXEL_CYCLES),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(first + resent + last), phases, steps)


# Entropy cycles with both pins low, then core cycles from the rise of core_rst_n
# to that of entropy_rst_n, one a phase
BOTH_RESET_CYCLES = 12
APART_CORE_CYCLES = (50, 260, 600)


def case_reset_both_apart(folder):
    """A 128x64 frame, then one reset of both pins a phase. core_rst_n rises
    first, and a 104x80 frame starts while entropy_rst_n is still low. Its
    packet, mode info and a closing packet follow the entropy release, and
    the frame waits for them as after power-up."""
    rng = random.Random(1025)
    pixel_in = []
    mode_info = []
    pixel_out = []
    phases = []
    steps = []
    for phase in range(len(APART_CORE_CYCLES) + 1):
        width, height = (128, 64) if phase == 0 else (104, 80)
        frame = new_frame(rng, 4 * phase, width, height)
        phase_mi = frame_mode_info(frame, random_config(rng, frame.number, frame.width8, frame.height8),
                                   lambda sx, sy: random_records(rng))
        phase_mi += model.packet_beats(FilterConfig(number=frame.number + 1, width8=0, height8=0))
        results = run_checked([frame], phase_mi, ["paired"])
        unfiltered_differs("reset_both_apart", results)
        phases.append((len(pixel_in), len(mode_info), len(pixel_out)))
        pixel_in += all_in([frame])
        mode_info += phase_mi
        pixel_out += all_out(results)
        if phase > 0:
            steps.append(step(STEP_BOTH_RESET, BOTH_RESET_CYCLES, APART_CORE_CYCLES[phase - 1], phase))
        steps += [step(STEP_SEND, len(pixel_in), len(mode_info)),
                  step(STEP_WAIT_OUT, len(pixel_out))]
    return write_scripted(folder, pixel_in, mode_info, pixel_out, phases, steps)


# Core cycles from the ignored beats to the frame sent after them
IGNORED_PIXEL_CYCLES = 200


def ignored_beats(rng, count):
    return [rng.getrandbits(62) for _ in range(count)]


def case_core_reset_ignored(folder):
    """Two 128x64 frames and a closing packet, all taken before a core reset in
    the second frame's output. After the release the source sends only
    ignored beats, and the second frame, sent again, leaves unfiltered."""
    rng = random.Random(1026)
    frames, first_mi = two_frames_closed(rng, 7)
    first = run_checked(frames, first_mi, ["paired", "paired"])
    ignored = ignored_beats(rng, 3)
    resent = run_checked(frames[1:], ignored, ["nothing_owed"], alone_reset=True)
    if resent[0].pixel_out() == first[1].pixel_out():
        raise AssertionError("core_reset_ignored: the second frame is the same filtered")

    first_in = len(all_in(frames))
    first_out = len(all_out(first))
    pixel_in = all_in(frames + frames[1:])
    mode_info = first_mi + ignored
    phases = [(0, 0, 0), (first_in, len(first_mi), first_out)]
    steps = [step(STEP_SEND, first_in, len(first_mi)),
             step(STEP_WAIT_IN, first_in, len(first_mi)),
             step(STEP_WAIT_OUT, len(first[0].pixel_out()) + DRAINED_RESET_BEATS),
             step(STEP_CORE_RESET, 1),
             step(STEP_SEND, first_in, len(mode_info)),
             step(STEP_WAIT_IN, first_in, len(mode_info)),
             step(STEP_DELAY, IGNORED_PIXEL_CYCLES),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(first + resent), phases, steps)


def case_entropy_reset_ignored(folder):
    """A 128x64 frame and a closing packet that tells that the next frame's
    packet is lost. After an entropy reset the source sends only ignored
    beats, and the next frame leaves unfiltered."""
    rng = random.Random(1027)
    frames = [new_frame(rng, 13 + k, 128, 64) for k in range(2)]
    first_mi = frame_mode_info(frames[0], random_config(rng, 13, 16, 8), lambda sx, sy: random_records(rng))
    first_mi += model.packet_beats(FilterConfig(number=15, width8=0, height8=0))
    first = run_checked(frames[:1], first_mi, ["paired"])
    ignored = ignored_beats(rng, 2)
    second = run_checked(frames[1:], ignored, ["nothing_owed"], alone_reset=True)

    # With its packet the second frame would leave filtered
    lost_mi = frame_mode_info(frames[1], random_config(rng, 14, 16, 8), lambda sx, sy: random_records(rng))
    if run_checked(frames[1:], lost_mi, ["paired"])[0].pixel_out() == second[0].pixel_out():
        raise AssertionError("entropy_reset_ignored: the second frame is the same filtered")

    first_in = len(model.pixel_in_beats(frames[0]))
    pixel_in = all_in(frames)
    mode_info = first_mi + ignored
    steps = [step(STEP_SEND, first_in, len(first_mi)),
             step(STEP_WAIT_IN, first_in, len(first_mi)),
             step(STEP_WAIT_OUT, len(first[0].pixel_out())),
             step(STEP_ENTROPY_RESET, len(first_mi)),
             step(STEP_SEND, first_in, len(mode_info)),
             step(STEP_WAIT_IN, first_in, len(mode_info)),
             step(STEP_DELAY, IGNORED_PIXEL_CYCLES),
             step(STEP_SEND, len(pixel_in), len(mode_info))]
    return write_scripted(folder, pixel_in, mode_info, all_out(first + second), [(0, 0, 0)], steps)


# Trials of reset_lead: core cycles from the packet's first beat to the send of
# the frame's start beat. The driver presents the beat at the next falling edge,
# so it is taken LEAD_CYCLES to LEAD_CYCLES + 1 core cycles after the packet beat.
# Each trial waits its own number of cycles before the reset, so the phase of
# the two clocks at the packet differs from trial to trial.
LEAD_CYCLES = 3
LEAD_SPACING = (0, 37, 74, 11, 48, 85, 22, 59, 96, 33, 70, 7, 44, 81)


def lead_trials(rng, leads, spacing, variants=False):
    """A 128x64 frame, then per trial a core reset or an entropy reset alone, in
    turn, P(F) and F's mode info, and F's start beat sent leads[n] core cycles
    after the packet's first beat is taken. With variants, the last trial's
    frame may leave filtered or unfiltered."""
    frames = [new_frame(rng, k, 128, 64) for k in range(len(leads) + 1)]
    mode_infos = [frame_mode_info(frame, random_config(rng, frame.number, 16, 8),
                                  lambda sx, sy: random_records(rng)) for frame in frames]
    results = [run_checked(frames[:1], mode_infos[0], ["paired"])]
    results += [run_checked([frame], mode_info, ["paired"], alone_reset=True)
                for frame, mode_info in zip(frames[1:], mode_infos[1:])]
    unfiltered_differs("reset_lead", [result[0] for result in results])

    pixel_in = []
    mode_info = []
    pixel_out = []
    starts = []
    for frame, frame_mi, result in zip(frames, mode_infos, results):
        starts.append((len(pixel_in), len(mode_info), len(pixel_out)))
        pixel_in += model.pixel_in_beats(frame)
        mode_info += frame_mi
        pixel_out += result[0].pixel_out()
    starts.append((len(pixel_in), len(mode_info), len(pixel_out)))

    phases = [(0, 0, 0)]
    steps = [step(STEP_SEND, starts[1][0], starts[1][1]),
             step(STEP_WAIT_OUT, starts[1][2])]
    for trial, lead in enumerate(leads, 1):
        first, following = starts[trial], starts[trial + 1]
        steps.append(step(STEP_DELAY, spacing[trial - 1]))
        if trial % 2:
            steps.append(step(STEP_CORE_RESET, len(phases)))
            phases.append(first)
        else:
            steps.append(step(STEP_ENTROPY_RESET, first[1]))
        steps += [step(STEP_SEND, first[0], following[1]),
                  step(STEP_WAIT_IN, first[0], first[1] + 1),
                  step(STEP_DELAY, lead),
                  step(STEP_SEND, following[0], following[1]),
                  step(STEP_LEAD, first[0], first[1]),
                  step(STEP_WAIT_OUT, following[2])]
    if not variants:
        return pixel_in, mode_info, pixel_out, phases, steps, [], 0
    unpaired = model.pixel_out_beats(frames[-1])
    return pixel_in, mode_info, pixel_out, phases, steps, [unpaired, results[-1][0].pixel_out()], starts[-2][2]


def case_reset_lead(folder):
    """Fourteen trials, each a reset of one domain alone, then a frame whose
    packet leads its start beat by at least three core cycles, so every such
    frame is filtered."""
    rng = random.Random(1028)
    leads = [LEAD_CYCLES] * len(LEAD_SPACING)
    return write_scripted(folder, *lead_trials(rng, leads, LEAD_SPACING))

CASES = {
    "workload": case_workload,
    "random_sizes": case_random_sizes,
    "narrow_then_wide": case_narrow_then_wide,
    "single_row": case_single_row,
    "levels": case_levels,
    "core_reset": case_core_reset,
    "entropy_reset": case_entropy_reset,
    "backpressure": case_backpressure,
    "rewrite": case_rewrite,
    "narrow_rate": case_narrow_rate,
    "unpaired": case_unpaired,
    "random_modes": case_random_modes,
    "column_order": case_column_order,
    "late_packet": case_late_packet,
    "skip_edges": case_skip_edges,
    "reset_lost_packet": case_reset_lost_packet,
    "reset_timing": case_reset_timing,
    "reset_sweep": case_reset_sweep,
    "level_steps": case_level_steps,
    "core_reset_drained": case_core_reset_drained,
    "entropy_reset_closing": case_entropy_reset_closing,
    "entropy_reset_at_start": case_entropy_reset_at_start,
    "core_reset_cut_packet": case_core_reset_cut_packet,
    "core_reset_cut_closing": case_core_reset_cut_closing,
    "reset_both_apart": case_reset_both_apart,
    "core_reset_ignored": case_core_reset_ignored,
    "entropy_reset_ignored": case_entropy_reset_ignored,
    "reset_lead": case_reset_lead,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case folders.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder holding the case folders")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        folder = os.path.join(arguments.output, name)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            if entry.endswith(".hex"):
                os.remove(os.path.join(folder, entry))
        counts = CASES[name](folder)
        print("%-22s %s" % (name, " ".join(str(n) for n in counts)))


if __name__ == "__main__":
    main()
