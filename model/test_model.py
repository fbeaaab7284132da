#!/usr/bin/env python3
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import gen_cases
import ofr_model as model
from ofr_model import TILE, WINDOW, MARGIN, Config, Tile

CASES_DIR = gen_cases.CASES_DIR
results = []


def expect(name, condition, detail=""):
    results.append((name, bool(condition)))
    print(("PASS " if condition else "FAIL ") + name + ("" if condition else f": {detail}"))


def run(name, function):
    try:
        function()
    except Exception:
        expect(name, False, "raised\n" + traceback.format_exc())


def flow(u, v=0):
    return (u, v)


# registers and beats

def test_registers():
    words = Config().registers()
    expect("reset register words", words == [
        0x8, 0x3, 0x80, 0x400,
        0xCFDFEFFF, 0x8F9FAFBF, 0x4F5F6F7F, 0x0F1F2F3F,
        0x89ABCDEF, 0x01234567,
    ], [hex(w) for w in words])
    for config in (gen_cases.SHARP, gen_cases.LOOSE, gen_cases.NEW, gen_cases.DEN1):
        expect("register round trip", Config.from_registers(config.registers()) == config)


def test_beats():
    expect("pixel packing", model.pack_pixel(-1, 1, 0x80) == 0x80001FFF,
           hex(model.pack_pixel(-1, 1, 0x80)))

    tile = Tile()
    tile.forward_u[0, 1] = -2
    tile.forward_v[0, 1] = 3
    tile.cost[0, 1] = 0x12
    tile.backward_u[1, 79] = 2047
    tile.backward_v[1, 79] = -2048
    tile.ix[1, 9] = -128
    tile.iy[1, 9] = 5
    flow_beats = model.flow_beats(tile)
    grad_beats = model.grad_beats(tile)
    expect("flow beat count", len(flow_beats) == model.FLOW_BEATS)
    expect("grad beat count", len(grad_beats) == model.GRAD_BEATS)
    expect("forward pixel position", flow_beats[0] == 0x12003FFE << 32, hex(flow_beats[0]))
    expect("backward pixel position", flow_beats[512 + 10 * 1 + 9] == 0x8007FF << (32 * 7),
           hex(flow_beats[522]))
    expect("gradient pixel position", grad_beats[9] == 0x0580 << 16, hex(grad_beats[9]))
    expect("only these beats are non-zero",
           sum(1 for beat in flow_beats if beat) == 2
           and sum(1 for beat in grad_beats if beat) == 1)

    u = np.zeros((TILE, TILE), dtype=np.int64)
    v = np.zeros_like(u)
    wd = np.zeros_like(u)
    u[4, 4], v[4, 4], wd[4, 4] = 7, -7, 200
    u[59, 59], wd[59, 59] = -2048, 1
    u[3, 3] = 100
    beats = model.out_beats(u, v, wd)
    expect("output beat count", len(beats) == model.OUT_BEATS)
    expect("first output pixel", beats[0] == 0xC8FF9007, hex(beats[0]))
    expect("last output pixel", beats[391] == 0x01000800 << 224, hex(beats[391]))
    expect("border pixels not sent", sum(1 for beat in beats if beat) == 2)

    tile = gen_cases.scene_tile(1000)
    back = model.tile_from_beats(model.flow_beats(tile), model.grad_beats(tile))
    same = all(np.array_equal(getattr(tile, name), getattr(back, name))
               for name in ("forward_u", "forward_v", "cost", "backward_u", "backward_v",
                            "ix", "iy"))
    expect("tile beat round trip", same)


# pixel arithmetic

def test_uniform_pixels():
    for k in range(16):
        for value, wd in ((2047, 245), (-2048, 245), (5, 15), (-5, 15), (0, 255)):
            f = flow(value, value)
            result, _ = model.sor_pixel(f, f, wd, [f] * 4, [15] * 4, k)
            if result != f:
                expect(f"uniform pixel {value} wd {wd} K {k}", False, result)
                return
    expect("uniform pixels (2047 and -2048 with wd 245, 5 and -5 with all weights 15, every K)",
           True)


def test_den0():
    f = flow(300, -300)
    result, _ = model.sor_pixel(f, flow(0, 0), 0, [flow(-2048, 2047)] * 4, [0] * 4, 15)
    expect("den 0 keeps the flow", result == f, result)


