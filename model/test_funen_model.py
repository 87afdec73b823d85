import json
import random
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

from funen_model import (WINDOW_NORTH, WINDOW_WEST, Config, Frame, Offset, bilinear_chroma, bilinear_luma, blend_chroma, blend_luma,
                         clamp_vector, fade_chroma, fade_luma, interpolate_picture, pack_pixel, project,
                         sad, split_offset, unpack_pixel)
from funen_ports import (PICTURE_NUMBERS, candidate_beat_starts, candidate_stream, candidates_from_stream,
                         case_configs, decode_candidate_beat, decode_fill_word, decode_output_beat, encode_candidate_beat,
                         encode_fill_word, encode_output_beat, fill_stream, fill_word_starts,
                         frame_from_fill_stream, output_stream, read_case, register_writes, split_pictures)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
GENERATED_CASES = ["picture_small.txt", "picture_edges.txt"]


def load(name):
    return json.loads((CASES / name).read_text())


def make_config(fields):
    return Config(stripes=fields["stripes"], groups=fields["groups"], rows=fields["rows"], phase=fields["phase"],
                  threshold=fields["threshold"], penalties=tuple(fields["penalties"]))


def uniform_candidates(config, vectors):
    return {key: tuple(tuple(vector) for vector in vectors) for key in config.candidate_keys()}


# ARITHMETIC
ARITHMETIC = load("model_arithmetic.json")


@pytest.mark.parametrize("vx, vy, clamped_vx, clamped_vy", ARITHMETIC["clamp"]["cases"])
def test_clamp(vx, vy, clamped_vx, clamped_vy):
    assert clamp_vector(vx, vy) == (clamped_vx, clamped_vy)


@pytest.mark.parametrize("phase, component, prev_offset, next_offset", ARITHMETIC["projection"]["cases"])
def test_projection(phase, component, prev_offset, next_offset):
    assert project(phase, component) == (prev_offset, next_offset)


@pytest.mark.parametrize("offset, integer, fraction", ARITHMETIC["split"]["cases"])
def test_split(offset, integer, fraction):
    assert split_offset(offset) == (integer, fraction)


def patch_frame(section, luma=None, chroma=None, origin_key="patch origin"):
    x_origin, y_origin = section[origin_key]
    rows = [[pack_pixel(luma_value, 0) for luma_value in row] for row in luma] if luma else \
        [[pack_pixel(0, chroma_value) for chroma_value in row] for row in chroma]
    return Frame(rows, x_origin, y_origin)


@pytest.mark.parametrize("x, y, ix, fx, iy, fy, expected", ARITHMETIC["luma"]["cases"])
def test_bilinear_luma(x, y, ix, fx, iy, fy, expected):
    frame = patch_frame(ARITHMETIC["luma"], luma=ARITHMETIC["luma"]["patch"])
    assert bilinear_luma(frame, x, y, Offset(ix, fx, iy, fy)) == expected


@pytest.mark.parametrize("x, y, ix, fx, iy, fy, expected", ARITHMETIC["chroma"]["cases"])
def test_bilinear_chroma(x, y, ix, fx, iy, fy, expected):
    frame = patch_frame(ARITHMETIC["chroma"], chroma=ARITHMETIC["chroma"]["patch"])
    assert bilinear_chroma(frame, x, y, Offset(ix, fx, iy, fy)) == expected


@pytest.mark.parametrize("next_ix, expected", ARITHMETIC["sad"]["cases"])
def test_sad(next_ix, expected):
    section = ARITHMETIC["sad"]
    prev = patch_frame(section, luma=section["prev"], origin_key="prev origin")
    next = patch_frame(section, luma=section["next"], origin_key="next origin")
    assert sad(prev, next, 0, 0, Offset(0, 0, 0, 0), Offset(next_ix, 0, 0, 0)) == expected


@pytest.mark.parametrize("function, key", [(blend_luma, "luma"), (blend_chroma, "chroma"),
                                           (fade_luma, "fade luma"), (fade_chroma, "fade chroma")])
