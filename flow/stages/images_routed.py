# =============================================================================
# images_routed.py          Routed layout picture as PNG
# =============================================================================

import os
import sys

import klayout.lay as lay

build = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
image_dir = os.path.join(build, "images")
os.makedirs(image_dir, exist_ok=True)

view = lay.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))

# Signal metals M3 to M7 only: the M1 and M2 rails, the outline, the
# implants and the M8 and M9 supply straps would cover the wiring.
routing = {30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in routing and node.source_datatype == 0
    layer.next()

view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(image_dir, "chan_routed.png"), 900, 460)
