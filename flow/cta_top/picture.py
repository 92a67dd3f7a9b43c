import math
import pya

# inputs from the command line (-rd)
def_path = globals()["def"]
lef_paths = lefs.split(",")
column_width = float(column)

# wires across horizontal cuts of the west column, from the global route guides
vertical_pitch = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
horizontal_pitch = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
guides = []
with open(guide) as handle:
    net = None
    for line in handle:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x1, y1, x2, y2 = (int(word) / 1000.0 for word in words[:4])
            guides.append((net, x1, y1, x2, y2, words[4]))

die_height = max(guide[4] for guide in guides)
step = 2.7
cuts = [step * k for k in range(1, int(die_height / step))]
crossing = {cut: set() for cut in cuts}
for net, x1, y1, x2, y2, layer in guides:
    if layer not in vertical_pitch or (x1 + x2) / 2 > column_width:
        continue
    for cut in cuts:
        if y1 < cut < y2:
            crossing[cut].add((net, layer))
tracks = sum(column_width / pitch for pitch in vertical_pitch.values())
worst = max(cuts, key=lambda cut: len(crossing[cut]))
with open(report, "w") as out:
    out.write("west column, x 0 to %.2f um, vertical tracks on M3, M5 and M7: %d\n" % (column_width, tracks))
    out.write("cut y (um)  wires  of tracks\n")
    for cut in cuts[::4] + [worst]:
        out.write("%9.1f  %6d  %5.1f%%\n" % (cut, len(crossing[cut]), 100.0 * len(crossing[cut]) / tracks))
    out.write("worst cut at y %.1f um: %d wires, %.1f%% of the tracks\n" % (worst, len(crossing[worst]), 100.0 * len(crossing[worst]) / tracks))

# demand per 5 um tile, the busier direction against its tracks
tile = 5.0
demand = {}
for net, x1, y1, x2, y2, layer in guides:
    if layer in vertical_pitch:
        pitch, direction = vertical_pitch[layer], "v"
    elif layer in horizontal_pitch:
        pitch, direction = horizontal_pitch[layer], "h"
    else:
        continue
    for i in range(int(x1 // tile), int(math.ceil(x2 / tile))):
        for j in range(int(y1 // tile), int(math.ceil(y2 / tile))):
            demand[(i, j, direction)] = demand.get((i, j, direction), 0) + 1
capacity = {"v": sum(tile / pitch for pitch in vertical_pitch.values()), "h": sum(tile / pitch for pitch in horizontal_pitch.values())}

# layout with cell outlines
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# partitions, and the cell area per tile as three shades
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
partition_layer = layout.layer(pya.LayerInfo("partitions"))
area = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    origin = instance.dcplx_trans.disp
    width, height = sizes[name]
    if name in ("cta_slice", "cta_elig"):
        top.shapes(partition_layer).insert(pya.DBox(origin.x, origin.y, origin.x + width, origin.y + height))
    elif not name.startswith("TAPCELL"):
        key = (int(origin.x // tile), int(origin.y // tile))
        area[key] = area.get(key, 0.0) + width * height
shades = [(0.05, "cells_5"), (0.25, "cells_25"), (0.5, "cells_50")]
shade_layers = {name: layout.layer(pya.LayerInfo(name)) for _, name in shades}
for (i, j), used in area.items():
    chosen = None
    for limit, name in shades:
        if used / (tile * tile) >= limit:
            chosen = name
    if chosen:
        top.shapes(shade_layers[chosen]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))

bins = [(0.5, "heat_50"), (0.7, "heat_70"), (0.9, "heat_90")]
heat_layers = {name: layout.layer(pya.LayerInfo(name)) for _, name in bins}
for (i, j, direction), count in demand.items():
    ratio = count / capacity[direction]
    chosen = None
    for limit, name in bins:
        if ratio >= limit:
            chosen = name
    if chosen:
        box = pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile)
        top.shapes(heat_layers[chosen]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source_cellview = index
    properties.source_layer_index = layer_index
    if info.name.startswith("cells_"):
        shade = {"cells_5": 0x305030, "cells_25": 0x408040, "cells_50": 0x60c060}[info.name]
        properties.frame_color = shade
        properties.fill_color = shade
        properties.dither_pattern = 0
        properties.width = 0
    elif info.name == "partitions":
        properties.frame_color = 0x4080ff
        properties.fill_color = 0x203060
        properties.dither_pattern = 0
    elif info.name.startswith("heat_"):
        colour = {"heat_50": 0xffd000, "heat_70": 0xff8000, "heat_90": 0xff0000}[info.name]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 2
    elif info.name == "PR_BOUNDARY" or "boundary" in info.name.lower():
        properties.frame_color = 0xffffff
        properties.dither_pattern = 1
    else:
        continue
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 474, 616)
