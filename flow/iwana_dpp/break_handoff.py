#!/usr/bin/env python3
# Planted faults in hand-off views

import argparse
import csv
import json
import re
import sys


def say(text):
    print(f"break: {text}", flush=True)


# Move the bond pad under one pin of the abstract
def move_bond_pad(options):
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cells()[0]
    with open(options.lef) as channel:
        text = channel.read()
    match = re.search(rf"PIN {re.escape(options.pin)}\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
    if not match:
        sys.exit(f"break: no pin {options.pin} in {options.lef}")
    box = db.DBox(*[float(value) for value in match.groups()])
    found = [instance for instance in top.each_inst()
             if instance.cell.name == "bondpad_70x70" and instance.dbbox() == box]
    if len(found) != 1:
        sys.exit(f"break: {len(found)} bond pads at {box}")
    found[0].transform(db.DTrans(db.DVector(0, options.shift)))
    layout.update()
    layout.write(options.output)
    say(f"moved the bond pad of {options.pin} at {box} by {options.shift} um, wrote {options.output}")


# Add a delay to every clock-to-out table of one pin
def slow_pin(options):
    with open(options.input) as channel:
        text = channel.read()
    start = text.find(f'pin("{options.pin}")')
    if start < 0:
        sys.exit(f"break: no pin {options.pin} in {options.input}")
    depth = 0
    end = text.index("{", start)
    for index in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    block = text[start:end]

    def slower(match):
        values = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + options.add:.5f}", match.group(2))
        return match.group(1) + values

    block, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values)(\([^;]*;)", slower, block)
    if not count:
        sys.exit(f"break: no delay tables on {options.pin}")
    with open(options.output, "w") as channel:
        channel.write(text[:start] + block + text[end:])
    say(f"added {options.add} ns to {count} delay tables of {options.pin}, wrote {options.output}")


# Rewrite rows of the pad table
def edit_table(options):
    with open(options.input, newline="") as channel:
        reader = csv.DictReader(channel)
        columns = reader.fieldnames
        rows = list(reader)
    if options.swap:
        first, second = options.swap
        found = [row for row in rows if row["signal"] in (first, second)]
        if len(found) != 2:
            sys.exit(f"break: {first} and {second} are not on one lead each")
        found[0]["signal"], found[1]["signal"] = found[1]["signal"], found[0]["signal"]
        say(f"swapped {first} and {second} between leads {found[0]['lead']} and {found[1]['lead']}")
    if options.unbond:
        signal, edge = options.unbond
        row = next((row for row in rows if row["signal"] == signal and row["edge"] == edge), None)
        if row is None:
            sys.exit(f"break: no {signal} on the {edge} edge")
        for column in columns:
            if column not in ("lead", "edge"):
                row[column] = ""
        row["signal"] = "NC"
        say(f"left lead {row['lead']} ({signal}, {edge} edge) unbonded")
    if options.cell:
        signal, cell = options.cell
        row = next((row for row in rows if row["signal"] == signal), None)
        drive = re.search(r"(\d+)mA$", cell)
        if row is None or not drive:
            sys.exit(f"break: no lead {signal} or no output pad cell {cell}")
        row["cell"], row["drive"] = cell, f"{drive.group(1)} mA"
        say(f"gave lead {row['lead']} ({signal}) the pad cell {cell}")
    with open(options.output, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {options.output}")


# Change one clock's period in an SDC
def edit_period(options):
    with open(options.input) as channel:
        text = channel.read()
    text, count = re.subn(rf"(create_clock -name {re.escape(options.clock)} -period )\S+", rf"\g<1>{options.period}",
                          text)
    if count != 1:
        sys.exit(f"break: {count} clocks named {options.clock} in {options.input}")
    with open(options.output, "w") as channel:
        channel.write(text)
    say(f"set the period of {options.clock} to {options.period} ns, wrote {options.output}")


# Add a delay to every stage slack of one lane's bank in a bank-read table
def edit_bank(options):
    with open(options.input) as channel:
        lines = channel.read().splitlines()
    pattern = re.compile(rf"^({options.lane}\s+{options.bank}\s+\d+\s+)(.*)$")
    found = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if not match:
            continue
        found += 1
        figures = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + options.add:.3f}", match.group(2))
        lines[index] = match.group(1) + figures
    if found != 1:
        sys.exit(f"break: {found} rows for lane {options.lane} bank {options.bank} in {options.input}")
    with open(options.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    say(f"added {options.add} ns to every stage of lane {options.lane} bank {options.bank}, wrote {options.output}")


# Give one input of a sign-off report another SHA-256
def edit_report(options):
    with open(options.input) as channel:
        report = json.load(channel)
    if options.file not in report.get("inputs", {}):
        sys.exit(f"break: {options.input} lists no input {options.file}")
    report["inputs"][options.file] = "0" * 64
    with open(options.output, "w") as channel:
        json.dump(report, channel, indent=1)
    say(f"gave {options.file} another SHA-256 in {options.output}")


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off view with a planted fault.")
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--lef", required=True)
    gds.add_argument("--pin", required=True)
    gds.add_argument("--shift", type=float, default=10.0)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--add", type=float, required=True)
    table = commands.add_parser("table")
    table.add_argument("--swap", nargs=2)
    table.add_argument("--unbond", nargs=2, metavar=("SIGNAL", "EDGE"))
    table.add_argument("--cell", nargs=2, metavar=("SIGNAL", "CELL"))
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--clock", required=True)
    sdc.add_argument("--period", required=True)
    bank = commands.add_parser("bank")
    bank.add_argument("--lane", type=int, required=True)
    bank.add_argument("--bank", type=int, required=True)
    bank.add_argument("--add", type=float, required=True)
    report = commands.add_parser("report")
    report.add_argument("--input", dest="file", required=True)
    for command in (gds, liberty, table, sdc, bank, report):
        command.add_argument("input")
        command.add_argument("output")
    options = parser.parse_args()
    {"gds": move_bond_pad, "liberty": slow_pin, "table": edit_table, "sdc": edit_period,
     "bank": edit_bank, "report": edit_report}[options.command](options)


if __name__ == "__main__":
    main()
