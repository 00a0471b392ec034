"""Top scan segments ordered by clock leaf net"""

import importlib.util
import math
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from flowdb import open_design  # noqa: E402

spec = importlib.util.spec_from_file_location("top_scan", os.path.join(HERE, "scan.py"))
top_scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(top_scan)
slice_scan = top_scan.slice_scan
centre = slice_scan.centre
REPEATERS = ("BUF", "INV", "HB")


def read_rows(path):
    """The chain map's header and rows, each row a list of its columns."""
    header = []
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            header.append(line)
        else:
            rows.append(line.split())
    return header, rows


def leaf_of(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        sys.exit(f"scan order: {inst.getName()} has no clock net")
    return net.getName()


def cross_links(path):
    return sum(1 for a, b in zip(path, path[1:]) if leaf_of(a) != leaf_of(b))


def length_um(path, block):
    return sum(math.dist(centre(a), centre(b)) for a, b in zip(path, path[1:])) / block.getDbUnitsPerMicron()


def order_by_leaf(flops, start):
    """Walk the leaf nets one at a time, each by nearest neighbour, always entering the leaf nearest the walk."""
    groups = {}
    for inst in flops:
        groups.setdefault(leaf_of(inst), []).append(inst)
    left = dict(groups)
    point = start
    path = []
    while left:
        nearest = min((inst for members in left.values() for inst in members),
                      key=lambda inst: (math.dist(point, centre(inst)), inst.getName()))
        members = left.pop(leaf_of(nearest))
        walk = slice_scan.nearest_path(members, point)
        path += walk
        point = centre(walk[-1])
    return path, len(groups)


def scan_pin(block, row):
    """The pin that a map row takes its scan input on."""
    kind, name, slice_chain = row[2], row[3], row[4]
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"scan order: no instance {name} of the chain map")
    pin = {"flop": "SI", "latch": "D", "slice": f"scan_in[{slice_chain}]"}[kind]
    return inst.findITerm(pin)


def output_net(block, inst):
    net = inst.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}__scan")
        inst.findITerm("QN").connect(net)
    return net


def prune(block, nets):
    """Remove the repeaters and nets that drive nothing once the old links are gone."""
    removed = 0
    pending = [net.getName() for net in nets]
    while pending:
        net = block.findNet(pending.pop())
        if net is None or list(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(not inst.getMaster().getName().startswith(REPEATERS) for inst in drivers):
            continue
        for inst in drivers:
            pending += [pin.getNet().getName() for pin in inst.getITerms()
                        if pin.isInputSignal() and pin.getNet() is not None]
            odb.dbInst.destroy(inst)
            removed += 1
        odb.dbNet.destroy(net)
    return removed


def main():
    source, target, chain_map, ordered_map = sys.argv[1:5]
    design, block = open_design(source)
    header, rows = read_rows(chain_map)

    # Read each chain's top segment and the element that follows it
    chains = sorted({int(row[0]) for row in rows})
    total_before = 0
    total_after = 0
    removed = 0
    for chain in chains:
        elements = sorted((row for row in rows if int(row[0]) == chain), key=lambda row: int(row[1]))
        segment = [row for row in elements if row[2] == "flop"]
        if [int(row[1]) for row in segment] != list(range(len(segment))):
            sys.exit(f"scan order: chain {chain}'s top flops are not its first elements")
        old_path = [block.findInst(row[3]) for row in segment]
        if None in old_path:
            sys.exit(f"scan order: chain {chain} names a flop that the database lacks")
        following = scan_pin(block, elements[len(segment)])
        entry = old_path[0].findITerm("SI").getNet()
        if entry is None:
            sys.exit(f"scan order: chain {chain}'s first flop has no scan input")

        # Order the segment, starting on a core flop and ending on one that is no synchronizer's first stage
        # In func mode the scan input is timed against the core clock, so an APB register at either end makes a
        # crossing. At the start it missed the crossing's bound by about 1 ns in run top_t11.
        start = top_scan.slice_scan.pin_centre(block.findBTerm(f"scan_in[{chain}]"))
        path, leaves = order_by_leaf(old_path, start)
        last = max(order for order, inst in enumerate(path) if top_scan.segment_end(inst))
        path.append(path.pop(last))
        first = min(order for order, inst in enumerate(path) if not top_scan.apb_clocked(inst))
        path.insert(0, path.pop(first))

        # Take the old links off, then stitch the new order
        old_nets = [inst.findITerm("SI").getNet() for inst in old_path] + [following.getNet()]
        for inst in old_path:
            inst.findITerm("SI").disconnect()
        following.disconnect()
        previous = entry
        for inst in path:
            inst.findITerm("SI").connect(previous)
            previous = output_net(block, inst)
        following.connect(previous)
        removed += prune(block, [net for net in old_nets if net is not None])

        # Rename the map's flop rows in the new order
        for row, inst in zip(segment, path):
            row[3] = inst.getName()
        before = cross_links(old_path)
        after = cross_links(path)
        total_before += before
        total_after += after
        print(f"scan order: chain {chain}, {len(path)} top flops on {leaves} leaf nets, links across leaf nets "
              f"{before} before and {after} after, {length_um(old_path, block):.0f} um before and "
              f"{length_um(path, block):.0f} um after", flush=True)

    print(f"scan order: {total_before} links across leaf nets before, {total_after} after, "
          f"{removed} scan link repeaters removed")
    with open(ordered_map, "w") as handle:
        handle.writelines(header)
        handle.writelines(" ".join(row) + "\n" for row in rows)
    print(f"scan order: chain map written to {ordered_map}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
