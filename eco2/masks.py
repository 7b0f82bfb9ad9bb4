import re
import sys

import klayout.db as db

# every layer of two GDS files of one top cell, compared shape by shape after flattening; the layer names
# come from the kit's layer properties
before_path, after_path, properties_path = sys.argv[1:4]

names = {}
text = open(properties_path).read()
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
    names.setdefault(source, name)


def layers(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        found[f"{info.layer}/{info.datatype}"] = region
    return found, layout.dbu


before, unit = layers(before_path)
after, _ = layers(after_path)
changed = []
print(f"{'layer':24} {'source':>7} {'area differing um2':>20}")
for source in sorted(set(before) | set(after), key=lambda key: tuple(int(part) for part in key.split("/"))):
    old = before.get(source, db.Region())
    new = after.get(source, db.Region())
    difference = old ^ new
    area = difference.area() * unit * unit
    name = names.get(source, "unnamed")
    print(f"{name:24} {source:>7} {area:20.3f}")
    if not difference.is_empty():
        changed.append(name)
print(f"layers that differ: {', '.join(changed) if changed else 'none'}")
