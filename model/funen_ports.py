from dataclasses import dataclass

from funen_model import Config, PIXEL_MASK, WINDOW_NORTH, WINDOW_WEST, WORD_COLUMNS

# REGISTER OFFSETS
REGISTER_COMMIT = 0x004
REGISTER_GEOMETRY = 0x010
REGISTER_PHASE = 0x014
REGISTER_THRESHOLD = 0x018
REGISTER_PENALTY = (0x020, 0x024, 0x028, 0x02C)

# CANDIDATE BEAT FIELDS
SLOT0_IGNORED_MASK = 0x7F80FFFF      # bits 30:23, 15 and 14:0
START_IGNORED_MASK = 0x7800FFFF      # bits 30:27, 15 and 14:0, on a start beat
SLOT_IGNORED_MASK = 0xFFFF8000       # bits 31:15 of slots 1 to 3

PICTURE_NUMBERS = 16                 # pictures are numbered modulo 16


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_pixels(pixels):
    if len(pixels) != 6 or any(not 0 <= pixel <= PIXEL_MASK for pixel in pixels):
        raise ValueError("a fill word row holds six 20-bit pixels")


def check_picture(picture):
    if not 0 <= picture < PICTURE_NUMBERS:
        raise ValueError(f"picture number {picture} does not fit 4 bits")


# FILL WORD
# Bits 243:240 hold the word column, or the picture number on a start word, whose word column is 0.
@dataclass(frozen=True)
class FillWord:
    start: bool
    row_pair: int
    word_column: int
    picture: int            # None unless start
    top: tuple
    bottom: tuple


def encode_fill_word(top, bottom, row_pair, word_column, start=False, picture=0):
    check_pixels(top)
    check_pixels(bottom)
    check_picture(picture)
    if not (0 <= row_pair < 2048 and 0 <= word_column < 16):
        raise ValueError(f"row pair {row_pair} or word column {word_column} does not fit its field")
    if start and word_column != 0:
        raise ValueError(f"a start word is at word column 0, not {word_column}")

    field = picture if start else word_column
    word = int(start) << 255 | row_pair << 244 | field << 240
    for j in range(6):
        word |= top[j] << (20 * j)
        word |= bottom[j] << (120 + 20 * j)
    return word


def decode_fill_word(word):
    top = tuple((word >> (20 * j)) & PIXEL_MASK for j in range(6))
    bottom = tuple((word >> (120 + 20 * j)) & PIXEL_MASK for j in range(6))
    start = bool(word >> 255 & 1)
    field = word >> 240 & 0xF
    return FillWord(start, word >> 244 & 0x7FF, 0 if start else field, field if start else None, top, bottom)


# CANDIDATE BEAT
@dataclass(frozen=True)
class CandidateBeat:
    start: bool
    block_column: int
    vectors: tuple
    picture: int            # None unless start


def encode_candidate_beat(vectors, block_column, start=False, ignored=0, picture=0):
    """Pack the raw vectors of candidates 1 to 3. ignored is ORed into the ignored and reserved bits."""
    if len(vectors) != 3:
        raise ValueError("a beat carries the vectors of candidates 1 to 3")
    if not 0 <= block_column < 128:
        raise ValueError(f"block column {block_column} does not fit 7 bits")
    check_picture(picture)

    if start:
        beat = (ignored & START_IGNORED_MASK) | 1 << 31 | picture << 23 | block_column << 16
    else:
        beat = (ignored & SLOT0_IGNORED_MASK) | block_column << 16
    for slot, (vx, vy) in enumerate(vectors, start=1):
        if not (-128 <= vx <= 127 and -64 <= vy <= 63):
            raise ValueError(f"vector ({vx}, {vy}) does not fit the 8-bit and 7-bit fields")
        beat |= ((ignored >> (32 * slot)) & SLOT_IGNORED_MASK | (vy & 0x7F) << 8 | (vx & 0xFF)) << (32 * slot)
    return beat


def decode_candidate_beat(beat):
    vectors = tuple((to_signed(beat >> (32 * slot), 8), to_signed(beat >> (32 * slot + 8), 7))
                    for slot in (1, 2, 3))
    start = bool(beat >> 31 & 1)
    return CandidateBeat(start, beat >> 16 & 0x7F, vectors, beat >> 23 & 0xF if start else None)


# OUTPUT BEAT
def encode_output_beat(pixels):
    if len(pixels) != 4 or any(not 0 <= pixel <= PIXEL_MASK for pixel in pixels):
        raise ValueError("an output beat holds four 20-bit pixels")
    return sum(pixel << (20 * lane) for lane, pixel in enumerate(pixels))


def decode_output_beat(beat):
    return tuple((beat >> (20 * lane)) & PIXEL_MASK for lane in range(4))


# REGISTERS
def register_writes(config):
    geometry = config.rows << 16 | config.groups << 8 | config.stripes
    writes = [(REGISTER_GEOMETRY, geometry), (REGISTER_PHASE, config.phase), (REGISTER_THRESHOLD, config.threshold)]
    writes += [(offset, penalty) for offset, penalty in zip(REGISTER_PENALTY, config.penalties)]
    return writes + [(REGISTER_COMMIT, 1)]


def config_from_registers(writes):
    registers = {REGISTER_GEOMETRY: 0x08700F40, REGISTER_PHASE: 0x20, REGISTER_THRESHOLD: 0x3FFF}
    registers.update({offset: 0 for offset in REGISTER_PENALTY})
    for offset, value in writes:
        if offset != REGISTER_COMMIT:
            registers[offset] = value

    geometry = registers[REGISTER_GEOMETRY]
    return Config(stripes=geometry & 0x7F, groups=geometry >> 8 & 0xF, rows=geometry >> 16 & 0xFFF,
                  phase=registers[REGISTER_PHASE] & 0x3F, threshold=registers[REGISTER_THRESHOLD] & 0x3FFF,
                  penalties=tuple(registers[offset] & 0x3FF for offset in REGISTER_PENALTY))


