"""Bit-exact reference model of the Hyrrokkin-MC datapath."""

from dataclasses import dataclass, field

PREV = 0
NEXT = 1
UNIT = 4096
GUARD = 16
QUAD = 16
PIXEL_MASK = (1 << 30) - 1
POISON = 0x15555555

CORNER_PIXELS = ((0, 0), (15, 0), (15, 15), (0, 15))
DX_LIMIT = (1 << 20) - 4096
DY_LIMIT = (1 << 21) - 4096


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Configuration and grid

@dataclass(frozen=True)
class Node:
    x: int
    y: int
    occlusion: int = 8


@dataclass(frozen=True)
class FrameConfig:
    number: int
    phase: int
    limit: int
    width: int
    height: int


@dataclass(frozen=True)
class Box:
    lo_x: int
    lo_y: int
    hi_x: int
    hi_y: int

    @property
    def columns(self):
        return self.hi_x - self.lo_x + 1

    @property
    def lines(self):
        return self.hi_y - self.lo_y + 1

    @property
    def beats(self):
        return (((self.columns - 1) >> 1) + 1) * (((self.lines - 1) >> 1) + 1)


# Scaling and coefficients

def scale(phase, reference):
    if reference == PREV:
        return -phase
    return 256 - phase


def coefficients(d00, d10, d01, d11):
    return (d00, d10 - d00, d01 - d00, d11 - d10 - d01 + d00)


# Stepped positions
#
# An axis is (start, b, c, e), where start is Xq + a (or Yq + a) less
# 4096 times the origin. With a zero origin the positions are absolute.

def position_x(axis, i, j):
    start, b, c, e = axis
    row = (16 * start + j * c + 8) >> 4
    step = ((1 << 20) + 16 * b + j * e + 128) >> 8
    return row + i * step


def position_y(axis, i, j):
    start, b, c, e = axis
    row = (16 * start + j * ((1 << 16) + c) + 8) >> 4
    step = (16 * b + j * e + 128) >> 8
    return row + i * step


def exact_position_256(axis, i, j, along_x):
    """Exact bilinear position in units of u / 256."""
    start, b, c, e = axis
    value = 256 * start + 16 * b * i + 16 * c * j + e * i * j
    if along_x:
        return value + 256 * UNIT * i
    return value + 256 * UNIT * j


# Checks

def fold_check(corners):
    points = [(x >> 8, y >> 8) for x, y in corners]
    edges = []
    for n in range(4):
        ax, ay = points[n]
        bx, by = points[(n + 1) % 4]
        edges.append((bx - ax, by - ay))
    products = []
    for n in range(4):
        ex, ey = edges[n]
        fx, fy = edges[(n + 1) % 4]
        products.append(ex * fy - ey * fx)
    return all(z > 0 for z in products), products


def lane_check(x_coefficients, y_coefficients):
    _, _, cx, ex = x_coefficients
    _, _, cy, ey = y_coefficients
    for i in (0, 15):
        dx = 16 * cx + i * ex
        dy = (1 << 20) + 16 * cy + i * ey
        if abs(dx) > DX_LIMIT or abs(dy) > DY_LIMIT:
            return False
    return True


# Quad setup

@dataclass
class ReferenceSetup:
    reference: int
    scale: int
    x_coefficients: tuple
    y_coefficients: tuple
    mean: tuple
    corners: list
    warped: Box
    translated: Box
    footprint: bool
    fold: bool
    lane: bool
    cross_products: list
    origin: tuple = (0, 0)
    box: Box = None
    x_axis: tuple = None
    y_axis: tuple = None

    @property
    def passed(self):
        return self.footprint and self.fold and self.lane

    @property
    def failures(self):
        names = []
        if not self.footprint:
            names.append("footprint")
        if not self.fold:
            names.append("fold")
        if not self.lane:
            names.append("lane")
        return tuple(names)


@dataclass
class QuadSetup:
    index: int
    qx: int
    qy: int
    phase: int
    limit: int
    occlusion: tuple
    references: list
    accepted: bool

    @property
    def slot(self):
        return self.index & 1


