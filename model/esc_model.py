"""Bit-exact reference model of esc_cluster and esc_tile, as the interface specification defines them.

All field values, material words and results are binary32 bit patterns held
as Python ints; the arithmetic is esc_fp (fadd, fsub, fmul).

Pass description (class Pass), with kind STRESS (0) or VELOCITY (1):

    corners[p][x][y]  list of corner words (3 for stress, 6 for velocity) of
                      corner (x, y, p), p = 0..P-1, x = 0..W, y = 0..H
    index[z][x][y]    material index (0..255) of cell (x, y, z),
                      z = 0..P-2, x = 0..W-1, y = 0..H-1
    old[z][x][y]      old updated-field words (6 for stress, 3 for velocity)
                      of cell (x, y, z), same ranges as index

Only the values that some cell uses are held. Everything else the stream
format carries (corner rows above H, index and old rows at or above H, the
old values of plane 0, the indices of plane P-1 and of column W, the zero
words after the last one) is don't-care: pack_stream() fills it with zeros or,
given a random.Random as fill, with random words, and parse_stream() ignores it.

Streams:
    input beats   (tuser, tlast, data), data a 256-bit int
    output beats  (tlast, data)
Table: 64 rows of 22 words (c0..c20, b); a row may be None if no pass uses it.
Tile packets: lists of (op_last, data) beats, data a 256-bit int, control bits
in 255:192 of the first beat; tile results (res_last, res_data), 192-bit data.
"""

from esc_fp import fadd, fsub, fmul

STRESS = 0
VELOCITY = 1

CORNER_WORDS = (3, 6)       # words per corner, by pass kind
OLD_WORDS = (6, 3)          # words per old updated-field value, by pass kind
CORNER_ROWS = 9             # corner rows carried per column by the stream format
CELL_ROWS = 8               # cell rows carried per column by the stream format
TABLE_ROWS = 64
ROW_WORDS = 22
ZERO_ROW = (0,) * ROW_WORDS

# velocity words
VX, VY, VZ = 0, 1, 2
# stress words, Voigt order
SXX, SYY, SZZ, SYZ, SXZ, SXY = 0, 1, 2, 3, 4, 5


def prime_words(kind):
    """Words of a priming column: 9 corners and 2 index words."""
    return CORNER_ROWS * CORNER_WORDS[kind] + 2


def step_words(kind):
    """Words of a step: 9 corners, 2 index words, 8 old values."""
    return CORNER_ROWS * CORNER_WORDS[kind] + 2 + CELL_ROWS * OLD_WORDS[kind]


def pass_words(kind, W, P):
    """Words of the data of a pass (without the zero padding of the last beat)."""
    return P * (prime_words(kind) + W * step_words(kind))


def pass_beats(kind, W, P):
    """Beats of a pass including its header: 1 + ceil(words / 8)."""
    return 1 + (pass_words(kind, W, P) + 7) // 8


def coef_index(i, j):
    """Index (0..20) of C(i+1, j+1) in the material row; i, j are 0-based Voigt rows."""
    if i > j:
        i, j = j, i
    return 6 * i - i * (i - 1) // 2 + (j - i)


