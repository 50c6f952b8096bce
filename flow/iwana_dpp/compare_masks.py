#!/usr/bin/env python3
# Mask comparison of two chip layouts

import argparse
import collections
import concurrent.futures
import hashlib
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

MASK_DATATYPES = {0: "drawing", 2: "pin", 22: "fill"}
TEXT_DATATYPE = 25
TEXT_PURPOSES = ("text", "label")
NO_FILL_PURPOSE = "nofill"

started = time.monotonic()
sides = {}


def say(text):
    print(f"masks: {text}", flush=True)


def give_up(text):
    say(f"ERROR {text}")
    sys.exit(2)


def elapsed():
    return time.monotonic() - started


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def joined(names):
    return ", ".join(names) if names else "none"


class Kit:
    # Read the layer names of the kit's layer properties and stream map
    def __init__(self, properties_path, map_path):
        self.pair_names = {}
        self.purposes = {}
        self.text_pairs = set()
        self.layer_names = {}
        numbers = collections.defaultdict(set)
        try:
            root = ElementTree.parse(properties_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            give_up(f"cannot read the layer properties {properties_path}: {error}")
        for entry in root.iter("properties"):
            name = (entry.findtext("name") or "").strip()
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if not match or "." not in name:
                continue
            pair = (int(match.group(1)), int(match.group(2)))
            base, purpose = name.split(".", 1)
            self.pair_names.setdefault(pair, name)
            self.purposes.setdefault(pair, purpose)
            numbers[base].add(pair[0])
            if pair[1] == 0 or pair[0] not in self.layer_names:
                self.layer_names[pair[0]] = base
        if not self.pair_names:
            give_up(f"{properties_path} names no layers")

        # The map's NAME rows are the label layers and span many layer
        # numbers, so they give no layer name of their own
        try:
            with open(map_path) as channel:
                rows = [line.split() for line in channel if line.strip() and not line.lstrip().startswith("#")]
        except OSError as error:
            give_up(f"cannot read the layer map {map_path}: {error}")
        for row in rows:
            if len(row) != 4 or not (row[2].isdigit() and row[3].isdigit()):
                give_up(f"{map_path}: cannot parse the row '{' '.join(row)}'")
            name, kinds, number, datatype = row[0], row[1], int(row[2]), int(row[3])
            if name == "NAME":
                self.text_pairs.add((number, datatype))
                continue
            numbers[name].add(number)
            self.pair_names.setdefault((number, datatype), f"{name}.{kinds.split(',')[0].lower()}")
            self.layer_names.setdefault(number, name)
        self.numbers = dict(numbers)

    def name_of(self, pair):
        return self.pair_names.get(pair, "(unnamed)")

    def mask_name(self, number):
        return self.layer_names.get(number, f"layer{number}")


class Side:
    # Read one layout and count its shapes flat
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        try:
            with open(path, "rb") as channel:
                digest = hashlib.sha256()
                for block in iter(lambda: channel.read(1 << 22), b""):
                    digest.update(block)
        except OSError as error:
            give_up(f"cannot read the {label} file: {error}")
        self.sha256 = digest.hexdigest()
        say(f"{label}: {path}")
        say(f"{label}: SHA-256 {self.sha256}")

        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            give_up(f"cannot read {path} as a layout: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            tops = ", ".join(cell.name for cell in self.layout.top_cells())
            give_up(f"{path} has no cell {top_name} (top cells: {tops or 'none'})")
        self.dbu = self.layout.dbu

        # Count the placements of each cell below the top
        placements = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            count = placements.get(index, 0)
            if not count:
                continue
            for instance in self.layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()
        self.cells = {self.layout.cell(index).name for index in placements}

        self.indexes = {}
        self.shapes = {}
        self.texts = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            pair = (info.layer, info.datatype)
            self.indexes[pair] = index
            self.shapes[pair] = 0
            self.texts[pair] = 0
            for cell_index, count in placements.items():
                shapes = self.layout.cell(cell_index).shapes(index)
                if shapes.is_empty():
                    continue
                self.shapes[pair] += count * shapes.size()
                self.texts[pair] += count * sum(1 for _ in shapes.each(db.Shapes.STexts))
        say(f"{label}: {len(self.cells)} cells, {len(self.indexes)} layer/datatype pairs, "
            f"{sum(self.shapes.values())} shapes flat ({elapsed():.0f} s)")

    def iterator(self, pair):
        index = self.indexes.get(pair)
        if index is None:
            index = self.layout.layer(db.LayerInfo(*pair))
        return self.top.begin_shapes_rec(index)


def role_of(kit, pair, before, after):
    shapes = before.shapes.get(pair, 0) + after.shapes.get(pair, 0)
    texts = before.texts.get(pair, 0) + after.texts.get(pair, 0)
    purpose = kit.purposes.get(pair, "")
    if shapes and texts == shapes:
        return "text"
    if pair[1] in MASK_DATATYPES:
        return MASK_DATATYPES[pair[1]]
    if purpose == NO_FILL_PURPOSE:
        return "no-fill"
    if purpose in TEXT_PURPOSES or pair in kit.text_pairs or pair[1] == TEXT_DATATYPE:
        return "text"
    return "marker"


# Compare one pair in a worker process, which shares the layouts read
# before the fork and keeps a deep shape store of its own
def compare_pair(pair):
    clock = time.monotonic()
    before, after = sides["before"], sides["after"]
    if "store" not in sides:
        sides["store"] = db.DeepShapeStore()
        sides["store"].threads = 1
    store = sides["store"]
    first = db.Region(before.iterator(pair), store)
    second = db.Region(after.iterator(pair), store)
    difference = first ^ second
    result = {"xor_polygons": 0, "xor_area": 0.0, "xor_box": None, "text_changes": 0}
    if not difference.is_empty():
        result["xor_polygons"] = difference.count()
        result["xor_area"] = difference.area() * before.dbu * before.dbu
        result["xor_box"] = str(difference.bbox().to_dtype(before.dbu))

    # Turn each label into a 2 dbu square that carries its string, so that a
    # renamed label differs from the old one at the same spot
    if before.texts.get(pair, 0) or after.texts.get(pair, 0):
        same = db.PropertyConstraint.SamePropertiesConstraint
        first_texts = db.Texts(before.iterator(pair), store).polygons(1, "text")
        second_texts = db.Texts(after.iterator(pair), store).polygons(1, "text")
        for difference in (first_texts.not_(second_texts, same), second_texts.not_(first_texts, same)):
            if not difference.is_empty():
                result["text_changes"] += difference.count()
    result["seconds"] = time.monotonic() - clock
    return pair, result


def table(headings, rows):
    cells = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def area_text(area):
    return f"{area:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files of the chip by a layer XOR.")
    parser.add_argument("--before", required=True, help="GDS file of the earlier layout")
    parser.add_argument("--after", required=True, help="GDS file of the later layout")
    parser.add_argument("--top", default="iwana_dpp")
    parser.add_argument("--keep", default="", help="masks that must not change, comma separated (Activ,Metal1)")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--threads", type=int, default=4, help="worker processes for the XOR")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--properties", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    options = parser.parse_args()
    if options.threads < 1:
        parser.error("--threads must be at least 1")

    # Check the kept names against the kit before the long reads
    kit = Kit(options.properties, options.map)
    keep = [name.strip() for name in options.keep.split(",") if name.strip()]
    unknown = [name for name in keep if name not in kit.numbers]
    if unknown:
        give_up(f"not a layer of the kit's map or layer properties: {', '.join(unknown)}")
    if keep:
        say(f"masks to keep: {', '.join(keep)}")

    if db is None:
        give_up("no KLayout Python module, run this with $PYTHON_EXE")
    before = Side("before", options.before, options.top)
    after = Side("after", options.after, options.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        give_up(f"database units differ: {before.dbu} and {after.dbu} um")

    # XOR the pairs in deep mode, one pair to a worker process at a time.
    # The deep shape store's own threads sit idle for most of each pair
    # while the two hierarchies are mapped, so pairs run side by side instead.
    pairs = sorted(set(before.indexes) | set(after.indexes))
    say(f"comparing {len(pairs)} layer/datatype pairs in {options.threads} processes")
    sides["before"], sides["after"] = before, after
    largest = sorted(pairs, key=lambda pair: -max(before.shapes.get(pair, 0), after.shapes.get(pair, 0)))
    results = {}
    context = multiprocessing.get_context("fork")
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=options.threads, mp_context=context) as pool:
            for future in concurrent.futures.as_completed([pool.submit(compare_pair, pair) for pair in largest]):
                pair, result = future.result()
                result["role"] = role_of(kit, pair, before, after)
                results[pair] = result
                line = (f"{pair_text(pair):7} {kit.name_of(pair):20} {before.shapes.get(pair, 0):>9} -> "
                        f"{after.shapes.get(pair, 0):>9} shapes, XOR {area_text(result['xor_area'])} um2 in "
                        f"{result['xor_polygons']} polygons")
                if result["text_changes"]:
                    line += f", {result['text_changes']} labels differ"
                if result["xor_box"] is not None:
                    line += f", within {result['xor_box']} um"
                say(f"{line} ({result['seconds']:.1f} s)")
    except (RuntimeError, concurrent.futures.process.BrokenProcessPool) as error:
        give_up(f"the XOR stopped: {error}")
    seconds = elapsed()

    # Group the drawing, pin and fill pairs of a layer number into its mask
    masks = collections.defaultdict(list)
    for pair in pairs:
        if results[pair]["role"] in MASK_DATATYPES.values():
            masks[pair[0]].append(pair)
    changed_masks = [number for number in sorted(masks) if any(results[pair]["xor_polygons"] for pair in masks[number])]
    kept_masks = [number for number in sorted(masks) if number not in changed_masks]
    other_changes = [pair for pair in pairs if results[pair]["role"] not in MASK_DATATYPES.values()
                     and (results[pair]["xor_polygons"] or results[pair]["text_changes"])]
    only_before = sorted(before.cells - after.cells)
    only_after = sorted(after.cells - before.cells)

    # Judge the kept masks
    failures = []
    notes = []
    for name in keep:
        numbers = sorted(kit.numbers[name])
        present = [number for number in numbers if any(pair[0] == number for pair in pairs)]
        if not present:
            notes.append(f"{name} is in neither file")
            continue
        if not any(number in masks for number in present):
            notes.append(f"{name} has no drawing, pin or fill shapes in either file")
            continue
        for number in present:
            for pair in masks.get(number, []):
                if results[pair]["xor_polygons"]:
                    failures.append(f"kept mask {name} has changed: {pair_text(pair)} {kit.name_of(pair)} XOR "
                                    f"{area_text(results[pair]['xor_area'])} um2 in "
                                    f"{results[pair]['xor_polygons']} polygons")

    # Write the report
    mask_rows = []
    for number in sorted(masks):
        members = masks[number]
        name = kit.mask_name(number)
        mask_rows.append([name, number, " ".join(str(pair[1]) for pair in members),
                          area_text(sum(results[pair]["xor_area"] for pair in members)),
                          sum(results[pair]["xor_polygons"] for pair in members),
                          "yes" if number in changed_masks else "no",
                          "yes" if name in keep else "no"])
    pair_rows = []
    for pair in pairs:
        result = results[pair]
        changed = result["xor_polygons"] or result["text_changes"]
        pair_rows.append([kit.name_of(pair), pair_text(pair), result["role"],
                          kit.mask_name(pair[0]) if pair[0] in masks and pair in masks[pair[0]] else "none",
                          before.shapes.get(pair, 0), after.shapes.get(pair, 0), area_text(result["xor_area"]),
                          result["xor_polygons"], result["text_changes"], "yes" if changed else "no"])
    title = f"Mask comparison of {options.top}"
    lines = [title, "=" * len(title), "",
             f"The comparison took {seconds:.0f} s with {options.threads} worker processes. "
             f"A mask is the drawing, pin and fill datatypes of one layer number. "
             f"Labels are compared by string and position.", ""]
    lines += table(["File", "Path", "SHA-256"], [["before", before.path, before.sha256],
                                                 ["after", after.path, after.sha256]])
    lines += ["", "Masks", "-----", ""]
    lines += table(["Mask", "Layer", "Datatypes", "XOR area (um2)", "XOR polygons", "Changed", "Keep"], mask_rows)
    lines += ["", f"Masks changed: {joined([kit.mask_name(number) for number in changed_masks])}.", ""]
    if keep:
        lines += [f"Masks to keep: {', '.join(keep)}.", ""]
        lines += [f"FAIL, the {failure}." for failure in failures] or ["PASS, every kept mask is unchanged."]
        lines += [""]
    for note in notes:
        lines += [f"Note that {note}.", ""]
    if only_before or only_after:
        lines += [f"Cells only in the before file: {joined(only_before)}. "
                  f"Cells only in the after file: {joined(only_after)}.", ""]
    lines += ["Layer pairs", "-----------", ""]
    lines += table(["Layer", "Pair", "Role", "Mask", "Shapes before", "Shapes after", "XOR area (um2)",
                    "XOR polygons", "Label changes", "Changed"], pair_rows)
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    say(f"wrote {options.report}")

    # Summarize
    for note in notes:
        say(f"NOTE {note}")
    if only_before or only_after:
        say(f"cells only before: {joined(only_before)}, only after: {joined(only_after)}")
    say(f"other pairs changed: {joined([f'{kit.name_of(pair)} ({pair_text(pair)})' for pair in other_changes])}")
    print(f"masks changed: {joined([kit.mask_name(number) for number in changed_masks])}")
    print(f"masks kept: {joined([kit.mask_name(number) for number in kept_masks])}")
    say(f"compared in {seconds:.0f} s")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        sys.exit(1)
    if keep:
        say("PASS, every kept mask is unchanged")


# Exit 2 on a crash as on any other input that cannot be compared, since 1
# means that a kept mask has changed
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        give_up("the comparison crashed")
