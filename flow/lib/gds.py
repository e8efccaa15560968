# ----------------------------------------------------------------------------
# gds.py  DEF to GDS with the platform's layer map and cells
# ----------------------------------------------------------------------------

import re
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here in full, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Cells keep their names and take the library's drawing in place of the
# abstract that the DEF reader made from the LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds.split(","):
    layout.read(library)

# Every hardened block must stand where the DEF puts it: the corner of its
# outline (the LEF's SIZE) in its orientation at the DEF's location. A block
# LEF that the reader does not find (a path relative to anything but the
# DEF's folder) becomes an empty dummy macro, and each mirrored or turned
# block then had its origin at the DEF's location: R20's top had three of
# its four banks out of place (u_bank3 from y = -59.7 to 10.4 um).
dbu_def = 1000.0
with open(design_def) as channel:
    def_text = channel.read()
match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
if match:
    dbu_def = float(match.group(1))
sizes = {}
for lef in lefs.split(","):
    with open(lef) as channel:
        lef_text = channel.read()
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", lef_text, re.S | re.M):
        body = macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
orients = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
           "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
top_cell = layout.cell(top)
misplaced = 0
for component in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             def_text, re.M):
    name, master, x, y, orient = component.groups()
    if master not in sizes:
        continue
    x, y = float(x) / dbu_def, float(y) / dbu_def
    rotation, mirror = orients[orient]
    width, height = sizes[master]
    outline = pya.DTrans(rotation, mirror, 0, 0) * pya.DBox(0, 0, width, height)
    origin = pya.DVector(x - outline.left, y - outline.bottom)
    placed = [inst for inst in top_cell.each_inst()
              if inst.cell.name == master and inst.dcplx_trans.angle % 360 == rotation * 90
              and inst.dcplx_trans.is_mirror() == mirror
              and (inst.dcplx_trans.disp - origin).length() < 1e-4]
    if placed:
        print(f"block {name} ({master}, {orient}) at {x:.3f} {y:.3f} um")
    else:
        print(f"ERROR block {name} ({master}, {orient}) is not at its DEF place {x:.3f} {y:.3f} um")
        misplaced += 1
if misplaced:
    sys.exit(1)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

allowed = [re.compile(pattern.replace("*", ".*") + "$") for pattern in allow_empty.split(",") if pattern]
errors = 0
for cell in final.each_cell():
    if cell.name != top and cell.is_empty():
        if any(pattern.match(cell.name) for pattern in allowed):
            print(f"black box {cell.name}")
        else:
            print(f"ERROR cell {cell.name} has no drawing")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# No timestamps, so that an unchanged layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out, save_options)
print(f"wrote {out}")
sys.exit(1 if errors else 0)
