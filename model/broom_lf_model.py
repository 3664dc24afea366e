# =============================================================================
# broom_lf_model.py
# Broom-LF reference model at its ports
# =============================================================================

from av1_loop_filter import (FilterConfig, Record, edge_parameter, filter_edge)

SUPERBLOCK_BEATS = 384
PACKET_BEATS = 11
RECORD_BEATS = 128
EDGE_BEATS = 96

KIND_IGNORED = 0b00
KIND_RECORDS = 0b01
KIND_PACKET = 0b10
KIND_HEADER = 0b11


# -----------------------------------------------------------------------------
# Bit helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError("%d does not fit in %d signed bits" % (value, bits))
    return value & ((1 << bits) - 1)


def pack_pixels(pixels):
    data = 0
    for i, pixel in enumerate(pixels):
        data |= (pixel & 0x3FF) << (10 * i)
    return data


def unpack_pixels(data, count=16):
    return [(data >> (10 * i)) & 0x3FF for i in range(count)]


# -----------------------------------------------------------------------------
# Pixel frames
# -----------------------------------------------------------------------------

class Frame:
    """One pixel frame: number, size in units of 8 and three padded planes."""

    def __init__(self, number, width8, height8, planes=None):
        self.number = number & 15
        self.width8 = width8
        self.height8 = height8
        self.columns = (width8 + 7) // 8
        self.rows = (height8 + 7) // 8
        if planes is None:
            planes = [[[0] * (64 * self.columns) for _ in range(64 * self.rows)],
                      [[0] * (32 * self.columns) for _ in range(32 * self.rows)],
                      [[0] * (32 * self.columns) for _ in range(32 * self.rows)]]
        self.planes = planes

    @property
    def size(self):
        return self.height8 << 10 | self.width8

    @property
    def superblocks(self):
        return self.columns * self.rows

    def copy(self):
        return Frame(self.number, self.width8, self.height8,
                     [[list(row) for row in plane] for plane in self.planes])

    def superblock_rows(self, sx, sy):
        """Rows of a superblock in input order: (plane, y, x0, beats)."""
        rows = [(0, 64 * sy + r, 64 * sx, 4) for r in range(64)]
        for plane in (1, 2):
            rows += [(plane, 32 * sy + r, 32 * sx, 2) for r in range(32)]
        return rows


def row_beats(frame, plane, y, x0, beats):
    line = frame.planes[plane][y]
    return [pack_pixels(line[x0 + 16 * b:x0 + 16 * b + 16]) for b in range(beats)]


def pixel_in_beats(frame):
    """Input beats of a frame: (start, frame, size, data)."""
    beats = []
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            for plane, y, x0, count in frame.superblock_rows(sx, sy):
                beats += row_beats(frame, plane, y, x0, count)
    start = [1] + [0] * (len(beats) - 1)
    return [(s, frame.number, frame.size, data) for s, data in zip(start, beats)]


def unit_rows(frame, sx, sy):
    """Rows of the output unit of superblock (sx, sy): (plane, y, x0, beats)."""
    last = frame.rows - 1
    luma_first = 0 if sy == 0 else 64 * sy - 7
    luma_last = 64 * sy + 63 if sy == last else 64 * sy + 56
    chroma_first = 0 if sy == 0 else 32 * sy - 3
    chroma_last = 32 * sy + 31 if sy == last else 32 * sy + 28
    rows = [(0, y, 64 * sx, 4) for y in range(luma_first, luma_last + 1)]
    for plane in (1, 2):
        rows += [(plane, y, 32 * sx, 2) for y in range(chroma_first, chroma_last + 1)]
    return rows


def pixel_out_beats(frame):
    """Output beats of a filtered frame: (start, frame, data)."""
    beats = []
    for sy in range(frame.rows):
        for sx in range(frame.columns):
            for plane, y, x0, count in unit_rows(frame, sx, sy):
                beats += row_beats(frame, plane, y, x0, count)
    start = [1] + [0] * (len(beats) - 1)
    return [(s, frame.number, data) for s, data in zip(start, beats)]


# -----------------------------------------------------------------------------
# Mode-info beats
# -----------------------------------------------------------------------------

