# Close-up picture of the supply ring's TopMetal layers

import os
import struct
import sys
import zlib

import klayout.db as db

gds = os.environ["PICTURE_GDS"]
top = os.environ.get("PICTURE_TOP", "iwana_dpp")
image = os.environ["PICTURE_IMAGE"]
x0, y0, x1, y1 = (float(value) for value in os.environ["PICTURE_BOX"].split())
scale = float(os.environ.get("PICTURE_SCALE", "8"))

# Layers by GDS number, drawn in this order
layers = [
    ("TopMetal1", (126, 0), (214, 80, 80)),
    ("TopMetal2", (134, 0), (60, 110, 220)),
]
background = (255, 255, 255)
overlap = (120, 60, 160)

# Read the shapes within the box, flattened
layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"picture: FAIL no cell {top} in {gds}")
box = db.DBox(x0, y0, x1, y1)
width = int(round((x1 - x0) * scale))
height = int(round((y1 - y0) * scale))
pixels = [[background for _ in range(width)] for _ in range(height)]
drawn = {}
for name, (number, datatype), colour in layers:
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        region = db.Region(cell.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        region.merge()
        region &= db.Region(box.to_itype(layout.dbu))
        for polygon in region.each():
            for part in polygon.decompose_trapezoids():
                bounds = part.bbox().to_dtype(layout.dbu)
                column0 = max(0, int((bounds.left - x0) * scale))
                column1 = min(width, int((bounds.right - x0) * scale + 0.5))
                row0 = max(0, int((y1 - bounds.top) * scale))
                row1 = min(height, int((y1 - bounds.bottom) * scale + 0.5))
                for row in range(row0, row1):
                    line = pixels[row]
                    for column in range(column0, column1):
                        line[column] = overlap if line[column] not in (background, colour) else colour
            count += 1
    drawn[name] = count
if not any(drawn.values()):
    sys.exit(f"picture: FAIL no TopMetal shape in the box of {top}")

# Scale bar of 10 um in the lower left corner
bar = int(10 * scale)
for row in range(height - 12, height - 8):
    for column in range(8, min(width, 8 + bar)):
        pixels[row][column] = (0, 0, 0)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
summary = ", ".join(f"{name} {count}" for name, count in drawn.items())
print(f"picture: wrote {image}, {width} x {height} px, box ({x0}, {y0}) to ({x1}, {y1}) um, shapes: {summary}")
