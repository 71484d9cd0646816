import re

import pya

# the top's metal-only change: the wires of the touched nets in red and the joined spares in blue,
# over the merged GDS, in a window around them
with open(nets_file) as handle:
    nets = {line.strip() for line in handle if line.strip()}
with open(table_file) as handle:
    cells = {line.split("\t")[0] for line in list(handle)[1:] if line.startswith("spare_")}

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# routed segments of each touched net, from the DEF's NETS section
segments = []
section = text[text.index("\nNETS "):text.index("END NETS")]
for statement in section.split(";"):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match or match.group(1).replace("\\", "") not in nets:
        continue
    for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route.split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        segments += list(zip(points, points[1:])) or [(points[0], points[0])] if points else []
if not segments:
    raise RuntimeError("no routed segment of the touched nets in " + def_file)

# joined spares, from the DEF's COMPONENTS section
places = {}
for name, x, y in re.findall(r"-\s+(spare_\S+)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    if name in cells:
        places[name] = (int(x), int(y))
if len(places) != len(cells):
    raise RuntimeError("joined spares missing from the DEF: " + ", ".join(sorted(cells - set(places))))

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_props)
layout = view.cellview(0).layout()
top = layout.top_cell()
scale = 1.0 / (units * layout.dbu)
half = int(round(0.25 / layout.dbu))


def point(value):
    return int(round(value[0] * scale)), int(round(value[1] * scale))


wires = layout.layer(pya.LayerInfo(1001, 0, "changed nets"))
for start, end in segments:
    (x0, y0), (x1, y1) = point(start), point(end)
    top.shapes(wires).insert(pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
spares = layout.layer(pya.LayerInfo(1002, 0, "joined spares"))
size = int(round(2.0 / layout.dbu))
for place in places.values():
    x, y = point(place)
    top.shapes(spares).insert(pya.Box(x, y, x + size, y + size))

for source, color in (("1001/0@1", 0xff0000), ("1002/0@1", 0x0000ff)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)

box = top.bbox_per_layer(wires) + top.bbox_per_layer(spares)
margin = int(round(float(margin_um) / layout.dbu))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(box.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(out_file, int(width), int(height))
