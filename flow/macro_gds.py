import os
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

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{macro}_{cell.name}"
        renamed += 1

layout.write(out_file)
print(f"macro_gds: {macro}: {renamed} via cells renamed, written to {out_file}")
