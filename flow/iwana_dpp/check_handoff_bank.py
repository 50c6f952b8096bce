#!/usr/bin/env python3
# Bank-read table against the chip handed off

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report  # noqa: E402

BANKS = 8
STAGES = ["bank address", "SRAM", "read data", "transport", "operand"]
COLUMNS = ["lane", "bank", "cycles"] + STAGES

report = Report("bank")
failures = report.failures
say = report.say
miss = report.miss
give_up = report.give_up


# Rows of a simple reStructuredText table, cut at the columns of its rules
def read_table(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        give_up(f"{path}: {error}")
    rules = [index for index, line in enumerate(lines) if line.startswith("=") and set(line) <= {"=", " "}]
    if len(rules) != 3:
        give_up(f"{path} holds {len(rules)} table rules, not 3")
    spans = []
    start = None
    rule = lines[rules[0]] + " "
    for position, character in enumerate(rule):
        if character == "=" and start is None:
            start = position
        elif character == " " and start is not None:
            spans.append((start, position))
            start = None

    def cells(line):
        found = [line[left:right + 1].strip() if index < len(spans) - 1 else line[left:].strip()
                 for index, (left, right) in enumerate(spans)]
        return found

    header = cells(lines[rules[0] + 1])
    if header != COLUMNS:
        give_up(f"{path} has the columns {header}, not {COLUMNS}")
    rows = {}
    for line in lines[rules[1] + 1:rules[2]]:
        row = dict(zip(COLUMNS, cells(line)))
        try:
            key = (int(row["lane"]), int(row["bank"]))
            row["cycles"] = int(row["cycles"])
            for stage in STAGES:
                float(row[stage])
        except ValueError:
            give_up(f"unparsed row '{line}' in {path}")
        if key in rows:
            give_up(f"{path} gives lane {key[0]} bank {key[1]} twice")
        rows[key] = row
    say(f"{path}: {len(rows)} rows")
    return rows


# Every lane and bank once, each with the same number of cycles
def check_rows(path, rows, lanes):
    wanted = {(lane, bank) for lane in range(lanes) for bank in range(BANKS)}
    for lane, bank in sorted(wanted - set(rows)):
        miss(f"{path} has no row for lane {lane} bank {bank}")
    for lane, bank in sorted(set(rows) - wanted):
        miss(f"{path} has a row for lane {lane} bank {bank}, which the chip does not have")
    cycles = sorted({row["cycles"] for row in rows.values()})
    if len(cycles) != 1:
        miss(f"{path} gives banks read in {' and '.join(str(count) for count in cycles)} cycles, not one number")
    return cycles


def compare(measured, other, name, hint):
    differences = 0
    for key in sorted(set(measured) & set(other)):
        for column in ["cycles"] + STAGES:
            if str(measured[key][column]) != str(other[key][column]):
                differences += 1
                miss(f"lane {key[0]} bank {key[1]} {column} is {other[key][column]} in {name}, "
                     f"{measured[key][column]} measured on the views, so it differs{hint}")
    if not differences and set(measured) == set(other):
        say(f"ok   {name} equals the table measured on the views")


def main():
    parser = argparse.ArgumentParser(description="Compare the bank-read tables with the one measured on the views.")
    parser.add_argument("--measured", required=True, help="table measured again on the handed-off views")
    parser.add_argument("--table", required=True, help="table handed off")
    parser.add_argument("--notes", required=True, help="table of the integration notes")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--json", help="figures to write")
    options = parser.parse_args()

    measured = read_table(options.measured)
    cycles = check_rows(options.measured, measured, options.lanes)
    for path, hint in ((options.table, ""),
                       (options.notes, "; measure the notes' table again on this layout")):
        rows = read_table(path)
        check_rows(path, rows, options.lanes)
        compare(measured, rows, path, hint)

    worst = {}
    for (lane, bank), row in measured.items():
        for stage in STAGES:
            slack = float(row[stage])
            if lane not in worst or slack < worst[lane]["slack"]:
                worst[lane] = {"slack": slack, "bank": bank, "stage": stage}
    for lane in sorted(worst):
        entry = worst[lane]
        say(f"lane {lane}: every bank in {' or '.join(str(count) for count in cycles)} cycles, worst stage slack "
            f"{entry['slack']:.3f} ns ({entry['stage']}, bank {entry['bank']})")

    if options.json:
        with open(options.json, "w") as channel:
            json.dump({"measured": options.measured, "table": options.table, "notes": options.notes,
                       "lanes": options.lanes, "banks": BANKS, "cycles": cycles,
                       "worst": {str(lane): entry for lane, entry in sorted(worst.items())},
                       "failures": failures}, channel, indent=1)
    if failures:
        say(f"FAIL {len(failures)} misses")
        sys.exit(1)
    say(f"PASS {options.table} and {options.notes} hold the bank read measured on the views")


if __name__ == "__main__":
    main()
