import os

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    return names


def layer_index(layout, name):
    return next((index for index in layout.layer_indexes() if layout.get_info(index).name == name), None)


# DESIGN
macro_lefs = os.environ["ADDITIONAL_LEFS"].split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in
                    [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + macro_lefs]
config.read_lef_with_def = False
# The library LEFs name a FOREIGN cell, which would leave every cell empty.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.pin_property_name = "pin"
options.lefdef_config = config
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()

# CELLS, MACROS AND PINS
# Cells and macros are drawn as boxes in the top cell. Fill cells would cover
# the rows and are left out, as are the vias, which have no outline.
fill_cells = set(os.environ["FILL_CELLS"].split())
macro_names = lef_macros(macro_lefs)
outline = layer_index(layout, "OUTLINE")
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
supply_pins = {"VDD", "VSS"}
cells = top.shapes(layout.layer("CELLS"))
macros = top.shapes(layout.layer("MACRO"))
pins = top.shapes(layout.layer("SIGNAL_PIN"))


def add_signal_pins(cell, trans):
    for index in pin_layers:
        for shape in cell.shapes(index).each():
            if shape.property("pin") not in supply_pins:
                pins.insert(shape.dbbox().transformed(trans))


add_signal_pins(top, pya.DCplxTrans())
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        macros.insert(instance.dbbox())
        add_signal_pins(instance.cell, instance.dcplx_trans)
    elif instance.cell.name not in fill_cells and not instance.cell.shapes(outline).is_empty():
        cells.insert(instance.dbbox())

# STYLE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 2
view.clear_layers()

# The local wiring on M2 and M3 would hide the cells, so only M4 and M5 show.
styles = [
    ("OUTLINE #0..1", 0xffffff, 0x404040, 1),
    ("CELLS", 0xd4d4d4, 0x9a9a9a, 1),
    ("MACRO", 0x8fa6cc, 0x2f4f7f, 1),
    ("M4 #0..1", 0x2e9e3e, 0x2e9e3e, 1),
    ("M5 #0..1", 0xd03030, 0xd03030, 1),
    ("SIGNAL_PIN", 0x000000, 0x000000, 3),
]
for source, fill, frame, width in styles:
    name, _, levels = source.partition(" ")
    index = layer_index(layout, name)
    if index is None:
        continue
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    # The reader numbers the layers it creates, and a source names the number.
    properties.source = f"{info.layer}/{info.datatype} {levels}" if info.layer >= 0 else name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# IMAGE
box = top.dbbox().enlarged(1, 1)
width = 1000
view.save_image_with_options(os.environ["IMAGE_OUT"], width, round(width * box.height() / box.width()),
                             1, 2, 0, box, False)
