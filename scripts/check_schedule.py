#!/usr/bin/env python3
"""Check the schedule tables of esc_tile against the arithmetic of the interface specification.

The tables are replayed on symbolic operands for cells started back to back,
where every register is rewritten soonest.
"""

import argparse
import os
import re
import sys

INTERVAL = 18
LATENCY = {"add": 4, "mul": 5}
CELLS = 8


class ScheduleError(Exception):
    pass


# parsing

def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def parse_int_param(text, name):
    m = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not m:
        raise ScheduleError("localparam %s not found" % name)
    return int(m.group(1))


def parse_list(text, name):
    """Nested '{...} list of a localparam as nested Python lists of strings."""
    m = re.search(r"localparam\s+\w+\s+%s\b[^=]*=\s*" % name, text)
    if not m:
        raise ScheduleError("localparam %s not found" % name)
    pos = m.end()
    if text[pos:pos + 2] != "'{":
        raise ScheduleError("localparam %s is not a list" % name)
    stack = [[]]
    token = ""
    pos += 2
    while stack:
        ch = text[pos]
        if text[pos:pos + 2] == "'{":
            stack.append([])
            pos += 2
            continue
        if ch in ",}":
            if token.strip():
                stack[-1].append(token.strip())
            token = ""
            if ch == "}":
                done = stack.pop()
                if not stack:
                    return done
                stack[-1].append(done)
        else:
            token += ch
        pos += 1
    raise ScheduleError("unterminated list %s" % name)


def parse_enum(text, type_name):
    m = re.search(r"typedef\s+enum[^{]*\{([^}]*)\}\s*%s\s*;" % type_name, text)
    if not m:
        raise ScheduleError("enum %s not found" % type_name)
    return [n.strip() for n in m.group(1).split(",") if n.strip()]


def load(rtl):
    with open(os.path.join(rtl, "esc_sched_pkg.sv")) as f:
        pkg = strip_comments(f.read())
    with open(os.path.join(rtl, "esc_sched.sv")) as f:
        sched = strip_comments(f.read())
    arch = {
        "places": parse_enum(pkg, "place_e"),
        "units": parse_enum(pkg, "unit_e"),
        "stages": parse_int_param(pkg, "STAGES"),
        "old_stages": parse_int_param(pkg, "OLD_STAGES"),
        "result_places": parse_int_param(pkg, "RESULT_PLACES"),
        "value_registers": parse_int_param(pkg, "VALUE_REGISTERS"),
        "lane_old_stage": parse_int_param(pkg, "LANE_OLD_STAGE"),
        "vadd_a": parse_list(pkg, "VADD_A_SOURCES"),
        "vadd_b": parse_list(pkg, "VADD_B_SOURCES"),
        "window_a": parse_list(pkg, "WINDOW_A_SOURCES"),
        "window_b": parse_list(pkg, "WINDOW_B_SOURCES"),
        "lane_coefficients": parse_list(pkg, "LANE_COEFFICIENT_SOURCES"),
        "row_a": parse_list(pkg, "ROW_A_SOURCES"),
        "row_b": parse_list(pkg, "ROW_B_SOURCES"),
        "strain_units": parse_list(pkg, "STRAIN_UNITS"),
        "scale_source": re.search(r"localparam\s+place_e\s+SCALE_SOURCE\s*=\s*(\w+)", pkg).group(1),
    }
    tables = {}
    for name in ("STRESS_STEPS", "VELOCITY_STEPS"):
        m = re.search(r"localparam\s+step_t\s+%s\s*\[(\d+)\]" % name, sched)
        if not m:
            raise ScheduleError("table %s not found in esc_sched.sv" % name)
        rows = parse_list(sched, name)
        if len(rows) != int(m.group(1)):
            raise ScheduleError("%s declares %s steps and lists %d" % (name, m.group(1), len(rows)))
        steps = []
        for n, row in enumerate(rows):
            if len(row) != 6:
                raise ScheduleError("%s step %d has %d fields" % (name, n, len(row)))
            steps.append({"offset": int(row[0]), "unit": row[1], "operation": row[2],
                          "a": row[3], "b": row[4], "result": row[5], "line": n})
        tables[name] = steps
    return arch, tables


