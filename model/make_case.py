#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

from funen_model import (BLOCK_SIZE, CHROMA_MAX, CHROMA_MIN, LUMA_MAX, LUMA_MIN, Config, Frame, bilinear_chroma,
                         bilinear_luma, blend_chroma, blend_luma, clip, interpolate_picture, pack_pixel, project_set)
from funen_ports import PICTURE_NUMBERS, case_lines, candidate_stream, fill_stream, output_stream

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"

PRESETS = {
    "picture_small": {"stripes": 2, "groups": 15, "rows": 32, "phases": [63, 22],
                      "penalties": [(0, 0, 0, 0), (8, 0, 0, 0)], "motion": "mixed"},
    "picture_edges": {"stripes": 3, "groups": 15, "rows": 64, "phases": [3],
                      "penalties": [(40, 0, 0, 1023)], "motion": "extreme"},
}
DEFAULTS = {"stripes": 1, "groups": 15, "rows": 32, "phases": [32], "penalties": [(0, 0, 0, 0)], "motion": "mixed"}

FALLBACK_SHARE = 0.2        # pixels whose best score is above THRESHOLD
BACKGROUND_MARGIN = 17      # texture beyond the frame, more than the largest motion
EXTREME_VECTORS = [(64, 48), (-64, -48), (64, -48), (-64, 48), (65, 49), (-65, -49),
                   (127, 63), (-128, -64), (127, -64), (-128, 63), (64, 0), (0, -48), (-64, 0), (0, 48)]


# TEXTURES
def texture(rng, width, height, cell, spread):
    columns = width // cell + 2
    rows = height // cell + 2
    coarse = [[rng.randrange(1024) for _ in range(columns)] for _ in range(rows)]

    field = []
    for y in range(height):
        row, fy = divmod(y, cell)
        line = []
        for x in range(width):
            column, fx = divmod(x, cell)
            top = coarse[row][column] * (cell - fx) + coarse[row][column + 1] * fx
            bottom = coarse[row + 1][column] * (cell - fx) + coarse[row + 1][column + 1] * fx
            value = (top * (cell - fy) + bottom * fy) // (cell * cell)
            line.append(clip(value + rng.randint(-spread, spread), 0, 1023))
        field.append(line)
    return field


class Rectangle:
    def __init__(self, rng, config, width, height):
        self.width = width
        self.height = height
        self.column = rng.randrange(0, config.frame_width - width)
        self.row = rng.randrange(0, config.frame_height - height)

    def local(self, column, row):
        local_column = column - self.column
        local_row = row - self.row
        if 0 <= local_column < self.width and 0 <= local_row < self.height:
            return local_column, local_row
        return None


