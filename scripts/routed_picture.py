# ------------------------------------------------------------------
# routed_picture.py  Picture of a routed GDS, signal and top layers
# ------------------------------------------------------------------
import sys
import klayout.db as db
import klayout.lay as lay

gds, png, kit = sys.argv[1], sys.argv[2], sys.argv[3]

# Layer and datatype of the layers drawn, lowest first, with their colours
layers = {
    "asap7": [((19, 0), 0x1f77b4), ((20, 0), 0x2ca02c), ((30, 0), 0xff7f0e),
              ((40, 0), 0x9467bd), ((50, 0), 0x8c564b), ((60, 0), 0xe377c2),
              ((70, 0), 0x17becf), ((80, 0), 0x7f7f7f), ((90, 0), 0xbcbd22)],
    "ihp":   [((8, 0), 0x1f77b4), ((10, 0), 0x2ca02c), ((30, 0), 0xff7f0e),
              ((50, 0), 0x9467bd), ((67, 0), 0x8c564b), ((126, 0), 0x7f7f7f),
              ((134, 0), 0xbcbd22)],
}[kit]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (layer, datatype), colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
# The picture takes the top cell's outline, so that it keeps the die's ratio
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
width = 1200
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"routed picture: {png}, {width} x {height} pixels")
