# =============================================================================
# images.py          Placed layout and density pictures as PNG
# =============================================================================

import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

build = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
image_dir = os.path.join(build, "images")

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_32x46.lef",
    "fakeregfile_64x64.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(os.path.join(image_dir, "chan_placed.def"), options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(image_dir, "chan_placed.png"), 900, 460)

# -----------------------------------------------------------------------------
# Density
# -----------------------------------------------------------------------------

with open(os.path.join(image_dir, "chan_density.txt")) as grid:
    columns, rows = (int(value) for value in grid.readline().split())
    values = [[float(value) for value in line.split()] for line in grid]

scale = 4
pixels = bytearray()
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        share = min(values[row][column], 1.0)
        red = int(255 * min(1.0, 2 * share))
        green = int(255 * max(0.0, 1 - abs(2 * share - 1)))
        blue = int(255 * max(0.0, 1 - 2 * share))
        line += bytes((red, green, blue)) * scale
    for _ in range(scale):
        pixels += b"\x00" + line


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


width, height = columns * scale, rows * scale
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(pixels), 9))
png += chunk(b"IEND", b"")
with open(os.path.join(image_dir, "chan_density.png"), "wb") as out:
    out.write(png)
