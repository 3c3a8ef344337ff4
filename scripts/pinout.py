# Pinout with bond pads: adds each pad's passivation opening, read from the GDS, to the pad list from the database
#
# usage: pinout.py PADS.csv CHIP.gds PINOUT.csv
# PADS.csv is the pinout view of flow/views.tcl. The bond pads exist in the GDS only, so each pad is matched to the
# one opening that lies on its centre line beyond its outer edge.

import csv
import os
import sys

import pya

PASSIV = (9, 0)
ON_LINE_UM = 1.0
REACH_UM = 200.0


def fail(message):
    print("pinout: error: %s" % message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: pinout.py PADS.csv CHIP.gds PINOUT.csv")
pads_path, gds_path, out_path = sys.argv[1:]
for path in (pads_path, gds_path):
    if not os.path.isfile(path):
        fail("no file %s" % path)

# Pads from the database
with open(pads_path) as f:
    comment = f.readline().strip()
    rows = list(csv.DictReader(f))
if not comment.startswith("#") or not rows or "side" not in rows[0]:
    fail("cannot read the pad list %s" % pads_path)

# Passivation openings of the bond pads, the seal ring's left out by size
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
layer = layout.find_layer(*PASSIV)
if layer is None:
    fail("no passivation layer %d/%d in %s" % (PASSIV + (gds_path,)))
openings = []
for polygon in pya.Region(top.begin_shapes_rec(layer)).merged().each():
    box = polygon.bbox()
    w, h = box.width() * layout.dbu, box.height() * layout.dbu
    if w < 200.0 and h < 200.0:
        openings.append((box.center().x * layout.dbu, box.center().y * layout.dbu, w, h))

# Match each pad to the nearest opening on its centre line, outward
used = set()
for row in rows:
    x, y = float(row["x_um"]), float(row["y_um"])
    side = row["side"]
    best, best_reach = None, REACH_UM
    for index, (ox, oy, w, h) in enumerate(openings):
        across, reach = {"west": (oy - y, x - ox), "east": (oy - y, ox - x),
                         "south": (ox - x, y - oy), "north": (ox - x, oy - y)}[side]
        if abs(across) <= ON_LINE_UM and 0.0 < reach < best_reach:
            best, best_reach = index, reach
    if best is None:
        fail("no bond pad opening beyond pad %s" % row["pad"])
    if best in used:
        fail("pad %s shares its bond pad opening" % row["pad"])
    used.add(best)
    ox, oy, w, h = openings[best]
    row.update(bond_x_um="%.3f" % ox, bond_y_um="%.3f" % oy, opening_w_um="%.3f" % w, opening_h_um="%.3f" % h)
if len(used) != len(openings):
    fail("%d bond pad openings belong to no pad" % (len(openings) - len(used)))

# Pinout as written by the views, with the bond pad columns
fields = list(rows[0].keys())
with open(out_path, "w", newline="") as f:
    f.write("%s; bond pad openings from %s by scripts/pinout.py\n" % (comment, os.path.basename(gds_path)))
    writer = csv.DictWriter(f, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print("pinout: %d pads, each with its bond pad opening, in %s" % (len(rows), out_path))