class Pass:
    """One pass: kind, W, H, P and the corners, indices and old values it uses."""

    def __init__(self, kind, W, H, P, corners, index, old):
        self.kind = kind
        self.W = W
        self.H = H
        self.P = P
        self.corners = corners
        self.index = index
        self.old = old

    def __eq__(self, other):
        return isinstance(other, Pass) and self._key() == other._key()

    def _key(self):
        return (self.kind, self.W, self.H, self.P, self.corners, self.index, self.old)

    def __repr__(self):
        return "Pass(kind=%d, W=%d, H=%d, P=%d)" % (self.kind, self.W, self.H, self.P)

    def check(self):
        """Raise ValueError if the geometry or the array shapes are wrong."""
        if self.kind not in (STRESS, VELOCITY):
            raise ValueError("bad pass kind %r" % (self.kind,))
        if not (1 <= self.W <= 64 and 1 <= self.H <= 8 and 2 <= self.P <= 65535):
            raise ValueError("geometry out of range: %r" % (self,))
        cw = CORNER_WORDS[self.kind]
        ow = OLD_WORDS[self.kind]
        if len(self.corners) != self.P:
            raise ValueError("corners: need P planes")
        for plane in self.corners:
            if len(plane) != self.W + 1:
                raise ValueError("corners: need W+1 columns")
            for col in plane:
                if len(col) != self.H + 1:
                    raise ValueError("corners: need H+1 rows")
                for c in col:
                    if len(c) != cw:
                        raise ValueError("corners: need %d words" % cw)
        for name, arr in (("index", self.index), ("old", self.old)):
            if len(arr) != self.P - 1:
                raise ValueError("%s: need P-1 layers" % name)
            for layer in arr:
                if len(layer) != self.W:
                    raise ValueError("%s: need W columns" % name)
                for col in layer:
                    if len(col) != self.H:
                        raise ValueError("%s: need H rows" % name)
        for layer in self.index:
            for col in layer:
                for v in col:
                    if not 0 <= v <= 255:
                        raise ValueError("index out of 0..255")
        for layer in self.old:
            for col in layer:
                for v in col:
                    if len(v) != ow:
                        raise ValueError("old: need %d words" % ow)


# ---------------------------------------------------------------------------
# Stream format

def header_data(kind, W, H, P):
    """Data of a header beat."""
    return kind | (W << 8) | (H << 16) | (P << 32)


def parse_header(data):
    """(kind, W, H, P) of a header beat; ValueError if outside the supported ranges."""
    kind = data & 1
    W = (data >> 8) & 0x7F
    H = (data >> 16) & 0xF
    P = (data >> 32) & 0xFFFF
    if not (1 <= W <= 64 and 1 <= H <= 8 and 2 <= P):
        raise ValueError("unsupported header 0x%x" % data)
    return kind, W, H, P


def words_to_int(words, bit=0):
    """Pack 32-bit words, first word lowest, starting at the given bit."""
    v = 0
    for n, w in enumerate(words):
        v |= (w & 0xFFFFFFFF) << (bit + 32 * n)
    return v


def int_to_words(v, n, bit=0):
    """The n 32-bit words of v starting at the given bit."""
    return [(v >> (bit + 32 * i)) & 0xFFFFFFFF for i in range(n)]


def _pass_word_list(pas, fill):
    """The data words of a pass in stream order."""
    if fill is None:
        def dc_word():
            return 0

        def dc_byte():
            return 0
    else:
        def dc_word():
            return fill.getrandbits(32)

        def dc_byte():
            return fill.getrandbits(8)
    kind, W, H, P = pas.kind, pas.W, pas.H, pas.P
    cw = CORNER_WORDS[kind]
    ow = OLD_WORDS[kind]
    words = []
    for p in range(P):
        for x in range(W + 1):
            # corners (x, y, p), y = 0..8
            for y in range(CORNER_ROWS):
                if y <= H:
                    words.extend(pas.corners[p][x][y])
                else:
                    words.extend(dc_word() for _ in range(cw))
            # material indices of cells (x, y, p), y = 0..7
            idx = []
            for y in range(CELL_ROWS):
                if p <= P - 2 and x < W and y < H:
                    idx.append(pas.index[p][x][y])
                else:
                    idx.append(dc_byte())
            words.append(idx[0] | (idx[1] << 8) | (idx[2] << 16) | (idx[3] << 24))
            words.append(idx[4] | (idx[5] << 8) | (idx[6] << 16) | (idx[7] << 24))
            # step x: old values of cells (x-1, y, p-1), y = 0..7
            if x >= 1:
                for y in range(CELL_ROWS):
                    if p >= 1 and y < H:
                        words.extend(pas.old[p - 1][x - 1][y])
                    else:
                        words.extend(dc_word() for _ in range(ow))
    return words


