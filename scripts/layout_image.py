# Layout picture
# klayout -zz -r scripts/layout_image.py -rd layout=DEF -rd lefs="A.lef ..." -rd macros="NAME ..." -rd png=OUT.png
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

# Load the design
design = db.Layout()
design.read(layout, options)
top = design.top_cell()

# Draw a flat picture: cell and macro boxes, supply straps and pins, without frames, names or vias
styles = [
    ("die", "#404040", 1),
    ("cells", "#8ab4f8", 0),
    ("macros", "#1f3f7a", 0),
    ("M5", "#e0a030", 1),
    ("M6", "#c05050", 1),
    ("M7", "#40a060", 1),
    ("M4.PIN", "#d00000", 0),
    ("M5.PIN", "#d00000", 0),
    ("M6.PIN", "#d00000", 0),
]
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(db.LayerInfo(number, 0, name)) for number, (name, _, _) in enumerate(styles)}

canvas.shapes(layers["die"]).insert(top.bbox())
macro_names = set(macros.split()) if "macros" in globals() else set()
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif "_ASAP7_" in instance.cell.name:
        canvas.shapes(layers["cells"]).insert(instance.bbox())
for index in design.layer_indexes():
    name = design.get_info(index).name
    if name in layers and name not in ("die", "cells", "macros"):
        canvas.shapes(layers[name]).insert(top.shapes(index))

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    for name, color, pattern in styles:
        if layer.source_name == name or layer.source.startswith(name + " "):
            layer.fill_color = int(color[1:], 16)
            layer.frame_color = int(color[1:], 16)
            layer.dither_pattern = pattern
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.max_hier()
view.zoom_fit()
if "box" in globals():
    x0, y0, x1, y1 = [float(value) for value in box.split()]
    view.zoom_box(db.DBox(x0, y0, x1, y1))
pixels = int(size) if "size" in globals() else 1600
view.save_image(png, pixels, pixels)
print(f"layout_image: wrote {png}")