def test_den1():
    cases = (
        # flow, anchor, wd, neighbours, weights, K, expected
        (flow(0, 0), flow(10, -10), 1, [flow(0)] * 4, [0] * 4, 8, flow(15, -15)),
        (flow(0, 0), flow(1, -1), 1, [flow(0)] * 4, [0] * 4, 8, flow(2, -2)),
        (flow(0, 0), flow(1, -1), 1, [flow(0)] * 4, [0] * 4, 0, flow(1, -1)),
        (flow(100, 0), flow(0, 0), 0, [flow(0), flow(0), flow(0), flow(37, 5)], [0, 0, 0, 1], 0,
         flow(37, 5)),
        (flow(2047, 0), flow(0, 0), 0, [flow(0), flow(0), flow(0), flow(-2048, 0)], [0, 0, 0, 1],
         15, flow(-2048, 0)),
    )
    for f, anchor, wd, neighbours, weights, k, expected in cases:
        result, _ = model.sor_pixel(f, anchor, wd, neighbours, weights, k)
        expect(f"den 1: f {f} anchor {anchor} K {k} gives {expected}", result == expected, result)


def test_den315():
    cases = (
        (flow(0, 0), flow(100, 0), [flow(0)] * 4, 8, flow(121, 0)),
        (flow(0, 0), flow(0, 0), [flow(100), flow(-50), flow(7), flow(0)], 15, flow(5, 0)),
        (flow(2047, -2048), flow(-2048, 2047), [flow(-2048, 2047)] * 4, 0, flow(-2047, 2046)),
    )
    for f, anchor, neighbours, k, expected in cases:
        result, _ = model.sor_pixel(f, anchor, 255, neighbours, [15] * 4, k)
        expect(f"den 315: f {f} anchor {anchor} K {k} gives {expected}", result == expected, result)


def test_saturation():
    cases = (
        # flow, anchor, wd, neighbours, expected
        (flow(2000, -2000), flow(2047, -2048), 64, [flow(2047, -2048)] * 4, flow(2047, -2048)),
        (flow(-2048, 2047), flow(-2048, 2047), 0, [flow(2047, -2048)] * 4, flow(2047, -2048)),
    )
    for f, anchor, wd, neighbours, expected in cases:
        result, flags = model.sor_pixel(f, anchor, wd, neighbours, [15] * 4, 15)
        expect(f"saturation from {f} towards {neighbours[0]}",
               result == expected and all(flags), (result, flags))


def test_window_rule():
    reads = []

    def backward(wx, wy):
        if not (0 <= wx < WINDOW and 0 <= wy < WINDOW):
            raise IndexError((wx, wy))
        reads.append((wx, wy))
        return (-3, 2)

    config = Config(alpha=0, beta=0xFFFFFF)
    x, y = 10, 20
    targets = {0: True, 632: True, 633: False, -1: False}
    for target_x, inside_x in targets.items():
        for target_y, inside_y in targets.items():
            reads.clear()
            u = target_x - 8 * (x + MARGIN)
            v = target_y - 8 * (y + MARGIN)
            wd, out_of_window, _ = model.check_pixel(x, y, u, v, 0, backward, config)
            inside = inside_x and inside_y
            name = f"target ({target_x / 8}, {target_y / 8}) {'inside' if inside else 'outside'}"
            expect(name, out_of_window != inside and (wd == 255) == inside and
                   len(reads) == (1 if inside else 0), (wd, out_of_window, reads))

    tile = gen_cases.window_edges_tile(3000)
    checked = model.check(tile, gen_cases.WINDOW_EDGES)
    mismatches = 0
    for py in range(TILE):
        for px in range(TILE):
            expected = model.check_pixel(
                px, py, int(tile.forward_u[py, px]), int(tile.forward_v[py, px]),
                int(tile.cost[py, px]),
                lambda wx, wy: (int(tile.backward_u[wy, wx]), int(tile.backward_v[wy, wx])),
                gen_cases.WINDOW_EDGES)
            if expected != (checked.wd[py, px], checked.out_of_window[py, px],
                            checked.rejected[py, px]):
                mismatches += 1
    expect("window rule, tile against pixel check", mismatches == 0, f"{mismatches} pixels")


# whole tiles, pixel by pixel

