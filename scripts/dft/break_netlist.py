import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.MULTILINE | re.DOTALL)


def instances(text, cell_pattern):
    return [m for m in INSTANCE.finditer(text) if re.match(cell_pattern, m.group(1))]


def pin_span(match, pin):
    body_start = match.start(3)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(3))
    if found is None:
        return None
    return body_start + found.start(1), body_start + found.end(1)


def swap_scan_inputs(text):
    flops = instances(text, r"SDF[HL]x")
    if len(flops) < 600:
        sys.exit("too few scan registers to break")
    first, second = flops[100], flops[500]
    a, b = pin_span(first, "SI"), pin_span(second, "SI")
    net_a, net_b = text[a[0]:a[1]], text[b[0]:b[1]]
    print(f"swapped SI of {first.group(2).strip()} ({net_a.strip()}) and {second.group(2).strip()} ({net_b.strip()})")
    return text[:a[0]] + net_b + text[a[1]:b[0]] + net_a + text[b[1]:]


def close_clock_gates(text):
    pieces = []
    last = 0
    gates = instances(text, r"ICGx")
    for gate in gates:
        span = pin_span(gate, "SE")
        pieces += [text[last:span[0]], "1'b0"]
        last = span[1]
    if not gates:
        sys.exit("no clock gate to break")
    print(f"tied SE of {len(gates)} clock gates to 0")
    return "".join(pieces) + text[last:]


def unknown_output(text, port):
    spare = f"{port}_selftest_open"
    driver = re.compile(r"\.(Y|QN|Q|GCLK)\(" + re.escape(port) + r"\)")
    assign = re.compile(r"^ assign " + re.escape(port) + r" = [^;]*;$", re.MULTILINE)
    if driver.search(text):
        text = driver.sub(lambda m: f".{m.group(1)}({spare})", text, count=1)
    elif assign.search(text):
        text = assign.sub("", text, count=1)
    else:
        sys.exit(f"no driver of {port} found")
    declarations = text.index("\n wire ") + 1
    end = text.index("endmodule")
    print(f"drove {port} with 1'bx")
    return text[:declarations] + f" wire {spare};\n" + text[declarations:end] + \
        f" assign {port} = 1'bx;\n" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap-scan-inputs", "close-clock-gates", "unknown-output"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.mode == "swap-scan-inputs":
        text = swap_scan_inputs(text)
    elif arguments.mode == "close-clock-gates":
        text = close_clock_gates(text)
    else:
        text = unknown_output(text, arguments.port)
    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
