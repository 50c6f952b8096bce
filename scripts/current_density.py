#!/usr/bin/env python3
# Current density of the supply grid

import argparse
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"current: {text}", flush=True)


# Read the layers, their limits and the vias of the technology LEF
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.S | re.M)
    layers, order, vias = {}, [], {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layer = {"name": match.group(1), "type": None, "width": None, "limit": None}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layer["limit"] = dc_limit(words[2:])
            elif words[0] == "TABLEENTRIES" and isinstance(layer["limit"], dict):
                layer["limit"]["entries"] = [float(value) for value in words[1:]]
        layers[layer["name"]] = layer
        order.append(layer["name"])
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        cuts, current = {}, None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words and words[0] == "LAYER":
                current = words[1]
            elif words and words[0] in ("RECT", "POLYGON") and layers.get(current, {}).get("type") == "CUT":
                cuts[current] = cuts.get(current, 0) + 1
        vias[match.group(1)] = {"name": match.group(1), "cuts": cuts}
    return layers, order, vias


# Read the pins of the cells, pads and macros: their shapes by pin, in the
# macro's own coordinates, with its size. Any pin counts that the DEF joins
# to a supply net, so a bond pad's signal pin counts too
def read_cell_lef(path, macros):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    count = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            raise CannotRun(f"{path}: macro {match.group(1)} has no SIZE")
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            shapes, layer = [], None
            for statement in pin.group(2).split(";"):
                words = statement.split()
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    continue
                shape = [word for word in ("RECT", "POLYGON") if word in words]
                if shape and layer is not None:
                    values = [float(value) for value in words[words.index(shape[0]) + 1:]
                              if re.fullmatch(r"-?[\d.]+", value)]
                    if len(values) < 4 or len(values) % 2:
                        raise CannotRun(f"{path}: a {shape[0]} of {match.group(1)}/{pin.group(1)} cannot be read")
                    xs, ys = values[0::2], values[1::2]
                    shapes.append((layer, min(xs) + shift[0], min(ys) + shift[1],
                                   max(xs) + shift[0], max(ys) + shift[1]))
            pins[pin.group(1)] = shapes
        macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
        count += 1
    if not count:
        raise CannotRun(f"{path} holds no MACRO")
    return macros


# A macro's point placed with the DEF's orientation, its box's lower left at (px, py)
def place_point(x, y, width, height, orient, px, py):
    placed = {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
              "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}
    if orient not in placed:
        raise CannotRun(f"orientation {orient} cannot be read")
    return placed[orient][0] + px, placed[orient][1] + py


# The pin shapes of the cells that each supply net joins, as boxes in microns
def pin_shapes(text, scale, macros, connections):
    components = {}
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                components[words[1]] = (words[2], float(words[index + 2]) / scale,
                                        float(words[index + 3]) / scale, words[index + 5])
                break
    missing = sorted({master for master, _, _, _ in components.values() if master not in macros})
    boxes = {}
    for net, pairs in connections.items():
        found = []
        for instance, pin in pairs:
            names = components if instance == "*" else [instance]
            for name in names:
                if name not in components:
                    continue
                master, px, py, orient = components[name]
                if master not in macros or pin not in macros[master]["pins"]:
                    continue
                width, height = macros[master]["size"]
                for layer, x0, y0, x1, y1 in macros[master]["pins"][pin]:
                    ax, ay = place_point(x0, y0, width, height, orient, px, py)
                    bx, by = place_point(x1, y1, width, height, orient, px, py)
                    found.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        boxes[net] = found
    return boxes, missing


# A single density, or a table by width (metal) or cut area (via)
def dc_limit(words):
    if words[0] in ("WIDTH", "CUTAREA"):
        return {"by": words[0], "keys": [float(value) for value in words[1:]], "entries": []}
    return float(words[0])


def limit_for(layer, size):
    limit = layer["limit"]
    if not isinstance(limit, dict):
        return limit
    if len(limit["keys"]) != len(limit["entries"]) or not limit["keys"]:
        raise CannotRun(f"the DCCURRENTDENSITY table of {layer['name']} cannot be read")
    chosen = limit["entries"][0]
    for key, entry in zip(limit["keys"], limit["entries"]):
        if size + 1e-9 >= key:
            chosen = entry
    return chosen


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return [statement.split() for statement in match.group(1).split(";")] if match else []


# Read the supply wires and vias of the DEF, by net
def read_def(path, layers, lef_vias):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    cuts = {name: (sum(via["cuts"].values()), next(iter(via["cuts"]), None)) for name, via in lef_vias.items()}
    for words in def_section(text, "VIAS"):
        if words and words[0] == "-":
            cuts[words[1]] = def_via_cuts(words, layers)
    nets, connections = {}, {}
    for words in def_section(text, "SPECIALNETS"):
        if words and words[0] == "-":
            nets[words[1]] = net_shapes(words, scale, cuts)
            pairs, index = [], 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                if words[index + 1] != "PIN":
                    pairs.append((words[index + 1], words[index + 2]))
                index += 4
            connections[words[1]] = pairs
    return nets, connections, text, scale


def def_via_cuts(words, layers):
    if "ROWCOL" in words:
        index = words.index("ROWCOL")
        rows, columns = int(words[index + 1]), int(words[index + 2])
    else:
        rows, columns = 1, 1
    if "LAYERS" in words:
        return rows * columns, words[words.index("LAYERS") + 2]
    count, cut_layer = 0, None
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON") and layers.get(words[index + 1], {}).get("type") == "CUT":
            count += 1
            cut_layer = words[index + 1]
    return max(count, 1), cut_layer


# Wires as (layer, width, x0, y0, x1, y1) and vias as (cut layer, x, y, cuts), in microns
def net_shapes(words, scale, cuts):
    wires, vias = [], []
    layer, width, last = None, 0.0, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            step = 2 if word == "SHIELD" else 1
            layer = words[index + step]
            width = float(words[index + step + 1]) / scale
            last = None
            index += step + 2
            continue
        if word == "(" and layer is not None:
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else float(x) / scale
            y = last[1] if y == "*" else float(y) / scale
            end = words.index(")", index)
            if last is not None and width > 0:
                wires.append((layer, width, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
            if index < len(words) and words[index] in cuts:
                count, cut_layer = cuts[words[index]]
                columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    columns, rows = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = float(words[index + 6]) / scale, float(words[index + 7]) / scale
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        vias.append((cut_layer, x + column * step_x, y + row * step_y, count))
                index += 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
            layer_name = words[index + 2]
            x0, y0, x1, y1 = (float(words[index + offset]) / scale for offset in (4, 5, 8, 9))
            if abs(x1 - x0) >= abs(y1 - y0):
                wires.append((layer_name, abs(y1 - y0), min(x0, x1), (y0 + y1) / 2, max(x0, x1), (y0 + y1) / 2))
            else:
                wires.append((layer_name, abs(x1 - x0), (x0 + x1) / 2, min(y0, y1), (x0 + x1) / 2, max(y0, y1)))
            index += 11
            continue
        index += 1
    return wires, vias


BUCKET = 10.0


def buckets(x0, y0, x1, y1):
    for bx in range(math.floor(min(x0, x1) / BUCKET), math.floor(max(x0, x1) / BUCKET) + 1):
        for by in range(math.floor(min(y0, y1) / BUCKET), math.floor(max(y0, y1) / BUCKET) + 1):
            yield bx, by


def index_shapes(wires, vias):
    wire_index, via_index = {}, {}
    for wire in wires:
        layer, width, x0, y0, x1, y1 = wire
        half = width / 2
        for key in buckets(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half):
            wire_index.setdefault((layer,) + key, []).append(wire)
    for via in vias:
        for key in buckets(via[1], via[2], via[1], via[2]):
            via_index.setdefault((via[0],) + key, []).append(via)
    return wire_index, via_index


def covers(wire, x, y):
    _, width, x0, y0, x1, y1 = wire
    half = width / 2 + 1e-3
    return min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - half <= y <= max(y0, y1) + half


def width_of(wire_index, layer, x0, y0, x1, y1):
    found = [wire for wire in wire_index.get((layer, math.floor(x0 / BUCKET), math.floor(y0 / BUCKET)), [])
             if covers(wire, x0, y0) and covers(wire, x1, y1)]
    return max((wire[1] for wire in found), default=None)


def index_boxes(boxes):
    box_index = {}
    for box in boxes:
        for key in buckets(box[1], box[2], box[3], box[4]):
            box_index.setdefault((box[0],) + key, []).append(box)
    return box_index


# The width across a segment of the supply's metal that it runs in, from
# the net's wires and the pin shapes of the cells that it joins: at points
# along the segment, the widest shape that holds the point, and the
# narrowest of those along it; None where a point lies in no shape
def width_from_boxes(box_index, layer, x0, y0, x1, y1):
    length = math.hypot(x1 - x0, y1 - y0)
    steps = max(1, math.ceil(length / 2.0))
    upright = abs(y1 - y0) > abs(x1 - x0)
    narrowest = None
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        widest = None
        for box in box_index.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), []):
            if box[1] - 1e-3 <= x <= box[3] + 1e-3 and box[2] - 1e-3 <= y <= box[4] + 1e-3:
                across = box[3] - box[1] if upright else box[4] - box[2]
                if length == 0:
                    across = min(box[3] - box[1], box[4] - box[2])
                widest = across if widest is None else max(widest, across)
        if widest is None:
            return None
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def wire_boxes(wires):
    boxes = []
    for layer, width, x0, y0, x1, y1 in wires:
        half = width / 2
        boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def distance_to_segment(px, py, x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - x0) * dx + (py - y0) * dy) / length))
    return math.hypot(px - x0 - t * dx, py - y0 - t * dy)