def pack_stream(passes, fill=None):
    """Input beats (tuser, tlast, data) of a pass or a list of passes.

    fill: None puts zeros in every don't-care word; a random.Random puts
    random words there (and random bytes in unused index slots)."""
    if isinstance(passes, Pass):
        passes = [passes]
    beats = []
    for pas in passes:
        pas.check()
        words = _pass_word_list(pas, fill)
        assert len(words) == pass_words(pas.kind, pas.W, pas.P)
        words.extend([0] * (-len(words) % 8))
        nbeats = len(words) // 8
        beats.append((1, 0, header_data(pas.kind, pas.W, pas.H, pas.P)))
        for n in range(nbeats):
            beats.append((0, 1 if n == nbeats - 1 else 0, words_to_int(words[8 * n:8 * n + 8])))
    return beats


def _split_stream(beats):
    """Yield (kind, W, H, P, words) for each pass, as the ingress frames them.

    A pass is its header beat and the number of data beats the header implies;
    tlast and the tuser of data beats are ignored. A beat where a header is
    expected must have tuser high (ValueError otherwise)."""
    n = 0
    while n < len(beats):
        tuser, _tlast, data = beats[n]
        if not tuser:
            raise ValueError("beat %d: header expected (tuser low)" % n)
        kind, W, H, P = parse_header(data)
        nb = pass_beats(kind, W, P) - 1
        if n + 1 + nb > len(beats):
            raise ValueError("stream ends inside a pass")
        words = []
        for b in beats[n + 1:n + 1 + nb]:
            words.extend(int_to_words(b[2], 8))
        yield kind, W, H, P, words
        n += 1 + nb


def _words_to_pass(kind, W, H, P, words):
    cw = CORNER_WORDS[kind]
    ow = OLD_WORDS[kind]
    corners = [[None] * (W + 1) for _ in range(P)]
    index = [[[0] * H for _ in range(W)] for _ in range(P - 1)]
    old = [[[None] * H for _ in range(W)] for _ in range(P - 1)]
    pos = 0
    for p in range(P):
        for x in range(W + 1):
            col = []
            for y in range(CORNER_ROWS):
                if y <= H:
                    col.append(words[pos:pos + cw])
                pos += cw
            corners[p][x] = col
            w0 = words[pos]
            w1 = words[pos + 1]
            pos += 2
            if p <= P - 2 and x < W:
                for y in range(H):
                    w = w0 if y < 4 else w1
                    index[p][x][y] = (w >> (8 * (y % 4))) & 0xFF
            if x >= 1:
                for y in range(CELL_ROWS):
                    if p >= 1 and y < H:
                        old[p - 1][x - 1][y] = words[pos:pos + ow]
                    pos += ow
    assert pos == pass_words(kind, W, P)
    return Pass(kind, W, H, P, corners, index, old)


def parse_stream(beats):
    """The passes of a stream of input beats (tuser, tlast, data)."""
    return [_words_to_pass(*fr) for fr in _split_stream(beats)]


# ---------------------------------------------------------------------------
# Cell arithmetic

def diagonals(corners, c):
    """Body diagonals D1..D4 of word c of the corners [i][j][k]."""
    d1 = fsub(corners[1][1][1][c], corners[0][0][0][c])
    d2 = fsub(corners[1][1][0][c], corners[0][0][1][c])
    d3 = fsub(corners[1][0][1][c], corners[0][1][0][c])
    d4 = fsub(corners[0][1][1][c], corners[1][0][0][c])
    return d1, d2, d3, d4


def strain_rates(corners):
    """e1..e6 of a cell from its velocity corners [i][j][k] (3 words each)."""
    dx = [0, 0, 0]
    dy = [0, 0, 0]
    dz = [0, 0, 0]
    for c in (VX, VY, VZ):
        d1, d2, d3, d4 = diagonals(corners, c)
        a = fadd(d1, d2)
        b = fsub(d3, d4)
        cc = fsub(d1, d2)
        e = fadd(d3, d4)
        dx[c] = fadd(a, b)
        dy[c] = fsub(a, b)
        dz[c] = fadd(cc, e)
    e1 = dx[VX]
    e2 = dy[VY]
    e3 = dz[VZ]
    e4 = fadd(dy[VZ], dz[VY])
    e5 = fadd(dx[VZ], dz[VX])
    e6 = fadd(dx[VY], dy[VX])
    return [e1, e2, e3, e4, e5, e6]


