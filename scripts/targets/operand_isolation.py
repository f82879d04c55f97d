import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dft"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, NetlistError, parse_file, read_models
from saif import SaifError, entries, header

LIMIT = 20.0
LANE = re.compile(r"^(g_lane\[\d+\]\.u_lane)\.")
CLOCK_PINS = ("CLK",)


def lane_cells(netlist, models, top):
    """Output pins of the cells of each esc_lane instance: every cell named inside
    the instance, and every unnamed cell whose loads all lie in that instance."""
    modules = parse_file(netlist)
    if top not in modules:
        raise NetlistError(f"no module {top} in {netlist}")
    design = Design(modules[top], read_models(models))
    name = {instance: instance.lstrip("\\").rstrip() for instance in design.cell}
    lane = {}
    for instance in design.cell:
        found = LANE.match(name[instance])
        if found:
            lane[instance] = found.group(1)
    if not lane:
        raise NetlistError(f"no instance named inside an esc_lane in {netlist}")
    named = len(lane)

    def outputs(instance):
        model = design.models[design.cell[instance]]
        return [pin for pin in design.pins[instance] if model.ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"]

    # unnamed cells join a lane from its inputs backwards
    pending = list(lane)
    while pending:
        instance = pending.pop()
        for pin, net in design.pins[instance].items():
            if pin in CLOCK_PINS or design.models[design.cell[instance]].ports.get(pin) != "input":
                continue
            source = design.source(net)
            if not source or source[0] in ("port", "constant") or source[0] in lane:
                continue
            candidate = source[0]
            if "." in name[candidate] or design.cell[candidate].startswith("ICG"):
                continue
            loads = [load for pin in outputs(candidate) for load in design.loads.get(design.net(candidate, pin), [])]
            if loads and all(load[0] in lane and lane[load[0]] == lane[instance] and load[1] not in CLOCK_PINS
                             for load in loads):
                lane[candidate] = lane[instance]
                pending.append(candidate)

    pins = {}
    for instance, owner in lane.items():
        for pin in outputs(instance):
            pins[(name[instance], pin)] = owner
    return pins, named, len(lane)


def toggles(path, pins, scope):
    """Toggles of the lane pins in every tile under the scope, and the window length in ns."""
    duration, scale = header(path)
    counts = {}
    prefix = scope.rstrip("/") + "/"
    for path_name, pin, _, _, count in entries(path):
        if not path_name.startswith(prefix):
            continue
        parts = path_name[len(prefix):].split("/", 1)
        if len(parts) != 2:
            continue
        owner = pins.get((parts[1], pin))
        if owner:
            key = (parts[0], owner)
            counts[key] = counts.get(key, 0) + count
    return counts, duration * scale * 1e9


def judge(netlist, models, top, scope, stress, velocity, limit):
    try:
        pins, named, total = lane_cells(netlist, models, top)
        stress_counts, stress_ns = toggles(stress, pins, scope)
        velocity_counts, velocity_ns = toggles(velocity, pins, scope)
    except (NetlistError, SaifError, OSError) as error:
        print(f"operand_isolation: {error}: FAIL")
        return False
    lanes = sorted(set(pins.values()))
    print(f"{len(pins)} output pins of {total} cells in {len(lanes)} esc_lane instances "
          f"({named} cells named inside them)")
    print(f"stress window {stress_ns:.1f} ns, velocity window {velocity_ns:.1f} ns")
    if not stress_counts:
        print(f"no lane pin under {scope} in {stress}: FAIL")
        return False
    if set(stress_counts) != set(velocity_counts):
        print("the windows do not hold the same tiles and lanes: FAIL")
        return False
    print(f"{'tile':10s}{'lane':22s}{'stress /ns':>12s}{'velocity /ns':>14s}{'ratio':>9s}")
    for key in sorted(stress_counts):
        stress_rate = stress_counts[key] / stress_ns
        velocity_rate = velocity_counts[key] / velocity_ns
        ratio = 100.0 * velocity_rate / stress_rate if stress_rate else float("inf")
        print(f"{key[0]:10s}{key[1]:22s}{stress_rate:12.3f}{velocity_rate:14.3f}{ratio:8.2f}%")
    stress_rate = sum(stress_counts.values()) / stress_ns
    velocity_rate = sum(velocity_counts.values()) / velocity_ns
    if stress_rate == 0:
        print("the lanes do not toggle in the stress window: FAIL")
        return False
    ratio = 100.0 * velocity_rate / stress_rate
    verdict = ratio < limit
    print(f"operand_isolation {ratio:.2f} % of the stress-pass rate (under {limit:g}): "
          f"{'PASS' if verdict else 'FAIL'}")
    return verdict


def selftest():
    models = """
module INVx1_ASAP7_75t_R(input A, output Y); assign Y = ~A; endmodule
module DFFHQNx1_ASAP7_75t_R(input CLK, input D, output reg QN); always @(posedge CLK) QN <= ~D; endmodule
"""
    netlist = """module esc_tile (clk, a, y);
 input clk;
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 INVx1_ASAP7_75t_R _001_ (.A(a), .Y(n0));
 DFFHQNx1_ASAP7_75t_R \\g_lane[0].u_lane.hold_reg  (.CLK(clk), .D(n0), .QN(n1));
 INVx1_ASAP7_75t_R _002_ (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R \\u_vadd.sum_reg  (.CLK(clk), .D(n2), .QN(n3));
 INVx1_ASAP7_75t_R _003_ (.A(n3), .Y(y));
endmodule
"""

    def saif(rates):
        lines = ["(SAIFILE", "(TIMESCALE 1ps)", "(DURATION 1000000)", " (INSTANCE TOP", "  (INSTANCE dut"]
        for tile in ("u_tile0", "u_tile1"):
            lines.append(f"   (INSTANCE {tile}")
            for instance, pin, count in [("_001_", "Y", rates[0]), ("g_lane[0].u_lane.hold_reg", "QN", rates[1]),
                                         ("_002_", "Y", 500), ("u_vadd.sum_reg", "QN", 500)]:
                lines += [f"    (INSTANCE {instance}", "     (NET",
                          f"      ({pin} (T0 500000) (T1 500000) (TZ 0) (TX 0) (TB 0) (TC {count}))", "     )",
                          "    )"]
            lines.append("   )")
        return "\n".join(lines + ["  )", " )", ")"]) + "\n"

    cases = [("velocity toggles at 5 %", (400, 400), (20, 20), netlist, True),
             ("velocity toggles at 50 %", (400, 400), (200, 200), netlist, False),
             ("no esc_lane instance", (400, 400), (20, 20), netlist.replace("g_lane[0].u_lane.", "u_lane_"), False)]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, stress, velocity, text, expected in cases:
            paths = {key: os.path.join(folder, key) for key in ("tile.v", "cells.v", "stress.saif", "velocity.saif")}
            contents = {"tile.v": text, "cells.v": models, "stress.saif": saif(stress),
                        "velocity.saif": saif(velocity)}
            for key, path in paths.items():
                with open(path, "w") as handle:
                    handle.write(contents[key])
            print(f"== selftest: {name}")
            result = judge(paths["tile.v"], [paths["cells.v"]], "esc_tile", "TOP/dut", paths["stress.saif"],
                           paths["velocity.saif"], LIMIT)
            if result != expected:
                print(f"selftest: {name} was {'rejected' if expected else 'accepted'}: FAIL")
                failures += 1
    print(f"operand_isolation --selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--netlist", help="tile netlist")
    parser.add_argument("--models", nargs="+", help="cell models, for the pin directions")
    parser.add_argument("--top", default="esc_tile")
    parser.add_argument("--scope", default="TOP/gate_harness/bench/dut")
    parser.add_argument("--stress", help="SAIF of the stress pass of the workload")
    parser.add_argument("--velocity", help="SAIF of the velocity pass of the workload")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if not (arguments.netlist and arguments.models and arguments.stress and arguments.velocity):
        parser.error("give --netlist, --models, --stress and --velocity")
    sys.exit(0 if judge(arguments.netlist, arguments.models, arguments.top, arguments.scope, arguments.stress,
                        arguments.velocity, LIMIT) else 1)


if __name__ == "__main__":
    main()
