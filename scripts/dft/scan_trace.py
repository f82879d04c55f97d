import argparse
import math
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF([HL])x")
FLOP = re.compile(r"^(SDF|DFF)[A-Z]*x")
LATCH = re.compile(r"^(DHL|DLL)x")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*x")
INVERTER = re.compile(r"^INVx")
CLOCK_GATE = re.compile(r"^ICGx")

LEVELS = {
    "esc_tile": {"chains": 2, "clocks": {0: "clk", 1: "clk"}, "tiles": 0},
    "esc_cluster": {"chains": 21, "clocks": {16: "clk", 17: "clk", 18: "clk", 19: "clk", 20: "reg_clk"},
                    "tiles": 8},
}


class TraceError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


def port_index(name, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


class Tracer:
    def __init__(self, design):
        self.design = design
        self.clock_cache = {}
        self.enable_cache = {}

    def repeat_back(self, net, allow_inverters):
        inverted = 0
        buffers = 0
        seen = set()
        while True:
            source = self.design.source(net)
            if source is None:
                raise TraceError(f"net {net} has no driver")
            instance, pin = source
            if instance in ("port", "constant"):
                return source, net, inverted, buffers
            cell = self.design.cell[instance]
            if instance in seen:
                raise TraceError(f"loop through {instance}")
            seen.add(instance)
            if BUFFER.match(cell) and pin == "Y":
                buffers += 1
            elif INVERTER.match(cell) and pin == "Y" and allow_inverters:
                inverted ^= 1
                buffers += 1
            else:
                return source, net, inverted, buffers
            net = self.design.net(instance, "A")
            if net is None:
                raise TraceError(f"{instance} ({cell}) has no input")

    def fanout(self, net):
        endpoints = []
        pending = [net]
        while pending:
            net = pending.pop()
            for load in self.design.loads.get(net, []):
                instance, pin = load
                if instance != "port" and BUFFER.match(self.design.cell[instance]) and pin == "A":
                    output = self.design.net(instance, "Y")
                    if output is not None:
                        pending.append(output)
                else:
                    endpoints.append(load)
        return endpoints

    def clock(self, instance):
        net = self.design.net(instance, "CLK")
        if net is None:
            raise TraceError(f"{instance} has no clock")
        return self.clock_of(net, 0)

    def clock_of(self, net, depth):
        if net in self.clock_cache:
            return self.clock_cache[net]
        if depth > 200:
            raise TraceError(f"clock net {net} cannot be traced")
        source = self.design.source(net)
        if source is None:
            raise TraceError(f"clock net {net} has no driver")
        driver, pin = source
        if driver == "port":
            result = (pin, 0)
        elif driver == "constant":
            raise TraceError(f"clock net {net} is tied to {pin}")
        else:
            cell = self.design.cell[driver]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                result = self.clock_of(self.design.net(driver, "CLK"), depth + 1)
            elif BUFFER.match(cell) and pin == "Y":
                result = self.clock_of(self.design.net(driver, "A"), depth + 1)
            elif INVERTER.match(cell) and pin == "Y":
                port, inverted = self.clock_of(self.design.net(driver, "A"), depth + 1)
                result = (port, inverted ^ 1)
            else:
                raise TraceError(f"clock net {net} comes from {driver} ({cell}).{pin}")
        self.clock_cache[net] = result
        return result

    def scan_enable(self, instance):
        net = self.design.net(instance, "SE")
        if net is None:
            raise TraceError(f"{instance} has no scan enable")
        if net not in self.enable_cache:
            (driver, pin), _, inverted, _ = self.repeat_back(net, allow_inverters=True)
            self.enable_cache[net] = pin if driver == "port" and not inverted else f"{driver}.{pin}"
        return self.enable_cache[net]


def shift_delay(edges):
    # periods from scan_in, driven just after a rising edge, to scan_out, strobed
    # just before one. a falling-edge register takes its input half a period
    # early, so a chain that starts with them shifts in one cycle less than it
    # has registers.
    time = 0.2
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time)


