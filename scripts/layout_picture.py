import argparse
import json

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the boxes that layout_dump.py wrote, one colour a unit.")
parser.add_argument("boxes")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

names = {
    "macro": "SRAM macros", "gen_lane[0]": "lane 0", "gen_lane[1]": "lane 1",
    "u_band_store": "band store", "u_column_store": "column store",
    "u_voxel_store": "voxel store", "u_prior_unit": "prior unit", "u_update_unit": "update unit",
    "u_lane_reduction": "lane reduction", "u_sweep_sequencer": "sweep sequencer", "u_coef_port": "coefficient port",
    "u_band_in_port": "band in port", "u_band_out_port": "band out port", "u_vox_in_port": "voxel in port",
    "u_vox_out_port": "voxel out port", "u_axi_regs": "register port", "u_engine_control": "engine control",
    "other": "inserted, shared, taps",
}
colours = {
    "macro": 0x404040, "gen_lane[0]": 0xd62728, "gen_lane[1]": 0x1f77b4,
    "u_band_store": 0x9467bd, "u_column_store": 0x8c564b, "u_voxel_store": 0xe377c2,
    "u_prior_unit": 0xbcbd22, "u_update_unit": 0x17becf, "u_lane_reduction": 0x7f7f7f,
    "u_sweep_sequencer": 0xaec7e8, "u_coef_port": 0xffbb78, "u_band_in_port": 0x98df8a,
    "u_band_out_port": 0xff9896, "u_vox_in_port": 0xc5b0d5, "u_vox_out_port": 0xc49c94,
    "u_axi_regs": 0xf7b6d2, "u_engine_control": 0xdbdb8d, "other": 0xc7c7c7,
}

data = json.load(open(arguments.boxes))
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("icd_engine")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3.2")
view.set_config("text-color", "#000000")

# die outline, then each unit on a layer of its own
number = 1
outline = layout.layer(number, 0)
top.shapes(outline).insert(db.DBox(*data["die"]))
layers = [(outline, 0x000000, False)]
for group, boxes in sorted(data["groups"].items(), key=lambda item: item[0] != "macro"):
    number += 1
    layer = layout.layer(number, 0)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layers.append((layer, colours.get(group, 0xc7c7c7), True))

# legend below the die, one swatch and name a unit, in four columns
die = db.DBox(*data["die"])
text_layer = layout.layer(200, 0)
entries = [group for group in names if group in data["groups"]]
rows = (len(entries) + 3) // 4
column_width = die.width() / 4
row_height = 7.0
for index, group in enumerate(entries):
    left = die.left + (index // rows) * column_width
    top_edge = die.bottom - 6.0 - (index % rows) * row_height
    number += 1
    layer = layout.layer(number, 0)
    top.shapes(layer).insert(db.DBox(left, top_edge - 4.0, left + 8.0, top_edge))
    layers.append((layer, colours[group], True))
    top.shapes(text_layer).insert(db.DText(names[group], db.DTrans(left + 11.0, top_edge - 4.0)))
layers.append((text_layer, 0x000000, False))
picture = db.DBox(die.left - 2.0, die.bottom - 8.0 - rows * row_height, die.right + 2.0, die.top + 2.0)

cell_view = view.show_layout(layout, False)
for layer, colour, filled in layers:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = cell_view
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(picture)
view.save_image(arguments.png_file, arguments.width, int(arguments.width * picture.height() / picture.width()))
