# Mask comparison of two GDS files by layer: for every layer and datatype of either
# file, the merged shapes of the top cell with everything below it are compared
# (XOR). A layer changes its mask only where the XOR is not empty, so a via
# enclosure drawn within a cell's pin leaves the metal's mask as it was.
# klayout -zz -r scripts/mask_compare.py -rd start=A.gds -rd final=B.gds -rd top=mgw
#   -rd allowed="M2 M3" -rd lyp=PLATFORM/KLayout/asap7.lyp
import os
import re
import sys

import pya


def fail(text):
    print(f"FAIL mask_compare: {text}")
    sys.exit(1)


def layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} are missing")
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(path).read()):
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4).lower())
    if not names:
        fail(f"layer properties {path} name no layer")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def shapes(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


allowed_layers = set(allowed.split())
names = layer_names(lyp)
start_layout, start_top = read(start, top)
final_layout, final_top = read(final, top)
if start_layout.dbu != final_layout.dbu:
    fail(f"database units differ: {start_layout.dbu} and {final_layout.dbu}")
keys = sorted({(info.layer, info.datatype) for layout in (start_layout, final_layout)
               for info in layout.layer_infos()})
# a layer that the properties do not name is judged as a layer outside the allowed ones
for key in keys:
    names.setdefault(key, (f"{key[0]}/{key[1]}", "unnamed"))

print(f"mask comparison of {start} and {final}, cell {top} flattened, by layer and datatype")
print(f"{'layer':8} {'name':14} {'start um2':>12} {'final um2':>12} {'xor polygons':>12} {'xor um2':>10}  allowed")
area = start_layout.dbu * start_layout.dbu
changed = []
outside = []
total_shapes = 0
for key in keys:
    name, purpose = names[key]
    before = shapes(start_layout, start_top, key)
    after = shapes(final_layout, final_top, key)
    total_shapes += before.count() + after.count()
    difference = before ^ after
    difference.merge()
    polygons = difference.count()
    is_allowed = name in allowed_layers
    print(f"{key[0]:>3}/{key[1]:<4} {name + ' ' + purpose:14} {before.area() * area:12.3f} {after.area() * area:12.3f} "
          f"{polygons:12d} {difference.area() * area:10.4f}  {'yes' if is_allowed else 'no'}")
    if polygons:
        changed.append(name)
        if not is_allowed:
            box = difference.bbox()
            outside.append(f"{name} {purpose} ({polygons} polygons, {difference.area() * area:.4f} um2, "
                           f"first within {box.left * start_layout.dbu:.3f} {box.bottom * start_layout.dbu:.3f} "
                           f"{box.right * start_layout.dbu:.3f} {box.top * start_layout.dbu:.3f})")
if total_shapes == 0:
    fail("neither file holds a shape under the top cell")
if outside:
    fail(f"masks outside {' '.join(sorted(allowed_layers))} changed: {'; '.join(outside)}")
print(f"PASS mask_compare: masks changed on {' '.join(sorted(set(changed))) or 'no layer'}; "
      f"every other layer of the {len(keys)} layers and datatypes equal to {start}")
