#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import numpy as np

import ofr_model as model
from ofr_model import TILE, WINDOW, MARGIN, Config, Tile

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Draw:
    """Integer draws built on random() alone, whose sequence Python keeps stable across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def plane(self, size, low, high):
        values = [self.integer(low, high) for _ in range(size * size)]
        return np.array(values, dtype=np.int64).reshape(size, size)


def clamp_flow(plane):
    return np.clip(plane, model.FLOW_MIN, model.FLOW_MAX)


class Motion:
    """Smooth flow in 1/8 pixel over window coordinates, evaluated in integers only."""

    def __init__(self, draw, objects, object_speed, background_speed):
        self.base = (draw.integer(-background_speed, background_speed),
                     draw.integer(-background_speed, background_speed))
        self.slopes = tuple(draw.integer(-8, 8) for _ in range(4))
        self.bumps = []
        for _ in range(2):
            self.bumps.append((draw.integer(0, WINDOW - 1), draw.integer(0, WINDOW - 1),
                               draw.integer(12, 30),
                               draw.integer(-24, 24), draw.integer(-24, 24)))
        self.objects = []
        for _ in range(objects):
            self.objects.append((draw.integer(4, WINDOW - 5), draw.integer(4, WINDOW - 5),
                                 draw.integer(6, 20), draw.integer(6, 20),
                                 draw.integer(-object_speed, object_speed),
                                 draw.integer(-object_speed, object_speed),
                                 tuple(draw.integer(-4, 4) for _ in range(4))))

    def label(self, wx, wy):
        label = np.full(np.shape(wx), -1, dtype=np.int64)
        for index, (cx, cy, rx, ry, _, _, _) in enumerate(self.objects):
            dx = wx - cx
            dy = wy - cy
            inside = dx * dx * ry * ry + dy * dy * rx * rx <= rx * rx * ry * ry
            label = np.where(inside, index, label)
        return label

    def background(self, wx, wy):
        dx = wx - WINDOW // 2
        dy = wy - WINDOW // 2
        u = self.base[0] + (self.slopes[0] * dx + self.slopes[1] * dy) // 16
        v = self.base[1] + (self.slopes[2] * dx + self.slopes[3] * dy) // 16
        for cx, cy, radius, amplitude_u, amplitude_v in self.bumps:
            distance = (wx - cx) ** 2 + (wy - cy) ** 2
            profile = np.maximum(0, radius * radius - distance)
            u = u + amplitude_u * profile // (radius * radius)
            v = v + amplitude_v * profile // (radius * radius)
        return u, v

    def at(self, wx, wy):
        u, v = self.background(wx, wy)
        label = self.label(wx, wy)
        for index, (cx, cy, _, _, object_u, object_v, slopes) in enumerate(self.objects):
            inside = label == index
            own_u = object_u + (slopes[0] * (wx - cx) + slopes[1] * (wy - cy)) // 16
            own_v = object_v + (slopes[2] * (wx - cx) + slopes[3] * (wy - cy)) // 16
            u = np.where(inside, own_u, u)
            v = np.where(inside, own_v, v)
        return u, v

    def backward(self):
        wx, wy = window_grid()
        here_u, here_v = self.background(wx, wy)
        source_u, source_v = self.background(wx - ((here_u + 4) >> 3), wy - ((here_v + 4) >> 3))
        backward_u = -source_u
        backward_v = -source_v

        # objects moved to their targets, later ones on top
        reach = 48
        sy, sx = np.mgrid[-reach:WINDOW + reach, -reach:WINDOW + reach]
        sx = sx.astype(np.int64)
        sy = sy.astype(np.int64)
        label = self.label(sx, sy)
        flow_u, flow_v = self.at(sx, sy)
        target_x = sx + ((flow_u + 4) >> 3)
        target_y = sy + ((flow_v + 4) >> 3)
        for index in range(len(self.objects)):
            moved = ((label == index) & (target_x >= 0) & (target_x < WINDOW)
                     & (target_y >= 0) & (target_y < WINDOW))
            for row, column in zip(*np.nonzero(moved)):
                backward_u[target_y[row, column], target_x[row, column]] = -flow_u[row, column]
                backward_v[target_y[row, column], target_x[row, column]] = -flow_v[row, column]
        return backward_u, backward_v


def window_grid():
    wy, wx = np.mgrid[0:WINDOW, 0:WINDOW]
    return wx.astype(np.int64), wy.astype(np.int64)


def tile_grid():
    y, x = np.mgrid[0:TILE, 0:TILE]
    return x.astype(np.int64), y.astype(np.int64)


def skewed_cost(draw):
    first = draw.plane(TILE, 0, 255)
    second = draw.plane(TILE, 0, 255)
    return (first * second) >> 8


def scene_gradients(draw, motion):
    x, y = tile_grid()
    label = motion.label(x + MARGIN, y + MARGIN)
    ix = draw.plane(TILE, -10, 10)
    iy = draw.plane(TILE, -10, 10)

    # object outlines carry strong image gradients
    strong = draw.plane(TILE, 48, 128)
    sign = np.where(draw.plane(TILE, 0, 1) == 1, 1, -1)
    edge_east = np.zeros((TILE, TILE), dtype=bool)
    edge_south = np.zeros((TILE, TILE), dtype=bool)
    edge_east[:, :-1] = label[:, 1:] != label[:, :-1]
    edge_south[:-1, :] = label[1:, :] != label[:-1, :]
    ix = np.where(edge_east, sign * strong, ix)
    iy = np.where(edge_south, -sign * strong, iy)

    # scattered texture, including the -128 end of the range
    texture = draw.plane(TILE, 0, 99)
    ix = np.where(texture < 4, draw.plane(TILE, -128, 127), ix)
    iy = np.where(texture > 95, draw.plane(TILE, -128, 127), iy)
    ix = np.where(texture == 50, -128, ix)
    return np.clip(ix, -128, 127), np.clip(iy, -128, 127)


def scene_tile(seed, objects=3, object_speed=320, background_speed=48, occlusions=3):
    draw = Draw(seed)
    motion = Motion(draw, objects, object_speed, background_speed)
    tile = Tile()

    # forward flow
    x, y = tile_grid()
    forward_u, forward_v = motion.at(x + MARGIN, y + MARGIN)
    tile.forward_u = clamp_flow(forward_u + draw.plane(TILE, -2, 2))
    tile.forward_v = clamp_flow(forward_v + draw.plane(TILE, -2, 2))
    tile.cost = skewed_cost(draw)

    # backward flow
    wx, wy = window_grid()
    backward_u, backward_v = motion.backward()
    backward_u = backward_u + draw.plane(WINDOW, -2, 2)
    backward_v = backward_v + draw.plane(WINDOW, -2, 2)

    # occluded patches move with an unrelated motion
    for _ in range(occlusions):
        left = draw.integer(0, WINDOW - 12)
        top = draw.integer(0, WINDOW - 12)
        width = draw.integer(5, 12)
        height = draw.integer(5, 12)
        patch_u = draw.integer(-320, 320)
        patch_v = draw.integer(-320, 320)
        inside = (wx >= left) & (wx < left + width) & (wy >= top) & (wy < top + height)
        backward_u = np.where(inside, patch_u + draw.plane(WINDOW, -4, 4), backward_u)
        backward_v = np.where(inside, patch_v + draw.plane(WINDOW, -4, 4), backward_v)
    tile.backward_u = clamp_flow(backward_u)
    tile.backward_v = clamp_flow(backward_v)

    tile.ix, tile.iy = scene_gradients(draw, motion)
    return tile


# configurations

RESET = Config()

SHARP = Config(
    k=15,
    alpha=0x08,
    beta=0x40,
    edge_thr=0x200,
    cost_table=(240, 224, 200, 180, 160, 140, 120, 100, 80, 64, 48, 32, 16, 8, 4, 0),
    grad_table=(15, 15, 14, 12, 10, 8, 6, 4, 3, 2, 1, 1, 0, 0, 0, 0),
)

LOOSE = Config(
    k=0,
    alpha=0x40,
    beta=0x1000,
    edge_thr=0x1FFFFFF,
    cost_table=(1, 255, 128, 64, 200, 3, 90, 17, 250, 0, 33, 180, 7, 99, 140, 255),
    grad_table=(1, 15, 0, 7, 3, 12, 9, 5, 15, 2, 11, 6, 8, 4, 13, 10),
)

NEW = Config(
    k=12,
    alpha=0x10,
    beta=0x200,
    edge_thr=0x100,
    cost_table=tuple(200 - 12 * i for i in range(16)),
    grad_table=tuple(range(16)),
)


def uniform_tile(sign):
    """Three bands, each uniform, with zero links between them."""
    tile = Tile()
    far_top, slow_top = 21, 43

    near = 64 * sign
    far = 2047 if sign > 0 else -2048
    slow = 5 * sign
    rows = np.arange(TILE)[:, None] * np.ones((1, TILE), dtype=np.int64)
    value = np.where(rows < far_top, near, np.where(rows < slow_top, far, slow))
    tile.forward_u = value.copy()
    tile.forward_v = value.copy()
    tile.cost = np.where(rows < slow_top, 0, 255)

    # near bands sample window rows 0 to 36, slow bands rows 50 to 72
    window_rows = np.arange(WINDOW)[:, None] * np.ones((1, WINDOW), dtype=np.int64)
    backward = np.where(window_rows < 44, -near, -slow)
    tile.backward_u = backward.copy()
    tile.backward_v = backward.copy()

    # index 15 selects a zero link, because the far band has no data weight and is never cut
    tile.iy[far_top - 1, :] = 127
    tile.iy[slow_top - 1, :] = -128
    return tile


UNIFORM = Config(k=15, cost_table=(245,) + RESET.cost_table[1:])


OUTLIER_X = 29
OUTLIER_Y = 34


def outlier_tile():
    tile = Tile()
    tile.forward_u[:, :] = 40
    tile.forward_u[OUTLIER_Y, OUTLIER_X] = 400
    tile.backward_u[:, :] = -40
    return tile


def straddle_tile(seed):
    """Every target straddles two backward words (window column 5w + 4) and two rows."""
    draw = Draw(seed)
    tile = Tile()
    x, y = tile_grid()

    column = np.where(y < 32, 4, 4 + 5 * ((x + 2 * y) % 15))
    column_fraction = np.where(y < 32, 4, 1 + (3 * x + y) % 7)
    row = np.where(x % 2 == 0, 20, 40)
    row_fraction = np.where(y < 32, 4, 1 + (x + 5 * y) % 7)
    tile.forward_u = 8 * column + column_fraction - 8 * (x + MARGIN)
    tile.forward_v = 8 * row + row_fraction - 8 * (y + MARGIN)
    tile.cost = skewed_cost(draw)

    motion = Motion(draw, objects=2, object_speed=200, background_speed=200)
    wx, wy = window_grid()
    backward_u, backward_v = motion.at(wx, wy)
    tile.backward_u = clamp_flow(backward_u + draw.plane(WINDOW, -8, 8))
    tile.backward_v = clamp_flow(backward_v + draw.plane(WINDOW, -8, 8))
    tile.ix = draw.plane(TILE, -40, 40)
    tile.iy = draw.plane(TILE, -40, 40)
    return tile


STRADDLE = Config(alpha=0xFF, beta=0x400)


def window_edges_tile(seed):
    """Targets at window coordinates 0, 79.0, 79.125, -0.125 and one inside, in both axes."""
    draw = Draw(seed)
    tile = Tile()
    x, y = tile_grid()
    targets = np.array([0, 632, 633, -1, 0], dtype=np.int64)
    column = (x + 2 * y) % 5
    row = (x // 2 + y) % 5
    inside_x = 8 * (x + MARGIN) + 12
    inside_y = 8 * (y + MARGIN) - 20
    target_x = np.where(column == 4, inside_x, targets[column])
    target_y = np.where(row == 4, inside_y, targets[row])
    tile.forward_u = target_x - 8 * (x + MARGIN)
    tile.forward_v = target_y - 8 * (y + MARGIN)
    tile.cost = skewed_cost(draw)
    tile.backward_u = draw.plane(WINDOW, -600, 600)
    tile.backward_v = draw.plane(WINDOW, -600, 600)
    tile.ix = draw.plane(TILE, -60, 60)
    tile.iy = draw.plane(TILE, -60, 60)
    return tile


# BETA at its maximum accepts every target inside the window, so the confidence
# shows the window rule alone
WINDOW_EDGES = Config(alpha=0, beta=0xFFFFFF)


DEN0 = Config(cost_table=(0,) * 16, grad_table=(0,) * 16)


def den1_tile(seed):
    """Upper half wd = 1 without links, lower half wd = 0 with one link of weight 1 a pixel."""
    draw = Draw(seed)
    tile = Tile()
    x, y = tile_grid()
    lower = y >= TILE // 2

    tile.forward_u = np.where(lower, draw.plane(TILE, -2048, 2047), draw.plane(TILE, -64, 64))
    tile.forward_v = np.where(lower, draw.plane(TILE, -2048, 2047), draw.plane(TILE, -64, 64))
    tile.cost = np.where(lower, 255, draw.plane(TILE, 0, 15))
    tile.backward_u = draw.plane(WINDOW, -64, 64)
    tile.backward_v = draw.plane(WINDOW, -64, 64)

    # horizontal pairs (2i, 2i + 1) joined by the east link of the even pixel
    tile.ix = np.where(lower & (x % 2 == 0), draw.plane(TILE, 8, 15), draw.plane(TILE, -7, 7))
    tile.iy = draw.plane(TILE, -7, 7)
    return tile


DEN1 = Config(
    alpha=0,
    beta=0xFFFFFF,
    cost_table=(1,) + (0,) * 15,
    grad_table=(0, 1) + (0,) * 14,
)


def saturate_tile(seed):
    """Checkerboard of flows near opposite ends of the range, swapped in alternate 8x8 blocks."""
    draw = Draw(seed)
    tile = Tile()
    x, y = tile_grid()
    high = ((x + y) % 2) == ((x // 8 + y // 8) % 2)
    tile.forward_u = np.where(high, draw.plane(TILE, 1900, 2047), draw.plane(TILE, -2048, -1900))
    tile.forward_v = np.where(high, draw.plane(TILE, -2048, -1900), draw.plane(TILE, 1900, 2047))
    tile.cost = skewed_cost(draw)
    tile.backward_u = draw.plane(WINDOW, -64, 64)
    tile.backward_v = draw.plane(WINDOW, -64, 64)
    tile.ix = draw.plane(TILE, -7, 7)
    tile.iy = draw.plane(TILE, -7, 7)
    return tile


SATURATE = Config(k=15)


CASES = (
    ("random0", lambda: scene_tile(1000), RESET,
     "smooth random flow with occlusions, reset configuration"),
    ("random1", lambda: scene_tile(1001, objects=4), RESET,
     "as random0 with another seed and four objects"),
    ("random2", lambda: scene_tile(1002), SHARP,
     "random flow, K = 15, tight check, low edge threshold, graded tables"),
    ("random3", lambda: scene_tile(1003, objects=2), LOOSE,
     "random flow, K = 0, loose check, EDGE_THR at its maximum, unordered tables"),
    ("straddle", lambda: straddle_tile(2000), STRADDLE,
     "every target straddles two backward words and two rows (window column 5w + 4), "
     "rows 0 to 31 as column 4.5 with rows 20.5 and 40.5 alternating"),
    ("uniform_pos", lambda: uniform_tile(1), UNIFORM,
     "bands of u = v = 64 (wd 245), 2047 (wd 0) and 5 (wd 15), K = 15, returned exactly"),
    ("uniform_neg", lambda: uniform_tile(-1), UNIFORM,
     "bands of u = v = -64, -2048 and -5, returned exactly"),
    ("outlier", outlier_tile, RESET,
     f"u = 40 with u = 400 at x = {OUTLIER_X}, y = {OUTLIER_Y}, every output within 1 LSB of 40"),
    ("window_edges", lambda: window_edges_tile(3000), WINDOW_EDGES,
     "targets at window coordinates 0, 79.0, 79.125 and -0.125 in both axes"),
    ("den0", lambda: scene_tile(4000), DEN0,
     "zero cost and gradient tables, so den is 0 everywhere, returned exactly"),
    ("den1", lambda: den1_tile(4001), DEN1,
     "den 1 everywhere, from wd = 1 without links in the upper half and from links of 1 "
     "between pixel pairs in the lower half"),
    ("saturate", lambda: saturate_tile(5000), SATURATE,
     "flows near both ends of the range beside the opposite end, K = 15"),
    ("config_old", lambda: scene_tile(6000), RESET,
     "tile on the reset configuration"),
    ("config_new", lambda: scene_tile(6000), NEW,
     "the same tile on another configuration"),
    ("zero", Tile, RESET,
     "all-zero input"),
)


def build(name):
    for case_name, make_tile, config, _ in CASES:
        if case_name == name:
            return make_tile(), config
    raise KeyError(name)


def statistics(tile, result):
    changed = np.count_nonzero(
        (model.interior(result.u) != model.interior(tile.forward_u))
        | (model.interior(result.v) != model.interior(tile.forward_v)))
    return {
        "out of window": int(np.count_nonzero(result.check.out_of_window)),
        "rejected": int(np.count_nonzero(result.check.rejected)),
        "saturated high": result.saturated_high,
        "saturated low": result.saturated_low,
        "den": f"{result.den_min} to {result.den_max}",
        "changed": int(changed),
    }


def write_case(directory, tile, config):
    directory.mkdir(parents=True, exist_ok=True)
    result = model.run_tile(tile, config)
    model.write_hex(directory / "config.hex", config.registers(), 8)
    model.write_hex(directory / "flow.hex", model.flow_beats(tile), model.FLOW_DIGITS)
    model.write_hex(directory / "grad.hex", model.grad_beats(tile), model.GRAD_DIGITS)
    model.write_hex(directory / "out.hex", model.out_beats(result.u, result.v, result.wd),
                    model.OUT_DIGITS)
    return result


README_HEAD = """\
Test cases
==========