def trace_chain(tracer, design, index):
    stages = []
    inverters = 0
    buffers = 0
    net = design.find(f"scan_out[{index}]")
    while True:
        (driver, pin), net, inverted, count = tracer.repeat_back(net, allow_inverters=True)
        inverters += inverted
        buffers += count
        if driver == "port":
            start = port_index(pin, "scan_in")
            if start is None:
                raise TraceError(f"chain {index} starts at port {pin}")
            break
        if driver == "constant":
            raise TraceError(f"chain {index} starts at the constant {pin}")
        cell = design.cell[driver]
        if not (SCAN_FLOP.match(cell) and pin == "QN"):
            raise TraceError(f"chain {index} passes through {driver} ({cell}).{pin}")
        if driver in stages:
            raise TraceError(f"chain {index} loops at {driver}")
        stages.append(driver)
        net = design.net(driver, "SI")
        if net is None:
            raise TraceError(f"chain {index}: {driver} has no scan input")
    stages.reverse()
    if start != index:
        raise TraceError(f"chain {index} starts at scan_in[{start}]")
    if not stages:
        raise TraceError(f"chain {index} has no register")

    endpoints = tracer.fanout(design.find(f"scan_in[{index}]"))
    if endpoints != [(stages[0], "SI")]:
        raise TraceError(f"scan_in[{index}] reaches {len(endpoints)} loads: "
                         + ", ".join(f"{i}.{p}" for i, p in endpoints[:4]))

    clocks = set()
    edges = []
    for stage in stages:
        port, inverted = tracer.clock(stage)
        clocks.add(port)
        falling = (SCAN_FLOP.match(design.cell[stage]).group(1) == "L") ^ bool(inverted)
        edges.append("fall" if falling else "rise")
    enables = {tracer.scan_enable(stage) for stage in stages}
    return {
        "index": index,
        "stages": stages,
        "inverters": inverters % 2,
        "buffers": buffers,
        "invert": (len(stages) + inverters) % 2,
        "clocks": sorted(clocks),
        "edges": edges,
        "delay": shift_delay(edges),
        "enables": sorted(enables),
    }


def trace_through_top(tracer, design, index, tile_cells):
    tile = f"u_tile{index // 2}"
    pin = f"scan_out[{index % 2}]"
    (driver, driver_pin), _, inverted, out_buffers = tracer.repeat_back(
        design.find(f"scan_out[{index}]"), allow_inverters=False)
    if (driver, driver_pin) != (tile, pin):
        raise TraceError(f"scan_out[{index}] is driven by {driver}.{driver_pin}, not {tile}.{pin}")
    if design.cell.get(tile) not in tile_cells:
        raise TraceError(f"{tile} is a {design.cell.get(tile)}")
    tile_input = design.net(tile, f"scan_in[{index % 2}]")
    if tile_input is None:
        raise TraceError(f"{tile}.scan_in[{index % 2}] is open")
    (driver, driver_pin), _, _, in_buffers = tracer.repeat_back(tile_input, allow_inverters=False)
    if (driver, driver_pin) != ("port", f"scan_in[{index}]"):
        raise TraceError(f"{tile}.scan_in[{index % 2}] comes from {driver}.{driver_pin}, not scan_in[{index}]")
    endpoints = tracer.fanout(design.find(f"scan_in[{index}]"))
    if endpoints != [(tile, f"scan_in[{index % 2}]")]:
        raise TraceError(f"scan_in[{index}] reaches " + ", ".join(f"{i}.{p}" for i, p in endpoints[:4]))
    return f"scan_in[{index}] -> {tile}.scan_in[{index % 2}] ({in_buffers} buffers), " \
           f"{tile}.{pin} -> scan_out[{index}] ({out_buffers} buffers)"


def check_tile_controls(tracer, design, tile):
    problems = []
    for pin, port in (("scan_en", "scan_en"), ("test_mode", "test_mode"), ("clk", "clk")):
        net = design.net(tile, pin)
        if net is None:
            problems.append(f"{tile}.{pin} is open")
            continue
        (driver, driver_pin), _, inverted, _ = tracer.repeat_back(net, allow_inverters=False)
        if (driver, driver_pin) != ("port", port):
            problems.append(f"{tile}.{pin} comes from {driver}.{driver_pin}, not port {port}")
    return problems


