"""Tests of the cluster and tile model."""

import random
import unittest

from esc_fp import to_bits, to_float, QNAN
import esc_model as m
from esc_model import STRESS, VELOCITY, Pass


def assert_same_beats(tc, got, want):
    """Compare long beat lists without unittest's list diff (slow on big lists)."""
    tc.assertEqual(len(got), len(want), "beat counts differ")
    for n, (g, w) in enumerate(zip(got, want)):
        if g != w:
            tc.fail("beat %d differs: got %r, want %r" % (n, g, w))


def assert_same_run(tc, got, want):
    """Compare (out_beats, index_error) pairs."""
    assert_same_beats(tc, got[0], want[0])
    tc.assertEqual(got[1], want[1], "index_error differs")


class Poison:
    """A fill source for don't-care words: NaN words and index bytes of 255."""

    def getrandbits(self, n):
        return 0xFF if n == 8 else 0x7FA00000


def identity_table(b=1.0):
    """Row 0: C = identity, buoyancy b; other rows undefined."""
    row = [0] * 22
    for i in range(6):
        row[m.coef_index(i, i)] = to_bits(1.0)
    row[21] = to_bits(b)
    return [row] + [None] * 63


def linear_pass(kind, W, H, P, base, grad, old, idx=0):
    """Corner c-th word = base[c] + grad[c] . (x, y, z), exact in binary32."""
    nw = m.CORNER_WORDS[kind]
    corners = [[[[to_bits(base[c] + grad[c][0] * x + grad[c][1] * y + grad[c][2] * z)
                  for c in range(nw)] for y in range(H + 1)] for x in range(W + 1)]
               for z in range(P)]
    index = [[[idx] * H for _ in range(W)] for _ in range(P - 1)]
    oldv = [[[[to_bits(v) for v in old] for _ in range(H)] for _ in range(W)]
            for _ in range(P - 1)]
    return Pass(kind, W, H, P, corners, index, oldv)


