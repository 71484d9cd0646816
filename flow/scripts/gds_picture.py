import pya

# whole-block picture of the merged GDS, every hierarchy level drawn
view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_props)

# spare clusters of the top, marked on a layer of the picture's own
layout = view.cellview(0).layout()
top = layout.top_cell()
marks = layout.layer(pya.LayerInfo(1000, 0, "spare clusters"))
half = int(round(float(mark_size) / 2 / layout.dbu))
count = 0
with open(clusters) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        name, x, y, cells = line.split()
        cx = int(round(float(x) / layout.dbu))
        cy = int(round(float(y) / layout.dbu))
        top.shapes(marks).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))
        count += 1
if count == 0:
    raise RuntimeError("no spare clusters in " + clusters)
props = pya.LayerPropertiesNode()
props.source = "1000/0@1"
props.fill_color = 0xff0000
props.frame_color = 0xff0000
props.dither_pattern = 0
props.width = 2
view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
