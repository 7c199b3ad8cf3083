import os
import re
import sys

import pya

# MACRO LAYOUT FOR THE MERGE
# KLayout merges cells of one name when the macro's layout is read into the
# top's. The via cells of a DEF are named after their via, not their shapes,
# so a via of the macro whose enclosures differ from the top's of the same
# name (VIA45_1_2_58_58 on the pipe) took the union of both. The macro's via
# cells are renamed after the macro first.
in_file = os.environ.get("MACRO_IN", "")
out_file = os.environ.get("MACRO_OUT", "")
if not in_file or not out_file:
    print("macro_gds: MACRO_IN and MACRO_OUT must be set", file=sys.stderr)
    sys.exit(1)

layout = pya.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"macro_gds: {in_file} has {len(tops)} top cells, not one", file=sys.stderr)
    sys.exit(1)
macro = tops[0].name

# The macro's kit cells come again from the kit's own layouts, which the
# merge reads first, and KLayout would add the second copy's shapes to the
# first. They are emptied on the macro's side.
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

renamed = 0
emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() == tops[0].cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{macro}_{cell.name}"
        renamed += 1
    elif KIT_CELL.match(cell.name):
        cell.clear()
        emptied += 1
    elif not cell.name.startswith("fakeram"):
        print(f"macro_gds: {in_file} holds {cell.name}, neither a via, a kit cell nor an SRAM", file=sys.stderr)
        sys.exit(1)

layout.write(out_file)
print(f"macro_gds: {macro}: {renamed} via cells renamed, {emptied} kit cells emptied, written to {out_file}")