# SCENE
class Scene:
    """A textured background and one textured object, each moving by a whole-pixel vector, over static flat areas."""

    def __init__(self, rng, config, motion):
        width = config.frame_width
        height = config.frame_height

        if motion == "extreme":
            self.background_motion = (rng.choice([-16, 16]), rng.choice([-12, 12]))
            self.object_motion = (-self.background_motion[0], rng.choice([-12, 0, 12]))
        else:
            self.background_motion = (rng.randint(-6, 6), rng.randint(-4, 4))
            self.object_motion = (rng.randint(-16, 16), rng.randint(-12, 12))

        margin = BACKGROUND_MARGIN
        self.background_luma = texture(rng, width + 2 * margin, height + 2 * margin, 4, 30)
        self.background_chroma = texture(rng, width + 2 * margin, height + 2 * margin, 8, 20)

        self.object = Rectangle(rng, config, width // 3, height // 3)
        self.object_luma = texture(rng, self.object.width, self.object.height, 3, 40)
        self.object_chroma = texture(rng, self.object.width, self.object.height, 6, 20)

        # Flat luma over textured chroma gives equal scores whose winner still shows in the chroma.
        self.flat_luma = Rectangle(rng, config, 40, 28)
        self.flat_luma_value = rng.randrange(100, 900)
        self.flat_luma_chroma = texture(rng, 40, 28, 2, 60)

        self.flat_areas = [(Rectangle(rng, config, 12, 10), 1010, 30), (Rectangle(rng, config, 12, 10), 20, 1000)]

    def sample(self, column, row, frame):
        for area, luma, chroma in self.flat_areas:
            if area.local(column, row):
                return luma, chroma, False

        position = self.flat_luma.local(column, row)
        if position:
            return self.flat_luma_value, self.flat_luma_chroma[position[1]][position[0]], False

        dx, dy = self.object_motion
        position = self.object.local(column - frame * dx, row - frame * dy)
        if position:
            return self.object_luma[position[1]][position[0]], self.object_chroma[position[1]][position[0]], True

        dx, dy = self.background_motion
        texture_column = column + BACKGROUND_MARGIN - frame * dx
        texture_row = row + BACKGROUND_MARGIN - frame * dy
        return (self.background_luma[texture_row][texture_column],
                self.background_chroma[texture_row][texture_column], True)

    def frame(self, rng, config, frame):
        pixels = []
        for row in range(config.frame_height):
            line = []
            for column in range(config.frame_width):
                luma, chroma, textured = self.sample(column, row, frame)
                if frame == 1 and textured:
                    luma = clip(luma + rng.randint(-2, 2), 0, 1023)
                line.append(pack_pixel(luma, chroma))
            pixels.append(line)
        return pixels

    @property
    def vectors(self):
        return [(4 * dx, 4 * dy) for dx, dy in (self.background_motion, self.object_motion)]


# CANDIDATES
def candidate_sets(rng, config, scene, motion):
    background, moving_object = scene.vectors
    sets = {}
    for key in config.candidate_keys():
        vectors = []
        for _ in range(3):
            draw = rng.random()
            if draw < 0.3:
                vectors.append(background)
            elif draw < 0.5:
                vectors.append(moving_object)
            elif motion == "extreme" or draw < 0.7:
                vectors.append(rng.choice(EXTREME_VECTORS))
            elif draw < 0.8:
                vectors.append((rng.randint(-128, 127), rng.randint(-64, 63)))
            elif draw < 0.85:
                vectors.append((0, 0))
            else:
                vectors.append((rng.randint(-16, 16), rng.randint(-12, 12)))
        sets[key] = tuple(vectors)
    return sets


# STATISTICS
def output_positions(config):
    for stripe in range(config.stripes):
        for y in range(config.rows):
            for x in range(config.stripe_origin(stripe), config.stripe_origin(stripe + 1)):
                yield stripe, x, y


def visible_tie(config, prev, next, candidates, decision, stripe, x, y):
    if decision.fallback:
        return False
    projected = project_set(config.phase, candidates[(stripe, y // BLOCK_SIZE, x // BLOCK_SIZE)])
    for index in range(decision.winner + 1, 4):
        if decision.scores[index] == decision.best:
            prev_offset, next_offset = projected[index]
            luma = blend_luma(config.phase, bilinear_luma(prev, x, y, prev_offset),
                              bilinear_luma(next, x, y, next_offset))
            chroma = blend_chroma(config.phase, bilinear_chroma(prev, x, y, prev_offset),
                                  bilinear_chroma(next, x, y, next_offset))
            if (luma, chroma) != (decision.luma, decision.chroma):
                return True
    return False


def summary(config, prev, next, candidates, groups):
    decisions = [decision for group in groups for decision in group]
    fallback = sum(decision.fallback for decision in decisions)
    ties = sum(visible_tie(config, prev, next, candidates, decision, *position)
               for decision, position in zip(decisions, output_positions(config)))
    clipped = sum(decision.luma in (LUMA_MIN, LUMA_MAX) or decision.chroma in (CHROMA_MIN, CHROMA_MAX)
                  for decision in decisions)
    winners = [sum(decision.winner == index for decision in decisions) for index in range(4)]
    return (f"{len(decisions)} pixels, {fallback} fall back, {ties} ties that change the output, "
            f"{clipped} at a clip limit, winners {' '.join(map(str, winners))}")


# CASE
def make_case(seed, settings):
    rng = random.Random(seed)
    lines = []
    for index, phase in enumerate(settings["phases"]):
        penalties = settings["penalties"][index % len(settings["penalties"])]
        config = Config(stripes=settings["stripes"], groups=settings["groups"], rows=settings["rows"],
                        phase=phase, penalties=penalties)

        scene = Scene(rng, config, settings["motion"])
        prev_pixels = scene.frame(rng, config, 0)
        next_pixels = scene.frame(rng, config, 1)
        prev = Frame.for_config(config, prev_pixels)
        next = Frame.for_config(config, next_pixels)
        candidates = candidate_sets(rng, config, scene, settings["motion"])
        ignored = [rng.getrandbits(128) if beat % 2 else 0 for beat in range(len(candidates))]

        # Put THRESHOLD on a best score that occurs, so that both sides of the boundary are present.
        scores = sorted(decision.best for group in interpolate_picture(config, prev, next, candidates)
                        for decision in group)
        config = replace(config, threshold=scores[int(len(scores) * (1 - FALLBACK_SHARE))])
        groups = interpolate_picture(config, prev, next, candidates)

        picture = index % PICTURE_NUMBERS
        streams = {"prev": fill_stream(config, prev_pixels, picture),
                   "next": fill_stream(config, next_pixels, picture),
                   "cand": candidate_stream(config, candidates, lambda beat: ignored[beat], picture),
                   "out": output_stream(groups)}

        lines.append(f"# Picture {index}: STRIPES {config.stripes}, GROUPS {config.groups}, ROWS {config.rows}, "
                     f"PHASE {config.phase}, THRESHOLD {config.threshold}, "
                     f"penalties {' '.join(map(str, config.penalties))}")
        lines.append(f"# Picture {index}: background moves {scene.background_motion}, "
                     f"object moves {scene.object_motion} pixels, {summary(config, prev, next, candidates, groups)}")
        lines += case_lines(config, streams)
    return lines


def command_line(arguments):
    words = ["python3", "model/make_case.py", arguments.name, "--seed", str(arguments.seed)]
    for option in ("stripes", "groups", "rows", "motion"):
        value = getattr(arguments, option)
        if value is not None:
            words += [f"--{option}", str(value)]
    for phase in arguments.phase or []:
        words += ["--phase", str(phase)]
    for penalties in arguments.penalties or []:
        words += ["--penalties", penalties]
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Write a Funen-MCI case file from the reference model.")
    parser.add_argument("name", help=f"case name, a preset ({', '.join(PRESETS)}) or a new name")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--stripes", type=int)
    parser.add_argument("--groups", type=int)
    parser.add_argument("--rows", type=int)
    parser.add_argument("--phase", type=int, action="append", help="one picture for each phase given")
    parser.add_argument("--penalties", action="append", help="PENALTY0..3 as a,b,c,d, repeated over the pictures")
    parser.add_argument("--motion", choices=["mixed", "extreme"])
    parser.add_argument("--output-dir", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()

    settings = dict(PRESETS.get(arguments.name, DEFAULTS))
    for option in ("stripes", "groups", "rows", "motion"):
        if getattr(arguments, option) is not None:
            settings[option] = getattr(arguments, option)
    if arguments.phase:
        settings["phases"] = arguments.phase
    if arguments.penalties:
        settings["penalties"] = [tuple(int(value) for value in text.split(",")) for text in arguments.penalties]

    lines = [f"# Generated by {command_line(arguments)}"] + make_case(arguments.seed, settings)
    path = arguments.output_dir / f"{arguments.name}.txt"
    path.write_text("\n".join(lines) + "\n")
    print(f"{path}: {len(lines)} lines, {path.stat().st_size} bytes", file=sys.stderr)


if __name__ == "__main__":
    main()
