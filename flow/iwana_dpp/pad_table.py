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
COLUMNS = ["lead", "pad", "edge", "signal", "direction", "cell", "drive", "supply", "pair", "domain",
           "x_um", "y_um"]

# Pad cells of the kit's I/O library: direction, drive, supply pair, domain
PAD_CELLS = {
    "sg13g2_IOPadIn": ("in", "", "IOVDD/IOVSS", "3.3 V I/O"),
    "sg13g2_IOPadOut4mA": ("out", "4 mA", "IOVDD/IOVSS", "3.3 V I/O"),
    "sg13g2_IOPadOut16mA": ("out", "16 mA", "IOVDD/IOVSS", "3.3 V I/O"),
    "sg13g2_IOPadOut30mA": ("out", "30 mA", "IOVDD/IOVSS", "3.3 V I/O"),
    "sg13g2_IOPadVdd": ("power", "", "VDD/VSS", "core"),
    "sg13g2_IOPadVss": ("ground", "", "VDD/VSS", "core"),
    "sg13g2_IOPadIOVdd": ("power", "", "IOVDD/IOVSS", "3.3 V I/O"),
    "sg13g2_IOPadIOVss": ("ground", "", "IOVDD/IOVSS", "3.3 V I/O"),
}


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


def along(edge, pad):
    return {"west": -pad["y"], "south": pad["x"], "east": pad["y"], "north": -pad["x"]}[edge]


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
        if cell["master"] not in PAD_CELLS:
            fail(f"pad cell {name} is a {cell['master']}, which the table does not know")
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
        direction, drive, supply, domain = PAD_CELLS[cell["master"]]
        pads[edge].append({"cell": cell["master"], "signal": nets[BOND_PREFIX + name], "x": x, "y": y,
                           "direction": direction, "drive": drive, "supply": supply, "domain": domain,
                           "pair": ""})
    bonds = sum(1 for cell in cells.values() if cell["master"] == BOND_PAD)
    total = sum(len(found) for found in pads.values())
    if bonds != total:
        fail(f"{bonds} bond pads for {total} pad cells")
    if total != BONDED_LEADS:
        fail(f"{total} pads for the package's {BONDED_LEADS} bonded leads")

    # Order each edge counter-clockwise from the top of the west edge
    for edge in EDGES:
        pads[edge].sort(key=lambda pad: along(edge, pad))
    say("pads per edge: " + ", ".join(f"{edge} {len(pads[edge])}" for edge in EDGES))

    # Pair each supply pad with the nearest pad of the other rail on its edge,
    # numbering the pairs in lead order
    counts = {"VDD/VSS": 0, "IOVDD/IOVSS": 0}
    names = {"VDD/VSS": "core", "IOVDD/IOVSS": "I/O"}
    for edge in EDGES:
        for supply in counts:
            powers = [pad for pad in pads[edge] if pad["direction"] == "power" and pad["supply"] == supply]
            grounds = [pad for pad in pads[edge] if pad["direction"] == "ground" and pad["supply"] == supply]
            if len(powers) != len(grounds):
                fail(f"{edge} edge has {len(powers)} {supply.split('/')[0]} and {len(grounds)} "
                     f"{supply.split('/')[1]} pads, which do not pair")
            for power in powers:
                ground = min((pad for pad in grounds if not pad["pair"]),
                             key=lambda pad: abs(along(edge, pad) - along(edge, power)))
                counts[supply] += 1
                power["pair"] = ground["pair"] = f"{names[supply]} {counts[supply]}"
    say(f"{counts['VDD/VSS']} core pairs, {counts['IOVDD/IOVSS']} I/O pairs")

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
                rows.append([lead, number, edge, pad["signal"], pad["direction"], pad["cell"], pad["drive"],
                             pad["supply"], pad["pair"], pad["domain"], f"{pad['x'] / units:.3f}",
                             f"{pad['y'] / units:.3f}"])
            else:
                unbonded.append(lead)
                rows.append([lead, "", edge, "NC", "", "", "", "", "", "", "", ""])

    with open(options.out, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    say(f"{number} pads on {len(rows)} leads, unbonded leads {' '.join(str(lead) for lead in unbonded)}")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
