import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(gds_file, 0)
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.max_hier()

# routing, straps and macro outlines; the cells' own layers only blur a picture this small
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
layout = view.cellview(cell_view).layout()
names = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    names[(info.layer, info.datatype)] = info.name
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    source = props.source_layer, props.source_datatype
    props.visible = source[1] == 0 and any(props.name.startswith(name) for name in shown) if props.name else False
    node.next()
view.add_missing_layers()
view.zoom_fit()

top = layout.top_cell().bbox()
height = int(width * top.height() / top.width())
if not view.save_image(png_file, width, height):
    sys.exit(f"no image written to {png_file}")
print(f"{png_file}: {width} x {height} from {gds_file}")