def packet_beats(config):
    """The 11 beats of a configuration packet."""
    word = (config.number & 15
            | config.width8 << 4
            | config.height8 << 14
            | config.levels[0] << 24
            | config.levels[1] << 30
            | config.levels[2] << 36
            | config.levels[3] << 42
            | config.sharpness << 48
            | config.delta_enabled << 51
            | config.delta_lf_present << 52
            | config.delta_lf_multi << 53
            | config.segmentation_enabled << 54)
    words = [word]
    words.append(sum(to_unsigned(d, 7) << (7 * k) for k, d in enumerate(config.ref_deltas)))
    words.append(sum(to_unsigned(d, 7) << (7 * k) for k, d in enumerate(config.mode_deltas)))
    for segment in range(8):
        word = 0
        for feature, (enabled, value) in enumerate(config.segment_features[segment]):
            word |= (enabled << 7 | to_unsigned(value, 7)) << (8 * feature)
        words.append(word)
    return [KIND_PACKET << 62 | index << 58 | word for index, word in enumerate(words)]


def decode_packet(words):
    first = words[0]
    config = FilterConfig(
        number=first & 15,
        width8=(first >> 4) & 0x3FF,
        height8=(first >> 14) & 0x3FF,
        levels=[(first >> shift) & 63 for shift in (24, 30, 36, 42)],
        sharpness=(first >> 48) & 7,
        delta_enabled=(first >> 51) & 1,
        delta_lf_present=(first >> 52) & 1,
        delta_lf_multi=(first >> 53) & 1,
        segmentation_enabled=(first >> 54) & 1,
        ref_deltas=[to_signed(words[1] >> (7 * k), 7) for k in range(8)],
        mode_deltas=[to_signed(words[2] >> (7 * k), 7) for k in range(2)],
        segment_features=[[((words[3 + s] >> (8 * f + 7)) & 1, to_signed(words[3 + s] >> (8 * f), 7))
                           for f in range(4)] for s in range(8)])
    return config


def header_beat(number, sx, sy, delta_lf=(0, 0, 0, 0)):
    word = number & 15
    for k, delta in enumerate(delta_lf):
        word |= to_unsigned(delta, 7) << (4 + 7 * k)
    return KIND_HEADER << 62 | sy << 39 | sx << 32 | word


def record_beats(records):
    """128 record beats from 256 Record objects in raster order."""
    words = [record.encode() for record in records]
    return [KIND_RECORDS << 62 | words[2 * k + 1] << 32 | words[2 * k]
            for k in range(RECORD_BEATS)]


def superblock_mode_info(number, sx, sy, records, delta_lf=(0, 0, 0, 0)):
    return [header_beat(number, sx, sy, delta_lf)] + record_beats(records)


class Token:
    """One mode-info item: a packet, a superblock header or one record beat."""

    def __init__(self, kind, value):
        self.kind = kind
        self.value = value


def parse_mode_info(beats):
    """Split a beat stream into packet, header and record tokens."""
    tokens = []
    packet = None
    for beat in beats:
        kind = beat >> 62
        if kind == KIND_IGNORED:
            continue
        if packet is not None and kind != KIND_PACKET:
            raise ValueError("packet interrupted after %d beats" % len(packet))
        if kind == KIND_PACKET:
            index = (beat >> 58) & 15
            if packet is None:
                packet = []
            if index != len(packet):
                raise ValueError("packet beat %d where %d was due" % (index, len(packet)))
            packet.append(beat & ((1 << 58) - 1))
            if len(packet) == PACKET_BEATS:
                tokens.append(Token("packet", decode_packet(packet)))
                packet = None
        elif kind == KIND_HEADER:
            tokens.append(Token("header", beat))
        else:
            tokens.append(Token("records", beat))
    if packet is not None:
        raise ValueError("mode-info stream ends inside a packet")
    return tokens


def decode_header(beat):
    return {"number": beat & 15,
            "delta_lf": [to_signed(beat >> (4 + 7 * k), 7) for k in range(4)],
            "sx": (beat >> 32) & 127,
            "sy": (beat >> 39) & 127}


# -----------------------------------------------------------------------------
# Pairing of pixel frames with packets
# -----------------------------------------------------------------------------

class FrameModeInfo:
    """Mode info a frame is filtered with, or none for an unpaired frame."""

    def __init__(self, frame, config=None):
        self.config = config
        self.records = [[None] * (16 * frame.columns) for _ in range(16 * frame.rows)]
        self.deltas = [[(0, 0, 0, 0)] * frame.columns for _ in range(frame.rows)]
        self.filtered = [[False] * frame.columns for _ in range(frame.rows)]
        self.outcome = "unpaired"


def _skip_to_packet(tokens, position):
    while position < len(tokens) and tokens[position].kind != "packet":
        position += 1
    return position