def test_blend(function, key):
    for phase, prev_value, next_value, expected in ARITHMETIC["blend"][key]:
        assert function(phase, prev_value, next_value) == expected, (phase, prev_value, next_value)


def test_window_reads_are_checked():
    frame = Frame([[0] * 4] * 2, 0, 0)
    with pytest.raises(IndexError):
        frame.luma(-1, 0)
    with pytest.raises(IndexError):
        frame.chroma(0, 2)


# HAND-WORKED PICTURES
def build_frame(config, description):
    default = pack_pixel(description["luma"], description["chroma"])
    pixels = [[default] * config.frame_width for _ in range(config.frame_height)]
    for x_first, x_last, y_first, y_last, luma, chroma in description.get("rectangles", []):
        for y in range(y_first, y_last + 1):
            for x in range(x_first, x_last + 1):
                held_luma, held_chroma = unpack_pixel(pixels[y + WINDOW_NORTH][x + WINDOW_WEST])
                pixels[y + WINDOW_NORTH][x + WINDOW_WEST] = pack_pixel(held_luma if luma is None else luma,
                                                    held_chroma if chroma is None else chroma)
    return pixels


def output_picture(config, groups):
    picture = {}
    beats = iter(groups)
    for stripe in range(config.stripes):
        for y in range(config.rows):
            for group in range(config.groups):
                for lane, decision in enumerate(next(beats)):
                    picture[(config.stripe_origin(stripe) + 4 * group + lane, y)] = (decision.luma, decision.chroma)
    return picture


@pytest.mark.parametrize("case", load("model_pictures.json")["cases"], ids=lambda case: case["name"])
def test_picture(case):
    config = make_config(case["config"])
    groups = interpolate_picture(config, build_frame(config, case["prev"]), build_frame(config, case["next"]),
                                 uniform_candidates(config, case["vectors"]))
    assert len(groups) == config.stripes * config.rows * config.groups

    picture = output_picture(config, groups)
    if "expect all" in case:
        assert set(picture.values()) == {tuple(case["expect all"])}
    for x, y, luma, chroma in case.get("expect", []):
        assert picture[(x, y)] == (luma, chroma), (x, y)


# PORT FORMATS
PORTS = load("model_ports.json")


def hex_list(values):
    return [int(value, 16) for value in values]


def test_pixel_format():
    for case in PORTS["pixel"]:
        assert pack_pixel(case["luma"], case["chroma"]) == int(case["hex"], 16)
        assert unpack_pixel(int(case["hex"], 16)) == (case["luma"], case["chroma"])


@pytest.mark.parametrize("case", PORTS["fill words"], ids=lambda case: case["hex"][:8])
def test_fill_word(case):
    word = int(case["hex"], 16)
    top, bottom = hex_list(case["top"]), hex_list(case["bottom"])
    assert encode_fill_word(top, bottom, case["row pair"], case["word column"], case["start"],
                            case["picture"] or 0) == word

    fields = decode_fill_word(word)
    assert (fields.start, fields.row_pair, fields.word_column, fields.picture) == \
        (case["start"], case["row pair"], case["word column"], case["picture"])
    assert (list(fields.top), list(fields.bottom)) == (top, bottom)


@pytest.mark.parametrize("case", PORTS["candidate beats"], ids=lambda case: case["hex"][:8])
def test_candidate_beat(case):
    beat = int(case["hex"], 16)
    vectors = [tuple(vector) for vector in case["vectors"]]
    if not case.get("ignored bits set"):
        assert encode_candidate_beat(vectors, case["block column"], case["start"], picture=case["picture"] or 0) == beat

    fields = decode_candidate_beat(beat)
    assert (fields.start, fields.block_column, list(fields.vectors), fields.picture) == \
        (case["start"], case["block column"], vectors, case["picture"])
    if "clamped" in case:
        assert [list(clamp_vector(*vector)) for vector in fields.vectors] == case["clamped"]


def test_output_beat():
    for case in PORTS["output beats"]:
        pixels = hex_list(case["pixels"])
        assert encode_output_beat(pixels) == int(case["hex"], 16)
        assert list(decode_output_beat(int(case["hex"], 16))) == pixels


