import argparse
import os
import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_size(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no MACRO")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2))
    origin = re.search(r"\bORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", match.group(2))
    if not size:
        fail(f"{path}: MACRO {match.group(1)} has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path}: MACRO {match.group(1)} has its origin away from 0 0")
    return match.group(1), float(size.group(1)), float(size.group(2))


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = pya.Layout()
    layout.read(path)
    return layout


def only_top(layout, path, name):
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        fail(f"{path} has top cells {[cell.name for cell in tops]}, not {name} alone")
    return tops[0]


def check_outline(cell, layout, name, width, height):
    box = cell.bbox().to_dtype(layout.dbu)
    if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu or \
            abs(box.right - width) > layout.dbu or abs(box.top - height) > layout.dbu:
        fail(f"{name} spans {box} in the layout, but its abstract is {width} x {height} um")


def is_empty(cell, layout):
    return cell.child_instances() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# The final stage reads the kit's layouts and then the pipe's, which holds the
# same kit cells again, and KLayout adds the second copy's shapes to the
# first. A cell whose every shape comes exactly twice is halved. Some kit
# cells hold a repeated label of their own, so repeats alone are not dropped.
def halve_doubled(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            counts[layer] = Counter((str(shape), shape.prop_id) for shape in cell.shapes(layer).each())
    if not counts or any(count % 2 for layer_counts in counts.values() for count in layer_counts.values()):
        return 0
    dropped = 0
    for layer, layer_counts in counts.items():
        shapes = cell.shapes(layer)
        left = {key: count // 2 for key, count in layer_counts.items()}
        kept = pya.Shapes()
        for shape in shapes.each():
            key = (str(shape), shape.prop_id)
            if left[key]:
                left[key] -= 1
                kept.insert(shape)
        dropped += shapes.size() - kept.size()
        shapes.clear()
        shapes.insert(kept)
    return dropped


def merge_macro(top_layout, name, gds_path, lef_path, scratch_path):
    lef_name, width, height = lef_size(lef_path)
    if lef_name != name:
        fail(f"{lef_path} describes {lef_name}, not {name}")
    macro_layout = read_layout(gds_path)
    macro_top = only_top(macro_layout, gds_path, name)
    check_outline(macro_top, macro_layout, f"{name} in {gds_path}", width, height)
    if macro_layout.dbu != top_layout.dbu:
        fail(f"{gds_path} has a unit of {macro_layout.dbu} um, the top {top_layout.dbu} um")
    if not top_layout.has_cell(name):
        fail(f"the top's layout places no {name}")

    # The top's copy of the macro, as the final stage streamed it, is
    # replaced whole, with the cells that only it used.
    placed = top_layout.cell(top_layout.cell_by_name(name))
    if not is_empty(placed, top_layout):
        check_outline(placed, top_layout, f"{name} as the top's final stage streamed it", width, height)
    placed.prune_subcells()
    placed.clear()

    # KLayout unites cells of one name when a layout is read into another.
    # The macro's via cells are named after their via, and may differ from
    # the top's of the same name, so they get the macro's name first. Any
    # other shared cell must be the same kit cell in both, and is emptied on
    # the macro's side, so that its shapes are not doubled.
    renamed = 0
    shared = 0
    for cell in macro_layout.each_cell():
        if cell.cell_index() == macro_top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{name}_{cell.name}"
            renamed += 1
            continue
        if top_layout.has_cell(cell.name):
            kept = top_layout.cell(top_layout.cell_by_name(cell.name))
            if shape_count(kept, top_layout) != shape_count(cell, macro_layout) or \
                    kept.bbox().to_dtype(top_layout.dbu) != cell.bbox().to_dtype(macro_layout.dbu):
                fail(f"cell {cell.name} differs between the top's layout and {gds_path}")
            cell.clear()
            shared += 1

    macro_layout.write(scratch_path)
    top_layout.read(scratch_path)
    os.remove(scratch_path)
    check_outline(placed, top_layout, f"{name} in the merged layout", width, height)
    print(f"handoff_gds: {name} from {gds_path}: {shape_count(placed, top_layout)} shapes, "
          f"{placed.child_instances()} instances, {renamed} via cells renamed, {shared} kit cells shared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--macro", action="append", default=[], help="NAME=GDS=LEF")
    parser.add_argument("--empty", nargs="*", default=[], help="cells without a layout in the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_name, width, height = lef_size(args.top_lef)
    top_layout = read_layout(args.top)
    top = only_top(top_layout, args.top, top_name)
    macro_names = [spec.split("=")[0] for spec in args.macro]
    repeats = 0
    repeated_cells = 0
    for cell in top_layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in macro_names:
            continue
        dropped = halve_doubled(top_layout, cell)
        repeats += dropped
        repeated_cells += dropped > 0
    print(f"handoff_gds: {repeated_cells} cells of {args.top} had every shape twice, {repeats} shapes dropped")

    for spec in args.macro:
        parts = spec.split("=")
        if len(parts) != 3:
            fail(f"--macro {spec}: give NAME=GDS=LEF")
        merge_macro(top_layout, *parts, args.out + ".part.gds")

    # CHECKS
    only_top(top_layout, "the merged layout", top_name)
    check_outline(top, top_layout, top_name, width, height)
    empty = sorted(cell.name for cell in top_layout.each_cell() if is_empty(cell, top_layout))
    unexpected = [name for name in empty if name not in args.empty]
    if unexpected:
        fail(f"cells without layout: {' '.join(unexpected)}")
    print(f"handoff_gds: {len(list(top_layout.each_cell()))} cells, empty as the kit has no layout for them: {' '.join(empty) or 'none'}")

    top_layout.write(args.out)
    print(f"handoff_gds: {args.out} written, {width} x {height} um")


if __name__ == "__main__":
    main()
