import zlib
from dataclasses import dataclass, field

FRAME_WIDTH = 1366
ROW_WORDS = 342
BLOCK_COLUMNS = 171
LINE_LATENCY = 27
LINE_PERIOD_MIN = 1400
READABLE_LEAD = 4
PRELOAD_ROWS = 4
PRELOAD_BLOCK_ROWS = 3
REFILL_START_LATEST = 1380
PERIOD_COUNT = 12


@dataclass
class Config:
    phase: int = 32
    frame_lines: int = 768
    error_shift: int = 4
    spread_shift: int = 4
    pattern_enable: int = 1
    pattern_ratio: int = 2
    pattern_activity: int = 256
    fill_y: int = 0x10
    fill_c: int = 0x80
    force_blend: int = 0


def block_rows(frame_lines):
    return (frame_lines + 7) // 8


def unpack_vector(word):
    vx = word & 0x7FF
    vy = (word >> 11) & 0x7F
    if vx >= 1024:
        vx -= 2048
    if vy >= 64:
        vy -= 128
    return vx, vy, (word >> 18) & 0x3FFF


def pack_vector(vx, vy, error):
    return (vx & 0x7FF) | ((vy & 0x7F) << 11) | ((error & 0x3FFF) << 18)


# STREAM WORDS

def row_words(pixels):
    words = []
    for w in range(ROW_WORDS):
        word = 0
        for lane in range(4):
            x = 4 * w + lane
            if x < FRAME_WIDTH:
                word |= (pixels[x] & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def words_row(words):
    pixels = []
    for x in range(FRAME_WIDTH):
        pixels.append((words[x >> 2] >> (16 * (x & 3))) & 0xFFFF)
    return pixels


class Receiver:
    """Framing of one stream, fed with the transfers in order."""

    def __init__(self, words_per_row, rows):
        self.words_per_row = words_per_row
        self.rows = rows
        self.state = "wait"
        self.row = 0
        self.word = 0
        self.errors = 0
        self.done = {}
        self.data = {}

    def frame_start(self, rows=None):
        if rows is not None:
            self.rows = rows
        self.state = "hunt"
        self.row = 0
        self.word = 0
        self.done = {}

    def reset(self):
        self.state = "wait"
        self.done = {}

    def wants(self):
        return self.state == "hunt" or (self.state == "receive" and self.row < self.rows)

    def transfer(self, edge, data, sof, sol):
        if self.state == "wait" or (self.state == "receive" and self.row >= self.rows):
            return "dropped"
        if self.state == "hunt":
            if not sof:
                return "discarded"
            self.state = "receive"
            self.row = 0
            self.word = 0
        elif sof or sol != (self.word == 0):
            self.state = "wait"
            self.errors = (self.errors + 1) & 0xFF
            return "error"
        self.data.setdefault(self.row, [0] * self.words_per_row)[self.word] = data
        self.word += 1
        if self.word == self.words_per_row:
            self.done[self.row] = edge
            self.row += 1
            self.word = 0
        return "written"


# STROBES

class Strobes:
    """Acceptance of tc_frame_start and tc_line_start, edge by edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.framed = False
        self.last_line = None
        self.lines = 0
        self.frame_lines = 768
        self.ignored = 0

    def busy(self, edge):
        return self.last_line is not None and edge - self.last_line < LINE_PERIOD_MIN

    def sample(self, edge, frame_start, line_start, frame_lines=None):
        frame = False
        line = False
        if frame_start:
            if self.busy(edge):
                self.ignored += 1
            else:
                frame = True
                self.framed = True
                self.lines = 0
                if frame_lines is not None:
                    self.frame_lines = frame_lines
        if line_start:
            if frame or not self.framed or self.lines >= self.frame_lines or self.busy(edge):
                self.ignored += 1
            else:
                line = True
                self.lines += 1
                self.last_line = edge
        self.ignored &= 0xFF
        return frame, line


# SCHEDULE

def preload_schedule(frame_start, line_starts, frame_lines, refill_start=REFILL_START_LATEST):
    """Completion edges of rows and block rows with every stream valid from the frame start on.

    Refills start refill_start cycles after the start of the line that frees their macro,
    or when the previous row completes, whichever is later. Rows whose freeing line never
    starts are not sent."""
    def stream(count, words, preload, freeing_line):
        done = {}
        edge = frame_start + 1
        for index in range(count):
            start = edge + 1
            if index >= preload:
                line = freeing_line(index)
                if line >= len(line_starts):
                    break
                start = max(start, line_starts[line] + refill_start + 1)
            edge = start + words - 1
            done[index] = edge
        return done

    rows = stream(frame_lines, ROW_WORDS, PRELOAD_ROWS, lambda r: r - 4)
    blocks = stream(block_rows(frame_lines), BLOCK_COLUMNS, PRELOAD_BLOCK_ROWS, lambda b: 8 * b - 17)
    return [rows, dict(rows)], blocks


def readable(done, edge_limit, low, high):
    return {r for r, e in done.items() if e <= edge_limit and low <= r <= high}


def line_readable(row_done, block_done, line_start, y, frame_lines):
    limit = line_start - READABLE_LEAD
    rows = [readable(d, limit, max(0, y - 2), min(frame_lines - 1, y + 3)) for d in row_done]
    blocks = readable(block_done, limit, 0, block_rows(frame_lines) - 1)
    return rows, blocks


# PIXEL ARITHMETIC

def compensate(frame, rows, config, x, y, dx, dy):
    h = config.frame_lines
    xi = x + (dx >> 2)
    fx = dx & 3
    yi = y + (dy >> 2)
    fy = dy & 3
    if xi - 1 < 0 or xi + 2 > FRAME_WIDTH - 1:
        return None
    if yi < 0 or yi + 1 > h - 1 or yi < y - 2 or yi + 1 > y + 3:
        return None
    if yi not in rows or yi + 1 not in rows:
        return None
    top = frame[yi]
    bottom = frame[yi + 1]
    luma = ((4 - fx) * (4 - fy) * (top[xi] & 0xFF) + fx * (4 - fy) * (top[xi + 1] & 0xFF)
            + (4 - fx) * fy * (bottom[xi] & 0xFF) + fx * fy * (bottom[xi + 1] & 0xFF) + 8) >> 4
    if (xi & 1) == (x & 1):
        c0 = xi
        gx = fx
    else:
        c0 = xi - 1
        gx = fx + 4
    chroma = ((8 - gx) * (4 - fy) * (top[c0] >> 8) + gx * (4 - fy) * (top[c0 + 2] >> 8)
              + (8 - gx) * fy * (bottom[c0] >> 8) + gx * fy * (bottom[c0 + 2] >> 8) + 16) >> 5
    return luma, chroma


def mix(a, b, phase):
    return ((64 - phase) * a + phase * b + 32) >> 6


def pattern_fires(luma, config, period_count):
    """Detector decision for each x of a line of co-located luma."""
    n = FRAME_WIDTH
    fires = [False] * n
    if not config.pattern_enable:
        return fires

    def window_sums(p):
        terms = [0] * (n + 16)
        for u in range(p, n):
            terms[u] = abs(luma[u] - luma[u - p])
        prefix = [0]
        for t in terms:
            prefix.append(prefix[-1] + t)
        sums = []
        for x in range(n):
            low = max(0, x - 7)
            high = min(n - 1, x + 8)
            sums.append(prefix[high + 1] - prefix[low])
        return sums

    activity = window_sums(1)
    candidates = [window_sums(p) for p in range(2, period_count + 2)]
    for x in range(n):
        a = activity[x]
        if a >= config.pattern_activity:
            fires[x] = any((d[x] << config.pattern_ratio) < a for d in candidates)
    return fires


@dataclass
class Line:
    y: int
    start: int
    rows: list
    block_rows: set
    pixels: list
    fallback: int
    colocated: int
    reads: int
    compensated: list = field(default_factory=list)

    @property
    def first_pixel_edge(self):
        return self.start + LINE_LATENCY

    def crc(self):
        data = b"".join(p.to_bytes(2, "little") for p in self.pixels)
        return zlib.crc32(data) & 0xFFFFFFFF


def compute_line(frames, vectors, config, rows, blocks, y, start=0, period_count=PERIOD_COUNT):
    """Output pixels of line y, given the rows and block rows readable in it."""
    n = FRAME_WIDTH
    p = config.phase
    by = y >> 3
    nblock_rows = block_rows(config.frame_lines)

    # Vectors and spread of each block
    block_vectors = []
    spreads = []
    for bx in range(BLOCK_COLUMNS):
        if by in blocks:
            block_vectors.append(unpack_vector(vectors[by][bx]))
        else:
            block_vectors.append(None)
    for bx in range(BLOCK_COLUMNS):
        own = block_vectors[bx]
        spread = 0
        if own is not None:
            for j in (-1, 0, 1):
                for i in (-1, 0, 1):
                    if i == 0 and j == 0:
                        continue
                    nx = bx + i
                    ny = by + j
                    if 0 <= nx < BLOCK_COLUMNS and 0 <= ny < nblock_rows and ny in blocks:
                        vx, vy, _ = unpack_vector(vectors[ny][nx])
                        spread = max(spread, abs(vx - own[0]) + abs(vy - own[1]))
        spreads.append(spread)

    # Compensated pixels of both frames
    compensated = []
    for x in range(n):
        vector = block_vectors[x >> 3]
        if vector is None:
            compensated.append((None, None))
            continue
        vx, vy, _ = vector
        sx = (p * vx + 32) >> 6
        sy = (p * vy + 32) >> 6
        compensated.append((compensate(frames[0], rows[0], config, x, y, -sx, -sy),
                            compensate(frames[1], rows[1], config, x, y, vx - sx, vy - sy)))

    # Match error
    match = []
    for u in range(n):
        a, b = compensated[u]
        match.append(255 if a is None or b is None else abs(a[0] - b[0]))
    match_sum = []
    for x in range(n):
        match_sum.append(sum(match[u] for u in range(max(0, x - 2), min(n, x + 3))))

    # Co-located pixels
    colocated = []
    fill = (config.fill_c << 8) | config.fill_y
    present = [y in rows[0], y in rows[1]]
    for x in range(n):
        if present[0] and present[1]:
            colocated.append((frames[0][y][x], frames[1][y][x]))
        elif present[0]:
            colocated.append((frames[0][y][x], frames[0][y][x]))
        elif present[1]:
            colocated.append((frames[1][y][x], frames[1][y][x]))
        else:
            colocated.append((fill, fill))

    fires = pattern_fires([c[0] & 0xFF for c in colocated], config, period_count)

    # Confidence and cross-fade
    pixels = []
    fallback = 0
    for x in range(n):
        a, b = compensated[x]
        c0, c1 = colocated[x]
        yb = mix(c0 & 0xFF, c1 & 0xFF, p)
        cb = mix(c0 >> 8, c1 >> 8, p)
        if a is None or b is None:
            fallback += 1
            weight = 0
            ymc = cmc = 0
        else:
            ymc = mix(a[0], b[0], p)
            cmc = mix(a[1], b[1], p)
            cost = match_sum[x] + (block_vectors[x >> 3][2] >> 4)
            c1w = 16 - min(16, cost >> config.error_shift)
            weight = max(0, c1w - min(16, spreads[x >> 3] >> config.spread_shift))
            if fires[x] or config.force_blend:
                weight = 0
        yout = (weight * ymc + (16 - weight) * yb + 8) >> 4
        cout = (weight * cmc + (16 - weight) * cb + 8) >> 4
        pixels.append((cout << 8) | yout)

    reads = line_reads(vectors, config, rows, blocks, y)
    missing = n if not (present[0] or present[1]) else 0
    return Line(y, start, rows, blocks, pixels, fallback, missing, reads, compensated)


def line_reads(vectors, config, rows, blocks, y):
    """Row macro reads that the fetch rules imply for line y, both frames."""
    p = config.phase
    by = y >> 3
    reads = 0
    for f in (0, 1):
        if y in rows[f]:
            reads += ROW_WORDS
        if by not in blocks:
            continue
        for k in range(BLOCK_COLUMNS):
            vx, vy, _ = unpack_vector(vectors[by][k])
            sx = (p * vx + 32) >> 6
            sy = (p * vy + 32) >> 6
            dx = -sx if f == 0 else vx - sx
            dy = -sy if f == 0 else vy - sy
            ox = dx >> 2
            first = max(0, (8 * k + ox - 1) >> 2)
            last = min(ROW_WORDS - 1, (8 * k + ox + 9) >> 2)
            words = max(0, last - first + 1)
            for r in (y + (dy >> 2), y + (dy >> 2) + 1):
                if r in rows[f]:
                    reads += words
    return reads


# FRAMES

@dataclass
class Counters:
    fallback: int = 0
    colocated: int = 0
    late: int = 0

    def add(self, line):
        self.fallback = (self.fallback + line.fallback) & 0xFFFF
        self.colocated = (self.colocated + line.colocated) & 0xFFFF


def run_frame(frames, vectors, config, line_starts, row_done, block_done, period_count=PERIOD_COUNT,
              counters=None):
    """Every line of one frame, from the completion edges of its rows and block rows."""
    counters = counters if counters is not None else Counters()
    lines = []
    for y, start in enumerate(line_starts[:config.frame_lines]):
        rows, blocks = line_readable(row_done, block_done, start, y, config.frame_lines)
        line = compute_line(frames, vectors, config, rows, blocks, y, start, period_count)
        counters.add(line)
        lines.append(line)
    return lines, counters
