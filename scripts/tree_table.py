#!/usr/bin/env python3
# Clock-tree trials side by side

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
DRIVERS = {"X", "Y", "GCLK", "p2c"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"tree table: {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    return Path(path)


# Clock nets of the DEF, the masters of their instances, and the tree's
# buffers and routing rules
def read_layout(path):
    text = need(path).read_text().replace("\\", "")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not section:
        raise CannotRun(f"{path} has no COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
    nets = []
    ruled = 0
    for statement in section.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        head = statement.split("+ ROUTED")[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        if "+ NONDEFAULTRULE" in statement:
            ruled += 1
    if not nets:
        raise CannotRun(f"{path} has no clock net")
    buffers = Counter(master for name, master in masters.items() if name.startswith("clkbuf"))
    return masters, nets, buffers, ruled


# The clock gate whose subtree holds each register, through the tree's
# buffers and inverters
def gate_of_sinks(masters, nets):
    loads_of = {}
    for pins in nets:
        driver = [instance for instance, pin in pins if pin in DRIVERS and instance != "PIN"]
        if len(driver) == 1:
            loads_of[driver[0]] = [instance for instance, pin in pins if instance not in ("PIN", driver[0])]
    membership = {}
    for gate, master in masters.items():
        if "lgcp" not in master:
            continue
        frontier = list(loads_of.get(gate, []))
        while frontier:
            instance = frontier.pop()
            kind = masters.get(instance, "")
            if kind.startswith(("sg13g2_buf_", "sg13g2_inv_")) and instance in loads_of:
                frontier.extend(loads_of[instance])
            else:
                membership[instance] = gate
    return membership


# Core clock spread of a trees record: the last clock line of core_clk
def spread(path):
    for line in need(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock" and words[1] in ("core_clk", "scan_clk"):
            return float(words[19])
    raise CannotRun(f"{path} has no core clock line")


# Worst hold paths at the fast corner that start and end in different gated
# subtrees, or between a gated subtree and the free tree
def hold_between(signoff, membership, count):
    paths = []
    for mode in ("func", "shift"):
        table = need(Path(signoff) / "timing" / mode / CORNERS["fast"] / "sta.tsv")
        for line in table.read_text().splitlines():
            words = line.split("\t")
            if len(words) < 7 or words[:3] != ["slack", "min", "hold"]:
                continue
            end, start = words[5].rsplit("/", 1)[0], words[6].rsplit("/", 1)[0]
            launch, capture = membership.get(start, "free tree"), membership.get(end, "free tree")
            if launch != capture:
                paths.append((float(words[4]), mode, start, end, launch, capture))
    paths.sort()
    return paths[:count]


def current_worst(path):
    found = re.search(r"PASS worst ([\d.]+)% of the limit", need(path).read_text())
    if not found:
        raise CannotRun(f"{path} holds no verdict of the clock current check")
    return float(found.group(1))


def trim(name):
    return re.sub(r"\.u_cell$", "", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trial", action="append", required=True,
                        help="NAME:LABEL:SIGNOFF_DIR:TREES_DIR:DEF:CURRENT_LOG")
    parser.add_argument("--run", required=True)
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", default="iwana_dpp2")
    args = parser.parse_args()

    trials = []
    try:
        for spec in args.trial:
            name, label, signoff, trees, layout, current = spec.split(":")
            figures = json.loads(need(Path(signoff) / "report.json").read_text())["figures"]
            masters, nets, buffers, ruled = read_layout(layout)
            membership = gate_of_sinks(masters, nets)
            trial = {"name": name, "label": label, "buffers": buffers, "ruled": ruled,
                     "spread_slow": spread(Path(trees) / f"{args.level}-func-slow.tsv"),
                     "spread_fast": spread(Path(trees) / f"{args.level}-func-fast.tsv"),
                     "current": current_worst(current),
                     "holds": hold_between(signoff, membership, args.paths)}
            for key in ["clock_power_mw", "power_mw"] + [f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                                                        for check in ("setup", "hold") for mode in ("func", "shift")
                                                        for corner in ("slow", "fast")]:
                if key not in figures:
                    raise CannotRun(f"{signoff}/report.json has no figure {key}")
                trial[key] = figures[key]
            trials.append(trial)
            say(f"{name}: spread {trial['spread_slow']:.3f} ns slow, {trial['spread_fast']:.3f} ns fast, "
                f"clock {trial['clock_power_mw']:.1f} mW of {trial['power_mw']:.1f} mW")
    except (CannotRun, ValueError, KeyError) as error:
        say(f"ERROR {error}")
        say("FAIL (the table could not be made)")
        return 1

    rows = [("tree buffers", lambda t: ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                                                for master, count in sorted(t["buffers"].items()))),
            ("clock nets under the routing rule", lambda t: str(t["ruled"])),
            ("core spread, slow corner", lambda t: f"{t['spread_slow']:.3f} ns"),
            ("core spread, fast corner", lambda t: f"{t['spread_fast']:.3f} ns")]
    for check in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                rows.append((f"{check} slack, {mode}, {corner}", lambda t, key=key: f"{t[key]:+.3f} ns"))
    rows += [("worst hold between subtrees, fast", lambda t: f"{t['holds'][0][0]:+.3f} ns" if t["holds"] else "none"),
             ("clock power, workload", lambda t: f"{t['clock_power_mw']:.1f} mW"),
             ("total power, workload", lambda t: f"{t['power_mw']:.1f} mW"),
             ("worst clock net current", lambda t: f"{t['current']:.1f}% of limit")]

    columns = [[label for label, _ in rows]] + [[make(trial) for _, make in rows] for trial in trials]
    heads = ["figure"] + [trial["label"] for trial in trials]
    widths = [max(len(head), *(len(cell) for cell in column)) for head, column in zip(heads, columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/tree_table.py from {args.run}; do not edit.", "", rule,
             "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for index in range(len(rows)):
        lines.append("  ".join(column[index].ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines += [rule, ""]

    lines += ["Worst hold paths between clock subtrees at the fast corner:", ""]
    path_rows = []
    for trial in trials:
        for slack, mode, start, end, launch, capture in trial["holds"]:
            path_rows.append((trial["label"], f"{slack:+.3f}", mode, f"{trim(start)} ({trim(launch)})",
                              f"{trim(end)} ({trim(capture)})"))
    heads = ("tree", "slack, ns", "mode", "launch (subtree)", "capture (subtree)")
    widths = [max(len(head), *(len(row[index]) for row in path_rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in path_rows]
    lines += [rule]
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
