# Word packing

MASK16 = 0xFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_vertex(vertex):
    x, y, z = vertex
    return ((z & MASK16) << 32) | ((y & MASK16) << 16) | (x & MASK16)


def unpack_vertex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16))


def pack_triangle(triangle):
    word = 0
    for i, vertex in enumerate(triangle):
        word |= pack_vertex(vertex) << (48 * i)
    return word


def unpack_triangle(word):
    return tuple(unpack_vertex(word >> (48 * i)) for i in range(3))


# Fill words

OP_NOP = 0x0
OP_POSE = 0x1
OP_VERTEX = 0x2
OP_TRIANGLE = 0x3


def fill_pose_header(link=0):
    return (OP_POSE << 60) | (link & 0xF)


def fill_pose_row(row, translation):
    word = (translation & MASK16) << 48
    for i in range(3):
        word |= (row[i] & MASK16) << (16 * i)
    return word


def fill_pose(rotation, translation, link=0):
    return [fill_pose_header(link)] + [fill_pose_row(rotation[k], translation[k]) for k in range(3)]


def fill_vertex(index, vertex):
    return (OP_VERTEX << 60) | ((index & 0x3FF) << 48) | pack_vertex(vertex)


def fill_triangle(index, vertex_indices):
    v0, v1, v2 = vertex_indices
    return (OP_TRIANGLE << 60) | ((index & 0x3FF) << 40) | ((v2 & 0x3FF) << 20) | ((v1 & 0x3FF) << 10) | (v0 & 0x3FF)


# Pair and verdict words

COUNT_MAX = (1 << 13) - 1


def pack_pair(query, robot_index, last, obstacle):
    return ((query & 0x1FFF) << 155) | ((robot_index & 0x3FF) << 145) | (int(bool(last)) << 144) | pack_triangle(obstacle)


def unpack_pair(word):
    return {
        "query": (word >> 155) & 0x1FFF,
        "robot_index": (word >> 145) & 0x3FF,
        "last": (word >> 144) & 1,
        "obstacle": unpack_triangle(word & ((1 << 144) - 1)),
    }


def pack_verdict(query, hit, pairs, full_tests):
    return ((query & 0x1FFF) << 27) | (int(bool(hit)) << 26) | ((pairs & 0x1FFF) << 13) | (full_tests & 0x1FFF)


def unpack_verdict(word):
    return {
        "query": (word >> 27) & 0x1FFF,
        "hit": (word >> 26) & 1,
        "pairs": (word >> 13) & 0x1FFF,
        "full_tests": word & 0x1FFF,
    }


# Vector files

KIND_FILL = 1
KIND_PAIR = 2
KIND_BARRIER = 3

TILE_LINE_DIGITS = 76
COMMAND_DIGITS = 43
VERDICT_DIGITS = 10
COUNT_DIGITS = 8


def tile_line(robot, obstacle, cls, full, hit):
    value = (cls << 290) | (int(full) << 289) | (int(hit) << 288) | (pack_triangle(obstacle) << 144) | pack_triangle(robot)
    return format(value, "0%dx" % TILE_LINE_DIGITS)


def command_line(kind, data=0):
    return format((kind << 168) | data, "0%dx" % COMMAND_DIGITS)


def verdict_line(word):
    return format(word, "0%dx" % VERDICT_DIGITS)


def count_line(count):
    return format(count, "0%dx" % COUNT_DIGITS)
