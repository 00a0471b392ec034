"""Top scan chains"""

import importlib.util
import math
import os
import re
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from flowdb import open_design  # noqa: E402

# Share the slice's flop swap, ordering and buffer placement
spec = importlib.util.spec_from_file_location("slice_scan", os.path.join(HERE, "..", "slice", "scan.py"))
slice_scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slice_scan)
centre = slice_scan.centre

CHAINS = 8
COLUMNS = 4
SLICES = 8
CLOCK_CONTROL = re.compile(r"^u_clock_ctrl\.")
PHASE_GATE = re.compile(r"^u_clock_ctrl\.(?:g_slice_gate\\?\[(\d+)\\?\]\.u_gate|u_top_gate)\.u_cell$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.first_stage\b")
APB_CLOCK_MUX = "u_clock_ctrl.u_apb_mux.u_cell"


def read_slice_lengths(path):
    """Flops on each slice chain, from the slice's chain map."""
    lengths = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain = int(line.split()[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if sorted(lengths) != list(range(2 * CHAINS)):
        sys.exit(f"scan: {path} lists chains {sorted(lengths)}, not 0 to {2 * CHAINS - 1}")
    return [lengths[chain] for chain in range(2 * CHAINS)]


def line_of(gate):
    """The clock control's name for the line that a phase gate drives, and its phase."""
    match = PHASE_GATE.match(gate.getName())
    if match.group(1) is None:
        return "top_clk", 0
    slice_index = int(match.group(1))
    return f"slice_clk[{slice_index}]", slice_index % COLUMNS


def phase_gate(net, cache):
    """The clock control gate that drives a clock net, through buffers, functional gates and the APB clock mux."""
    visited = []
    found = None
    while net is not None:
        if net.getId() in cache:
            found = cache[net.getId()]
            break
        visited.append(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if PHASE_GATE.match(inst.getName()):
            found = inst
            break
        if master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("AO22") and CLOCK_CONTROL.match(inst.getName()):
            # Follow the test modes' input, where the APB flops take the phase 0 line
            net = inst.findITerm("B1").getNet()
        else:
            break
    for key in visited:
        cache[key] = found
    return found


def apb_clocked(inst):
    """Whether a flop's clock comes from the APB clock mux, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        driver = drivers[0].getInst()
        if driver.getName() == APB_CLOCK_MUX:
            return True
        master = driver.getMaster().getName()
        if master.startswith(("BUF", "HB", "INV")):
            net = driver.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        else:
            return False
    return False


def segment_end(inst):
    """Whether a flop may end a top segment and feed a slice's scan input.

    The slice times its scan inputs against the core clock, so an APB register there makes a clock crossing at
    sign-off (run top_t8), and a synchronizer's first stage may end no chain."""
    return not SYNCHRONIZER_FIRST_STAGE.search(inst.getName()) and not apb_clocked(inst)


def follows(net, source):
    """Whether a net carries the source net's value through buffers alone."""
    while net is not None:
        if net.getName() == source.getName():
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def split(flops, sizes):
    """Split the flops by place into groups of the given sizes, halving each set across its longer side."""
    if len(sizes) == 1:
        return [flops]
    xs = [centre(inst)[0] for inst in flops]
    ys = [centre(inst)[1] for inst in flops]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(flops, key=lambda inst: (centre(inst)[axis], inst.getName()))
    half = len(sizes) // 2
    first = sum(sizes[:half])
    return split(ordered[:first], sizes[:half]) + split(ordered[first:], sizes[half:])


def main():
    source, target, chain_map, slice_chain_map = sys.argv[1:5]
    design, block = open_design(source)
    db = block.getDb()
    slice_lengths = read_slice_lengths(slice_chain_map)
    print(f"scan: slice chains of {min(slice_lengths)} to {max(slice_lengths)} flops from {slice_chain_map}")

    # Swap the top's flops for scan flops, all but the phase ring
    flops = []
    ring = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        match = slice_scan.FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        if CLOCK_CONTROL.match(inst.getName()):
            ring.append(inst.getName())
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if master is None:
            sys.exit(f"scan: no scan flop for {inst.getMaster().getName()}")
        flops.append(slice_scan.swap_flop(block, inst, master))
    if not flops:
        sys.exit("scan: the netlist has no flops to swap")
    print(f"scan: {len(flops)} flops swapped for SDFH scan flops, {len(ring)} clock control flops left out ({', '.join(ring)})")

    # Legalize the wider scan flops before ordering them by place
    design.evalTclString("global_connect")
    design.evalTclString("detailed_placement")

    # Find each slice's clock line and phase
    cache = {}
    slices = []
    lines = {}
    for index in range(SLICES):
        inst = block.findInst(f"u_slice{index}")
        if inst is None:
            sys.exit(f"scan: no slice u_slice{index}")
        gate = phase_gate(inst.findITerm("clk").getNet(), cache)
        if gate is None:
            sys.exit(f"scan: u_slice{index}'s clock comes from no phase gate of the clock control")
        line, phase = line_of(gate)
        if phase != index % COLUMNS:
            sys.exit(f"scan: u_slice{index} is clocked on phase {phase}, not {index % COLUMNS}")
        slices.append(inst)
        lines[inst.getName()] = (line, phase)
    print("scan: slices n and n+4 run on phase n")

    # Check that every top flop runs on phase 0
    off_phase = []
    for inst in flops:
        gate = phase_gate(inst.findITerm("CLK").getNet(), cache)
        if gate is None or line_of(gate) != ("top_clk", 0):
            off_phase.append(inst.getName())
    if off_phase:
        sys.exit(f"scan: {len(off_phase)} top flops are not on the phase 0 line ({off_phase[0]}, ...)")
    print(f"scan: all {len(flops)} top flops run on the phase 0 line")

    # Size each top segment so that every chain holds the same number of flops
    slice_flops = [SLICES * (slice_lengths[2 * chain] + slice_lengths[2 * chain + 1]) for chain in range(CHAINS)]
    total = len(flops) + sum(slice_flops)
    totals = [total // CHAINS + (1 if chain < total % CHAINS else 0) for chain in range(CHAINS)]
    sizes = [totals[chain] - slice_flops[chain] for chain in range(CHAINS)]
    if min(sizes) < 1:
        sys.exit(f"scan: {len(flops)} top flops are too few to balance the chains")
    print(f"scan: top segments of {min(sizes)} to {max(sizes)} flops give chains of {min(totals)} to {max(totals)}")
    groups = split(flops, sizes)

    # Root a scan enable tree beside the scan_en pin, apart from the port's functional loads
    # Repair would string one chain of buffers along thousands of loads, so the tree is built here. Hung on the
    # port's own net, its branches came at the end of that net's repeater string, over 1 ns from the pin.
    scan_enable = block.findBTerm("scan_en").getNet()
    pin_x, pin_y = slice_scan.pin_centre(block.findBTerm("scan_en"))
    core = block.getCoreArea()
    root = odb.dbInst.create(block, db.findMaster("BUFx12f_ASAP7_75t_R"), "scan_enable_root_buffer")
    root.setLocation(min(max(int(pin_x), core.xMin()), core.xMax() - root.getMaster().getWidth()),
                     min(max(int(pin_y), core.yMin()), core.yMax() - root.getMaster().getHeight()))
    root.setPlacementStatus("PLACED")
    root_net = odb.dbNet.create(block, "scan_enable_root")
    root.findITerm("A").connect(scan_enable)
    root.findITerm("Y").connect(root_net)

    # Give each segment's flops three levels of the tree
    flops_per_leaf = 20
    leaves_per_twig = 10
    branch_master = db.findMaster("BUFx8_ASAP7_75t_R")
    leaf_master = db.findMaster("BUFx4_ASAP7_75t_R")
    leaf_buffers = []
    twig_count = 0
    for chain, group in enumerate(groups):
        branch = slice_scan.place_buffer(block, branch_master, f"scan_enable_{chain}", group, root_net)
        twigs = slice_scan.bisect(group, math.ceil(len(group) / (flops_per_leaf * leaves_per_twig)))
        for twig_index, twig_flops in enumerate(twigs):
            twig = slice_scan.place_buffer(block, branch_master, f"scan_enable_{chain}_{twig_index}", twig_flops, branch)
            leaves = slice_scan.bisect(twig_flops, math.ceil(len(twig_flops) / flops_per_leaf))
            for leaf_index, leaf in enumerate(leaves):
                name = f"scan_enable_{chain}_{twig_index}_{leaf_index}"
                leaf_net = slice_scan.place_buffer(block, leaf_master, name, leaf, twig)
                for inst in leaf:
                    inst.findITerm("SE").connect(leaf_net)
                leaf_buffers.append(block.findInst(f"{name}_buffer"))
        twig_count += len(twigs)
    print(f"scan: scan_en reaches {len(flops)} top flops through a root, {CHAINS} branches, {twig_count} twigs "
          f"and {len(leaf_buffers)} leaves")

    # Drive the functional clock gates' test enables from the nearest leaf
    # The clock control's own gates keep theirs tied low, since a high one would open every phase in shift.
    tie_nets = set()
    gates = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG") or CLOCK_CONTROL.match(inst.getName()):
            continue
        test_enable = inst.findITerm("SE")
        if follows(test_enable.getNet(), scan_enable):
            continue
        if test_enable.getNet() is not None:
            tie_nets.add(test_enable.getNet().getName())
        leaf = min(leaf_buffers, key=lambda buffer: (math.dist(centre(buffer), centre(inst)), buffer.getName()))
        test_enable.disconnect()
        test_enable.connect(leaf.findITerm("Y").getNet())
        gates += 1
    print(f"scan: the tree now drives the test enables of {gates} more clock gates")

    # Stitch each chain
    latch_master = db.findMaster("DHLx1_ASAP7_75t_L")
    rows = []
    for chain, group in enumerate(groups):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        previous = scan_in.getNet()
        parity = 0
        element = 0

        # Run the top segment, starting on a core flop and ending on one that is no synchronizer's first stage
        path = slice_scan.nearest_path(group, slice_scan.pin_centre(scan_in))
        last = max(order for order, inst in enumerate(path) if segment_end(inst))
        path.append(path.pop(last))
        first = min(order for order, inst in enumerate(path) if not apb_clocked(inst))
        path.insert(0, path.pop(first))
        for inst in path:
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet.create(block, f"{inst.getName()}__scan")
                inst.findITerm("QN").connect(previous)
            rows.append((chain, element, "flop", inst.getName(), "-", parity, 0, 1, "top_clk"))
            parity ^= 1
            element += 1

        # Run the slices column by column, with a lockup latch on the receiving line at each new phase
        for column in range(COLUMNS):
            if column:
                receiving = slices[column]
                pin = receiving.findITerm(f"scan_in[{2 * chain}]")
                name = f"scan_lockup_{chain}_{column}"
                latch = odb.dbInst.create(block, latch_master, name)
                box = pin.getBBox()
                latch.setLocation(box.xMin(), box.yMin())
                latch.setPlacementStatus("PLACED")
                latch.findITerm("D").connect(previous)
                latch.findITerm("CLK").connect(receiving.findITerm("clk").getNet())
                previous = odb.dbNet.create(block, f"{name}_output")
                latch.findITerm("Q").connect(previous)
                line, phase = lines[receiving.getName()]
                rows.append((chain, element, "latch", name, "-", parity, phase, 0, line))
                element += 1
            for inst in (slices[column], slices[column + COLUMNS]):
                for index in (2 * chain, 2 * chain + 1):
                    pin = inst.findITerm(f"scan_in[{index}]")
                    if pin.getNet() is not None:
                        tie_nets.add(pin.getNet().getName())
                    pin.disconnect()
                    pin.connect(previous)
                    output = inst.findITerm(f"scan_out[{index}]")
                    previous = output.getNet()
                    if previous is None:
                        previous = odb.dbNet.create(block, f"{inst.getName()}_scan_out_{index}")
                        output.connect(previous)
                    line, phase = lines[inst.getName()]
                    length = slice_lengths[index]
                    rows.append((chain, element, "slice", inst.getName(), str(index), parity, phase, length, line))
                    parity ^= length % 2
                    element += 1

        # Drive the scan output's port buffer from the chain's end
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        drivers = [iterm for iterm in scan_out.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            sys.exit(f"scan: scan_out[{chain}] is not driven by one buffer")
        port_buffer_input = drivers[0].getInst().findITerm("A")
        if port_buffer_input.getNet() is not None:
            tie_nets.add(port_buffer_input.getNet().getName())
        port_buffer_input.disconnect()
        port_buffer_input.connect(previous)
        length = sum(math.dist(centre(a), centre(b)) for a, b in zip(path, path[1:])) / block.getDbUnitsPerMicron()
        print(f"scan: chain {chain} has {len(path)} top flops ({length:.0f} um between them), "
              f"{slice_flops[chain]} slice flops and {COLUMNS - 1} lockup latches")

    # Remove the tie cells and their buffers that have no load left
    pending = sorted(tie_nets)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or list(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            pending += [pin.getNet().getName() for pin in inst.getITerms()
                        if pin.isInputSignal() and pin.getNet() is not None]
            print(f"scan: {inst.getName()} ({inst.getMaster().getName()}) has no load left and is removed")
            odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)

    # Write the chain map
    with open(chain_map, "w") as handle:
        handle.write("# chain element kind name slice_chain parity phase flops line\n")
        handle.write("# Elements are in shift order from scan_in[chain]. A flop is a top SDFH scan flop, a slice is chain\n")
        handle.write("# slice_chain of that slice instance (its flops are in the slice's chain map), and a latch is a\n")
        handle.write("# lockup latch. Parity 1 marks an element that takes in the inverse of the bit that entered at\n")
        handle.write("# scan_in, since each SDFH flop drives its successor from QN. Line is the clock control's output.\n")
        handle.writelines(" ".join(str(field) for field in row) + "\n" for row in rows)
    print(f"scan: chain map written to {chain_map}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
