import klayout.lay as lay

# Run as: klayout -zz -r layout_picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG -rd width=1600
#   -rd show="LAYER/DATATYPE:RRGGBB ..."
# Only the layers named in show are drawn, filled in the colour given for each.
given = globals()
width = int(given.get("width", "1600"))
shown = dict(entry.split(":") for entry in given["show"].split())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.load_layout(given["gds"], False)
view.load_layer_props(given["layers"])
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    source = f"{properties.source_layer}/{properties.source_datatype}"
    properties.visible = source in shown
    if source in shown:
        properties.fill_color = int(shown[source], 16)
        properties.frame_color = int(shown[source], 16)
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(0.5, 0.5))
height = int(width * box.height() / box.width()) + 1
view.save_image(given["out"], width, height)