def test_register_writes():
    writes = PORTS["registers"]["writes"]
    expected = [(int(offset, 16), int(value, 16)) for offset, value in writes]
    config = make_config(PORTS["registers"]["config"])
    assert register_writes(config) == expected
    assert case_configs(expected) == [config]


def test_random_round_trips():
    rng = random.Random(5)
    for _ in range(200):
        top = [rng.getrandbits(20) for _ in range(6)]
        bottom = [rng.getrandbits(20) for _ in range(6)]
        start, picture = bool(rng.getrandbits(1)), rng.getrandbits(4)
        row_pair, word_column = rng.getrandbits(11), 0 if start else rng.getrandbits(4)
        fields = decode_fill_word(encode_fill_word(top, bottom, row_pair, word_column, start, picture))
        assert (fields.start, fields.row_pair, fields.word_column, fields.top, fields.bottom) == \
            (start, row_pair, word_column, tuple(top), tuple(bottom))
        assert fields.picture == (picture if start else None)

        vectors = tuple((rng.randint(-128, 127), rng.randint(-64, 63)) for _ in range(3))
        block_column = rng.getrandbits(7)
        beat = encode_candidate_beat(vectors, block_column, start, ignored=rng.getrandbits(128), picture=picture)
        fields = decode_candidate_beat(beat)
        assert (fields.start, fields.block_column, fields.vectors) == (start, block_column, vectors)
        assert fields.picture == (picture if start else None)

        pixels = [rng.getrandbits(20) for _ in range(4)]
        assert list(decode_output_beat(encode_output_beat(pixels))) == pixels


def test_encoders_reject_values_outside_their_fields():
    with pytest.raises(ValueError):
        encode_candidate_beat(((64, 0), (128, 0), (0, 0)), 0)
    with pytest.raises(ValueError):
        encode_candidate_beat(((0, 64), (0, 0), (0, 0)), 0)
    with pytest.raises(ValueError):
        encode_fill_word([1 << 20] + [0] * 5, [0] * 6, 0, 0)
    with pytest.raises(ValueError):
        encode_fill_word([0] * 6, [0] * 6, 0, 3, start=True)
    with pytest.raises(ValueError):
        encode_fill_word([0] * 6, [0] * 6, 0, 0, start=True, picture=PICTURE_NUMBERS)
    with pytest.raises(ValueError):
        encode_candidate_beat(((0, 0), (0, 0), (0, 0)), 0, start=True, picture=PICTURE_NUMBERS)
    with pytest.raises(ValueError):
        encode_output_beat([0, 0, 0, 1 << 20])


# STREAM ORDER
def position_code(x, y):
    return (y + 14) << 8 | (x + 18)


def test_stream_order():
    section = PORTS["stream order"]
    config = make_config(section["config"])
    assert [config.frame_width, config.frame_height] == section["frame size"]

    candidates = uniform_candidates(config, [[64, 48], [-64, -48], [0, 0]])
    beats = candidate_stream(config, candidates)
    assert [decode_candidate_beat(beat).block_column for beat in beats] == section["candidate block columns"]
    assert [decode_candidate_beat(beat).start for beat in beats] == [True] + [False] * (len(beats) - 1)

    coded = [[position_code(column - 18, row - 14) for column in range(config.frame_width)]
             for row in range(config.frame_height)]
    words = fill_stream(config, coded)
    assert len(words) == section["fill words"]
    assert sum(decode_fill_word(word).start for word in words) == 1
    for check in section["fill word checks"]:
        fields = decode_fill_word(words[check["index"]])
        assert (fields.start, fields.row_pair, fields.word_column) == \
            (check["start"], check["row pair"], check["word column"])
        assert fields.top[0] == position_code(*check["top 0"])
        assert fields.bottom[5] == position_code(*check["bottom 5"])

    prev = [[pack_pixel(64 + column - 18, 64 + row - 14) for column in range(config.frame_width)]
            for row in range(config.frame_height)]
    next = [[0] * config.frame_width for _ in range(config.frame_height)]
    out = output_stream(interpolate_picture(config, prev, next, candidates))
    assert len(out) == section["output beats"]
    for check in section["output checks"]:
        assert list(decode_output_beat(out[check["index"]])) == [pack_pixel(*pixel) for pixel in check["pixels"]]


