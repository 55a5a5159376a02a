"""Layout picture of a placed design."""

import os

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256")
COLORS = {"cells": 0x7f9fbf, "flops": 0x2f5f8f, "macros": 0xd08030, "pins": 0xc02020, "outline": 0x000000}

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
)] + [os.path.join(PLATFORM, "lef", macro + ".lef") for macro in MACROS]
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
print("picture: read", def_file)

# Draw instances as boxes, pins as marks and the die outline as a line
view = pya.LayoutView()
cellview = view.cellview(view.create_layout(True))
picture = cellview.layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(COLORS)}
counts = dict.fromkeys(COLORS, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in MACROS:
        kind = "macros"
    elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
        kind = "flops" if name.startswith(("SDF", "DFF")) else "cells"
    else:
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())
    counts[kind] += 1
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    if info.name.endswith(".PIN") and info.name not in ("M8.PIN", "M9.PIN"):
        for shape in top.shapes(info_index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(800, 800))
            counts["pins"] += 1
    if info.name == "OUTLINE":
        for shape in top.shapes(info_index).each():
            canvas.shapes(layers["outline"]).insert(shape.polygon)
            counts["outline"] += 1
print("picture:", ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Render with solid fills
cellview.cell = canvas
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, color in COLORS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLORS).index(name) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 2 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1000)
print("picture: wrote", png_file)
