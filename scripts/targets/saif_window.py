import argparse
import os
import sys
import tempfile

from saif import DURATION, ENTRY, SaifError


def merge(pairs, target):
    """Write the activity of consecutive windows, each given as the SAIF
    snapshot at its start and the SAIF file written from its start to its end."""
    handles = [open(path) for pair in pairs for path in pair]
    duration = 0
    nets = 0
    with open(target, "w") as output:
        output.write("// written by scripts/targets/saif_window.py from Verilator SAIF files\n")
        for number, lines in enumerate(zip(*handles), 1):
            first = lines[0]
            found = ENTRY.match(first)
            if found:
                name = found.group(1)
                high = toggles = 0
                for index in range(0, len(lines), 2):
                    start, window = ENTRY.match(lines[index]), ENTRY.match(lines[index + 1])
                    if not start or not window or start.group(1) != name or window.group(1) != name:
                        raise SaifError(f"line {number}: the files do not list the same nets ({name})")
                    if int(start.group(3)) != 0 or int(start.group(4)) > 1:
                        raise SaifError(f"line {number}: {pairs[index // 2][0]} is not a snapshot")
                    # a bit high at the start is counted once by the writer
                    counted = int(window.group(4)) - int(start.group(4))
                    if counted < 0:
                        raise SaifError(f"line {number}: fewer toggles in the window than at its start")
                    high += int(window.group(3))
                    toggles += counted
                indent = first[:len(first) - len(first.lstrip())]
                output.write(f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            if DURATION.match(first):
                duration = 0
                for index in range(0, len(lines), 2):
                    start, window = DURATION.match(lines[index]), DURATION.match(lines[index + 1])
                    if not start or not window:
                        raise SaifError(f"line {number}: DURATION lines do not match")
                    duration += int(window.group(1)) - int(start.group(1))
                if duration <= 0:
                    raise SaifError("the windows have no duration")
                output.write(f"(DURATION {duration})\n")
                continue
            if any(line != first for line in lines):
                raise SaifError(f"line {number}: the files differ in structure ({first.strip()[:60]!r})")
            output.write(first)
        for handle in handles:
            if handle.readline():
                raise SaifError(f"{handle.name} is longer than the others")
    if nets == 0:
        raise SaifError("no nets in the files")
    return duration, nets


def selftest():
    def saif(duration, values):
        lines = ["(SAIFILE", "(TIMESCALE 1ps)", f"(DURATION {duration})", " (INSTANCE TOP", "  (NET"]
        lines += [f"   ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"
                  for name, high, toggles in values]
        return "\n".join(lines + ["  )", " )", ")"]) + "\n"

    # a from 1000 to 5000 and from 5000 to 9000, high at the start of both
    files = {"a.start": saif(1000, [("a", 0, 1), ("b", 0, 0)]),
             "a.window": saif(5000, [("a", 2500, 5), ("b", 1000, 2)]),
             "b.start": saif(5000, [("a", 0, 1), ("b", 0, 0)]),
             "b.window": saif(9000, [("a", 4000, 1), ("b", 0, 0)]),
             "bad.start": saif(5000, [("a", 1200, 1), ("b", 0, 0)]),
             "other.window": saif(9000, [("a", 4000, 1), ("c", 0, 0)])}
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        path = {name: os.path.join(folder, name + ".saif") for name in files}
        for name, text in files.items():
            with open(path[name], "w") as handle:
                handle.write(text)
        target = os.path.join(folder, "out.saif")
        duration, _ = merge([(path["a.start"], path["a.window"]), (path["b.start"], path["b.window"])], target)
        text = open(target).read()
        if duration != 8000 or "(a (T0 1500) (T1 6500) (TZ 0) (TX 0) (TB 0) (TC 4))" not in text:
            print("selftest: two windows were merged wrongly: FAIL")
            failures += 1
        for name, pairs in [("a start that is not a snapshot", [(path["bad.start"], path["b.window"])]),
                            ("files with other nets", [(path["b.start"], path["other.window"])])]:
            try:
                merge(pairs, target)
                print(f"selftest: {name} was accepted: FAIL")
                failures += 1
            except SaifError as error:
                print(f"selftest: {name} was rejected ({error})")
    print(f"saif_window --selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--window", nargs=2, action="append", metavar=("START", "WINDOW"),
                        help="snapshot at the start of a window and the file of the window, in time order")
    parser.add_argument("target", nargs="?")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if not arguments.window or not arguments.target:
        parser.error("give at least one --window and the target")
    try:
        duration, nets = merge(arguments.window, arguments.target)
    except (SaifError, OSError) as error:
        print(f"saif_window: {error}: FAIL")
        sys.exit(1)
    print(f"saif_window: {arguments.target}: {nets} nets over {duration} time units")


if __name__ == "__main__":
    main()
