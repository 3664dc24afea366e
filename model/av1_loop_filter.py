# =============================================================================
# av1_loop_filter.py
# AV1 deblocking rules for 10-bit 4:2:0 samples
# =============================================================================
#
# Rules follow the AV1 Bitstream & Decoding Process Specification, section 7.14
# (loop filter process). Section numbers below refer to that document.

BIT_DEPTH = 10
MAX_LOOP_FILTER = 63
INTRA_FRAME = 0

# Edge byte length codes
LENGTH_OFF = 0
LENGTH_4 = 1
LENGTH_6_OR_8 = 2
LENGTH_14 = 3

# Filter size (7.14.3) for each length code
FILTER_SIZE_OF_LENGTH = {LENGTH_4: 4, LENGTH_6_OR_8: 8, LENGTH_14: 16}
LENGTH_OF_FILTER_SIZE = {4: LENGTH_4, 8: LENGTH_6_OR_8, 16: LENGTH_14}


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def round2(value, n):
    if n == 0:
        return value
    return (value + (1 << (n - 1))) >> n


# -----------------------------------------------------------------------------
# Adaptive filter strength selection (7.14.5)
# -----------------------------------------------------------------------------

def filter_strength(level, sharpness):
    """Return (limitBd, blimitBd, threshBd) for a level and sharpness."""
    shift = 2 if sharpness > 4 else (1 if sharpness > 0 else 0)
    if sharpness > 0:
        limit = clip3(1, 9 - sharpness, level >> shift)
    else:
        limit = max(1, level >> shift)
    blimit = 2 * (level + 2) + limit
    thresh = level >> 4
    scale = BIT_DEPTH - 8
    return limit << scale, blimit << scale, thresh << scale


# -----------------------------------------------------------------------------
# Sample filtering (7.14.6)
# -----------------------------------------------------------------------------

def _filter4_clamp(value):
    return clip3(-(1 << (BIT_DEPTH - 1)), (1 << (BIT_DEPTH - 1)) - 1, value)


def _narrow_filter(p, q, hev_mask):
    # Narrow filter (7.14.6.3), p[k] and q[k] are pk and qk
    offset = 0x80 << (BIT_DEPTH - 8)
    ps1 = p[1] - offset
    ps0 = p[0] - offset
    qs0 = q[0] - offset
    qs1 = q[1] - offset

    base = _filter4_clamp(ps1 - qs1) if hev_mask else 0
    base = _filter4_clamp(base + 3 * (qs0 - ps0))
    filter1 = _filter4_clamp(base + 4) >> 3
    filter2 = _filter4_clamp(base + 3) >> 3

    p = list(p)
    q = list(q)
    q[0] = _filter4_clamp(qs0 - filter1) + offset
    p[0] = _filter4_clamp(ps0 + filter2) + offset
    if not hev_mask:
        outer = round2(filter1, 1)
        q[1] = _filter4_clamp(qs1 - outer) + offset
        p[1] = _filter4_clamp(ps1 + outer) + offset
    return p, q


def _wide_filter(p, q, log2_size, chroma):
    # Wide filter (7.14.6.4): 6 taps (chroma), 8 taps or 14 taps (luma)
    if log2_size == 4:
        n = 6
    elif not chroma:
        n = 3
    else:
        n = 2
    n2 = 0 if (log2_size == 3 and not chroma) else 1

    # Sample at signed offset k from the edge: k < 0 is p(-k-1), k >= 0 is qk
    def sample(k):
        return p[-k - 1] if k < 0 else q[k]

    p_out = list(p)
    q_out = list(q)
    for i in range(-n, n):
        total = 0
        for j in range(-n, n + 1):
            k = clip3(-(n + 1), n, i + j)
            tap = 2 if abs(j) <= n2 else 1
            total += sample(k) * tap
        value = round2(total, log2_size)
        if i < 0:
            p_out[-i - 1] = value
        else:
            q_out[i] = value
    return p_out, q_out


