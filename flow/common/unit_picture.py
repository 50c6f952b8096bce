# Floorplan picture of the chip by unit

import os
import re
import struct
import sys
import zlib

import pya

flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
repo_dir = os.path.dirname(flow_dir)
level = os.environ.get("PICTURE_LEVEL", "iwana_dpp")
sys.path.insert(0, os.path.join(flow_dir, level))
from gds_settings import settings  # noqa: E402

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
chip_def = os.environ.get("PICTURE_DEF", os.path.join(repo_dir, f"build/flow/{level}/9_final.def"))
shaper_def = os.environ.get("PICTURE_SHAPER_DEF", os.path.join(repo_dir, "build/flow/dpp_shaper/9_final.def"))
image = os.environ.get("PICTURE_IMAGE", os.path.join(repo_dir, f"doc/figures/{level}_floorplan.png"))
pixels = int(os.environ.get("PICTURE_PIXELS", "1600"))

# Units by the instance-name prefixes of their cells. The netlist is flat,
# so only registers and the tie cells of the memory wrappers keep a unit's
# name, and the rest are drawn grey.
units = [
    ("ADC captures", "#e41a1c", ["g_bus[0].u_capture", "g_bus[1].u_capture",
                                 "g_bus[2].u_capture", "g_bus[3].u_capture"]),
    ("bank channel registers", "#377eb8", [f"u_bank{bank}" for bank in range(8)]),
    ("lane front", "#ff7f00", ["g_lane[0].u_lane"]),
    ("coefficient store", "#984ea3", ["u_coef"]),
    ("event builder", "#4daf4a", ["u_events"]),
    ("readout and its FIFO", "#a65628", ["u_readout", "u_ro_fifo"]),
    ("SPI target", "#f781bf", ["u_spi"]),
    ("spare cell groups", "#000000", ["spare_"]),
]
title = "Iwana-DPP floorplan"

# The two-lane chip: both lanes' transport registers, each lane's front,
# and the trig_out register with its clock branch
if level in ("iwana_dpp2", "iwana_dpp2_133"):
    title = "Iwana-DPP2 floorplan" if level == "iwana_dpp2" else "Iwana-DPP2 at 7.5 ns"
    lane_index = [name for name, *_ in units].index("lane front")
    units[lane_index:lane_index + 1] = [
        ("transport registers, both lanes", "#ffff33", ["g_lane[0].u_lane.transport_", "g_lane[1].u_lane.transport_"]),
        ("lane 0 front", "#ff7f00", ["g_lane[0].u_lane"]),
        ("lane 1 front", "#00a0a0", ["g_lane[1].u_lane"]),
    ]
    units.insert(-1, ("trig_out register and clock branch", "#ff00ff", ["u_hits.trig_out$_", "early_branch_buffer_"]))
    if level == "iwana_dpp2_133":
        units.insert(-1, ("bank clock branches", "#00ff00", ["bank_clock_"]))
blocks = {
    "bank memory, 512x32": "#9ecae1",
    "coefficient memory, 256x32": "#c2a5cf",
    "dpp_shaper block": "#fff2b3",
    "shaper delay buffer, 512x32": "#d8b365",
}
other_colour = "#c8c8c8"
pad_colour = "#808080"


def log(text):
    print(f"picture: {text}", flush=True)


def fail(text):
    print(f"picture: FAIL {text}", flush=True)
    sys.exit(1)


# A trial names another prefix for one unit, as "label=prefix"
if os.environ.get("PICTURE_PREFIX"):
    label, prefix = os.environ["PICTURE_PREFIX"].split("=", 1)
    if label not in [name for name, *_ in units]:
        fail(f"no unit {label}")
    units = [(name, colour, [prefix] if name == label else prefixes)
             for name, colour, prefixes in units]


def expand(path):
    return path.replace("@repo", repo_dir).replace("@platform", platform_dir).replace("@pdk", pdk_dir)


# Read the size and class of every macro from the LEFs
sizes = {}
classes = {}
for lef in settings["lefs"]:
    macro = None
    with open(expand(lef)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
log(f"{len(sizes)} masters read from {len(settings['lefs'])} LEFs")

orients = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
           "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    components = []
    die = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component_line.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None or not components:
        fail(f"no die area or components in {path}")
    return die, components


def placed_box(master, x, y, orient):
    width, height = sizes[master]
    box = pya.Box(0, 0, round(width * 1000), round(height * 1000))
    turned = pya.Trans(orients[orient], 0, 0) * box
    return turned.moved(x - turned.left, y - turned.bottom), orients[orient]


# Read the chip's placement
die, components = read_def(chip_def)
missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")
log(f"{len(components)} components read from {chip_def}")

# Sort the cells into units, blocks, pads and the rest
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"{level}_floorplan")
groups = {}


def group(name):
    if name not in groups:
        groups[name] = layout.layer(len(groups) + 1, 0)
    return groups[name]


counts = {name: 0 for name, *_ in units}
prefix_counts = {prefix: 0 for _, _, prefixes in units for prefix in prefixes}
shapers = []
memories = []
centres = {}
for name, master, x, y, orient in components:
    kind = classes.get(master, "CORE")
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    box, rotation = placed_box(master, x, y, orient)
    if kind == "BLOCK":
        if master == "dpp_shaper":
            shapers.append((name, box, rotation))
            top.shapes(group("dpp_shaper block")).insert(box)
        elif "256x32" in master:
            memories.append(("coef", box))
            top.shapes(group("coefficient memory, 256x32")).insert(box)
        else:
            bank = re.match(r"u_bank(\d+)\.", name)
            memories.append((f"bank {bank.group(1)}" if bank else name, box))
            top.shapes(group("bank memory, 512x32")).insert(box)
        continue
    if kind.startswith("PAD") or master.startswith("bondpad"):
        top.shapes(group("pads")).insert(box)
        continue
    unit = None
    for label, _, prefixes in units:
        for prefix in prefixes:
            # A prefix that ends in an underscore names cells, not a module
            if name.startswith(prefix if prefix.endswith("_") else prefix + "."):
                unit = label
                prefix_counts[prefix] += 1
                break
        if unit:
            break
    if unit:
        counts[unit] += 1
        centres.setdefault(prefix, []).append(box.center())
        top.shapes(group(unit)).insert(box)
    else:
        top.shapes(group("other cells")).insert(box)

