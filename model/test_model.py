#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-check of the loop filter rules and block model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import av1_loop_filter as lf  # noqa: E402
import broom_lf_model as model  # noqa: E402
import make_cases  # noqa: E402
from av1_loop_filter import FilterConfig, Record  # noqa: E402

failures = []


def check(name, found, expected):
    if found != expected:
        failures.append(name)
        print("FAIL %s\n  found    %.300s\n  expected %.300s" % (name, found, expected))


# -----------------------------------------------------------------------------
# Filter arithmetic on hand-worked lines
# -----------------------------------------------------------------------------

def test_strength():
    # limit, blimit = 2 * (level + 2) + limit, thresh = level >> 4, all scaled by 4
    check("strength 40/0", lf.filter_strength(40, 0), (160, 496, 8))
    check("strength 40/5", lf.filter_strength(40, 5), (16, 352, 8))
    check("strength 1/0", lf.filter_strength(1, 0), (4, 28, 0))
    check("strength 63/7", lf.filter_strength(63, 7), (8, 528, 12))


def test_narrow():
    step = [500] * 7 + [520] * 7

    # filter = 3 * 20 = 60, filter1 = 64 >> 3 = 8, filter2 = 63 >> 3 = 7, outer = 4
    check("narrow no hev", lf.filter_edge(step, 1, False, 40, 0),
          [500] * 5 + [504, 507, 512, 516] + [520] * 5)

    # Falling step: filter1 = -56 >> 3 = -7, filter2 = -57 >> 3 = -8, outer = -3
    check("narrow falling", lf.filter_edge(step[::-1], 1, False, 40, 0),
          [520] * 5 + [517, 512, 507, 503] + [500] * 5)

    # hev (|p1 - p0| = 20 > 8): filter = 10 + 30 = 40, both sides move 5, p1 and q1 stay
    line = [500] * 5 + [520, 500, 510, 510] + [510] * 5
    check("narrow hev", lf.filter_edge(line, 1, False, 40, 0),
          [500] * 5 + [520, 505, 505, 510] + [510] * 5)

    # Mask fails: |p0 - q0| * 2 = 560 > blimit 496
    line = [200] * 7 + [480] * 7
    check("mask off", lf.filter_edge(line, 1, False, 40, 0), line)
    check("level 0", lf.filter_edge(step, 3, False, 0, 0), step)
    check("length 0", lf.filter_edge(step, 0, False, 40, 0), step)


def test_wide_hand():
    line = [500] * 7 + [504] * 7

    # 8 taps: op2 = (3*p3 + 2*p2 + p1 + p0 + q0 + 4) >> 3 = 4008 >> 3 = 501 and so on
    check("eight taps", lf.filter_edge(line, 2, False, 40, 0),
          [500] * 4 + [501, 501, 502, 503, 503, 504] + [504] * 4)

    # 6 taps: op1 = (3*p2 + 2*p1 + 2*p0 + q0 + 4) >> 3 = 501, op0 = 502, oq0 = 503, oq1 = 504
    check("six taps", lf.filter_edge(line, 2, True, 40, 0),
          [500] * 5 + [501, 502, 503, 504] + [504] * 5)

    # Not flat (|p3 - p0| = 5 > 4): eight-tap code falls back to the narrow filter
    line = [495] * 4 + [500] * 3 + [504] * 7
    check("eight taps not flat", lf.filter_edge(line, 2, False, 40, 0),
          lf.filter_edge(line, 1, False, 40, 0))

    # Flat but not flat2 (|p6 - p0| = 5): fourteen-tap code filters with eight taps
    line = [495] + [500] * 6 + [504] * 7
    check("fourteen taps not flat2", lf.filter_edge(line, 3, False, 40, 0),
          lf.filter_edge(line, 2, False, 40, 0))


