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

# only the signal routing layers, since the cell internals and the top power mesh hide them at this scale
for layer in view.each_layer():
    layer.visible = re.search(r"\bM[2-7] drawing", layer.name) is not None

view.zoom_fit()
view.save_image(png, 560, 840)
print(png)
