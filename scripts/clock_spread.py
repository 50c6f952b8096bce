#!/usr/bin/env python3
# Core clock spread with and without the bank branches

import argparse
import sys

CORNERS = ("slow", "fast")


def fail(text):
    print(f"tree-spread: FAIL {text}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


# Read the lines of one session that the figures need
def read_records(path, corner, clock):
    try:
        rows = [line.split("\t") for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0][0] != "session" or len(rows[0]) < 7:
        fail(f"{path} does not start with its session line")
    if rows[-1] != ["end"]:
        fail(f"{path} has no end line, so its session stopped early")
    level, mode, found_corner = rows[0][1:4]
    if mode != "func" or found_corner != corner:
        fail(f"{path} is a {mode} session at the {found_corner} corner, not func at the {corner} corner")
    records = {"level": level, "spef": rows[0][5], "clock": None, "balanced": None, "ends": {}, "branches": [],
               "offsets": 0}
    for row in rows[1:-1]:
        if len(row) < 2 or row[1] != clock:
            continue
        kind = row[0]
        if kind == "clock":
            if len(row) != 22:
                fail(f"{path}: clock line with {len(row)} fields")
            records["clock"] = {"sinks": int(row[5]), "blocks": int(row[9]), "spread": number(row[19], path)}
        elif kind == "offset":
            records["offsets"] += 1
        elif kind == "balanced":
            if len(row) != 8:
                fail(f"{path}: balanced line with {len(row)} fields")
            records["balanced"] = {"sinks": int(row[2]), "low": number(row[3], path), "high": number(row[4], path),
                                   "spread": number(row[5], path)}
        elif kind == "balanced_end":
            if len(row) != 6:
                fail(f"{path}: balanced_end line with {len(row)} fields")
            records["ends"][row[2]] = {"pin": row[3], "latency": number(row[4], path), "cells": row[5].split(",")}
        elif kind == "branch":
            if len(row) != 10:
                fail(f"{path}: branch line with {len(row)} fields")
            records["branches"].append({
                "root": row[2], "memory": row[4], "memory_late": number(row[5], path),
                "registers": int(row[6]), "low": number(row[7], path), "high": number(row[8], path),
                "lead": number(row[9], path)})
    if records["clock"] is None:
        fail(f"{path} has no clock {clock} line")
    if not records["branches"]:
        fail(f"{path} has no branch lines for {clock}: run the records with the branch pattern set")
    if records["balanced"] is None:
        fail(f"{path} has no balanced line for {clock}")
    for end in ("earliest", "latest"):
        if end not in records["ends"]:
            fail(f"{path} has no balanced_end line for the {end} sink")
    return records


# Figures of one corner, checked against the clock line
def figures(records, path):
    balanced = records["balanced"]
    branches = records["branches"]
    clock = records["clock"]
    counted = balanced["sinks"] + sum(1 + branch["registers"] for branch in branches)
    expected = clock["sinks"] - clock["blocks"] - records["offsets"]
    if counted != expected:
        fail(f"{path}: {balanced['sinks']} tree sinks and {counted - balanced['sinks']} branch sinks "
             f"are not the clock line's {expected} register and memory sinks")
    leads = [branch["lead"] for branch in branches]
    memories = [branch["memory_late"] for branch in branches]
    registers = (min(branch["low"] for branch in branches), max(branch["high"] for branch in branches))
    branch_low = min(min(memories), registers[0])
    branch_high = max(max(memories), registers[1])
    whole = max(balanced["high"], branch_high) - min(balanced["low"], branch_low)
    # Each figure is rounded to 1 ps in the record, so two of them may differ by 2 ps
    if abs(whole - clock["spread"]) > 0.0025:
        fail(f"{path}: the tree's sinks and the branches span {whole:.3f} ns, "
             f"but the clock line's spread is {clock['spread']:.3f} ns")
    return {"balanced": balanced, "leads": (min(leads), max(leads)), "lead_range": max(leads) - min(leads),
            "memories": (min(memories), max(memories)), "registers": registers, "branch_low": branch_low,
            "branch_high": branch_high, "whole": clock["spread"]}


# Which end of the tree's range the branches move
def side(figure):
    low, high = figure["balanced"]["low"], figure["balanced"]["high"]
    if figure["branch_low"] < low and figure["branch_high"] > high:
        return "from both ends"
    if figure["branch_low"] < low:
        return "from below"
    if figure["branch_high"] > high:
        return "from above"
    return "not at all"


parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True, help="func records at the slow corner")
parser.add_argument("--fast", required=True, help="func records at the fast corner")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--run", required=True)
parser.add_argument("--records", default="make dpp2_133-trees", help="the records' command, for the header")
parser.add_argument("--target", default="make dpp2_133-tree-spread", help="this table's command, for the header")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read both corners, which must name the same branches
paths = {"slow": args.slow, "fast": args.fast}
records = {corner: read_records(paths[corner], corner, args.clock) for corner in CORNERS}
if records["slow"]["level"] != records["fast"]["level"]:
    fail("the two sessions are of different levels")
