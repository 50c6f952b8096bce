#!/usr/bin/env python3
# Abstract and layout read back together

import argparse
import collections
import csv
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report  # noqa: E402

BOND_PAD = "bondpad_70x70"
SEAL_RING = "sealring"
BANK_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
COEF_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BLOCK = "dpp_shaper"
# Pin text of the kit's layer map: signal ports are labelled on Metal5 under
# their bond pads, supplies on TopMetal2
LABEL_LAYERS = {(67, 25): "Metal5", (134, 25): "TopMetal2"}
FILL_LAYERS = {(1, 22): "Activ", (5, 22): "GatPoly", (8, 22): "Metal1", (10, 22): "Metal2", (30, 22): "Metal3",
               (50, 22): "Metal4", (67, 22): "Metal5", (126, 22): "TopMetal1", (134, 22): "TopMetal2"}
TOLERANCE = 0.001

report = Report("layout")
failures = report.failures
say = report.say
miss = report.miss
give_up = report.give_up


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def box_of(box):
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser(description="Read the chip's LEF and GDS together and compare them.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pads", required=True, help="pad and bonding table (CSV)")
    parser.add_argument("--top", default="iwana_dpp")
    parser.add_argument("--json", help="summary to write")
    options = parser.parse_args()

    # Read the abstract with KLayout's LEF reader
    say(f"reading {options.lef}")
    lef = db.Layout()
    config = db.LEFDEFReaderConfiguration()
    config.produce_pins = True
    config.produce_labels = True
    config.produce_obstructions = True
    load = db.LoadLayoutOptions()
    load.lefdef_config = config
    try:
        lef.read(options.lef, load)
    except RuntimeError as error:
        give_up(f"{options.lef}: {error}")
    macro = lef.cell(options.top)
    if macro is None:
        give_up(f"{options.lef} has no macro {options.top}")
    layers = {lef.get_info(index).name: index for index in lef.layer_indexes()}
    for name in ("OUTLINE", "TopMetal2.PIN", "TopMetal2.LABEL"):
        if name not in layers:
            give_up(f"{options.lef} gives no {name} shapes")
    outlines = [box_of(shape.dbox) for shape in macro.shapes(layers["OUTLINE"]).each()]
    if len(outlines) != 1:
        give_up(f"{options.lef} gives {len(outlines)} outlines")
    lef_outline = outlines[0]
    pin_boxes = [box_of(shape.dbox) for shape in macro.shapes(layers["TopMetal2.PIN"]).each()]
    lef_pins = []
    for shape in macro.shapes(layers["TopMetal2.LABEL"]).each():
        text = shape.dtext
        inside = [box for box in pin_boxes if box[0] <= text.x <= box[2] and box[1] <= text.y <= box[3]]
        if len(inside) != 1:
            miss(f"LEF pin {text.string} at ({text.x:.3f}, {text.y:.3f}) lies on {len(inside)} pin shapes")
            continue
        lef_pins.append((text.string, inside[0]))
    pin_layers = sorted({lef.get_info(index).name for index in lef.layer_indexes()
                         if lef.get_info(index).name.endswith(".PIN") and macro.shapes(index).size()})
    say(f"LEF outline {lef_outline[2]:.3f} x {lef_outline[3]:.3f} um, {len(lef_pins)} pin shapes on "
        f"{' '.join(pin_layers)}, {len({name for name, box in lef_pins})} pins")
    if len(pin_boxes) != len(lef_pins):
        miss(f"LEF has {len(pin_boxes)} pin shapes but {len(lef_pins)} with a pin name")

    # Read the layout
    say(f"reading {options.gds}")
    gds = db.Layout()
    try:
        gds.read(options.gds)
    except RuntimeError as error:
        give_up(f"{options.gds}: {error}")
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != options.top:
        give_up(f"{options.gds} has top cells {' '.join(cell.name for cell in tops)}, not {options.top} alone")
    top = tops[0]
    dbu = gds.dbu
    gds_outline = box_of(top.dbbox())
    counts = collections.Counter()
    bond_pads = []
    seal_rings = []
    block_cells = []
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] += 1
        if name == BOND_PAD:
            bond_pads.append(box_of(instance.dbbox()))
        elif name == SEAL_RING:
            seal_rings.append(box_of(instance.dbbox()))
        elif name == BLOCK:
            block_cells.append(instance.cell)
    for cell in block_cells:
        for instance in cell.each_inst():
            if instance.cell.name in (BANK_SRAM, COEF_SRAM):
                counts[instance.cell.name] += 1
    say(f"GDS outline {gds_outline[2] - gds_outline[0]:.3f} x {gds_outline[3] - gds_outline[1]:.3f} um at "
        f"({gds_outline[0]:.3f}, {gds_outline[1]:.3f}), {len(bond_pads)} bond pads, {len(seal_rings)} seal ring, "
        f"{len(block_cells)} {BLOCK}, {counts[BANK_SRAM]} {BANK_SRAM}, {counts[COEF_SRAM]} {COEF_SRAM}")

    # Outline, seal ring and fill
    if not same_box(lef_outline, gds_outline):
        miss(f"LEF outline {lef_outline} differs from the GDS outline {gds_outline}")
    if len(seal_rings) != 1 or not same_box(seal_rings[0], gds_outline):
        miss(f"seal ring {seal_rings} does not span the die {gds_outline}")
    fill = {}
    for (layer, datatype), name in FILL_LAYERS.items():
        index = gds.find_layer(layer, datatype)
        shapes = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        fill[name] = shapes
    say("fill shapes: " + ", ".join(f"{name} {shapes}" for name, shapes in fill.items()))
    empty = [name for name, shapes in fill.items() if shapes == 0]
    if empty:
        miss(f"no fill on {' '.join(empty)}")

    # Pin labels of the layout
    labels = collections.defaultdict(list)
    for (layer, datatype), name in LABEL_LAYERS.items():
        index = gds.find_layer(layer, datatype)
        if index is None:
            give_up(f"{options.gds} has no {name} pin text layer {layer}/{datatype}")
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels[text.string].append((text.x * dbu, text.y * dbu))

    # Every LEF pin on a bond pad of the layout, labelled with its name
    matched = set()
    moved = []
    for name, box in lef_pins:
        pads = [index for index, pad in enumerate(bond_pads) if same_box(pad, box)]
        if len(pads) != 1:
            near = min(bond_pads, key=lambda pad: abs(pad[0] - box[0]) + abs(pad[1] - box[1]), default=None)
            miss(f"LEF pin {name} at {box} matches {len(pads)} bond pads of the GDS (nearest {near})")
            moved.append(name)
            continue
        matched.add(pads[0])
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in labels.get(name, [])):
            miss(f"GDS has no label {name} on the bond pad at {box}")
    spare = [bond_pads[index] for index in range(len(bond_pads)) if index not in matched]
    for box in spare:
        miss(f"GDS bond pad at {box} is no LEF pin")
    say(f"{len(matched)} of {len(lef_pins)} LEF pin shapes on a bond pad of the GDS with its label, "
        f"{len(spare)} bond pads without a pin")

    # Bond pad centres of the pad table
    say(f"reading {options.pads}")
    with open(options.pads, newline="") as channel:
        rows = [row for row in csv.DictReader(channel) if row["signal"] != "NC"]
    centres = {}
    for name, box in lef_pins:
        centres.setdefault(name, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    placed = 0
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        if any(abs(x - cx) <= TOLERANCE and abs(y - cy) <= TOLERANCE for cx, cy in centres.get(row["signal"], [])):
            placed += 1
        else:
            miss(f"table puts {row['signal']} of lead {row['lead']} at ({x:.3f}, {y:.3f}), where the abstract "
                 f"has no such pin")
    say(f"{placed} of {len(rows)} bonded leads of the table on their pin's bond pad")

    if options.json:
        with open(options.json, "w") as channel:
            json.dump({"lef": options.lef, "gds": options.gds, "outline_lef": lef_outline, "outline_gds": gds_outline,
                       "lef_pins": len(lef_pins), "pin_names": len({name for name, box in lef_pins}),
                       "bond_pads": len(bond_pads), "matched": len(matched), "table_rows": len(rows),
                       "table_placed": placed, "seal_rings": len(seal_rings), "fill": fill,
                       "blocks": len(block_cells), "bank_srams": counts[BANK_SRAM], "coef_srams": counts[COEF_SRAM],
                       "failures": failures}, channel, indent=1)
    if failures:
        say(f"FAIL {len(failures)} misses between {options.lef}, {options.gds} and {options.pads}")
        sys.exit(1)
    say("PASS outline, bond pads and pad table agree")


if __name__ == "__main__":
    main()
