from dataclasses import dataclass

# WINDOW AND LIMITS
WINDOW_WEST = 18            # columns filled west of a stripe's first column
WINDOW_NORTH = 14           # rows filled above picture row 0
WINDOW_COLUMNS = 96
PRELOAD_ROW_PAIRS = 14
WORD_COLUMNS = 16
BLOCK_SIZE = 32
VX_LIMIT = 64
VY_LIMIT = 48
LUMA_MIN, LUMA_MAX = 64, 940
CHROMA_MIN, CHROMA_MAX = 64, 960
PIXEL_MASK = 0xFFFFF
SAMPLE_MASK = 0x3FF


def clip(value, low, high):
    return min(max(value, low), high)


def pack_pixel(luma, chroma):
    return (chroma & SAMPLE_MASK) << 10 | (luma & SAMPLE_MASK)


def unpack_pixel(pixel):
    return pixel & SAMPLE_MASK, (pixel >> 10) & SAMPLE_MASK


# CONFIGURATION
@dataclass(frozen=True)
class Config:
    stripes: int = 64
    groups: int = 15
    rows: int = 2160
    phase: int = 32
    threshold: int = 0x3FFF
    penalties: tuple = (0, 0, 0, 0)

    def __post_init__(self):
        if not 1 <= self.stripes <= 64:
            raise ValueError(f"STRIPES {self.stripes} is outside 1..64")
        if not 1 <= self.groups <= 15:
            raise ValueError(f"GROUPS {self.groups} is outside 1..15")
        if not (2 <= self.rows <= 2160 and self.rows % 2 == 0):
            raise ValueError(f"ROWS {self.rows} is not an even number in 2..2160")
        if not 0 <= self.phase <= 63:
            raise ValueError(f"PHASE {self.phase} is outside 0..63")
        if not 0 <= self.threshold <= 0x3FFF:
            raise ValueError(f"THRESHOLD {self.threshold} does not fit 14 bits")
        if len(self.penalties) != 4 or not all(0 <= value <= 1023 for value in self.penalties):
            raise ValueError(f"PENALTY0..3 {self.penalties} must be four 10-bit values")
        object.__setattr__(self, "penalties", tuple(self.penalties))

    @property
    def stripe_width(self):
        return 4 * self.groups

    def stripe_origin(self, stripe):
        return self.stripe_width * stripe

    @property
    def row_pairs(self):
        return self.rows // 2 + PRELOAD_ROW_PAIRS

    @property
    def block_rows(self):
        return (self.rows + BLOCK_SIZE - 1) // BLOCK_SIZE

    def block_columns(self, stripe):
        first = self.stripe_origin(stripe)
        return range(first // BLOCK_SIZE, (first + self.stripe_width - 1) // BLOCK_SIZE + 1)

    def candidate_keys(self):
        return [(stripe, block_row, block_column)
                for stripe in range(self.stripes)
                for block_row in range(self.block_rows)
                for block_column in self.block_columns(stripe)]

    # Extended area carried by the fill words, as one array for each frame
    @property
    def frame_width(self):
        return self.stripe_origin(self.stripes - 1) + WINDOW_COLUMNS

    @property
    def frame_height(self):
        return self.rows + 2 * PRELOAD_ROW_PAIRS


# SOURCE FRAME
class Frame:
    """Luma and chroma of one source frame, indexed by picture column and row."""

    def __init__(self, pixels, x_origin=-WINDOW_WEST, y_origin=-WINDOW_NORTH):
        rows = [[int(pixel) for pixel in row] for row in pixels]
        self.height = len(rows)
        self.width = len(rows[0]) if rows else 0
        if any(len(row) != self.width for row in rows):
            raise ValueError("frame rows differ in length")
        self.x_origin = x_origin
        self.y_origin = y_origin
        self.luma_rows = [[pixel & SAMPLE_MASK for pixel in row] for row in rows]
        self.chroma_rows = [[(pixel >> 10) & SAMPLE_MASK for pixel in row] for row in rows]

    @classmethod
    def for_config(cls, config, pixels):
        frame = cls(pixels)
        if (frame.width, frame.height) != (config.frame_width, config.frame_height):
            raise ValueError(f"frame is {frame.width} by {frame.height}, the configuration needs "
                             f"{config.frame_width} by {config.frame_height}")
        return frame

    def _position(self, x, y):
        column = x - self.x_origin
        row = y - self.y_origin
        # Negative list indices would wrap silently, so every access is range checked.
        if not (0 <= column < self.width and 0 <= row < self.height):
            raise IndexError(f"pixel ({x}, {y}) is outside the frame")
        return row, column

    def luma(self, x, y):
        row, column = self._position(x, y)
        return self.luma_rows[row][column]

    def chroma(self, x, y):
        row, column = self._position(x, y)
        return self.chroma_rows[row][column]


# PROJECTION
@dataclass(frozen=True)
class Offset:
    ix: int
    fx: int
    iy: int
    fy: int


def clamp_vector(vx, vy):
    return clip(vx, -VX_LIMIT, VX_LIMIT), clip(vy, -VY_LIMIT, VY_LIMIT)


def project(phase, component):
    shift = (phase * component + 32) >> 6
    return -shift, component - shift


def split_offset(offset):
    return offset >> 2, offset & 3


def project_vector(phase, vector):
    vx, vy = clamp_vector(*vector)
    prev_x, next_x = project(phase, vx)
    prev_y, next_y = project(phase, vy)
    prev_offset = Offset(*split_offset(prev_x), *split_offset(prev_y))
    next_offset = Offset(*split_offset(next_x), *split_offset(next_y))
    return prev_offset, next_offset


def project_set(phase, vectors):
    if len(vectors) != 3:
        raise ValueError("a candidate set holds the vectors of candidates 1 to 3")
    return [project_vector(phase, (0, 0))] + [project_vector(phase, vector) for vector in vectors]


# SCORE
def sad(prev, next, x, y, prev_offset, next_offset):
    total = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            prev_luma = prev.luma(x + prev_offset.ix + i, y + prev_offset.iy + j)
            next_luma = next.luma(x + next_offset.ix + i, y + next_offset.iy + j)
            total += abs(prev_luma - next_luma)
    return total


# BILINEAR SAMPLES
def bilinear_luma(frame, x, y, offset):
    column = x + offset.ix
    row = y + offset.iy
    fx, fy = offset.fx, offset.fy
    return ((4 - fx) * (4 - fy) * frame.luma(column, row)
            + fx * (4 - fy) * frame.luma(column + 1, row)
            + (4 - fx) * fy * frame.luma(column, row + 1)
            + fx * fy * frame.luma(column + 1, row + 1))


def bilinear_chroma(frame, x, y, offset):
    column = x + offset.ix
    row = y + offset.iy
    fy = offset.fy
    if offset.ix % 2 == 0:
        site, gx = column, offset.fx
    else:
        site, gx = column - 1, offset.fx + 4
    return ((8 - gx) * (4 - fy) * frame.chroma(site, row)
            + gx * (4 - fy) * frame.chroma(site + 2, row)
            + (8 - gx) * fy * frame.chroma(site, row + 1)
            + gx * fy * frame.chroma(site + 2, row + 1))


# TEMPORAL BLEND AND FALLBACK
def blend_luma(phase, prev_sample, next_sample):
    return clip(((64 - phase) * prev_sample + phase * next_sample + 512) >> 10, LUMA_MIN, LUMA_MAX)


def blend_chroma(phase, prev_sample, next_sample):
    return clip(((64 - phase) * prev_sample + phase * next_sample + 1024) >> 11, CHROMA_MIN, CHROMA_MAX)


def fade_luma(phase, prev_value, next_value):
    return clip(((64 - phase) * prev_value + phase * next_value + 32) >> 6, LUMA_MIN, LUMA_MAX)


def fade_chroma(phase, prev_value, next_value):
    return clip(((64 - phase) * prev_value + phase * next_value + 32) >> 6, CHROMA_MIN, CHROMA_MAX)


# ONE OUTPUT PIXEL
@dataclass(frozen=True)
class Decision:
    luma: int
    chroma: int
    winner: int
    best: int
    fallback: bool
    scores: tuple

    @property
    def pixel(self):
        return pack_pixel(self.luma, self.chroma)


def interpolate_pixel(config, prev, next, projected, x, y):
    scores = tuple(sad(prev, next, x, y, prev_offset, next_offset) + config.penalties[index]
                   for index, (prev_offset, next_offset) in enumerate(projected))

    winner = 0
    for index in (1, 2, 3):
        if scores[index] < scores[winner]:
            winner = index
    best = scores[winner]

    phase = config.phase
    if best > config.threshold:
        luma = fade_luma(phase, prev.luma(x, y), next.luma(x, y))
        chroma = fade_chroma(phase, prev.chroma(x, y), next.chroma(x, y))
        return Decision(luma, chroma, winner, best, True, scores)

    prev_offset, next_offset = projected[winner]
    luma = blend_luma(phase, bilinear_luma(prev, x, y, prev_offset), bilinear_luma(next, x, y, next_offset))
    chroma = blend_chroma(phase, bilinear_chroma(prev, x, y, prev_offset),
                          bilinear_chroma(next, x, y, next_offset))
    return Decision(luma, chroma, winner, best, False, scores)


# WHOLE PICTURE
def interpolate_picture(config, prev_pixels, next_pixels, candidates):
    """Return the groups of one picture in output order, each a list of four decisions.

    The frames are 2-D arrays of 20-bit pixels over the extended area (config.frame_height rows
    from picture row -14, config.frame_width columns from picture column -18). candidates maps
    (stripe, block row, block column) to the raw vectors (vx, vy) of candidates 1 to 3.
    """
    prev = prev_pixels if isinstance(prev_pixels, Frame) else Frame.for_config(config, prev_pixels)
    next = next_pixels if isinstance(next_pixels, Frame) else Frame.for_config(config, next_pixels)

    missing = [key for key in config.candidate_keys() if key not in candidates]
    if missing:
        raise KeyError(f"no candidate set for (stripe, block row, block column) {missing[0]}")

    groups = []
    for stripe in range(config.stripes):
        first_column = config.stripe_origin(stripe)
        projected = {(block_row, block_column): project_set(config.phase, candidates[(stripe, block_row, block_column)])
                     for block_row in range(config.block_rows)
                     for block_column in config.block_columns(stripe)}

        for y in range(config.rows):
            for group in range(config.groups):
                x = first_column + 4 * group
                groups.append([interpolate_pixel(config, prev, next,
                                                 projected[(y // BLOCK_SIZE, (x + lane) // BLOCK_SIZE)],
                                                 x + lane, y)
                               for lane in range(4)])
    return groups
