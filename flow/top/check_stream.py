"""Slices in the top's layout stream"""

import argparse
import importlib.util
import sys

import klayout.db as kdb


def own_shapes(layout, cell):
    """Number of the cell's own shapes on each layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def children(cell):
    """Number of instances of each child cell, by name."""
    counts = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + inst.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compare the slice cell in the top's GDS with the slice's own GDS.")
    parser.add_argument("top_gds")
    parser.add_argument("slice_gds")
    parser.add_argument("--case", help="a bad input from tests/cases, applied to the top's layout before the check")
    args = parser.parse_args()

    # Read both layouts
    top_layout = kdb.Layout()
    top_layout.read(args.top_gds)
    slice_layout = kdb.Layout()
    slice_layout.read(args.slice_gds)
    top = top_layout.top_cell()
    reference = slice_layout.top_cell()
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        case.apply(top_layout, reference.name)
        print(f"check_stream: case {args.case} applied")
    failed = []

    def result(ok, text):
        print(f"check_stream: {'' if ok else 'FAIL '}{text}")
        if not ok:
            failed.append(text)

    # Find the slice cell and its copies
    placed = top_layout.cell(reference.name)
    if placed is None:
        sys.exit(f"check_stream: FAIL {args.top_gds} holds no cell {reference.name}")
    copies = children(top).get(reference.name, 0)
    result(copies > 0, f"{top.name} places {copies} copies of {reference.name}")

    # Compare the slice cell with the slice's own top cell
    result(not placed.is_empty(), f"{reference.name} is {'empty' if placed.is_empty() else 'filled'}")
    placed_box = placed.dbbox()
    result(placed_box == reference.dbbox(),
           f"{reference.name} spans {placed_box.width():.3f} x {placed_box.height():.3f} um,"
           f" its own GDS {reference.dbbox().width():.3f} x {reference.dbbox().height():.3f} um")
    placed_children = children(placed)
    reference_children = children(reference)
    result(placed_children == reference_children,
           f"{reference.name} holds {sum(placed_children.values())} instances of {len(placed_children)} cells,"
           f" its own GDS {sum(reference_children.values())} of {len(reference_children)}")
    placed_shapes = own_shapes(top_layout, placed)
    reference_shapes = own_shapes(slice_layout, reference)
    result(placed_shapes == reference_shapes,
           f"{reference.name} draws {sum(placed_shapes.values())} shapes on {len(placed_shapes)} layers,"
           f" its own GDS {sum(reference_shapes.values())} on {len(reference_shapes)}")

    # Check that every cell below the slice has a layout, the memories aside
    empty = sorted({top_layout.cell(index).name for index in placed.called_cells()
                    if top_layout.cell(index).is_empty() and not top_layout.cell(index).name.startswith("fakeram")})
    result(not empty, f"{len(empty)} empty cells below {reference.name}" + (f": {' '.join(empty[:5])}" if empty else ""))

    if failed:
        sys.exit(f"check_stream: {len(failed)} checks failed")
    print(f"check_stream: {args.top_gds} holds {reference.name} as {args.slice_gds} draws it")


if __name__ == "__main__":
    main()