def scalar_run_tile(tile, config):
    def backward(wx, wy):
        return int(tile.backward_u[wy, wx]), int(tile.backward_v[wy, wx])

    wd = [[model.check_pixel(x, y, int(tile.forward_u[y, x]), int(tile.forward_v[y, x]),
                             int(tile.cost[y, x]), backward, config)[0]
           for x in range(TILE)] for y in range(TILE)]
    anchor = [[(int(tile.forward_u[y, x]), int(tile.forward_v[y, x])) for x in range(TILE)]
              for y in range(TILE)]
    current = [row[:] for row in anchor]

    for _ in range(model.OUTER_ITERATIONS):
        east = [[0] * TILE for _ in range(TILE)]
        south = [[0] * TILE for _ in range(TILE)]
        for y in range(TILE):
            for x in range(TILE):
                if x < TILE - 1:
                    east[y][x] = model.edge_link(current[y][x], current[y][x + 1], wd[y][x],
                                                 wd[y][x + 1], int(tile.ix[y, x]), config)
                if y < TILE - 1:
                    south[y][x] = model.edge_link(current[y][x], current[y + 1][x], wd[y][x],
                                                  wd[y + 1][x], int(tile.iy[y, x]), config)

        for _ in range(model.INNER_ITERATIONS):
            for colour in (0, 1):
                for y in range(TILE):
                    for x in range(TILE):
                        if (x + y) % 2 != colour:
                            continue
                        neighbours = [
                            current[y - 1][x] if y > 0 else (0, 0),
                            current[y + 1][x] if y < TILE - 1 else (0, 0),
                            current[y][x - 1] if x > 0 else (0, 0),
                            current[y][x + 1] if x < TILE - 1 else (0, 0),
                        ]
                        weights = [
                            south[y - 1][x] if y > 0 else 0,
                            south[y][x],
                            east[y][x - 1] if x > 0 else 0,
                            east[y][x],
                        ]
                        current[y][x], _ = model.sor_pixel(current[y][x], anchor[y][x], wd[y][x],
                                                           neighbours, weights, config.k)
    u = np.array([[p[0] for p in row] for row in current], dtype=np.int64)
    v = np.array([[p[1] for p in row] for row in current], dtype=np.int64)
    return u, v, np.array(wd, dtype=np.int64)


def test_scalar_agreement():
    for name in ("random0", "random2", "random3", "den1", "saturate", "straddle"):
        tile, config = gen_cases.build(name)
        result = model.run_tile(tile, config)
        u, v, wd = scalar_run_tile(tile, config)
        same = (np.array_equal(u, result.u) and np.array_equal(v, result.v)
                and np.array_equal(wd, result.wd))
        expect(f"{name}: tile model equals the pixel-by-pixel model", same)


# generated cases

def load_case(name):
    directory = CASES_DIR / name
    words = model.read_hex(directory / "config.hex", 8)
    flow_beats = model.read_hex(directory / "flow.hex", model.FLOW_DIGITS)
    grad_beats = model.read_hex(directory / "grad.hex", model.GRAD_DIGITS)
    out_beats = model.read_hex(directory / "out.hex", model.OUT_DIGITS)
    if len(words) != len(model.REGISTER_NAMES):
        raise ValueError(f"{name}: config.hex has {len(words)} lines")
    tile = model.tile_from_beats(flow_beats, grad_beats)
    return tile, Config.from_registers(words), out_beats


def test_case_files():
    names = [case[0] for case in gen_cases.CASES]
    present = sorted(p.name for p in CASES_DIR.iterdir() if p.is_dir())
    expect("case folders match the generator", present == sorted(names), present)

    loaded = {}
    for name in names:
        tile, config, out_beats = load_case(name)
        result = model.run_tile(tile, config)
        model_beats = model.out_beats(result.u, result.v, result.wd)
        differing = sum(1 for a, b in zip(model_beats, out_beats) if a != b)
        expect(f"{name}: out.hex equals the model",
               differing == 0 and len(out_beats) == len(model_beats), f"{differing} beats differ")
        loaded[name] = (tile, config, result, model_beats)

    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            tile, config = gen_cases.build(name)
            gen_cases.write_case(Path(scratch) / name, tile, config)
            same = all((Path(scratch) / name / file).read_bytes()
                       == (CASES_DIR / name / file).read_bytes()
                       for file in ("config.hex", "flow.hex", "grad.hex", "out.hex"))
            expect(f"{name}: files reproduce byte for byte", same)
    return loaded


def output_planes(out_beats):
    return model.output_from_beats(out_beats)


def returned_exactly(tile, out_beats):
    u, v, _ = output_planes(out_beats)
    return (np.array_equal(u, model.interior(tile.forward_u))
            and np.array_equal(v, model.interior(tile.forward_v)))


