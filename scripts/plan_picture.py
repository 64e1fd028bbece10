# =============================================================================
# plan_picture.py  plan view of a placed or routed top level, by cell kind
# =============================================================================
#
# klayout -zz -r scripts/plan_picture.py -rd def_file=DEF -rd lefs="A.lef B.lef" \
#     -rd out=PNG [-rd width=800]
#
# Draws the die, the standard cells (grey), the SRAM macros (yellow), the
# hardened partition (blue), the isolation clamps (red) and the signal pins
# (black), each from the DEF's components and pins and the masters' sizes in
# the LEF files. Wires are left out. A clamp or a pin is drawn as a square of
# MARK um (2 by default) centred on it, so that it shows at this scale.

import re

import klayout.db as db
import klayout.lay as lay

lef_files = [path for path in globals().get("lefs", "").split() if path]
width = int(globals().get("width", "800"))
mark = float(globals().get("mark", "2"))

# Master sizes from the LEF files
sizes = {}
for path in lef_files:
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name is not None:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
                name = None
if not sizes:
    raise SystemExit("plan_picture: no MACRO with a SIZE in the LEF files")

# Components and pins of the DEF
units = None
die = None
cells = []
pins = []
section = None
with open(def_file) as handle:
    text_pin = None
    for line in handle:
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
        if die is None:
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
        if re.match(r"^COMPONENTS ", line):
            section = "components"
            continue
        if re.match(r"^PINS ", line):
            section = "pins"
            continue
        if re.match(r"^END (COMPONENTS|PINS)", line):
            section = None
            continue
        if section == "components":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                cells.append(found.groups())
        elif section == "pins":
            found = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if found:
                text_pin = found.group(1)
            found = re.search(r"\+ USE (POWER|GROUND)", line)
            if found:
                text_pin = None
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and text_pin is not None:
                pins.append((text_pin, int(found.group(1)), int(found.group(2))))
                text_pin = None
if units is None or die is None or not cells:
    raise SystemExit("plan_picture: the DEF has no units, die area or components")

missing = sorted({master for _, master, _, _, _ in cells if master not in sizes})
if missing:
    raise SystemExit("plan_picture: no LEF size for " + ", ".join(missing[:5]))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("plan")
layers = {
    "die": layout.layer(1, 0),
    "cell": layout.layer(2, 0),
    "macro": layout.layer(3, 0),
    "partition": layout.layer(4, 0),
    "clamp": layout.layer(5, 0),
    "pin": layout.layer(6, 0),
}
top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))

half = int(mark * units / 2)
counts = {"cell": 0, "macro": 0, "partition": 0, "clamp": 0}
for name, master, x, y, orient in cells:
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(int(x), int(y), int(x) + int(round(w * units)), int(y) + int(round(h * units)))
    if master.startswith("fakeram"):
        kind = "macro"
    elif master == "ferret_upper":
        kind = "partition"
    elif re.match(r"u_clamp_\w+/g_bit\\\[\d+\\\]\.u_and$", name):
        kind = "clamp"
        centre = box.center()
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        kind = "cell"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(box)
for name, x, y in pins:
    top.shapes(layers["pin"]).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("die", "#000000", "#ffffff", 1),
    ("cell", "#b0b0b0", "#d0d0d0", 0),
    ("macro", "#a08000", "#f0d040", 0),
    ("partition", "#1030a0", "#90a8e8", 0),
    ("clamp", "#c00000", "#e00000", 0),
    ("pin", "#000000", "#000000", 0),
]
for kind, frame, fill, pattern in styles:
    info = layout.get_info(layers[kind])
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = max(200, int(width * (die[3] - die[1]) / max(die[2] - die[0], 1)))
view.save_image(out, width, height)
print("plan_picture: %d cells, %d macros, %d partition, %d clamps, %d pins -> %s"
      % (counts["cell"], counts["macro"], counts["partition"], counts["clamp"], len(pins), out))
