#!/usr/bin/env python3
# Current density of the clock nets

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def say(text):
    print(f"clock current: {text}", flush=True)


# Routing and cut layers of the technology LEF: default width and average
# current limit (mA per um of width, or per cut)
def read_tech(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layer = {"type": None, "width": None, "limit": None}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "TYPE":
                layer["type"] = words[1]
            elif len(words) == 2 and words[0] == "WIDTH":
                layer["width"] = float(words[1])
            elif len(words) == 3 and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layer["limit"] = float(words[2])
        layers[match.group(1)] = layer
    if not any(layer["limit"] for layer in layers.values()):
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY")
    return layers


# Input pin capacitance of every cell in the Liberty files, in pF, and
# their output pins
def read_liberty(paths):
    pins = {}
    outputs = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs.add((cell, pin))
            found = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
            if found and cell and pin:
                pins[(cell, pin)] = max(pins.get((cell, pin), 0.0), float(found.group(1)))
    if not pins:
        raise CannotRun("no pin capacitance in the Liberty files")
    return pins, outputs


# Clock nets of the DEF: their pins, the layers their wires use and their rule
def read_def(path):
    text = Path(path).read_text()
    scale = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not scale:
        raise CannotRun(f"{path} has no UNITS")
    rules = {}
    block = re.search(r"^NONDEFAULTRULES\b.*?^END NONDEFAULTRULES", text, re.S | re.M)
    for statement in (block.group(0).split(";") if block else []):
        words = statement.split()
        if "-" in words:
            name = words[words.index("-") + 1]
            rules[name] = {}
            words = words[words.index("-") + 2:]
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                rules[name][words[index + 1]] = float(words[index + 3]) / int(scale.group(1))
    masters = {}
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[found.group(1)] = found.group(2)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no NETS")
    for statement in section.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        words = statement.split()
        name = words[1]
        head = statement.split("+ ROUTED")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        vias = set()
        for found in re.finditer(r"\)\s+([A-Za-z]\w*)\b", statement):
            if found.group(1) not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                vias.add(found.group(1))
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "layers": layers, "vias": vias}
    if not nets:
        raise CannotRun(f"{path} has no clock net")
    return nets, masters, rules


# Total wire capacitance of each net in the SPEF, in pF
def read_spef(path, names):
    unit = None
    mapping = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2:
                key, value = line.split()
                mapping[key] = value
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[mapping.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if unit is None:
        raise CannotRun(f"{path} has no *C_UNIT")
    missing = [name for name in names if name.replace("\\", "") not in caps]
    if missing:
        raise CannotRun(f"{len(missing)} clock nets have no parasitics in {path}, such as {missing[0]}")
    return {name: caps[name.replace("\\", "")] * unit for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--voltage", type=float, required=True, help="V")
    parser.add_argument("--report", type=int, default=5)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.spef, args.tech_lef] + args.liberty:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        layers = read_tech(args.tech_lef)
        pins, outputs = read_liberty(args.liberty)
        nets, masters, rules = read_def(args.def_file)
        caps = read_spef(args.spef, nets)
    except CannotRun as error:
        say(f"ERROR {error}")
        say("FAIL (the check could not run)")
        return 1

    # Each edge charges the whole net through the driver's wire and first
    # via, so the average current is C V f over every segment that carries
    # it; held against the narrowest layer and a single cut
    results = []
    unread = set()
    for name, net in nets.items():
        load = 0.0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if (master, pin) in outputs:
                continue
            if (master, pin) in pins:
                load += pins[(master, pin)]
            elif master is not None and not master.startswith("sg13g2_antenna"):
                unread.add(f"{master}/{pin}")
        current = (caps[name] + load) * 1e-12 * args.voltage / (args.period * 1e-9) * 1e3
        limits = []
        for layer in net["layers"]:
            info = layers.get(layer)
            if not info or info["type"] != "ROUTING" or info["limit"] is None:
                continue
            width = rules.get(net["rule"], {}).get(layer) or info["width"]
            limits.append((info["limit"] * width, layer))
        for layer, info in layers.items():
            if info["type"] == "CUT" and info["limit"] is not None and any(via.lower().startswith(layer.lower()) for via in net["vias"]):
                limits.append((info["limit"], layer))
        if not limits:
            continue
        limit, layer = min(limits)
        results.append((current / limit, current, limit, layer, name, net["rule"] or "default"))
    if unread:
        say(f"ERROR no capacitance for {len(unread)} pins, such as {sorted(unread)[0]}")
        say("FAIL (the check could not run)")
        return 1
    if not results:
        say("FAIL no clock net could be judged")
        return 1

    results.sort(reverse=True)
    ruled = sum(1 for result in results if result[5] != "default")
    say(f"{len(results)} clock nets, {ruled} of them under a routing rule, at {args.voltage} V and {args.period} ns")
    for ratio, current, limit, layer, name, rule in results[:args.report]:
        say(f"{name}: {current:.3f} mA against {limit:.3f} mA on {layer} ({rule} rule), {100 * ratio:.1f}% of the limit")
    failed = [result for result in results if result[0] > 1.0]
    for ratio, current, limit, layer, name, rule in failed:
        say(f"FAIL {current:.3f} mA of {limit:.3f} mA on {layer} in {name}")
    if failed:
        say(f"FAIL {len(failed)} clock nets over the limit")
        return 1
    say(f"PASS worst {100 * results[0][0]:.1f}% of the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
