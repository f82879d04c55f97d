import re

ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+)\s*([munpf]?s)\)\s*$")


class SaifError(Exception):
    pass


def entries(path):
    """(scope, name, T0, T1, TC) for every net of a Verilator SAIF file."""
    stack = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = ENTRY.match(line)
            if found:
                if not stack or stack[-1] != "(NET":
                    raise SaifError(f"{path}:{number}: net outside a NET group")
                name, low, high, toggles = found.groups()
                yield "/".join(item for item in stack if item != "(NET"), name, int(low), int(high), int(toggles)
                continue
            found = INSTANCE.match(line)
            if found:
                stack.append(found.group(1))
            elif line.strip() == "(NET":
                stack.append("(NET")
            elif line.strip() == ")":
                if stack:
                    stack.pop()
            elif not (line.startswith("//") or line.startswith("(SAIF") or DURATION.match(line)
                      or TIMESCALE.match(line) or line.strip().startswith(("(DIRECTION", "(PROGRAM_NAME",
                                                                          "(DIVIDER"))):
                raise SaifError(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
        if stack:
            raise SaifError(f"{path}: file ends inside {stack[-1]}")


def header(path):
    """(duration, seconds per time unit) of a SAIF file."""
    duration = scale = None
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    with open(path) as handle:
        for line in handle:
            found = DURATION.match(line)
            if found:
                duration = int(found.group(1))
            found = TIMESCALE.match(line)
            if found:
                scale = int(found.group(1)) * units[found.group(2)]
            if line.lstrip().startswith("(INSTANCE"):
                break
    if duration is None or scale is None:
        raise SaifError(f"{path}: no DURATION or TIMESCALE before the first instance")
    return duration, scale
