#!/usr/bin/env python3
"""Tiles and expected bank images for the core unit testbench."""

import argparse
import pathlib
import random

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


def grad_index(g):
    return min(abs(g), 127) >> 3


def edge_pass(tile, we, ws):
    u, v, wd, ix, iy = tile["u"], tile["v"], tile["wd"], tile["ix"], tile["iy"]
    for y in range(TILE):
        for x in range(TILE):
            east = 0
            if x < TILE - 1:
                du = u[y][x + 1] - u[y][x]
                dv = v[y][x + 1] - v[y][x]
                cut = du * du + dv * dv > EDGE_THR and wd[y][x] != 0 and wd[y][x + 1] != 0
                east = 0 if cut else GRAD_TABLE[grad_index(ix[y][x])]
            south = 0
            if y < TILE - 1:
                du = u[y + 1][x] - u[y][x]
                dv = v[y + 1][x] - v[y][x]
                cut = du * du + dv * dv > EDGE_THR and wd[y][x] != 0 and wd[y + 1][x] != 0
                south = 0 if cut else GRAD_TABLE[grad_index(iy[y][x])]
            we[y][x] = east
            ws[y][x] = south


def relax(tile, we, ws, color):
    u, v, au, av, wd = tile["u"], tile["v"], tile["au"], tile["av"], tile["wd"]
    for y in range(TILE):
        for x in range(TILE):
            if (x + y) % 2 != color:
                continue
            links = []
            if y > 0:
                links.append((ws[y - 1][x], u[y - 1][x], v[y - 1][x]))
            if y < TILE - 1:
                links.append((ws[y][x], u[y + 1][x], v[y + 1][x]))
            if x > 0:
                links.append((we[y][x - 1], u[y][x - 1], v[y][x - 1]))
            if x < TILE - 1:
                links.append((we[y][x], u[y][x + 1], v[y][x + 1]))
            den = wd[y][x] + sum(link[0] for link in links)
            if den == 0:
                continue
            r = (1 << 20) // den
            terms = [(wd[y][x], au[y][x], av[y][x])] + links
            for component, flow in ((0, u), (1, v)):
                own = flow[y][x]
                total = 0
                for weight, qu, qv in terms:
                    n = (weight * r) >> 3
                    other = qu if component == 0 else qv
                    total += (n * (other - own)) >> 13
                t = (16 + K) * total
                delta = (t + 128) >> 8 if t >= 0 else -((-t + 128) >> 8)
                flow[y][x] = clamp(own + delta, -2048, 2047)


def run(tile):
    we = [[0] * TILE for _ in range(TILE)]
    ws = [[0] * TILE for _ in range(TILE)]
    for _ in range(OUTER):
        edge_pass(tile, we, ws)
        for _ in range(INNER):
            relax(tile, we, ws, 0)
            relax(tile, we, ws, 1)
    return we, ws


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
        we, ws = run(tile)
        write_hex(f"{prefix}_expect.hex", work_image(tile["u"], tile["v"], we, ws), 256)
        changed = sum(1 for y in range(TILE) for x in range(TILE) if tile["u"][y][x] != tile["au"][y][x])
        print(f"{prefix.name}: {kind}, {changed} of 4096 pixels moved in u")


if __name__ == "__main__":
    main()
