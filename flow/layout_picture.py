import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds = os.path.join(flow_dir, "final.gds")
png = sys.argv[1] if len(sys.argv) > 1 else os.path.join(flow_dir, "final.png")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# only the signal routing layers, each in a solid colour of its own, since the cell internals and the top
# power mesh hide them at this scale
colours = {"M2": 0x4060C0, "M3": 0xC04040, "M4": 0x40A060, "M5": 0xE09020, "M6": 0x8040A0, "M7": 0x806020}
for layer in view.each_layer():
    match = re.search(r"\b(M[2-7]) drawing", layer.name)
    layer.visible = match is not None
    if match:
        layer.fill_color = colours[match.group(1)]
        layer.frame_color = colours[match.group(1)]
        layer.dither_pattern = 0
        layer.transparent = False

view.zoom_fit()
view.save_image(png, 560, 840)
print(png)
