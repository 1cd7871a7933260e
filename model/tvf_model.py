# Simancas-TVF frame model

from dataclasses import dataclass, field, replace

SEARCH_WIDTH = 12
MAX_WIDTH = 1280
MAX_HEIGHT = 1024

REG_ID = 0x00
REG_CTRL = 0x01
REG_COMMIT = 0x02
REG_STATUS = 0x03
REG_FRAME_SIZE = 0x04
REG_BAND = 0x05
REG_GAIN = 0x06
REG_SEARCH_MARGIN = 0x07
REG_H0 = 0x08
REG_PARALLAX_INIT = 0x11
REG_PARALLAX_LIMIT = 0x12
REG_PARALLAX = 0x18
REG_BEST_SCORE = 0x19
REG_FRAME_COUNT = 0x1A

STATUS_CLAMP = 1 << 0
STATUS_RECIP_RANGE = 1 << 1

H_ONE_Q20 = 0x00100000
H_ONE_Q28 = 0x10000000
IDENTITY = (H_ONE_Q20, 0, 0, 0, H_ONE_Q20, 0, 0, 0, H_ONE_Q28)

RECIP_LOW = 0x08000000
RECIP_HIGH = 0x1FFFFFFF

BAND_PASS = (
    (-1, -1, -2, -1, -1),
    (-1, -2, 18, -2, -1),
    (-1, -1, -2, -1, -1),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


@dataclass(frozen=True)
class FrameSet:
    fuse: int = 0
    load_parallax: int = 0
    fresh: int = 0
    width: int = MAX_WIDTH
    height: int = MAX_HEIGHT
    band_lo: int = -8
    band_hi: int = 7
    gain: int = 16
    margin: int = 1024
    h: tuple = IDENTITY
    pinit_x: int = 0
    pinit_y: int = 0
    xmin: int = -32
    xmax: int = 31
    ymin: int = -16
    ymax: int = 15


DEFAULT_SET = FrameSet()


# Register file

HOLDING_MASK = {
    REG_CTRL: 0x00000003,
    REG_FRAME_SIZE: 0x07FF07F8,
    REG_BAND: 0x0000FFFF,
    REG_GAIN: 0x000000FF,
    REG_SEARCH_MARGIN: 0x1FFFFFFF,
    REG_PARALLAX_INIT: 0x0000FFFF,
    REG_PARALLAX_LIMIT: 0xFFFFFFFF,
}
for _index in range(9):
    HOLDING_MASK[REG_H0 + _index] = 0xFFFFFFFF

HOLDING_RESET = {
    REG_CTRL: 0,
    REG_FRAME_SIZE: (1024 << 16) | (1280 // 8) << 3,
    REG_BAND: (7 << 8) | (-8 & 0xFF),
    REG_GAIN: 16,
    REG_SEARCH_MARGIN: 1024,
    REG_PARALLAX_INIT: 0,
    REG_PARALLAX_LIMIT: (15 << 24) | ((-16 & 0xFF) << 16) | (31 << 8) | (-32 & 0xFF),
}
for _index in range(9):
    HOLDING_RESET[REG_H0 + _index] = IDENTITY[_index]


class RegisterFile:
    def __init__(self):
        self.holding = dict(HOLDING_RESET)

    def write(self, address, data):
        if address in HOLDING_MASK:
            self.holding[address] = data & HOLDING_MASK[address]

    def read(self, address):
        return self.holding.get(address, 0)

    def committed(self):
        return legalise(self.holding)


def legalise(holding):
    ctrl = holding[REG_CTRL]
    size = holding[REG_FRAME_SIZE]
    band = holding[REG_BAND]
    limit = holding[REG_PARALLAX_LIMIT]
    pinit = holding[REG_PARALLAX_INIT]
    band_lo = signed(band, 8)
    band_hi = clamp(signed(band >> 8, 8), band_lo, band_lo + 21)
    return FrameSet(
        fuse=ctrl & 1,
        load_parallax=(ctrl >> 1) & 1,
        fresh=1,
        width=clamp(((size >> 3) & 0xFF) * 8, 16, MAX_WIDTH),
        height=clamp((size >> 16) & 0x7FF, 4, MAX_HEIGHT),
        band_lo=band_lo,
        band_hi=band_hi,
        gain=holding[REG_GAIN] & 0xFF,
        margin=holding[REG_SEARCH_MARGIN] & 0x1FFFFFFF,
        h=tuple(holding[REG_H0 + index] & 0xFFFFFFFF for index in range(9)),
        pinit_x=signed(pinit, 8),
        pinit_y=signed(pinit >> 8, 8),
        xmin=signed(limit, 8),
        xmax=signed(limit >> 8, 8),
        ymin=signed(limit >> 16, 8),
        ymax=signed(limit >> 24, 8),
    )


# Reciprocal

def reciprocal_seed(index):
    return ((1 << 24) // (128 + 2 * index + 1) + 1) >> 1


def reciprocal_mantissa(mantissa):
    estimate = reciprocal_seed((mantissa >> 9) & 0x3F)
    for _ in range(2):
        product = mantissa * estimate
        assert 0 < product < 1 << 32
        error = (1 << 32) - product
        estimate = (estimate * (error >> 16)) >> 15
        assert estimate < 1 << 17
    return estimate


def reciprocal(denominator):
    """Return (recip in Q2.16, range flag) for a signed Q4.28 denominator."""
    out_of_range = denominator < RECIP_LOW or denominator > RECIP_HIGH
    denominator = clamp(denominator, RECIP_LOW, RECIP_HIGH)
    if denominator >= 0x10000000:
        mantissa = (denominator >> 13) & 0xFFFF
        exponent = 0
    else:
        mantissa = (denominator >> 12) & 0xFFFF
        exponent = 1
    return reciprocal_mantissa(mantissa) << exponent, out_of_range


# Warp

@dataclass
class WarpAddress:
    x0: int
    x1: int
    y0: int
    y1: int
    fx: int
    fy: int
    clamped: bool
    recip_range: bool


def band_rows(frame_set, row):
    last = frame_set.height - 1
    low = clamp(row + frame_set.band_lo, 0, last)
    high = clamp(row + frame_set.band_hi + 1, 0, last)
    return low, high


def warp_sums(h, x, y):
    coefficients = [signed(value, 32) for value in h]
    numerator_u = signed(coefficients[2] + x * coefficients[0] + y * coefficients[1], 32)
    numerator_v = signed(coefficients[5] + x * coefficients[3] + y * coefficients[4], 32)
    denominator = signed(coefficients[8] + x * coefficients[6] + y * coefficients[7], 32)
    return numerator_u, numerator_v, denominator


def warp_pixel(frame_set, x, y, parallax_x, parallax_y):
    numerator_u, numerator_v, denominator = warp_sums(frame_set.h, x, y)
    recip, recip_range = reciprocal(denominator)

    # project and add the parallax
    u = ((numerator_u >> 12) * recip + (1 << 19)) >> 20
    v = ((numerator_v >> 12) * recip + (1 << 19)) >> 20
    uq = u + parallax_x * 16
    vq = v + parallax_y * 16

    # clamp into the image and the band
    low, high = band_rows(frame_set, y)
    uc = clamp(uq, 0, (frame_set.width - 1) * 16)
    vc = clamp(vq, low * 16, high * 16)

    x0 = uc >> 4
    y0 = vc >> 4
    return WarpAddress(
        x0=x0,
        x1=min(x0 + 1, frame_set.width - 1),
        y0=y0,
        y1=min(y0 + 1, high),
        fx=uc & 15,
        fy=vc & 15,
        clamped=(uc != uq) or (vc != vq),
        recip_range=recip_range,
    )


def warp_frame(frame_set, parallax_x, parallax_y):
    rows = []
    for y in range(frame_set.height):
        rows.append([warp_pixel(frame_set, x, y, parallax_x, parallax_y) for x in range(frame_set.width)])
    return rows


# Interpolation

def bilinear(a, b, c, d, fx, fy):
    top = a * (16 - fx) + b * fx
    bottom = c * (16 - fx) + d * fx
    return (top * (16 - fy) + bottom * fy + 128) >> 8


def interpolate(visible, address):
    return bilinear(
        visible[address.y0][address.x0],
        visible[address.y0][address.x1],
        visible[address.y1][address.x0],
        visible[address.y1][address.x1],
        address.fx,
        address.fy,
    )


# Back end

def pixel(image, x, y):
    height = len(image)
    width = len(image[0])
    return image[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)]


def band_pass(image):
    height = len(image)
    width = len(image[0])
    result = []
    for y in range(height):
        row = []
        for x in range(width):
            total = 0
            for dy in range(3):
                for dx in range(5):
                    total += BAND_PASS[dy][dx] * pixel(image, x + dx - 2, y + dy - 1)
            row.append(total)
        result.append(row)
    return result


def sobel(image, x, y):
    gx = (pixel(image, x + 1, y - 1) + 2 * pixel(image, x + 1, y) + pixel(image, x + 1, y + 1)) \
        - (pixel(image, x - 1, y - 1) + 2 * pixel(image, x - 1, y) + pixel(image, x - 1, y + 1))
    gy = (pixel(image, x - 1, y + 1) + 2 * pixel(image, x, y + 1) + pixel(image, x + 1, y + 1)) \
        - (pixel(image, x - 1, y - 1) + 2 * pixel(image, x, y - 1) + pixel(image, x + 1, y - 1))
    return gx, gy


def edge_map(image):
    result = []
    for y in range(len(image)):
        row = []
        for x in range(len(image[0])):
            gx, gy = sobel(image, x, y)
            row.append(min(15, (abs(gx) + abs(gy)) >> 4))
        result.append(row)
    return result


def fuse_image(thermal, warped, gain):
    detail_input = band_pass(warped)
    result = []
    for y, row in enumerate(thermal):
        result.append([clamp(value + ((gain * detail_input[y][x]) >> 8), 0, 255) for x, value in enumerate(row)])
    return result


# Search

def candidates(frame_number):
    vertical = (0, 1) if frame_number % 2 == 0 else (-1, 0)
    return [(dy, dx) for dy in vertical for dx in range(-SEARCH_WIDTH // 2, SEARCH_WIDTH // 2)]


def search_scores(thermal_edges, visible_edges, frame_number):
    height = len(thermal_edges)
    width = len(thermal_edges[0])
    scores = {}
    for dy, dx in candidates(frame_number):
        total = 0
        for y in range(max(0, -dy), min(height, height - dy)):
            thermal_row = thermal_edges[y]
            visible_row = visible_edges[y + dy]
            for x in range(max(0, -dx), min(width, width - dx)):
                total += thermal_row[x] * visible_row[x + dx]
        assert total < 1 << 29
        scores[(dy, dx)] = total
    return scores


def pick(scores, frame_number, margin):
    """Return (best, chosen (dy, dx) or None)."""
    best = max(scores.values())
    if best <= scores[(0, 0)] + margin:
        return best, None
    for key in candidates(frame_number):
        if scores[key] == best:
            return best, key
    raise AssertionError("best score not found")


# Frame sequence

@dataclass
class FrameResult:
    frame_number: int
    frame_set: FrameSet
    fused: list
    parallax_x: int
    parallax_y: int
    best_score: int
    frame_count: int
    status: int
    warp_parallax: tuple = (0, 0)
    scores: dict = field(default_factory=dict)
    chosen: tuple = None
    warped: list = None

    def readback(self):
        return ((self.parallax_y & 0xFF) << 56) | ((self.parallax_x & 0xFF) << 48) \
            | (self.best_score & 0x1FFFFFFF) << 16 | (self.frame_count & 0xFFFF)


class TvfModel:
    """Pixel side after a pixel reset: pending set, running parallax, frame counter."""

    def __init__(self):
        self.pending = None
        self.parallax_x = 0
        self.parallax_y = 0
        self.frame_number = 0

    def commit(self, frame_set):
        self.pending = replace(frame_set, fresh=1)

    def take_set(self):
        if self.pending is None:
            return DEFAULT_SET
        frame_set = self.pending
        self.pending = replace(frame_set, fresh=0)
        return frame_set

    def run_frame(self, thermal, visible=None, frame_set=None):
        if frame_set is None:
            frame_set = self.take_set()
        number = self.frame_number
        check_image(thermal, frame_set.width, frame_set.height, "thermal")

        # load the initial parallax
        if frame_set.load_parallax and frame_set.fresh:
            self.parallax_x = frame_set.pinit_x
            self.parallax_y = frame_set.pinit_y
        warp_parallax = (self.parallax_x, self.parallax_y)

        result = FrameResult(number, frame_set, [list(row) for row in thermal],
                             0, 0, 0, 0, 0, warp_parallax)
        if frame_set.fuse:
            check_image(visible, frame_set.width, frame_set.height, "visible")
            self.fuse_frame(frame_set, thermal, visible, result)

        self.frame_number += 1
        result.parallax_x = self.parallax_x
        result.parallax_y = self.parallax_y
        result.frame_count = self.frame_number & 0xFFFF
        return result

    def fuse_frame(self, frame_set, thermal, visible, result):
        # warp and interpolate
        addresses = warp_frame(frame_set, self.parallax_x, self.parallax_y)
        warped = [[interpolate(visible, address) for address in row] for row in addresses]
        for row in addresses:
            for address in row:
                if address.clamped:
                    result.status |= STATUS_CLAMP
                if address.recip_range:
                    result.status |= STATUS_RECIP_RANGE

        # detail and output
        result.warped = warped
        result.fused = fuse_image(thermal, warped, frame_set.gain)

        # search and pick
        result.scores = search_scores(edge_map(thermal), edge_map(warped), result.frame_number)
        result.best_score, result.chosen = pick(result.scores, result.frame_number, frame_set.margin)
        if result.chosen is not None:
            dy, dx = result.chosen
            self.parallax_x = clamp(self.parallax_x + dx, frame_set.xmin, frame_set.xmax)
            self.parallax_y = clamp(self.parallax_y + dy, frame_set.ymin, frame_set.ymax)


class Session:
    """Register port and pixel side together, driven by the setup writes of a case."""

    def __init__(self):
        self.registers = RegisterFile()
        self.model = TvfModel()

    def write(self, address, data):
        if address == REG_COMMIT:
            self.model.commit(self.registers.committed())
        else:
            self.registers.write(address, data)

    def next_set(self):
        return self.model.pending if self.model.pending is not None else DEFAULT_SET

    def run_frame(self, thermal, visible=None):
        return self.model.run_frame(thermal, visible)


def check_image(image, width, height, name):
    if image is None or len(image) != height or any(len(row) != width for row in image):
        raise ValueError(f"{name} frame is not {width}x{height}")