# Tap weights of the spec's wide filters in expanded form, for outputs p(n-1)..p0.
# Each row lists weights on p6..p0, q0..q6; the q outputs mirror them.
WEIGHTS_14 = [
    [7, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0],
    [5, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0],
    [4, 1, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0, 0],
    [3, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0],
    [2, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0],
    [1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 0],
]
WEIGHTS_8 = [
    [0, 0, 0, 3, 2, 1, 1, 1, 0, 0, 0, 0, 0, 0],
    [0, 0, 0, 2, 1, 2, 1, 1, 1, 0, 0, 0, 0, 0],
    [0, 0, 0, 1, 1, 1, 2, 1, 1, 1, 0, 0, 0, 0],
]
WEIGHTS_6 = [
    [0, 0, 0, 0, 3, 2, 2, 1, 0, 0, 0, 0, 0, 0],
    [0, 0, 0, 0, 1, 2, 2, 2, 1, 0, 0, 0, 0, 0],
]


def expanded_filter(line, weights, shift):
    out = list(line)
    n = len(weights)
    for k, row in enumerate(weights):
        p_index = 7 - n + k
        out[p_index] = (sum(w * v for w, v in zip(row, line)) + (1 << (shift - 1))) >> shift
        out[13 - p_index] = (sum(w * v for w, v in zip(row, line[::-1])) + (1 << (shift - 1))) >> shift
    return out


def test_wide_random():
    rng = random.Random(7)
    compared = 0
    for trial in range(300):
        p0 = rng.randint(4, 1019)
        q0 = p0 + rng.randint(-40, 40)
        line = [p0 + rng.randint(-4, 4) for _ in range(6)] + [p0] + [q0]
        line += [q0 + rng.randint(-4, 4) for _ in range(6)]
        line = [max(0, min(1023, v)) for v in line]
        if max(abs(v - line[6]) for v in line[:7]) > 4 or max(abs(v - line[7]) for v in line[7:]) > 4:
            continue
        if abs(line[6] - line[7]) * 2 + abs(line[5] - line[8]) // 2 > lf.filter_strength(50, 0)[1]:
            continue
        check("fourteen taps %d" % trial, lf.filter_edge(line, 3, False, 50, 0),
              expanded_filter(line, WEIGHTS_14, 4))
        check("eight taps %d" % trial, lf.filter_edge(line, 2, False, 50, 0),
              expanded_filter(line, WEIGHTS_8, 3))
        check("six taps %d" % trial, lf.filter_edge(line, 2, True, 50, 0),
              expanded_filter(line, WEIGHTS_6, 3))
        compared += 1
    check("wide lines compared", compared > 100, True)


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

def test_levels():
    intra = Record()
    inter = Record(ref_frame=2, mode_type=1)

    config = FilterConfig(levels=[32, 32, 32, 32], delta_lf_present=1)
    check("delta_lf -10", lf.block_level(config, intra, (-10, 20, 0, 0), 0, 1), 22)
    config.delta_lf_multi = 1
    check("delta_lf multi", lf.block_level(config, intra, (-10, 20, 0, 0), 0, 1), 52)
    config.delta_lf_present = 0
    check("delta_lf absent", lf.block_level(config, intra, (-10, 20, 0, 0), 0, 1), 32)

    # Base 60, segment +10 clamps to 63, then -4 << (63 >> 5) gives 55
    features = [[(1, 10)] * 4 for _ in range(8)]
    config = FilterConfig(levels=[60, 60, 60, 60], segmentation_enabled=1,
                          segment_features=features, delta_enabled=1,
                          ref_deltas=[-4, 0, 0, 0, 0, 0, 0, 0])
    check("clamp order", lf.block_level(config, intra, (0,) * 4, 0, 0), 55)
    config.segmentation_enabled = 0
    check("segment disabled", lf.block_level(config, intra, (0,) * 4, 0, 0), 52)

    # Mode deltas apply to inter blocks only
    config = FilterConfig(levels=[20] * 4, delta_enabled=1, ref_deltas=[1, 0, 3, 0, 0, 0, 0, 0],
                          mode_deltas=[0, -5])
    check("intra ref delta", lf.block_level(config, Record(mode_type=1), (0,) * 4, 1, 0), 21)
    check("inter ref and mode", lf.block_level(config, inter, (0,) * 4, 2, 0), 18)
    config.levels = [0] * 4
    check("clamp at 0", lf.block_level(config, inter, (0,) * 4, 0, 0), 0)
    config = FilterConfig(levels=[63] * 4, delta_lf_present=1)
    check("clamp at 63", lf.block_level(config, intra, (63,) * 4, 0, 0), 63)


