import sys

import klayout.db as db
import klayout.lay as lay

# Arguments: GDS, PNG, width in pixels
gds_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

source = db.Layout()
source.read(gds_file)
top = source.top_cell()

# CELLS AND OUTLINES
# Each placed cell, down through the partitions, becomes a box. Fillers and
# taps cover every row and are left out, so empty rows show as gaps.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
cells = picture.layer(1, 0)
outlines = picture.layer(2, 0)
leaves = top.begin_instances_rec()
while not leaves.at_end():
    child = leaves.inst_cell()
    name = child.name
    if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "TAPCELL")):
        box = child.bbox()
        if not box.empty():
            canvas.shapes(cells).insert(box.transformed(leaves.trans() * leaves.inst_trans()))
    leaves.next()
die = source.layer(235, 0)
for shape in top.begin_shapes_rec(die).each():
    canvas.shapes(outlines).insert(shape.shape().bbox().transformed(shape.trans()))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for layer, fill, frame in ((cells, 0x2f6db5, 0x2f6db5), (outlines, 0xffffff, 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if layer == cells else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = canvas.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
view.save_image(image_file, width, height)
print(f"picture: wrote {image_file}, {width} x {height}")