def setup_reference(reference, phase, limit, qx, qy, corners, guard=GUARD):
    s = scale(phase, reference)
    dx = [node.x * s for node in corners]
    dy = [node.y * s for node in corners]
    x_coefficients = coefficients(*dx)
    y_coefficients = coefficients(*dy)
    xq = QUAD * qx * UNIT
    yq = QUAD * qy * UNIT

    # warped box from the corner pixels
    x_axis = (xq + x_coefficients[0],) + x_coefficients[1:]
    y_axis = (yq + y_coefficients[0],) + y_coefficients[1:]
    points = [(position_x(x_axis, i, j), position_y(y_axis, i, j)) for i, j in CORNER_PIXELS]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    warped = Box(
        (min(xs) - guard) >> 12,
        (min(ys) - guard) >> 12,
        ((max(xs) + guard) >> 12) + 1,
        ((max(ys) + guard) >> 12) + 1,
    )

    # translated box from the mean vector
    mx = (sum(dx) + 2) >> 2
    my = (sum(dy) + 2) >> 2
    tx = (xq + mx) >> 12
    ty = (yq + my) >> 12
    translated = Box(tx, ty, tx + 16, ty + 16)

    fold, products = fold_check(points)
    return ReferenceSetup(
        reference=reference,
        scale=s,
        x_coefficients=x_coefficients,
        y_coefficients=y_coefficients,
        mean=(mx, my),
        corners=points,
        warped=warped,
        translated=translated,
        footprint=warped.columns <= limit and warped.lines <= limit,
        fold=fold,
        lane=lane_check(x_coefficients, y_coefficients),
        cross_products=products,
    )


def setup_quad(index, config, qx, qy, corners, guard=GUARD):
    """corners are the nodes 00, 10, 01 and 11."""
    references = [
        setup_reference(r, config.phase, config.limit, qx, qy, corners, guard)
        for r in (PREV, NEXT)
    ]
    accepted = all(ref.passed for ref in references)
    xq = QUAD * qx * UNIT
    yq = QUAD * qy * UNIT
    for ref in references:
        if accepted:
            ref.box = ref.warped
            ref.origin = (ref.warped.lo_x, ref.warped.lo_y)
            ax, bx, cx, ex = ref.x_coefficients
            ay, by, cy, ey = ref.y_coefficients
        else:
            ref.box = ref.translated
            ref.origin = (ref.translated.lo_x, ref.translated.lo_y)
            ax, bx, cx, ex = ref.mean[0], 0, 0, 0
            ay, by, cy, ey = ref.mean[1], 0, 0, 0
        ref.x_axis = (xq + ax - UNIT * ref.origin[0], bx, cx, ex)
        ref.y_axis = (yq + ay - UNIT * ref.origin[1], by, cy, ey)
    return QuadSetup(
        index=index,
        qx=qx,
        qy=qy,
        phase=config.phase,
        limit=config.limit,
        occlusion=tuple(node.occlusion for node in corners),
        references=references,
        accepted=accepted,
    )


def window_position(ref, i, j):
    return position_x(ref.x_axis, i, j), position_y(ref.y_axis, i, j)


def window_positions(ref):
    """Window-relative positions of all 256 pixels, indexed [j][i]."""
    x_start, bx, cx, ex = ref.x_axis
    y_start, by, cy, ey = ref.y_axis
    rows = []
    for j in range(16):
        x_row = (16 * x_start + j * cx + 8) >> 4
        x_step = ((1 << 20) + 16 * bx + j * ex + 128) >> 8
        y_row = (16 * y_start + j * ((1 << 16) + cy) + 8) >> 4
        y_step = (16 * by + j * ey + 128) >> 8
        rows.append([(x_row + i * x_step, y_row + i * y_step) for i in range(16)])
    return rows


# Occlusion and blend weight

def occlusion(i, j, weights):
    o00, o10, o01, o11 = weights
    return ((16 - i) * (16 - j) * o00 + i * (16 - j) * o10
            + (16 - i) * j * o01 + i * j * o11)


def alpha(phase, weight):
    return min(max(phase + 2 * (weight >> 4) - 256, 0), 256)


# Reference image

def reference_component(reference, k, x, y):
    col = x & 0xFFFF
    row = y & 0xFFFF
    h = (col * 40503 + row * 32603 + ((col * row) & 0xFFFF) * 7
         + k * 797 + reference * 373) & 0xFFFFFFFF
    return ((h ^ (h >> 11)) >> 2) & 1023