# FILL STREAM
def fill_positions(config):
    for stripe in range(config.stripes):
        for row_pair in range(config.row_pairs):
            for word_column in range(WORD_COLUMNS):
                yield stripe, row_pair, word_column


def word_origin(config, stripe, row_pair, word_column):
    """Array row and column of the word's top-west pixel in the extended-area frame."""
    return 2 * row_pair, config.stripe_origin(stripe) + 6 * word_column


def fill_stream(config, pixels, picture=0):
    words = []
    for stripe, row_pair, word_column in fill_positions(config):
        row, column = word_origin(config, stripe, row_pair, word_column)
        top = [int(pixels[row][column + j]) for j in range(6)]
        bottom = [int(pixels[row + 1][column + j]) for j in range(6)]
        start = stripe == 0 and row_pair == 0 and word_column == 0
        words.append(encode_fill_word(top, bottom, row_pair, word_column, start, picture))
    return words


def frame_from_fill_stream(config, words, picture=0):
    expected = config.stripes * config.row_pairs * WORD_COLUMNS
    if len(words) != expected:
        raise ValueError(f"{len(words)} fill words, the configuration needs {expected}")
    if decode_fill_word(words[0]).picture != picture:
        raise ValueError(f"start word carries picture {decode_fill_word(words[0]).picture}, expected {picture}")

    pixels = [[None] * config.frame_width for _ in range(config.frame_height)]
    for word, (stripe, row_pair, word_column) in zip(words, fill_positions(config)):
        fields = decode_fill_word(word)
        start = stripe == 0 and row_pair == 0 and word_column == 0
        if (fields.start, fields.row_pair, fields.word_column) != (start, row_pair, word_column):
            raise ValueError(f"fill word of stripe {stripe}, row pair {row_pair}, word column {word_column} "
                             f"carries position {fields.start:d}, {fields.row_pair}, {fields.word_column}")

        row, column = word_origin(config, stripe, row_pair, word_column)
        for line, values in ((row, fields.top), (row + 1, fields.bottom)):
            for j, value in enumerate(values):
                # Stripe windows overlap, so every copy of a pixel must agree.
                held = pixels[line][column + j]
                if held is not None and held != value:
                    raise ValueError(f"pixel ({column + j - WINDOW_WEST}, {line - WINDOW_NORTH}) differs "
                                     f"between stripes")
                pixels[line][column + j] = value
    return pixels


# CANDIDATE STREAM
def candidate_stream(config, candidates, ignored=None, picture=0):
    """ignored, when given, maps a beat's index to the value ORed into its ignored bits."""
    beats = []
    for key in config.candidate_keys():
        index = len(beats)
        extra = ignored(index) if ignored else 0
        beats.append(encode_candidate_beat(candidates[key], key[2], start=index == 0, ignored=extra,
                                           picture=picture))
    return beats


def candidates_from_stream(config, beats, picture=0):
    keys = config.candidate_keys()
    if len(beats) != len(keys):
        raise ValueError(f"{len(beats)} candidate beats, the configuration needs {len(keys)}")
    if decode_candidate_beat(beats[0]).picture != picture:
        raise ValueError(f"start beat carries picture {decode_candidate_beat(beats[0]).picture}, expected {picture}")

    candidates = {}
    for index, (beat, key) in enumerate(zip(beats, keys)):
        fields = decode_candidate_beat(beat)
        if (fields.start, fields.block_column) != (index == 0, key[2]):
            raise ValueError(f"candidate beat {index} carries start {fields.start:d} and block column "
                             f"{fields.block_column}, expected {index == 0:d} and {key[2]}")
        candidates[key] = fields.vectors
    return candidates


# OUTPUT STREAM
def output_stream(groups):
    return [encode_output_beat([decision.pixel for decision in group]) for group in groups]


def split_pictures(items, is_start):
    pictures = []
    for item in items:
        if is_start(item) or not pictures:
            pictures.append([])
        pictures[-1].append(item)
    return pictures


def fill_word_starts(word):
    return bool(word >> 255 & 1)


def candidate_beat_starts(beat):
    return bool(beat >> 31 & 1)


# CASE FILE
RECORD_WIDTHS = {"P": 64, "N": 64, "V": 32, "O": 20}


def case_lines(config, streams):
    lines = [f"R {offset:03X} {value:08X}" for offset, value in register_writes(config)]
    for kind, name in (("P", "prev"), ("N", "next"), ("V", "cand"), ("O", "out")):
        width = RECORD_WIDTHS[kind]
        lines += [f"{kind} {value:0{width}X}" for value in streams[name]]
    return lines


def read_case(text):
    """Parse a case file into its register writes and the four streams, in file order."""
    case = {"R": [], "P": [], "N": [], "V": [], "O": []}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        kind = fields[0]
        if kind == "R" and len(fields) == 3 and len(fields[1]) == 3 and len(fields[2]) == 8:
            case["R"].append((int(fields[1], 16), int(fields[2], 16)))
        elif kind in RECORD_WIDTHS and len(fields) == 2 and len(fields[1]) == RECORD_WIDTHS[kind]:
            case[kind].append(int(fields[1], 16))
        else:
            raise ValueError(f"line {number} is not a case record: {line!r}")
    return case


def case_configs(writes):
    """One configuration for each COMMIT write, from the writes before it."""
    configs = []
    done = []
    for offset, value in writes:
        done.append((offset, value))
        if offset == REGISTER_COMMIT:
            configs.append(config_from_registers(done))
    return configs
