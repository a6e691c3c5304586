# Close view of the root-level gates, their strong drivers and the hops between them, in two
# routed layouts side by side (run with klayout -zz; see make trunk-picture)
#
# Given: panels = "LABEL=DEF LABEL=DEF", lefs, png, box = "x1 y1 x2 y2" in um, image_width.

import re

import pya

GAP_UM = 6.0
LAYER_WIDTH_UM = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}
TRUNK_LAYERS = ("Metal4", "Metal5")
COLOURS = {
    "cell": (0xf2f2f2, 0xbfbfbf),
    "gate": (0x9bbb59, 0x4f6228),
    "driver": (0x4bacc6, 0x215968),
    "Metal2": (0xf79646, 0xf79646),
    "Metal3": (0xc0504d, 0xc0504d),
    "Metal4": (0x000000, 0x000000),
    "Metal5": (0x595959, 0x595959),
    "via": (0x000000, 0x000000),
    "label": (0x000000, 0x000000),
}


def fail(message):
    raise SystemExit(f"trunk_picture: FAIL, {message}")


# Read the cell sizes
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
x_lo, y_lo, x_hi, y_hi = (float(value) for value in box.split())


def read_panel(path):
    # Give the cells in the box and the wires of the trunk and hop nets, in um
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        x, y = float(x) / dbu, float(y) / dbu
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if x + width < x_lo or x > x_hi or y + height < y_lo or y > y_hi:
            continue
        kind = "gate" if re.match(r"u_cg_\w+\.u_cell$|clock_free_gate$", name) else \
            "driver" if re.match(r"clock_\w+_driver$", name) else "cell"
        cells.append((kind, x, y, x + width, y + height))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires = []
    vias = []
    for block in re.split(r"\n\s*- ", nets):
        name = block.split(None, 1)[0] if block.strip() else ""
        if not re.match(r"(clock_\w+_trunk|u_cg_\w+\.gclk|clock_free_gclk)$", name):
            continue
        ruled = "NONDEFAULTRULE clock_trunk" in block
        for layer, taper, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (Metal\d) (TAPER )?\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)(?! RECT)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            width = LAYER_WIDTH_UM[layer]
            if ruled and not taper and layer in TRUNK_LAYERS:
                width *= 2
            wires.append((layer, width, *(float(value) / dbu for value in (x1, y1, x2, y2))))
        for x, y in re.findall(r"(?:ROUTED|NEW) Metal\d (?:TAPER )?\( (\d+) (\d+) \) Via", block):
            vias.append((float(x) / dbu, float(y) / dbu))
    if not wires:
        fail(f"no trunk or hop wire in {path}")
    return cells, wires, vias


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("colobus_spg_trunk_hops")
layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}
panels_read = [entry.split("=", 1) for entry in panels.split()]
if not panels_read:
    fail("no panel given")
offset = 0.0
clip = pya.DBox(x_lo, y_lo, x_hi, y_hi)
for label, path in panels_read:
    cells, wires, vias = read_panel(path)
    shift = pya.DTrans(offset - x_lo, -y_lo)
    top.shapes(layers["cell"]).insert(shift * clip)
    for kind, x1, y1, x2, y2 in cells:
        top.shapes(layers[kind]).insert(shift * (pya.DBox(x1, y1, x2, y2) & clip))
    for order in ("Metal2", "Metal3", "Metal4", "Metal5"):
        for layer, width, x1, y1, x2, y2 in wires:
            if layer != order:
                continue
            half = width / 2
            shape = pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half) & clip
            if not shape.empty():
                top.shapes(layers[layer]).insert(shift * shape)
    for x, y in vias:
        if clip.contains(pya.DPoint(x, y)):
            top.shapes(layers["via"]).insert(shift * pya.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layers["label"]).insert(pya.DText(label, pya.DTrans(offset + 0.5, y_hi - y_lo + 1.0)))
    print(f"trunk_picture: {label}: {len(cells)} cells and {len(wires)} trunk and hop wires from {path}", flush=True)
    offset += x_hi - x_lo + GAP_UM

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "1.6")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "colobus_spg_trunk_hops"
for key, (fill, frame) in COLOURS.items():
    info = layout.get_info(layers[key])
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
total_w = offset - GAP_UM
total_h = y_hi - y_lo + 3.0
view.zoom_box(pya.DBox(-1, -1, total_w + 1, total_h))
image_width = int(image_width)
image_height = int(round(image_width * (total_h + 1) / (total_w + 2)))
view.save_image(png, image_width, image_height)
print(f"trunk_picture: wrote {png}, {image_width} x {image_height} pixels", flush=True)
