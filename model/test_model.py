#!/usr/bin/env python3
"""Self-checks of the reference model."""

import math
import random
import unittest

import hyrrokkin_model as model

def clip(value):
    return max(-8192, min(8191, value))


def warped_corners(rng, scales):
    """Nodes 00, 10, 01, 11 in 1/16 pixel around a random affine quad."""
    size = rng.choice(scales)
    shift = rng.choice([0, 64, 640])
    n00 = (rng.randint(-shift, shift), rng.randint(-shift, shift))

    def near(point):
        return (point[0] + rng.randint(-size, size), point[1] + rng.randint(-size, size))

    n10 = near(n00)
    n01 = near(n00)
    n11 = near((n10[0] + n01[0] - n00[0], n10[1] + n01[1] - n00[1]))
    return tuple(model.Node(clip(x), clip(y), rng.randint(0, 15)) for x, y in (n00, n10, n01, n11))


def rotated_corners(rng, phase):
    """Nodes that turn the quad about its centre as the next frame sees it."""
    k = (256 - phase) / 256
    theta = rng.uniform(0, 2 * math.pi)
    size = rng.uniform(0.6, 1.3)
    nodes = []
    for u, v in ((0, 0), (16, 0), (0, 16), (16, 16)):
        x = 8 + size * (math.cos(theta) * (u - 8) - math.sin(theta) * (v - 8))
        y = 8 + size * (math.sin(theta) * (u - 8) + math.cos(theta) * (v - 8))
        vx = round(16 * (x - u) / k) + rng.randint(-4, 4)
        vy = round(16 * (y - v) / k) + rng.randint(-4, 4)
        nodes.append(model.Node(clip(vx), clip(vy), 8))
    return tuple(nodes)


TURNS = {
    0: ((1, 0), (0, 1)),
    1: ((0, 1), (-1, 0)),
    2: ((-1, 0), (0, -1)),
    3: ((0, -1), (1, 0)),
}


def turned_corners(rng, phase):
    """Nodes that turn the quad by a multiple of 90 degrees as the next frame sees it.

    Rows are squeezed on quarter turns to pass the lane check. The edge through
    nodes 10 and 11 stays aligned with an axis and node 01 is moved by a unit or
    two, so the column step varies by a fraction of a u from row to row and the
    stepping error along column 15 does not follow the corners.
    """
    s = 256 - phase
    turn = rng.randint(0, 3)
    i_direction, j_direction = TURNS[turn]
    squeeze = 1.0 if turn % 2 == 0 else rng.uniform(0.8, 0.95)
    nodes = []
    for u, v in ((0, 0), (16, 0), (0, 16), (16, 16)):
        x = 8 + (u - 8) * i_direction[0] + (v - 8) * j_direction[0] * squeeze
        y = 8 + (u - 8) * i_direction[1] + (v - 8) * j_direction[1] * squeeze
        nodes.append([round(16 * (x - u) * 256 / s), round(16 * (y - v) * 256 / s)])
    for axis in (0, 1):
        nodes[3][axis] = nodes[1][axis] + nodes[2][axis] - nodes[0][axis]
        nodes[2][axis] += rng.randint(-2, 2)
    return tuple(model.Node(clip(x), clip(y), 8) for x, y in nodes)


def overshoot(ref):
    """How far stepped pixels reach beyond the corner pixels, per side, in u."""
    xs = []
    ys = []
    for row in model.window_positions(ref):
        for x, y in row:
            xs.append(x)
            ys.append(y)
    ox = model.UNIT * ref.origin[0]
    oy = model.UNIT * ref.origin[1]
    corner_x = [x - ox for x, _ in ref.corners]
    corner_y = [y - oy for _, y in ref.corners]
    return (min(corner_x) - min(xs), max(xs) - max(corner_x),
            min(corner_y) - min(ys), max(ys) - max(corner_y))


