#!/usr/bin/env python3
# Clock gates and clock wires of a layout

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_mux2_", "sg13g2_IOPad")
GATES = re.compile(r"sg13g2_s?lgcp_")
FLOPS = re.compile(r"sg13g2_s?df")
SKIPPED = ("sg13g2_antenna", "bondpad_")
OUTPUTS = {"X", "Y", "GCLK", "p2c"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"tree geometry: {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    return Path(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:8]


# Cell sizes of the LEF macros, in um
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = need(path).read_text()
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(2), re.M)
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CannotRun(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


# Statements of one DEF section, each up to its semicolon
def statements(lines, end):
    parts = []
    for line in lines:
        if line.startswith(end):
            if parts:
                raise CannotRun(f"a statement before '{end}' has no semicolon")
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts).replace("\\", "")
            parts = []
    raise CannotRun(f"the file ends before '{end}'")


# Wire length per layer and via count of a net's routing, in DEF units
def measure_routes(words):
    length = defaultdict(int)
    vias = 0
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            layer = None
            if keyword in ROUTE_KEYWORDS:
                layer, last = words[index + 2], None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            if len(point) < 2:
                raise CannotRun(f"unparsed point ( {' '.join(point)} )")
            x = last[0] if point[0] == "*" and last else int(point[0])
            y = last[1] if point[1] == "*" and last else int(point[1])
            if last:
                length[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            point = words[index + 2:close]
            last = (int(point[0]), int(point[1]))
            index = close + 1
        elif word == ";":
            index += 1
        else:
            vias += 1
            index += 1
    return length, vias


# Placement of every component and the pins of every net; the wiring only
# for clock nets
def read_def(path):
    say(f"reading {path}")
    scale = None
    places = {}
    nets = {}
    found_components = found_nets = False
    with open(need(path)) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                found_components = True
                for statement in statements(lines, "END COMPONENTS"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if not found:
                        if "+ UNPLACED" in statement:
                            raise CannotRun(f"{path}: {statement.split()[1]} is not placed")
                        raise CannotRun(f"{path}: unparsed component '{statement[:80]}'")
                    name, master, x, y, orient = found.groups()
                    places[name] = (master, int(x), int(y), orient)
            elif line.startswith(("NETS ", "SPECIALNETS ")):
                special = line.startswith("SPECIALNETS")
                found_nets |= not special
                for statement in statements(lines, "END SPECIALNETS" if special else "END NETS"):
                    words = statement.replace("(", " ( ").replace(")", " ) ").split()
                    if len(words) < 2 or words[0] != "-":
                        raise CannotRun(f"{path}: unparsed net '{statement[:80]}'")
                    head = statement.split("+", 1)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    # Supply nets and their wiring are of no use here, but the
                    # placed layout holds the pads' nets among the special ones
                    if special:
                        if ("PIN", words[1]) in pins and words[1] not in nets:
                            nets[words[1]] = {"pins": pins, "clock": False}
                        continue
                    net = {"pins": pins, "clock": "+ USE CLOCK" in statement}
                    if net["clock"]:
                        net["length"], net["vias"] = measure_routes(words)
                    nets[words[1]] = net
    if scale is None:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    if not found_components or not places:
        raise CannotRun(f"{path} has no COMPONENTS")
    if not found_nets or not nets:
        raise CannotRun(f"{path} has no NETS")
    say(f"{len(places)} components and {len(nets)} nets at {scale} units per um")
    return scale, places, nets


# Nets of a clock from its port: each with its driver and its loads, and
# every sink (a pin that does not pass the clock on) with the gate above it
def trace_clock(port, places, nets):
    net_of = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            net_of[pin] = name
    start = net_of.get(("PIN", port))
    if start is None:
        raise CannotRun(f"no net reaches the port {port}")
    tree = {}
    sinks = []
    frontier = [(start, None, None)]
    while frontier:
        name, driver, gate = frontier.pop()
        if name in tree:
            continue
        tree[name] = {"driver": driver, "sinks": 0}
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN" or (instance, pin) == driver:
                continue
            if instance not in places:
                raise CannotRun(f"{instance} on net {name} is not a component")
            master = places[instance][0]
            if master.startswith(SKIPPED):
                continue
            if master.startswith(PASSING) or GATES.match(master):
                below = instance if GATES.match(master) else gate
                for output in OUTPUTS:
                    if (instance, output) in net_of:
                        frontier.append((net_of[(instance, output)], (instance, output), below))
            else:
                tree[name]["sinks"] += 1
                sinks.append((instance, pin, gate))
    if not sinks:
        raise CannotRun(f"the clock of port {port} reaches no sink")
    return tree, sinks


def centre(places, sizes, scale, instance):
    master, x, y, orient = places[instance]
    if master not in sizes:
        raise CannotRun(f"no size for {master} in the LEF files")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale + width / 2, y / scale + height / 2


# Distance of every clock gate from the middle of its flip-flops, along x
# plus along y as a wire runs. Scan lockup latches hang on some gated
# subtrees in the routed layouts but not in the placed one, so they are left out.
def gate_distances(layout, sizes, port):
    scale, places, nets = layout
    tree, sinks = trace_clock(port, places, nets)
    registers = defaultdict(dict)
    for instance, pin, gate in sinks:
        if gate is not None and pin == "CLK" and FLOPS.match(places[instance][0]):
            registers[gate][instance] = centre(places, sizes, scale, instance)
    gates = [name for name, place in places.items() if GATES.match(place[0])]
    missing = [name for name in gates if name not in registers]
    if not gates or missing:
        raise CannotRun(f"{len(missing)} of {len(gates)} clock gates drive no flip-flop of {port}")
    result = {}
    for gate, flops in registers.items():
        points = list(flops.values())
        middle = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        place = centre(places, sizes, scale, gate)
        result[gate] = {"flops": set(flops), "distance": abs(place[0] - middle[0]) + abs(place[1] - middle[1])}
    return result


# Units of the SPEF and the total resistance and capacitance of the nets
# asked for, in ohm and fF
def read_spef(path, wanted):
    say(f"reading {path}")
    units = {}
    mapping = {}
    totals = {}
    current = None
    section = None
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT"):
                scales = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
                if len(words) != 3 or words[2].upper() not in scales:
                    raise CannotRun(f"{path}:{number}: unparsed unit '{line.strip()}'")
                units[words[0]] = float(words[1]) * scales[words[2].upper()]
            elif section == "map" and len(words) == 2 and words[0][1:].isdigit():
                mapping[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                name = mapping.get(words[1], words[1].replace("\\", ""))
                current = name if name in wanted else None
                if current:
                    totals[current] = [0.0, float(words[2]), 0]
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif section == "res" and current:
                if len(words) != 4:
                    raise CannotRun(f"{path}:{number}: unparsed resistor '{line.strip()}'")
                totals[current][0] += float(words[3])
                totals[current][2] += 1
    if len(units) != 2:
        raise CannotRun(f"{path} has no *C_UNIT or *R_UNIT")
    missing = sorted(set(wanted) - set(totals))
    if missing:
        raise CannotRun(f"{len(missing)} of {len(wanted)} clock nets have no parasitics in {path}, such as {missing[0]}")
    return {name: (ohms * units["*R_UNIT"], farads * units["*C_UNIT"], resistors)
            for name, (ohms, farads, resistors) in totals.items()}


# Resistance and capacitance per um of the clock's trunks and leaves
def wire_figures(layout, spef, port):
    scale, places, nets = layout
    tree, sinks = trace_clock(port, places, nets)
    # The port's own net is the pad ring's, so the tree starts at the pad
    routed = {name: info for name, info in tree.items() if info["driver"] is not None}
    for name in routed:
        if not nets[name]["clock"]:
            raise CannotRun(f"net {name} of the {port} tree is not a clock net")
    parasitics = read_spef(spef, routed)
    groups = {}
    for name, info in routed.items():
        kind = "leaves" if info["sinks"] else "trunks"
        group = groups.setdefault(kind, {"nets": 0, "length": defaultdict(float), "vias": 0, "ohms": 0.0, "farads": 0.0})
        ohms, farads, resistors = parasitics[name]
        if not resistors:
            raise CannotRun(f"net {name} has no resistor in {spef}")
        group["nets"] += 1
        group["vias"] += nets[name]["vias"]
        group["ohms"] += ohms
        group["farads"] += farads
        for layer, length in nets[name]["length"].items():
            group["length"][layer] += length / scale
    for kind in ("trunks", "leaves"):
        if kind not in groups or not sum(groups[kind]["length"].values()):
            raise CannotRun(f"the {port} tree has no routed {kind}")
    return groups


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gates", nargs=2, action="append", required=True, metavar=("LABEL", "DEF"),
                        help="a layout whose clock gates are measured, the placed one first")
    parser.add_argument("--wires", nargs=3, action="append", required=True, metavar=("LABEL", "DEF", "SPEF"),
                        help="a routed DEF and the SPEF extracted from it")
    parser.add_argument("--command", required=True, help="the command that writes the table")
    parser.add_argument("--runs", required=True, help="the runs that made the layouts, for the header")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    output = Path(args.out)
    output.unlink(missing_ok=True)
    layouts = {}

    def layout_of(path):
        key = Path(path).resolve()
        if key not in layouts:
            layouts[key] = read_def(path)
        return layouts[key]

    try:
        for path in args.lef + [gates[1] for gates in args.gates] + [path for wire in args.wires for path in wire[1:]]:
            need(path)
        sizes = read_sizes(args.lef)

        # Gates in each layout, which must drive the same flip-flops in all
        gates = []
        for label, def_path in args.gates:
            gates.append((label, def_path, gate_distances(layout_of(def_path), sizes, args.port)))
        first = gates[0][2]
        for label, def_path, found in gates[1:]:
            if set(found) != set(first):
                raise CannotRun(f"{def_path} has other clock gates than {gates[0][1]}")
            for gate in found:
                if found[gate]["flops"] != first[gate]["flops"]:
                    raise CannotRun(f"{gate} drives other flip-flops in {def_path} than in {gates[0][1]}")

        # Wires of each layout
        wires = []
        for label, def_path, spef_path in args.wires:
            wires.append((label, def_path, spef_path, wire_figures(layout_of(def_path), spef_path, args.port)))
    except (CannotRun, OSError, ValueError, IndexError) as error:
        say(f"ERROR {error}")
        say("FAIL (the table could not be made)")
        return 1

    # Gates
    for label, def_path, found in gates:
        distances = sorted(info["distance"] for info in found.values())
        near = sum(distance <= 50 for distance in distances)
        say(f"{label}: {len(found)} clock gates {distances[0]:.0f} to {distances[-1]:.0f} um from their flip-flops' middle, "
            f"{near} of them within 50 um")
    order = gates[1][2] if len(gates) > 1 else first
    rows = []
    for gate in sorted(first, key=lambda name: (-order[name]["distance"], name)):
        rows.append([f"``{gate.removesuffix('.u_cell')}``", len(first[gate]["flops"])] +
                    [f"{found[gate]['distance']:.0f}" for label, def_path, found in gates])

    lines = [f".. Generated by scripts/tree_geometry.py ({args.command}); do not edit.", "",
             args.title, "=" * len(args.title), "",
             textwrap.fill(f"``{args.command}`` wrote these tables. The script follows the ``{args.port}`` "
                           "tree from the port through the pad, buffers, inverters, muxes and clock gates "
                           f"down to the pins that take the clock, in these layouts of {args.runs}:", 74), ""]
    for label, def_path, found in gates:
        lines.append(f"* {label}: DEF ``{def_path}`` (SHA-256 ``{digest(def_path)}``)")
    for label, def_path, spef_path, groups in wires:
        lines.append(f"* {label}: DEF ``{def_path}`` (SHA-256 ``{digest(def_path)}``) "
                     f"and the SPEF extracted from it, ``{spef_path}`` (``{digest(spef_path)}``)")
    lines += ["", "", "Clock gates", "-----------", "",
              "Distance in um from the middle of each clock gate to the middle of the",
              "flip-flops below it, along x plus along y:", ""]
    lines += table(["gate", "flip-flops"] + [label for label, def_path, found in gates], rows)

    # Wires
    lines += ["", "", "Clock wires", "-----------", "",
              "Trunks drive only buffers, inverters, muxes and clock gates, and leaves",
              "reach flip-flops, latches, memories or blocks. Resistance is the sum of",
              "the SPEF's resistors, vias included, and capacitance its total of each",
              "net, coupling included, both divided by the routed length:", ""]
    rows = []
    for label, def_path, spef_path, groups in wires:
        for kind in ("trunks", "leaves"):
            group = groups[kind]
            length = sum(group["length"].values())
            layers = sorted(group["length"].items(), key=lambda item: -item[1])
            shares = ", ".join(f"{layer} {100 * value / length:.0f}%" for layer, value in layers if value / length >= 0.05)
            row = [label, kind, group["nets"], f"{length:,.0f}", f"{100 * group['vias'] / length:.1f}",
                   f"{group['ohms'] / length:.2f}", f"{group['farads'] / length:.3f}", shares]
            rows.append(row)
            say(f"{label}, {kind}: {row[2]} nets, {row[3]} um, {row[4]} vias per 100 um, "
                f"{row[5]} ohm/um, {row[6]} fF/um, {shares}")
    lines += table(["layout", "wires", "nets", "length, um", "vias per 100 um", "ohm/um", "fF/um", "length by layer"], rows)
    output.write_text("\n".join(lines) + "\n")
    say(f"PASS wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
