#!/usr/bin/env python3
"""Clock-tree and worst-path tables"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

EXPECTED_CLOCKS = {
    ("iwana_dpp", "func"): ["core_clk", "adc0_clk", "adc1_clk", "adc2_clk", "adc3_clk", "ro_clk", "spi_sclk", "spi_block"],
    ("iwana_dpp", "shift"): ["scan_clk", "spi_block"],
    ("dpp_shaper", "func"): ["core_clk"],
}
CHECK_OF_CORNER = {"slow": "setup", "fast": "hold"}


class RecordError(Exception):
    pass


def say(text):
    print(f"tables: {text}", flush=True)


def read_session(path):
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[0][0] != "session":
        raise RecordError(f"{path} does not start with its session line")
    if rows[-1] != ["end"]:
        raise RecordError(f"{path} has no end line, so its session stopped early")
    level, mode, corner, layout, spef, sdc = rows[0][1:7]
    session = {"path": path, "level": level, "mode": mode, "corner": corner, "layout": layout, "spef": spef,
               "sdc": sdc, "clocks": {}, "latency": {}, "skew": {}, "gates": {}, "muxes": {}, "blocks": {},
               "memories": [], "paths": None}
    for row in rows[1:-1]:
        kind = row[0]
        if kind == "clock":
            names = ["name", "sources", "pad", "root", "sinks", "flops", "latches", "memories", "blocks", "other",
                     "buffers", "inverters", "gates", "muxes", "level_min", "level_max", "early", "late", "spread",
                     "register_early", "register_late"]
            if len(row) != len(names) + 1:
                raise RecordError(f"{path}: clock line with {len(row)} fields: {row}")
            session["clocks"][row[1]] = dict(zip(names, row[1:]))
        elif kind == "latency":
            session["latency"][row[1]] = {"least": float(row[2]), "most": float(row[3]), "skew": float(row[4])}
        elif kind == "skew":
            session["skew"].setdefault(row[1], {})[row[2]] = row[3]
        elif kind == "gate":
            session["gates"].setdefault(row[1], []).append(row[2])
        elif kind == "mux":
            session["muxes"].setdefault(row[1], []).append((row[2], row[3], row[4]))
        elif kind == "block":
            session["blocks"][row[1]] = {"pin": row[2], "early": float(row[3]), "late": float(row[4])}
        elif kind == "memory":
            names = ["name", "cell", "clock_early", "clock_late", "registers", "skew_low", "skew_high", "check",
                     "worst", "worst_end", "inputs_worst"]
            if len(row) != len(names) + 1:
                raise RecordError(f"{path}: memory line with {len(row)} fields: {row}")
            session["memories"].append(dict(zip(names, row[1:])))
        elif kind == "paths":
            session["paths"] = {"check": row[1], "file": path.parent / row[2], "count": int(row[3])}
        elif kind == "annotation":
            session[kind] = row[1]
        elif kind in ("branch", "balanced", "balanced_end"):
            # Branch lines give the grade's clock spread in its own table
            continue
        else:
            raise RecordError(f"{path}: unknown line '{kind}'")
    for clock in EXPECTED_CLOCKS.get((level, mode), []):
        if clock not in session["clocks"]:
            raise RecordError(f"{path}: no clock {clock} in mode {mode}")
    for clock in session["clocks"]:
        if clock not in session["latency"]:
            raise RecordError(f"{path}: clock {clock} has no latency report")
        if set(session["skew"].get(clock, {})) != {"setup", "hold"}:
            raise RecordError(f"{path}: clock {clock} has no setup and hold skew")
    memory_sinks = sum(int(clock["memories"]) for clock in session["clocks"].values())
    if memory_sinks != len(session["memories"]):
        raise RecordError(f"{path}: the trees reach {memory_sinks} memories, but {len(session['memories'])} are recorded")
    if level == "iwana_dpp" and session["paths"] is None:
        raise RecordError(f"{path}: no worst paths")
    return session


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(session, signoff_dir):
    """The layout read must be the one that sign-off judged"""
    report = Path(signoff_dir) / "report.json"
    if not report.is_file():
        raise RecordError(f"{report} is missing")
    data = json.loads(report.read_text())
    key = f"/{session['level']}/{Path(session['layout']).name}"
    listed = [value for name, value in data.get("inputs", {}).items() if name.endswith(key)]
    if not listed:
        raise RecordError(f"{report} lists no input ending in {key}")
    actual = sha256(session["layout"])
    if actual != listed[0]:
        raise RecordError(f"{session['layout']} is not the layout that {report} judged")
    return data.get("verdict", "?"), actual


def corner_name(session):
    return Path(session["spef"]).stem


def read_signoff_tsv(signoff_dir, mode, corner):
    path = Path(signoff_dir) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    slacks = {"max": [], "min": []}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise RecordError(f"{path}:{number}: unparsed slack line")
            slacks[fields[1]].append({"kind": fields[2], "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
        elif fields[0] == "sink":
            sinks[fields[1]] = sinks.get(fields[1], 0) + 1
    if not slacks["max"] or not slacks["min"]:
        raise RecordError(f"{path} has no setup or no hold slacks")
    if not sinks:
        raise RecordError(f"{path} has no clock sinks")
    return slacks, sinks


def read_signoff_report(path):
    """Paths of sign-off's full report: endpoint to group and slack"""
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    found = {}
    start = end = group = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split()[2]
        else:
            match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                found.setdefault(end, (group, float(match.group(1)), start))
    if not found:
        raise RecordError(f"{path} holds no path")
    return found


