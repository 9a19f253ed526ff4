# ------------------------------------------------------------------
# layout_picture.py  Placement picture coloured by unit
# ------------------------------------------------------------------
import sys
import klayout.db as db
import klayout.lay as lay

cells_csv, png = sys.argv[1], sys.argv[2]

units = ["u_correct", "u_estimate", "u_schedule", "u_registers", "u_access",
         "u_fabric", "u_predict", "u_update", "u_output"]
colours = [0xd62728, 0xff7f0e, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x9467bd, 0x1f77b4, 0x2ca02c, 0x17becf]
other_colour = 0xc8c8c8
descriptions = ["segment table and correction", "level table and estimator", "skip schedule and sequence",
                "registers", "register access", "fabric interface", "prediction", "update", "output"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
text_layer = layout.layer(len(units) + 3, 0)

with open(cells_csv) as rows:
    for row in rows:
        name, x0, y0, x1, y1 = row.strip().split(",")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if name == "die":
            die = db.DBox(0, 0, float(x0), float(y0))
            top.shapes(layers[-1]).insert(die)
            continue
        unit = next((index for index, unit in enumerate(units) if name.startswith(unit)), len(units))
        top.shapes(layers[unit]).insert(box)

# Picture scale
width   = 800
margin  = 12
columns = 2
entries = [f"{unit}  {description}" for unit, description in zip(units, descriptions)]
entries += ["other cells (clock and repair buffers)", "free area"]
rows    = (len(entries) + columns - 1) // columns
pitch   = 22
legend  = rows * pitch + margin
micron  = die.width() / (width - 2 * margin)
frame   = db.DBox(die.left - margin * micron, die.bottom - (legend + margin) * micron,
                  die.right + margin * micron, die.top + margin * micron)
height  = round(frame.height() / micron)

# Legend under the die
swatch = 14 * micron
for index, label in enumerate(entries):
    column, row = divmod(index, rows)
    x = die.left + column * (die.width() / columns)
    y = die.bottom - (row + 1) * pitch * micron - 4 * micron
    layer = layers[index] if index < len(layers) else layers[-1]
    top.shapes(layer).insert(db.DBox(x, y, x + 2 * swatch, y + swatch))
    text = db.DText(label, db.DTrans(db.DVector(x + 2 * swatch + 8 * micron, y + swatch / 2)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
for index, layer in enumerate(layers + [text_layer]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0" if index < len(layers) else f"{len(units) + 3}/0"
    if index < len(units):
        properties.fill_color = colours[index]
        properties.frame_color = colours[index]
        properties.dither_pattern = 0
    elif index == len(units):
        properties.fill_color = other_colour
        properties.frame_color = other_colour
        properties.dither_pattern = 0
    elif index == len(units) + 1:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        # Texts take the text colour, and a white frame hides the dot at their origin
        properties.fill_color = 0xffffff
        properties.frame_color = 0xffffff
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(frame)
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
