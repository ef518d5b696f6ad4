from mci_model import FRAME_WIDTH, BLOCK_COLUMNS, pack_vector, block_rows

MASK = 0xFFFFFFFF

SCENE_NATURAL = 0
SCENE_VIRUS = 1
SCENE_STRIPES = 2
SCENE_RAMP = 3
SCENE_NOISE = 4

VECTORS_NATURAL = 0
VECTORS_RANDOM = 1
VECTORS_EXTREME = 2
VECTORS_VIRUS = 3
VECTORS_JUMPS = 4
VECTORS_PAN = 5

EXTREME_VX = (-1024, 1023, -1024, 1023, 0, -1, 1, 4)
EXTREME_VY = (-64, 63, 0, -1, 1, -64, 63, 3)


def hash32(value):
    h = value & MASK
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK
    h ^= h >> 16
    return h


def hash3(seed, a, b):
    return hash32(hash32(hash32(seed) ^ (a & MASK)) ^ (b & MASK))


def lattice(seed, i, j):
    return (((hash3(seed, i, j) & 0xFF) * 220) >> 8) + 16


def noise(seed, x, y, shift):
    size = 1 << shift
    i = x >> shift
    j = y >> shift
    fx = x & (size - 1)
    fy = y & (size - 1)
    return ((size - fx) * (size - fy) * lattice(seed, i, j) + fx * (size - fy) * lattice(seed, i + 1, j)
            + (size - fx) * fy * lattice(seed, i, j + 1) + fx * fy * lattice(seed, i + 1, j + 1)) >> (2 * shift)


def clamp(value):
    return max(0, min(255, value))


def pixel(scene, seed, frame, x, y, mvx, mvy):
    """Pixel (x, y) of frame 0 (previous) or 1 (next), with the true motion (mvx, mvy) in quarter pixels."""
    if scene == SCENE_NATURAL:
        qx = 4 * x - frame * mvx
        qy = 4 * y - frame * mvy
        luma = (3 * noise(seed, qx, qy, 7) + noise(seed + 1, qx, qy, 4)) >> 2
        luma = clamp(luma + (hash3(seed + 2 + frame, x, y) & 3) - 1)
        chroma = (noise(seed + 4 + (x & 1), qx, qy, 8) >> 1) + 64
    elif scene == SCENE_VIRUS:
        h = hash3(seed + frame, x >> 4, y)
        luma = 0xFF if (x ^ (x >> 2) ^ y ^ h) & 1 else 0
        chroma = 0xFF if (x ^ (x >> 3) ^ y ^ (h >> 1)) & 1 else 0
    elif scene == SCENE_STRIPES:
        qx = x + 1024 - frame * (mvx >> 2)
        region = x // 160
        period = 2 + region
        if region < 6:
            luma = 200 if (qx + y) % period < (period >> 1) else 40
        elif region == 6:
            luma = (4 * qx) & 0xFF
        elif region == 7:
            luma = 120
        else:
            luma = 200 if (qx >> 1) % 9 < 4 else 40
        chroma = 0x80 + ((x & 1) * 16) - 8
    elif scene == SCENE_RAMP:
        luma = 16 + (((x + 1024 - frame * (mvx >> 2)) & 1023) * 220 >> 10)
        chroma = 0x60 + (y & 0x3F)
    else:
        h = hash3(seed + frame, x, y)
        luma = h & 0xFF
        chroma = (h >> 8) & 0xFF
    return (chroma << 8) | luma


def frame_rows(scene, seed, frame, lines, mvx=0, mvy=0):
    return [[pixel(scene, seed, frame, x, y, mvx, mvy) for x in range(FRAME_WIDTH)] for y in range(lines)]


def offsets_aligned(phase, vx):
    sx = (phase * vx + 32) >> 6
    return ((-sx) >> 2) % 4 == 0 and ((vx - sx) >> 2) % 4 == 0


def rows_shared(phase, vy):
    sy = (phase * vy + 32) >> 6
    return ((-sy) >> 2) in (-1, 0) and ((vy - sy) >> 2) in (-1, 0)


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def vector(kind, seed, bx, by, phase, mvx, mvy):
    h = hash3(seed + 7, bx, by)
    if kind == VECTORS_NATURAL:
        return pack_vector(mvx + (h % 3) - 1, mvy, (h >> 8) & 0x3FF)
    if kind == VECTORS_RANDOM:
        return h & 0xFFFFFFFF
    if kind == VECTORS_EXTREME:
        return pack_vector(EXTREME_VX[h & 7], EXTREME_VY[(h >> 3) & 7], (h >> 6) & 0xFFF)
    if kind == VECTORS_VIRUS:
        vx = sext(h, 9)
        while not offsets_aligned(phase, vx) or ((vx + 8) >> 4) % 2 != bx % 2:
            vx += 1
        vy = sext(h >> 9, 4)
        while not rows_shared(phase, vy):
            vy = vy + 1 if vy < 8 else -8
        return pack_vector(vx, vy, h >> 18)
    if kind == VECTORS_JUMPS:
        return pack_vector(sext(h, 8) * 4 + ((h >> 8) & 3), ((h >> 10) & 7) - 4, (h >> 13) & 0xFF)
    return pack_vector(mvx, 0, (h >> 8) & 0x3F)


def vector_rows(kind, seed, lines, phase, mvx=0, mvy=0):
    return [[vector(kind, seed, bx, by, phase, mvx, mvy) for bx in range(BLOCK_COLUMNS)]
            for by in range(block_rows(lines))]
