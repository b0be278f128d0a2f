import re

import klayout.db as db
import klayout.lay as lay

# Run as: klayout -zz -r picture.py -rd def=DEF -rd lefs="TECH CELLS..." -rd out=PNG
#   -rd groups="unit:prefix,prefix unit:prefix" -rd macros="cfp_tile"
# Cells of each group are filled in a colour of their own, macros are drawn light with a frame, and the
# rest is grey. A prefix may hold *, which stands for any text.
given = globals()
groups = [entry.split(":") for entry in given.get("groups", "").split()]
patterns = [[re.compile(re.escape(prefix).replace(r"\*", ".*")) for prefix in prefixes.split(",")] for _, prefixes in groups]
macros = given.get("macros", "").split()
width = int(given.get("width", "1600"))

# The DEF's components and the LEF's cell sizes are read directly: KLayout's reader makes the cells
# without shapes, and its placement of flipped macros depends on the order of the LEF files.
sizes = {}
for path in given["lefs"].split():
    with open(path) as lef:
        for name, width_um, height_um in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.M | re.S):
            sizes[name] = (float(width_um), float(height_um))

with open(given["def"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
other = layout.layer(2, 0)
macro = layout.layer(3, 0)
group_layers = [layout.layer(100 + index, 0) for index in range(len(groups))]

for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    name = name.replace("\\", "")
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    target = macro if master in macros else other
    for index, group in enumerate(patterns):
        if any(pattern.match(name) for pattern in group):
            target = group_layers[index]
            break
    left, bottom = float(x) / units, float(y) / units
    top.shapes(target).insert(db.DBox(left, bottom, left + cell_width, bottom + cell_height))
die_box = db.DBox(*die)
top.shapes(outline).insert(die_box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf]
styles = {outline: (0x000000, 0x000000, False), other: (0xc8c8c8, 0xc8c8c8, True), macro: (0xf0f0f0, 0x404040, True)}
styles |= {layer: (colours[index % len(colours)], colours[index % len(colours)], True) for index, layer in enumerate(group_layers)}
by_source = {f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}": style for layer, style in styles.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, filled = by_source[f"{properties.source_layer}/{properties.source_datatype}"]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_box(die_box.enlarged(1.0, 1.0))
height = int(width * die_box.height() / die_box.width()) + 1
view.save_image(given["out"], width, height)
print(f"picture: {given['out']}, {width} x {height} pixels, {len(placed)} components, {len(groups)} groups")
