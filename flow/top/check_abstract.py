"""Top abstract against its database"""

import argparse
import importlib.util
import os
import sys
import tempfile

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from flowdb import Settings, design_settings, open_design  # noqa: E402

# Share the slice check's shape comparison
spec = importlib.util.spec_from_file_location("slice_abstract", os.path.join(HERE, "..", "slice", "check_abstract.py"))
slice_abstract = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slice_abstract)
shapes, edges, covered = slice_abstract.shapes, slice_abstract.edges, slice_abstract.covered


def layer_range(tech, text):
    """The routing layers of a setting such as M2-M7."""
    first, _, last = text.partition("-")
    low = tech.findLayer(first).getRoutingLevel()
    high = tech.findLayer(last or first).getRoutingLevel()
    return [layer.getName() for layer in tech.getLayers() if low <= layer.getRoutingLevel() <= high
            and layer.getType() == "ROUTING"]


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract LEF with the database it was written from.")
    parser.add_argument("database")
    parser.add_argument("lef")
    parser.add_argument("--case", help="a bad input from tests/cases, applied to the abstract before the check")
    args = parser.parse_args()

    design, block = open_design(args.database)
    settings = design_settings(design)
    platform = Settings(design, os.path.join(HERE, "..", "common", "platform.tcl"))
    dbu = block.getDbUnitsPerMicron()
    failed = []

    def result(ok, text):
        print(f"check_abstract: {'' if ok else 'FAIL '}{text}", flush=True)
        if not ok:
            failed.append(text)

    # Spoil a copy of the abstract with a bad input from tests/cases
    lef = args.lef
    if args.case:
        case_spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(case_spec)
        case_spec.loader.exec_module(case)
        with open(args.lef) as handle:
            text = case.apply(handle.read())
        lef = os.path.join(tempfile.mkdtemp(), os.path.basename(args.lef))
        with open(lef, "w") as handle:
            handle.write(text)
        print(f"check_abstract: case {args.case} applied")

    # Read the abstract beside the kit's technology
    lef_db = odb.dbDatabase.create()
    odb.read_lef(lef_db, platform.text("tech_lef"))
    library = odb.read_lef(lef_db, lef)
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        sys.exit(f"check_abstract: FAIL {lef} holds no macro {block.getName()}")

    # Compare the size
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    width, height = master.getWidth(), master.getHeight()
    result(master.getType() == "BLOCK" and (width, height) == (die.dx(), die.dy()),
           f"{master.getType()} of {width / dbu:.3f} x {height / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

    # Compare each pin's direction, shapes and edge
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    missing = sorted(set(bterms) - set(mterms))
    extra = sorted(set(mterms) - set(bterms))
    result(not missing and not extra, f"{len(mterms)} pins for {len(bterms)} ports"
           + (f"; missing {missing[:5]}" if missing else "") + (f"; extra {extra[:5]}" if extra else ""))
    moved = []
    placed_sides = {}
    written_sides = {}
    supplies = {}
    for name in sorted(set(bterms) & set(mterms)):
        bterm, mterm = bterms[name], mterms[name]
        placed = shapes([box for bpin in bterm.getBPins() for box in bpin.getBoxes()], origin)
        written = shapes([box for mpin in mterm.getMPins() for box in mpin.getGeometry()], (0, 0))
        if placed != written or bterm.getIoType() != mterm.getIoType() or bterm.getSigType() != mterm.getSigType():
            moved.append(name)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[mterm.getSigType()] = supplies.get(mterm.getSigType(), 0) + len(written)
            continue
        for side in edges(placed, die.dx(), die.dy()):
            placed_sides[side] = placed_sides.get(side, 0) + 1
        for side in edges(written, width, height):
            written_sides[side] = written_sides.get(side, 0) + 1
    result(not moved, f"{len(bterms) - len(moved)} pins with the database's direction, use, layer and shapes"
           + (f"; differing {moved[:5]}" if moved else ""))
    by_edge = ", ".join(f"{side} {count}" for side, count in sorted(written_sides.items()))
    result(written_sides == placed_sides and "inside" not in written_sides,
           f"signal pins by edge {by_edge}, database "
           f"{', '.join(f'{side} {count}' for side, count in sorted(placed_sides.items()))}")
    result(supplies.get("POWER", 0) > 0 and supplies.get("GROUND", 0) > 0,
           f"{supplies.get('POWER', 0)} power and {supplies.get('GROUND', 0)} ground pin shapes")

    # Check that every layer the flow draws on is barred over the core
    # Rails, straps and signal routes take these layers, so the chip must route over none of them.
    tech = block.getTech()
    drawn = set(settings.words("rail_layers")) | set(settings.words("strap_layers")) \
        | set(layer_range(tech, settings.text("signal_layers")))
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            blocked.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    core = block.getCoreArea()
    area = (core.xMin() - origin[0], core.yMin() - origin[1], core.xMax() - origin[0], core.yMax() - origin[1])
    ordered = sorted(drawn, key=lambda name: tech.findLayer(name).getRoutingLevel())
    open_layers = [layer for layer in ordered if not covered(area, blocked.get(layer, []))]
    result(not open_layers, f"core barred on {' '.join(ordered)}"
           + (f"; open on {' '.join(open_layers)}" if open_layers else ""))
    uncovered = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        rect = (box.xMin() - origin[0], box.yMin() - origin[1], box.xMax() - origin[0], box.yMax() - origin[1])
        if not covered(rect, blocked.get(box.getTechLayer().getName(), [])):
            uncovered.append(box.getTechLayer().getName())
    result(not uncovered, f"{len(block.getObstructions())} routing obstructions of the database inside the abstract's"
           + (f"; open on {' '.join(uncovered)}" if uncovered else ""))

    if failed:
        sys.exit(f"check_abstract: {len(failed)} checks failed")
    print(f"check_abstract: {args.lef} matches {args.database}")


if __name__ == "__main__":
    main()