def write_parameters(path, chains, width):
    simulated = [chain for chain in chains if chain is not None]
    with open(path, "w") as handle:
        handle.write(f"localparam int PORTS = {width};\n")
        handle.write(f"localparam int SIMULATED = {len(simulated)};\n")
        handle.write("localparam int CHAIN [SIMULATED] = '{%s};\n" % ", ".join(str(c["index"]) for c in simulated))
        handle.write("localparam int LENGTH [SIMULATED] = '{%s};\n" % ", ".join(str(len(c["stages"])) for c in simulated))
        handle.write("localparam int DELAY [SIMULATED] = '{%s};\n" % ", ".join(str(c["delay"]) for c in simulated))
        handle.write("localparam bit INVERT [SIMULATED] = '{%s};\n" % ", ".join(str(c["invert"]) for c in simulated))
        handle.write(f"localparam int CYCLES = {2 * max(c['delay'] for c in simulated) + 256};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--parameters", required=True)
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]

    models = netlist.read_models(arguments.models)
    modules = netlist.parse_file(arguments.netlist)
    if arguments.level not in modules:
        print(f"FAIL: no module {arguments.level} in {arguments.netlist}")
        return 1
    design = netlist.Design(modules[arguments.level], models)
    tracer = Tracer(design)
    failures = []

    width = len(design.module.port_bits("scan_in")) if "scan_in" in design.module.ports else 0
    if width != level["chains"] or len(design.module.port_bits("scan_out")) != width:
        print(f"FAIL: {width} scan ports, expected {level['chains']}")
        return 1

    tile_cells = {"esc_tile"}
    tiles = sorted(i for i, c in design.cell.items() if c in tile_cells)
    if len(tiles) != level["tiles"]:
        failures.append(f"{len(tiles)} tile instances, expected {level['tiles']}")
    wiring = []
    for tile in tiles:
        wiring += check_tile_controls(tracer, design, tile)
    if tiles:
        print(f"tiles: clk, scan_en and test_mode of {len(tiles)} tiles traced to their ports: "
              + ("; ".join(wiring) + ": FAIL" if wiring else "PASS"))
    failures += wiring

    chains = []
    on_chain = {}
    for index in range(width):
        expected_clock = level["clocks"].get(index)
        if expected_clock is None:
            try:
                route = trace_through_top(tracer, design, index, tile_cells)
                print(f"chain {index:2}: traced through the top: {route}: PASS")
            except TraceError as error:
                print(f"chain {index:2}: traced through the top: {error}: FAIL")
                failures.append(f"chain {index}")
            chains.append(None)
            continue
        try:
            chain = trace_chain(tracer, design, index)
        except TraceError as error:
            print(f"chain {index:2}: trace: {error}: FAIL")
            failures.append(f"chain {index}")
            continue
        chains.append(chain)
        problems = []
        if chain["clocks"] != [expected_clock]:
            problems.append(f"clocks {', '.join(chain['clocks'])}, expected {expected_clock}")
        if chain["enables"] != ["scan_en"]:
            problems.append("scan enable from " + ", ".join(chain["enables"][:3]))
        edges = chain["edges"]
        if "fall" in edges and "rise" in edges and edges.index("rise") < len(edges) - edges[::-1].index("fall") - 1:
            problems.append("a falling-edge register follows a rising-edge one")
        for stage in chain["stages"]:
            if stage in on_chain:
                problems.append(f"{stage} is also on chain {on_chain[stage]}")
            on_chain[stage] = index
        rising, falling = edges.count("rise"), edges.count("fall")
        print(f"chain {index:2}: traced scan_in[{index}] -> scan_out[{index}]: {len(chain['stages'])} registers "
              f"({falling} falling-edge, {rising} rising-edge) on {'/'.join(chain['clocks'])}, "
              f"{'inverting' if chain['invert'] else 'non-inverting'}"
              f"{' (' + str(chain['inverters']) + ' extra inverter)' if chain['inverters'] else ''}, "
              f"shift delay {chain['delay']} cycles"
              + (": " + "; ".join(problems) + ": FAIL" if problems else ""))
        if problems:
            failures.append(f"chain {index}")
        first, last = chain["stages"][0], chain["stages"][-1]
        print(f"          first {plain(first)}, last {plain(last)}")
        if re.search(r"stage1\b|stage1\$|stage1\[", last):
            print(f"          note: chain {index} ends on a synchronizer's first stage")

    flops = [i for i, c in design.cell.items() if FLOP.match(c)]
    unscanned = [i for i in flops if not SCAN_FLOP.match(design.cell[i])]
    missing = [i for i in flops if i not in on_chain and SCAN_FLOP.match(design.cell[i])]
    latches = [i for i, c in design.cell.items() if LATCH.match(c)]
    print(f"registers: {len(flops)} flip-flops, {len(flops) - len(unscanned)} scan, {len(on_chain)} on simulated chains")
    if unscanned:
        failures.append(f"{len(unscanned)} flip-flops without scan, e.g. {unscanned[0]}")
    if missing:
        failures.append(f"{len(missing)} scan flip-flops on no chain, e.g. {missing[0]}")
    if latches:
        failures.append(f"{len(latches)} latches, e.g. {latches[0]}")

    write_parameters(arguments.parameters, chains, width)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"trace: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, TraceError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
