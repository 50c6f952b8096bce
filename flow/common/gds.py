# GDS of a level

import json
import os
import subprocess
import sys

import pya

flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
repo_dir = os.path.dirname(flow_dir)
level = os.environ["FLOW_LEVEL"]
# The level's build folder and its final DEF; an ECO names its own
build_dir = os.environ.get("FLOW_GDS_DIR", os.path.join(repo_dir, "build", "flow", level))
final_def = os.environ.get("FLOW_GDS_DEF", "9_final.def")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

sys.path.insert(0, os.path.join(flow_dir, level))
from gds_settings import settings  # noqa: E402

def expand(path):
    return os.path.expandvars(path.replace("@repo", repo_dir).replace("@platform", platform_dir)
                              .replace("@pdk", pdk_dir))

def log(text):
    print(f"gds {level}: {text}", flush=True)

# Read the DEF with absolute LEF paths, since the technology's own are
# counted from the DEF's folder and vias go missing silently otherwise
tech = pya.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = [expand(path) for path in settings["lefs"]]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(build_dir, final_def), options)
top = layout.top_cell()
log(f"read {final_def}, top cell {top.name}")

# Give each cell its drawn layout: empty the abstracts, keep the vias and
# fill of the DEF, and read the cells' own GDS files over them
kept = {top.cell_index()}
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        kept.add(cell.cell_index())
abstracts = [cell.name for cell in layout.each_cell() if cell.cell_index() not in kept]
for name in abstracts:
    layout.cell(name).clear()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in settings["cell_gds"]:
    layout.read(expand(path), cell_options)
    log(f"read {os.path.basename(expand(path))}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    log(f"FAIL: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Pin shapes must lie on the drawn metal too, or the checks see the wires
# stop short of them: copy any that the layer map left on the pin datatype
for layer in settings["pin_layers"]:
    pins = pya.Region(top.begin_shapes_rec(layout.layer(layer, 2)))
    bare = pins - pya.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
    if not bare.is_empty():
        top.shapes(layout.layer(layer, 0)).insert(bare)
    log(f"layer {layer}: {pins.count()} pin shapes, {bare.count()} copied to {layer}/0")

# Name this level's own cells apart from a block's, so that the chip's merge
# cannot mix up equally named vias
prefix = settings.get("cell_prefix")
if prefix:
    library = set()
    for path in settings["cell_gds"]:
        other = pya.Layout()
        other.read(expand(path))
        library.update(cell.name for cell in other.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in library:
            cell.name = prefix + cell.name

stream = os.path.join(build_dir, "stream.gds")
save = pya.SaveLayoutOptions()
save.write_context_info = False
# Leave the write time out, so that the same layout always gives the same file
save.gds2_write_timestamps = False
layout.write(stream, save)
log(f"wrote {stream}")

# Seal ring by the kit's script, then the project's own fill, each in a
# session of its own
current = stream
scripts = os.path.join(pdk_dir, "libs.tech", "klayout", "tech", "scripts")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(pdk_dir, "libs.tech", "klayout"))
die = top.dbbox()
if settings.get("seal_ring"):
    sealed = os.path.join(build_dir, "sealed.gds")
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                    "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
                    "-rd", f"input={current}", "-rd", f"output={sealed}"], env=environment, check=True)
    log(f"added the seal ring for {die.width()} x {die.height()} um")
    current = sealed
if settings.get("fill"):
    filled = os.path.join(build_dir, "filled.gds")
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(flow_dir, "common", "fill.py")],
                   env=dict(environment, FLOW_FILL_INPUT=current, FLOW_FILL_OUTPUT=filled), check=True)
    log("filled")
    current = filled

os.replace(current, os.path.join(build_dir, "final.gds"))
log(f"wrote {os.path.join(build_dir, 'final.gds')}")
