#!/usr/bin/env python3
"""Modulo schedule of esc_tile for both passes, and the tables the RTL decodes."""

import argparse
import json
import os
import sys

INTERVAL = 18
ADD_LATENCY = 4
MUL_LATENCY = 5

STRESS = 0
VELOCITY = 1

UNIT_NAMES = ["vadd0", "vadd1", "vadd2",
              "lane0_mul", "lane0_add0", "lane0_add1",
              "lane1_mul", "lane1_add0", "lane1_add1"]
UNITS = len(UNIT_NAMES)

# unit classes: member units, latency, domain whose multiplexers read the result
CLASS_UNITS = {
    "vadd": [0, 1, 2],
    "mul0": [3],
    "add0": [4, 5],
    "mul1": [6],
    "add1": [7, 8],
    "copy0": [],
    "copy1": [],
}
CLASS_LATENCY = {"vadd": ADD_LATENCY, "add0": ADD_LATENCY, "add1": ADD_LATENCY,
                 "mul0": MUL_LATENCY, "mul1": MUL_LATENCY, "copy0": 0, "copy1": 0}
CLASS_DOMAIN = {"vadd": "vadd", "mul0": "lane0", "add0": "lane0",
                "mul1": "lane1", "add1": "lane1"}
DOMAINS = ["vadd", "lane0", "lane1"]

# operand store fields, one word each
CORNER_WORDS = 6
OLD_FIELD = 48
COEF_FIELD = 54
FIELDS = 76
RESULT_WORDS = 6

# voigt words of a stress corner
SXX, SYY, SZZ, SYZ, SXZ, SXY = 0, 1, 2, 3, 4, 5


def corner_field(i, j, k, word):
    return i * 4 * CORNER_WORDS + (j + 2 * k) * CORNER_WORDS + word


def coef_index(i, j):
    if i > j:
        i, j = j, i
    return 6 * i - i * (i - 1) // 2 + (j - i)


class Graph:
    def __init__(self):
        self.ops = []

    def op(self, name, cls, a, b=None, subtract=False, result=None):
        sources = [a] if b is None else [a, b]
        self.ops.append({"name": name, "cls": cls, "sources": sources,
                         "subtract": subtract, "result": result})
        return ("op", name)


def field(f):
    return ("field", f)


def diagonals(g, prefix, word):
    d1 = g.op(prefix + "d1", "vadd", field(corner_field(1, 1, 1, word)),
              field(corner_field(0, 0, 0, word)), True)
    d2 = g.op(prefix + "d2", "vadd", field(corner_field(1, 1, 0, word)),
              field(corner_field(0, 0, 1, word)), True)
    d3 = g.op(prefix + "d3", "vadd", field(corner_field(1, 0, 1, word)),
              field(corner_field(0, 1, 0, word)), True)
    d4 = g.op(prefix + "d4", "vadd", field(corner_field(0, 1, 1, word)),
              field(corner_field(1, 0, 0, word)), True)
    return d1, d2, d3, d4


def stress_graph():
    g = Graph()
    dx = [None] * 3
    dy = [None] * 3
    dz = [None] * 3
    diag = [diagonals(g, "v%d_" % c, c) for c in range(3)]
    pairs = []
    for c in range(3):
        d1, d2, d3, d4 = diag[c]
        a = g.op("v%d_a" % c, "vadd", d1, d2)
        b = g.op("v%d_b" % c, "vadd", d3, d4, True)
        cc = g.op("v%d_c" % c, "vadd", d1, d2, True)
        e = g.op("v%d_e" % c, "vadd", d3, d4)
        pairs.append((a, b, cc, e))
    for c in range(3):
        a, b, cc, e = pairs[c]
        dx[c] = g.op("v%d_dx" % c, "vadd", a, b)
        dy[c] = g.op("v%d_dy" % c, "vadd", a, b, True)
        dz[c] = g.op("v%d_dz" % c, "vadd", cc, e)
    rates = [dx[0], dy[1], dz[2],
             g.op("e4", "vadd", dy[2], dz[1]),
             g.op("e5", "vadd", dx[2], dz[0]),
             g.op("e6", "vadd", dx[1], dy[0])]
    for lane in range(2):
        rows = range(3 * lane, 3 * lane + 3)
        used = sorted({coef_index(i, j) for i in rows for j in range(6)})
        copies = {}
        for c in used:
            copies[c] = g.op("l%d_c%d" % (lane, c), "copy%d" % lane, field(COEF_FIELD + c))
        for i in rows:
            p = [g.op("r%d_p%d" % (i, j), "mul%d" % lane, copies[coef_index(i, j)], rates[j])
                 for j in range(6)]
            add = "add%d" % lane
            s12 = g.op("r%d_s12" % i, add, p[0], p[1])
            s34 = g.op("r%d_s34" % i, add, p[2], p[3])
            s56 = g.op("r%d_s56" % i, add, p[4], p[5])
            s1234 = g.op("r%d_s1234" % i, add, s12, s34)
            s = g.op("r%d_s" % i, add, s1234, s56)
            g.op("r%d_new" % i, add, field(OLD_FIELD + i), s, result=i)
    return g.ops