def via_near(via_index, cut_layer, x0, y0, x1, y1, tolerance):
    near = []
    for key in buckets(min(x0, x1) - tolerance, min(y0, y1) - tolerance, max(x0, x1) + tolerance,
                       max(y0, y1) + tolerance):
        for via in via_index.get((cut_layer,) + key, []):
            gap = distance_to_segment(via[1], via[2], x0, y0, x1, y1)
            if gap <= tolerance:
                near.append((gap, via))
    return min(near)[1] if near else None


def read_rows(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise CannotRun(f"{path} cannot be read: {error.strerror}")
    if not rows or [cell.strip() for cell in rows[0]] != HEADER:
        raise CannotRun(f"{path} does not start with the header {','.join(HEADER)}")
    if len(rows) < 2:
        raise CannotRun(f"{path} holds no segment")
    parsed = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            parsed.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                           float(row[6])))
        except (IndexError, ValueError):
            raise CannotRun(f"{path} line {number} cannot be read: {','.join(row)}")
    return parsed


# Judge each segment and via of one net
def judge_net(path, net, shapes, pins, layers, order, tolerance):
    wires, vias = shapes
    wire_index, via_index = index_shapes(wires, vias)
    box_index = index_boxes(wire_boxes(wires) + pins)
    results, unknown_widths, unknown_vias, pin_widths = [], 0, 0, 0
    for layer0, x0, y0, layer1, x1, y1, amperes in read_rows(path):
        for layer in (layer0, layer1):
            if layer not in layers:
                raise CannotRun(f"{path} names layer {layer}, which the technology LEF lacks")
        milliamps = abs(amperes) * 1e3
        if layer0 == layer1:
            layer = layers[layer0]
            if layer["limit"] is None:
                raise CannotRun(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
            width = width_of(wire_index, layer0, x0, y0, x1, y1)
            source = ""
            if width is None and pins:
                width = width_from_boxes(box_index, layer0, x0, y0, x1, y1)
                if width is not None:
                    pin_widths += 1
                    source = " (in the pin shapes of the cells it joins)"
            known = width is not None
            if not known:
                width = layer["width"]
                unknown_widths += 1
            if not width:
                raise CannotRun(f"no width is known for {layer0}")
            limit = limit_for(layer, width) * width
            what = f"{layer0} segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide" + \
                (source if known else " (not among the net's wires or pin shapes, minimum width taken)")
        else:
            low, high = sorted((order.index(layer0), order.index(layer1)))
            between = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
            if len(between) != 1:
                raise CannotRun(f"no single cut layer lies between {layer0} and {layer1}")
            cut = layers[between[0]]
            if cut["limit"] is None:
                raise CannotRun(f"the technology LEF gives {cut['name']} no DCCURRENTDENSITY")
            via = via_near(via_index, cut["name"], x0, y0, x1, y1, tolerance)
            count = via[3] if via else 1
            if not via:
                unknown_vias += 1
            where = (via[1], via[2]) if via else (x1, y1)
            limit = limit_for(cut, count) * count
            what = f"{cut['name']} via at ({where[0]:g}, {where[1]:g}), {count} cut{'s' if count > 1 else ''}" + \
                ("" if via else " (not among the net's vias, one cut taken)")
        results.append((milliamps / limit, milliamps, limit, what))
    return results, unknown_widths, unknown_vias, pin_widths


def main():
    parser = argparse.ArgumentParser(description="Judge the supply currents of the static drop run against the "
                                     "technology LEF's DC current density limits.")
    parser.add_argument("csv", nargs="+", help="NET.current.csv files, or folders that hold them")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="LEF of cells, pads or macros whose supply pin shapes carry current (repeatable)")
    parser.add_argument("--worst", type=int, default=5, help="segments and vias to print per net")
    parser.add_argument("--tolerance", type=float, default=2.0, help="um between a via row's nodes and its via")
    options = parser.parse_args()

    try:
        files = []
        for name in options.csv:
            path = Path(name)
            if path.is_dir():
                found = sorted(path.glob("*.current.csv"))
                if not found:
                    raise CannotRun(f"{path} holds no *.current.csv")
                files.extend(found)
            else:
                files.append(path)
        for path in [Path(options.lef), Path(options.def_file)] + [Path(name) for name in options.cell_lef] + files:
            if not path.is_file():
                raise CannotRun(f"{path} is missing")

        say(f"reading {options.lef}")
        layers, order, lef_vias = read_lef(options.lef)
        limited = [name for name in order if layers[name]["limit"] is not None]
        if not limited:
            raise CannotRun(f"{options.lef} gives no DCCURRENTDENSITY")
        say("limits: " + ", ".join(
            f"{name} {layers[name]['limit']} mA/{'cut' if layers[name]['type'] == 'CUT' else 'um'}"
            for name in limited if not isinstance(layers[name]["limit"], dict)))
        say(f"reading {options.def_file}")
        nets, connections, text, scale = read_def(options.def_file, layers, lef_vias)
        macros = {}
        for name in options.cell_lef:
            say(f"reading {name}")
            read_cell_lef(name, macros)
        pins, missing = ({}, [])
        if macros:
            pins, missing = pin_shapes(text, scale, macros, connections)
            if missing:
                raise CannotRun(f"no LEF given for {len(missing)} masters of the DEF: {', '.join(missing[:10])}")

        failed = 0
        for path in files:
            net = path.name.removesuffix(".current.csv")
            if net not in nets:
                raise CannotRun(f"{options.def_file} has no special net {net} for {path}")
            wires, vias = nets[net]
            say(f"{net}: {path}, {len(wires)} wires and {len(vias)} vias in the DEF, "
                f"{len(pins.get(net, []))} pin shapes of cells")
            results, unknown_widths, unknown_vias, pin_widths = judge_net(path, net, nets[net], pins.get(net, []),
                                                                          layers, order, options.tolerance)
            results.sort(key=lambda result: result[0], reverse=True)
            over = [result for result in results if result[0] > 1.0]
            say(f"{net}: {len(results)} segments and vias, {len(over)} over the limit, worst at "
                f"{100 * results[0][0]:.1f}% of its limit")
            if pin_widths:
                say(f"{net}: {pin_widths} segments judged by the width of the cells' pin shapes that hold them")
            if unknown_widths or unknown_vias:
                say(f"{net}: {unknown_widths} segments judged at the layer's minimum width and "
                    f"{unknown_vias} vias as one cut, since neither the DEF nor a cell's pin has "
                    f"that wire or via of the net")
                known = [result for result in results if "taken)" not in result[3]]
                if known:
                    say(f"{net}: worst among the shapes of known width at {100 * known[0][0]:.1f}%, {known[0][3]}")
            for share, milliamps, limit, what in results[:max(options.worst, len(over[:20]))]:
                verdict = "FAIL" if share > 1.0 else "ok"
                say(f"  {verdict:4} {milliamps:.4g} mA of {limit:.4g} mA ({100 * share:.1f}%), {what}")
            failed += len(over)
    except CannotRun as error:
        say(f"ERROR {error}")
        say("FAIL (the check could not run)")
        return 1

    if failed:
        say(f"FAIL {failed} segments or vias over their DC current limit")
        return 1
    say(f"PASS every segment and via of {len(files)} net{'s' if len(files) > 1 else ''} within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
