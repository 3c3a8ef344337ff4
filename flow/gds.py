# Stream, bond pads, seal ring and FEOL fill

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
views = os.path.join(kit, "libs.ref")
macros = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
bond_pad_size = 70.0


def step(message):
    print(f"gds: {message}", flush=True)


# Read the DEF over the kit's LEFs and layer map, with absolute paths
# The technology's own LEF list counts from the DEF's folder, which would drop the vias without an error.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(views, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(views, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(views, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(views, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]

step(f"reading {def_file}")  # noqa: F821
design = pya.Layout()
design.read(def_file, options)  # noqa: F821
top_index = design.cell(top).cell_index()  # noqa: F821

# Replace the LEF abstracts by the kit's cell layouts
for cell in design.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [
    os.path.join(views, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(views, "sg13g2_io", "gds", "sg13g2_io.gds"),
] + [os.path.join(views, "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]
for gds_file in gds_files:
    step(f"reading {gds_file}")
    design.read(gds_file)

# Copy the design alone into the output layout
layout = pya.Layout()
layout.dbu = design.dbu
chip = layout.create_cell(top)  # noqa: F821
chip.copy_tree(design.cell(top))  # noqa: F821
# The SRAMs' bit-cell kit holds a few cells that are empty in the kit's own GDS
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", cell.name)]
if empty:
    step(f"cells with no layout: {' '.join(sorted(empty))}")
    sys.exit(1)
die = chip.bbox()
step(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

# Make the kit's square bond pad
# The SG13_dev cell library loads only with KLAYOUT_PATH at the kit's libs.tech/klayout and klayout -n sg13g2.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    step("no SG13_dev library; set KLAYOUT_PATH and run with -n sg13g2")
    sys.exit(1)
declaration = library.layout().pcell_declaration("bondpad")
bond_pad = layout.cell(layout.add_pcell_variant(library, declaration.id(),
                                                {"diameter": f"{bond_pad_size}u", "shape": "square"}))
bond_box = bond_pad.bbox()

# Put a bond pad beyond the outer edge of every pad cell, joined to its pad pin by a neck on the pin's layers
# The pad pin is a 3 um strip on Metal3 to TopMetal2, and the kit's rule Pad.fR wants the metal that leaves the pad
# window to run at least 7 um, so the neck makes it 10 um.
neck_length = 7.0
neck_layers = [layout.layer(number, 0) for number in (30, 50, 67, 126, 134)]
pads = 0
pad_insts = [inst for inst in chip.each_inst() if layout.cell(inst.cell_index).name.startswith("sg13g2_IOPad")]
for inst in pad_insts:
    local = pya.DCplxTrans(1.0, 0, False, 40.0 - bond_box.center().x * layout.dbu,
                           -neck_length - bond_pad_size / 2 - bond_box.center().y * layout.dbu)
    placement = inst.dcplx_trans * local
    chip.insert(pya.DCellInstArray(bond_pad.cell_index(), placement))
    neck = pya.DBox(40.0 - bond_pad_size / 2, -neck_length, 40.0 + bond_pad_size / 2, 0.0)
    for layer_index in neck_layers:
        chip.shapes(layer_index).insert(inst.dcplx_trans * neck)
    pads += 1
step(f"{pads} bond pads")

# Draw the kit's seal ring around the die
# The ring's cell is drawn edgeBox inside the width and height it is given, as the kit's sealring.py does.


declaration = library.layout().pcell_declaration("sealring")
parameters = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", parameters["edgeBox"].default))
width = die.width() * layout.dbu - 2 * edge_box
height = die.height() * layout.dbu - 2 * edge_box
seal_ring = layout.cell(layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"}))
chip.insert(pya.DCellInstArray(seal_ring.cell_index(),
                               pya.DTrans(die.left * layout.dbu, die.bottom * layout.dbu)))
step(f"seal ring {width:.2f} x {height:.2f} um")

# Fill Activ and GatPoly wherever no cell, pad or bond pad lies, inside the seal ring
# Rows carry the fill cells' own Activ and poly, so only the channels around the core and the pad ring take this.
# Cell outlines grown by 1.5 um keep the fill its 1.1 um from every drawn layer and well edge inside them.
# Activ and GatPoly fill never overlap, so no dummy device forms.
keep_out = pya.Region()
for inst in chip.each_inst():
    name = layout.cell(inst.cell_index).name
    if inst.cell_index != seal_ring.cell_index() and not name.startswith("VIA_"):
        keep_out.insert(inst.bbox())
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).datatype == 0:
        keep_out.insert(seal_ring.begin_shapes_rec(layer_index))
keep_out.merge()
keep_out.size(int(1.5 / layout.dbu))
fill_area = pya.Region(die.enlarged(-int(edge_box / layout.dbu), -int(edge_box / layout.dbu))) - keep_out
fill_area.size(-int(0.5 / layout.dbu))
activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
sites = pya.Region()
sites.merged_semantics = False
pitch_x = 5.0
pitch_y = 7.5
for column in range(int(die.width() * layout.dbu / pitch_x)):
    for row in range(int(die.height() * layout.dbu / pitch_y)):
        sites.insert(pya.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x,
                              (row + 1) * pitch_y).to_itype(layout.dbu))
sites = sites.inside(fill_area)
for site in sites.each():
    corner = site.bbox().to_dtype(layout.dbu).p1
    chip.shapes(activ_fill).insert(pya.DBox(0.8, 0.8, 4.2, 4.2).moved(corner - pya.DPoint(0, 0)))
    chip.shapes(poly_fill).insert(pya.DBox(0.8, 5.3, 4.2, 6.7).moved(corner - pya.DPoint(0, 0)))
step(f"{sites.count()} Activ and GatPoly fill sites over {fill_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# Copy the extra cells' shapes into the design's top cell, and drop their instances
extra = [inst for inst in chip.each_inst()
         if inst.cell_index in (bond_pad.cell_index(), seal_ring.cell_index())]
for inst in extra:
    child = layout.cell(inst.cell_index)
    for layer_index in layout.layer_indexes():
        if not child.bbox_per_layer(layer_index).empty():
            chip.shapes(layer_index).insert(child.begin_shapes_rec(layer_index), inst.cplx_trans)
for inst in extra:
    inst.delete()
for cell in (bond_pad, seal_ring):
    layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    step(f"top cells {' '.join(tops)}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
step(f"wrote {output}")  # noqa: F821
