# =============================================================================
# images_routed.py          Routed layout picture as PNG
# =============================================================================

import os
import sys

import klayout.lay as lay

build = sys.argv[1]
image_dir = os.path.join(build, "images")
os.makedirs(image_dir, exist_ok=True)

view = lay.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), True)

# Routing metals M3 to M7, solid and see-through. The M1 and M2 rails, the
# implants, the fill and the M8 and M9 supply straps would cover the wiring.
view.clear_layers()
colors = {
    30: 0x3060ff,
    40: 0xff4040,
    50: 0x40c040,
    60: 0xffb000,
    70: 0xc040ff,
}
for layer, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

# Plain view
for key, value in [
    ("background-color", "#000000"),
    ("text-visible", "false"),
    ("cell-box-visible", "false"),
    ("grid-visible", "false"),
]:
    view.set_config(key, value)

view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(image_dir, "chan_routed.png"), 800, 420)
