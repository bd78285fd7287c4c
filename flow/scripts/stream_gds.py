# ============================================================================
# stream_gds.py : GDS of the final DEF with the kit's cells
# ============================================================================
#
# klayout -zz -r flow/scripts/stream_gds.py -rd layout_def=IN.def -rd gds=OUT.gds \
#   -rd tech=PLATFORM.lyt -rd layer_map=PLATFORM.map -rd lefs="..." -rd cell_gds="..."

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's technology
# ----------------------------------------------------------------------------

# The platform's .lyt names no LEF files, and any it named would count from
# the DEF's folder. They are given here with full paths, so that every via
# of the DEF is found wherever the DEF lies.
technology = pya.Technology()
technology.load(tech)  # noqa: F821 (klayout -rd)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map  # noqa: F821
lefdef.lef_files = lefs.split()  # noqa: F821
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)  # noqa: F821
top_name = layout.top_cell().name
top_index = layout.top_cell().cell_index()

# ----------------------------------------------------------------------------
# Kit cells in place of their abstracts
# ----------------------------------------------------------------------------

# The DEF reader makes a cell of each LEF macro's abstract. Those cells are
# emptied and filled from the kit's GDS; via cells are kept.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
for path in cell_gds.split():  # noqa: F821
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

faults = []
for cell in final.each_cell():
    if cell.name in abstracts and cell.is_empty():
        faults.append(f"cell {cell.name} has no layout in the kit's GDS")
    if cell.name != top_name and cell.parent_cells() == 0:
        faults.append(f"orphan cell {cell.name}")

# A via that the reader could not resolve is dropped with a warning only
with open(layout_def) as file:  # noqa: F821
    text = file.read()
wiring = "".join(re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S))
keywords = {"NEW", "RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL", "DO", "BY", "STEP"}
used_vias = {name for name in re.findall(r"\)\s+([A-Za-z_][\w$]*)", wiring) if name not in keywords}
via_cells = {cell.name for cell in final.each_cell() if cell.name.startswith("VIA_")}
for name in sorted(used_vias):
    if f"VIA_{name}" not in via_cells:
        faults.append(f"via {name} of the DEF has no cell in the GDS")

# Each port keeps its label on the text datatype of its metal
ports = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
labels = 0
for number in (8, 10, 30, 50, 67, 126):
    index = final.find_layer(number, 25)
    if index is not None:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
if labels < ports:
    faults.append(f"{labels} port labels for {ports} ports")

# KLayout exits with status 0 on sys.exit(message), so the status is given
if faults:
    print("\n".join(faults[:20]))
    print(f"stream_gds.py: {len(faults)} faults, {gds} not written")  # noqa: F821
    sys.exit(1)

# Without timestamps, two builds of one DEF give the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds, save_options)  # noqa: F821
print(f"stream_gds.py: {gds}: {len(used_vias)} vias resolved, {labels} labels for {ports} ports")  # noqa: F821
