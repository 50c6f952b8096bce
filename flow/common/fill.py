# Metal and front-end fill of a level's GDS

import os
import sys
import time

import pya

flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
level = os.environ["FLOW_LEVEL"]
sys.path.insert(0, os.path.join(flow_dir, level))
from gds_settings import settings  # noqa: E402

fill = settings["fill"]
started = time.time()
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

def expand(path):
    return os.path.expandvars(path.replace("@platform", platform_dir).replace("@pdk", pdk_dir))

def log(text):
    print(f"fill {level}: {text} ({time.time() - started:.0f} s)", flush=True)

# Fill goes on the kit's filler datatype and is never connected. Sign-off
# allows no device layer over a cell, so the front-end tile (a square of
# Activ and two GatPoly bars above it, apart from each other) stays clear of
# every cell outline.
FILLER = 22
FRONT_END_SHAPES = [(1, (0.5, 0.0, 4.5, 4.0)), (5, (0.4, 4.6, 4.6, 6.0)), (5, (0.4, 6.8, 4.6, 8.2))]
FRONT_END_PITCH = (5.0, 8.8)
FRONT_END_CLEARANCE = 1.5
# Metals as name, layer, clearance to the drawn metal, spacing between tiles and widest tile, in um
METALS = [("Metal1", 8, 0.5, 0.42, 5.0), ("Metal2", 10, 0.5, 0.42, 5.0), ("Metal3", 30, 0.5, 0.42, 5.0),
          ("Metal4", 50, 0.5, 0.42, 5.0), ("Metal5", 67, 0.5, 0.42, 5.0), ("TopMetal1", 126, 3.1, 3.0, 10.0),
          ("TopMetal2", 134, 3.1, 3.0, 10.0)]
NO_FILL_DATATYPE = 23
EVERY_LAYER_NO_FILL = [(160, 0), (26, 0)]

source = os.environ["FLOW_FILL_INPUT"]
target = os.environ["FLOW_FILL_OUTPUT"]
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
log(f"read {source}")

def um(value):
    return int(round(value / dbu))

def shapes_of(number, datatype, skip=()):
    index = layout.find_layer(number, datatype)
    region = pya.Region()
    if index is None:
        return region
    iterator = top.begin_shapes_rec(index)
    if skip:
        iterator.unselect_cells(list(skip))
    region.insert(iterator)
    return region

# Sort the top's instances: vias and fill of the DEF are wiring, the seal
# ring frames the die, and the pad ring keeps every fill out
def cell_names(paths):
    names = set()
    for path in paths:
        other = pya.Layout()
        other.read(expand(path))
        names.update(cell.name for cell in other.each_cell())
    return names

pad_names = cell_names(fill["pad_libraries"])
die = top.bbox()
outlines = pya.Region()
pad_ring = pya.Region()
seal_indexes = set()
cell_indexes = set()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("VIA") or name.endswith("_DEF_FILL"):
        continue
    if box.width() > die.width() * 0.9 and box.height() > die.height() * 0.9:
        seal_indexes.add(instance.cell_index)
        continue
    cell_indexes.add(instance.cell_index)
    outlines.insert(box)
    if name in pad_names:
        pad_ring.insert(box)
outlines.merge()
pad_ring.merge()

# Fill only inside the seal ring, clear of it by the margin
seal = shapes_of(39, 0)
seal.merge()
if seal.is_empty():
    log("FAIL: no seal ring (39/0) in the layout")
    sys.exit(1)
inside = seal.holes()
inside.merge()
inside.size(-um(fill["seal_margin"]))
log(f"inside the seal ring {inside.bbox().to_dtype(dbu)}, {len(cell_indexes)} kinds of cell")

# Trial keep-outs from the environment, in um: "x0 y0 x1 y1; ..."
forbidden = pya.Region()
for text in os.environ.get("FLOW_FILL_KEEP_OUT", "").split(";"):
    if text.strip():
        x0, y0, x1, y1 = (float(word) for word in text.split())
        forbidden.insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
        log(f"kept out of ({x0}, {y0}) to ({x1}, {y1})")
