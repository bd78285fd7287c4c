# ============================================================================
# place_image.py : picture of a placed DEF, for klayout -zz
# ============================================================================
#
# klayout -zz -r flow/scripts/place_image.py -rd layout_def=IN.def \
#   -rd png=OUT.png -rd lefs="TECH.lef CELLS.lef ..." [-rd spares=SPARES.tsv]

import sys

import pya


# KLayout exits with status 0 and prints nothing on SystemExit with a text,
# so the message is printed and the status given as a number
def fail(message):
    print(f"place_image.py: {message}", file=sys.stderr)
    raise SystemExit(1)

# The DEF reader names its layers itself, so the kit's layer colours do not
# apply. Cells show by their Metal1 (the SRAMs by their Metal1 obstruction),
# with the die outline, placement blockages, pins and the TopMetal1 supply
# straps in colours of their own.
STYLE = [
    ("OUTLINE", 0xFFFFFF, 0x000000, 1),
    ("Metal1", 0x5FA8D3, 0x5FA8D3, 0),
    ("TopMetal1", 0x404080, 0x404080, 1),
    ("PLACEMENT_BLK", 0xE63946, 0xE63946, 5),
    ("Metal2.PIN", 0xFFD166, 0xFFD166, 0),
    ("Metal3.PIN", 0xFFD166, 0xFFD166, 0),
    ("Metal4.PIN", 0xFFD166, 0xFFD166, 0),
    ("Metal5.PIN", 0xFFD166, 0xFFD166, 0),
    ("SPARES", 0xFF3030, 0xFF3030, 0),
]

# Spare groups are drawn as their cells' outline grown by 6 um, so that a
# group of about 50 um shows at one pixel a micron
SPARE_GROW_DBU = 6000

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()  # noqa: F821 (klayout -rd)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True

layout = pya.Layout()
layout.read(layout_def, options)  # noqa: F821

# Spare groups from the scan stage's list
spare_list = globals().get("spares")
if spare_list:
    groups = {}
    with open(spare_list) as file:
        for line in file:
            name, cell, x, y, orient = line.split("\t")
            master = layout.cell(cell)
            if master is None:
                fail(f"no cell {cell} in the layout")
            box = pya.Box(int(x), int(y), int(x) + master.bbox().width(), int(y) + 3780)
            group = name.split("_")[1]
            groups[group] = groups[group] + box if group in groups else box
    if not groups:
        fail(f"no spares in {spare_list}")
    marker = layout.layer(pya.LayerInfo(1000, 0, "SPARES"))
    for box in groups.values():
        layout.top_cell().shapes(marker).insert(box.enlarged(SPARE_GROW_DBU, SPARE_GROW_DBU))
    print(f"place_image.py: {len(groups)} spare groups marked")

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

present = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, frame, fill, dither in STYLE:
    if name not in present:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{present[name].layer}/{present[name].datatype}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 3000, 1000)  # noqa: F821
print(f"place_image.py: wrote {png}")  # noqa: F821
