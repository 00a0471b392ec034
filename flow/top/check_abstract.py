"""Top abstract against its database"""

import argparse
import importlib.util
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from flowdb import Settings, design_settings, open_design  # noqa: E402

# Share the slice check's comparisons
spec = importlib.util.spec_from_file_location("slice_abstract", os.path.join(HERE, "..", "slice", "check_abstract.py"))
slice_abstract = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slice_abstract)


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

    # Compare the outline and the pins, each signal pin on an edge
    master = slice_abstract.read_abstract(platform, lef, block)
    placed_sides, written_sides, supplies = slice_abstract.compare_outline_and_pins(block, master, result)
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
    blocked = slice_abstract.obstructions_by_layer(master)
    die = block.getDieArea()
    core = block.getCoreArea()
    area = (core.xMin() - die.xMin(), core.yMin() - die.yMin(), core.xMax() - die.xMin(), core.yMax() - die.yMin())
    ordered = sorted(drawn, key=lambda name: tech.findLayer(name).getRoutingLevel())
    open_layers = [layer for layer in ordered if not slice_abstract.covered(area, blocked.get(layer, []))]
    result(not open_layers, f"core barred on {' '.join(ordered)}"
           + (f"; open on {' '.join(open_layers)}" if open_layers else ""))
    slice_abstract.check_database_obstructions(block, blocked, result)

    if failed:
        sys.exit(f"check_abstract: {len(failed)} checks failed")
    print(f"check_abstract: {args.lef} matches {args.database}")


if __name__ == "__main__":
    main()
