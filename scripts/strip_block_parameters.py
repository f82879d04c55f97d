#!/usr/bin/env python3
"""Remove the parameter lists that Yosys leaves on black-box instances.

read_slang copies a black box's local parameters onto each instance, and
OpenSTA rejects a parameterized instance of a library cell. The hardened
block has no parameters, so the lists carry no meaning.
"""
import re
import sys


def main():
    netlist, blocks = sys.argv[1], sys.argv[2:]
    if not blocks:
        sys.exit("usage: strip_block_parameters.py NETLIST BLOCK...")
    with open(netlist) as handle:
        text = handle.read()
    total = 0
    for block in blocks:
        pattern = re.compile(r"\b" + re.escape(block) + r"\s*#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)*\)")
        text, count = pattern.subn(block, text)
        total += count
    leftover = [block for block in blocks if re.search(r"\b" + re.escape(block) + r"\s*#\(", text)]
    if leftover:
        sys.exit(f"{netlist}: parameter lists left on {', '.join(leftover)}")
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"{netlist}: {total} parameter lists removed")


if __name__ == "__main__":
    main()