def test_stream_round_trip():
    rng = random.Random(9)
    config = Config(stripes=3, groups=7, rows=70, phase=9)
    pixels = [[rng.getrandbits(20) for _ in range(config.frame_width)] for _ in range(config.frame_height)]
    assert frame_from_fill_stream(config, fill_stream(config, pixels)) == pixels

    candidates = {key: tuple((rng.randint(-128, 127), rng.randint(-64, 63)) for _ in range(3))
                  for key in config.candidate_keys()}
    beats = candidate_stream(config, candidates, lambda index: rng.getrandbits(128))
    assert candidates_from_stream(config, beats) == candidates

    words = fill_stream(config, pixels) * 3
    pictures = split_pictures(words, fill_word_starts)
    assert [len(picture) for picture in pictures] == [len(words) // 3] * 3
    assert len(split_pictures(beats * 2, candidate_beat_starts)) == 2


def test_start_carries_the_picture_number():
    rng = random.Random(4)
    config = Config(stripes=2, groups=15, rows=32, phase=20)
    pixels = [[rng.getrandbits(20) for _ in range(config.frame_width)] for _ in range(config.frame_height)]
    words = fill_stream(config, pixels, picture=9)
    assert words[0] >> 240 & 0xFFFF == 0x8009
    assert [decode_fill_word(word).picture for word in words[:2]] == [9, None]
    assert frame_from_fill_stream(config, words, picture=9) == pixels
    with pytest.raises(ValueError):
        frame_from_fill_stream(config, words, picture=8)

    # Ignored bits never reach the number of a start beat, and are kept on the other beats.
    candidates = uniform_candidates(config, [[4, 0], [0, 4], [0, 0]])
    beats = candidate_stream(config, candidates, lambda index: (1 << 128) - 1, picture=6)
    assert beats[0] >> 23 & 0x1FF == 0x1F6
    assert beats[1] >> 23 & 0x1FF == 0x0FF
    assert candidates_from_stream(config, beats, picture=6) == candidates
    with pytest.raises(ValueError):
        candidates_from_stream(config, beats, picture=7)


# COMMITTED CASE FILES
def run_case_file(text):
    case = read_case(text)
    configs = case_configs(case["R"])
    prev_pictures = split_pictures(case["P"], fill_word_starts)
    next_pictures = split_pictures(case["N"], fill_word_starts)
    candidate_pictures = split_pictures(case["V"], candidate_beat_starts)
    assert len(configs) == len(prev_pictures) == len(next_pictures) == len(candidate_pictures)

    expected = []
    for index, (config, prev_words, next_words, beats) in enumerate(zip(configs, prev_pictures, next_pictures,
                                                                        candidate_pictures)):
        picture = index % PICTURE_NUMBERS
        prev = frame_from_fill_stream(config, prev_words, picture)
        next = frame_from_fill_stream(config, next_words, picture)
        candidates = candidates_from_stream(config, beats, picture)
        expected += output_stream(interpolate_picture(config, prev, next, candidates))
    return case["O"], expected


@pytest.mark.parametrize("name", GENERATED_CASES)
def test_case_file_is_current(name, tmp_path):
    committed = (CASES / name).read_text()
    header = committed.splitlines()[0]
    assert header.startswith("# Generated by python3 model/make_case.py ")

    command = shlex.split(header.removeprefix("# Generated by "))
    command[0] = sys.executable
    subprocess.run(command + ["--output-dir", str(tmp_path)], cwd=REPOSITORY, check=True, capture_output=True)
    assert (tmp_path / name).read_text() == committed
    assert len(committed) < 1_000_000


@pytest.mark.parametrize("name", GENERATED_CASES)
def test_case_file_outputs_follow_from_its_inputs(name):
    outputs, expected = run_case_file((CASES / name).read_text())
    assert outputs == expected