def velocity_graph():
    g = Graph()
    d = {}
    for word, name in ((SXX, "xx"), (SYY, "yy"), (SZZ, "zz"), (SYZ, "yz"), (SXZ, "xz"), (SXY, "xy")):
        d[name] = diagonals(g, "s%s_" % name, word)
    d1, d2, d3, d4 = d["xx"]
    t1 = g.op("sxx_t1", "vadd", d1, d2)
    t2 = g.op("sxx_t2", "vadd", d3, d4, True)
    dx_xx = g.op("sxx_dx", "vadd", t1, t2)
    d1, d2, d3, d4 = d["yy"]
    t1 = g.op("syy_t1", "vadd", d1, d2)
    t2 = g.op("syy_t2", "vadd", d3, d4, True)
    dy_yy = g.op("syy_dy", "vadd", t1, t2, True)
    d1, d2, d3, d4 = d["zz"]
    t1 = g.op("szz_t1", "vadd", d1, d2, True)
    t2 = g.op("szz_t2", "vadd", d3, d4)
    dz_zz = g.op("szz_dz", "vadd", t1, t2)
    d1, d2, d3, d4 = d["xy"]
    p = g.op("sxy_p", "vadd", d1, d2)
    q = g.op("sxy_q", "vadd", d3, d4, True)
    dx_xy = g.op("sxy_dx", "vadd", p, q)
    dy_xy = g.op("sxy_dy", "vadd", p, q, True)
    d1, d2, d3, d4 = d["xz"]
    p = g.op("sxz_p", "vadd", d1, d3)
    q = g.op("sxz_q", "vadd", d2, d4, True)
    dx_xz = g.op("sxz_dx", "vadd", p, q)
    dz_xz = g.op("sxz_dz", "vadd", p, q, True)
    d1, d2, d3, d4 = d["yz"]
    p = g.op("syz_p", "vadd", d1, d4)
    q = g.op("syz_q", "vadd", d2, d3, True)
    dy_yz = g.op("syz_dy", "vadd", p, q)
    dz_yz = g.op("syz_dz", "vadd", p, q, True)
    gx1 = g.op("gx1", "vadd", dx_xx, dy_xy)
    gx = g.op("gx", "vadd", gx1, dz_xz)
    gy1 = g.op("gy1", "vadd", dx_xy, dy_yy)
    gy = g.op("gy", "vadd", gy1, dz_yz)
    gz1 = g.op("gz1", "vadd", dx_xz, dy_yz)
    gz = g.op("gz", "vadd", gz1, dz_zz)
    b = g.op("l0_b", "copy0", field(COEF_FIELD + 21))
    for word, grad in enumerate((gx, gy, gz)):
        bg = g.op("bg%d" % word, "mul0", b, grad)
        g.op("v%d_new" % word, "vadd", field(OLD_FIELD + word), bg, result=word)
    return g.ops


# scheduling

def list_schedule(ops, earliest):
    index = {op["name"]: n for n, op in enumerate(ops)}

    def ready(source, time):
        if source[0] == "field":
            return 0
        producer = ops[index[source[1]]]
        return time[source[1]] + CLASS_LATENCY[producer["cls"]] + 1

    asap = {}
    for op in ops:
        asap[op["name"]] = max([earliest.get(op["name"], 0)] + [ready(s, asap) for s in op["sources"]])
    order = sorted(range(len(ops)), key=lambda n: (asap[ops[n]["name"]], n))

    busy = {cls: [set() for _ in range(INTERVAL)] for cls in CLASS_UNITS}
    time = {}
    unit = {}
    for n in order:
        op = ops[n]
        t = max([earliest.get(op["name"], 0)] + [ready(s, time) for s in op["sources"]])
        members = CLASS_UNITS[op["cls"]]
        if members:
            while True:
                free = [u for u in members if u not in busy[op["cls"]][t % INTERVAL]]
                if free:
                    break
                t += 1
            busy[op["cls"]][t % INTERVAL].add(free[0])
            unit[op["name"]] = free[0]
        else:
            unit[op["name"]] = None
        time[op["name"]] = t
    return time, unit


