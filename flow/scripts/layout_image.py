# ----------------------------------------------------------------------
# layout_image.py
# Draws placed instances coloured by unit into a PNG
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# Unit colours
colours = {
    "macro":            0x7f8c99,
    "u_fe_nco":         0x1f77b4,
    "u_fe_derotator":   0x1f77b4,
    "u_fe_farrow":      0x17becf,
    "u_delay_line":     0x8c564b,
    "u_gi_correlator":  0xff7f0e,
    "u_cp_correlator":  0x2ca02c,
    "u_sp_estimator":   0x9467bd,
    "u_loop_filters":   0xd62728,
    "u_sym_timing":     0xe377c2,
    "u_east_pipe":      0xe377c2,
    "u_reg_file":       0xbcbd22,
    "u_reg_bridge":     0xbcbd22,
    "u_ahb_slave":      0xbcbd22,
    "unit_gate":        0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hunter_sync")
layers = {}

with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        name = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if name == "die":
            die_layer = layout.layer(1000, 0)
            top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
            continue
        key = name if name in colours else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[key]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# Die outline
props = lay.LayerPropertiesNode()
props.source = "1000/0@1"
props.frame_color = 0x000000
props.fill_color = 0xffffff
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

for key, layer_index in layers.items():
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours.get(key, 0xbbbbbb)
    props.frame_color = colours.get(key, 0xbbbbbb)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1000, 520)
