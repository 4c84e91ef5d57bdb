import os

import pya


def lef_macros(path):
    with open(path) as lef:
        return {line.split()[1] for line in lef if line.startswith("MACRO ")}


def read_def(path, lefs, routing):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in
                        [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + lefs]
    config.read_lef_with_def = False
    # The library LEFs name a FOREIGN cell, which would leave every cell empty.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = routing
    config.produce_special_routing = False
    config.produce_blockages = True
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.pin_property_name = "pin"
    config.instance_property_name = "instance"
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def layer_index(layout, name):
    return next((index for index in layout.layer_indexes() if layout.get_info(index).name == name), None)


# TOP
top_layout = read_def(os.environ["PICTURE_DEF"], [os.environ["TOP_PARTITION_LEF"]], True)
top = top_layout.top_cell()

# PARTITION
# The abstract is one blockage, so the partition cell is redrawn from the
# partition's own layout: its outline, its store macros and its signal pins.
partition_layout = read_def(os.environ["PICTURE_PARTITION_DEF"], [os.environ["PICTURE_MACRO_LEF"]], False)
partition_top = partition_layout.top_cell()
partition = top_layout.cell(partition_top.name)
partition.clear()
partition.shapes(top_layout.layer("PARTITION")).insert(partition_top.dbbox())

macro_names = lef_macros(os.environ["PICTURE_MACRO_LEF"])
macros = partition.shapes(top_layout.layer("MACRO"))
for instance in partition_top.each_inst():
    if instance.cell.name in macro_names:
        macros.insert(instance.dbbox())

supply_pins = {"VDD", "VSS"}
pins = partition.shapes(top_layout.layer("PARTITION_PIN"))
for index in partition_layout.layer_indexes():
    if partition_layout.get_info(index).name.endswith(".PIN"):
        for shape in partition_top.shapes(index).each():
            if shape.property("pin") not in supply_pins:
                pins.insert(shape.dbbox())

partition_boxes = []
labels = top.shapes(top_layout.layer("LABEL"))
for instance in top.each_inst():
    if instance.cell.cell_index() == partition.cell_index():
        partition_boxes.append(instance.dbbox())
        label = pya.DText(instance.property("instance"), pya.DTrans(instance.dbbox().center() - pya.DPoint()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        labels.insert(label)

# CELLS
# The cells are copied flat into the top, because the viewer leaves out
# instances smaller than a pixel. Fill cells would cover the rows, so they are left out.
fill_cells = set(os.environ["FILL_CELLS"].split())
for cell in top_layout.each_cell():
    if cell.name in fill_cells:
        cell.clear()
cells = top_layout.layer("CELLS")
outlines = top.begin_shapes_rec(layer_index(top_layout, "OUTLINE"))
outlines.min_depth = 1
top.shapes(cells).insert(outlines)

# STYLE
view = pya.LayoutView()
view.show_layout(top_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("default-text-size", "6")
view.max_hier_levels = 2
view.clear_layers()

# Layers are drawn in this order. The cells are drawn hollow and over the
# wiring, so that the spine's cells show on the whole die and their outlines in
# the detail. A placed DEF has no wiring, and its layers are skipped.
styles = [
    ("PARTITION", 0xe3e8ef, 0x404040, 1, 0),
    ("M7.BLK", 0xf4d4d4, 0xf4d4d4, 1, 0),
    ("OUTLINE #0..1", 0x404040, 0x404040, 1, 1),
    ("MACRO", 0x8fa6cc, 0x2f4f7f, 1, 0),
    ("M4 #0..1", 0x2e9e3e, 0x2e9e3e, 1, 0),
    ("M5 #0..1", 0xd03030, 0xd03030, 1, 0),
    ("M6 #0..1", 0x2a6fd0, 0x2a6fd0, 1, 0),
    ("M7 #0..1", 0xf08a00, 0xf08a00, 1, 0),
    ("CELLS", 0x303030, 0x303030, 1, 1),
    ("PARTITION_PIN", 0x000000, 0x000000, 3, 0),
    ("M4.PIN", 0x000000, 0x000000, 3, 0),
    ("LABEL", 0x000000, 0x000000, 2, 0),
]
for source, fill, frame, width, pattern in styles:
    name, _, levels = source.partition(" ")
    index = layer_index(top_layout, name)
    if index is None:
        continue
    info = top_layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    # The reader numbers the layers it creates, and a source names the number.
    properties.source = f"{info.layer}/{info.datatype} {levels}" if info.layer >= 0 else name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


def save(path, box, width):
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 2, 2, 0, box, False)


# PICTURES
die = top.dbbox()
save(os.environ["PICTURE"], die.enlarged(2, 2), 1600)

# The detail holds the west end of the spine, the cells of the west strip and
# the corners of the first partitions with their pins.
west = min(partition_boxes, key=lambda box: (box.bottom, box.left))
upper = min(box.bottom for box in partition_boxes if box.bottom > west.top)
save(os.environ["PICTURE_WEST"], pya.DBox(die.left, west.top - 30, west.left + 45, upper + 30), 1600)