# Draw the delay buffer inside each shaper from the shaper's own layout
shaper_die, shaper_components = read_def(shaper_def)
buffers = 0
for name, box, rotation in shapers:
    turned_die = pya.Trans(rotation, 0, 0) * shaper_die
    place = pya.Trans(rotation, box.left - turned_die.left, box.bottom - turned_die.bottom)
    for _, master, x, y, orient in shaper_components:
        if classes.get(master) == "BLOCK":
            inner_box, _ = placed_box(master, x, y, orient)
            top.shapes(group("shaper delay buffer, 512x32")).insert(place * inner_box)
            buffers += 1


def middle(values):
    values = sorted(values)
    return values[len(values) // 10] / 1000, values[(len(values) - 1) * 9 // 10] / 1000


# Report where the middle 80% of each unit's cells lie
for label, _, prefixes in units:
    log(f"{label}: {counts[label]} cells")
    for prefix in prefixes:
        line = f"  {prefix}: {prefix_counts[prefix]} cells"
        if prefix_counts[prefix]:
            x0, x1 = middle([point.x for point in centres[prefix]])
            y0, y1 = middle([point.y for point in centres[prefix]])
            line += f", middle 80% in x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um"
        log(line)
log(f"{len(memories)} memories, {len(shapers)} shaper blocks and {buffers} delay buffers")

# Stop on a unit whose prefix matches nothing, since a renamed unit would
# otherwise vanish from the picture without a word
unmatched = [prefix for prefix, count in prefix_counts.items() if count == 0]
if unmatched:
    fail(f"no cell matches the prefix {', '.join(unmatched)}")
if len(memories) != 9 or not shapers or buffers != len(shapers):
    fail(f"expected 9 memories and a shaper with its buffer, found {len(memories)}, {len(shapers)} and {buffers}")

# Outline of the die
outline = group("outline")
top.shapes(outline).insert(pya.Path([die.p1, pya.Point(die.right, die.bottom), die.p2,
                                     pya.Point(die.left, die.top), die.p1], 3000))

# Names of the memories, the shaper and the captures, on a white ground
text = pya.TextGenerator.default_generator()
labels = group("labels")
grounds = group("label grounds")


def write(string, x, y, height, ground=False):
    region = text.text(string, layout.dbu, height).moved(round(x), round(y))
    top.shapes(labels).insert(region)
    if ground:
        top.shapes(grounds).insert(region.bbox().enlarged(round(height * 200)))


for name, box in memories:
    write(name, box.left + 12000, box.bottom + 12000, 30.0)
for name, box, _ in shapers:
    write("dpp_shaper", box.left + 15000, box.top - 60000, 36.0)
for bus in range(4):
    points = centres[f"g_bus[{bus}].u_capture"]
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    write(f"adc{bus}", x, y, 40.0, True)

# Legend and a scale bar beside the die
entries = [(name, colour) for name, colour, _ in units] + list(blocks.items()) + \
    [("other cells", other_colour), ("pads", pad_colour)]
legend_x = die.right + 80000
step = 112000
legend_top = die.top - 120000
write(title, legend_x, legend_top + 20000, 56.0)
for index, (name, colour) in enumerate(entries):
    y = legend_top - (index + 1) * step
    top.shapes(group(name)).insert(pya.Box(legend_x, y, legend_x + 80000, y + 64000))
    write(name, legend_x + 115000, y + 12000, 40.0)
notes = ["The netlist is flat. A unit's colour", "marks its registers and ties,",
         "and its other logic is grey."]
for index, note in enumerate(notes):
    write(note, legend_x, legend_top - (len(entries) + 1.3 + 0.55 * index) * step, 34.0)
bar_y = legend_top - (len(entries) + 3.6) * step
top.shapes(group("outline")).insert(pya.Box(legend_x, bar_y, legend_x + 500000, bar_y + 20000))
write("500 um", legend_x + 540000, bar_y - 6000, 34.0)
frame = pya.Box(die.left, die.bottom, die.right + 1120000, die.top)

# Render the layers, units over the rest
colours = dict(entries)
colours.update({"outline": "#000000", "labels": "#000000", "label grounds": "#ffffff"})
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
order = ["pads", "other cells", "bank memory, 512x32", "coefficient memory, 256x32", "dpp_shaper block",
         "shaper delay buffer, 512x32"] + [name for name, *_ in units] + ["outline", "label grounds", "labels"]
view.clear_layers()
for name in order:
    if name not in groups:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(groups[name]).layer}/0@1"
    colour = int(colours[name][1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1 if name == "pads" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(frame.left * 0.001, frame.bottom * 0.001, frame.right * 0.001, frame.top * 0.001))
height = round(pixels * frame.height() / frame.width())
view.save_image(image, pixels, height)

# Name the generator and its input in a text chunk after the PNG header
with open(image, "rb") as handle:
    data = handle.read()
comment = f"Comment\0Generated by flow/common/unit_picture.py from {os.path.relpath(chip_def, repo_dir)}".encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + \
    struct.pack(">I", zlib.crc32(b"tEXt" + comment) & 0xFFFFFFFF)
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(image, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
log(f"wrote {image}, {pixels} x {height} px")
