import math

MASK32 = (1 << 32) - 1


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def scaled(error, gain):
    return saturate((error << gain) >> 8, 32)


def gain_fields(register):
    return register & 0x1F, (register >> 8) & 0x1F


def nco_step(frequency_hz, rate_hz=50e6):
    return round(frequency_hz / rate_hz * (1 << 32)) & MASK32


# sine at the middle of each step, so that cos reads the same table mirrored
QUARTER_WAVE = [round(16384 * math.sin(2 * math.pi * (index + 0.5) / 1024))
                for index in range(256)]


def cos_sin(theta):
    quadrant = (theta >> 30) & 3
    index = (theta >> 22) & 0xFF
    rising = QUARTER_WAVE[index]
    falling = QUARTER_WAVE[255 - index]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling
