import os
import re
import sys
from pathlib import Path

import klayout.db as db

tech_dir, def_path, gds_path = sys.argv[1:4]
top_name = "sse_top"

# KIT FILES
# The LEF paths are made absolute: KLayout reads relative ones from the DEF's folder, and a LEF it
# cannot find costs the layout its vias with only a warning.
tech_tcl = Path(tech_dir, "tech.tcl").read_text()


def tcl_value(name):
    match = re.search(rf"^set {name} (?:\[list (.*)\]|(\S+))$", tech_tcl, re.M)
    if not match:
        sys.exit(f"gds: {name} is not set in {tech_dir}/tech.tcl")
    return match.group(1).split() if match.group(1) is not None else [match.group(2)]


lef_files = tcl_value("tech_lef") + tcl_value("cell_lef") + tcl_value("macro_lefs")
kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = kit / "libs.tech/klayout/tech"
gds_files = [kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
gds_files += [kit / f"libs.ref/sg13g2_sram/gds/{macro}.gds" for macro in tcl_value("macro_masters")]
for path in [def_path, klayout_tech / "sg13g2.lyt", klayout_tech / "sg13g2.map", *lef_files, *gds_files]:
    if not Path(path).is_file():
        sys.exit(f"gds: missing {path}")

# READER OPTIONS
# The kit's map puts pin shapes on datatype 2 and pin labels on datatype 25, the layers that its
# LVS deck reads. Routing and placement blockages are no mask layers and are left out.
technology = db.Technology()
technology.load(str(klayout_tech / "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = str(klayout_tech / "sg13g2.map")
lefdef.lef_files = [str(Path(path).resolve()) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False

# DEF
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {top_name}")

# CELL LAYOUTS
# The LEF views of the cells are cleared and filled from the kit's GDS, which holds cells of the
# same names. Vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
kit_empty = set()
for path in gds_files:
    layout.read(str(path))
    library = db.Layout()
    library.read(str(path))
    kit_empty |= {cell.name for cell in library.each_cell() if cell.is_empty()}

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)
errors = []

# EMPTY AND ORPHAN CELLS
# The SRAMs' GDS holds a few empty cells of its own, which are allowed below the macros only.
placed_masters = {instance.cell.name for instance in streamed_top.each_inst()}
for cell in streamed.each_cell():
    if cell.is_empty() and (cell.name in placed_masters or cell.name not in kit_empty):
        errors.append(f"cell {cell.name} has no shapes: its GDS is missing")
    elif cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is instantiated nowhere")

# INSTANCES
def_text = Path(def_path).read_text()
components = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.M).group(1))
placed = sum(1 for instance in streamed_top.each_inst() if not re.match(r"VIA_|.*_DEF_FILL$", instance.cell.name))
if placed != components:
    errors.append(f"the top cell holds {placed} cell instances, the DEF {components}")


def layer_index(layer, datatype):
    return streamed.find_layer(db.LayerInfo(layer, datatype))


# VIAS
# Every via that the DEF's wires name must be in the layout, and each cut layer must have some.
# Only the DEF's own vias count here, since the kit's cells hold vias of their own.
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
via_names = set(re.findall(r"^\s*- (\S+)", vias_section.group(1), re.M)) if vias_section else set()
for path in lef_files:
    via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", Path(path).read_text(), re.M | re.I))
routing = "".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", def_text, re.M | re.S))
def_vias = 0
unknown = set()
via_pattern = r"\)\s+([A-Za-z_][^\s()]*)(?:\s+F?[NSEW]\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
for match in re.finditer(via_pattern, routing):
    if match.group(1) in {"NEW", "RECT", "MASK", "VIRTUAL"}:
        continue
    if match.group(1) not in via_names:
        unknown.add(match.group(1))
    def_vias += int(match.group(2) or 1) * int(match.group(3) or 1)
if unknown:
    errors.append(f"the DEF names vias that no LEF or DEF defines: {' '.join(sorted(unknown)[:10])}")
layout_vias = sum(instance.cell_inst.size() for instance in streamed_top.each_inst() if instance.cell.name.startswith("VIA_"))
if layout_vias != def_vias:
    errors.append(f"the DEF's wires name {def_vias} vias, the layout holds {layout_vias}")
cut_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
via_counts = {}
for name, number in cut_layers.items():
    index = layer_index(number, 0)
    count = 0
    if index is not None:
        count = streamed_top.shapes(index).size()
        for instance in streamed_top.each_inst():
            if instance.cell.name.startswith("VIA_"):
                count += instance.cell.shapes(index).size() * instance.cell_inst.size()
    via_counts[name] = count
    if not count:
        errors.append(f"no {name} shape in the routing: the DEF's vias were not resolved")

# PINS AND LABELS
# Every port of the DEF needs a label of its own name on the pin datatype's text layer, placed
# on a pin shape of the same layer.
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins_section, re.M))
metal_layers = [8, 10, 30, 50, 67, 126, 134]
labelled = set()
for number in metal_layers:
    text_index = layer_index(number, 25)
    pin_index = layer_index(number, 2)
    if text_index is None:
        continue
    pin_region = db.Region(streamed_top.shapes(pin_index)) if pin_index is not None else db.Region()
    for shape in streamed_top.shapes(text_index).each(db.Shapes.STexts):
        point = shape.text.trans.disp
        box = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        if pin_region.interacting(db.Region(box)).is_empty():
            errors.append(f"label {shape.text.string} on layer {number}/25 lies on no pin shape")
        labelled.add(shape.text.string)
for port in sorted(ports - labelled):
    errors.append(f"port {port} has no label")

# OUTPUT
# A layout that failed a check is not written, so that make never takes it as done.
print(f"gds: {placed} instances, {len(ports)} ports labelled {len(ports & labelled)}")
print(f"gds: {layout_vias} vias, cuts " + ", ".join(f"{name} {count}" for name, count in via_counts.items()))
for error in errors[:50]:
    print(f"gds: error: {error}")
Path(gds_path).unlink(missing_ok=True)
if errors:
    sys.exit(f"gds: {len(errors)} errors, {gds_path} not written")
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
streamed.write(gds_path, save)
print(f"gds: wrote {gds_path}")
