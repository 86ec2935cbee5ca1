"""Layout picture of a GDS, drawn with the kit's layer colours."""

import os
import sys

import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

# Load the layout with the kit's layer properties
print(f"layout_image: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Save the picture
view.save_image(image, 2000, 1400)
print(f"layout_image: wrote {image}")
