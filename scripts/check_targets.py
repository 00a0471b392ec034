"""Targets that sign-off does not measure"""

import argparse
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow", "common"))
sys.path.insert(0, HERE)
import check_floorplan  # noqa: E402
import check_hold_buffers  # noqa: E402
import check_top_floorplan  # noqa: E402
from cell_report import VT_NAMES  # noqa: E402
from flowdb import open_design  # noqa: E402

# Target of the specification, percent of cells
SLVT_LIMIT_PCT = 35.0


class Quiet(check_floorplan.Check):
    """A check whose results only serve the next step, and are not targets."""

    def result(self, name, ok, text):
        if not ok:
            self.failed.append(name)


def slvt_share(check):
    counts = dict.fromkeys(VT_NAMES.values(), 0)
    for inst in check.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or check_hold_buffers.NOT_LOGIC.match(master.getName()):
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix not in VT_NAMES:
            check.result("slvt", False, f"{inst.getName()} is a {master.getName()}, of no known Vt")
            return
        counts[VT_NAMES[suffix]] += 1
    total = sum(counts.values())
    if not total:
        check.result("slvt", False, "no standard cells")
        return
    share = 100.0 * counts["SLVT"] / total
    check.result("slvt", share <= SLVT_LIMIT_PCT, f"{share:.1f}% of {total} cells are SLVT, {counts['LVT']} LVT and"
                 f" {counts['RVT']} RVT (at most {SLVT_LIMIT_PCT:g}%)")


def hold_buffers(check):
    cell_area, hold_area, by_master = check_hold_buffers.measure(check.block)
    if not cell_area:
        check.result("hold_buffers", False, "no standard cells")
        return
    share = 100.0 * hold_area / cell_area
    check.result("hold_buffers", share < check_hold_buffers.LIMIT_PCT,
                 f"{share:.2f}% of cell area, {sum(by_master.values())} hold buffers of {hold_area:.1f} um2 in"
                 f" {cell_area:.1f} um2 (under {check_hold_buffers.LIMIT_PCT:g}%),"
                 f" {check_hold_buffers.scan_input_area(check.block):.1f} um2 of them serving only scan inputs")


def utilization(check):
    block = check.block
    keepout = check_floorplan.outline(Quiet(block), block.getDieArea())
    check_floorplan.utilization(check, check_floorplan.rect(block.getCoreArea()), keepout)


def channels(check):
    quiet = Quiet(check.block)
    slices = check_top_floorplan.find_slices(quiet)
    if not slices:
        check.result("channels", False, "the slices are not two rows of four")
        return
    check_top_floorplan.channels(check, slices)


TARGETS = {
    "nhr_slice": (slvt_share, hold_buffers, utilization),
    "nhr_top": (slvt_share, hold_buffers, channels),
}


def main():
    parser = argparse.ArgumentParser(description="Hold a level's final database to the targets that sign-off does not measure.")
    parser.add_argument("database")
    parser.add_argument("--case", help="a bad input: a Python file whose apply(block) spoils the database, and whose EXPECT"
                        " names the target that must fail; the exit status is then 0 only if it fails")
    args = parser.parse_args()

    design, block = open_design(args.database)
    name = block.getName()
    if name not in TARGETS:
        sys.exit(f"check_targets: FAIL {args.database} holds {name}, neither nhr_slice nor nhr_top")
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        print(f"case {os.path.basename(args.case)}: {case.__doc__.strip()}")
        case.apply(block)

    check = check_floorplan.Check(block)
    print(f"check_targets: {args.database} ({name})")
    for target in TARGETS[name]:
        target(check)

    # A bad case passes only where the target it names fails
    if args.case:
        if case.EXPECT in check.failed:
            print(f"check_targets: case rejected by {case.EXPECT}, as expected")
            return
        print(f"check_targets: case not rejected by {case.EXPECT}")
        sys.exit(1)

    if check.failed:
        print(f"check_targets: FAILED {', '.join(check.failed)}")
        sys.exit(1)
    print("check_targets: all targets met")


if __name__ == "__main__":
    main()
