#!/usr/bin/env python3
# Derivative sources against revision 1.1

import difflib
import pathlib
import sys

# Changes allowed in each derivative file: its 1.1 file, and pairs of 1.1 line and derivative line
ALLOWED = {
    "iwana_dpp2.sv": ("iwana_dpp.sv", [
        ("// Iwana-DPP chip top level", "// Iwana-DPP2 chip top level: revision 1.1 with two lanes"),
        ("module iwana_dpp #(", "module iwana_dpp2 #("),
        ("  parameter int LANES = 1", "  parameter int LANES = 2"),
    ]),
    "reg_file.sv": ("reg_file.sv", [
        ("  localparam logic [31:0] ID_VALUE = 32'h1DA0_0101;",
         "  localparam logic [31:0] ID_VALUE = 32'h1DA0_0200;"),
    ]),
    "hit_detect.sv": ("hit_detect.sv", []),
    "ring_ctrl.sv": ("ring_ctrl.sv", []),
}


def main():
    patched, derivative = (pathlib.Path(arg) for arg in sys.argv[1:3])
    failures = 0
    present = sorted(path.name for path in derivative.glob("*.sv"))
    for name in present:
        if name not in ALLOWED:
            print(f"FAIL {derivative / name} is not a file that the derivative may hold")
            failures += 1
    for name, (base, changes) in ALLOWED.items():
        ours_path, theirs_path = derivative / name, patched / base
        if not ours_path.is_file() or not theirs_path.is_file():
            print(f"FAIL {ours_path} or {theirs_path} is missing")
            failures += 1
            continue
        theirs = theirs_path.read_text().splitlines()
        ours = ours_path.read_text().splitlines()
        expected = list(theirs)
        for old, new in changes:
            hits = [index for index, line in enumerate(expected) if line == old]
            if len(hits) != 1:
                print(f"FAIL {theirs_path} holds the line '{old}' {len(hits)} times, not once")
                failures += 1
                continue
            expected[hits[0]] = new
        if ours != expected:
            print(f"FAIL {ours_path} differs from {theirs_path} beyond its listed changes:")
            for line in list(difflib.unified_diff(expected, ours, str(theirs_path) + " (listed changes applied)",
                                                  str(ours_path), lineterm="", n=1))[:40]:
                print("  " + line)
            failures += 1
        else:
            print(f"sources: {ours_path} is {theirs_path} with {len(changes)} listed changes")
    if failures:
        print(f"sources: FAIL {failures} differences")
        return 1
    print("sources: the derivative's RTL is revision 1.1's with LANES = 2 and ID 0x1DA0_0200")
    return 0


if __name__ == "__main__":
    sys.exit(main())