def filter_samples(p, q, filter_size, chroma, level, sharpness):
    """Filter one line across an edge, p = [p0..p6], q = [q0..q6]."""
    if level == 0 or filter_size == 0:
        return list(p), list(q)
    limit, blimit, thresh = filter_strength(level, sharpness)
    threshold = 1 << (BIT_DEPTH - 8)

    # Filter mask process (7.14.6.2)
    hev_mask = abs(p[1] - p[0]) > thresh or abs(q[1] - q[0]) > thresh

    if filter_size == 4:
        filter_length = 4
    elif chroma:
        filter_length = 6
    elif filter_size == 8:
        filter_length = 8
    else:
        filter_length = 16

    edge_ok = abs(p[0] - q[0]) * 2 + abs(p[1] - q[1]) // 2 <= blimit
    inner = [abs(p[1] - p[0]), abs(q[1] - q[0])]
    if filter_length >= 6:
        inner += [abs(p[2] - p[1]), abs(q[2] - q[1])]
    if filter_length >= 8:
        inner += [abs(p[3] - p[2]), abs(q[3] - q[2])]
    filter_mask = edge_ok and all(d <= limit for d in inner)

    flat_mask = False
    if filter_size >= 8:
        flat_taps = 3 if filter_length == 6 else 4
        flat_mask = all(abs(p[k] - p[0]) <= threshold and abs(q[k] - q[0]) <= threshold
                        for k in range(1, flat_taps))
    flat_mask2 = False
    if filter_size >= 16:
        flat_mask2 = all(abs(p[k] - p[0]) <= threshold and abs(q[k] - q[0]) <= threshold
                         for k in (4, 5, 6))

    # Filter selection (7.14.6.1)
    if not filter_mask:
        return list(p), list(q)
    if filter_size == 4 or not flat_mask:
        return _narrow_filter(p, q, hev_mask)
    if filter_size == 8 or not flat_mask2:
        return _wide_filter(p, q, 3, chroma)
    return _wide_filter(p, q, 4, chroma)


def filter_edge(pixels14, length, chroma, level, sharpness):
    """Filter datapath at its ports: pixels p6..p0, q0..q6 in, same order out.

    length is the edge byte code (0 off, 1 four taps, 2 six taps on chroma or
    eight on luma, 3 fourteen taps), chroma selects six taps for code 2.
    """
    if length == LENGTH_OFF or level == 0:
        return list(pixels14)
    p = [pixels14[6 - k] for k in range(7)]
    q = [pixels14[7 + k] for k in range(7)]
    p, q = filter_samples(p, q, FILTER_SIZE_OF_LENGTH[length], chroma, level, sharpness)
    return [p[6 - k] for k in range(7)] + [q[k] for k in range(7)]


# -----------------------------------------------------------------------------
# Mode info of one 4x4 luma block
# -----------------------------------------------------------------------------

class Record:
    """Fields of a 32-bit mode-info record."""

    __slots__ = ("tx_w", "tx_h", "uv_tx_w", "uv_tx_h", "block_w", "block_h",
                 "skip", "ref_frame", "mode_type", "segment_id")

    def __init__(self, tx_w=0, tx_h=0, uv_tx_w=0, uv_tx_h=0, block_w=0, block_h=0,
                 skip=0, ref_frame=0, mode_type=0, segment_id=0):
        self.tx_w = tx_w
        self.tx_h = tx_h
        self.uv_tx_w = uv_tx_w
        self.uv_tx_h = uv_tx_h
        self.block_w = block_w
        self.block_h = block_h
        self.skip = skip
        self.ref_frame = ref_frame
        self.mode_type = mode_type
        self.segment_id = segment_id

    @classmethod
    def decode(cls, word):
        return cls(tx_w=word & 7,
                   tx_h=(word >> 3) & 7,
                   uv_tx_w=(word >> 6) & 3,
                   uv_tx_h=(word >> 8) & 3,
                   block_w=(word >> 10) & 7,
                   block_h=(word >> 13) & 7,
                   skip=(word >> 16) & 1,
                   ref_frame=(word >> 17) & 7,
                   mode_type=(word >> 20) & 1,
                   segment_id=(word >> 21) & 7)

    def encode(self):
        return (self.tx_w
                | self.tx_h << 3
                | self.uv_tx_w << 6
                | self.uv_tx_h << 8
                | self.block_w << 10
                | self.block_h << 13
                | self.skip << 16
                | self.ref_frame << 17
                | self.mode_type << 20
                | self.segment_id << 21
                | 0b01 << 30)

    def tx_size(self, plane):
        """Transform (width, height) in pixels of the given plane."""
        if plane == 0:
            return 4 << self.tx_w, 4 << self.tx_h
        return 4 << self.uv_tx_w, 4 << self.uv_tx_h

    def block_size(self, plane):
        """Block (width, height) in pixels of the given plane, 4:2:0."""
        width = 4 << self.block_w
        height = 4 << self.block_h
        if plane == 0:
            return width, height
        return max(4, width >> 1), max(4, height >> 1)


# -----------------------------------------------------------------------------
# Frame-level loop filter parameters
# -----------------------------------------------------------------------------

