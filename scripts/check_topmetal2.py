# TopMetal2 wide-line spacing

import json
import os
import sys

import klayout.db as db

tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")


def fail(message, code=1):
    print(f"check_topmetal2: FAIL {message}", flush=True)
    sys.exit(code)


def map_layer(name, purpose):
    path = os.path.join(tech, "sg13g2.map")
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and purpose in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"no {name} {purpose} layer in {path}", 2)


def property_layer(name):
    path = os.path.join(tech, "sg13g2.lyp")
    named = False
    for line in open(path):
        line = line.strip()
        if line == f"<name>{name}</name>":
            named = True
        elif named and line.startswith("<source>"):
            layer, datatype = line[len("<source>"):-len("</source>")].split("/")
            return int(layer), int(datatype)
    fail(f"no {name} layer in {path}", 2)


if len(sys.argv) != 2:
    fail("usage: check_topmetal2.py LAYOUT.gds", 2)
gds = sys.argv[1]
if not os.path.isfile(gds):
    fail(f"cannot read {gds}", 2)

# Take the rule values from the kit's deck settings
rules_path = os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json")
with open(rules_path) as stream:
    settings = json.load(stream)
values = {}
pending = [settings]
while pending:
    item = pending.pop()
    if isinstance(item, dict):
        values.update({key: value for key, value in item.items() if key.startswith("TM2_bR")})
        pending.extend(item.values())
for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
    if key not in values:
        fail(f"no {key} in {rules_path}", 2)
space, width, run = (float(values[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
print(f"check_topmetal2: TM2.bR is {space} um beside lines wider than {width} um over a run of more than {run} um")

# Find the layers in the kit's map
topmetal2 = map_layer("TopMetal2", "NET")
# The stream map has no inductor layer, so it comes from the layer properties.
inductor = property_layer("IND.drawing")
print(f"check_topmetal2: TopMetal2 is {topmetal2[0]}/{topmetal2[1]} in sg13g2.map, IND is {inductor[0]}/{inductor[1]}")

# Read the layout
print(f"check_topmetal2: reading {gds}", flush=True)
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells", 2)
top = tops[0]
dbu = layout.dbu
if top.bbox().empty():
    fail(f"{top.name} in {gds} is empty", 2)
print(f"check_topmetal2: {top.name} spans {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um with {layout.cells()} cells")

# Count every TopMetal2 shape, whatever its datatype
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != topmetal2[0]:
        continue
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    counts[info.datatype] = count
total = sum(counts.values())
detail = ", ".join(f"{count} on {topmetal2[0]}/{datatype}" for datatype, count in sorted(counts.items())) or "none"
print(f"check_topmetal2: {total} TopMetal2 shapes read in {top.name} ({detail})")

# Merge the drawn lines
drawing = layout.find_layer(*topmetal2)
lines = db.Region(top.begin_shapes_rec(drawing)) if drawing is not None else db.Region()
lines.merge()

# Leave inductor windings out of the wide lines, as the kit's deck does
inductor_index = layout.find_layer(*inductor)
wide_source = lines - db.Region(top.begin_shapes_rec(inductor_index)) if inductor_index is not None else lines
half = round(width / 2 / dbu)
wide = wide_source.sized(-half).sized(half)
print(f"check_topmetal2: {lines.count()} merged lines, {wide.count()} of them wider than {width} um")

# Check wide lines against every other line
# Shielding is off because every wide line is also in the other region, and would hide its own neighbours.
pairs = lines.separation_check(wide, round(space / dbu), False, db.Metrics.Projection, None,
                               round(run / dbu) + 1, None, False)
places = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
for left, bottom, right, top_edge in places[:10]:
    print(f"check_topmetal2: violation from ({left * dbu:.2f}, {bottom * dbu:.2f}) to "
          f"({right * dbu:.2f}, {top_edge * dbu:.2f}) um")
if places:
    fail(f"{len(places)} TM2.bR violations in {gds}")
print(f"check_topmetal2: PASS no TM2.bR violation among {total} shapes")
