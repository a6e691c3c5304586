# Layout picture

import pya

# Read the merged layout with the kit's layer colours
print(f"layout_picture: reading {gds}", flush=True)
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Hide the supply straps on the top metals, which cover the routing below
for layer in view.each_layer():
    if layer.source_layer in (125, 126, 133, 134):
        layer.visible = False

# Draw the whole die at the given width
box = view.active_cellview().cell.dbbox()
width = int(width)
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_picture: wrote {png}, {width} x {height} pixels", flush=True)
