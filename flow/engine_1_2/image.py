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


def plain(name):
    return name.replace("\\", "")


# ECO CELLS
# The patch report lists the added cells, and the repair report the cells
# that it added or resized. The registers whose D input the patch rewired are
# drawn apart.
added = set()
rewired = set()
for path in os.environ["IMAGE_CELLS"].split():
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[0] in ("added", "changed"):
                added.add(plain(words[1]))
            elif len(words) == 2 and words[0] == "target":
                rewired.add(plain(words[1]))

# DESIGN
macro_lefs = os.environ["ADDITIONAL_LEFS"].split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in
                    [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + macro_lefs]
config.read_lef_with_def = False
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
config.instance_property_name = "instance"
options.lefdef_config = config
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()

# CELLS AND MARKERS
# A cell of the patch is a fraction of a micron wide, so each gets a marker
# of 3 um around it to show at the scale of the partition.
fill_cells = set(os.environ["FILL_CELLS"].split())
macro_names = lef_macros(macro_lefs)
outline = layer_index(layout, "OUTLINE")
cells = top.shapes(layout.layer("CELLS"))
macros = top.shapes(layout.layer("MACRO"))
new_marks = top.shapes(layout.layer("ECO_NEW"))
rewired_marks = top.shapes(layout.layer("ECO_REWIRED"))
found = 0
for instance in top.each_inst():
    name = plain(str(instance.property("instance") or ""))
    if instance.cell.name in macro_names:
        macros.insert(instance.dbbox())
    elif instance.cell.name not in fill_cells and not instance.cell.shapes(outline).is_empty():
        cells.insert(instance.dbbox())
    if name in added:
        new_marks.insert(instance.dbbox().enlarged(1.5, 1.5))
        found += 1
    elif name in rewired:
        rewired_marks.insert(instance.dbbox().enlarged(2.5, 2.5))
        found += 1
if found != len(added) + len(rewired):
    raise SystemExit(f"image: {found} of {len(added) + len(rewired)} ECO cells found in the DEF")

# STYLE
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 2
view.clear_layers()

styles = [
    ("OUTLINE #0..1", 0xffffff, 0x404040, 1),
    ("CELLS", 0xe4e4e4, 0xb8b8b8, 1),
    ("MACRO", 0x8fa6cc, 0x2f4f7f, 1),
    ("M4 #0..1", 0xa8d5ae, 0xa8d5ae, 1),
    ("M5 #0..1", 0xeab0b0, 0xeab0b0, 1),
    ("ECO_REWIRED", 0x7a1fa2, 0x7a1fa2, 2),
    ("ECO_NEW", 0xff8c00, 0xb35f00, 1),
]
for source, fill, frame, width in styles:
    name, _, levels = source.partition(" ")
    index = layer_index(layout, name)
    if index is None:
        continue
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype} {levels}" if info.layer >= 0 else name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# IMAGE
box = top.dbbox().enlarged(1, 1)
width = 1200
view.save_image_with_options(os.environ["IMAGE_OUT"], width, round(width * box.height() / box.width()),
                             1, 2, 0, box, False)