def aligned_corners(config, qx, qy, corners):
    """Shift all nodes so that the next frame's extreme corner on its worst side lies on a pixel boundary.

    A low side lands exactly on the boundary and a high side one u below it,
    so that a stepped pixel beyond the corner crosses into the next pixel. The
    scale must be odd to reach every residue.
    """
    quad = model.setup_quad(0, config, qx, qy, corners)
    ref = quad.references[model.NEXT]
    reach = overshoot(ref)
    side = max(range(4), key=lambda n: reach[n])
    if reach[side] <= 0:
        return None
    axis = side >> 1
    values = [point[axis] for point in ref.corners]
    if side & 1:
        shift = -1 - max(values)
    else:
        shift = -min(values)
    s = model.scale(config.phase, model.NEXT)
    t = (shift * pow(s, -1, 4096)) % 4096
    if t >= 2048:
        t -= 4096
    moved = []
    for node in corners:
        x = node.x + (t if axis == 0 else 0)
        y = node.y + (t if axis == 1 else 0)
        if abs(x) > 8191 or abs(y) > 8191:
            return None
        moved.append(model.Node(x, y, node.occlusion))
    return tuple(moved)


def stress_cases():
    """Random warps, rotations and their boundary-aligned copies, as (config, qx, qy, corners)."""
    rng = random.Random(2)
    cases = []
    for _ in range(900):
        config = model.FrameConfig(0x10, rng.randint(0, 255), 32, 240, 270)
        cases.append((config, rng.randint(0, 239), rng.randint(0, 269),
                      warped_corners(rng, [4, 16, 48, 96, 160, 320])))
    for _ in range(500):
        config = model.FrameConfig(0x10, rng.randint(0, 200), 32, 240, 270)
        cases.append((config, rng.randint(0, 239), rng.randint(0, 269), rotated_corners(rng, config.phase)))
    for _ in range(600):
        config = model.FrameConfig(0x10, rng.randrange(1, 200, 2), 32, 240, 270)
        cases.append((config, rng.randint(0, 239), rng.randint(0, 269), turned_corners(rng, config.phase)))
    aligned = []
    for config, qx, qy, corners in cases:
        if config.phase & 1:
            moved = aligned_corners(config, qx, qy, corners)
            if moved:
                aligned.append((config, qx, qy, moved))
    return cases + aligned


STRESS = stress_cases()


def tap_outside(quad, weighted=False):
    """First tap outside the quad's box as (reference, i, j, column, line), or None."""
    for ref in quad.references:
        for j, row in enumerate(model.window_positions(ref)):
            for i, (x, y) in enumerate(row):
                xi, yi, weights = model.taps(x, y)
                for (dx, dy), weight in zip(model.TAP_OFFSETS, weights):
                    if weighted and not weight:
                        continue
                    column = xi + dx
                    line = yi + dy
                    if not (0 <= column < ref.box.columns and 0 <= line < ref.box.lines):
                        return ref.reference, i, j, column, line
    return None