def consumers(ops):
    readers = {op["name"]: {} for op in ops}
    for op in ops:
        for s in op["sources"]:
            if s[0] == "op":
                domain = CLASS_DOMAIN[op["cls"]]
                readers[s[1]].setdefault(domain, []).append(op["name"])
    return readers


def modulo_schedule(ops):
    # a value read more than INTERVAL cycles after it is written would be
    # overwritten by the next cell, so its producer is delayed and the pass rescheduled
    readers = consumers(ops)
    earliest = {}
    for _ in range(500):
        time, unit = list_schedule(ops, earliest)
        late = False
        for op in ops:
            latency = CLASS_LATENCY[op["cls"]]
            for names in readers[op["name"]].values():
                last = max(time[n] for n in names)
                if last > time[op["name"]] + latency + INTERVAL:
                    earliest[op["name"]] = last - INTERVAL - latency
                    late = True
        if not late:
            return time, unit
    raise RuntimeError("no schedule within the lifetime limit")


# tables

def build_pass(kind, ops):
    time, unit = modulo_schedule(ops)
    readers = consumers(ops)
    byname = {op["name"]: op for op in ops}

    registers = {d: [] for d in DOMAINS}
    location = {}
    for op in ops:
        for domain in DOMAINS:
            if domain in readers[op["name"]]:
                location[(op["name"], domain)] = (domain, len(registers[domain]))
                registers[domain].append(op["name"])

    return {"kind": kind, "ops": ops, "time": time, "unit": unit,
            "registers": registers, "location": location, "byname": byname}