# reference arithmetic of the interface specification, as expression trees

def node(op, a, b):
    if op in ("add", "mul") and repr(b) < repr(a):
        a, b = b, a
    return (op, a, b)


def add(a, b):
    return node("add", a, b)


def sub(a, b):
    return node("sub", a, b)


def mul(a, b):
    return node("mul", a, b)


def corner(i, j, k, w):
    """f(i, j, k) of word w: corner n = j + 2k of the current (i = 1) or previous column."""
    return ("X" if i else "M") + "%d_%d" % (j + 2 * k, w)


def diagonals(w):
    d1 = sub(corner(1, 1, 1, w), corner(0, 0, 0, w))
    d2 = sub(corner(1, 1, 0, w), corner(0, 0, 1, w))
    d3 = sub(corner(1, 0, 1, w), corner(0, 1, 0, w))
    d4 = sub(corner(0, 1, 1, w), corner(1, 0, 0, w))
    return d1, d2, d3, d4


def upper(i, j):
    if i > j:
        i, j = j, i
    return [0, 6, 11, 15, 18, 20][i - 1] + (j - i)


def reference_stress(names):
    dx, dy, dz = [], [], []
    for w in range(3):
        v = "v" + "xyz"[w]
        d = diagonals(w)
        for n in range(4):
            names[d[n]] = "D%d(%s)" % (n + 1, v)
        d1, d2, d3, d4 = d
        a, b, c, e = add(d1, d2), sub(d3, d4), sub(d1, d2), add(d3, d4)
        for t, n in ((a, "A"), (b, "B"), (c, "C"), (e, "E")):
            names[t] = "%s(%s)" % (n, v)
        dx.append(add(a, b))
        dy.append(sub(a, b))
        dz.append(add(c, e))
        names[dx[-1]], names[dy[-1]], names[dz[-1]] = "dx(%s)" % v, "dy(%s)" % v, "dz(%s)" % v
    rates = [dx[0], dy[1], dz[2], add(dy[2], dz[1]), add(dx[2], dz[0]), add(dx[1], dy[0])]
    for j in range(6):
        names[rates[j]] = "e%d" % (j + 1)
    results = []
    for i in range(1, 7):
        p = [mul("c%d" % upper(i, j), rates[j - 1]) for j in range(1, 7)]
        for j in range(6):
            names[p[j]] = "C(%d,%d) e%d" % (i, j + 1, j + 1)
        q = [add(p[0], p[1]), add(p[2], p[3]), add(p[4], p[5])]
        r = add(q[0], q[1])
        t = add(r, q[2])
        for k in range(3):
            names[q[k]] = "pair %d of row %d" % (k + 1, i)
        names[r], names[t] = "first sum of row %d" % i, "s%d" % i
        results.append(add("old%d" % (i - 1), t))
        names[results[-1]] = "new stress %d" % i
    return results


def reference_velocity(names):
    d = [diagonals(w) for w in range(6)]
    for w in range(6):
        for n in range(4):
            names[d[w][n]] = "D%d(%s)" % (n + 1, ("sxx", "syy", "szz", "syz", "sxz", "sxy")[w])
    xx, yy, zz, yz, xz, xy = d
    dx_xx = add(add(xx[0], xx[1]), sub(xx[2], xx[3]))
    dy_yy = sub(add(yy[0], yy[1]), sub(yy[2], yy[3]))
    dz_zz = add(sub(zz[0], zz[1]), add(zz[2], zz[3]))
    p, q = add(xy[0], xy[1]), sub(xy[2], xy[3])
    dx_xy, dy_xy = add(p, q), sub(p, q)
    p, q = add(xz[0], xz[2]), sub(xz[1], xz[3])
    dx_xz, dz_xz = add(p, q), sub(p, q)
    p, q = add(yz[0], yz[3]), sub(yz[1], yz[2])
    dy_yz, dz_yz = add(p, q), sub(p, q)
    g = [add(add(dx_xx, dy_xy), dz_xz),
         add(add(dx_xy, dy_yy), dz_yz),
         add(add(dx_xz, dy_yz), dz_zz)]
    for t, n in ((dx_xx, "dx(sxx)"), (dy_yy, "dy(syy)"), (dz_zz, "dz(szz)"), (dx_xy, "dx(sxy)"),
                 (dy_xy, "dy(sxy)"), (dx_xz, "dx(sxz)"), (dz_xz, "dz(sxz)"), (dy_yz, "dy(syz)"),
                 (dz_yz, "dz(syz)")):
        names[t] = n
    for w in range(3):
        names[g[w]] = "g" + "xyz"[w]
        names[g[w][1]] = "first sum of g" + "xyz"[w]
        names[mul("b", g[w])] = "b g" + "xyz"[w]
        names[add("old%d" % w, mul("b", g[w]))] = "new v" + "xyz"[w]
    return [add("old%d" % w, mul("b", g[w])) for w in range(3)]


