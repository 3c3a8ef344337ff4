# IR drop map of one supply net, from the node voltages that scripts/check_ir.tcl writes
#
# usage: ir_map.py VOLTAGES.csv DESIGN.def OUT_PREFIX
# Writes OUT_PREFIX.csv, the worst and mean drop in each 20 um bin that holds nodes, and OUT_PREFIX.png, the map
# drawn in eight colour steps up to the worst drop, with the macros outlined.

import os
import re
import sys

import pya

BIN_UM = 20.0
SUPPLY_V = 1.2
COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027]


def fail(message):
    print("ir_map: error: %s" % message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: ir_map.py VOLTAGES.csv DESIGN.def OUT_PREFIX")
csv_path, def_path, prefix = sys.argv[1:]
for path in (csv_path, def_path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
name = os.path.basename(csv_path)
net = "VSS" if name.endswith("_VSS.csv") else "VDD" if name.endswith("_VDD.csv") else None
if net is None:
    fail("cannot tell the net from %s" % name)

# Node voltages into bins
bins = {}
with open(csv_path) as f:
    header = f.readline().strip()
    if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail("unexpected header '%s' in %s" % (header, csv_path))
    for number, line in enumerate(f, 2):
        fields = line.strip().split(",")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            fail("cannot read line %d of %s: '%s'" % (number, csv_path, line.strip()))
        if len(fields) != 6:
            fail("cannot read line %d of %s: '%s'" % (number, csv_path, line.strip()))
        drop = SUPPLY_V - volts if net == "VDD" else volts
        key = (int(x // BIN_UM), int(y // BIN_UM))
        worst, total, count = bins.get(key, (0.0, 0.0, 0))
        bins[key] = (max(worst, drop), total + drop, count + 1)
if not bins:
    fail("no node voltages in %s" % csv_path)
nodes = sum(b[2] for b in bins.values())
worst = max(b[0] for b in bins.values())

# Die and macro outlines from the DEF
text = open(def_path).read()
try:
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
except (AttributeError, ValueError):
    fail("cannot read the die area and components of %s" % def_path)
macro_sizes = {}
kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
macros = []
for m in re.finditer(r"- (\S+) (RM_\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    master = m.group(2)
    if master not in macro_sizes:
        lef = "%s/%s.lef" % (kit, master)
        if not os.path.isfile(lef):
            fail("no LEF %s for macro %s" % (lef, m.group(1)))
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
        if size is None:
            fail("no SIZE in %s" % lef)
        macro_sizes[master] = (float(size.group(1)), float(size.group(2)))
    w, h = macro_sizes[master]
    if m.group(5) in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = int(m.group(3)) / dbu, int(m.group(4)) / dbu
    macros.append((x, y, x + w, y + h))
if not macros:
    fail("no macros in %s" % def_path)

# Binned map as data
with open(prefix + ".csv", "w") as f:
    f.write("# %s drop in %.0f um bins from %s, %d nodes; written by scripts/ir_map.py\n"
            % (net, BIN_UM, name, nodes))
    f.write("x0_um,y0_um,x1_um,y1_um,nodes,worst_drop_mV,mean_drop_mV,worst_drop_pct\n")
    for (i, j) in sorted(bins):
        b_worst, total, count = bins[(i, j)]
        f.write("%.1f,%.1f,%.1f,%.1f,%d,%.3f,%.3f,%.4f\n" % (
            i * BIN_UM, j * BIN_UM, (i + 1) * BIN_UM, (j + 1) * BIN_UM, count, b_worst * 1e3,
            total / count * 1e3, 100.0 * b_worst / SUPPLY_V))

# Picture: one layer per colour step, the die, the macros and a legend to the right
layout = pya.Layout()
layout.dbu = 0.01
cell = layout.create_cell("ir_map")
step = worst / len(COLOURS)
layers = [layout.layer(i + 1, 0) for i in range(len(COLOURS))]
for (i, j), (b_worst, total, count) in bins.items():
    band = min(int(b_worst / step), len(COLOURS) - 1) if step > 0 else 0
    cell.shapes(layers[band]).insert(pya.DBox(i * BIN_UM, j * BIN_UM, (i + 1) * BIN_UM, (j + 1) * BIN_UM))
die_layer = layout.layer(50, 0)
macro_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)
cell.shapes(die_layer).insert(pya.DBox(*die))
for box in macros:
    cell.shapes(macro_layer).insert(pya.DBox(*box))
key_x = die[2] + 100.0
key_h = (die[3] - die[1]) / (len(COLOURS) + 4)
for k in range(len(COLOURS)):
    y0 = die[1] + k * key_h
    cell.shapes(layers[k]).insert(pya.DBox(key_x, y0, key_x + 150.0, y0 + key_h * 0.8))
    label = "%.2f-%.2f mV" % (k * step * 1e3, (k + 1) * step * 1e3)
    cell.shapes(text_layer).insert(pya.DText(label, key_x + 180.0, y0 + key_h * 0.3))
workload = name[:-len("_%s.csv" % net)]
cell.shapes(text_layer).insert(pya.DText("%s, %s" % (workload, net), key_x, die[3] - key_h))
cell.shapes(text_layer).insert(pya.DText("worst %.2f mV, %.3f%% of %.1f V" % (
    worst * 1e3, 100.0 * worst / SUPPLY_V, SUPPLY_V), key_x, die[3] - 2 * key_h))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ir_map"
styles = [("%d/0@1" % (i + 1), c, 0) for i, c in enumerate(COLOURS)]
styles += [("50/0@1", 0x000000, 1), ("51/0@1", 0x000000, 1), ("52/0@1", 0x000000, 1)]
for source, colour, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 2 if source == "51/0@1" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 50.0, die[1] - 50.0, key_x + 1400.0, die[3] + 50.0))
view.save_image(prefix + ".png", 760, 480)
print("ir_map: %s %d nodes in %d bins, worst %.3f mV (%.4f%%)" % (name, nodes, len(bins), worst * 1e3,
                                                               100.0 * worst / SUPPLY_V))
print("ir_map: wrote %s.csv and %s.png" % (prefix, prefix))
