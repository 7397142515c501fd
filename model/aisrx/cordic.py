"""Vectoring CORDIC, bit-exact with rtl/aisrx_cordic.sv."""

# atan(2^-i) in units of 2^-16 cycle
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >> 15 else value


def cordic_angle(x, y):
    """Angle of (x, y) in units of 2^-16 cycle, signed 16 bits; inputs must fit 20 bits signed."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return signed16(angle)
