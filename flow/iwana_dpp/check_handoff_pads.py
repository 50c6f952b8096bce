#!/usr/bin/env python3
# Pad table against the pad groups

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report  # noqa: E402

EDGES = ("west", "south", "east", "north")
LEADS = 100
BONDED = 96
BOND_SIZE = 70.0

# Pad groups of the requirements, with the bus of each edge as the interface
# document assigns it
BUS = {"west": 0, "south": 1, "east": 2, "north": 3}
ADDED = {
    "west": ["core_clk", "ro_clk", "rst_n", "scan_en", "test_mode"],
    "south": ["ts_sync", "trig_in", "trig_out"],
    "east": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "north": [f"ro_data[{bit}]" for bit in range(4)] + ["ro_valid", "ro_ready"],
}
OUTPUTS = {"trig_out", "spi_miso", "ro_valid"} | {f"ro_data[{bit}]" for bit in range(4)}
SUPPLIES = {"VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4}
CELLS = {"in": "sg13g2_IOPadIn", "out": "sg13g2_IOPadOut16mA"}
OUTPUT_CELLS = {"sg13g2_IOPadOut4mA": "4 mA", "sg13g2_IOPadOut16mA": "16 mA", "sg13g2_IOPadOut30mA": "30 mA"}
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd",
                "IOVSS": "sg13g2_IOPadIOVss"}
COLUMNS = ["lead", "pad", "edge", "signal", "direction", "cell", "drive", "supply", "pair", "domain",
           "x_um", "y_um"]

report = Report("pads")
failures = report.failures
say = report.say
miss = report.miss
give_up = report.give_up


# Pad table of a read-back document, cut at the rules of its table between
# the pads markers
def reference_rows(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        give_up(f"{path}: {error}")
    if ".. pads-start" not in text or ".. pads-end" not in text:
        give_up(f"{path} has no pads markers")
    lines = text.split(".. pads-start", 1)[1].split(".. pads-end", 1)[0].splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("=") and set(line) <= {"=", " "}]
    if len(rules) != 3:
        give_up(f"{path} holds {len(rules)} pad table rules, not 3")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

    header = cells(lines[rules[0] + 1])
    if header != COLUMNS:
        give_up(f"{path} has the pad table columns {header}, not {COLUMNS}")
    return [dict(zip(header, cells(line))) for line in lines[rules[1] + 1:rules[2]]]


# Every column but the bond pad centre lead by lead against a reference
# table, and the centres summed up by edge. Where pad cells may change, a
# lead whose cell and drive alone differ is listed instead of missed.
def compare_reference(path, rows, cell_changes=None):
    say(f"reading {path}")
    before = reference_rows(path)
    if [row["lead"] for row in before] != [row["lead"] for row in rows]:
        miss(f"{path} lists the leads {' '.join(row['lead'] for row in before)}")
        return []
    changes = 0
    for old, new in zip(before, rows):
        differ = [name for name in COLUMNS if name not in ("x_um", "y_um") and old[name] != new[name]]
        if cell_changes is not None and differ and set(differ) <= {"cell", "drive"} and new["direction"] == "out":
            cell_changes.append({"lead": int(old["lead"]), "signal": old["signal"], "before": old["cell"],
                                 "after": new["cell"], "drive": new["drive"]})
            say(f"lead {old['lead']} {old['signal']}: pad cell {old['cell']} is now {new['cell']} ({new['drive']})")
            continue
        for name in differ:
            changes += 1
            miss(f"lead {old['lead']} {name} {old[name] or 'empty'} is now {new[name] or 'empty'}")
    if not changes and not cell_changes:
        say(f"every lead as in {path} but for the bond pad centre")
    elif not changes:
        say(f"every lead as in {path} but for the bond pad centre and the pad cell of lead "
            + ", ".join(str(change["lead"]) for change in cell_changes))
    moves = []
    for edge in EDGES:
        pairs = [(old, new) for old, new in zip(before, rows)
                 if old["edge"] == edge and old["signal"] != "NC" and new["signal"] != "NC"]
        if not pairs:
            continue
        across, along = ("x_um", "y_um") if edge in ("west", "east") else ("y_um", "x_um")

        def values(side, name):
            return [float(pair[side][name]) for pair in pairs]

        def spread(numbers):
            low, high = min(numbers), max(numbers)
            return f"{low:.0f}" if low == high else f"{low:.0f} to {high:.0f}"

        leads = [int(row["lead"]) for row in rows if row["edge"] == edge]
        moves.append([edge, f"{min(leads)} to {max(leads)}", spread(values(0, across)), spread(values(1, across)),
                      spread(values(0, along)), spread(values(1, along))])
        say(f"{edge}: across {moves[-1][2]} um there, {moves[-1][3]} um here; along {moves[-1][4]} um there, "
            f"{moves[-1][5]} um here")
    return moves


