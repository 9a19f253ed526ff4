# ------------------------------------------------------------------
# congestion_map.py  Gcell usage picture, one panel per layer
# ------------------------------------------------------------------
import sys
import klayout.db as db
import klayout.lay as lay

gcells_csv, png = sys.argv[1], sys.argv[2]


def fail(message):
    sys.exit(f"congestion map: FAIL {message}")


# Gcells by layer
die = None
gcells = {}
with open(gcells_csv) as rows:
    for row in rows:
        name, x0, y0, x1, y1, *counts = row.strip().split(",")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if name == "die":
            die = box
            continue
        gcells.setdefault(name, []).append((box, int(counts[0]), int(counts[1])))
if die is None or die.empty() or not gcells:
    fail(f"no die or no gcells in {gcells_csv}")
for name, cells in gcells.items():
    if sum(capacity for _, capacity, _ in cells) == 0:
        fail(f"layer {name} has no capacity")

# Colour bins of 10%, the last one for overflow
colours = [0xfff5eb, 0xfee6ce, 0xfdd0a2, 0xfdae6b, 0xfd8d3c,
           0xf16913, 0xd94801, 0xa63603, 0x7f2704, 0x3b1200, 0x2166ac]
bounds  = ["0", "10", "20", "30", "40", "50", "60", "70", "80", "90", "100"]

# Picture scale
width   = 1200
columns = 3 if len(gcells) > 4 else 2
rows    = (len(gcells) + columns - 1) // columns
left    = 40
gap     = 24
title   = 22
ticks   = 18
micron  = (columns * die.width()) / (width - left - gap * columns)
panel_x = die.width() + gap * micron
panel_y = die.height() + (title + ticks) * micron

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
ink_layer  = layout.layer(20, 0)
text_layer = layout.layer(21, 0)


def label(string, x, y, halign=db.HAlign.HAlignLeft):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


# One panel per layer
for index, (name, cells) in enumerate(gcells.items()):
    column, row = index % columns, index // columns
    shift = db.DVector(left * micron + column * panel_x - die.left, -row * panel_y - die.bottom)
    capacity = sum(tracks for _, tracks, _ in cells)
    usage = sum(used for _, _, used in cells)
    nearly_full = 0
    for box, tracks, used in cells:
        if tracks == 0:
            continue
        percent = 100.0 * used / tracks
        nearly_full += percent >= 90.0
        colour = len(colours) - 1 if percent > 100.0 else min(int(percent // 10), 9)
        top.shapes(bin_layers[colour]).insert(box.moved(shift))

    outline = die.moved(shift)
    line = 1.2 * micron
    top.shapes(ink_layer).insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                           db.DPoint(outline.right, outline.bottom), outline.p1], line))
    label(f"{name}   mean {100.0 * usage / capacity:.0f}%   {100.0 * nearly_full / len(cells):.0f}% of gcells at 90% or more",
          outline.left, outline.top + title / 2 * micron)

    # Ticks every 20 um
    for x in range(0, int(die.width()) + 1, 20):
        position = outline.left + x
        top.shapes(ink_layer).insert(db.DBox(position - line / 2, outline.bottom - 4 * micron, position + line / 2, outline.bottom))
        if row == rows - 1 or index + columns >= len(gcells):
            label(str(x), position, outline.bottom - 11 * micron, db.HAlign.HAlignCenter)
    for y in range(0, int(die.height()) + 1, 20):
        position = outline.bottom + y
        top.shapes(ink_layer).insert(db.DBox(outline.left - 4 * micron, position - line / 2, outline.left, position + line / 2))
        if column == 0:
            label(str(y), outline.left - 6 * micron, position, db.HAlign.HAlignRight)

# Colour scale under the panels
swatch = 36 * micron
x = left * micron
y = -(rows - 1) * panel_y - (ticks + 30 + 14) * micron
for colour, bound in enumerate(bounds):
    if colour < len(colours) - 1:
        top.shapes(bin_layers[colour]).insert(db.DBox(x + colour * swatch, y, x + (colour + 1) * swatch, y + 14 * micron))
    label(bound, x + colour * swatch, y - 9 * micron, db.HAlign.HAlignCenter)
overflow = x + (len(bounds) + 0.5) * swatch
top.shapes(bin_layers[-1]).insert(db.DBox(overflow, y, overflow + swatch, y + 14 * micron))
label("over 100", overflow + swatch / 2, y - 9 * micron, db.HAlign.HAlignCenter)
label("gcell usage in % of the layer's tracks after global route, counting blocked and reserved tracks as used,"
      " distances in um", x, y - 26 * micron)

frame = db.DBox(0, y - 36 * micron, width * micron, die.height() + (title + 4) * micron)
height = round(frame.height() / micron)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
for layer, colour in zip(bin_layers, colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
# Texts take the text colour, and a white frame hides the dot at their origin
for layer, colour in ((ink_layer, 0x000000), (text_layer, 0xffffff)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(frame)
view.save_image(png, width, height)
print(f"congestion map: {png}, {width} x {height} pixels")
