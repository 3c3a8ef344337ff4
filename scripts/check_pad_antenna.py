#!/usr/bin/env python3
# Antenna ratios at the output pads' inputs

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PAD_MASTER = re.compile(r"sg13g2_IOPadOut\w+")
ORIENTATION_TURNED = {"W", "E", "FW", "FE"}


def fail(message):
    print(f"check_pad_antenna: {message}")
    print("check_pad_antenna: FAIL")
    sys.exit(1)


def progress(message):
    print(f"check_pad_antenna: {message}", flush=True)


# Write the kit's antenna deck with the diode taken per layer
# The kit's deck finds a diode anywhere on the whole net, so a driver that only a higher metal joins still counts as
# protection for the lower layers. This copy counts a diode only where it joins the net at that layer.
def write_deck(path):
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck {source}")
    with open(source) as handle:
        text = handle.read()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ]
    for old, new in edits:
        if old not in text:
            fail(f"the kit's antenna deck has no '{old}', so the per-layer diode edit cannot be made")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", text)
    if count != 1:
        fail("the kit's antenna deck does not set script_dir once")
    with open(path, "w") as handle:
        handle.write(text)


# Pass absolute paths, since the deck opens its report relative to the GDS's folder
def run_deck(gds, top, out, limit_s):
    gds = os.path.abspath(gds)
    out = os.path.abspath(out)
    deck = os.path.join(out, "antenna_per_layer.drc")
    report = os.path.join(out, "antenna.lyrdb")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    progress(f"running the antenna deck on {gds}, at most {limit_s} s")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"]
    with open(os.path.join(out, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit_s)
        except subprocess.TimeoutExpired:
            fail(f"the antenna deck ran past {limit_s} s")
    if result.returncode != 0:
        fail(f"klayout stopped with exit code {result.returncode}, see {out}/klayout.log")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    return report


# Read the output pads' boxes from the DEF and the kit's pad LEF
def read_pads(def_path):
    if not os.path.isfile(def_path):
        fail(f"no DEF {def_path}")
    design = None
    units = None
    pads = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "-" and len(words) > 2 and PAD_MASTER.fullmatch(words[2]):
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail(f"cannot read the placement of {words[1]}: {line.strip()}")
                pads.append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    if design is None or units is None:
        fail(f"{def_path} has no DESIGN or UNITS line")
    if not pads:
        fail(f"no sg13g2_IOPadOut instance in {def_path}")
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")
    sizes = {}
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master is not None:
                sizes[master] = (float(words[1]), float(words[3]))
    boxes = []
    for name, master, x, y, orientation in pads:
        if master not in sizes:
            fail(f"no SIZE for {master} in {lef}")
        width, height = sizes[master]
        if orientation in ORIENTATION_TURNED:
            width, height = height, width
        left = x / units
        bottom = y / units
        boxes.append((name, left, bottom, left + width, bottom + height))
    return design, boxes


# Check the DEF's pads against the GDS's and take the GDS's boxes
def read_gds_pads(gds, top, def_pads):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {gds}")
    boxes = []
    for instance in cell.each_inst():
        if PAD_MASTER.fullmatch(instance.cell.name):
            box = instance.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if len(boxes) != len(def_pads):
        fail(f"{gds} has {len(boxes)} output pads and the DEF {len(def_pads)}")
    matched = []
    for name, left, bottom, right, top_edge in def_pads:
        box = next((b for b in boxes if abs(b[0] - left) < 1 and abs(b[1] - bottom) < 1 and abs(b[2] - right) < 1 and
                    abs(b[3] - top_edge) < 1), None)
        if box is None:
            fail(f"{name} of the DEF has no output pad at its place in {gds}")
        matched.append((name,) + box)
    return matched


# Read every marker of the report with its category, box and largest ratio
def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {report}: {error}")
    categories = {element.findtext("name") for element in root.iter("category") if element.findtext("name")}
    if "Ant.b_Metal1" not in categories or "Ant.b_TopMetal2" not in categories:
        fail(f"{report} lacks the Ant.b categories, so the deck did not run through")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        points = None
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box): \((.*)\)$", text)
            number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(c) for c in point.split(",")) for point in re.split(r"[;]", shape.group(2))]
            elif number:
                ratio = max(ratio, float(number.group(2)))
            elif text:
                fail(f"cannot read the marker value '{text}' in {report}")
        if points is None:
            fail(f"a marker of {category} in {report} has no shape")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        markers.append((category, min(xs), min(ys), max(xs), max(ys), ratio))
    return markers


def main():
    if len(sys.argv) < 3:
        fail("usage: check_pad_antenna.py GDS DEF (or '-' for GDS with PAD_ANTENNA_REPORT set)")
    gds, def_path = sys.argv[1], sys.argv[2]
    out = os.environ.get("PAD_ANTENNA_OUT", "build/checks/pad_antenna")
    limit_s = int(os.environ.get("PAD_ANTENNA_TIMEOUT", "3600"))
    os.makedirs(out, exist_ok=True)

    design, pads = read_pads(def_path)
    progress(f"{len(pads)} output pads in {def_path}")

    # Run the deck, or read a report given for the self-test
    report = os.environ.get("PAD_ANTENNA_REPORT")
    if report:
        progress(f"reading the given report {report}")
        if not os.path.isfile(report):
            fail(f"no report {report}")
    else:
        if not os.path.isfile(gds):
            fail(f"no GDS {gds}")
        pads = read_gds_pads(gds, design, pads)
        progress(f"the GDS holds the same {len(pads)} output pads")
        report = run_deck(gds, design, out, limit_s)

    # Sort the markers into output pads and the rest
    markers = read_markers(report)
    inside = []
    outside = []
    for marker in markers:
        category, left, bottom, right, top, ratio = marker
        pad = next((box[0] for box in pads if box[1] <= left and right <= box[3] and box[2] <= bottom and top <= box[4]),
                   None)
        if pad:
            inside.append((pad, category, left, bottom, ratio))
        else:
            outside.append(marker)
    progress(f"{len(markers)} markers in all, {len(inside)} inside output pads")
    for pad, category, left, bottom, ratio in inside:
        progress(f"  {pad}: {category} at {left:.2f} {bottom:.2f} um, ratio {ratio:.1f}")
    if outside:
        worst = max(outside, key=lambda marker: marker[5])
        progress(f"{len(outside)} markers outside the output pads, largest ratio {worst[5]:.1f} ({worst[0]} at "
                 f"{worst[1]:.2f} {worst[2]:.2f} um); the command's antenna check judges those nets")
    if inside:
        fail(f"{len(inside)} markers inside output pads")
    print("check_pad_antenna: PASS")


main()