def reference_pixel(reference, x, y):
    return (reference_component(reference, 0, x, y)
            | reference_component(reference, 1, x, y) << 10
            | reference_component(reference, 2, x, y) << 20)


def components(pixel):
    return (pixel & 1023, (pixel >> 10) & 1023, (pixel >> 20) & 1023)


# Taps, filter and blend

def taps(x, y):
    """Integer tap, fraction and the weights w00, w10, w01, w11."""
    xi = x >> 12
    yi = y >> 12
    fx = (x >> 8) & 15
    fy = (y >> 8) & 15
    weights = ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)
    return xi, yi, weights


TAP_OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1))


def bilinear(pixels, weights):
    """pixels are t00, t10, t01, t11 as packed words; returns F per component."""
    result = []
    for k in range(3):
        total = 8
        for pixel, weight in zip(pixels, weights):
            total += weight * ((pixel >> (10 * k)) & 1023)
        result.append(total >> 4)
    return result


def blend(weight, previous, following):
    value = ((256 - weight) * previous + weight * following + 2048) >> 12
    return min(value, 1023)


def blend_pixel(weight, previous, following):
    value = 0
    for k in range(3):
        value |= blend(weight, previous[k], following[k]) << (10 * k)
    return value


# Direct evaluation

def filtered(ref, i, j):
    x, y = window_position(ref, i, j)
    xi, yi, weights = taps(x, y)
    ox, oy = ref.origin
    pixels = [reference_pixel(ref.reference, ox + xi + dx, oy + yi + dy) for dx, dy in TAP_OFFSETS]
    return bilinear(pixels, weights)


def output_pixel(quad, i, j):
    weight = alpha(quad.phase, occlusion(i, j, quad.occlusion))
    previous = filtered(quad.references[PREV], i, j)
    following = filtered(quad.references[NEXT], i, j)
    return blend_pixel(weight, previous, following)


def quad_words(quad):
    words = []
    for m in range(8):
        for i in range(16):
            lane0 = output_pixel(quad, i, 2 * m)
            lane1 = output_pixel(quad, i, 2 * m + 1)
            words.append(lane0 | lane1 << 30)
    return words


# Hub fill beats

def hub_beats(quad, reference):
    """Beats (address, data, last) that the hub writes for one quad and reference."""
    ref = quad.references[reference]
    ox, oy = ref.origin
    word_columns = ((ref.box.columns - 1) >> 1) + 1
    line_pairs = ((ref.box.lines - 1) >> 1) + 1
    beats = []
    for p in range(line_pairs):
        for cw in range(word_columns):
            data = 0
            for n, (dx, dy) in enumerate(TAP_OFFSETS):
                data |= reference_pixel(reference, ox + 2 * cw + dx, oy + 2 * p + dy) << (30 * n)
            address = (quad.slot << 8) | (p << 4) | cw
            beats.append([address, data, False])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


# Explicit window

class ReferenceWindow:
    """Eight 128 x 64 banks, filled by beats and read as 4 x 4 patches."""

    def __init__(self):
        self.banks = [[0] * 128 for _ in range(8)]

    @staticmethod
    def word_address(slot, x, y):
        return (slot << 6) | (((y >> 2) & 7) << 3) | ((x >> 2) & 7)

    def poison(self, slot):
        word = POISON | POISON << 30
        for bank in self.banks:
            for address in range(slot << 6, (slot << 6) + 64):
                bank[address] = word

    def write(self, address, data):
        slot = (address >> 8) & 1
        p = (address >> 4) & 15
        cw = address & 15
        word_address = self.word_address(slot, 2 * cw, 2 * p)
        bank = 4 * (cw & 1) + 2 * (p & 1)
        self.banks[bank][word_address] = data & ((1 << 60) - 1)
        self.banks[bank + 1][word_address] = (data >> 60) & ((1 << 60) - 1)

    def read_patch(self, slot, bx, by):
        """Maps (column, line) of the patch, unwrapped, to its pixel."""
        patch = {}
        for c in range(2):
            for r in range(4):
                column = bx + 2 * ((c - (bx >> 1)) % 2)
                line = by + ((r - by) % 4)
                word = self.banks[4 * c + r][self.word_address(slot, column & 31, line & 31)]
                patch[(column, line)] = word & PIXEL_MASK
                patch[(column + 1, line)] = (word >> 30) & PIXEL_MASK
        return patch