class SteppedPositions(unittest.TestCase):

    def test_within_eight_u_of_bilinear(self):
        rng = random.Random(1)
        worst = 0
        for _ in range(300):
            config = model.FrameConfig(0x10, rng.randint(0, 255), 32, 240, 270)
            qx = rng.randint(0, 239)
            qy = rng.randint(0, 269)
            quad = model.setup_quad(0, config, qx, qy, warped_corners(rng, [4, 16, 32, 64]))
            for ref in quad.references:
                x_axis = (model.QUAD * qx * model.UNIT + ref.x_coefficients[0],) + ref.x_coefficients[1:]
                y_axis = (model.QUAD * qy * model.UNIT + ref.y_coefficients[0],) + ref.y_coefficients[1:]
                for j in range(16):
                    for i in range(16):
                        ex = 256 * model.position_x(x_axis, i, j) - model.exact_position_256(x_axis, i, j, True)
                        ey = 256 * model.position_y(y_axis, i, j) - model.exact_position_256(y_axis, i, j, False)
                        worst = max(worst, abs(ex), abs(ey))
        print(f"\nworst stepping error {worst / 256} u")
        self.assertLessEqual(worst, 8 * 256)
        self.assertLessEqual(worst, 256 * model.UNIT // 32)

    def test_half_pixel_cross_term(self):
        config = model.FrameConfig(0x10, 0, 32, 1, 1)
        corners = (model.Node(0, 0), model.Node(0, 0), model.Node(0, 0), model.Node(8, 0))
        quad = model.setup_quad(0, config, 0, 0, corners)
        ref = quad.references[model.NEXT]
        self.assertEqual(ref.x_coefficients[3], 2048)
        x, _ = model.window_position(ref, 15, 15)
        x += model.UNIT * ref.origin[0]
        exact = 15 * model.UNIT + 2048 * 225 / 256
        self.assertLessEqual(abs(x - exact), 8)

    def test_window_relative_matches_absolute(self):
        rng = random.Random(11)
        for config, qx, qy, corners in STRESS[:300]:
            quad = model.setup_quad(0, config, qx, qy, corners)
            for ref in quad.references:
                if not quad.accepted:
                    continue
                x_axis = (model.QUAD * qx * model.UNIT + ref.x_coefficients[0],) + ref.x_coefficients[1:]
                i = rng.randint(0, 15)
                j = rng.randint(0, 15)
                x, _ = model.window_position(ref, i, j)
                self.assertEqual(x + model.UNIT * ref.origin[0], model.position_x(x_axis, i, j))


class TapBoxes(unittest.TestCase):

    def test_taps_inside_box(self):
        counts = [0, 0]
        for config, qx, qy, corners in STRESS:
            quad = model.setup_quad(0, config, qx, qy, corners)
            counts[quad.accepted] += 1
            self.assertIsNone(tap_outside(quad), corners)
            for ref in quad.references:
                self.assertEqual(ref.box, ref.warped if quad.accepted else ref.translated)
                self.assertLessEqual(ref.box.columns, 32)
                self.assertLessEqual(ref.box.lines, 32)
                for row in model.window_positions(ref):
                    for x, y in row:
                        self.assertTrue(0 <= x < 32 * model.UNIT and 0 <= y < 32 * model.UNIT)
        print(f"\n{len(STRESS)} quads, {counts[True]} accepted, {counts[False]} fallback")
        self.assertGreater(counts[True], 1000)
        self.assertGreater(counts[False], 300)

    def test_check_fails_without_guard(self):
        found = []
        for config, qx, qy, corners in STRESS:
            quad = model.setup_quad(0, config, qx, qy, corners, guard=0)
            if quad.accepted:
                outside = tap_outside(quad)
                if outside:
                    found.append(outside)
        print(f"\nwithout guard: {len(found)} quads with a tap outside W, first {found[:1]}")
        self.assertGreater(len(found), 0)


class LaneSpread(unittest.TestCase):

    def test_lanes_share_patch(self):
        accepted = 0
        for config, qx, qy, corners in STRESS[::2]:
            quad = model.setup_quad(0, config, qx, qy, corners)
            accepted += quad.accepted
            for ref in quad.references:
                rows = model.window_positions(ref)
                for m in range(8):
                    for i in range(16):
                        tap_sets = [model.taps(*rows[2 * m + n][i]) for n in range(2)]
                        bx = min(t[0] for t in tap_sets) & ~1
                        by = min(t[1] for t in tap_sets)
                        for xi, yi, _ in tap_sets:
                            self.assertTrue(bx <= xi and xi + 1 <= bx + 3, corners)
                            self.assertTrue(by <= yi and yi + 1 <= by + 3, corners)
        self.assertGreater(accepted, 500)

    def test_check_fails_without_lane_check(self):
        config = model.FrameConfig(0x10, 0, 32, 1, 1)
        sheared = (model.Node(0, 0), model.Node(-192, 0), model.Node(384, 0), model.Node(192, 0))
        quad = model.setup_quad(0, config, 0, 0, sheared)
        ref = quad.references[model.NEXT]
        self.assertFalse(ref.lane)
        self.assertTrue(ref.footprint and ref.fold)
        ref.origin = (ref.warped.lo_x, ref.warped.lo_y)
        ref.box = ref.warped
        ref.x_axis = (ref.x_coefficients[0] - model.UNIT * ref.origin[0],) + ref.x_coefficients[1:]
        ref.y_axis = (ref.y_coefficients[0] - model.UNIT * ref.origin[1],) + ref.y_coefficients[1:]
        with self.assertRaises(model.WindowError):
            model.window_words([quad])


class Identity(unittest.TestCase):

    def test_zero_vectors_reproduce_reference(self):
        config = model.FrameConfig(0x10, 0, 32, 3, 2)
        grid = [[model.Node(0, 0) for _ in range(4)] for _ in range(3)]
        stream = model.run_frames([(config, grid)])
        words = iter(stream.words)
        for quad in stream.quads:
            self.assertTrue(quad.accepted)
            for m in range(8):
                for i in range(16):
                    word = next(words)
                    for lane in range(2):
                        x = 16 * quad.qx + i
                        y = 16 * quad.qy + 2 * m + lane
                        expected = model.reference_pixel(model.PREV, x, y)
                        self.assertEqual((word >> (30 * lane)) & model.PIXEL_MASK, expected)


class Examples(unittest.TestCase):

    def test_large_shear_example(self):
        config = model.FrameConfig(0x10, 0, 32, 1, 1)
        corners = (model.Node(0, 0), model.Node(64, 0), model.Node(0, 64), model.Node(-192, 64))
        quad = model.setup_quad(0, config, 0, 0, corners)
        ref = quad.references[model.NEXT]
        print(f"\nexample W box {ref.warped.columns} x {ref.warped.lines}, {ref.warped.beats} beats")
        self.assertTrue(quad.accepted)
        self.assertLessEqual(ref.warped.beats, 121)
        self.assertLessEqual(max(ref.warped.columns, ref.warped.lines), 22)

    def test_fold_over(self):
        config = model.FrameConfig(0x10, 0, 32, 1, 1)
        mirrored = (model.Node(0, 0), model.Node(-512, 0), model.Node(0, 0), model.Node(-512, 0))
        twisted = (model.Node(0, 0), model.Node(0, 0), model.Node(256, 0), model.Node(-256, 0))
        for corners in (mirrored, twisted):
            quad = model.setup_quad(0, config, 0, 0, corners)
            self.assertFalse(quad.references[model.NEXT].fold)
            self.assertTrue(quad.references[model.PREV].passed)
            self.assertFalse(quad.accepted)
            for ref in quad.references:
                self.assertEqual(ref.box, ref.translated)


class Records(unittest.TestCase):

    def test_link_stream_and_records(self):
        config = model.FrameConfig(0x1234, 0xA5, 22, 2, 1)
        grid = [[model.Node(-8192, 8191, 15), model.Node(-1, 1, 0), model.Node(5, -5, 8)],
                [model.Node(0, 0), model.Node(16, -16), model.Node(-48, 32, 3)]]
        stream = model.run_frames([(config, grid)])
        self.assertEqual(stream.vectors[0], 0x2000 | 0x1FFF << 14 | 15 << 28 | 1 << 33)
        self.assertEqual(stream.vectors[1], 0x3FFF | 1 << 14)
        self.assertEqual(stream.vectors[2] >> 32, 1)
        self.assertEqual(stream.vectors[5] >> 32, 1)
        self.assertEqual([v >> 33 for v in stream.vectors], [1, 0, 0, 0, 0, 0])
        self.assertEqual(model.frame_word(config), 0x0001_0002_16A5_1234)
        for quad in stream.quads:
            record = model.quad_record(quad)
            for n, ref in enumerate(quad.references):
                part = record >> (48 * n)
                origin = (model.signed(part, 16), model.signed(part >> 16, 16))
                self.assertEqual(origin, ref.origin)
                self.assertEqual(((part >> 32) & 255, (part >> 40) & 255), (ref.box.columns, ref.box.lines))
            self.assertEqual(record >> 96, int(quad.accepted))
        self.assertTrue(any(min(ref.origin) < 0 for quad in stream.quads for ref in quad.references))


class Window(unittest.TestCase):

    def test_window_matches_direct(self):
        rng = random.Random(5)
        frames = []
        for number in range(4):
            config = model.FrameConfig(0x10 + number, rng.randint(0, 255), rng.randint(17, 32), 3, 2)
            grid = [[model.Node(rng.randint(-96, 96), rng.randint(-96, 96), rng.randint(0, 15))
                     for _ in range(4)] for _ in range(3)]
            frames.append((config, grid))
        stream = model.run_frames(frames)
        self.assertEqual(model.window_words(stream.quads), stream.words)
        self.assertTrue(any(q.accepted for q in stream.quads))
        self.assertTrue(any(not q.accepted for q in stream.quads))

    def test_window_fails_without_guard(self):
        failing = None
        for config, qx, qy, corners in STRESS:
            quad = model.setup_quad(0, config, qx, qy, corners, guard=0)
            if quad.accepted and tap_outside(quad, weighted=True):
                failing = (config, qx, qy, corners)
                break
        self.assertIsNotNone(failing)
        with self.assertRaises(model.WindowError):
            model.window_words([model.setup_quad(0, *failing, guard=0)])
        quad = model.setup_quad(0, *failing)
        self.assertEqual(model.window_words([quad]), model.quad_words(quad))


if __name__ == "__main__":
    unittest.main(verbosity=2)