def stress_cell(corners, old, coef):
    """New stress (6 words) of a cell.

    corners[i][j][k]: velocity (3 words) at corner (x+i, y+j, z+k);
    old: old stress (6 words); coef: c0..c20 (a 22-word material row will do)."""
    e1, e2, e3, e4, e5, e6 = strain_rates(corners)
    new = []
    for i in range(6):
        p1 = fmul(coef[coef_index(i, 0)], e1)
        p2 = fmul(coef[coef_index(i, 1)], e2)
        p3 = fmul(coef[coef_index(i, 2)], e3)
        p4 = fmul(coef[coef_index(i, 3)], e4)
        p5 = fmul(coef[coef_index(i, 4)], e5)
        p6 = fmul(coef[coef_index(i, 5)], e6)
        s12 = fadd(p1, p2)
        s34 = fadd(p3, p4)
        s56 = fadd(p5, p6)
        s1234 = fadd(s12, s34)
        s = fadd(s1234, s56)
        new.append(fadd(old[i], s))
    return new


def velocity_cell(corners, old, buoyancy):
    """New velocity (3 words) of a cell.

    corners[i][j][k]: stress (6 words) at corner (x+i, y+j, z+k);
    old: old velocity (3 words); buoyancy: one word."""
    # sxx: dx = (D1 + D2) + (D3 - D4)
    d1, d2, d3, d4 = diagonals(corners, SXX)
    t1 = fadd(d1, d2)
    t2 = fsub(d3, d4)
    dx_xx = fadd(t1, t2)
    # syy: dy = (D1 + D2) - (D3 - D4)
    d1, d2, d3, d4 = diagonals(corners, SYY)
    t1 = fadd(d1, d2)
    t2 = fsub(d3, d4)
    dy_yy = fsub(t1, t2)
    # szz: dz = (D1 - D2) + (D3 + D4)
    d1, d2, d3, d4 = diagonals(corners, SZZ)
    t1 = fsub(d1, d2)
    t2 = fadd(d3, d4)
    dz_zz = fadd(t1, t2)
    # sxy: P = D1 + D2, Q = D3 - D4, dx = P + Q, dy = P - Q
    d1, d2, d3, d4 = diagonals(corners, SXY)
    p = fadd(d1, d2)
    q = fsub(d3, d4)
    dx_xy = fadd(p, q)
    dy_xy = fsub(p, q)
    # sxz: P = D1 + D3, Q = D2 - D4, dx = P + Q, dz = P - Q
    d1, d2, d3, d4 = diagonals(corners, SXZ)
    p = fadd(d1, d3)
    q = fsub(d2, d4)
    dx_xz = fadd(p, q)
    dz_xz = fsub(p, q)
    # syz: P = D1 + D4, Q = D2 - D3, dy = P + Q, dz = P - Q
    d1, d2, d3, d4 = diagonals(corners, SYZ)
    p = fadd(d1, d4)
    q = fsub(d2, d3)
    dy_yz = fadd(p, q)
    dz_yz = fsub(p, q)
    # divergence
    gx1 = fadd(dx_xx, dy_xy)
    gx = fadd(gx1, dz_xz)
    gy1 = fadd(dx_xy, dy_yy)
    gy = fadd(gy1, dz_yz)
    gz1 = fadd(dx_xz, dy_yz)
    gz = fadd(gz1, dz_zz)
    # update
    bx = fmul(buoyancy, gx)
    by = fmul(buoyancy, gy)
    bz = fmul(buoyancy, gz)
    return [fadd(old[VX], bx), fadd(old[VY], by), fadd(old[VZ], bz)]


# ---------------------------------------------------------------------------
# Cluster

def material_row(table, idx):
    """(row, out_of_range) for a material index: rows 64..255 are all +0.0."""
    if idx >= TABLE_ROWS:
        return ZERO_ROW, True
    row = table[idx]
    if row is None:
        raise ValueError("material row %d is used but undefined" % idx)
    if len(row) != ROW_WORDS:
        raise ValueError("material row %d: need %d words" % (idx, ROW_WORDS))
    return row, False


def cell_corners(pas, x, y, z):
    """corners[i][j][k] of cell (x, y, z): corner (x+i, y+j, z+k)."""
    return [[[pas.corners[z + k][x + i][y + j] for k in (0, 1)] for j in (0, 1)] for i in (0, 1)]