def pin_owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_figures(check):
    """Launch and capture clock latency, data path delay and cells of a path in the timer's JSON"""
    source_clock = check.get("source_clock_path") or []
    source = check.get("source_path") or []
    target = check.get("target_clock_path") or []
    # Latencies count from the clock's edge at its port; data from the startpoint's own arrival
    launch = (source_clock[-1]["arrival"] - source_clock[0]["arrival"]) * 1e9 if source_clock else None
    start = source[0]["arrival"] * 1e9 if source else 0.0
    cells = {point["instance"] for point in source[1:] if point.get("instance")}
    capture = (target[-1]["arrival"] - target[0]["arrival"]) * 1e9 if target else None
    return {"launch": launch, "data": check["data_arrival_time"] * 1e9 - start, "cells": len(cells),
            "capture": capture, "margin": check.get("margin", 0.0) * 1e9}


def limit_of(check, figures, side):
    kind = check["type"]
    if kind == "output_delay":
        return f"output delay {figures['margin']:.1f} ns"
    if kind == "path_delay":
        return "max delay"
    end = check["endpoint"].rsplit("/", 1)[-1]
    if end.startswith("RESET") or end.startswith("SET"):
        return "recovery" if side == "setup" else "removal"
    if end in ("GATE", "GATE_N"):
        return "latch " + side
    return side


def table(headers, rows, caption):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        cells = [str(cell) if str(cell) else ".." for cell in row]
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def grouped(names):
    """Instance names with their indices folded, and how many each stands for"""
    counts = {}
    for name in names:
        folded = re.sub(r"\[\d+\]", "[*]", name)
        folded = re.sub(r"\.u_cell$", "", folded)
        counts[folded] = counts.get(folded, 0) + 1
    return sorted(counts.items())


