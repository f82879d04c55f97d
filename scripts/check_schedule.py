#!/usr/bin/env python3
"""Replays the esc_tile schedule tables cycle by cycle on symbolic operands."""

import argparse
import copy
import json
import os
import random
import sys

import gen_schedule as gen

ADD = "add"
SUB = "sub"
MUL = "mul"


class Terms:
    def __init__(self):
        self.ids = {}

    def get(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def leaf(self, *key):
        return self.get(("leaf",) + key)

    def apply(self, op, a, b):
        if op in (ADD, MUL) and a > b:
            a, b = b, a
        return self.get((op, a, b))


# reference arithmetic, written from the interface specification

def reference_stress(terms, cell):
    def f(i, j, k, c):
        return terms.leaf("field", cell, gen.corner_field(i, j, k, c))

    def sub(a, b):
        return terms.apply(SUB, a, b)

    def add(a, b):
        return terms.apply(ADD, a, b)

    dx, dy, dz = [], [], []
    for c in range(3):
        d1 = sub(f(1, 1, 1, c), f(0, 0, 0, c))
        d2 = sub(f(1, 1, 0, c), f(0, 0, 1, c))
        d3 = sub(f(1, 0, 1, c), f(0, 1, 0, c))
        d4 = sub(f(0, 1, 1, c), f(1, 0, 0, c))
        a = add(d1, d2)
        b = sub(d3, d4)
        cc = sub(d1, d2)
        e = add(d3, d4)
        dx.append(add(a, b))
        dy.append(sub(a, b))
        dz.append(add(cc, e))
    rates = [dx[0], dy[1], dz[2], add(dy[2], dz[1]), add(dx[2], dz[0]), add(dx[1], dy[0])]
    out = []
    for i in range(6):
        p = [terms.apply(MUL, terms.leaf("field", cell, gen.COEF_FIELD + gen.coef_index(i, j)), rates[j])
             for j in range(6)]
        s = add(add(add(p[0], p[1]), add(p[2], p[3])), add(p[4], p[5]))
        out.append(add(terms.leaf("field", cell, gen.OLD_FIELD + i), s))
    return out


def reference_velocity(terms, cell):
    def diag(c):
        def f(i, j, k):
            return terms.leaf("field", cell, gen.corner_field(i, j, k, c))
        return (terms.apply(SUB, f(1, 1, 1), f(0, 0, 0)),
                terms.apply(SUB, f(1, 1, 0), f(0, 0, 1)),
                terms.apply(SUB, f(1, 0, 1), f(0, 1, 0)),
                terms.apply(SUB, f(0, 1, 1), f(1, 0, 0)))

    def add(a, b):
        return terms.apply(ADD, a, b)

    def sub(a, b):
        return terms.apply(SUB, a, b)

    d1, d2, d3, d4 = diag(gen.SXX)
    dx_xx = add(add(d1, d2), sub(d3, d4))
    d1, d2, d3, d4 = diag(gen.SYY)
    dy_yy = sub(add(d1, d2), sub(d3, d4))
    d1, d2, d3, d4 = diag(gen.SZZ)
    dz_zz = add(sub(d1, d2), add(d3, d4))
    d1, d2, d3, d4 = diag(gen.SXY)
    p, q = add(d1, d2), sub(d3, d4)
    dx_xy, dy_xy = add(p, q), sub(p, q)
    d1, d2, d3, d4 = diag(gen.SXZ)
    p, q = add(d1, d3), sub(d2, d4)
    dx_xz, dz_xz = add(p, q), sub(p, q)
    d1, d2, d3, d4 = diag(gen.SYZ)
    p, q = add(d1, d4), sub(d2, d3)
    dy_yz, dz_yz = add(p, q), sub(p, q)
    g = [add(add(dx_xx, dy_xy), dz_xz), add(add(dx_xy, dy_yy), dz_yz), add(add(dx_xz, dy_yz), dz_zz)]
    b = terms.leaf("field", cell, gen.COEF_FIELD + 21)
    return [add(terms.leaf("field", cell, gen.OLD_FIELD + w), terms.apply(MUL, b, g[w])) for w in range(3)]


# operations per cell on each group of units
EXPECTED_LOADS = {
    gen.STRESS: {(0, 1, 2): 36, (3,): 18, (4, 5): 18, (6,): 18, (7, 8): 18},
    gen.VELOCITY: {(0, 1, 2): 54, (3,): 3, (4, 5): 0, (6,): 0, (7, 8): 0},
}


class Failure(Exception):
    pass


def static_checks(tables):
    errors = []
    interval = tables["interval"]
    stages = tables["stages"]
    for p in tables["passes"]:
        kind = p["kind"]
        seen = {}
        for e in p["entries"]:
            key = (e["unit"], e["slot"])
            if key in seen:
                errors.append("pass %d: unit %s used twice in slot %d (%s, %s)"
                              % (kind, gen.UNIT_NAMES[e["unit"]], e["slot"], seen[key], e["op"]))
            seen[key] = e["op"]
            if not 0 <= e["slot"] < interval or not 0 <= e["stage"] < stages:
                errors.append("pass %d: %s outside the slot or stage range" % (kind, e["op"]))
        names = [e["op"] for e in p["entries"]]
        for name in set(names):
            if names.count(name) != 1:
                errors.append("pass %d: %s issued %d times" % (kind, name, names.count(name)))
        for units, want in EXPECTED_LOADS[kind].items():
            count = sum(1 for e in p["entries"] if e["unit"] in units)
            if count != want:
                errors.append("pass %d: %s have %d operations, %d expected"
                              % (kind, "+".join(gen.UNIT_NAMES[u] for u in units), count, want))
        regs = {}
        for w in p["writes"]:
            regs.setdefault(w["register"], []).append(w["value"])
        for r, values in regs.items():
            if len(values) != 1:
                errors.append("pass %d: register %d written by %s" % (kind, r, values))

        # every register read falls after its write and before the next cell's write
        written = {}
        for w in p["writes"]:
            written[w["register"]] = (w["stage"] * interval + w["slot"], w["value"])
        for e in p["entries"]:
            read = e["stage"] * interval + e["slot"]
            for side in ("a", "b"):
                if "register" not in e[side]:
                    continue
                r = e[side]["register"]
                if r not in written:
                    errors.append("pass %d: %s reads register %d, which is never written" % (kind, e["op"], r))
                    continue
                write, value = written[r]
                if read <= write:
                    errors.append("pass %d: %s reads %s at %d before it is written at %d"
                                  % (kind, e["op"], value, read, write))
                elif read > write + interval:
                    errors.append("pass %d: %s reads %s at %d after the next cell overwrites it at %d"
                                  % (kind, e["op"], value, read, write + interval))

    # a register may feed the multiplexers of one domain only
    domain_of_unit = {0: "vadd", 1: "vadd", 2: "vadd", 3: "lane0", 4: "lane0", 5: "lane0",
                      6: "lane1", 7: "lane1", 8: "lane1"}
    readers = {}
    for p in tables["passes"]:
        for e in p["entries"]:
            for side in ("a", "b"):
                if "register" in e[side]:
                    readers.setdefault(e[side]["register"], set()).add(domain_of_unit[e["unit"]])
    for r, domains in readers.items():
        if len(domains) > 1:
            errors.append("register %d feeds %s" % (r, sorted(domains)))
    return errors


def replay(tables, kind, starts, terms):
    """Run cells starting at the given period numbers; return the errors found."""
    interval = tables["interval"]
    stages = tables["stages"]
    buffers = tables["buffers"]
    p = tables["passes"][kind]
    latency = [gen.ADD_LATENCY] * 3 + [gen.MUL_LATENCY, gen.ADD_LATENCY, gen.ADD_LATENCY] * 2
    errors = []

    registers = [terms.leaf("unwritten", r) for r in range(tables["registers"])]
    store = [[terms.leaf("empty", b, f) for f in range(gen.FIELDS)] for b in range(buffers)]
    store_owner = [None] * buffers
    unit_output = [[] for _ in range(gen.UNITS)]
    results = {}
    done = set()
    loads = {}

    # period 0 is left empty so that the first packet arrives in time
    cell_of_period = {period + 1: n for n, period in enumerate(starts)}
    buffer_of_cell = {n: n % buffers for n in range(len(starts))}
    end = (starts[-1] + stages + 2) * interval

    def output(unit, cycle):
        value = terms.leaf("idle", unit)
        for ready, v in unit_output[unit]:
            if ready <= cycle:
                value = v
        return value

    def stage_cell(cycle, stage):
        return cell_of_period.get(cycle // interval - stage)

    def operand(code, cycle, cell):
        if "register" in code:
            return registers[code["register"]]
        cell_at = stage_cell(cycle, code["stage"])
        return store[buffer_of_cell[cell_at]][code["field"]]

    for cycle in range(end):
        slot = cycle % interval

        # a packet arrives in the period ahead of its start, so its buffer must be
        # released by then to sustain one cell per period
        if slot == 0 and cycle // interval + 1 in cell_of_period:
            cell = cell_of_period[cycle // interval + 1]
            b = buffer_of_cell[cell]
            if store_owner[b] is not None:
                errors.append("pass %d: buffer %d reloaded for cell %d before the last read of cell %d"
                              % (kind, b, cell, store_owner[b]))
            store[b] = [terms.leaf("field", cell, f) for f in range(gen.FIELDS)]
            store_owner[b] = cell

        # issue
        for e in p["entries"]:
            if e["slot"] != slot:
                continue
            cell = stage_cell(cycle, e["stage"])
            if cell is None:
                continue
            a = operand(e["a"], cycle, cell)
            b = operand(e["b"], cycle, cell)
            op = SUB if e["subtract"] else (MUL if e["unit"] in (3, 6) else ADD)
            unit_output[e["unit"]].append((cycle + latency[e["unit"]], terms.apply(op, a, b)))
            loads[(cell, e["op"])] = loads.get((cell, e["op"]), 0) + 1

        # end of cycle writes
        updates = []
        for w in p["writes"]:
            if w["slot"] != slot or stage_cell(cycle, w["stage"]) is None:
                continue
            if "unit" in w["source"]:
                value = output(w["source"]["unit"], cycle)
            else:
                value = operand(w["source"], cycle, None)
            updates.append((w["register"], value))
        for r, value in updates:
            registers[r] = value
        for w in p["result_writes"]:
            cell = stage_cell(cycle, w["stage"])
            if w["slot"] == slot and cell is not None:
                results[(cell, w["word"])] = output(w["unit"], cycle)
        cell = stage_cell(cycle, p["done"]["stage"])
        if p["done"]["slot"] == slot and cell is not None:
            words = 6 if kind == gen.STRESS else 3
            missing = [w for w in range(words) if (cell, w) not in results]
            if missing:
                errors.append("pass %d: cell %d done before result words %s" % (kind, cell, missing))
            done.add(cell)
        cell = stage_cell(cycle, p["free"]["stage"])
        if p["free"]["slot"] == slot and cell is not None:
            b = buffer_of_cell[cell]
            store[b] = [terms.leaf("released", cell, f) for f in range(gen.FIELDS)]
            store_owner[b] = None

    reference = reference_stress if kind == gen.STRESS else reference_velocity
    names = {e["op"] for e in p["entries"]}
    for cell in range(len(starts)):
        for name in names:
            if loads.get((cell, name), 0) != 1:
                errors.append("pass %d: cell %d issued %s %d times" % (kind, cell, name, loads.get((cell, name), 0)))
        if cell not in done:
            errors.append("pass %d: cell %d never done" % (kind, cell))
        for w, want in enumerate(reference(terms, cell)):
            if results.get((cell, w)) != want:
                errors.append("pass %d: cell %d result word %d is not the specified value" % (kind, cell, w))
    return errors


def check(tables, root=None):
    errors = static_checks(tables)
    terms = Terms()
    rng = random.Random(1)
    patterns = [list(range(8)), [0, 2, 3, 5, 6, 7, 10, 11, 12]]
    patterns.append(sorted(rng.sample(range(30), 12)))
    for kind in (gen.STRESS, gen.VELOCITY):
        for starts in patterns:
            errors.extend(replay(tables, kind, starts, terms))
    if root is not None:
        files = gen.outputs(root)
        for key, render in (("package", gen.render_package), ("decode", gen.render_decode)):
            with open(files[key]) as f:
                if f.read() != render(tables):
                    errors.append("%s does not match the schedule tables" % os.path.basename(files[key]))
    return errors


def mutations(tables):
    # each mutation must be caught
    cases = []

    t = copy.deepcopy(tables)
    e = next(e for e in t["passes"][0]["entries"] if e["op"] == "v0_a")
    e["slot"] -= 1
    cases.append(("stress v0_a issued one cycle early", t))

    t = copy.deepcopy(tables)
    w = next(w for w in t["passes"][1]["writes"] if w["value"] == "sxx_dx")
    w["slot"] = (w["slot"] + 1) % t["interval"]
    cases.append(("velocity sxx_dx written one cycle late", t))

    t = copy.deepcopy(tables)
    entries = t["passes"][1]["entries"]
    e = next(e for e in entries if e["op"] == "gx")
    e["stage"] += 1
    cases.append(("velocity gx issued one period late", t))

    t = copy.deepcopy(tables)
    t["buffers"] -= 1
    cases.append(("one operand buffer fewer", t))

    t = copy.deepcopy(tables)
    e = next(e for e in t["passes"][0]["entries"] if e["op"] == "r0_p3")
    other = next(e for e in t["passes"][0]["entries"] if e["op"] == "r3_p3")
    e["unit"] = other["unit"]
    e["slot"] = other["slot"]
    cases.append(("two products in one multiplier slot", t))

    t = copy.deepcopy(tables)
    p = t["passes"][0]
    p["free"]["stage"] -= 1
    cases.append(("stress buffer released one period early", t))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--tables", help="schedule tables (default: the generated ones)")
    parser.add_argument("--selftest", action="store_true", help="also check that broken tables fail")
    args = parser.parse_args()
    path = args.tables or gen.outputs(args.root)["json"]
    with open(path) as f:
        tables = json.load(f)
    errors = check(tables, None if args.tables else args.root)
    for e in errors:
        print("error: " + e)
    status = 1 if errors else 0
    if not errors:
        print("schedule tables pass: %d stages, %d buffers, %d result entries"
              % (tables["stages"], tables["buffers"], tables["results"]))
    if args.selftest:
        for name, broken in mutations(tables):
            found = check(broken)
            print("broken table (%s): %d errors, first: %s"
                  % (name, len(found), found[0] if found else "none"))
            if not found:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