def compute_cell(pas, table, x, y, z):
    """(new value words, out_of_range) of updated cell (x, y, z)."""
    row, bad = material_row(table, pas.index[z][x][y])
    corners = cell_corners(pas, x, y, z)
    old = pas.old[z][x][y]
    if pas.kind == STRESS:
        return stress_cell(corners, old, row[0:21]), bad
    return velocity_cell(corners, old, row[21]), bad


def run_pass(pas, table):
    """(results, index_error): the new values of all updated cells in output
    order (z, then x, then y), each a list of words."""
    results = []
    error = False
    for z in range(pas.P - 1):
        for x in range(pas.W):
            for y in range(pas.H):
                value, bad = compute_cell(pas, table, x, y, z)
                results.append(value)
                error = error or bad
    return results, error


def result_data(value):
    """Output beat data of a result: its words from bit 0, the rest zero."""
    return words_to_int(value)


def run_cluster(beats, table):
    """(out_beats, index_error) for a stream of input beats and a material table.

    out_beats: (tlast, data) for every updated cell of every pass, tlast on the
    last beat of each pass. index_error: some looked-up index was 64 or more."""
    out = []
    error = False
    for pas in parse_stream(beats):
        results, bad = run_pass(pas, table)
        error = error or bad
        for n, value in enumerate(results):
            out.append((1 if n == len(results) - 1 else 0, result_data(value)))
    return out, error


# ---------------------------------------------------------------------------
# Hardened tile

CTRL_VELOCITY = 1 << 192
CTRL_PRIMING = 1 << 193
CTRL_LAST = 1 << 194


def tile_packets(pas, y, table):
    """Operand packets of tile y (0..H-1) for a pass, in link order.

    For each plane p = 1..P-1 and corner column x = 0..W: one packet, a list
    of (op_last, data) beats with the control bits in the first beat. Packet 0
    of a plane primes; packet x >= 1 is cell (x-1, y, p-1), carrying its old
    value and its material row (a row of zeros for an index of 64 or more)."""
    if not 0 <= y < pas.H:
        raise ValueError("row %d outside the pencil" % y)
    packets = []
    for p in range(1, pas.P):
        for x in range(pas.W + 1):
            c0 = pas.corners[p - 1][x][y]
            c1 = pas.corners[p - 1][x][y + 1]
            c2 = pas.corners[p][x][y]
            c3 = pas.corners[p][x][y + 1]
            if pas.kind == STRESS:
                data = [words_to_int(c0) | words_to_int(c1, 96),
                        words_to_int(c2) | words_to_int(c3, 96)]
            else:
                data = [words_to_int(c0), words_to_int(c1), words_to_int(c2), words_to_int(c3)]
            ctrl = CTRL_VELOCITY if pas.kind == VELOCITY else 0
            if x == 0:
                ctrl |= CTRL_PRIMING
            else:
                row, _bad = material_row(table, pas.index[p - 1][x - 1][y])
                old = pas.old[p - 1][x - 1][y]
                if pas.kind == STRESS:
                    data.append(words_to_int(old))
                    data.append(words_to_int(row[0:8]))
                    data.append(words_to_int(row[8:16]))
                    data.append(words_to_int(row[16:21]) | words_to_int([row[21]], 160))
                else:
                    data.append(words_to_int(old) | words_to_int([row[21]], 96))
                if p == pas.P - 1 and x == pas.W:
                    ctrl |= CTRL_LAST
            data[0] |= ctrl
            packets.append([(1 if n == len(data) - 1 else 0, d) for n, d in enumerate(data)])
    return packets


