#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

TILE = 64
WINDOW = 80
ANCH_BANKS = 4
BACK_BANKS = 5
DEPTH = 256
PIXELS = TILE * TILE

DEFAULT_ALPHA = 0x3
DEFAULT_BETA = 0x80
DEFAULT_COST_TABLE = [255 - 16 * i for i in range(16)]


def pixel_position(pixel):
    word, slot = divmod(pixel, 4)
    y, rest = divmod(word, 16)
    colour, b = divmod(rest, 8)
    x = 8 * b + 2 * slot + ((y + colour) & 1)
    return x, y


def anchor_location(x, y):
    colour = (x + y) & 1
    b = x // 8
    slot = (x % 8) // 2
    return (y + colour) % 4, 16 * (y // 4) + 8 * colour + b, slot


def back_location(wx, wy):
    w = wx // 5
    return (wy + 2 * w) % 5, 16 * (wy // 5) + w, wx % 5


def signed12(value):
    return ((value + 2048) & 0xFFF) - 2048


def check_pixel(u, v, cost, x, y, backward, alpha, beta, cost_table):
    """Data weight of one forward pixel, and its backward reads as bank -> address."""
    target_x = 8 * (x + 8) + u
    target_y = 8 * (y + 8) + v
    fx, ax = target_x >> 3, target_x & 7
    fy, ay = target_y >> 3, target_y & 7
    if fx < 0 or fx > WINDOW - 1 or (fx == WINDOW - 1 and ax != 0):
        return 0, {}
    if fy < 0 or fy > WINDOW - 1 or (fy == WINDOW - 1 and ay != 0):
        return 0, {}

    weights = {
        (0, 0): (8 - ax) * (8 - ay),
        (1, 0): ax * (8 - ay),
        (0, 1): (8 - ax) * ay,
        (1, 1): ax * ay,
    }
    reads = {}
    su = 0
    sv = 0
    for (dx, dy), weight in weights.items():
        if weight == 0:
            continue
        bank, address, _ = back_location(fx + dx, fy + dy)
        if bank in reads and reads[bank] != address:
            raise AssertionError("two words of one backward bank for one pixel")
        reads[bank] = address
        tap_u, tap_v = backward[fy + dy][fx + dx]
        su += weight * tap_u
        sv += weight * tap_v

    bu = su >> 6
    bv = sv >> 6
    eu = u + bu
    ev = v + bv
    e2 = eu * eu + ev * ev
    f2 = u * u + v * v
    b2 = bu * bu + bv * bv
    if 256 * e2 > alpha * (f2 + b2) + 256 * beta:
        return 0, reads
    return cost_table[cost >> 4], reads


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.forward = np.zeros((TILE, TILE, 2), dtype=np.int64)
        self.cost = self.rng.integers(0, 256, size=(TILE, TILE))
        self.backward = self.rng.integers(-64, 64, size=(WINDOW, WINDOW, 2))
        self.alpha = DEFAULT_ALPHA
        self.beta = DEFAULT_BETA
        self.cost_table = list(DEFAULT_COST_TABLE)

    def random_config(self):
        self.alpha = int(self.rng.integers(0, 256))
        self.beta = int(self.rng.integers(0, 1 << 12))
        self.cost_table = [int(c) for c in self.rng.integers(0, 256, size=16)]


def smooth_field(rng, amplitude):
    """An analytic flow field in 1/8 pixel over window coordinates."""
    terms = []
    for _ in range(2):
        slope = rng.uniform(-0.02, 0.02, size=2) * amplitude
        phase = rng.uniform(0, 2 * np.pi, size=2)
        scale = rng.uniform(14.0, 30.0, size=2)
        offset = rng.uniform(-amplitude, amplitude)
        terms.append((slope, phase, scale, offset))

    def field(wx, wy):
        values = []
        for slope, phase, scale, offset in terms:
            values.append(offset + amplitude * np.sin(wx / scale[0] + phase[0]) * np.cos(wy / scale[1] + phase[1])
                          + slope[0] * wx + slope[1] * wy)
        return np.stack(values, axis=-1)

    return field


def case_random(seed, amplitude, outliers, randomize):
    case = Case(f"random{seed}", seed)
    if randomize:
        case.random_config()
    rng = case.rng
    field = smooth_field(rng, amplitude)
    grid = np.arange(WINDOW, dtype=np.float64)
    wy, wx = np.meshgrid(grid, grid, indexing="ij")

    # backward flow b(w) = -F(w + b(w) / 8), so that the target of a source s maps back to s
    backward = -field(wx, wy)
    for _ in range(20):
        backward = -field(wx + backward[..., 0] / 8, wy + backward[..., 1] / 8)
    backward = backward + rng.normal(0, 1.0, size=backward.shape)
    case.backward = np.clip(np.rint(backward), -2048, 2047).astype(np.int64)

    forward = field(wx[8:8 + TILE, 8:8 + TILE], wy[8:8 + TILE, 8:8 + TILE])
    forward = forward + rng.normal(0, 1.0, size=forward.shape)
    chosen = rng.random((TILE, TILE)) < outliers
    forward[chosen] = rng.integers(-400, 400, size=(int(chosen.sum()), 2))
    case.forward = np.clip(np.rint(forward), -2048, 2047).astype(np.int64)
    return case


def case_window(seed):
    case = Case("window", seed)
    rng = case.rng
    edges = [0, 632, 633, -1, 631, 624, 625, 639, 640, 1, 7, 8, -8, 4, 628]
    for pixel in range(PIXELS):
        x, y = pixel_position(pixel)
        if pixel % 4 == 3:
            target_x = int(rng.integers(0, 633))
        else:
            target_x = edges[(pixel // 4) % len(edges)]
        target_y = edges[(pixel // (4 * len(edges)) + pixel) % len(edges)]
        case.forward[y, x, 0] = target_x - 8 * (x + 8)
        case.forward[y, x, 1] = target_y - 8 * (y + 8)
    case.backward = case.rng.integers(-2048, 2048, size=(WINDOW, WINDOW, 2))
    case.alpha = 255
    case.beta = (1 << 24) - 1
    return case


def case_straddle(seed):
    case = Case("straddle", seed)
    rng = case.rng
    for pixel in range(PIXELS):
        x, y = pixel_position(pixel)
        column = 5 * int(rng.integers(0, 15)) + 4
        if pixel % 2 == 0:
            row = 20 if (pixel // 2) % 2 == 0 else 40
            frac_y = 4
            frac_x = 4
        else:
            row = int(rng.integers(0, 79))
            frac_y = int(rng.integers(0, 8))
            frac_x = int(rng.integers(1, 8))
        case.forward[y, x, 0] = 8 * column + frac_x - 8 * (x + 8)
        case.forward[y, x, 1] = 8 * row + frac_y - 8 * (y + 8)
    case.backward = rng.integers(-40, 41, size=(WINDOW, WINDOW, 2))
    case.alpha = 40
    case.beta = 40000
    return case


def case_threshold(seed, alpha, beta):
    """Backward values chosen so that the sides of the rejection test are equal or nearly so.

    Every target is a whole window pixel of its own, so its backward value is free.
    """
    case = Case(f"threshold_a{alpha}_b{beta}", seed)
    case.alpha = alpha
    case.beta = beta
    rng = case.rng
    backward = rng.integers(-2048, 2048, size=(WINDOW, WINDOW, 2))
    permutations = {}
    solutions = {}
    counts = {"equal": 0, "above": 0, "below": 0}
    for pixel in range(PIXELS):
        x, y = pixel_position(pixel)
        target_x, target_y = block_target(x, y, rng, permutations)
        u = 8 * (target_x - x - 8)
        v = 8 * (target_y - y - 8)
        case.forward[y, x] = (u, v)
        wanted = [0, 1, -1, 256, -256, 0, 3][pixel % 7]
        key = (u, v, wanted)
        if key not in solutions:
            solutions[key] = nearest_margin(u, v, alpha, beta, wanted)
        choices, margin = solutions[key]
        bu, bv = choices[int(rng.integers(0, len(choices)))]
        counts["equal" if margin == 0 else ("above" if margin > 0 else "below")] += 1
        backward[target_y, target_x] = (bu, bv)
    case.backward = backward
    case.notes = counts
    return case


def block_target(x, y, rng, permutations):
    """Targets permuted within 4x4 blocks: short flows, and no two pixels share a target."""
    block = (x // 4, y // 4)
    if block not in permutations:
        permutations[block] = rng.permutation(16)
    position = int(permutations[block][4 * (y % 4) + x % 4])
    return 8 + 4 * block[0] + position % 4, 8 + 4 * block[1] + position // 4


def nearest_margin(u, v, alpha, beta, wanted):
    """Backward values whose margin 256 e2 - alpha (f2 + b2) - 256 beta is nearest to wanted."""
    values = np.arange(-384, 384, dtype=np.int64)
    bu, bv = np.meshgrid(values, values, indexing="ij")
    margin = (256 * ((u + bu) ** 2 + (v + bv) ** 2)
              - alpha * (u * u + v * v + bu * bu + bv * bv) - 256 * beta)
    error = np.abs(margin - wanted)
    where = np.argwhere(error == error.min())
    choices = [(int(bu[i, j]), int(bv[i, j])) for i, j in where[:64]]
    return choices, int(margin[tuple(where[0])])


def case_extreme(seed, beta):
    case = Case(f"extreme_b{beta}", seed)
    rng = case.rng
    extremes = np.array([-2048, 2047])
    forward = rng.integers(-300, 300, size=(TILE, TILE, 2))
    chosen = rng.random((TILE, TILE, 2)) < 0.3
    forward[chosen] = extremes[rng.integers(0, 2, size=int(chosen.sum()))]
    case.forward = forward
    case.backward = extremes[rng.integers(0, 2, size=(WINDOW, WINDOW, 2))]
    case.alpha = 255
    case.beta = beta
    return case


def run_check(case):
    anchor_in = np.zeros((ANCH_BANKS, DEPTH), dtype=object)
    back = np.zeros((BACK_BANKS, DEPTH), dtype=object)
    anchor_out = np.zeros((ANCH_BANKS, DEPTH), dtype=object)
    reads = []
    stats = {"outside": 0, "rejected": 0, "kept": 0, "taps": 0}

    for wy in range(WINDOW):
        for wx in range(WINDOW):
            bank, address, slot = back_location(wx, wy)
            u, v = (int(value) for value in case.backward[wy, wx])
            back[bank, address] |= ((u & 0xFFF) | ((v & 0xFFF) << 12)) << (24 * slot)

    backward = [[(int(case.backward[wy, wx, 0]), int(case.backward[wy, wx, 1]))
                 for wx in range(WINDOW)] for wy in range(WINDOW)]

    for pixel in range(PIXELS):
        x, y = pixel_position(pixel)
        u, v = (signed12(int(value)) for value in case.forward[y, x])
        cost = int(case.cost[y, x])
        bank, address, slot = anchor_location(x, y)
        flow = (u & 0xFFF) | ((v & 0xFFF) << 12)
        anchor_in[bank, address] |= (flow | (cost << 24)) << (32 * slot)
        weight, taps = check_pixel(u, v, cost, x, y, backward, case.alpha, case.beta, case.cost_table)
        anchor_out[bank, address] |= (flow | (weight << 24)) << (32 * slot)
        mask = 0
        addresses = 0
        for tap_bank, tap_address in taps.items():
            mask |= 1 << tap_bank
            addresses |= tap_address << (8 * tap_bank)
        reads.append((mask << 40) | addresses)
        if not taps:
            stats["outside"] += 1
        elif weight == 0:
            stats["rejected"] += 1
        else:
            stats["kept"] += 1
        stats["taps"] += len(taps)
    return anchor_in, back, anchor_out, reads, stats


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, folder, corrupt):
    anchor_in, back, anchor_out, reads, stats = run_check(case)
    if corrupt:
        # one wrong data weight in the expected image, to see the testbench fail
        anchor_out[2, 77] ^= 1 << (32 * 1 + 24)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "anchor_in.hex"), anchor_in.flatten(), 32)
    write_lines(os.path.join(folder, "back.hex"), back.flatten(), 32)
    write_lines(os.path.join(folder, "anchor_out.hex"), anchor_out.flatten(), 32)
    write_lines(os.path.join(folder, "reads.hex"), reads, 12)
    table = 0
    for index, entry in enumerate(case.cost_table):
        table |= entry << (8 * index)
    config = (case.alpha << 152) | (case.beta << 128) | table
    write_lines(os.path.join(folder, "config.hex"), [config], 40)
    return stats


def build_cases():
    cases = [
        case_random(1, 40.0, 0.10, False),
        case_random(2, 200.0, 0.25, True),
        case_random(3, 12.0, 0.05, True),
        case_window(4),
        case_straddle(5),
        case_threshold(6, DEFAULT_ALPHA, 509),
        case_threshold(7, 200, 5000),
        case_threshold(8, 0, 50),
        case_threshold(9, 255, 1000),
        case_extreme(10, (1 << 24) - 1),
        case_extreme(11, 0),
    ]
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the case folders")
    parser.add_argument("--corrupt", default="", help="case whose expected image gets one wrong weight")
    args = parser.parse_args()

    names = []
    for case in build_cases():
        stats = write_case(case, os.path.join(args.out, case.name), case.name == args.corrupt)
        names.append(case.name)
        extra = getattr(case, "notes", None)
        line = (f"{case.name}: alpha {case.alpha} beta {case.beta} kept {stats['kept']} "
                f"rejected {stats['rejected']} outside {stats['outside']} reads {stats['taps']}")
        if extra:
            line += " margins " + " ".join(f"{key} {value}" for key, value in extra.items())
        print(line)
    if args.corrupt and args.corrupt not in names:
        sys.exit(f"no case named {args.corrupt}")
    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
