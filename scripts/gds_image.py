# =============================================================================
# gds_image.py : Picture of the routed layout from its GDS
# =============================================================================
#
# klayout -zz -r scripts/gds_image.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png

import sys

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
lyp = globals().get("lyp")
out = globals().get("out")
if not gds or not lyp or not out:
    sys.exit("gds_image: gds, lyp and out must be given with -rd")

width = int(globals().get("width", "1600"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)

# Drawn routing layers only; metal fill and the cell interiors would hide
# the routing at this scale.
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer, _, purpose = node.name.partition(".")
    node.visible = layer in shown and purpose == "drawing"
    iterator.next()

view.max_hier()
view.zoom_fit()
top = view.cellview(0).cell
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"gds_image: {out} {width} x {height} from {gds}")