def test_case_properties(loaded):
    for name in ("uniform_pos", "uniform_neg", "den0"):
        tile, _, _, out_beats = loaded[name]
        expect(f"{name}: returned exactly", returned_exactly(tile, out_beats))

    tile, _, _, out_beats = loaded["uniform_pos"]
    u, v, confidence = output_planes(out_beats)
    expect("uniform_pos holds 2047, 64 and 5 with confidence 0, 245 and 15",
           {int(a) for a in np.unique(u)} == {2047, 64, 5}
           and {int(a) for a in np.unique(confidence)} == {0, 245, 15})
    tile, _, _, out_beats = loaded["uniform_neg"]
    u, v, confidence = output_planes(out_beats)
    expect("uniform_neg holds -2048, -64 and -5",
           {int(a) for a in np.unique(u)} == {-2048, -64, -5})

    tile, _, result, out_beats = loaded["den0"]
    expect("den0: every den is 0", result.den_min == 0 and result.den_max == 0)
    tile, _, result, out_beats = loaded["den1"]
    expect("den1: every den is 1 and the flow moves",
           result.den_min == 1 and result.den_max == 1 and not returned_exactly(tile, out_beats))

    tile, _, _, out_beats = loaded["zero"]
    u, v, confidence = output_planes(out_beats)
    expect("zero: zero flow, confidence 255",
           not u.any() and not v.any() and np.all(confidence == 255))

    tile, _, result, out_beats = loaded["outlier"]
    u, v, _ = output_planes(out_beats)
    outlier_y = gen_cases.OUTLIER_Y
    outlier_x = gen_cases.OUTLIER_X
    expect("outlier: the outlier has data weight 0", result.wd[outlier_y, outlier_x] == 0)
    expect("outlier: every output within 1 LSB of u = 40, v = 0",
           np.abs(u - 40).max() <= 1 and np.abs(v).max() <= 1,
           (u.min(), u.max(), u[outlier_y - 4, outlier_x - 4]))

    tile, _, result, out_beats = loaded["straddle"]
    x, y = np.mgrid[0:TILE, 0:TILE][::-1]
    target_x = 8 * (x + MARGIN) + tile.forward_u
    target_y = 8 * (y + MARGIN) + tile.forward_v
    straddles = (((target_x >> 3) % 5 == 4) & ((target_x & 7) != 0) & ((target_y & 7) != 0)
                 & ((target_x >> 3) < WINDOW - 1) & ((target_y >> 3) < WINDOW - 1)
                 & (target_x >= 0) & (target_y >= 0))
    expect("straddle: every target straddles two words and two rows", straddles.all())
    expect("straddle: part accepted, part rejected",
           0 < np.count_nonzero(result.check.rejected) < TILE * TILE)

    tile, _, result, out_beats = loaded["window_edges"]
    target_x = 8 * (x + MARGIN) + tile.forward_u
    target_y = 8 * (y + MARGIN) + tile.forward_v
    counts = [min(np.count_nonzero(target_x == t), np.count_nonzero(target_y == t))
              for t in (0, 632, 633, -1)]
    _, _, confidence = output_planes(out_beats)
    inside = ~model.interior(result.check.out_of_window)
    expect("window_edges: each of 0, 79.0, 79.125, -0.125 on at least 500 pixels in both axes",
           min(counts) >= 500, counts)
    expect("window_edges: confidence non-zero exactly inside the window",
           np.array_equal(confidence != 0, inside))

    tile, _, result, out_beats = loaded["saturate"]
    u, v, _ = output_planes(out_beats)
    expect("saturate: updates clamp at both ends",
           result.saturated_high > 0 and result.saturated_low > 0)

    old = CASES_DIR / "config_old"
    new = CASES_DIR / "config_new"
    same_input = all((old / file).read_bytes() == (new / file).read_bytes()
                     for file in ("flow.hex", "grad.hex"))
    different = all((old / file).read_bytes() != (new / file).read_bytes()
                    for file in ("config.hex", "out.hex"))
    expect("config_old and config_new: same input, different configuration and output",
           same_input and different)

    for name in ("random0", "random1", "random2", "random3"):
        tile, _, result, _ = loaded[name]
        rejected = np.count_nonzero(result.check.rejected)
        expect(f"{name}: flow within about 40 pixels, part of the pixels rejected",
               np.abs(tile.forward_u).max() <= 400 and 0 < rejected < TILE * TILE // 2,
               (np.abs(tile.forward_u).max(), rejected))


def main():
    run("registers", test_registers)
    run("beats", test_beats)
    run("uniform pixels", test_uniform_pixels)
    run("den 0", test_den0)
    run("den 1", test_den1)
    run("den 315", test_den315)
    run("saturation", test_saturation)
    run("window rule", test_window_rule)
    run("scalar agreement", test_scalar_agreement)
    loaded = {}
    try:
        loaded = test_case_files()
    except Exception:
        expect("case files", False, "raised\n" + traceback.format_exc())
    if loaded:
        run("case properties", lambda: test_case_properties(loaded))

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
