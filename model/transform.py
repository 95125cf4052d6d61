# Pose transform

COORD_MIN = -32768
COORD_MAX = 32767
FRACTION_BITS = 14
HALF = 1 << (FRACTION_BITS - 1)

IDENTITY_ROTATION = ((0x4000, 0, 0), (0, 0x4000, 0), (0, 0, 0x4000))
ZERO_TRANSLATION = (0, 0, 0)


def round_q14(acc):
    if acc >= 0:
        return (acc + HALF) >> FRACTION_BITS
    return -((-acc + HALF) >> FRACTION_BITS)


def saturate(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def row_accumulator(row, translation, vertex):
    x, y, z = vertex
    return row[0] * x + row[1] * y + row[2] * z + (translation << FRACTION_BITS)


def transform_vertex(rotation, translation, vertex):
    return tuple(
        saturate(round_q14(row_accumulator(rotation[k], translation[k], vertex)))
        for k in range(3)
    )
