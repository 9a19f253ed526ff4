# ------------------------------------------------------------------
# layout_picture.py  Placement picture coloured by unit
# ------------------------------------------------------------------
import sys
import klayout.db as db
import klayout.lay as lay

cells_csv, png = sys.argv[1], sys.argv[2]

units = ["u_correct", "u_estimate", "u_schedule", "u_registers", "u_access",
         "u_fabric", "u_predict", "u_update", "u_output"]
colours = [0xd62728, 0xff7f0e, 0x8c564b, 0x7f7f7f, 0xbcbd22,
           0x9467bd, 0x1f77b4, 0x2ca02c, 0x17becf]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]

with open(cells_csv) as rows:
    for row in rows:
        name, x0, y0, x1, y1 = row.strip().split(",")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if name == "die":
            box = db.DBox(0, 0, float(x0), float(y0))
            top.shapes(layers[-1]).insert(box)
            continue
        unit = next((index for index, unit in enumerate(units) if name.startswith(unit)), len(units))
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, layer in enumerate(layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    if index < len(units):
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 0
    elif index == len(units):
        properties.fill_color = 0xc8c8c8
        properties.frame_color = 0xc8c8c8
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 500)