def subtrees(results):
    seen = set()

    def walk(e):
        if isinstance(e, tuple) and e not in seen:
            seen.add(e)
            walk(e[1])
            walk(e[2])
    for r in results:
        walk(r)
    return seen


# replay

class Replay:
    def __init__(self, arch, steps, velocity):
        self.arch = arch
        self.steps = steps
        self.velocity = velocity
        self.pass_name = "velocity" if velocity else "stress"
        self.errors = []
        self.names = {}
        self.reference = (reference_velocity if velocity else reference_stress)(self.names)
        self.nodes = subtrees(self.reference)

    def name(self, expr):
        if not isinstance(expr, tuple):
            return expr
        if expr in self.names:
            return self.names[expr]
        if expr in self.nodes:
            return "%s(%s, %s)" % (expr[0], self.name(expr[1]), self.name(expr[2]))
        return "a value outside the specification"

    def fail(self, step, text):
        where = "%s step %d (offset %d, %s)" % (self.pass_name, step["line"], step["offset"], step["unit"])
        self.errors.append("%s: %s" % (where, text))

    def unit_kind(self, unit):
        if unit.startswith("VADD") or unit.endswith("_PAIR") or unit.endswith("_ROW"):
            return "add"
        if unit.endswith("_MUL"):
            return "mul"
        return "copy"

    def lane(self, unit):
        return int(unit[4]) if unit.startswith("LANE") else None

    def storage(self, step, place, side):
        """Storage location that an operand name denotes for this unit."""
        unit = step["unit"]
        lane = self.lane(unit)
        if re.fullmatch(r"[XM]\d_\d", place):
            return ("window", place)
        if place in ("PRODUCT", "PAIRSUM", "ROWSUM"):
            return ("unit", "LANE%d_%s" % (lane, {"PRODUCT": "MUL", "PAIRSUM": "PAIR", "ROWSUM": "ROW"}[place]))
        if place == "PRODUCT0":
            return ("unit", "LANE0_MUL")
        if re.fullmatch(r"SUM\d", place):
            return ("unit", "VADD" + place[3])
        if re.fullmatch(r"LANEOLD\d", place):
            return ("old", self.arch["lane_old_stage"], 3 * lane + int(place[7]))
        if re.fullmatch(r"OLD\d_\d", place):
            return ("old", int(place[3]), int(place[5]))
        if re.fullmatch(r"C\d+", place):
            return ("lane", lane, "COEFFICIENTS", int(place[1:]))
        if place == "CC":
            return ("coefficients",)
        if lane is not None:
            return ("lane", lane, place)
        return ("register", place)

    def check_structure(self):
        a = self.arch
        seen = {}
        for s in self.steps:
            unit, op = s["unit"], s["operation"]
            if unit not in a["units"]:
                self.fail(s, "unknown unit")
                continue
            for f in ("a", "b", "result"):
                if s[f] not in a["places"]:
                    self.fail(s, "unknown place %s" % s[f])
            kind = self.unit_kind(unit)
            want = {"add": ("ADD", "SUB"), "mul": ("MUL",), "copy": ("MOVE",)}[kind]
            if op not in want:
                self.fail(s, "operation %s on a unit of kind %s" % (op, kind))
            if kind != "copy":
                key = (unit, s["offset"] % INTERVAL)
                if key in seen:
                    self.fail(s, "unit already used in slot %d by step %d" % (key[1], seen[key]))
                seen[key] = s["line"]
            # operand multiplexers
            if unit.startswith("VADD"):
                u = int(unit[4])
                for side, lists, windows in (("a", a["vadd_a"], a["window_a"]), ("b", a["vadd_b"], a["window_b"])):
                    src = s[side]
                    if re.fullmatch(r"[XM]\d_\d", src):
                        if src not in windows[u]:
                            self.fail(s, "corner %s is not on the window port %s of %s" % (src, side, unit))
                        src = "WINDOW"
                    if src not in lists[u]:
                        self.fail(s, "%s is not a source of operand %s of %s" % (src, side, unit))
            if unit.endswith("_MUL"):
                lane = self.lane(unit)
                if s["a"] != "SCALE" and s["a"] not in a["lane_coefficients"][lane]:
                    self.fail(s, "%s is not in the coefficient copy of lane %d" % (s["a"], lane))
                if not re.fullmatch(r"STRAIN\d", s["b"]):
                    self.fail(s, "multiplier operand b must be a strain entry, not %s" % s["b"])
            if unit.endswith("_PAIR") and (s["a"], s["b"]) != ("HOLD", "PRODUCT"):
                self.fail(s, "the pair adder adds HOLD and PRODUCT only")
            if unit.endswith("_ROW"):
                if s["a"] not in a["row_a"] or s["b"] not in a["row_b"]:
                    self.fail(s, "operands %s, %s are not row adder sources" % (s["a"], s["b"]))
            if kind == "copy":
                if s["result"] == "COEFFICIENTS" and s["a"] != "CC":
                    self.fail(s, "the coefficient copy loads from CC only")
                if s["result"] == "SCALE" and (s["a"] != a["scale_source"] or unit != "LANE0_COPY"):
                    self.fail(s, "buoyancy is loaded into lane 0 from %s only" % a["scale_source"])
            # fixed wiring of the destinations
            r = s["result"]
            m = re.fullmatch(r"R(\d)_(\d)", r)
            if m and (unit != "VADD" + m.group(1) or int(m.group(2)) >= a["value_registers"]):
                self.fail(s, "%s is written by VADD%s only" % (r, m.group(1)))
            m = re.fullmatch(r"STRAIN(\d)", r)
            if m and unit != a["strain_units"][int(m.group(1))]:
                self.fail(s, "%s is written by %s only" % (r, a["strain_units"][int(m.group(1))]))
            m = re.fullmatch(r"RESULT(\d)", r)
            if m:
                w = int(m.group(1))
                want_unit = "VADD%d" % w if self.velocity else "LANE%d_ROW" % (w // 3)
                if unit != want_unit:
                    self.fail(s, "%s is written by %s in this pass" % (r, want_unit))
            if r == "HOLD" and not unit.endswith("_MUL"):
                self.fail(s, "HOLD is written by the lane multiplier only")
            if re.fullmatch(r"PAIR\d", r) and not unit.endswith("_PAIR"):
                self.fail(s, "%s is written by the pair adder only" % r)
            if r == "ROW" and not unit.endswith("_ROW"):
                self.fail(s, "ROW is written by the row adder only")

    def check_isolation(self):
        if not self.velocity:
            return
        muls = 0
        for s in self.steps:
            u = s["unit"]
            if u.startswith("LANE") and (u.endswith("_PAIR") or u.endswith("_ROW")):
                self.fail(s, "lane adders must not load in the velocity pass")
            if u.startswith("LANE1"):
                self.fail(s, "lane 1 must not load in the velocity pass")
            if u == "LANE0_MUL":
                muls += 1
            if s["result"] == "COEFFICIENTS":
                self.fail(s, "the coefficient copies must not load in the velocity pass")
        if muls > 3:
            self.errors.append("velocity: lane 0 multiplier loads %d times a cell, at most 3 allowed" % muls)

    def run(self):
        a = self.arch
        self.check_structure()
        self.check_isolation()
        if self.errors:
            return
        span = max(s["offset"] + (LATENCY.get(self.unit_kind(s["unit"]), 0)) for s in self.steps) + 1
        horizon = CELLS * INTERVAL + span + INTERVAL
        # storage: key -> (cell, expression)
        store = {}
        # pending writes at the end of a cycle: cycle -> list of (key, value)
        writes = {}
        # unit output history: unit -> list of (cycle from which shown, value)
        shown = {}
        last_read = {}
        results = {}
        issued = {}

        def at(step, cell):
            return cell * INTERVAL + step["offset"]

        events = sorted(((at(s, c), s["line"], c, s) for s in self.steps for c in range(CELLS)),
                        key=lambda e: (e[0], e[1]))
        by_cycle = {}
        for t, _, c, s in events:
            by_cycle.setdefault(t, []).append((c, s))

        def leaf(cell, name):
            return (cell, name)

        def read(step, cell, t, place, side):
            key = self.storage(step, place, side)
            kind = key[0]
            if kind == "window":
                # read through the window port in the cycle before
                offset = t - 1 - cell * INTERVAL
                if offset < 0:
                    self.fail(step, "reads corner %s in cycle %d, before the window is loaded" % (place, offset))
                if offset > INTERVAL - 1:
                    self.fail(step, "reads corner %s in cycle %d, after the next cell reloaded the window"
                              % (place, offset))
                owner = (t - 1) // INTERVAL
                last_read[("corners", self.pass_name)] = max(last_read.get(("corners", self.pass_name), -1), offset)
                return (owner, place)
            if kind == "old":
                stage, word = key[1], key[2]
                if stage >= a["old_stages"]:
                    self.fail(step, "reads old stage %d, the store keeps %d" % (stage, a["old_stages"]))
                owner = t // INTERVAL - stage
                offset = t - cell * INTERVAL
                name = "b" if (self.velocity and word == 3) else "old%d" % word
                tag = ("old", self.pass_name)
                last_read[tag] = max(last_read.get(tag, -1), offset)
                return (owner, name)
            if kind == "coefficients":
                owner = t // INTERVAL
                offset = t - cell * INTERVAL
                last_read[("coefficients", self.pass_name)] = max(last_read.get(("coefficients", self.pass_name), -1), offset)
                return (owner, "CC")
            if kind == "unit":
                hist = shown.get(key[1], [])
                vals = [v for (c0, v) in hist if c0 <= t]
                if not vals:
                    return None
                return vals[-1]
            if kind == "lane" and len(key) == 4:
                v = store.get(("lane", key[1], "COEFFICIENTS"))
                if v is None:
                    return None
                owner, _ = v
                return (owner, "c%d" % int(place[1:]))
            return store.get(key)

        for t in range(horizon):
            for cell, s in by_cycle.get(t, []):
                vals = []
                for side in ("a", "b"):
                    if s["operation"] == "MOVE" and side == "b":
                        continue
                    v = read(s, cell, t, s[side], side)
                    if v is None:
                        if cell == CELLS // 2:
                            self.fail(s, "operand %s reads %s before anything was written there" % (side, s[side]))
                        vals.append(None)
                        continue
                    if v[0] != cell and cell == CELLS // 2:
                        self.fail(s, "operand %s reads %s in cycle %d and finds cell %+d's value, "
                                     "not its own: the value was overwritten or is not yet there"
                                  % (side, s[side], t - cell * INTERVAL, v[0] - cell))
                    vals.append(v)
                if any(v is None for v in vals):
                    continue
                kind = self.unit_kind(s["unit"])
                if s["operation"] == "MOVE":
                    key = self.storage(s, s["result"], "r")
                    if s["result"] == "COEFFICIENTS":
                        writes.setdefault(t, []).append((("lane", self.lane(s["unit"]), "COEFFICIENTS"), (cell, "coefficients")))
                    else:
                        writes.setdefault(t, []).append((key, vals[0]))
                    continue
                op = {"ADD": "add", "SUB": "sub", "MUL": "mul"}[s["operation"]]
                expr = node(op, vals[0][1], vals[1][1])
                if expr not in self.nodes and cell == CELLS // 2:
                    self.fail(s, "computes %s of %s and %s, which is no operation of the specification"
                              % (s["operation"], self.name(vals[0][1]), self.name(vals[1][1])))
                issued.setdefault(cell, []).append((expr, s))
                value = (cell, expr)
                done = t + LATENCY[kind]
                shown.setdefault(s["unit"], []).append((done, value))
                if done // INTERVAL - cell >= a["stages"]:
                    self.fail(s, "result leaves the unit in cycle %d, beyond the %d stages of a cell"
                              % (done - cell * INTERVAL, a["stages"]))
                r = s["result"]
                if r == "NONE":
                    continue
                if re.fullmatch(r"RESULT\d", r):
                    results.setdefault(cell, {})[int(r[6])] = (done - cell * INTERVAL, expr)
                    continue
                if re.fullmatch(r"STRAIN\d", r):
                    # lane 1 keeps its copy in the velocity pass
                    for lane in ((0,) if self.velocity else (0, 1)):
                        writes.setdefault(done, []).append((("lane", lane, r), value))
                    continue
                writes.setdefault(done, []).append((self.storage(s, r, "r"), value))
            for key, value in writes.pop(t, []):
                store[key] = value
        self.issued = issued
        self.results = results
        self.last_read = last_read
        self.verify(results, issued)

    def verify(self, results, issued):
        ref = self.reference
        nodes = self.nodes
        words = 3 if self.velocity else 6
        for cell in range(CELLS):
            got = results.get(cell, {})
            for w in range(words):
                if w not in got:
                    self.errors.append("%s: cell %d never writes result word %d" % (self.pass_name, cell, w))
                elif got[w][1] != ref[w]:
                    self.errors.append("%s: result word %d is %s, not %s"
                                       % (self.pass_name, w, self.name(got[w][1]), self.name(ref[w])))
            exprs = [e for e, _ in issued.get(cell, [])]
            for e in nodes:
                n = exprs.count(e)
                if n != 1:
                    self.errors.append("%s: %s is issued %d times in a cell"
                                       % (self.pass_name, self.name(e), n))
            if len(exprs) != len(nodes):
                self.errors.append("%s: %d operations issued a cell, the specification has %d"
                                   % (self.pass_name, len(exprs), len(nodes)))
            if self.errors:
                return

    def buffers(self):
        """Operand store: each buffer held until its last read."""
        a = self.arch
        lines = []
        p = self.pass_name
        last = self.last_read
        window = last.get(("corners", p), -1)
        lines.append("  corners: last window read in cycle %d, window reloaded at cycle %d"
                     % (window, INTERVAL))
        old = last.get(("old", p), -1)
        need = old // INTERVAL + 1
        lines.append("  old values: last read in cycle %d, %d stages needed, %d kept"
                     % (old, need, a["old_stages"]))
        if need > a["old_stages"]:
            self.errors.append("%s: old values are read in cycle %d, which needs %d stages, the store keeps %d"
                               % (p, old, need, a["old_stages"]))
        coef = last.get(("coefficients", p), -1)
        if coef >= 0:
            lines.append("  coefficients: last read in cycle %d, buffer reloaded at cycle %d"
                         % (coef, INTERVAL))
            if coef >= INTERVAL:
                self.errors.append("%s: coefficients are read in cycle %d, after the next cell reloaded them"
                                   % (p, coef))
        writes = [c for cell in self.results.values() for c, _ in cell.values()]
        if writes:
            first, final = min(writes), max(writes)
            lines.append("  results: written in cycles %d to %d" % (first, final))
            if final - first >= INTERVAL:
                self.errors.append("%s: a cell writes its results over %d cycles, the collection holds one cell"
                                   % (p, final - first + 1))
            # a place frees when the beat is taken: collected, pushed, then taken two cycles later
            freed = final + 3
            need = 1
            while need * INTERVAL - 1 < freed:
                need += 1
            lines.append("  result places: %d needed for a start every interval, %d kept"
                         % (need, a["result_places"]))
            if need > a["result_places"]:
                self.errors.append("%s: results need %d places to start a cell every interval, %d kept"
                                   % (p, need, a["result_places"]))
        return lines


# Faulty tables for --selftest: (name, file, text, replacement). Each must be
# rejected; the replaced text must be found exactly once.
BAD_TABLES = [
    ("coefficients copied late", "esc_sched.sv",
     "'{16, LANE0_COPY, MOVE, CC,       NONE,     COEFFICIENTS}",
     "'{19, LANE0_COPY, MOVE, CC,       NONE,     COEFFICIENTS}"),
    ("old value read from the wrong stage", "esc_sched.sv",
     "'{48, VADD0,      ADD,  OLD2_0,   PRODUCT0, RESULT0}",
     "'{48, VADD0,      ADD,  OLD1_0,   PRODUCT0, RESULT0}"),
    ("one old-value stage too few", "esc_sched_pkg.sv",
     "localparam int OLD_STAGES = 3;",
     "localparam int OLD_STAGES = 2;"),
    ("adder issued twice in one slot", "esc_sched.sv",
     "'{ 9, VADD0,      ADD,  R0_2,     SUM0,     NONE}",
     "'{12, VADD0,      ADD,  R0_2,     SUM0,     NONE}"),
]


def selftest(rtl):
    """Run the checker on each faulty table; every one must fail."""
    import shutil
    import subprocess
    import tempfile
    failures = 0
    for name, filename, text, replacement in BAD_TABLES:
        with tempfile.TemporaryDirectory() as work:
            for f in ("esc_sched.sv", "esc_sched_pkg.sv"):
                shutil.copy(os.path.join(rtl, f), work)
            path = os.path.join(work, filename)
            with open(path) as handle:
                source = handle.read()
            if source.count(text) != 1:
                print("selftest: %s: the text to corrupt is not found once in %s" % (name, filename),
                      file=sys.stderr)
                failures += 1
                continue
            with open(path, "w") as handle:
                handle.write(source.replace(text, replacement))
            run = subprocess.run([sys.executable, os.path.abspath(__file__), "--rtl", work],
                                 capture_output=True, text=True)
            if run.returncode == 1 and "ERROR" in run.stderr:
                print("selftest: %s: rejected (%s)" % (name, run.stderr.strip().splitlines()[0]))
            else:
                print("selftest: %s: NOT rejected (exit %d)" % (name, run.returncode), file=sys.stderr)
                failures += 1
    if failures:
        print("check_schedule selftest: %d of %d faulty tables not rejected" % (failures, len(BAD_TABLES)),
              file=sys.stderr)
        return 1
    print("check_schedule selftest: all %d faulty tables rejected" % len(BAD_TABLES))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"),
                        help="folder with esc_sched.sv and esc_sched_pkg.sv")
    parser.add_argument("--selftest", action="store_true",
                        help="check that faulty tables are rejected")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.rtl)
    try:
        arch, tables = load(args.rtl)
    except (OSError, ScheduleError, AttributeError) as e:
        print("check_schedule: cannot read the schedule: %s" % e, file=sys.stderr)
        return 2
    errors = []
    for name, velocity in (("STRESS_STEPS", False), ("VELOCITY_STEPS", True)):
        replay = Replay(arch, tables[name], velocity)
        replay.run()
        lines = replay.buffers() if not replay.errors else []
        errors += replay.errors
        if not replay.errors:
            per_unit = {}
            for s in tables[name]:
                per_unit[s["unit"]] = per_unit.get(s["unit"], 0) + 1
            span = max(s["offset"] for s in tables[name])
            print("%s pass: %d steps, last issue in cycle %d" % (replay.pass_name, len(tables[name]), span))
            print("  " + ", ".join("%s %d" % (u, n) for u, n in sorted(per_unit.items())))
            for line in lines:
                print(line)
    unique = []
    for e in errors:
        if e not in unique:
            unique.append(e)
    errors = unique
    for e in errors:
        print("ERROR " + e, file=sys.stderr)
    if errors:
        print("check_schedule: %d errors" % len(errors), file=sys.stderr)
        return 1
    print("check_schedule: both tables pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