class FilterConfig:
    """Loop filter fields of a configuration packet."""

    def __init__(self, number=0, width8=8, height8=8, levels=(0, 0, 0, 0), sharpness=0,
                 delta_enabled=0, delta_lf_present=0, delta_lf_multi=0,
                 segmentation_enabled=0, ref_deltas=(0,) * 8, mode_deltas=(0, 0),
                 segment_features=None):
        self.number = number
        self.width8 = width8
        self.height8 = height8
        self.levels = list(levels)
        self.sharpness = sharpness
        self.delta_enabled = delta_enabled
        self.delta_lf_present = delta_lf_present
        self.delta_lf_multi = delta_lf_multi
        self.segmentation_enabled = segmentation_enabled
        self.ref_deltas = list(ref_deltas)
        self.mode_deltas = list(mode_deltas)
        # segment_features[s][f] = (enabled, value), f = 0..3 for SEG_LVL_ALT_LF_Y_V + f
        if segment_features is None:
            segment_features = [[(0, 0)] * 4 for _ in range(8)]
        self.segment_features = [list(row) for row in segment_features]

    # With both luma levels at 0 the loop filter process does not run, so
    # chroma stays off whatever its own levels are.
    def plane_enabled(self, plane):
        if self.levels[0] == 0 and self.levels[1] == 0:
            return False
        return plane == 0 or self.levels[plane + 1] != 0


def block_level(config, record, delta_lf, plane, direction):
    """Filter level of one block (adaptive filter strength, 7.14.4).
    direction 0 is the vertical-edge pass, 1 the horizontal one."""
    index = direction if plane == 0 else plane + 1

    # DeltaLF is only read, and so only nonzero, with delta_lf_present
    delta = 0
    if config.delta_lf_present:
        delta = delta_lf[index] if config.delta_lf_multi else delta_lf[0]
    level = clip3(0, MAX_LOOP_FILTER, delta + config.levels[index])

    # Segment feature SEG_LVL_ALT_LF_Y_V + index
    enabled, value = config.segment_features[record.segment_id][index]
    if config.segmentation_enabled and enabled:
        level = clip3(0, MAX_LOOP_FILTER, level + value)

    # Reference and mode deltas, scaled by the level before them
    if config.delta_enabled:
        shift = level >> 5
        level += config.ref_deltas[record.ref_frame] << shift
        if record.ref_frame > INTRA_FRAME:
            level += config.mode_deltas[record.mode_type] << shift
        level = clip3(0, MAX_LOOP_FILTER, level)
    return level


# -----------------------------------------------------------------------------
# Edge loop (7.14.2) and filter size (7.14.3)
# -----------------------------------------------------------------------------

def edge_parameter(config, records, deltas, plane, direction, row, col):
    """Edge byte {length, level} of one 4x4 block of a plane.

    row, col count 4x4 blocks of the plane. records[mi_row][mi_col] holds the
    Record of each luma 4x4 (None where no mode info exists) and
    deltas[sb_row][sb_col] the delta_lf of each superblock header.
    """
    if not config.plane_enabled(plane):
        return 0
    sub = 0 if plane == 0 else 1

    # onScreen, in luma pixels of the picture
    mi_row = row << sub
    mi_col = col << sub
    x = mi_col * 4
    y = mi_row * 4
    if x >= config.width8 * 8 or y >= config.height8 * 8:
        return 0
    if direction == 0 and x == 0:
        return 0
    if direction == 1 and y == 0:
        return 0

    # Chroma takes the mode info of the odd luma 4x4 (row | subY, col | subX)
    mi_row |= sub
    mi_col |= sub
    if direction == 0:
        prev_row, prev_col = mi_row, mi_col - (1 << sub)
    else:
        prev_row, prev_col = mi_row - (1 << sub), mi_col
    record = records[mi_row][mi_col]
    prev_record = records[prev_row][prev_col]
    if record is None or prev_record is None:
        raise ValueError("edge at plane %d block (%d, %d) has no mode info" % (plane, row, col))

    position = (col if direction == 0 else row) * 4
    tx_size = record.tx_size(plane)[direction]
    block_size = record.block_size(plane)[direction]
    is_block_edge = position % block_size == 0
    is_tx_edge = position % tx_size == 0

    # Skip removes only inner transform edges of inter blocks
    is_intra = record.ref_frame == INTRA_FRAME
    if not is_tx_edge:
        return 0
    if not (is_block_edge or not record.skip or is_intra):
        return 0

    base_size = min(tx_size, prev_record.tx_size(plane)[direction])
    filter_size = min(16, base_size) if plane == 0 else min(8, base_size)

    # The previous block's level stands in for a level of 0
    level = block_level(config, record, deltas[mi_row >> 4][mi_col >> 4], plane, direction)
    if level == 0:
        level = block_level(config, prev_record, deltas[prev_row >> 4][prev_col >> 4],
                            plane, direction)
    if level == 0:
        return 0
    return LENGTH_OF_FILTER_SIZE[filter_size] << 6 | level