def run_tile(packets):
    """Results (res_last, res_data) of a tile from its operand packets alone."""
    results = []
    prev = None
    prev_kind = None
    for packet in packets:
        first = packet[0][1]
        kind = VELOCITY if first & CTRL_VELOCITY else STRESS
        priming = bool(first & CTRL_PRIMING)
        last = 1 if first & CTRL_LAST else 0
        want = (2 if priming else 6) if kind == STRESS else (4 if priming else 5)
        if len(packet) != want or [b[0] for b in packet] != [0] * (want - 1) + [1]:
            raise ValueError("malformed packet")
        data = [b[1] for b in packet]
        if kind == STRESS:
            cur = [int_to_words(data[0], 3), int_to_words(data[0], 3, 96),
                   int_to_words(data[1], 3), int_to_words(data[1], 3, 96)]
        else:
            cur = [int_to_words(data[n], 6) for n in range(4)]
        if not priming:
            if prev is None or prev_kind != kind:
                raise ValueError("cell packet without a preceding column of its pass kind")
            # corner number n = j + 2 k; i = 0 is the previous column
            cols = (prev, cur)
            corners = [[[cols[i][j + 2 * k] for k in (0, 1)] for j in (0, 1)] for i in (0, 1)]
            if kind == STRESS:
                old = int_to_words(data[2], 6)
                coef = int_to_words(data[3], 8) + int_to_words(data[4], 8) + int_to_words(data[5], 5)
                value = stress_cell(corners, old, coef)
            else:
                old = int_to_words(data[4], 3)
                b = int_to_words(data[4], 1, 96)[0]
                value = velocity_cell(corners, old, b)
            results.append((last, words_to_int(value)))
        prev = cur
        prev_kind = kind
    return results


def pass_index_error(pas):
    """True if a looked-up index of the pass is 64 or more."""
    return any(v >= TABLE_ROWS for layer in pas.index for col in layer for v in col)


def run_cluster_tiles(beats, table):
    """run_cluster computed through tile_packets and run_tile, one tile per row."""
    out = []
    error = False
    for pas in parse_stream(beats):
        error = error or pass_index_error(pas)
        rows = [run_tile(tile_packets(pas, y, table)) for y in range(pas.H)]
        n_cells = pas.W * (pas.P - 1)
        for n in range(n_cells):
            for y in range(pas.H):
                res_last, data = rows[y][n]
                assert res_last == (1 if n == n_cells - 1 else 0)
                final = 1 if (n == n_cells - 1 and y == pas.H - 1) else 0
                out.append((final, data))
    return out, error


# ---------------------------------------------------------------------------
# Random stimulus

def random_word(rng, special=0.0, lo=100, hi=154):
    """A random binary32 word: normal with biased exponent lo..hi, or, with
    probability special, one of zero, subnormal, infinity, NaN, extreme normal."""
    if special and rng.random() < special:
        s = rng.getrandbits(1) << 31
        kind = rng.randrange(6)
        if kind == 0:
            return s
        if kind == 1:
            return s | rng.randrange(1, 1 << 23)
        if kind == 2:
            return s | 0x7F800000
        if kind == 3:
            return s | 0x7F800000 | rng.randrange(1, 1 << 23)
        if kind == 4:
            return s | (1 << 23) | rng.getrandbits(23)
        return s | (254 << 23) | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (rng.randint(lo, hi) << 23) | rng.getrandbits(23)


def random_pass(rng, kind, W, H, P, n_rows=TABLE_ROWS, bad_index=0.0, special=0.0):
    """A random pass. Indices are below n_rows, or 64..255 with probability bad_index."""
    cw = CORNER_WORDS[kind]
    ow = OLD_WORDS[kind]

    def idx():
        if bad_index and rng.random() < bad_index:
            return rng.randint(TABLE_ROWS, 255)
        return rng.randrange(n_rows)

    corners = [[[[random_word(rng, special) for _ in range(cw)] for _ in range(H + 1)]
                for _ in range(W + 1)] for _ in range(P)]
    index = [[[idx() for _ in range(H)] for _ in range(W)] for _ in range(P - 1)]
    old = [[[[random_word(rng, special) for _ in range(ow)] for _ in range(H)]
            for _ in range(W)] for _ in range(P - 1)]
    return Pass(kind, W, H, P, corners, index, old)


def random_table(rng, n_rows=TABLE_ROWS, special=0.0):
    """A material table with rows 0..n_rows-1 random and the others None."""
    return [[random_word(rng, special) for _ in range(ROW_WORDS)] if r < n_rows else None
            for r in range(TABLE_ROWS)]