for number, datatype in EVERY_LAYER_NO_FILL:
    forbidden += shapes_of(number, datatype)

def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, FILLER)).insert(pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell

def place(target, region, cell, pitch, origin):
    """Tiles of a cell in the target wherever its shapes fit into the region, on a grid from the
    origin or, without one, on grids fitted to each polygon; returns what is left to fill."""
    region.merge()
    box = cell.bbox()
    left = pya.Region()
    unfilled = pya.Region()
    target.fill_region(region, cell.cell_index(), box, pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1])),
                       origin, left, pya.Vector(um(pitch[0]) - box.width(), um(pitch[1]) - box.height()),
                       unfilled, pya.Box())
    return left + unfilled

def tiles_of(cell, number):
    return sum(parent.inst().size() for parent in cell.each_parent_inst()) * \
        sum(shape.box.area() for shape in cell.shapes(layout.layer(number, FILLER)).each())

def share(area):
    return 100.0 * area / (die.width() * die.height())

# Front end: Activ and GatPoly tiles on one grid, clear of every cell,
# whose own front end reaches at most 0.62 um past its outline
area = inside - outlines.sized(um(FRONT_END_CLEARANCE)) - forbidden
for number in (1, 5):
    area -= shapes_of(number, NO_FILL_DATATYPE)
cell = fill_cell("FILL_FRONT_END", FRONT_END_SHAPES)
place(top, area, cell, FRONT_END_PITCH, pya.Point(0, 0))
log(f"Activ and GatPoly: fill adds {share(tiles_of(cell, 1)):.1f}% and {share(tiles_of(cell, 5)):.1f}% of the die")

# Metals: rectangles clear of the drawn metal and of the pad ring, the
# larger first and the smaller in what they leave, each pass on grids
# fitted to the pieces left, which fits many more small tiles between routed
# wires than one grid for the die. Metal1 also stays clear of every cell,
# whose own Metal1 is dense. Grids of neighbouring pieces can bring two
# tiles closer than the fill spacing, so the tiles are drawn flat in the
# top cell and each such pair is dropped.
for name, number, clearance, spacing, widest in METALS:
    area = inside - pad_ring.sized(um(clearance)) - forbidden - shapes_of(number, NO_FILL_DATATYPE)
    skip = seal_indexes
    if number == 8:
        area -= outlines.sized(um(clearance))
        skip = seal_indexes | cell_indexes
    drawn = shapes_of(number, 0, skip) + shapes_of(number, 2, skip)
    area -= drawn.sized(um(clearance))
    scratch = layout.create_cell(f"FILL_{name.upper()}")
    for stage, (width, height, pitch_x, pitch_y, passes) in enumerate(fill["metals"][name]):
        cell = fill_cell(f"FILL_{name.upper()}_{stage}", [(number, (0.0, 0.0, width, height))])
        for _ in range(passes):
            area = place(scratch, area, cell, (pitch_x, pitch_y), None)
    filler = layout.layer(number, FILLER)
    tiles = pya.Region()
    tiles.insert(scratch.begin_shapes_rec(filler))
    close = tiles.space_check(um(spacing))
    kept = tiles.not_interacting(close.edges())
    kept.merge()
    kept = kept.rectangles().with_bbox_max(0, um(widest) + 1)
    top.shapes(filler).insert(kept)
    layout.prune_cell(scratch.cell_index(), -1)
    log(f"{name}: fill adds {share(kept.area()):.1f}% of the die in {kept.count()} tiles, "
        f"{tiles.count() - kept.count()} dropped for spacing")

options = pya.SaveLayoutOptions()
options.write_context_info = False
# Leave the write time out, so that the same layout always gives the same file
options.gds2_write_timestamps = False
layout.write(target, options)
log(f"wrote {target}")