class WindowError(AssertionError):
    pass


def window_words(quads):
    """Output words of a quad sequence read through explicitly filled windows.

    Every slot is poisoned before its quad's beats are written, and every tap
    with a non-zero weight must lie inside the box that the hub wrote.
    """
    windows = [ReferenceWindow(), ReferenceWindow()]
    words = []
    for quad in quads:
        for reference, window in enumerate(windows):
            window.poison(quad.slot)
            for address, data, _ in hub_beats(quad, reference):
                window.write(address, data)

        for m in range(8):
            for i in range(16):
                lanes = [0, 0]
                for lane in range(2):
                    j = 2 * m + lane
                    weight = alpha(quad.phase, occlusion(i, j, quad.occlusion))
                    results = []
                    for reference, window in enumerate(windows):
                        results.append(_window_filter(quad, reference, window, i, m, lane))
                    lanes[lane] = blend_pixel(weight, results[PREV], results[NEXT])
                words.append(lanes[0] | lanes[1] << 30)
    return words


def _window_filter(quad, reference, window, i, m, lane):
    ref = quad.references[reference]
    positions = [window_position(ref, i, 2 * m + n) for n in range(2)]
    tap_sets = [taps(x, y) for x, y in positions]
    bx = min(t[0] for t in tap_sets) & ~1
    by = min(t[1] for t in tap_sets)
    patch = window.read_patch(quad.slot, bx, by)

    xi, yi, weights = tap_sets[lane]
    pixels = []
    for (dx, dy), weight in zip(TAP_OFFSETS, weights):
        column = xi + dx
        line = yi + dy
        if (column, line) not in patch:
            raise WindowError(
                f"quad {quad.index} ref {reference} pixel ({i},{2 * m + lane}): "
                f"tap ({column},{line}) outside patch at ({bx},{by})")
        inside = 0 <= column < ref.box.columns and 0 <= line < ref.box.lines
        if weight and not inside:
            raise WindowError(
                f"quad {quad.index} ref {reference} pixel ({i},{2 * m + lane}): "
                f"tap ({column},{line}) outside the {ref.box.columns} x {ref.box.lines} box")
        pixels.append(patch[(column, line)])
    return bilinear(pixels, weights)


# Frames

def link_node(node, k, r, width):
    value = (node.x & 0x3FFF) | (node.y & 0x3FFF) << 14 | (node.occlusion & 15) << 28
    if k == width:
        value |= 1 << 32
    if k == 0 and r == 0:
        value |= 1 << 33
    return value


def frame_word(config):
    return (config.number & 0xFFFF | (config.phase & 0xFF) << 16 | (config.limit & 0x3F) << 24
            | (config.width & 0xFF) << 32 | (config.height & 0x1FF) << 48)


def quad_record(quad):
    value = 0
    for n, ref in enumerate(quad.references):
        ox, oy = ref.origin
        part = (ox & 0xFFFF) | (oy & 0xFFFF) << 16 | ref.box.columns << 32 | ref.box.lines << 40
        value |= part << (48 * n)
    return value | int(quad.accepted) << 96


def grid_corners(grid, qx, qy):
    return (grid[qy][qx], grid[qy][qx + 1], grid[qy + 1][qx], grid[qy + 1][qx + 1])


@dataclass
class Stream:
    vectors: list = field(default_factory=list)
    quads: list = field(default_factory=list)
    words: list = field(default_factory=list)


def run_frames(frames, guard=GUARD):
    """frames is a list of (FrameConfig, grid), grid[row][node] a Node."""
    stream = Stream()
    index = 0
    for config, grid in frames:
        for r in range(config.height + 1):
            for k in range(config.width + 1):
                stream.vectors.append(link_node(grid[r][k], k, r, config.width))
        for qy in range(config.height):
            for qx in range(config.width):
                quad = setup_quad(index, config, qx, qy, grid_corners(grid, qx, qy), guard)
                stream.quads.append(quad)
                stream.words.extend(quad_words(quad))
                index += 1
    return stream
