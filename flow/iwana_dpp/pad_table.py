#!/usr/bin/env python3
# Pad and bonding table

import argparse
import csv
import re
import sys

EDGES = ("west", "south", "east", "north")
LEADS_PER_EDGE = 25
BONDED_LEADS = 96
BOND_PAD = "bondpad_70x70"
BOND_SIZE = 70.0
BOND_PREFIX = "IO_BOND_"


def say(text):
    print(f"pad_table: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_def(path):
    die = None
    units = None
    cells = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as channel:
        for line in channel:
            if section is None:
                if line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"(COMPONENTS|SPECIALNETS|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match and ("IOPad" in match.group(2) or match.group(2) == BOND_PAD):
                    name, master, x, y, orient = match.groups()
                    cells[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst.startswith(BOND_PREFIX) and pin == "pad":
                            nets[inst] = match.group(1)
    if die is None or units is None:
        fail(f"no DIEAREA or UNITS in {path}")
    return die, units, cells, nets


def main():
    parser = argparse.ArgumentParser(description="Write the chip's pad and bonding table from its final DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the chip")
    parser.add_argument("--out", required=True, help="CSV to write")
    options = parser.parse_args()

    say(f"reading {options.def_file}")
    die, units, cells, nets = read_def(options.def_file)
    x0, y0, x1, y1 = die

    # Pair each pad cell with its bond pad
    pads = {edge: [] for edge in EDGES}
    for name, cell in cells.items():
        if cell["master"] == BOND_PAD:
            continue
        bond = cells.get(BOND_PREFIX + name)
        if bond is None:
            fail(f"pad cell {name} has no bond pad {BOND_PREFIX + name}")
        if BOND_PREFIX + name not in nets:
            fail(f"bond pad {BOND_PREFIX + name} is on no net")
        half = BOND_SIZE / 2 * units
        x = bond["x"] + half
        y = bond["y"] + half
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pads[edge].append({"cell": cell["master"], "signal": nets[BOND_PREFIX + name], "x": x, "y": y})
    bonds = sum(1 for cell in cells.values() if cell["master"] == BOND_PAD)
    total = sum(len(found) for found in pads.values())
    if bonds != total:
        fail(f"{bonds} bond pads for {total} pad cells")
    if total != BONDED_LEADS:
        fail(f"{total} pads for the package's {BONDED_LEADS} bonded leads")

    # Order each edge counter-clockwise from the top of the west edge
    pads["west"].sort(key=lambda pad: -pad["y"])
    pads["south"].sort(key=lambda pad: pad["x"])
    pads["east"].sort(key=lambda pad: pad["y"])
    pads["north"].sort(key=lambda pad: -pad["x"])
    say("pads per edge: " + ", ".join(f"{edge} {len(pads[edge])}" for edge in EDGES))

    # Centre each edge's pads on its leads, with an odd spare lead at the
    # edge's end
    rows = []
    number = 0
    unbonded = []
    for index, edge in enumerate(EDGES):
        found = pads[edge]
        if len(found) > LEADS_PER_EDGE:
            fail(f"{len(found)} pads on the {edge} edge, for {LEADS_PER_EDGE} leads")
        first = index * LEADS_PER_EDGE + 1
        skip = (LEADS_PER_EDGE - len(found)) // 2
        for offset in range(LEADS_PER_EDGE):
            lead = first + offset
            position = offset - skip
            if 0 <= position < len(found):
                pad = found[position]
                number += 1
                rows.append([number, edge, f"{pad['x'] / units:.3f}", f"{pad['y'] / units:.3f}", pad["cell"],
                             pad["signal"], lead])
            else:
                unbonded.append(lead)
                rows.append(["", edge, "", "", "", "NC", lead])

    with open(options.out, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["pad", "edge", "x_um", "y_um", "cell", "signal", "lead"])
        writer.writerows(rows)
    say(f"{number} pads on {len(rows)} leads, unbonded leads {' '.join(str(lead) for lead in unbonded)}")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