class TestStream(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(10)
        geoms = [(STRESS, 1, 1, 2), (VELOCITY, 1, 1, 2), (STRESS, 3, 8, 3), (VELOCITY, 64, 1, 2),
                 (STRESS, 5, 3, 4), (VELOCITY, 7, 8, 3), (STRESS, 2, 5, 2), (VELOCITY, 4, 6, 5)]
        passes = [m.random_pass(rng, k, W, H, P, special=0.1) for k, W, H, P in geoms]
        for fill in (None, rng, Poison()):
            beats = m.pack_stream(passes, fill=fill)
            self.assertEqual(len(beats), sum(m.pass_beats(p.kind, p.W, p.P) for p in passes))
            self.assertEqual(m.parse_stream(beats), passes)
            # headers and tlast
            n = 0
            for p in passes:
                nb = m.pass_beats(p.kind, p.W, p.P)
                self.assertEqual(beats[n][0], 1)
                self.assertEqual(beats[n][2], p.kind | p.W << 8 | p.H << 16 | p.P << 32)
                self.assertEqual([b[0] for b in beats[n + 1:n + nb]], [0] * (nb - 1))
                self.assertEqual([b[1] for b in beats[n:n + nb]], [0] * (nb - 1) + [1])
                n += nb
        # a single pass is accepted too
        self.assertEqual(m.parse_stream(m.pack_stream(passes[0])), passes[:1])

    def test_beat_counts(self):
        self.assertEqual(m.prime_words(STRESS), 29)
        self.assertEqual(m.step_words(STRESS), 77)
        self.assertEqual(m.prime_words(VELOCITY), 56)
        self.assertEqual(m.step_words(VELOCITY), 80)
        # 1 + ceil(P (prime + W step) / 8)
        self.assertEqual(m.pass_beats(STRESS, 64, 4), 1 + (4 * (29 + 64 * 77) + 7) // 8)
        self.assertEqual(m.pass_beats(VELOCITY, 1, 2), 1 + (2 * (56 + 80) + 7) // 8)

    def test_layout(self):
        """Hand-checked word positions of a stress pass with W = 1, H = 8, P = 2."""
        rng = random.Random(11)
        p = m.random_pass(rng, STRESS, 1, 8, 2)
        p.index[0][0] = [0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17]
        beats = m.pack_stream(p)
        words = []
        for b in beats[1:]:
            words.extend(m.int_to_words(b[2], 8))
        self.assertEqual(words[0:3], p.corners[0][0][0])        # priming column
        self.assertEqual(words[24:27], p.corners[0][0][8])
        self.assertEqual(words[27:29], [0x13121110, 0x17161514])
        self.assertEqual(words[29:32], p.corners[0][1][0])      # step 1 of plane 0
        self.assertEqual(words[56:58], [0, 0])                   # column W: don't care
        self.assertEqual(words[58:106], [0] * 48)                # old values of plane 0
        base = 29 + 77
        self.assertEqual(words[base:base + 3], p.corners[1][0][0])
        self.assertEqual(words[base + 27:base + 29], [0, 0])     # plane P-1: don't care
        step = base + 29
        self.assertEqual(words[step + 29:step + 35], p.old[0][0][0])
        self.assertEqual(words[step + 29 + 42:step + 77], p.old[0][0][7])
        self.assertEqual(len(words), 8 * ((2 * (29 + 77) + 7) // 8))
        self.assertEqual(words[2 * (29 + 77):], [0] * (len(words) - 2 * (29 + 77)))

    def test_ingress_ignores_tlast_and_data_tuser(self):
        rng = random.Random(12)
        passes = [m.random_pass(rng, STRESS, 3, 2, 3), m.random_pass(rng, VELOCITY, 2, 3, 2)]
        beats = m.pack_stream(passes)
        n1 = m.pass_beats(STRESS, 3, 3)
        mangled = [(t if n in (0, n1) else rng.getrandbits(1), rng.getrandbits(1), d)
                   for n, (t, _l, d) in enumerate(beats)]
        self.assertEqual(m.parse_stream(mangled), passes)
        with self.assertRaises(ValueError):
            m.parse_stream(beats[:-1])
        with self.assertRaises(ValueError):
            m.parse_stream([(0,) + b[1:] if n == 0 else b for n, b in enumerate(beats)])


class TestCluster(unittest.TestCase):
    def test_tile_path_equals_cluster(self):
        rng = random.Random(20)
        table = m.random_table(rng, n_rows=40, special=0.02)
        passes = []
        for k, W, H, P in [(STRESS, 5, 8, 3), (VELOCITY, 6, 8, 3), (STRESS, 1, 1, 2),
                           (VELOCITY, 1, 3, 4), (STRESS, 9, 5, 2), (VELOCITY, 3, 2, 2)]:
            passes.append(m.random_pass(rng, k, W, H, P, n_rows=40, bad_index=0.05, special=0.02))
        beats = m.pack_stream(passes, fill=rng)
        out, err = m.run_cluster(beats, table)
        self.assertTrue(err)
        self.assertEqual(len(out), sum((p.P - 1) * p.W * p.H for p in passes))
        out_t, err_t = m.run_cluster_tiles(beats, table)
        assert_same_run(self, (out_t, err_t), (out, err))
        # tlast on the last beat of each pass; unused bits zero
        lasts = [n for n, (l, _d) in enumerate(out) if l]
        ends, n = [], 0
        for p in passes:
            n += (p.P - 1) * p.W * p.H
            ends.append(n - 1)
        self.assertEqual(lasts, ends)
        n = 0
        for p in passes:
            width = 192 if p.kind == STRESS else 96
            for _ in range((p.P - 1) * p.W * p.H):
                self.assertEqual(out[n][1] >> width, 0)
                n += 1

    def test_tile_packet_format(self):
        rng = random.Random(21)
        table = m.random_table(rng)
        for kind in (STRESS, VELOCITY):
            p = m.random_pass(rng, kind, 3, 2, 3)
            pk = m.tile_packets(p, 1, table)
            self.assertEqual(len(pk), (p.P - 1) * (p.W + 1))
            prime_len, cell_len = (2, 6) if kind == STRESS else (4, 5)
            for n, packet in enumerate(pk):
                x = n % (p.W + 1)
                self.assertEqual(len(packet), prime_len if x == 0 else cell_len)
                first = packet[0][1]
                self.assertEqual((first >> 192) & 1, kind)
                self.assertEqual((first >> 193) & 1, 1 if x == 0 else 0)
                self.assertEqual((first >> 194) & 1, 1 if n == len(pk) - 1 else 0)
                self.assertEqual(first >> 195, 0)
            # packet for cell (1, 1, 1): plane 2, column 2
            packet = pk[(p.W + 1) + 2]
            row = table[p.index[1][1][1]]
            if kind == STRESS:
                self.assertEqual(m.int_to_words(packet[0][1], 3, 96), p.corners[1][2][2])
                self.assertEqual(m.int_to_words(packet[1][1], 3), p.corners[2][2][1])
                self.assertEqual(m.int_to_words(packet[2][1], 6), p.old[1][1][1])
                self.assertEqual(m.int_to_words(packet[3][1], 8), row[0:8])
                self.assertEqual(m.int_to_words(packet[5][1], 6), row[16:22])
            else:
                self.assertEqual(m.int_to_words(packet[3][1], 6), p.corners[2][2][2])
                self.assertEqual(m.int_to_words(packet[4][1], 4), p.old[1][1][1] + [row[21]])

    def test_dont_care_ignored(self):
        """NaN words and index 255 in every don't-care slot change nothing."""
        rng = random.Random(22)
        table = m.random_table(rng, n_rows=8)
        passes = [m.random_pass(rng, STRESS, 4, 3, 3, n_rows=8),
                  m.random_pass(rng, VELOCITY, 5, 5, 3, n_rows=8)]
        clean = m.run_cluster(m.pack_stream(passes), table)
        poisoned = m.run_cluster(m.pack_stream(passes, fill=Poison()), table)
        assert_same_run(self, poisoned, clean)
        self.assertFalse(clean[1])
        for _l, d in clean[0]:
            self.assertNotIn(QNAN, m.int_to_words(d, 6))

    def test_out_of_range_index(self):
        rng = random.Random(23)
        table = m.random_table(rng, n_rows=4)
        for kind in (STRESS, VELOCITY):
            p = m.random_pass(rng, kind, 3, 2, 3, n_rows=4)
            out0, err0 = m.run_cluster(m.pack_stream(p), table)
            self.assertFalse(err0)
            p.index[1][2][0] = 64 + 77 * kind
            out, err = m.run_cluster(m.pack_stream(p), table)
            self.assertTrue(err)
            bad = (1 * p.W + 2) * p.H + 0
            for n in range(len(out)):
                if n != bad:
                    self.assertEqual(out[n], out0[n])
            # zero material: the new value is the old value
            nw = m.OLD_WORDS[kind]
            self.assertEqual(m.int_to_words(out[bad][1], nw), p.old[1][2][0])
            self.assertEqual(out[bad][1] >> (32 * nw), 0)
            assert_same_run(self, m.run_cluster_tiles(m.pack_stream(p), table), (out, err))
        # an undefined row that is used is an error of the caller
        p.index[0][0][0] = 10
        with self.assertRaises(ValueError):
            m.run_cluster(m.pack_stream(p), table)

    def test_linear_velocity_strain_rate(self):
        """v = v0 + G pos gives e = 4 (G + G^T) off the diagonal, 4 G on it."""
        G = [[0.25, -0.5, 1.5],       # d vx / d(x, y, z)
             [0.75, 0.125, -1.0],     # d vy
             [2.0, -0.25, 0.5]]       # d vz
        old = [1.0, -2.0, 0.5, 3.0, -0.75, 0.0625]
        p = linear_pass(STRESS, 6, 4, 3, [10.0, -3.0, 7.5], G, old)
        out, err = m.run_cluster(m.pack_stream(p), identity_table())
        self.assertFalse(err)
        e = [4 * G[0][0], 4 * G[1][1], 4 * G[2][2],
             4 * (G[2][1] + G[1][2]), 4 * (G[2][0] + G[0][2]), 4 * (G[1][0] + G[0][1])]
        want = [to_bits(o + x) for o, x in zip(old, e)]
        self.assertEqual(len(out), 2 * 6 * 4)
        for _l, d in out:
            self.assertEqual(m.int_to_words(d, 6), want)
        # direct cell call and strain rates
        self.assertEqual([to_float(w) for w in m.strain_rates(m.cell_corners(p, 2, 1, 1))], e)

    def test_linear_velocity_general_stiffness(self):
        """s(i) = sum_j C(i,j) e_j with a symmetric C of small integers."""
        rng = random.Random(24)
        C = [[0] * 6 for _ in range(6)]
        for i in range(6):
            for j in range(i, 6):
                C[i][j] = C[j][i] = rng.randint(-8, 8)
        row = [0] * 22
        for i in range(6):
            for j in range(i, 6):
                row[m.coef_index(i, j)] = to_bits(float(C[i][j]))
        table = [None, None, row] + [None] * 61
        G = [[0.5, 0.25, -0.75], [1.0, -0.5, 0.125], [0.25, 2.0, -1.5]]
        p = linear_pass(STRESS, 3, 2, 2, [0.5, 1.0, -2.0], G, [0.0] * 6, idx=2)
        e = [4 * G[0][0], 4 * G[1][1], 4 * G[2][2],
             4 * (G[2][1] + G[1][2]), 4 * (G[2][0] + G[0][2]), 4 * (G[1][0] + G[0][1])]
        want = [to_bits(float(sum(C[i][j] * e[j] for j in range(6)))) for i in range(6)]
        out, _err = m.run_cluster(m.pack_stream(p), table)
        for _l, d in out:
            self.assertEqual(m.int_to_words(d, 6), want)

    def test_linear_stress_divergence(self):
        """s = s0 + G pos gives g = 4 div s; new v = old + b g."""
        # rows: sxx, syy, szz, syz, sxz, sxy; columns d/dx, d/dy, d/dz
        G = [[0.5, 3.0, -1.0],
             [2.0, -0.25, 0.75],
             [-1.5, 0.5, 0.125],
             [1.0, 0.375, -2.0],
             [0.25, -4.0, 1.25],
             [-0.625, 1.5, 8.0]]
        old = [0.5, -1.0, 2.0]
        b = 0.5
        p = linear_pass(VELOCITY, 4, 3, 3, [1.0, 2.0, -3.0, 4.0, 0.5, -0.5], G, old)
        out, err = m.run_cluster(m.pack_stream(p), identity_table(b))
        self.assertFalse(err)
        XX, YY, ZZ, YZ, XZ, XY = range(6)
        g = [4 * ((G[XX][0] + G[XY][1]) + G[XZ][2]),
             4 * ((G[XY][0] + G[YY][1]) + G[YZ][2]),
             4 * ((G[XZ][0] + G[YZ][1]) + G[ZZ][2])]
        want = [to_bits(o + b * x) for o, x in zip(old, g)]
        self.assertEqual(len(out), 2 * 4 * 3)
        for _l, d in out:
            self.assertEqual(m.int_to_words(d, 3), want)

    def test_geometry(self):
        """Each result uses the corners of its own cell: corner (x, y, z) word
        set to x + 16 y + 256 z, G picks out the cell position."""
        p = linear_pass(VELOCITY, 5, 7, 4, [0.0] * 6, [[1.0, 16.0, 256.0]] + [[0.0] * 3] * 5,
                        [0.0] * 3)
        # only sxx varies: g = (4 * 1, 0, 0) everywhere, independent of the cell
        out, _ = m.run_cluster(m.pack_stream(p), identity_table(1.0))
        for _l, d in out:
            self.assertEqual(m.int_to_words(d, 3), [to_bits(4.0), 0, 0])
        # with a nonlinear term the result identifies the cell
        for z in range(p.P):
            for x in range(p.W + 1):
                for y in range(p.H + 1):
                    p.corners[z][x][y][0] = to_bits(float(x * x + 3 * y * y + 5 * z * z))
        out, _ = m.run_cluster(m.pack_stream(p), identity_table(1.0))
        n = 0
        for z in range(p.P - 1):
            for x in range(p.W):
                for y in range(p.H):
                    # dx of x^2 over the cell, times 4: 4 (2x + 1)
                    self.assertEqual(to_float(m.int_to_words(out[n][1], 1)[0]), 4.0 * (2 * x + 1))
                    n += 1

    def test_full_size_speed(self):
        """A 64 x 8 x 4-plane pass of each kind, tile path included, in a few seconds."""
        rng = random.Random(25)
        table = m.random_table(rng)
        passes = [m.random_pass(rng, STRESS, 64, 8, 4), m.random_pass(rng, VELOCITY, 64, 8, 4)]
        beats = m.pack_stream(passes, fill=rng)
        out, err = m.run_cluster(beats, table)
        self.assertEqual(len(out), 2 * 3 * 64 * 8)
        self.assertFalse(err)
        assert_same_run(self, m.run_cluster_tiles(beats, table), (out, err))


if __name__ == "__main__":
    unittest.main()