def build_tables():
    passes = [build_pass(STRESS, stress_graph()), build_pass(VELOCITY, velocity_graph())]

    pool = {d: max(len(p["registers"][d]) for p in passes) for d in DOMAINS}
    base = {}
    total = 0
    for d in DOMAINS:
        base[d] = total
        total += pool[d]

    last_event = 0
    last_read = []
    last_result = []
    for p in passes:
        reads = [p["time"][op["name"]] for op in p["ops"]
                 if any(s[0] == "field" for s in op["sources"])]
        results = [p["time"][op["name"]] + CLASS_LATENCY[op["cls"]]
                   for op in p["ops"] if op["result"] is not None]
        writes = [p["time"][op["name"]] + CLASS_LATENCY[op["cls"]] for op in p["ops"]]
        last_read.append(max(reads))
        last_result.append(max(results))
        last_event = max([last_event] + reads + writes)
    stages = last_event // INTERVAL + 1
    buffers = max(last_read) // INTERVAL + 2
    results = max(last_result) // INTERVAL + 2

    tables = {"generated_by": "scripts/gen_schedule.py",
              "interval": INTERVAL, "units": UNIT_NAMES, "fields": FIELDS,
              "stages": stages, "buffers": buffers, "results": results,
              "registers": total, "pool_base": base, "pool_size": pool, "passes": []}

    for p in passes:
        ops = p["ops"]
        entries = []
        writes = []
        result_writes = []
        for op in ops:
            t = p["time"][op["name"]]
            latency = CLASS_LATENCY[op["cls"]]
            codes = []
            for s in op["sources"]:
                if s[0] == "field":
                    codes.append({"field": s[1], "stage": t // INTERVAL})
                else:
                    domain = CLASS_DOMAIN[op["cls"]]
                    d, n = p["location"][(s[1], domain)]
                    codes.append({"register": base[d] + n})
            w = t + latency
            if p["unit"][op["name"]] is not None:
                entries.append({"op": op["name"], "unit": p["unit"][op["name"]],
                                "slot": t % INTERVAL, "stage": t // INTERVAL,
                                "subtract": int(op["subtract"]), "a": codes[0], "b": codes[1]})
                source = {"unit": p["unit"][op["name"]]}
            else:
                source = codes[0]
            for domain in DOMAINS:
                if (op["name"], domain) in p["location"]:
                    d, n = p["location"][(op["name"], domain)]
                    writes.append({"value": op["name"], "register": base[d] + n,
                                   "slot": w % INTERVAL, "stage": w // INTERVAL, "source": source})
            if op["result"] is not None:
                result_writes.append({"value": op["name"], "word": op["result"],
                                      "slot": w % INTERVAL, "stage": w // INTERVAL,
                                      "unit": p["unit"][op["name"]]})
        free = max(p["time"][op["name"]] for op in ops
                   if any(s[0] == "field" for s in op["sources"]))
        done = max(p["time"][op["name"]] + CLASS_LATENCY[op["cls"]]
                   for op in ops if op["result"] is not None)
        tables["passes"].append({
            "kind": p["kind"],
            "ops": [{"name": op["name"], "cls": op["cls"], "time": p["time"][op["name"]],
                     "unit": p["unit"][op["name"]]} for op in ops],
            "span": done + 1,
            "entries": entries, "writes": writes, "result_writes": result_writes,
            "free": {"slot": free % INTERVAL, "stage": free // INTERVAL},
            "done": {"slot": done % INTERVAL, "stage": done // INTERVAL},
        })
    return tables


# rendering

SELECT_BITS = 6
CHOICES = 1 << SELECT_BITS
SLOT_BITS = 5


def word_code(tables, code):
    if "register" in code:
        return code["register"]
    return tables["registers"] + code["stage"] * FIELDS + code["field"]


def source_code(tables, source):
    if "unit" in source:
        return source["unit"]
    return UNITS + source["stage"] * FIELDS + source["field"]


def operand_lists(tables):
    lists = {}
    for u in range(UNITS):
        for side in ("a", "b"):
            codes = set()
            for p in tables["passes"]:
                for e in p["entries"]:
                    if e["unit"] == u:
                        codes.add(word_code(tables, e[side]))
            lists[(u, side)] = sorted(codes)
            if len(lists[(u, side)]) > CHOICES:
                raise RuntimeError("too many operand sources on unit %d" % u)
    return lists


def sv_array(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def render_package(tables):
    lists = operand_lists(tables)
    lines = []
    lines.append("// generated by scripts/gen_schedule.py, do not edit")
    lines.append("package esc_sched_pkg;")
    lines.append("")
    lines.append("  localparam int INTERVAL = %d;" % INTERVAL)
    lines.append("  localparam int STAGES = %d;" % tables["stages"])
    lines.append("  localparam int BUFFERS = %d;" % tables["buffers"])
    lines.append("  localparam int RESULTS = %d;" % tables["results"])
    lines.append("  localparam int FIELDS = %d;" % FIELDS)
    lines.append("  localparam int REGISTERS = %d;" % tables["registers"])
    lines.append("  localparam int UNITS = %d;" % UNITS)
    lines.append("  localparam int RESULT_WORDS = %d;" % RESULT_WORDS)
    lines.append("  localparam int SLOT_BITS = %d;" % SLOT_BITS)
    lines.append("  localparam int SELECT_BITS = %d;" % SELECT_BITS)
    lines.append("  localparam int CHOICES = %d;" % CHOICES)
    lines.append("  localparam int WORDS = REGISTERS + STAGES * FIELDS;")
    lines.append("  localparam int SOURCES = UNITS + STAGES * FIELDS;")
    lines.append("")
    lines.append("  // operand store fields")
    lines.append("  localparam int OLD_FIELD = %d;" % OLD_FIELD)
    lines.append("  localparam int COEF_FIELD = %d;" % COEF_FIELD)
    lines.append("")
    lines.append("  // operand choices, word bus codes")
    for side in ("a", "b"):
        rows = []
        for u in range(UNITS):
            codes = lists[(u, side)] or [0]
            codes = codes + [codes[0]] * (CHOICES - len(codes))
            rows.append("    " + sv_array(codes))
        lines.append("  localparam int OPERAND_%s [UNITS][CHOICES] = '{" % side.upper())
        lines.append(",\n".join(rows))
        lines.append("  };")
    lines.append("")
    lines.append("  // register write sources by pass, producer bus codes")
    rows = []
    for p in tables["passes"]:
        codes = [None] * tables["registers"]
        for w in p["writes"]:
            codes[w["register"]] = source_code(tables, w["source"])
        rows.append(codes)
    for r in range(tables["registers"]):
        for k in range(2):
            if rows[k][r] is None:
                rows[k][r] = rows[1 - k][r]
    lines.append("  localparam int REGISTER_SOURCE [2][REGISTERS] = '{")
    lines.append(",\n".join("    " + sv_array(codes) for codes in rows))
    lines.append("  };")
    lines.append("")
    lines.append("  // result word sources by pass, unit numbers")
    rows = []
    for p in tables["passes"]:
        codes = [0] * RESULT_WORDS
        for w in p["result_writes"]:
            codes[w["word"]] = w["unit"]
        rows.append(codes)
    lines.append("  localparam int RESULT_SOURCE [2][RESULT_WORDS] = '{")
    lines.append(",\n".join("    " + sv_array(codes) for codes in rows))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def event(p, e):
    return "(slot == %d'd%d) & valid[%d]" % (SLOT_BITS, e["slot"], e["stage"])


def by_pass(tables, expressions, default):
    stress, velocity = expressions
    stress = stress if stress is not None else default
    velocity = velocity if velocity is not None else default
    return "velocity ? (%s) : (%s)" % (velocity, stress)


def render_decode(tables):
    lists = operand_lists(tables)
    lines = []
    lines.append("// generated by scripts/gen_schedule.py, do not edit")
    lines.append("")
    lines.append("// unit control")
    lines.append("always_comb begin")
    for u in range(UNITS):
        lines.append("  unit_load[%d] = 1'b0;" % u)
        lines.append("  unit_subtract[%d] = 1'b0;" % u)
        lines.append("  unit_select_a[%d] = '0;" % u)
        lines.append("  unit_select_b[%d] = '0;" % u)
    for u in range(UNITS):
        lines.append("")
        lines.append("  case ({velocity, slot})")
        for k, p in enumerate(tables["passes"]):
            for e in sorted((e for e in p["entries"] if e["unit"] == u), key=lambda e: e["slot"]):
                a = lists[(u, "a")].index(word_code(tables, e["a"]))
                b = lists[(u, "b")].index(word_code(tables, e["b"]))
                lines.append("    {1'b%d, %d'd%d}: begin" % (k, SLOT_BITS, e["slot"]))
                lines.append("      unit_load[%d] = valid[%d];" % (u, e["stage"]))
                lines.append("      unit_subtract[%d] = 1'b%d;" % (u, e["subtract"]))
                lines.append("      unit_select_a[%d] = %d'd%d;" % (u, SELECT_BITS, a))
                lines.append("      unit_select_b[%d] = %d'd%d;" % (u, SELECT_BITS, b))
                lines.append("    end")
        lines.append("    default: begin")
        lines.append("    end")
        lines.append("  endcase")
    lines.append("end")
    lines.append("")
    lines.append("// register writes")
    for r in range(tables["registers"]):
        expressions = [None, None]
        for k, p in enumerate(tables["passes"]):
            for w in p["writes"]:
                if w["register"] == r:
                    expressions[k] = event(p, w)
        lines.append("assign register_write[%d] = %s;" % (r, by_pass(tables, expressions, "1'b0")))
    lines.append("")
    lines.append("// result writes")
    for word in range(RESULT_WORDS):
        expressions = [None, None]
        stages = [None, None]
        for k, p in enumerate(tables["passes"]):
            for w in p["result_writes"]:
                if w["word"] == word:
                    expressions[k] = event(p, w)
                    stages[k] = "entry[%d]" % w["stage"]
        lines.append("assign result_write[%d] = %s;" % (word, by_pass(tables, expressions, "1'b0")))
        lines.append("assign result_entry[%d] = %s;" % (word, by_pass(tables, stages, "entry[0]")))
    lines.append("")
    lines.append("// cell events")
    lines.append("assign buffer_free = %s;" % by_pass(
        tables, [event(p, p["free"]) for p in tables["passes"]], "1'b0"))
    lines.append("assign result_done = %s;" % by_pass(
        tables, [event(p, p["done"]) for p in tables["passes"]], "1'b0"))
    return "\n".join(lines) + "\n"


def outputs(directory):
    return {"json": os.path.join(directory, "scripts", "esc_sched.json"),
            "package": os.path.join(directory, "rtl", "esc_sched_pkg.sv"),
            "decode": os.path.join(directory, "rtl", "esc_sched_decode.svh")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    args = parser.parse_args()
    tables = build_tables()
    files = outputs(args.root)
    with open(files["json"], "w") as f:
        json.dump(tables, f, indent=1)
    with open(files["package"], "w") as f:
        f.write(render_package(tables))
    with open(files["decode"], "w") as f:
        f.write(render_decode(tables))
    for p in tables["passes"]:
        print("pass %d: span %d cycles, %d ops" % (p["kind"], p["span"], len(p["ops"])))
    print("stages %d, buffers %d, result entries %d, value registers %d"
          % (tables["stages"], tables["buffers"], tables["results"], tables["registers"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