def main():
    parser = argparse.ArgumentParser(description="Check the pad and bonding table against the pad groups.")
    parser.add_argument("table", help="pad and bonding table (CSV)")
    parser.add_argument("--json", help="summary to write")
    parser.add_argument("--reference", help="read-back document whose pad table every lead must keep")
    parser.add_argument("--cell-changes", action="store_true",
                        help="let an output take another output pad cell of the kit, and list each such lead")
    options = parser.parse_args()

    say(f"reading {options.table}")
    try:
        with open(options.table, newline="") as channel:
            reader = csv.DictReader(channel)
            header = reader.fieldnames
            rows = list(reader)
    except OSError as error:
        say(f"ERROR {error}")
        sys.exit(1)
    if header != COLUMNS:
        say(f"ERROR the header is {header}, not {COLUMNS}")
        sys.exit(1)

    # Leads and bonding
    leads = [int(row["lead"]) for row in rows]
    if sorted(leads) != list(range(1, LEADS + 1)):
        miss(f"leads are not 1 to {LEADS} once each")
    bonded = [row for row in rows if row["signal"] != "NC"]
    say(f"{len(rows)} leads, {len(bonded)} bonded, NC on leads "
        + " ".join(row["lead"] for row in rows if row["signal"] == "NC"))
    if len(bonded) != BONDED:
        miss(f"{len(bonded)} leads bonded, not {BONDED}")
    for row in rows:
        lead = int(row["lead"])
        if row["edge"] != EDGES[(lead - 1) // 25]:
            miss(f"lead {lead} is on the {row['edge']} edge, not the {EDGES[(lead - 1) // 25]}")
    pads = sorted(int(row["pad"]) for row in bonded)
    if pads != list(range(1, len(bonded) + 1)):
        miss("pad numbers are not 1 to the number of bonded leads once each")

    # Signal groups of each edge
    summary = {}
    for edge in EDGES:
        found = [row for row in bonded if row["edge"] == edge]
        signals = [row["signal"] for row in found if row["signal"] not in SUPPLIES]
        bus = BUS[edge]
        wanted = [f"adc{bus}_d[{bit}]" for bit in range(14)] + [f"adc{bus}_clk"] + ADDED[edge]
        extra = sorted(set(signals) - set(wanted))
        missing = sorted(set(wanted) - set(signals))
        doubled = sorted({signal for signal in signals if signals.count(signal) > 1})
        if extra:
            miss(f"{edge} edge carries {' '.join(extra)}, which belong elsewhere")
        if missing:
            miss(f"{edge} edge lacks {' '.join(missing)}")
        if doubled:
            miss(f"{edge} edge carries {' '.join(doubled)} more than once")
        supplies = {name: sum(1 for row in found if row["signal"] == name) for name in SUPPLIES}
        core_pairs = {row["pair"] for row in found if row["signal"] in ("VDD", "VSS")}
        io_pairs = {row["pair"] for row in found if row["signal"] in ("IOVDD", "IOVSS")}
        if supplies["VDD"] < 1 or supplies["VSS"] < 1:
            miss(f"{edge} edge has no core pair ({supplies['VDD']} VDD, {supplies['VSS']} VSS)")
        if supplies["IOVDD"] < 1 or supplies["IOVSS"] < 1:
            miss(f"{edge} edge has no I/O pair ({supplies['IOVDD']} IOVDD, {supplies['IOVSS']} IOVSS)")
        say(f"{edge}: {len(found)} pads, adc{bus} bus and clock, {' '.join(ADDED[edge])}, "
            f"{len(core_pairs)} core and {len(io_pairs)} I/O pairs")
        summary[edge] = {"pads": len(found), "signals": len(signals), "core_pairs": len(core_pairs),
                         "io_pairs": len(io_pairs)}

    # Supplies
    for name, count in SUPPLIES.items():
        found = [row for row in bonded if row["signal"] == name]
        if len(found) != count:
            miss(f"{len(found)} {name} pads, not {count}")
        for row in found:
            if row["cell"] != SUPPLY_CELLS[name]:
                miss(f"{name} on lead {row['lead']} is a {row['cell']}, not a {SUPPLY_CELLS[name]}")
    for rail_pair, names in (("core", ("VDD", "VSS")), ("I/O", ("IOVDD", "IOVSS"))):
        pairs = {}
        for row in bonded:
            if row["signal"] in names:
                pairs.setdefault(row["pair"], []).append(row)
        for pair, members in pairs.items():
            if sorted(row["signal"] for row in members) != sorted(names) or len({row["edge"] for row in members}) != 1:
                miss(f"pair '{pair}' is {' '.join(row['signal'] + ' on lead ' + row['lead'] for row in members)}")
        say(f"{len(pairs)} {rail_pair} pairs")
    supply_total = sum(1 for row in bonded if row["signal"] in SUPPLIES)
    say(f"{supply_total} supply pads, {len(bonded) - supply_total} signal pads")
    if supply_total != sum(SUPPLIES.values()):
        miss(f"{supply_total} supply pads, not {sum(SUPPLIES.values())}")

    # Direction, cell, drive and domain of every signal pad
    for row in bonded:
        if row["signal"] in SUPPLIES:
            domain = "core" if row["signal"] in ("VDD", "VSS") else "3.3 V I/O"
            direction = "power" if row["signal"] in ("VDD", "IOVDD") else "ground"
        else:
            direction = "out" if row["signal"] in OUTPUTS else "in"
            domain = "3.3 V I/O"
            if direction == "out" and options.cell_changes:
                if row["cell"] not in OUTPUT_CELLS:
                    miss(f"{row['signal']} on lead {row['lead']} is a {row['cell']}, not an output pad cell")
                elif row["drive"] != OUTPUT_CELLS[row["cell"]]:
                    miss(f"{row['signal']} on lead {row['lead']} drives '{row['drive']}', not the "
                         f"{OUTPUT_CELLS[row['cell']]} of its {row['cell']}")
            else:
                if row["cell"] != CELLS[direction]:
                    miss(f"{row['signal']} on lead {row['lead']} is a {row['cell']}, not a {CELLS[direction]}")
                if direction == "out" and row["drive"] != "16 mA":
                    miss(f"{row['signal']} on lead {row['lead']} drives '{row['drive']}', not 16 mA")
        if row["direction"] != direction:
            miss(f"{row['signal']} on lead {row['lead']} is listed as {row['direction']}, not {direction}")
        if row["domain"] != domain:
            miss(f"{row['signal']} on lead {row['lead']} is in domain '{row['domain']}', not '{domain}'")

    # Bond pads apart and in lead order along each edge
    for edge in EDGES:
        found = sorted((row for row in bonded if row["edge"] == edge), key=lambda row: int(row["lead"]))
        for first, second in zip(found, found[1:]):
            step = abs(float(first["x_um"]) - float(second["x_um"])) + abs(float(first["y_um"]) - float(second["y_um"]))
            if step < BOND_SIZE:
                miss(f"bond pads of leads {first['lead']} and {second['lead']} are {step:.1f} um apart")
        along = {"west": lambda row: -float(row["y_um"]), "south": lambda row: float(row["x_um"]),
                 "east": lambda row: float(row["y_um"]), "north": lambda row: -float(row["x_um"])}[edge]
        if [along(row) for row in found] != sorted(along(row) for row in found):
            miss(f"{edge} edge leads are not in counter-clockwise order of their bond pads")

    reference = {}
    if options.reference:
        cell_changes = [] if options.cell_changes else None
        reference = {"reference": os.path.basename(options.reference),
                     "moves": compare_reference(options.reference, rows, cell_changes)}
        if cell_changes is not None:
            reference["cell_changes"] = cell_changes
    elif options.cell_changes:
        give_up("pad cells may change only against a reference table")

    if options.json:
        with open(options.json, "w") as channel:
            json.dump({"table": options.table, "leads": len(rows), "bonded": len(bonded),
                       "nc": [int(row["lead"]) for row in rows if row["signal"] == "NC"],
                       "supplies": supply_total, "edges": summary, **reference, "failures": failures}, channel,
                      indent=1)
    if failures:
        say(f"FAIL {len(failures)} misses in {options.table}")
        sys.exit(1)
    say(f"PASS {options.table} holds the pad groups")


if __name__ == "__main__":
    main()
