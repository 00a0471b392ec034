"""Slice macro band"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flowdb import design_settings, keepout_of, natural_key, open_design  # noqa: E402


def pin_side(master):
    """The edge that a macro's signal pins lie on, in its own orientation."""
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == master.getWidth():
                    edges.add("east")
                else:
                    edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        sys.exit(f"macros: {master.getName()} has pins on {sorted(edges)}, not on one side edge")
    return edges.pop()


def main():
    source, target = sys.argv[1:3]
    design, block = open_design(source)
    settings = design_settings(design)
    dbu = block.getDbUnitsPerMicron()

    # Find the macros by master and function
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    columns = []
    taken = set()
    for master_name, pattern, count, side in settings.table("macro_columns"):
        found = sorted((inst for inst in macros if inst.getMaster().getName() == master_name
                        and re.search(pattern, inst.getName()) and inst.getName() not in taken),
                       key=lambda inst: natural_key(inst.getName()))
        if len(found) < int(count):
            sys.exit(f"macros: {count} {master_name} named like '{pattern}' wanted, {len(found)} left")
        column = found[:int(count)]
        taken.update(inst.getName() for inst in column)
        columns.append((column, side))
        print(f"macros: column {len(columns)} faces {side}: {', '.join(inst.getName() for inst in column)}")
    left = [inst.getName() for inst in macros if inst.getName() not in taken]
    if left:
        sys.exit(f"macros: no column for {', '.join(left)}")

    # Share the free width of the west part among the channels that pins face
    core = block.getCoreArea()
    keepout = keepout_of(block)
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    widths = [max(inst.getMaster().getWidth() for inst in column) for column, _ in columns]
    sides = [side for _, side in columns]
    gaps = [sides[0] == "west"]
    gaps += [left_side == "east" or right_side == "west" for left_side, right_side in zip(sides, sides[1:])]
    gaps += [sides[-1] == "east"]
    free = keepout[0] - core.xMin() - sum(widths)
    channel = free // sum(gaps) // site_width * site_width
    print(f"macros: {sum(gaps)} channels of {channel / dbu:.3f} um in a west part {(keepout[0] - core.xMin()) / dbu:.3f} um wide")
    if channel < settings.number("min_channel_width") * dbu:
        sys.exit(f"macros: channels of {channel / dbu:.3f} um are below the minimum")

    # Place each column from the core's top edge down
    # Macro origins sit on the M4 track pitch, so that the pins on the macro's edge line up with tracks.
    track_pitch = block.getTech().findLayer("M4").getPitch()
    stack_gap = int(round(settings.number("macro_stack_gap") * dbu))
    x = core.xMin() + (channel if gaps[0] else 0)
    for (column, side), width, gap_after in zip(columns, widths, gaps[1:]):
        top = core.yMax()
        for inst in column:
            master = inst.getMaster()
            orient = "R0" if pin_side(master) == side else "MY"
            y = (top - master.getHeight()) // track_pitch * track_pitch
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            print(f"macros: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
                  f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
            if y < core.yMin():
                sys.exit(f"macros: {inst.getName()} falls below the core")
            # Leave a gap under each memory of a stack
            # Abutting memories left no room for a wire leaving the upper one's lowest pin on M4.
            top = y - stack_gap
        x += width + (channel if gap_after else 0)

    design.writeDb(target)


if __name__ == "__main__":
    main()