def discard_after_reset(beats):
    """Beats that a reset of one domain alone leaves in the stream, and whether
    a header or record beat was discarded. Every beat ahead of the first packet
    beat of index 0 is discarded: the rest of a cut packet, headers, records and
    ignored beats."""
    owed = False
    for position, beat in enumerate(beats):
        kind = beat >> 62
        if kind == KIND_PACKET and (beat >> 58) & 15 == 0:
            return beats[position:], owed
        if kind in (KIND_HEADER, KIND_RECORDS):
            owed = True
    return [], owed


def pair_frames(frames, tokens, alone_reset=False, owed=False):
    """Pair each frame with a packet and records by the rules of frame numbers.

    alone_reset: the stream follows a reset of one domain alone, and tokens
    ahead of the first packet are discarded. Until a packet reaches the head, a
    frame that finds the stream empty (here: all of it taken) passes unfiltered
    with the outcome "nothing_owed", unless a header or record was discarded
    since the reset (owed, or such tokens ahead of the packet). Such a frame
    waits for the next packet.

    Returns one FrameModeInfo per frame. Streams outside the interface rules
    (a frame that would wait forever, a packet inside a paired frame's
    superblocks, a superblock with fewer than 128 record beats) raise ValueError.
    """
    results = []
    position = 0
    if alone_reset:
        position = _skip_to_packet(tokens, 0)
        owed = owed or position > 0
    for frame in frames:
        info = FrameModeInfo(frame)
        results.append(info)
        if alone_reset and not owed and position == len(tokens):
            info.outcome = "nothing_owed"
            continue

        # Wait for a packet at the head
        while True:
            position = _skip_to_packet(tokens, position)
            if position == len(tokens):
                raise ValueError("frame %d waits for a packet forever" % frame.number)
            config = tokens[position].value
            distance = (config.number - frame.number) % 16
            alone_reset = False

            # A closing packet (size 0) pairs with no frame. At the frame of its
            # own number it is dropped like a stale one, so that frame's own
            # packet can still follow it.
            if distance == 0 and (config.width8, config.height8) == (0, 0):
                position = _skip_to_packet(tokens, position + 1)
                continue
            if distance == 0 and (config.width8, config.height8) == (frame.width8, frame.height8):
                position += 1
                info.config = config
                info.outcome = "paired"
                break
            if distance == 0:
                position = _skip_to_packet(tokens, position + 1)
                info.outcome = "size_differs"
                break
            if distance <= 7:
                info.outcome = "ahead"
                break
            position = _skip_to_packet(tokens, position + 1)
        if info.config is None:
            continue

        # Superblock headers and records, raster order
        for sy in range(frame.rows):
            for sx in range(frame.columns):
                while True:
                    if position == len(tokens) or tokens[position].kind == "packet":
                        raise ValueError("frame %d superblock (%d, %d) has no header"
                                         % (frame.number, sx, sy))
                    token = tokens[position]
                    position += 1
                    if token.kind != "header":
                        continue
                    header = decode_header(token.value)
                    if (header["number"], header["sx"], header["sy"]) == (frame.number, sx, sy):
                        break
                beats = tokens[position:position + RECORD_BEATS]
                if len(beats) < RECORD_BEATS or any(t.kind != "records" for t in beats):
                    raise ValueError("frame %d superblock (%d, %d) has fewer than %d record beats"
                                     % (frame.number, sx, sy, RECORD_BEATS))
                position += RECORD_BEATS
                for k, token in enumerate(beats):
                    for half in range(2):
                        index = 2 * k + half
                        word = (token.value >> (32 * half)) & 0xFFFFFFFF
                        info.records[16 * sy + index // 16][16 * sx + index % 16] = Record.decode(word)
                info.deltas[sy][sx] = tuple(header["delta_lf"])
                info.filtered[sy][sx] = True
    return results


# -----------------------------------------------------------------------------
# Edge parameters
# -----------------------------------------------------------------------------

PLANE_BLOCKS = (16, 8, 8)


def frame_edges(frame, info):
    """Edge bytes edges[plane][direction][row][col] over the whole frame."""
    edges = []
    for plane in range(3):
        blocks = PLANE_BLOCKS[plane]
        rows = blocks * frame.rows
        columns = blocks * frame.columns
        directions = []
        for direction in range(2):
            grid = [[0] * columns for _ in range(rows)]
            if info.config is not None:
                config = info.config
                for row in range(rows):
                    for col in range(columns):
                        if info.filtered[row // blocks][col // blocks]:
                            grid[row][col] = edge_parameter(config, info.records, info.deltas,
                                                            plane, direction, row, col)
            directions.append(grid)
        edges.append(directions)
    return edges


def edge_header(frame, info, sx, sy):
    """Header beat of a superblock's edge stream."""
    sharpness = info.config.sharpness if info.config is not None else 0
    return (sx
            | sy << 7
            | min(8, frame.width8 - 8 * sx) << 14
            | min(8, frame.height8 - 8 * sy) << 18
            | (sy == 0) << 22
            | (sy == frame.rows - 1) << 23
            | (sx == 0) << 24
            | (sx == frame.columns - 1) << 25
            | (sx == 0 and sy == 0) << 26
            | frame.number << 27
            | sharpness << 31)


def superblock_edge_stream(frame, info, edges, sx, sy):
    """Header then 96 edge-parameter beats of one superblock."""
    stream_bytes = []
    for plane in range(3):
        blocks = PLANE_BLOCKS[plane]
        for direction in range(2):
            grid = edges[plane][direction]
            for row in range(blocks * sy, blocks * sy + blocks):
                stream_bytes += grid[row][blocks * sx:blocks * sx + blocks]
    beats = [sum(stream_bytes[8 * b + j] << (8 * j) for j in range(8)) for b in range(EDGE_BEATS)]
    return [edge_header(frame, info, sx, sy)] + beats


# -----------------------------------------------------------------------------
# Whole-frame filtering
# -----------------------------------------------------------------------------

def _filter_plane(pixels, vertical, horizontal, chroma, sharpness):
    height = len(pixels)
    width = len(pixels[0])

    # Every vertical edge of the plane, then every horizontal one
    for row, line_bytes in enumerate(vertical):
        for col, byte in enumerate(line_bytes):
            if byte == 0:
                continue
            x = 4 * col
            for y in range(4 * row, 4 * row + 4):
                line = pixels[y]
                taps = [line[x + k] if 0 <= x + k < width else 0 for k in range(-7, 7)]
                result = filter_edge(taps, byte >> 6, chroma, byte & 63, sharpness)
                for k in range(14):
                    if 0 <= x - 7 + k < width:
                        line[x - 7 + k] = result[k]
    for row, line_bytes in enumerate(horizontal):
        for col, byte in enumerate(line_bytes):
            if byte == 0:
                continue
            y = 4 * row
            for x in range(4 * col, 4 * col + 4):
                taps = [pixels[y + k][x] if 0 <= y + k < height else 0 for k in range(-7, 7)]
                result = filter_edge(taps, byte >> 6, chroma, byte & 63, sharpness)
                for k in range(14):
                    if 0 <= y - 7 + k < height:
                        pixels[y - 7 + k][x] = result[k]


def filter_frame(frame, info, edges):
    """Filtered copy of a frame; AV1 order, which equals the block's order."""
    result = frame.copy()
    if info.config is None:
        return result
    for plane in range(3):
        _filter_plane(result.planes[plane], edges[plane][0], edges[plane][1],
                      plane != 0, info.config.sharpness)
    return result


# -----------------------------------------------------------------------------
# Block at its ports
# -----------------------------------------------------------------------------

class FrameResult:
    def __init__(self, frame, info, edges, filtered_frame):
        self.frame = frame
        self.info = info
        self.edges = edges
        self.filtered_frame = filtered_frame

    @property
    def outcome(self):
        return self.info.outcome

    def pixel_out(self):
        return pixel_out_beats(self.filtered_frame)

    def edge_streams(self):
        """Per superblock in raster order: header beat then 96 edge beats."""
        return [superblock_edge_stream(self.frame, self.info, self.edges, sx, sy)
                for sy in range(self.frame.rows) for sx in range(self.frame.columns)]


def run(frames, mode_info, unfiltered_from=None, alone_reset=False):
    """Model the block for a list of Frames and a mode-info beat list.

    unfiltered_from maps a frame's index in the list to K: superblocks K and
    later of that frame leave unfiltered, as after an entropy reset.
    alone_reset: the frames and the stream follow a reset of one domain alone,
    so the stream may begin inside a packet (discard_after_reset, pair_frames).
    """
    owed = False
    if alone_reset:
        mode_info, owed = discard_after_reset(mode_info)
    infos = pair_frames(frames, parse_mode_info(mode_info), alone_reset, owed)
    results = []
    for index, (frame, info) in enumerate(zip(frames, infos)):
        if unfiltered_from and index in unfiltered_from:
            cut = unfiltered_from[index]
            for n in range(cut, frame.superblocks):
                info.filtered[n // frame.columns][n % frame.columns] = False
        edges = frame_edges(frame, info)
        results.append(FrameResult(frame, info, edges, filter_frame(frame, info, edges)))
    return results
