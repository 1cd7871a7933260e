# Test scenes for the case generator

from fractions import Fraction

MASK64 = (1 << 64) - 1


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


class Random:
    """Seeded generator that gives the same numbers on every Python version."""

    def __init__(self, seed):
        self.state = mix64(seed)

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        return mix64(self.state)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


def node_value(seed, column, row):
    return mix64(seed ^ mix64((column & 0xFFFFFFFF) | (row & 0xFFFFFFFF) << 32)) & 0xFF


def smooth(step):
    return (step * step * (768 - 2 * step)) >> 16


class Texture:
    """Value noise over the plane, sampled at Q.8 coordinates."""

    def __init__(self, seed, octaves=((3, 50), (2, 25)), base=128):
        self.seed = seed
        self.octaves = octaves
        self.base = base

    def octave(self, seed, cell, x, y):
        size = cell * 256
        column = x // size
        row = y // size
        sx = smooth((x - column * size) * 256 // size)
        sy = smooth((y - row * size) * 256 // size)
        v00 = node_value(seed, column, row)
        v10 = node_value(seed, column + 1, row)
        v01 = node_value(seed, column, row + 1)
        v11 = node_value(seed, column + 1, row + 1)
        return (v00 * (256 - sx) * (256 - sy) + v10 * sx * (256 - sy)
                + v01 * (256 - sx) * sy + v11 * sx * sy) >> 16

    def sample(self, x, y):
        value = self.base
        for index, (cell, amplitude) in enumerate(self.octaves):
            value += (amplitude * (self.octave(self.seed + index, cell, x, y) - 128)) // 128
        return max(0, min(255, value))


class Flat:
    def __init__(self, level):
        self.level = level

    def sample(self, x, y):
        return self.level


class Homography:
    """Thermal to visible mapping with rational coefficients, row-major 3x3."""

    def __init__(self, rows):
        self.rows = [[Fraction(value) for value in row] for row in rows]
        self.inverse_rows = invert(self.rows)

    def registers(self):
        values = []
        for row in range(3):
            scale = 1 << (28 if row == 2 else 20)
            for column in range(3):
                values.append(round_fraction(self.rows[row][column] * scale) & 0xFFFFFFFF)
        return values

    def inverse(self, u, v):
        p = [self.inverse_rows[row][0] * u + self.inverse_rows[row][1] * v + self.inverse_rows[row][2]
             for row in range(3)]
        return p[0] / p[2], p[1] / p[2]



def round_fraction(value):
    return (value.numerator * 2 + value.denominator) // (2 * value.denominator)


def invert(m):
    a, b, c = m[0]
    d, e, f = m[1]
    g, h, i = m[2]
    determinant = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    adjugate = [
        [e * i - f * h, c * h - b * i, b * f - c * e],
        [f * g - d * i, a * i - c * g, c * d - a * f],
        [d * h - e * g, b * g - a * h, a * e - b * d],
    ]
    return [[value / determinant for value in row] for row in adjugate]


NO_WARP = Homography([[1, 0, 0], [0, 1, 0], [0, 0, 1]])


def noise(random, amplitude):
    return random.between(-amplitude, amplitude) if amplitude else 0


def thermal_image(texture, width, height, random=None, amplitude=0):
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            value = texture.sample(x * 256, y * 256)
            if random is not None:
                value += noise(random, amplitude)
            row.append(max(0, min(255, value)))
        image.append(row)
    return image


def visible_image(texture, width, height, homography=NO_WARP, shift=(0, 0), random=None, amplitude=0):
    """Visible frame in which thermal point p appears at homography(p) + shift."""
    image = []
    for v in range(height):
        row = []
        for u in range(width):
            x, y = homography.inverse(Fraction(u - shift[0]), Fraction(v - shift[1]))
            value = texture.sample((x * 256).__floor__(), (y * 256).__floor__())
            if random is not None:
                value += noise(random, amplitude)
            row.append(max(0, min(255, value)))
        image.append(row)
    return image
