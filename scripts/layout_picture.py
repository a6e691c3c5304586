# Layout picture

import re
from collections import Counter, defaultdict

import pya

TILE_UM = 15.0
TRUNK_WIDTH_UM = 12.0
SPARE_MARK_UM = 26.0
USED_MARK_UM = 46.0
UNITS = [
    ("lane array", r"u_lane_array\.", 0x4f81bd),
    ("transform", r"u_transform\.", 0xf79646),
    ("loader and raw store", r"u_(loader|raw_store)\.", 0x9bbb59),
    ("bin buffer", r"u_bin_buffer\.", 0x8064a2),
    ("output stage", r"u_output\.", 0x4bacc6),
    ("control and ring", r"u_(control|ring|rst_sync|ring_rst_sync)\.", 0xc0504d),
]


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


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
print(f"layout_picture: {len(sizes)} cell sizes read", flush=True)

# Read the die, the cells and the trunk wires from the routed DEF
print(f"layout_picture: reading {def_file}", flush=True)
text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = match.groups()
    cells.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
if not cells:
    raise SystemExit("layout_picture: FAIL, no placed cells")
nets = text[text.index("\nNETS"):text.index("END NETS")]
trunks = []
for block in re.split(r"\n\s*- ", nets):
    if "NONDEFAULTRULE clock_trunk" not in block:
        continue
    for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (Metal\d)\s+\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        trunks.append(tuple(float(value) / dbu for value in (x1, y1, x2, y2)))
if not trunks:
    raise SystemExit("layout_picture: FAIL, no clock trunk wires")
print(f"layout_picture: {len(cells)} cells, {len(trunks)} trunk wires", flush=True)

# Find the spare clusters, if the layout has them
spare_cells = defaultdict(list)
for name, master, x, y, orient in cells:
    match = re.match(r"spare_(c\d+)_", name)
    if match and master in sizes:
        spare_cells[match.group(1)].append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))
clusters = [(sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            for points in spare_cells.values()]
print(f"layout_picture: {len(clusters)} spare clusters", flush=True)

# Find the spares that a fix uses, if a mapping table is given
used_cells = defaultdict(list)
if globals().get("mapping"):
    centres = {name: (x + sizes[master][0] / 2, y + sizes[master][1] / 2)
               for name, master, x, y, orient in cells if name.startswith("spare_")}
    with open(mapping) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or not fields[0].startswith("spare_"):
                continue
            if fields[0] not in centres:
                raise SystemExit(f"layout_picture: FAIL, the mapping names {fields[0]}, which the layout lacks")
            used_cells[re.match(r"spare_(c\d+)_", fields[0]).group(1)].append(centres[fields[0]])
    if not used_cells:
        raise SystemExit(f"layout_picture: FAIL, no spare in {mapping}")
used = [(sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        for points in used_cells.values()]
print(f"layout_picture: {len(used)} clusters with used spares", flush=True)

# Colour each tile by the unit that owns most of its registers
registers = defaultdict(Counter)
occupied = set()
macros = []
for name, master, x, y, orient in cells:
    if master.startswith("RM_"):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, x, y, width, height))
        continue
    if re.match(r"sg13g2_(fill|decap)", master) or name.startswith("spare_"):
        continue
    tile = (int(x // TILE_UM), int(y // TILE_UM))
    occupied.add(tile)
    unit = unit_of(name)
    if unit is not None and re.search(r"sdf|dfr|dll", master):
        registers[tile][unit] += 1

# Give a tile without registers the unit of the nearest tile with them
owner = {tile: counts.most_common(1)[0][0] for tile, counts in registers.items()}
frontier = list(owner)
while frontier:
    reached = []
    for tile in frontier:
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            neighbour = (tile[0] + step[0], tile[1] + step[1])
            if neighbour in occupied and neighbour not in owner:
                owner[neighbour] = owner[tile]
                reached.append(neighbour)
    frontier = reached

# Draw the die, the unit tiles, the macros and the trunks
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("colobus_spg_picture")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
trunk_layer = layout.layer(3, 0)
other_layer = layout.layer(4, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
top.shapes(outline_layer).insert(pya.DBox(*die))
for tile in occupied:
    box = pya.DBox(tile[0] * TILE_UM, tile[1] * TILE_UM, (tile[0] + 1) * TILE_UM, (tile[1] + 1) * TILE_UM)
    if tile in owner:
        top.shapes(unit_layers[owner[tile]]).insert(box)
    else:
        top.shapes(other_layer).insert(box)
for name, x, y, width, height in macros:
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))
for x1, y1, x2, y2 in trunks:
    half = TRUNK_WIDTH_UM / 2
    top.shapes(trunk_layer).insert(pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

used_layer = layout.layer(6, 0)
for x, y in used:
    half = USED_MARK_UM / 2
    top.shapes(used_layer).insert(pya.DBox(x - half, y - half, x + half, y + half))

spare_layer = layout.layer(5, 0)
for x, y in clusters:
    half = SPARE_MARK_UM / 2
    top.shapes(spare_layer).insert(pya.DBox(x - half, y - half, x + half, y + half))

# Render with solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "colobus_spg_picture"


def add_layer(layer_index, colour, frame, width=1):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)


add_layer(outline_layer, 0xf2f2f2, 0x000000, 2)
add_layer(other_layer, 0xd9d9d9, 0xd9d9d9)
for layer_index, (_, _, colour) in zip(unit_layers, UNITS):
    add_layer(layer_index, colour, colour)
add_layer(macro_layer, 0x595959, 0x262626, 2)
add_layer(trunk_layer, 0x000000, 0x000000, 1)
add_layer(used_layer, 0xe0007a, 0x000000, 1)
add_layer(spare_layer, 0xffd700, 0x000000, 1)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
image_width = int(image_width)
image_height = int(round(image_width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10)))
view.save_image(png, image_width, image_height)
print(f"layout_picture: wrote {png}, {image_width} x {image_height} pixels", flush=True)
for (label, _, colour) in UNITS:
    print(f"layout_picture: {label} #{colour:06x}", flush=True)
