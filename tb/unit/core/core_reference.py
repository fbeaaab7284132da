#!/usr/bin/env python3
"""Tiles for the core unit testbench, with their expected banks from the project reference model."""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import ofr_model  # noqa: E402

TILE = 64
OUTER = 3
INNER = 5

K = 8
EDGE_THR = 0x400
GRAD_TABLE = [15 - i for i in range(16)]
COST_TABLE = [255 - 16 * i for i in range(16)]


def clamp(value, low, high):
    return max(low, min(high, value))


def field(value, bits):
    return value & ((1 << bits) - 1)


def run(tile):
    config = ofr_model.Config(k=K, edge_thr=EDGE_THR, grad_table=tuple(GRAD_TABLE))
    u = np.array(tile["u"], dtype=np.int64)
    v = np.array(tile["v"], dtype=np.int64)
    anchor_u = u.copy()
    anchor_v = v.copy()
    wd = np.array(tile["wd"], dtype=np.int64)
    ix = np.array(tile["ix"], dtype=np.int64)
    iy = np.array(tile["iy"], dtype=np.int64)
    for _ in range(OUTER):
        we, ws = ofr_model.edge_pass(u, v, wd, ix, iy, config)
        for _ in range(INNER):
            u, v = ofr_model.sor_iteration(u, v, anchor_u, anchor_v, wd, we, ws, config.k)
    return u.tolist(), v.tolist(), we.tolist(), ws.tolist()


def work_image(u, v, we, ws):
    banks = [[0] * 64 for _ in range(8)]
    for y in range(TILE):
        for color in range(2):
            for k in range(4):
                word = 0
                for s in range(8):
                    x = 16 * k + 2 * s + (y + color) % 2
                    pixel = field(u[y][x], 12) | field(v[y][x], 12) << 12 | we[y][x] << 24 | ws[y][x] << 28
                    word |= pixel << (32 * s)
                banks[4 * color + y % 4][4 * (y // 4) + k] = word
    return banks


def anchor_image(tile, top):
    banks = [[0] * 256 for _ in range(4)]
    for y in range(TILE):
        for color in range(2):
            for b in range(8):
                word = 0
                for t in range(4):
                    x = 8 * b + 2 * t + (y + color) % 2
                    pixel = field(tile["au"][y][x], 12) | field(tile["av"][y][x], 12) << 12 | top[y][x] << 24
                    word |= pixel << (32 * t)
                banks[(y + color) % 4][16 * (y // 4) + 8 * color + b] = word
    return banks


def grad_image(tile):
    banks = [[0] * 256 for _ in range(2)]
    for y in range(TILE):
        for b in range(8):
            word = 0
            for i in range(8):
                x = 8 * b + i
                word |= (field(tile["ix"][y][x], 8) | field(tile["iy"][y][x], 8) << 8) << (16 * i)
            banks[y % 2][8 * (y // 2) + b] = word
    return banks


def make_tile(kind, rng):
    if kind == "uniform":
        u = [[40] * TILE for _ in range(TILE)]
        v = [[-24] * TILE for _ in range(TILE)]
        u[30][31] = 400
        wd = [[COST_TABLE[4]] * TILE for _ in range(TILE)]
        wd[30][31] = 0
        ix = [[rng.randrange(-128, 128) for _ in range(TILE)] for _ in range(TILE)]
        iy = [[rng.randrange(-128, 128) for _ in range(TILE)] for _ in range(TILE)]
    elif kind == "extreme":
        u = [[rng.choice((-2048, 2047, rng.randrange(-2048, 2048))) for _ in range(TILE)] for _ in range(TILE)]
        v = [[rng.choice((-2048, 2047, rng.randrange(-2048, 2048))) for _ in range(TILE)] for _ in range(TILE)]
        wd = [[0 if rng.random() < 0.5 else COST_TABLE[rng.randrange(16)] for _ in range(TILE)]
              for _ in range(TILE)]
        ix = [[rng.choice((-128, 127, -121, 120, rng.randrange(-128, 128))) for _ in range(TILE)]
              for _ in range(TILE)]
        iy = [[rng.choice((-128, 127, -121, 120, rng.randrange(-128, 128))) for _ in range(TILE)]
              for _ in range(TILE)]
    else:
        u = [[clamp(3 * x - 2 * y + rng.randrange(-40, 41), -2048, 2047) for x in range(TILE)]
             for y in range(TILE)]
        v = [[clamp(-x + 4 * y - 60 + rng.randrange(-40, 41), -2048, 2047) for x in range(TILE)]
             for y in range(TILE)]
        for _ in range(60):
            y, x = rng.randrange(TILE), rng.randrange(TILE)
            u[y][x] = rng.randrange(-2048, 2048)
            v[y][x] = rng.randrange(-2048, 2048)
        wd = [[0 if rng.random() < 0.15 else COST_TABLE[rng.randrange(16)] for _ in range(TILE)]
              for _ in range(TILE)]
        ix = [[rng.randrange(-128, 128) for _ in range(TILE)] for _ in range(TILE)]
        iy = [[rng.randrange(-128, 128) for _ in range(TILE)] for _ in range(TILE)]
    cost = [[rng.randrange(256) for _ in range(TILE)] for _ in range(TILE)]
    return {"u": u, "v": v, "au": [row[:] for row in u], "av": [row[:] for row in v],
            "wd": wd, "ix": ix, "iy": iy, "cost": cost}


def write_hex(path, banks, bits):
    digits = bits // 4
    with open(path, "w") as out:
        for bank in banks:
            for word in bank:
                out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path, help="folder for the images")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    with open(args.out / "config.hex", "w") as out:
        out.write(f"{K:x}\n{EDGE_THR:x}\n")
        out.write("".join(f"{entry:x}" for entry in reversed(GRAD_TABLE)) + "\n")

    for index, kind in enumerate(("random", "uniform", "extreme")):
        tile = make_tile(kind, rng)
        prefix = args.out / f"tile{index}"
        zero = [[0] * TILE for _ in range(TILE)]
        write_hex(f"{prefix}_work.hex", work_image(tile["u"], tile["v"], zero, zero), 256)
        write_hex(f"{prefix}_anch_load.hex", anchor_image(tile, tile["cost"]), 128)
        write_hex(f"{prefix}_anch_check.hex", anchor_image(tile, tile["wd"]), 128)
        write_hex(f"{prefix}_grad.hex", grad_image(tile), 128)
        back = [[rng.getrandbits(120) for _ in range(256)] for _ in range(5)]
        write_hex(f"{prefix}_back.hex", back, 128)
        u, v, we, ws = run(tile)
        write_hex(f"{prefix}_expect.hex", work_image(u, v, we, ws), 256)
        changed = sum(1 for y in range(TILE) for x in range(TILE) if u[y][x] != tile["au"][y][x])
        print(f"{prefix.name}: {kind}, {changed} of 4096 pixels moved in u")


if __name__ == "__main__":
    main()
