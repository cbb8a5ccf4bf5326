import math

ITERATIONS = 16
QUARTER = 0x4000
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(ITERATIONS))
UNIT = round(16384 / 1.6468)


def fits16(value):
    return -32768 <= value <= 32767


def normalize(re, im):
    while not (fits16(re) and fits16(im)):
        re >>= 1
        im >>= 1
    while (re or im) and max(abs(re), abs(im)) < 0x4000:
        re <<= 1
        im <<= 1
    return re, im


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def angle(re, im):
    x, y = normalize(re, im)

    # bring the vector into the right half plane first
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, QUARTER
        else:
            x, y, z = -y, x, -QUARTER

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z & 0xFFFF


def rotation(phase):
    x, y = UNIT, 0
    z = signed16(-phase)
    if z > QUARTER:
        x, y, z = -y, x, z - QUARTER
    elif z < -QUARTER:
        x, y, z = y, -x, z + QUARTER

    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y
