# draws the placed units and macros from layout_dump.tcl's list, with KLayout
# usage: klayout -zz -rd dump=FILE -rd image=PNG -r scripts/layout_picture.py
import pya

colours = {
    "macro": 0x606060, "top": 0xd8d8d8,
    "u_pcie_rx": 0x1f77b4, "u_pcie_tx": 0x17becf, "u_tag_table": 0xff7f0e,
    "u_cpl_align": 0xd62728, "u_stage_xbar": 0x9467bd, "u_host_dma": 0x8c564b,
    "u_slot_mgr": 0xe377c2, "u_be_if": 0x7f7f7f, "u_queue_mgr": 0xbcbd22,
    "u_sq_fetch": 0x2ca02c, "u_cmd_exec": 0x98df8a, "u_prp_walker": 0xffbb78,
    "u_cq_writer": 0xaec7e8, "u_sd_front": 0xc5b0d5, "u_ring_node": 0xf7b6d2,
    "u_reg_file": 0xdbdb8d, "u_host_read_arb": 0x9edae5,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("nfe")
layers = {}
die = None

with open(dump) as listing:
    for line in listing:
        fields = line.split()
        unit = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        box = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            die = box
            continue
        if unit not in colours:
            unit = "top"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for unit, layer in list(layers.items()) + [("die", outline)]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    colour = colours.get(unit, 0x000000)
    node.fill_color = colour
    node.frame_color = colour if unit != "macro" else 0x404040
    node.dither_pattern = 0 if unit != "die" else 1
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.enlarged(20, 20))
view.save_image(image, 960, 620)