def ns(value):
    return f"{float(value):.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True)
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=sign-off output folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.01, help="ns between sign-off's slack and the session's")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    signoff = dict(item.split("=", 1) for item in options.signoff)
    sessions = {}
    for path in options.session:
        session = read_session(path)
        sessions[(session["level"], session["mode"], session["corner"])] = session
        say(f"read {path}: {session['level']} {session['mode']} {session['corner']}, {len(session['clocks'])} clocks")
    for level, mode in EXPECTED_CLOCKS:
        for corner in CHECK_OF_CORNER:
            if (level, mode, corner) not in sessions:
                raise RecordError(f"no session of {level} in mode {mode} at the {corner} corner")

    layouts = {}
    for session in sessions.values():
        level = session["level"]
        if level not in signoff:
            raise RecordError(f"no sign-off folder given for {level}")
        if level not in layouts:
            layouts[level] = check_layout(session, signoff[level])
            say(f"{session['layout']} is the layout of sign-off's report for {level} ({layouts[level][0]})")

    lines = [
        ".. Generated by scripts/clock_tables.py (make records) from the sessions of scripts/clock_trees.tcl.",
        "   Do not edit: run make records again after the next sign-off run.",
        "",
        f"These tables were generated by ``make records`` from the {options.run}. "
        + " ".join(f"The {level} layout read is ``{session_layout}`` (SHA-256 {digest[:12]}, sign-off verdict {verdict})."
                   for level, (verdict, digest), session_layout in
                   [(level, layouts[level], next(s["layout"] for s in sessions.values() if s["level"] == level))
                    for level in sorted(layouts)]),
        "",
    ]

    # Tree structure and latencies, chip and shaper
    for level, title in (("iwana_dpp", "chip"), ("dpp_shaper", "shaper block")):
        structure = []
        delays = []
        details = []
        for mode in ("func", "shift"):
            if (level, mode, "slow") not in sessions:
                continue
            slow = sessions[(level, mode, "slow")]
            fast = sessions[(level, mode, "fast")]
            slacks, sinks = read_signoff_tsv(signoff[level], mode, corner_name(slow))
            for clock in EXPECTED_CLOCKS[(level, mode)]:
                tree = slow["clocks"][clock]
                other = fast["clocks"].get(clock)
                if other is None:
                    raise RecordError(f"{fast['path']}: no clock {clock}")
                for key in ("sinks", "buffers", "inverters", "gates", "muxes", "level_min", "level_max"):
                    if tree[key] != other[key]:
                        raise RecordError(f"{clock} in mode {mode}: {key} differs between the corners' sessions")
                if clock not in sinks and clock != "spi_block":
                    raise RecordError(f"sign-off's sta.tsv of {level} {mode} has no sinks of {clock}")
                kinds = []
                for key, one, many in (("latches", "latch", "latches"), ("memories", "memory", "memories"),
                                       ("blocks", "block", "blocks")):
                    if int(tree[key]) > 0:
                        kinds.append(f"{tree[key]} {one if tree[key] == '1' else many}")
                structure.append([clock, mode, tree["pad"].replace(".u_cell", ""), tree["root"], tree["sinks"],
                                  ", ".join(kinds), sinks.get(clock, "none"), tree["buffers"], tree["inverters"],
                                  tree["gates"], tree["muxes"],
                                  tree["level_min"] if tree["level_min"] == tree["level_max"]
                                  else f"{tree['level_min']} to {tree['level_max']}"])
                row = [clock, mode]
                for session in (slow, fast):
                    latency = session["latency"][clock]
                    row += [ns(latency["least"]), ns(latency["most"]), ns(latency["skew"])]
                row += [ns(slow["clocks"][clock]["spread"]), slow["skew"][clock]["setup"], fast["skew"][clock]["hold"]]
                delays.append(row)
                if clock in slow["blocks"]:
                    block_row = [f"{clock} registers", mode]
                    for session in (slow, fast):
                        tree_at = session["clocks"][clock]
                        block_row += [ns(tree_at["register_early"]), ns(tree_at["register_late"]),
                                      ns(float(tree_at["register_late"]) - float(tree_at["register_early"]))]
                    delays.append(block_row + ["", "", ""])
                    block_row = [f"{clock} at ``{slow['blocks'][clock]['pin']}``", mode]
                    for session in (slow, fast):
                        block = session["blocks"][clock]
                        block_row += [ns(block["early"]), ns(block["late"]), ""]
                    delays.append(block_row + ["", "", ""])
                for name, count in grouped(slow["gates"].get(clock, [])):
                    details.append([clock, mode, "clock gate", f"``{name}``", count])
                for name, cell, pin in sorted(slow["muxes"].get(clock, [])):
                    details.append([clock, mode, f"test mux, {pin} passing", f"``{name.replace('.u_cell', '')}``", 1])
        lines += table(["clock", "mode", "pad", "root net", "sinks", "of which", "sign-off sinks", "buffers",
                        "inverters", "gates", "muxes", "levels"], structure,
                       f"Clock trees of the {title}: pad, root and sinks")
        lines += table(["clock", "mode", "slow least", "slow most", "slow skew", "fast least", "fast most",
                        "fast skew", "spread, slow", "setup skew, slow", "hold skew, fast"], delays,
                       f"Insertion delay and skew of the {title}, ns")
        if details:
            lines += table(["clock", "mode", "cell", "instances", "count"], details,
                           f"Clock gates and test muxes of the {title} in each mode")

    # Memories
    for level, title in (("iwana_dpp", "chip"), ("dpp_shaper", "shaper block")):
        slow = sessions[(level, "func", "slow")]
        fast = sessions[(level, "func", "fast")]
        fast_memories = {memory["name"]: memory for memory in fast["memories"]}
        rows = []
        for memory in slow["memories"]:
            other = fast_memories.get(memory["name"])
            if other is None:
                raise RecordError(f"{fast['path']}: no memory {memory['name']}")
            rows.append([f"``{memory['name']}``", memory["clock_late"], other["clock_early"], memory["registers"],
                         f"{float(memory['skew_low']):+.3f} to {float(memory['skew_high']):+.3f}", memory["worst"],
                         f"{float(other['skew_low']):+.3f} to {float(other['skew_high']):+.3f}", other["worst"],
                         other["inputs_worst"]])
        lines += table(["memory", "clock pin, slow late", "clock pin, fast early", "read-data registers", "skew, slow",
                        "read setup slack, slow", "skew, fast", "read hold slack, fast", "input hold slack, fast"],
                       rows, f"Memories of the {title} (func mode), ns; skew is the registers' clock less the memory's")

    # Worst paths against sign-off's own lists
    for mode in ("func", "shift"):
        for corner, side, delay in (("slow", "setup", "max"), ("fast", "hold", "min")):
            session = sessions[("iwana_dpp", mode, corner)]
            name = corner_name(session)
            slacks, _ = read_signoff_tsv(signoff["iwana_dpp"], mode, name)
            report = read_signoff_report(Path(signoff["iwana_dpp"]) / "timing" / mode / name / f"{side}.rpt")
            worst = sorted(slacks[delay], key=lambda row: row["slack"])[:options.paths]
            if len(worst) < options.paths:
                raise RecordError(f"sign-off's sta.tsv of {mode} {name} holds {len(worst)} {side} endpoints")
            paths_file = session["paths"]["file"]
            if not paths_file.is_file():
                raise RecordError(f"{paths_file} is missing")
            checks = json.loads(paths_file.read_text()).get("checks", [])
            by_end = {}
            for check in checks:
                by_end.setdefault(check["endpoint"], check)
            rows = []
            for rank, item in enumerate(worst, 1):
                end = item["end"]
                check = by_end.get(end)
                if check is None:
                    raise RecordError(f"sign-off's {rank}. worst {side} endpoint {end} ({mode} {name}) is not among the session's paths")
                figures = path_figures(check)
                own = check["slack"] * 1e9
                if abs(own - item["slack"]) > options.tolerance:
                    raise RecordError(f"{end}: the session's slack {own:.4f} ns differs from sign-off's {item['slack']:.4f} ns "
                                      f"by more than {options.tolerance} ns")
                in_report = pin_owner(end) in report or end in report
                rows.append([rank, f"{item['slack']:.3f}", f"{own:.3f}", check["path_group"], limit_of(check, figures, side),
                             f"``{pin_owner(item['start'])}``", f"``{end}``",
                             "port" if figures["launch"] is None else f"{figures['launch']:.3f}",
                             "port" if figures["capture"] is None else f"{figures['capture']:.3f}",
                             f"{figures['data']:.3f}", figures["cells"], "yes" if in_report else "no"])
            lines += table(["rank", "slack", "session slack", "group", "check", "start", "end", "launch latency",
                            "capture latency",
                            "data path", "cells", "in sign-off's report"], rows,
                           f"Ten worst {side} paths in mode {mode} at the {corner} corner, ns")
            say(f"{mode} {side}: worst {worst[0]['slack']:.3f} ns at {worst[0]['end']}, "
                f"{sum(1 for row in rows if row[-1] == 'yes')} of {len(rows)} in sign-off's {side}.rpt")

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    say(f"wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        say(f"ERROR {error}")
        say("FAIL (the tables could not be made)")
        sys.exit(1)
