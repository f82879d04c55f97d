import argparse
import re
import sys
from collections import defaultdict


def pins(path):
    header = None
    found = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                _, name, width, height = line.split()
                header = (name, float(width), float(height))
                continue
            name, direction, use, layer, side, *box = line.rstrip("\n").split("\t")
            found.append((name, direction.lower(), use, layer, side, [float(value) for value in box]))
    return header, found


# port -> budget text, from an SDC written by write_sdc
def budgets(path):
    delays = defaultdict(dict)
    cycles = {}
    bounds = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        ports = [port for group in ports for port in group.split()]
        if command in ("set_input_delay", "set_output_delay") and "-max" in line.split():
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            for port in ports:
                delays[port] = (value, clock)
        elif command == "set_multicycle_path" and "-setup" in line.split():
            value = int(line.split()[-1])
            # a multicycle limited to one clock (-to or -from a clock) is kept
            # apart from the port's general one
            limited = re.search(r"-(?:to|from) \[get_clocks \{(\S+)\}\]", line)
            for port in ports:
                cycles.setdefault(port, {})[limited.group(1) if limited else None] = value
        elif command == "set_max_delay" and ports:
            value = float(line.split()[-1])
            for port in ports:
                bounds[port] = value
    held = {}
    for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]", text, re.MULTILINE):
        held[port] = f"held at {value}"
    clocks = dict(re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text))
    result = {}
    for port, (value, clock) in delays.items():
        text = f"{value:g} ps, {clock}"
        port_cycles = dict(cycles.get(port, {}))
        count = port_cycles.pop(clock, port_cycles.pop(None, None))
        if count is not None:
            text += f", {count} cycles"
        for other, other_count in sorted(port_cycles.items(), key=lambda item: str(item[0])):
            if other is not None and other != clock:
                text += f" ({other_count} to {other})"
        result[port] = text
    for port, value in bounds.items():
        result[port] = f"{value:g} ps to the synchronizer"
    result.update(held)
    for clock, period in clocks.items():
        result[clock] = f"clock, {float(period):g} ps"
    return result


def indices(names):
    values = []
    for name in names:
        match = re.match(r".*\[(\d+)\]$", name)
        if not match:
            return None
        values.append(int(match.group(1)))
    return sorted(values)


def label(base, members):
    values = indices(members)
    if values is None:
        return base
    if values == list(range(values[0], values[-1] + 1)):
        return f"{base}[{values[-1]}:{values[0]}]" if len(values) > 1 else f"{base}[{values[0]}]"
    return f"{base}[{','.join(str(value) for value in values)}]"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(heading).ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("--func", required=True, help="functional SDC as written by write_sdc")
    parser.add_argument("--shift", required=True, help="shift SDC as written by write_sdc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    (design, width, height), found = pins(arguments.pins)
    functional = budgets(arguments.func)
    shift = budgets(arguments.shift)

    groups = defaultdict(list)
    supplies = defaultdict(list)
    for name, direction, use, layer, side, box in found:
        if use in ("POWER", "GROUND"):
            supplies[(name, layer)].append(box)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        key = (base, direction, side, functional.get(name, "none"), shift.get(name, "none"))
        groups[key].append((name, layer, box))

    rows = []
    for (base, direction, side, budget, shift_budget), members in groups.items():
        along = [(box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
                 for _, _, box in members]
        layers = ", ".join(sorted({layer for _, layer, _ in members}))
        span = f"{min(along):.3f}" if len(members) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        rows.append((min(along), side, label(base, [name for name, _, _ in members]), direction, side, layers,
                     span, budget, shift_budget))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order.get(row[1], 4), row[0], row[2]))
    pin_rows = [row[2:] for row in rows]

    supply_rows = []
    for (name, layer), boxes in sorted(supplies.items()):
        vertical = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
        across, along = (0, 1) if vertical else (1, 0)
        boxes.sort(key=lambda box: box[across])
        centres = [(box[across] + box[across + 2]) / 2 for box in boxes]
        pitch = {round(after - before, 3) for before, after in zip(centres, centres[1:])}
        supply_rows.append((name, layer, "vertical" if vertical else "horizontal", len(boxes),
                            f"{boxes[0][across + 2] - boxes[0][across]:.3f}",
                            ", ".join(f"{value:g}" for value in sorted(pitch)) or "-",
                            f"{centres[0]:.3f} to {centres[-1]:.3f}",
                            f"{min(box[along] for box in boxes):.3f} to {max(box[along + 2] for box in boxes):.3f}"))

    lines = [f".. generated by scripts/handoff/pin_table.py from the final database of {design} "
             "(make handoff-pins); do not edit", "",
             f"Outline {width:.3f} by {height:.3f} um. Positions are the pin centres in um from the lower left",
             "corner, along the edge (y on the west and east edges, x on the south edge).", ""]
    lines += table(pin_rows, ("port", "dir", "side", "layer", "position (um)", "budget, func", "budget, shift"))
    lines += ["", "Supply pins, one row a net. A strap's centre is across it (x for vertical straps), its",
              "extent along it.", ""]
    lines += table(supply_rows, ("net", "layer", "direction", "straps", "width (um)", "pitch (um)", "centres (um)",
                                 "extent (um)"))
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"pin table of {design}: {len(pin_rows)} rows of {len(found)} pin shapes, {len(supply_rows)} supply rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