roots = {corner: [(branch["root"], branch["memory"]) for branch in records[corner]["branches"]] for corner in CORNERS}
if roots["slow"] != roots["fast"]:
    fail("the two corners name different branches or memories")
result = {corner: figures(records[corner], paths[corner]) for corner in CORNERS}
print(f"tree-spread: {records['slow']['level']}, {len(roots['slow'])} bank branches", flush=True)


# Write the tables
def table(header, rows):
    width = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * size for size in width)
    text = lambda cells: "  ".join(str(cell).ljust(size) for cell, size in zip(cells, width)).rstrip()
    return [rule, text(header), rule] + [text(line) for line in rows] + [rule]


ns = lambda value: f"{value:.3f}"
span = lambda low, high: f"{low:.3f} to {high:.3f}"
summary = [
    ["sinks the tree balances"] + [str(result[corner]["balanced"]["sinks"]) for corner in CORNERS],
    ["their latency, ns"] + [span(result[c]["balanced"]["low"], result[c]["balanced"]["high"]) for c in CORNERS],
    ["spread of the tree's sinks, ns"] + [ns(result[corner]["balanced"]["spread"]) for corner in CORNERS],
    ["bank branch lead, ns"] + [span(*result[corner]["leads"]) for corner in CORNERS],
    ["lead difference between banks, ns"] + [ns(result[corner]["lead_range"]) for corner in CORNERS],
    ["bank memories' latency, ns"] + [span(*result[corner]["memories"]) for corner in CORNERS],
    ["read-data registers' latency, ns"] + [span(*result[corner]["registers"]) for corner in CORNERS],
    ["the branches widen the spread"] + [side(result[corner]) for corner in CORNERS],
    ["spread with the branches, ns"] + [ns(result[corner]["whole"]) for corner in CORNERS],
]
banks = []
for index, (root, memory) in enumerate(roots["slow"]):
    cells = [f"``{root}``", f"``{memory}``"]
    for corner in CORNERS:
        branch = records[corner]["branches"][index]
        cells += [ns(branch["memory_late"]), span(branch["low"], branch["high"]), ns(branch["lead"])]
    banks.append(cells)
ends = []
for corner in CORNERS:
    for end in ("earliest", "latest"):
        found = records[corner]["ends"][end]
        ends.append([corner, end, f"``{found['pin']}``", ns(found["latency"])])

out = [
    f".. Generated by scripts/clock_spread.py from the {args.run}, by the func records of {args.records}",
    f".. at the slow and fast corners. Do not edit: run {args.target} again.",
    "",
]
out += table(["figure", "slow corner", "fast corner"], summary)
out += ["", "Bank branches, by the latest arrival at each clock pin in ns. The lead is from the memory to its "
        "earliest read-data register.", ""]
out += table(["root buffer", "memory clock pin", "slow memory", "slow registers", "slow lead",
              "fast memory", "fast registers", "fast lead"], banks)
out += ["", "Ends of the tree's own sinks:", ""]
out += table(["corner", "end", "clock pin", "latency, ns"], ends)
try:
    open(args.out, "w").write("\n".join(out) + "\n")
except OSError as error:
    fail(f"cannot write {args.out}: {error}")

# Print the three figures
for corner in CORNERS:
    figure = result[corner]
    print(f"tree-spread: {corner}: tree's sinks {figure['balanced']['spread']:.3f} ns "
          f"({figure['balanced']['low']:.3f} to {figure['balanced']['high']:.3f} ns), "
          f"branch leads {figure['leads'][0]:.3f} to {figure['leads'][1]:.3f} ns "
          f"(equal within {figure['lead_range']:.3f} ns), with the branches {figure['whole']:.3f} ns; "
          f"memories at {figure['memories'][0]:.3f} to {figure['memories'][1]:.3f} ns, "
          f"their registers at {figure['registers'][0]:.3f} to {figure['registers'][1]:.3f} ns, "
          f"so the branches widen the spread {side(figure)}", flush=True)
print(f"tree-spread: wrote {args.out}", flush=True)
