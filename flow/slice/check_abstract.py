"""Slice abstract against its database"""

import argparse
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from flowdb import Settings, design_settings, keepout_of, open_design  # noqa: E402


def shapes(boxes, origin):
    """Layer and rectangle of each box, moved so that the outline starts at the origin."""
    return {(box.getTechLayer().getName(), box.xMin() - origin[0], box.yMin() - origin[1],
             box.xMax() - origin[0], box.yMax() - origin[1]) for box in boxes if box.getTechLayer() is not None}


def edges(found, width, height):
    """The outline's edges that a pin's shapes touch."""
    sides = set()
    for _, x1, y1, x2, y2 in found:
        sides |= {side for side, touches in (("south", y1 == 0), ("north", y2 == height), ("west", x1 == 0),
                                             ("east", x2 == width)) if touches}
    return sides or {"inside"}


def covered(area, rects):
    """Whether the rectangles cover the area, tested on the grid of all their edges."""
    xs = sorted({area[0], area[2]} | {x for r in rects for x in (r[0], r[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for r in rects for y in (r[1], r[3]) if area[1] < y < area[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def read_abstract(platform, lef, block):
    """The abstract's macro of the block, read beside the kit's technology."""
    lef_db = odb.dbDatabase.create()
    odb.read_lef(lef_db, platform.text("tech_lef"))
    library = odb.read_lef(lef_db, lef)
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        sys.exit(f"check_abstract: FAIL {lef} holds no macro {block.getName()}")
    return master


def compare_outline_and_pins(block, master, result):
    """Compare the size and every pin, and give the signal pins by edge and the supply shapes by use."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    width, height = master.getWidth(), master.getHeight()
    result(master.getType() == "BLOCK" and (width, height) == (die.dx(), die.dy()),
           f"{master.getType()} of {width / dbu:.3f} x {height / dbu:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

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
    return placed_sides, written_sides, supplies


def obstructions_by_layer(master):
    """The abstract's obstruction rectangles on each layer."""
    blocked = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            blocked.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return blocked


def check_database_obstructions(block, blocked, result):
    """Check that the abstract bars each routing obstruction of the database on its layer."""
    die = block.getDieArea()
    uncovered = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        area = (box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(), box.yMax() - die.yMin())
        if not covered(area, blocked.get(box.getTechLayer().getName(), [])):
            uncovered.append(box.getTechLayer().getName())
    result(not uncovered, f"{len(block.getObstructions())} routing obstructions of the database inside the abstract's"
           + (f"; open on {' '.join(uncovered)}" if uncovered else ""))


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the database it was written from.")
    parser.add_argument("database")
    parser.add_argument("lef")
    args = parser.parse_args()

    design, block = open_design(args.database)
    settings = design_settings(design)
    platform = Settings(design, os.path.join(HERE, "..", "common", "platform.tcl"))
    dbu = block.getDbUnitsPerMicron()
    failed = []

    def result(ok, text):
        print(f"check_abstract: {'' if ok else 'FAIL '}{text}")
        if not ok:
            failed.append(text)

    # Compare the outline and the pins, all signal pins on the south edge
    master = read_abstract(platform, args.lef, block)
    placed_sides, written_sides, supplies = compare_outline_and_pins(block, master, result)
    by_edge = ", ".join(f"{side} {count}" for side, count in sorted(written_sides.items()))
    result(written_sides == placed_sides and set(written_sides) == {"south"},
           f"signal pins by edge {by_edge}, database {', '.join(f'{side} {count}' for side, count in sorted(placed_sides.items()))}")
    result(sum(supplies.values()) > 0, f"{sum(supplies.values())} supply pin shapes")

    # Check that the obstructions cover the keep-out and the database's own obstructions on their layers
    blocked = obstructions_by_layer(master)
    die = block.getDieArea()
    x1, y1, x2, y2 = keepout_of(block)
    keepout = (x1 - die.xMin(), y1 - die.yMin(), x2 - die.xMin(), y2 - die.yMin())
    open_layers = [layer for layer in settings.words("keepout_layers") if not covered(keepout, blocked.get(layer, []))]
    result(not open_layers, f"keep-out ({keepout[0] / dbu:.3f}, {keepout[1] / dbu:.3f}) to ({keepout[2] / dbu:.3f},"
           f" {keepout[3] / dbu:.3f}) barred on {' '.join(settings.words('keepout_layers'))}"
           + (f"; open on {' '.join(open_layers)}" if open_layers else ""))
    check_database_obstructions(block, blocked, result)

    if failed:
        sys.exit(f"check_abstract: {len(failed)} checks failed")
    print(f"check_abstract: {args.lef} matches {args.database}")


if __name__ == "__main__":
    main()
