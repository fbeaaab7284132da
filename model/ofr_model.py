from dataclasses import dataclass, field

import numpy as np

TILE = 64
WINDOW = 80
MARGIN = 8
OUTPUT_ORIGIN = 4
OUTPUT_SIZE = 56
OUTER_ITERATIONS = 3
INNER_ITERATIONS = 5

FORWARD_BEATS = 512
FLOW_BEATS = 1312
GRAD_BEATS = 512
OUT_BEATS = 392
FLOW_DIGITS = 64
GRAD_DIGITS = 32
OUT_DIGITS = 64

FLOW_MIN = -2048
FLOW_MAX = 2047

REGISTER_NAMES = (
    "SOR",
    "ALPHA",
    "BETA",
    "EDGE_THR",
    "COST_TABLE0",
    "COST_TABLE1",
    "COST_TABLE2",
    "COST_TABLE3",
    "GRAD_TABLE0",
    "GRAD_TABLE1",
)
REGISTER_OFFSETS = {
    "SOR": 0x020,
    "ALPHA": 0x024,
    "BETA": 0x028,
    "EDGE_THR": 0x02C,
    "COST_TABLE0": 0x040,
    "COST_TABLE1": 0x044,
    "COST_TABLE2": 0x048,
    "COST_TABLE3": 0x04C,
    "GRAD_TABLE0": 0x050,
    "GRAD_TABLE1": 0x054,
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Config:
    k: int = 8
    alpha: int = 0x3
    beta: int = 0x80
    edge_thr: int = 0x400
    cost_table: tuple = tuple(255 - 16 * i for i in range(16))
    grad_table: tuple = tuple(15 - i for i in range(16))

    def validate(self):
        limits = (
            ("k", self.k, 4),
            ("alpha", self.alpha, 8),
            ("beta", self.beta, 24),
            ("edge_thr", self.edge_thr, 25),
        )
        for name, value, bits in limits:
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{name} = {value} does not fit {bits} bits")
        if len(self.cost_table) != 16 or any(not 0 <= e < 256 for e in self.cost_table):
            raise ValueError("cost table needs 16 entries of 8 bits")
        if len(self.grad_table) != 16 or any(not 0 <= e < 16 for e in self.grad_table):
            raise ValueError("gradient table needs 16 entries of 4 bits")

    def registers(self):
        self.validate()
        words = [self.k, self.alpha, self.beta, self.edge_thr]
        for j in range(4):
            words.append(sum(self.cost_table[4 * j + m] << (8 * m) for m in range(4)))
        for j in range(2):
            words.append(sum(self.grad_table[8 * j + m] << (4 * m) for m in range(8)))
        return words

    @classmethod
    def from_registers(cls, words):
        if len(words) != len(REGISTER_NAMES):
            raise ValueError(f"expected {len(REGISTER_NAMES)} register words")
        cost_words = words[4:8]
        grad_words = words[8:10]
        config = cls(
            k=words[0] & 0xF,
            alpha=words[1] & 0xFF,
            beta=words[2] & 0xFFFFFF,
            edge_thr=words[3] & 0x1FFFFFF,
            cost_table=tuple((cost_words[i // 4] >> (8 * (i % 4))) & 0xFF for i in range(16)),
            grad_table=tuple((grad_words[i // 8] >> (4 * (i % 8))) & 0xF for i in range(16)),
        )
        return config


def _zeros(size):
    return np.zeros((size, size), dtype=np.int64)


@dataclass
class Tile:
    forward_u: np.ndarray = field(default_factory=lambda: _zeros(TILE))
    forward_v: np.ndarray = field(default_factory=lambda: _zeros(TILE))
    cost: np.ndarray = field(default_factory=lambda: _zeros(TILE))
    backward_u: np.ndarray = field(default_factory=lambda: _zeros(WINDOW))
    backward_v: np.ndarray = field(default_factory=lambda: _zeros(WINDOW))
    ix: np.ndarray = field(default_factory=lambda: _zeros(TILE))
    iy: np.ndarray = field(default_factory=lambda: _zeros(TILE))

    def validate(self):
        planes = (
            ("forward_u", self.forward_u, TILE, FLOW_MIN, FLOW_MAX),
            ("forward_v", self.forward_v, TILE, FLOW_MIN, FLOW_MAX),
            ("cost", self.cost, TILE, 0, 255),
            ("backward_u", self.backward_u, WINDOW, FLOW_MIN, FLOW_MAX),
            ("backward_v", self.backward_v, WINDOW, FLOW_MIN, FLOW_MAX),
            ("ix", self.ix, TILE, -128, 127),
            ("iy", self.iy, TILE, -128, 127),
        )
        for name, plane, size, low, high in planes:
            if plane.shape != (size, size):
                raise ValueError(f"{name} has shape {plane.shape}, expected {size}x{size}")
            if plane.min() < low or plane.max() > high:
                raise ValueError(f"{name} leaves the range {low}..{high}")


@dataclass
class CheckResult:
    wd: np.ndarray
    out_of_window: np.ndarray
    rejected: np.ndarray


@dataclass
class TileResult:
    u: np.ndarray
    v: np.ndarray
    wd: np.ndarray
    check: CheckResult
    saturated: int = 0
    saturated_high: int = 0
    saturated_low: int = 0
    den_min: int = 0
    den_max: int = 0


# single pixels

def check_pixel(x, y, u, v, cost, backward, config):
    """Return (wd, out_of_window, rejected); backward(wx, wy) gives the (u, v) of a tap."""
    wx_target = 8 * (x + MARGIN) + u
    wy_target = 8 * (y + MARGIN) + v
    fx, ax = wx_target >> 3, wx_target & 7
    fy, ay = wy_target >> 3, wy_target & 7

    def outside(floor, fraction):
        return floor < 0 or floor > WINDOW - 1 or (floor == WINDOW - 1 and fraction != 0)

    if outside(fx, ax) or outside(fy, ay):
        return 0, True, False

    taps = (
        (fx, fy, (8 - ax) * (8 - ay)),
        (fx + 1, fy, ax * (8 - ay)),
        (fx, fy + 1, (8 - ax) * ay),
        (fx + 1, fy + 1, ax * ay),
    )
    sum_u = 0
    sum_v = 0
    for tap_x, tap_y, weight in taps:
        if weight == 0:
            continue
        tap_u, tap_v = backward(tap_x, tap_y)
        sum_u += weight * tap_u
        sum_v += weight * tap_v
    bu = sum_u >> 6
    bv = sum_v >> 6

    eu = u + bu
    ev = v + bv
    error = eu * eu + ev * ev
    forward_energy = u * u + v * v
    backward_energy = bu * bu + bv * bv
    if 256 * error > config.alpha * (forward_energy + backward_energy) + 256 * config.beta:
        return 0, False, True
    return config.cost_table[cost >> 4], False, False


def gradient_index(gradient):
    return min(abs(gradient), 127) >> 3


def edge_link(flow, next_flow, wd, next_wd, gradient, config):
    """Weight of the link from a pixel to its east (or south) neighbour."""
    du = next_flow[0] - flow[0]
    dv = next_flow[1] - flow[1]
    energy = du * du + dv * dv
    if energy > config.edge_thr and wd != 0 and next_wd != 0:
        return 0
    return config.grad_table[gradient_index(gradient)]


def round_half_away(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sor_pixel(flow, anchor, wd, neighbours, weights, k):
    """New (u, v) of one pixel.

    neighbours and weights are in the order north, south, west, east. Returns the flow and
    a pair of flags telling which components saturated.
    """
    den = wd + sum(weights)
    if den == 0:
        return tuple(flow), (False, False)
    reciprocal = (1 << 20) // den
    normal_data = (wd * reciprocal) >> 3
    normal_links = [(w * reciprocal) >> 3 for w in weights]

    result = []
    saturated = []
    for c in range(2):
        total = (normal_data * (anchor[c] - flow[c])) >> 13
        for normal, neighbour in zip(normal_links, neighbours):
            total += (normal * (neighbour[c] - flow[c])) >> 13
        delta = round_half_away((16 + k) * total, 8)
        updated = flow[c] + delta
        saturated.append(updated < FLOW_MIN or updated > FLOW_MAX)
        result.append(min(max(updated, FLOW_MIN), FLOW_MAX))
    return tuple(result), tuple(saturated)


# whole tile

def check(tile, config):
    y, x = np.mgrid[0:TILE, 0:TILE]
    u = tile.forward_u.astype(np.int64)
    v = tile.forward_v.astype(np.int64)
    wx_target = 8 * (x + MARGIN) + u
    wy_target = 8 * (y + MARGIN) + v
    fx, ax = wx_target >> 3, wx_target & 7
    fy, ay = wy_target >> 3, wy_target & 7
    last = WINDOW - 1
    out_of_window = (
        (fx < 0) | (fx > last) | ((fx == last) & (ax != 0))
        | (fy < 0) | (fy > last) | ((fy == last) & (ay != 0))
    )

    # taps of zero weight contribute nothing, so clamped indices never change the sum
    x0 = np.clip(fx, 0, last)
    x1 = np.clip(fx + 1, 0, last)
    y0 = np.clip(fy, 0, last)
    y1 = np.clip(fy + 1, 0, last)
    taps = (
        (x0, y0, (8 - ax) * (8 - ay)),
        (x1, y0, ax * (8 - ay)),
        (x0, y1, (8 - ax) * ay),
        (x1, y1, ax * ay),
    )
    sum_u = _zeros(TILE)
    sum_v = _zeros(TILE)
    for tap_x, tap_y, weight in taps:
        sum_u += weight * tile.backward_u[tap_y, tap_x]
        sum_v += weight * tile.backward_v[tap_y, tap_x]
    bu = sum_u >> 6
    bv = sum_v >> 6

    error = (u + bu) ** 2 + (v + bv) ** 2
    limit = config.alpha * (u * u + v * v + bu * bu + bv * bv) + 256 * config.beta
    rejected = ~out_of_window & (256 * error > limit)

    cost_table = np.array(config.cost_table, dtype=np.int64)
    wd = np.where(out_of_window | rejected, 0, cost_table[tile.cost >> 4])
    return CheckResult(wd=wd.astype(np.int64), out_of_window=out_of_window, rejected=rejected)


def edge_pass(u, v, wd, ix, iy, config):
    grad_table = np.array(config.grad_table, dtype=np.int64)
    w_east = _zeros(TILE)
    w_south = _zeros(TILE)

    # east links
    energy = (u[:, 1:] - u[:, :-1]) ** 2 + (v[:, 1:] - v[:, :-1]) ** 2
    cut = (energy > config.edge_thr) & (wd[:, :-1] != 0) & (wd[:, 1:] != 0)
    index = np.minimum(np.abs(ix[:, :-1]), 127) >> 3
    w_east[:, :-1] = np.where(cut, 0, grad_table[index])

    # south links
    energy = (u[1:, :] - u[:-1, :]) ** 2 + (v[1:, :] - v[:-1, :]) ** 2
    cut = (energy > config.edge_thr) & (wd[:-1, :] != 0) & (wd[1:, :] != 0)
    index = np.minimum(np.abs(iy[:-1, :]), 127) >> 3
    w_south[:-1, :] = np.where(cut, 0, grad_table[index])
    return w_east, w_south


def _neighbours(plane):
    north = _zeros(TILE)
    south = _zeros(TILE)
    west = _zeros(TILE)
    east = _zeros(TILE)
    north[1:, :] = plane[:-1, :]
    south[:-1, :] = plane[1:, :]
    west[:, 1:] = plane[:, :-1]
    east[:, :-1] = plane[:, 1:]
    return north, south, west, east


class SorStatistics:
    def __init__(self):
        self.saturated_high = 0
        self.saturated_low = 0
        self.den_min = None
        self.den_max = None

    def add_den(self, den):
        low = int(den.min())
        high = int(den.max())
        self.den_min = low if self.den_min is None else min(self.den_min, low)
        self.den_max = high if self.den_max is None else max(self.den_max, high)


def half_sweep(u, v, anchor_u, anchor_v, wd, w_east, w_south, k, colour, statistics=None):
    y, x = np.mgrid[0:TILE, 0:TILE]
    selected = ((x + y) & 1) == colour

    w_north = _zeros(TILE)
    w_west = _zeros(TILE)
    w_north[1:, :] = w_south[:-1, :]
    w_west[:, 1:] = w_east[:, :-1]
    den = wd + w_north + w_south + w_west + w_east
    reciprocal = np.where(den > 0, (1 << 20) // np.maximum(den, 1), 0)
    normal_data = (wd * reciprocal) >> 3
    normal_links = [(w * reciprocal) >> 3 for w in (w_north, w_south, w_west, w_east)]
    update = selected & (den > 0)

    planes = []
    for flow, anchor in ((u, anchor_u), (v, anchor_v)):
        total = (normal_data * (anchor - flow)) >> 13
        for normal, neighbour in zip(normal_links, _neighbours(flow)):
            total += (normal * (neighbour - flow)) >> 13
        scaled = (16 + k) * total
        delta = np.where(scaled >= 0, (scaled + 128) >> 8, -((128 - scaled) >> 8))
        updated = flow + delta
        if statistics is not None:
            statistics.saturated_high += int(np.count_nonzero(update & (updated > FLOW_MAX)))
            statistics.saturated_low += int(np.count_nonzero(update & (updated < FLOW_MIN)))
        planes.append(np.where(update, np.clip(updated, FLOW_MIN, FLOW_MAX), flow))

    if statistics is not None:
        statistics.add_den(den[selected])
    return planes[0], planes[1]


def sor_iteration(u, v, anchor_u, anchor_v, wd, w_east, w_south, k, statistics=None):
    u, v = half_sweep(u, v, anchor_u, anchor_v, wd, w_east, w_south, k, 0, statistics)
    u, v = half_sweep(u, v, anchor_u, anchor_v, wd, w_east, w_south, k, 1, statistics)
    return u, v


def run_tile(tile, config):
    tile.validate()
    config.validate()
    checked = check(tile, config)
    wd = checked.wd
    anchor_u = tile.forward_u.astype(np.int64)
    anchor_v = tile.forward_v.astype(np.int64)
    u = anchor_u.copy()
    v = anchor_v.copy()
    statistics = SorStatistics()

    for _ in range(OUTER_ITERATIONS):
        w_east, w_south = edge_pass(u, v, wd, tile.ix, tile.iy, config)
        for _ in range(INNER_ITERATIONS):
            u, v = sor_iteration(u, v, anchor_u, anchor_v, wd, w_east, w_south, config.k,
                                 statistics)

    return TileResult(
        u=u,
        v=v,
        wd=wd,
        check=checked,
        saturated=statistics.saturated_high + statistics.saturated_low,
        saturated_high=statistics.saturated_high,
        saturated_low=statistics.saturated_low,
        den_min=statistics.den_min,
        den_max=statistics.den_max,
    )


# stream beats

def pack_pixel(u, v, byte=0):
    return (int(u) & 0xFFF) | ((int(v) & 0xFFF) << 12) | ((int(byte) & 0xFF) << 24)


def unpack_pixel(word):
    return to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0xFF


def flow_beats(tile):
    beats = []
    for row in range(TILE):
        for block in range(8):
            beat = 0
            for i in range(8):
                x = 8 * block + i
                pixel = pack_pixel(tile.forward_u[row, x], tile.forward_v[row, x],
                                   tile.cost[row, x])
                beat |= pixel << (32 * i)
            beats.append(beat)
    for row in range(WINDOW):
        for block in range(10):
            beat = 0
            for i in range(8):
                x = 8 * block + i
                beat |= pack_pixel(tile.backward_u[row, x], tile.backward_v[row, x]) << (32 * i)
            beats.append(beat)
    return beats


def grad_beats(tile):
    beats = []
    for row in range(TILE):
        for block in range(8):
            beat = 0
            for i in range(8):
                x = 8 * block + i
                pixel = (int(tile.ix[row, x]) & 0xFF) | ((int(tile.iy[row, x]) & 0xFF) << 8)
                beat |= pixel << (16 * i)
            beats.append(beat)
    return beats


def out_beats(u, v, wd):
    beats = []
    for j in range(OUTPUT_SIZE):
        row = OUTPUT_ORIGIN + j
        for block in range(7):
            beat = 0
            for i in range(8):
                x = OUTPUT_ORIGIN + 8 * block + i
                beat |= pack_pixel(u[row, x], v[row, x], wd[row, x]) << (32 * i)
            beats.append(beat)
    return beats


def tile_from_beats(flow, grad):
    if len(flow) != FLOW_BEATS or len(grad) != GRAD_BEATS:
        raise ValueError("wrong number of beats")
    tile = Tile()
    for index, beat in enumerate(flow):
        for i in range(8):
            u, v, byte = unpack_pixel(beat >> (32 * i))
            if index < FORWARD_BEATS:
                row, x = index // 8, 8 * (index % 8) + i
                tile.forward_u[row, x] = u
                tile.forward_v[row, x] = v
                tile.cost[row, x] = byte
            else:
                row, x = (index - FORWARD_BEATS) // 10, 8 * ((index - FORWARD_BEATS) % 10) + i
                tile.backward_u[row, x] = u
                tile.backward_v[row, x] = v
    for index, beat in enumerate(grad):
        for i in range(8):
            row, x = index // 8, 8 * (index % 8) + i
            tile.ix[row, x] = to_signed(beat >> (16 * i), 8)
            tile.iy[row, x] = to_signed(beat >> (16 * i + 8), 8)
    return tile


def output_from_beats(beats):
    if len(beats) != OUT_BEATS:
        raise ValueError("wrong number of beats")
    u = np.zeros((OUTPUT_SIZE, OUTPUT_SIZE), dtype=np.int64)
    v = np.zeros_like(u)
    confidence = np.zeros_like(u)
    for index, beat in enumerate(beats):
        for i in range(8):
            row, x = index // 7, 8 * (index % 7) + i
            u[row, x], v[row, x], confidence[row, x] = unpack_pixel(beat >> (32 * i))
    return u, v, confidence


def interior(plane):
    end = OUTPUT_ORIGIN + OUTPUT_SIZE
    return plane[OUTPUT_ORIGIN:end, OUTPUT_ORIGIN:end]


# hex files

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            values.append(int(text, 16))
    return values
