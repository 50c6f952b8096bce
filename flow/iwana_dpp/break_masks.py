#!/usr/bin/env python3
# Planted mask changes in a chip GDS

import argparse
import sys

import klayout.db as db


def say(text):
    print(f"break: {text}", flush=True)


def pair_of(text):
    try:
        layer, datatype = (int(value) for value in text.split("/"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not LAYER/DATATYPE")
    return layer, datatype


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS file with planted mask changes.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="iwana_dpp")
    parser.add_argument("--add", type=pair_of, help="layer/datatype to draw a rectangle on (67/0)")
    parser.add_argument("--box", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        default=[1400.0, 1400.0, 1402.0, 1402.0], help="rectangle to draw, in um")
    parser.add_argument("--remove", type=pair_of, help="layer/datatype to delete one top-level shape from (10/22)")
    parser.add_argument("--relabel", type=pair_of, help="layer/datatype whose first top-level label is renamed")
    options = parser.parse_args()
    if not (options.add or options.remove or options.relabel):
        parser.error("give at least one of --add, --remove and --relabel")

    layout = db.Layout()
    layout.read(options.input)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"break: no cell {options.top} in {options.input}")
    say(f"read {options.input}")

    # Draw the rectangle
    if options.add:
        box = db.DBox(*options.box)
        top.shapes(layout.layer(db.LayerInfo(*options.add))).insert(box)
        say(f"added {box} um on {options.add[0]}/{options.add[1]}")

    # Delete the first shape of the top cell
    if options.remove:
        index = layout.find_layer(db.LayerInfo(*options.remove))
        shapes = [shape for shape in top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes)] \
            if index is not None else []
        if not shapes:
            sys.exit(f"break: no polygon or box of {options.top} on {options.remove[0]}/{options.remove[1]}")
        removed = shapes[0].dbbox()
        top.shapes(index).erase(shapes[0])
        say(f"removed the shape at {removed} um from {options.remove[0]}/{options.remove[1]}")

    # Rename the first label of the top cell
    if options.relabel:
        index = layout.find_layer(db.LayerInfo(*options.relabel))
        labels = list(top.shapes(index).each(db.Shapes.STexts)) if index is not None else []
        if not labels:
            sys.exit(f"break: no label of {options.top} on {options.relabel[0]}/{options.relabel[1]}")
        text = labels[0].text
        old = text.string
        text.string = f"{old}_renamed"
        labels[0].text = text
        say(f"renamed the label {old} to {text.string} on {options.relabel[0]}/{options.relabel[1]}")

    layout.write(options.output)
    say(f"wrote {options.output}")


if __name__ == "__main__":
    main()
