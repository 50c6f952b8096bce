#!/usr/bin/env python3
# Faulty copies of a netlist

import argparse
import re
import sys
from pathlib import Path


def find_instance(text, name):
    escaped = re.escape(name)
    pattern = re.compile(rf"^(\s*)(\S+)\s+(\\{escaped}\s|{escaped}\s)\s*\((.*?)\)\s*;", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break: no instance {name}")
    return match


# Escaped names keep the space that ends them
def pins(body):
    return {pin: net.strip() + (" " if net.strip().startswith("\\") else "")
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one planted fault, for the checks' own "
                                     "failing cases.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--bypass", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="replace a flop by a buffer from PIN to its Q")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"), help="tie a pin to 0, 1, x or z")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    if options.bypass:
        name, pin = options.bypass
        match = find_instance(text, name)
        connections = pins(match.group(4))
        if pin not in connections or "Q" not in connections:
            sys.exit(f"break: {name} has no pin {pin} or Q")
        replacement = f"{match.group(1)}sg13g2_buf_1 {match.group(3)}(.A({connections[pin]}), .X({connections['Q']}));"
        text = text[:match.start()] + replacement + text[match.end():]
        print(f"break: {name} is a buffer from {pin} to Q")
    if options.tie:
        name, pin, value = options.tie
        match = find_instance(text, name)
        body = match.group(4)
        tied, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}(1'b{value})", body)
        if count != 1:
            sys.exit(f"break: {name} has no pin {pin}")
        text = text[:match.start(4)] + tied + text[match.end(4):]
        print(f"break: {name} pin {pin} tied to {value}")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
