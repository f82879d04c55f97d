import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dft"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, NetlistError, parse_file, read_models
from saif import SaifError, entries, header

BUS_BIT = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\]$")


def saif_name(net):
    """The name that Verilator's SAIF writer gives a netlist net."""
    if net.startswith("\\"):
        return net[1:]
    found = BUS_BIT.match(net)
    if found:
        return f"{found.group(1)}\\[{found.group(2)}\\]"
    return net


def level(netlist, top, models):
    modules = parse_file(netlist)
    if top not in modules:
        raise NetlistError(f"no module {top} in {netlist}")
    return Design(modules[top], models)


def write_pins(source, cluster, tile, scope, target):
    """Pin activity of every cell of both levels from the net activity of a SAIF
    file traced on the netlists' nets."""
    duration, scale = header(source)
    nets = {}
    for path, name, low, high, toggles in entries(source):
        if path == scope or path.startswith(scope + "/"):
            nets.setdefault(path, {})[name] = (low, high, toggles)
    if scope not in nets:
        raise SaifError(f"no nets under {scope} in {source}")

    missing = 0
    pins = 0
    with open(target, "w") as output:
        output.write("// written by scripts/targets/saif_pins.py from the net activity of a Verilator SAIF file\n")
        output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        output.write(f"(TIMESCALE {round(scale / 1e-12)}ps)\n" if scale < 1e-9 else f"(TIMESCALE {round(scale / 1e-9)}ns)\n")
        output.write(f"(DURATION {duration})\n")
        depth = 0
        for part in scope.split("/"):
            output.write(f"{' ' * depth}(INSTANCE {part}\n")
            depth += 1

        def activity(values, net):
            if net.startswith("1'b"):
                return (duration, 0, 0) if net == "1'b0" else (0, duration, 0)
            return values.get(saif_name(net))

        def cells(design, values, indent):
            nonlocal missing, pins
            for instance in sorted(design.cell):
                if design.cell[instance] == "esc_tile":
                    continue
                lines = []
                for pin, net in sorted(design.pins[instance].items()):
                    state = activity(values, net)
                    if state is None:
                        missing += 1
                        continue
                    low, high, toggles = state
                    lines.append(f"{indent}   ({saif_name(pin)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                if lines:
                    pins += len(lines)
                    output.write(f"{indent}(INSTANCE {instance.lstrip(chr(92)).rstrip()}\n{indent}  (NET\n")
                    output.writelines(lines)
                    output.write(f"{indent}  )\n{indent})\n")

        # the ports of the top, as the nets of its own scope
        lines = []
        for port, direction in sorted(cluster.module.ports.items()):
            for bit in cluster.module.port_bits(port):
                state = nets[scope].get(saif_name(bit))
                if state is None:
                    missing += 1
                    continue
                low, high, toggles = state
                lines.append(f"{' ' * depth}  ({saif_name(bit)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
        if lines:
            pins += len(lines)
            output.write(f"{' ' * depth}(NET\n")
            output.writelines(lines)
            output.write(f"{' ' * depth})\n")
        cells(cluster, nets[scope], " " * depth)
        for instance in sorted(cluster.cell):
            if cluster.cell[instance] != "esc_tile":
                continue
            name = instance.lstrip("\\").rstrip()
            values = nets.get(f"{scope}/{name}")
            if values is None:
                raise SaifError(f"no nets of {name} in {source}")
            output.write(f"{' ' * depth}(INSTANCE {name}\n")
            cells(tile, values, " " * (depth + 1))
            output.write(f"{' ' * depth})\n")
        for _ in scope.split("/"):
            depth -= 1
            output.write(f"{' ' * depth})\n")
        output.write(")\n")
    return pins, missing


def convert(cluster_netlist, tile_netlist, model_files, scope, windows):
    try:
        models = read_models(model_files + [tile_netlist])
        cluster = level(cluster_netlist, "esc_cluster", models)
        tile = level(tile_netlist, "esc_tile", models)
        for window in windows:
            source, target = window.split(":")
            pins, missing = write_pins(source, cluster, tile, scope, target)
            print(f"saif_pins: {target}: {pins} pins, {missing} pins on nets missing from {source}")
            if missing:
                raise SaifError(f"{source} lacks the nets of {missing} pins")
    except (NetlistError, SaifError, OSError, ValueError) as error:
        print(f"saif_pins: {error}: FAIL")
        return False
    return True


def selftest():
    models = """
module INVx1_ASAP7_75t_R(input A, output Y); assign Y = ~A; endmodule
module BUFx2_ASAP7_75t_R(input A, output Y); assign Y = A; endmodule
"""
    tile = """module esc_tile (a, y, bus);
 input a;
 output y;
 input [1:0] bus;
 wire \\g_lane[0].n[3] ;
 INVx1_ASAP7_75t_R \\g_lane[0].u_lane.x_reg  (.A(bus[1]), .Y(\\g_lane[0].n[3] ));
 BUFx2_ASAP7_75t_R _02_ (.A(\\g_lane[0].n[3] ), .Y(y));
endmodule
"""
    cluster = """module esc_cluster (a, y);
 input a;
 output y;
 wire [1:0] b;
 assign b[0] = 1'b0;
 assign b[1] = a;
 esc_tile u_tile0 (.a(a), .y(y), .bus(b));
endmodule
"""

    def saif(tile_nets):
        lines = ["(SAIFILE", "(TIMESCALE 1ps)", "(DURATION 1000)", "(INSTANCE TOP", "(INSTANCE dut", "(NET",
                 "(a (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC 3))", "(y (T0 400) (T1 600) (TZ 0) (TX 0) (TB 0) (TC 3))",
                 ")", "(INSTANCE u_tile0", "(NET"]
        lines += [f"({name} (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC 3))" for name in tile_nets]
        return "\n".join(lines + [")", ")", ")", ")", ")"]) + "\n"

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        files = {"models.v": models, "tile.v": tile, "cluster.v": cluster,
                 "good.saif": saif(["a", "y", "bus\\[1\\]", "g_lane[0].n[3]"]),
                 "short.saif": saif(["a", "y", "bus\\[1\\]"])}
        path = {name: os.path.join(folder, name) for name in files}
        for name, text in files.items():
            with open(path[name], "w") as handle:
                handle.write(text)
        target = os.path.join(folder, "pins.saif")
        if not convert(path["cluster.v"], path["tile.v"], [path["models.v"]], "TOP/dut",
                       [f"{path['good.saif']}:{target}"]) or "(A (T0 500)" not in open(target).read():
            print("selftest: a complete trace was not converted: FAIL")
            failures += 1
        if convert(path["cluster.v"], path["tile.v"], [path["models.v"]], "TOP/dut", [f"{path['short.saif']}:{target}"]):
            print("selftest: a trace without the net g_lane[0].n[3] was converted: FAIL")
            failures += 1
    print(f"saif_pins --selftest: {'PASS' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cluster", help="cluster netlist")
    parser.add_argument("--tile", help="tile netlist")
    parser.add_argument("--models", nargs="+", help="cell models, for the pin directions")
    parser.add_argument("--scope", default="TOP/gate_harness/bench/dut")
    parser.add_argument("windows", nargs="*", metavar="NET.saif:PIN.saif")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if not (arguments.cluster and arguments.tile and arguments.models and arguments.windows):
        parser.error("give --cluster, --tile, --models and at least one window")
    sys.exit(0 if convert(arguments.cluster, arguments.tile, arguments.models, arguments.scope,
                          arguments.windows) else 1)


if __name__ == "__main__":
    main()