# -----------------------------------------------------------------------------
# Edge derivation
# -----------------------------------------------------------------------------

def edge_grid(config, record_of, plane, direction, deltas=None):
    columns = (config.width8 + 7) // 8
    rows = (config.height8 + 7) // 8
    records = [[record_of(r, c) for c in range(16 * columns)] for r in range(16 * rows)]
    if deltas is None:
        deltas = [[(0, 0, 0, 0)] * columns for _ in range(rows)]
    blocks = 16 if plane == 0 else 8
    return [[lf.edge_parameter(config, records, deltas, plane, direction, r, c)
             for c in range(blocks * columns)] for r in range(blocks * rows)]


def test_edges():
    # Picture 16 x 16 of intra 4x4 blocks: no edge at x = 0, y = 0 or past the picture
    config = FilterConfig(width8=2, height8=2, levels=[10, 20, 30, 40])
    grid = edge_grid(config, lambda r, c: Record(), 0, 0)
    check("luma vertical row 0", grid[0][:6], [0, 1 << 6 | 10, 1 << 6 | 10, 1 << 6 | 10, 0, 0])
    grid = edge_grid(config, lambda r, c: Record(), 0, 1)
    check("luma horizontal column 1", [grid[r][1] for r in range(6)],
          [0, 1 << 6 | 20, 1 << 6 | 20, 1 << 6 | 20, 0, 0])
    grid = edge_grid(config, lambda r, c: Record(), 2, 0)
    check("Cr vertical row 1", grid[1][:3], [0, 1 << 6 | 40, 0])
    grid = edge_grid(config, lambda r, c: Record(), 1, 0)
    check("Cb below picture", grid[2][:3], [0, 0, 0])

    # 16x16 blocks with 16x16 transforms: 14 taps luma, 6 taps chroma at every block edge
    config = FilterConfig(width8=8, height8=8, levels=[10, 10, 12, 12])
    big = Record(tx_w=2, tx_h=2, uv_tx_w=1, uv_tx_h=1, block_w=2, block_h=2)
    grid = edge_grid(config, lambda r, c: big, 0, 0)
    check("fourteen-tap edges", grid[5][:9], [0, 0, 0, 0, 3 << 6 | 10, 0, 0, 0, 3 << 6 | 10])
    grid = edge_grid(config, lambda r, c: big, 1, 1)
    check("six-tap edges", [grid[r][3] for r in range(5)], [0, 0, 2 << 6 | 12, 0, 2 << 6 | 12])

    # Filter size takes the smaller transform: 16 wide at x < 32, 4 wide right of it
    def mixed(r, c):
        return big if c < 8 else Record()
    grid = edge_grid(config, mixed, 0, 0)
    check("smaller transform wins", grid[0][7:10], [0, 1 << 6 | 10, 1 << 6 | 10])

    # Skipped inter 32x32 with 8x8 transforms: only its block edges
    skipped = Record(tx_w=1, tx_h=1, uv_tx_w=1, uv_tx_h=1, block_w=3, block_h=3, skip=1, ref_frame=1)
    grid = edge_grid(config, lambda r, c: skipped, 0, 0)
    check("skip inter", grid[3][:9], [0, 0, 0, 0, 0, 0, 0, 0, 2 << 6 | 10])
    skipped.ref_frame = 0
    grid = edge_grid(config, lambda r, c: skipped, 0, 0)
    check("skip intra", grid[3][:9], [0, 0, 2 << 6 | 10, 0, 2 << 6 | 10, 0, 2 << 6 | 10, 0, 2 << 6 | 10])

    # Level 0 from a segment feature falls back to the block on the left or above
    features = [[(1, 0)] * 4, [(1, -63)] * 4] + [[(0, 0)] * 4] * 6
    config = FilterConfig(width8=8, height8=8, levels=[30, 30, 30, 30], segmentation_enabled=1,
                          segment_features=features)
    grid = edge_grid(config, lambda r, c: Record(segment_id=c % 3 // 2), 0, 0)
    check("level fallback", grid[4][1:5], [1 << 6 | 30, 1 << 6 | 30, 1 << 6 | 30, 1 << 6 | 30])
    grid = edge_grid(config, lambda r, c: Record(segment_id=1), 0, 0)
    check("both levels 0", grid[4][1:5], [0, 0, 0, 0])

    # Planes with zero frame levels stay off, whatever the deltas add
    config = FilterConfig(width8=8, height8=8, levels=[0, 5, 0, 9], delta_lf_present=1)
    deltas = [[(20, 20, 20, 20)]]
    check("Cb off", sum(map(sum, edge_grid(config, lambda r, c: Record(), 1, 1, deltas))), 0)
    check("Cr on", edge_grid(config, lambda r, c: Record(), 2, 1, deltas)[1][1], 1 << 6 | 29)

    # Both luma levels at 0 switch chroma off too
    config.levels = [0, 0, 30, 40]
    for plane in range(3):
        for direction in range(2):
            check("all off plane %d direction %d" % (plane, direction),
                  sum(map(sum, edge_grid(config, lambda r, c: Record(), plane, direction, deltas))), 0)


def test_skip_block_edges():
    # AV1 filters a transform edge inside a skipped inter block only where it is
    # also an edge of the block (7.14.2: isTxEdge and (isBlockEdge or not skip or
    # isIntra)). All blocks below are skipped inter blocks with 32x32 transforms
    # (16x16 in chroma), so every expected byte follows from the block sizes.
    config = FilterConfig(width8=8, height8=8, levels=[40, 40, 36, 36])
    luma_edge = 3 << 6 | 40
    chroma_edge = 2 << 6 | 36

    def skipped(width, height, skip=1):
        return Record(tx_w=3, tx_h=3, uv_tx_w=2, uv_tx_h=2, block_w=width, block_h=height,
                      skip=skip, ref_frame=1, mode_type=1)

    quarter = skipped(3, 3)
    wide = skipped(4, 3)
    tall = skipped(3, 4)

    # Two 32x32 blocks above one 64x32 block: x = 32 is a block edge only above
    def horizontal_a(r, c):
        return quarter if r < 8 else wide
    grid = edge_grid(config, horizontal_a, 0, 0)
    check("x = 32 between two blocks", [grid[r][8] for r in range(8)], [luma_edge] * 8)
    check("x = 32 inside 64x32", [grid[r][8] for r in range(8, 16)], [0] * 8)
    check("x = 16 no transform edge", [grid[r][4] for r in range(16)], [0] * 16)
    grid = edge_grid(config, horizontal_a, 0, 1)
    check("y = 32 top of 64x32", grid[8], [luma_edge] * 16)
    grid = edge_grid(config, horizontal_a, 1, 0)
    check("Cb x = 16 between two blocks", [grid[r][4] for r in range(4)], [chroma_edge] * 4)
    check("Cb x = 16 inside 64x32", [grid[r][4] for r in range(4, 8)], [0] * 4)

    # Two 32x32 blocks beside one 32x64 block: y = 32 is a block edge only left
    def vertical_a(r, c):
        return quarter if c < 8 else tall
    grid = edge_grid(config, vertical_a, 0, 1)
    check("y = 32 between two blocks", grid[8][:8], [luma_edge] * 8)
    check("y = 32 inside 32x64", grid[8][8:], [0] * 8)
    grid = edge_grid(config, vertical_a, 0, 0)
    check("x = 32 left of 32x64", [grid[r][8] for r in range(16)], [luma_edge] * 16)
    grid = edge_grid(config, vertical_a, 2, 1)
    check("Cr y = 16 between two blocks", grid[4][:4], [chroma_edge] * 4)
    check("Cr y = 16 inside 32x64", grid[4][4:], [0] * 4)

    # With a residual the inner transform edge is filtered
    grid = edge_grid(config, lambda r, c: skipped(4, 3, skip=0), 0, 0)
    check("x = 32 inside coded 64x32", [grid[r][8] for r in range(16)], [luma_edge] * 16)


# -----------------------------------------------------------------------------
# Output windows and beats
# -----------------------------------------------------------------------------

def window_sizes(frame, sy):
    rows = model.unit_rows(frame, 0, sy)
    luma = sum(1 for plane, _, _, _ in rows if plane == 0)
    chroma = sum(1 for plane, _, _, _ in rows if plane == 1)
    return luma, chroma, sum(beats for _, _, _, beats in rows)


def test_windows():
    frame = model.Frame(0, 8, 24)
    check("first row window", window_sizes(frame, 0), (57, 29, 344))
    check("middle row window", window_sizes(frame, 1), (64, 32, 384))
    check("last row window", window_sizes(frame, 2), (71, 35, 424))
    check("one-row window", window_sizes(model.Frame(0, 56, 8), 0), (64, 32, 384))
    check("short one-row window", window_sizes(model.Frame(0, 25, 3), 0), (64, 32, 384))

    # Every row of a column comes out exactly once
    rows = [(p, y) for sy in range(3) for p, y, _, _ in model.unit_rows(frame, 0, sy)]
    check("rows once", sorted(rows), sorted([(0, y) for y in range(192)]
                                           + [(p, y) for p in (1, 2) for y in range(96)]))

    check("pixel packing", model.pack_pixels(list(range(16))) >> 150, 15)
    check("pixel unpacking", model.unpack_pixels(model.pack_pixels(list(range(100, 116)))),
          list(range(100, 116)))
    beats = model.pixel_in_beats(frame)
    check("input beats", (len(beats), beats[0][0], beats[1][0]), (3 * 384, 1, 0))


def test_packets():
    features = [[(1, -63), (0, 5), (1, 63), (1, -1)]] * 8
    config = FilterConfig(number=11, width8=960, height8=540, levels=[63, 1, 2, 3], sharpness=7,
                          delta_enabled=1, delta_lf_present=1, delta_lf_multi=1,
                          segmentation_enabled=1, ref_deltas=[-63, 63, 1, -1, 0, 2, -2, 3],
                          mode_deltas=[-7, 9], segment_features=features)
    beats = model.packet_beats(config)
    decoded = model.parse_mode_info(beats)[0].value
    check("packet beats", len(beats), 11)
    check("packet fields", vars(decoded), vars(config))
    header = model.decode_header(model.header_beat(9, 119, 67, (-63, 63, -1, 0)))
    check("header fields", header, {"number": 9, "delta_lf": [-63, 63, -1, 0], "sx": 119, "sy": 67})
    record = Record(4, 3, 3, 2, 4, 1, 1, 7, 1, 5)
    decoded = Record.decode(record.encode())
    check("record round trip", [getattr(decoded, name) for name in Record.__slots__],
          [getattr(record, name) for name in Record.__slots__])


# -----------------------------------------------------------------------------
# Pairing of frames and packets
# -----------------------------------------------------------------------------

def pairing(frame_list, beats, alone_reset=False):
    return [info.outcome for info in model.pair_frames(frame_list, model.parse_mode_info(beats), alone_reset)]


def after_reset(frame_list, beats):
    rest, owed = model.discard_after_reset(beats)
    return [info.outcome for info in model.pair_frames(frame_list, model.parse_mode_info(rest), True, owed)]


def test_pairing():
    def frame(number, width8=8, height8=8):
        return model.Frame(number, width8, height8)

    def packet(number, width8=8, height8=8):
        return model.packet_beats(FilterConfig(number=number, width8=width8, height8=height8,
                                               levels=[5] * 4))

    def superblock(number, sx=0, sy=0):
        return model.superblock_mode_info(number, sx, sy, [Record()] * 256)

    check("paired", pairing([frame(3)], packet(3) + superblock(3)), ["paired"])
    check("size differs", pairing([frame(3), frame(4)],
                                  packet(3, 16) + superblock(3) + packet(4) + superblock(4)),
          ["size_differs", "paired"])
    check("ahead stays", pairing([frame(3), frame(5)], packet(5) + superblock(5)),
          ["ahead", "paired"])
    check("ahead by 7", pairing([frame(3), frame(10)], packet(10) + superblock(10)),
          ["ahead", "paired"])
    check("stale by 8 dropped", pairing([frame(3)], packet(11) + superblock(11) + packet(3)
                                        + superblock(3)), ["paired"])
    check("wrap 15 to 0", pairing([frame(15), frame(0)], packet(0) + superblock(0)),
          ["ahead", "paired"])
    check("orphans and resync", pairing([frame(2)], superblock(1) + [5, 7] + packet(2)
                                        + superblock(7) + superblock(2, 1, 1) + superblock(2)),
          ["paired"])
    # A closing packet (size 0) leaves a frame of the number before it unpaired,
    # and the frame of its own number goes on to its own packet.
    check("closing packet", pairing([frame(4), frame(5)], packet(5, 0, 0) + packet(5) + superblock(5)),
          ["ahead", "paired"])
    check("closing packet stale", pairing([frame(6)], packet(5, 0, 0) + packet(6) + superblock(6)),
          ["paired"])
    infos = model.pair_frames([frame(2)], model.parse_mode_info(packet(2) + superblock(7)
                                                                + superblock(2)))
    check("resync keeps own records", infos[0].filtered, [[True]])

    try:
        pairing([frame(3)], packet(11))
        waited = False
    except ValueError:
        waited = True
    check("only a stale packet waits forever", waited, True)

    try:
        pairing([frame(5)], packet(5, 0, 0))
        waited = False
    except ValueError:
        waited = True
    check("only a closing packet waits forever", waited, True)

    # After a reset of one domain alone a frame that finds the stream empty passes,
    # and once a packet has reached the head the frames wait again.
    check("empty after a reset alone", pairing([frame(3), frame(4)], [], True),
          ["nothing_owed", "nothing_owed"])
    check("packet after a reset alone", pairing([frame(3)], packet(3) + superblock(3), True), ["paired"])
    try:
        pairing([frame(3), frame(5)], packet(4, 0, 0), True)
        waited = False
    except ValueError:
        waited = True
    check("a packet at the head ends the rule", waited, True)
    try:
        pairing([frame(3)], superblock(2), True)
        waited = False
    except ValueError:
        waited = True
    check("records at the head are owed a packet", waited, True)

    # The rest of a packet cut by the reset, ignored beats, headers and records
    # ahead of the first packet start are discarded. Only headers and records
    # leave the next frame waiting for a packet.
    ignored = [0x0123456789ABCDE, 0x3A5A5A5A5A5A5A5]
    cut = packet(2)[4:]
    check("discard to packet start", model.discard_after_reset(cut + ignored + packet(3)),
          (packet(3), False))
    check("discard owes after records", model.discard_after_reset(ignored + superblock(2)[5:] + packet(3)),
          (packet(3), True))
    check("discard owes after a header", model.discard_after_reset(superblock(2)[:1]), ([], True))
    check("cut packet pairs the next", after_reset([frame(3)], cut + superblock(2) + packet(3) + superblock(3)),
          ["paired"])
    check("cut packet alone passes", after_reset([frame(3), frame(4)], cut), ["nothing_owed", "nothing_owed"])
    check("ignored beats pass", after_reset([frame(3)], ignored + cut + ignored), ["nothing_owed"])
    check("records then a closing packet", after_reset([frame(3)], cut + superblock(2) + packet(4, 0, 0)),
          ["ahead"])
    for name, beats in (("records", cut + superblock(2)[3:]), ("header", ignored + superblock(2)[:1])):
        try:
            after_reset([frame(3)], beats)
            waited = False
        except ValueError:
            waited = True
        check("discarded %s owe a packet" % name, waited, True)
    infos = model.run([frame(3)], cut + superblock(2) + packet(3) + superblock(3), alone_reset=True)
    check("run discards a cut packet", (infos[0].outcome, infos[0].info.filtered), ("paired", [[True]]))


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

def random_frame(rng, number, width8, height8):
    frame = model.Frame(number, width8, height8)
    for plane in frame.planes:
        for row in plane:
            for x in range(len(row)):
                row[x] = 500 + x // 4 * 3 % 11 + rng.randint(-2, 2)
    config = FilterConfig(number=number, width8=width8, height8=height8, levels=[40, 30, 20, 25],
                          sharpness=1)
    beats = model.packet_beats(config)
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            beats += model.superblock_mode_info(number, sx, sy, make_cases.random_records(rng))
    return frame, beats


def superblock_order(frame, info, edges):
    """Filter in the engines' order: a superblock's vertical edges, its own
    column-0 edge included, come before the horizontal edges of its west
    neighbour (the strip ring), and each superblock row follows the one above."""
    result = frame.copy()

    def one_pass(sx, sy, direction):
        for plane in range(3):
            blocks = model.PLANE_BLOCKS[plane]
            full = edges[plane][direction]
            window = [[0] * len(full[0]) for _ in full]
            for r in range(blocks * sy, blocks * sy + blocks):
                for c in range(blocks * sx, blocks * sx + blocks):
                    window[r][c] = full[r][c]
            empty = [[0] * len(full[0]) for _ in full]
            vertical, horizontal = (window, empty) if direction == 0 else (empty, window)
            model._filter_plane(result.planes[plane], vertical, horizontal, plane != 0,
                                info.config.sharpness)

    for sy in range(frame.rows):
        for sx in range(frame.columns):
            one_pass(sx, sy, 0)
            if sx > 0:
                one_pass(sx - 1, sy, 1)
        one_pass(frame.columns - 1, sy, 1)
    return result


def test_block():
    rng = random.Random(3)
    frame, beats = random_frame(rng, 6, 18, 13)
    results = model.run([frame], beats)
    result = results[0]
    check("block paired", result.outcome, "paired")
    out = result.pixel_out()
    check("output beats", len(out), 3 * 344 + 3 * 424)
    check("output start", (out[0][0], out[1][0], out[0][1]), (1, 0, 6))

    changed = sum(a != b for pa, pb in zip(frame.planes, result.filtered_frame.planes)
                  for ra, rb in zip(pa, pb) for a, b in zip(ra, rb))
    check("filter changed pixels", changed > 1000, True)

    # Outside the picture (x >= 144, y >= 104) is returned unchanged
    outside = [(y, x) for y in range(128) for x in range(192) if x >= 144 or y >= 104]
    check("outside unchanged", all(frame.planes[0][y][x] == result.filtered_frame.planes[0][y][x]
                                   for y, x in outside), True)

    # The block's order gives the whole-frame result
    ordered = superblock_order(frame, result.info, result.edges)
    check("superblock order", ordered.planes, result.filtered_frame.planes)

    streams = result.edge_streams()
    check("edge streams", (len(streams), len(streams[0])), (6, 97))
    header = streams[5][0]
    check("edge header", (header & 127, (header >> 7) & 127, (header >> 14) & 15, (header >> 18) & 15,
                          (header >> 22) & 15, (header >> 26) & 1, (header >> 27) & 15,
                          (header >> 31) & 7),
          (2, 1, 2, 5, 0b1010, 0, 6, 1))
    first_byte = streams[0][1] & 255
    check("column 0 at picture edge", first_byte, 0)
    check("superblock 1 column 0", streams[1][1] & 255, result.edges[0][0][0][16])

    # Superblocks 2.. unfiltered, as after an entropy reset
    cut = model.run([frame], beats, {0: 2})[0]
    check("cut edges", [sum(beat for beat in stream[1:]) == 0 for stream in cut.edge_streams()],
          [False, False, True, True, True, True])
    check("cut output differs", cut.pixel_out() != out, True)

    # An unpaired frame passes unchanged
    passed = model.run([frame], model.packet_beats(FilterConfig(number=7, width8=18, height8=13)))[0]
    check("unpaired passes", passed.filtered_frame.planes, frame.planes)
    check("unpaired edges", sum(beat for stream in passed.edge_streams() for beat in stream[1:]), 0)


def main():
    for test in (test_strength, test_narrow, test_wide_hand, test_wide_random, test_levels,
                 test_edges, test_skip_block_edges, test_windows, test_packets, test_pairing, test_block):
        count = len(failures)
        test()
        print("%-18s %s" % (test.__name__, "ok" if len(failures) == count else "FAILED"))
    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
