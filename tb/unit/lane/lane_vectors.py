#!/usr/bin/env python3
import argparse
import pathlib
import random

FLOW_MIN = -2048
FLOW_MAX = 2047
MAX_DEN = 255 + 4 * 15

SOR_HEX_DIGITS = 50
EDGE_HEX_DIGITS = 84


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def pack_flow(u, v):
    return to_field(u, 12) | (to_field(v, 12) << 12)


def pack_fields(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | to_field(value, bits)
    return word


def clamp(value):
    return max(FLOW_MIN, min(FLOW_MAX, value))


# sor update

def reciprocal(den):
    return (1 << 20) // den


def round_half_away(t):
    if t >= 0:
        return (t + 128) >> 8
    return -((-t + 128) >> 8)


def sor_update(f, anchor, wd, neighbours, weights, k):
    den = wd + sum(weights)
    if den == 0:
        return f
    r = reciprocal(den)
    norms = [(w * r) >> 3 for w in [wd] + weights]
    targets = [anchor] + neighbours
    result = []
    for c in range(2):
        s = 0
        for norm, target in zip(norms, targets):
            s += (norm * (target[c] - f[c])) >> 13
        t = (16 + k) * s
        result.append(clamp(f[c] + round_half_away(t)))
    return tuple(result)


def sor_scaled_sum(f, anchor, wd, neighbours, weights, k, c):
    den = wd + sum(weights)
    if den == 0:
        return 0
    r = reciprocal(den)
    norms = [(w * r) >> 3 for w in [wd] + weights]
    targets = [anchor] + neighbours
    s = sum((norm * (target[c] - f[c])) >> 13 for norm, target in zip(norms, targets))
    return (16 + k) * s


class SorCase:
    def __init__(self, f, anchor, wd, neighbours, weights, k):
        self.f = f
        self.anchor = anchor
        self.wd = wd
        self.neighbours = neighbours
        self.weights = weights
        self.k = k
        self.result = sor_update(f, anchor, wd, neighbours, weights, k)

    def word(self):
        neighbours = 0
        for index, flow in enumerate(self.neighbours):
            neighbours |= pack_flow(*flow) << (24 * index)
        weights = 0
        for index, weight in enumerate(self.weights):
            weights |= weight << (4 * index)
        return pack_fields([
            (0, 4),
            (self.k, 4),
            (pack_flow(*self.f), 24),
            (pack_flow(*self.anchor), 24),
            (self.wd, 8),
            (neighbours, 96),
            (weights, 16),
            (pack_flow(*self.result), 24),
        ])


def random_flow(rng):
    return (rng.randint(FLOW_MIN, FLOW_MAX), rng.randint(FLOW_MIN, FLOW_MAX))


def flow_near(rng, centre, spread):
    return tuple(clamp(centre[c] + rng.randint(-spread, spread)) for c in range(2))


def random_sor(rng, k):
    spread = rng.choice([1, 4, 40, 400, 4095])
    f = random_flow(rng)
    anchor = flow_near(rng, f, spread)
    neighbours = [flow_near(rng, f, spread) for _ in range(4)]
    wd = rng.choice([0, rng.randint(0, 255), rng.randint(0, 15), 255])
    weights = [rng.choice([0, rng.randint(0, 15), 15]) for _ in range(4)]
    return SorCase(f, anchor, wd, neighbours, weights, k)


def special_sor(rng):
    cases = []
    extremes = [FLOW_MIN, FLOW_MAX, 0, -1, 1]
    for k in (0, 8, 15):
        # den 0 keeps f whatever the targets
        for _ in range(4):
            cases.append(SorCase(random_flow(rng), random_flow(rng), 0, [random_flow(rng) for _ in range(4)], [0, 0, 0, 0], k))

        # den 1, from the anchor or from one link
        for _ in range(4):
            cases.append(SorCase(random_flow(rng), random_flow(rng), 1, [random_flow(rng) for _ in range(4)], [0, 0, 0, 0], k))
            weights = [0, 0, 0, 0]
            weights[rng.randint(0, 3)] = 1
            cases.append(SorCase(random_flow(rng), random_flow(rng), 0, [random_flow(rng) for _ in range(4)], weights, k))

        # den 315, every weight at its maximum
        for _ in range(8):
            cases.append(SorCase(random_flow(rng), random_flow(rng), 255, [random_flow(rng) for _ in range(4)], [15, 15, 15, 15], k))

        # largest differences both ways
        for low, high in ((FLOW_MIN, FLOW_MAX), (FLOW_MAX, FLOW_MIN)):
            for wd, weights in ((255, [15, 15, 15, 15]), (1, [0, 0, 0, 0]), (0, [15, 0, 0, 0]), (37, [3, 0, 9, 15])):
                cases.append(SorCase((low, low), (high, high), wd, [(high, high)] * 4, weights, k))

        # saturation at both ends
        for value in (FLOW_MAX, FLOW_MIN):
            for f in ((0, 0), (value, value), (-value // 2, value // 3), random_flow(rng)):
                cases.append(SorCase(f, (value, value), rng.randint(1, 255), [(value, value)] * 4, [rng.randint(0, 15) for _ in range(4)], k))

        # uniform inputs come back unchanged
        for value in extremes + [rng.randint(FLOW_MIN, FLOW_MAX) for _ in range(4)]:
            other = rng.choice(extremes)
            flow = (value, other)
            case = SorCase(flow, flow, rng.randint(0, 255), [flow] * 4, [rng.randint(0, 15) for _ in range(4)], k)
            assert case.result == flow
            cases.append(case)
            case = SorCase(flow, flow, 255, [flow] * 4, [15, 15, 15, 15], k)
            assert case.result == flow
            cases.append(case)

    # exact halves, which round away from zero
    found = {1: 0, -1: 0}
    while min(found.values()) < 24:
        case = random_sor(rng, rng.randint(0, 15))
        for c in range(2):
            t = sor_scaled_sum(case.f, case.anchor, case.wd, case.neighbours, case.weights, case.k, c)
            if t != 0 and t % 256 == 128:
                sign = 1 if t > 0 else -1
                if found[sign] < 24:
                    found[sign] += 1
                    cases.append(case)
    return cases


# edge weights

def grad_index(gradient):
    return min(abs(gradient), 127) >> 3


def link_energy(own, other):
    du = other[0] - own[0]
    dv = other[1] - own[1]
    return du * du + dv * dv


def link_weight(own, other, wd_own, wd_other, gradient, present, threshold, table):
    if not present:
        return 0
    energy = link_energy(own, other)
    cut = energy > threshold and wd_own != 0 and wd_other != 0
    return 0 if cut else table[grad_index(gradient)]


class EdgePixel:
    def __init__(self, f, east, south, wd, wd_east, wd_south, ix, iy, has_east, has_south):
        self.f = f
        self.east = east
        self.south = south
        self.wd = wd
        self.wd_east = wd_east
        self.wd_south = wd_south
        self.ix = ix
        self.iy = iy
        self.has_east = has_east
        self.has_south = has_south

    def weights(self, threshold, table):
        w_east = link_weight(self.f, self.east, self.wd, self.wd_east, self.ix, self.has_east, threshold, table)
        w_south = link_weight(self.f, self.south, self.wd, self.wd_south, self.iy, self.has_south, threshold, table)
        return w_east, w_south


class EdgeCase:
    def __init__(self, pixels, threshold, table):
        self.pixels = pixels
        self.threshold = threshold
        self.table = table

    def word(self):
        def gather(field, bits):
            value = 0
            for index, pixel in enumerate(self.pixels):
                value |= to_field(field(pixel), bits) << (bits * index)
            return value

        table = 0
        for index, entry in enumerate(self.table):
            table |= entry << (4 * index)
        result = 0
        for index, pixel in enumerate(self.pixels):
            w_east, w_south = pixel.weights(self.threshold, self.table)
            result |= (w_east | (w_south << 4)) << (8 * index)
        return pack_fields([
            (0, 3),
            (self.threshold, 25),
            (table, 64),
            (gather(lambda p: pack_flow(*p.f), 24), 48),
            (gather(lambda p: pack_flow(*p.east), 24), 48),
            (gather(lambda p: pack_flow(*p.south), 24), 48),
            (gather(lambda p: p.wd, 8), 16),
            (gather(lambda p: p.wd_east, 8), 16),
            (gather(lambda p: p.wd_south, 8), 16),
            (gather(lambda p: to_field(p.ix, 8) | (to_field(p.iy, 8) << 8), 16), 32),
            (gather(lambda p: p.has_east, 1), 2),
            (gather(lambda p: p.has_south, 1), 2),
            (result, 16),
        ])


def random_weight(rng):
    return rng.choice([0, rng.randint(1, 255), rng.randint(1, 255), 255])


def random_gradient(rng):
    return rng.choice([rng.randint(-128, 127), rng.randint(-128, 127), -128, 127, -127, 0])


def random_pixel(rng):
    spread = rng.choice([2, 20, 200, 4095])
    f = random_flow(rng)
    return EdgePixel(
        f,
        flow_near(rng, f, spread),
        flow_near(rng, f, spread),
        random_weight(rng),
        random_weight(rng),
        random_weight(rng),
        random_gradient(rng),
        random_gradient(rng),
        rng.random() < 0.9,
        rng.random() < 0.9,
    )


def random_threshold(rng):
    return rng.choice([0, (1 << 25) - 1, rng.randint(0, (1 << rng.randint(1, 25)) - 1)])


def random_table(rng):
    return [rng.randint(0, 15) for _ in range(16)]


def special_edge(rng):
    cases = []
    table = random_table(rng)
    table[15] = 9
    table[0] = 6

    # threshold equal to the energy keeps the link, one below cuts it
    for _ in range(16):
        pixels = [random_pixel(rng) for _ in range(2)]
        pixel = pixels[rng.randint(0, 1)]
        pixel.has_east = True
        pixel.wd = rng.randint(1, 255)
        pixel.wd_east = rng.randint(1, 255)
        energy = link_energy(pixel.f, pixel.east)
        for threshold in (energy, energy - 1, energy + 1):
            if threshold >= 0:
                cases.append(EdgeCase(pixels, threshold, table))

    # largest energy against the largest and smallest threshold
    for threshold in (0, (1 << 25) - 1, 2 * 4095 * 4095, 2 * 4095 * 4095 - 1):
        pixel = EdgePixel((FLOW_MIN, FLOW_MAX), (FLOW_MAX, FLOW_MIN), (FLOW_MAX, FLOW_MIN), 1, 1, 1, 5, -5, True, True)
        cases.append(EdgeCase([pixel, random_pixel(rng)], threshold, table))

    # gradient magnitudes at the index steps, including -128
    for ix, iy in ((-128, 127), (127, -128), (-127, 0), (0, -1), (7, -7), (8, -8), (-9, 15), (16, -16), (120, -120)):
        pixel = EdgePixel((0, 0), (0, 0), (0, 0), 10, 10, 10, ix, iy, True, True)
        cases.append(EdgeCase([pixel, random_pixel(rng)], 0, table))

    # no east or no south neighbour
    for has_east, has_south in ((False, True), (True, False), (False, False)):
        for _ in range(4):
            pixels = [random_pixel(rng), random_pixel(rng)]
            for pixel in pixels:
                pixel.has_east = has_east
                pixel.has_south = has_south
            cases.append(EdgeCase(pixels, random_threshold(rng), table))

    # a zero data weight on either side keeps the link
    for own, east, south in ((0, 50, 50), (50, 0, 50), (50, 50, 0), (0, 0, 0)):
        for _ in range(4):
            pixels = [random_pixel(rng), random_pixel(rng)]
            for pixel in pixels:
                pixel.wd = own
                pixel.wd_east = east
                pixel.wd_south = south
                pixel.east = (clamp(pixel.f[0] + 1000), pixel.f[1])
                pixel.south = (pixel.f[0], clamp(pixel.f[1] - 1000))
                pixel.has_east = True
                pixel.has_south = True
            cases.append(EdgeCase(pixels, 100, table))
    return cases


def main():
    root = pathlib.Path(__file__).resolve().parents[3]
    parser = argparse.ArgumentParser(description="Lane test vectors from the bit-exact arithmetic of the SOR update and the edge pass.")
    parser.add_argument("--out", type=pathlib.Path, default=root / "build" / "lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sor", type=int, default=20000, help="random SOR vectors")
    parser.add_argument("--edge", type=int, default=10000, help="random edge vectors")
    parser.add_argument("--corrupt", type=int, default=None, metavar="N", help="flip bit 0 of the expected result of SOR vector N")
    args = parser.parse_args()

    rng = random.Random(args.seed)

    sor_cases = special_sor(rng)
    for _ in range(args.sor):
        sor_cases.append(random_sor(rng, rng.randint(0, 15)))
    # the bench drains the lane when K changes, so vectors are grouped by K
    sor_cases.sort(key=lambda case: case.k)

    edge_cases = special_edge(rng)
    while len(edge_cases) < args.edge + 200:
        threshold = random_threshold(rng)
        table = random_table(rng)
        for _ in range(rng.randint(1, 400)):
            edge_cases.append(EdgeCase([random_pixel(rng), random_pixel(rng)], threshold, table))

    sor_words = [case.word() for case in sor_cases]
    if args.corrupt is not None:
        sor_words[args.corrupt] ^= 1
    edge_words = [case.word() for case in edge_cases]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "sor.hex").write_text("".join(f"{word:0{SOR_HEX_DIGITS}x}\n" for word in sor_words))
    (args.out / "edge.hex").write_text("".join(f"{word:0{EDGE_HEX_DIGITS}x}\n" for word in edge_words))
    (args.out / "counts.hex").write_text(f"{len(sor_words):08x}\n{len(edge_words):08x}\n")
    print(f"{len(sor_words)} SOR and {len(edge_words)} edge vectors in {args.out}")


if __name__ == "__main__":
    main()
