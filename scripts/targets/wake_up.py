import argparse
import os
import re
import sys
import tempfile

LIMIT_CYCLES = 4


class LogError(Exception):
    pass


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LogError(str(error))
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE))
    wake = re.search(r"^WAKE period_ns (\S+) beat_ns (\S+) ready (\d)$", text, re.MULTILINE)
    tiles = re.findall(r"^WAKE tile (\d+) edge_before_ns (\S+) edge_after_ns (\S+)$", text, re.MULTILINE)
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        raise LogError("the bench did not pass, so data may have been lost")
    if not re.search(r"^GATE finished", text, re.MULTILINE):
        raise LogError("the run did not finish")
    if not wake or len(tiles) != 8:
        raise LogError("no WAKE lines for the input beat and all eight tiles")
    for key in ("idle_from_ns", "idle_to_ns"):
        if key not in figures:
            raise LogError(f"no FIGURE {key}")
    period, beat = float(wake.group(1)), float(wake.group(2))
    edges = {int(tile): (float(before), float(after)) for tile, before, after in tiles}
    return float(figures["idle_from_ns"]), float(figures["idle_to_ns"]), period, beat, wake.group(3) == "1", edges


def judge(path):
    try:
        idle_from, idle_to, period, beat, ready, edges = read_log(path)
    except LogError as error:
        print(f"wake_up: {path}: {error}: FAIL")
        return False
    passed = True
    print(f"idle window {idle_from:.1f} to {idle_to:.1f} ns, first valid beat at {beat:.1f} ns "
          f"(s_axis_tready {'high' if ready else 'low'})")
    if beat < idle_to:
        print("the first valid beat came before the end of the idle window: FAIL")
        passed = False
    woken = []
    for tile in sorted(edges):
        before, after = edges[tile]
        state = f"last edge before the beat {before:.1f} ns"
        if before >= idle_from:
            state += ", inside the idle window: FAIL"
            passed = False
        if after >= 0.0:
            cycles = round((after - beat) / period)
            woken.append(cycles)
            state += f", first edge after it {after:.1f} ns ({cycles} cycles)"
        print(f"tile {tile}: {state}")
    if not woken:
        print("no tile clock opened after the beat: FAIL")
        return False
    first = min(woken)
    verdict = first <= LIMIT_CYCLES and passed
    print(f"wake_up {first} cycles (at most {LIMIT_CYCLES}), no data lost: {'PASS' if verdict else 'FAIL'}")
    return verdict


def selftest():
    def log(edge_after=5832.5, edge_before=35.5, bench="BENCH PASS"):
        lines = ["FIGURE idle_from_ns 2828.9", "FIGURE idle_to_ns 5828.0", bench,
                 "WAKE period_ns 1.000 beat_ns 5831.500 ready 1"]
        lines += [f"WAKE tile {tile} edge_before_ns {edge_before:.3f} edge_after_ns {edge_after:.3f}"
                  for tile in range(8)]
        return "\n".join(lines + ["GATE finished at 15600.000 ns"]) + "\n"

    cases = [("one cycle", log(), True),
             ("six cycles", log(edge_after=5837.5), False),
             ("tile clocks running in the idle window", log(edge_before=5800.5), False),
             ("a failing bench", log(bench="BENCH FAIL result 3"), False),
             ("no WAKE lines", "BENCH PASS\nGATE finished\n", False)]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text, expected in cases:
            path = os.path.join(folder, "run.log")
            with open(path, "w") as handle:
                handle.write(text)
            print(f"== selftest: {name}")
            if judge(path) != expected:
                print(f"selftest: {name} was {'rejected' if expected else 'accepted'}: FAIL")
                failures += 1
    print(f"wake_up --selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("log", nargs="?", help="log of the gate-level run tworow")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if not arguments.log:
        parser.error("give the log of the gate-level run tworow")
    sys.exit(0 if judge(arguments.log) else 1)


if __name__ == "__main__":
    main()