These cases are generated by ``model/gen_cases.py`` and must not be edited. Run
``python3 model/gen_cases.py`` to write them again, and ``python3 model/test_model.py`` to check
them against the reference model.

Each case is a folder with four files of hexadecimal words, one word a line, most significant
digit first, which ``$readmemh`` reads directly.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``config.hex``
     - 10
     - 32-bit register values of SOR, ALPHA, BETA, EDGE_THR, COST_TABLE0 to 3 and GRAD_TABLE0 to 1
   * - ``flow.hex``
     - 1312
     - 256-bit beats of the flow stream, forward then backward
   * - ``grad.hex``
     - 512
     - 128-bit beats of the gradient stream
   * - ``out.hex``
     - 392
     - 256-bit beats expected on the output stream

The counts below come from the model. Out of window and rejected count the pixels of the
whole 64 x 64 tile that the check gave a data weight of 0. Saturated counts the updates of one
component (u or v) that were clamped high or low over the fifteen iterations, den is the range
seen by the updates, and changed counts the 56 x 56 output pixels that differ from the input.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Out of window
     - Rejected
     - Saturated high, low
     - den
     - Changed
"""


def write_readme(path, rows):
    lines = [README_HEAD]
    for name, description, numbers in rows:
        lines.append(f"   * - ``{name}``\n")
        lines.append(f"     - {description}\n")
        lines.append(f"     - {numbers['out of window']}\n")
        lines.append(f"     - {numbers['rejected']}\n")
        lines.append(f"     - {numbers['saturated high']}, {numbers['saturated low']}\n")
        lines.append(f"     - {numbers['den']}\n")
        lines.append(f"     - {numbers['changed']}\n")
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    rows = []
    for name, make_tile, config, description in CASES:
        tile = make_tile()
        result = write_case(arguments.output / name, tile, config)
        numbers = statistics(tile, result)
        rows.append((name, description, numbers))
        print(f"{name:13s} " + ", ".join(f"{key} {value}" for key, value in numbers.items()))
    write_readme(arguments.output / "README.rst", rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
