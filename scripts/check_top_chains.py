"""Top scan chains against the database"""

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, HERE)
from check_chains import INVERTER, REPEATER, SCAN_FLOP, read_map  # noqa: E402
from flowdb import open_design  # noqa: E402

# Targets of the specification and the plan
CHAINS = 8
COLUMNS = 4
SLICES = 8
BALANCE_PCT = 2.0

LATCH = re.compile(r"D[HL]Lx\d_ASAP7_75t_")
HIGH_LATCH = re.compile(r"DHLx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
RING = re.compile(r"^u_clock_ctrl\.phase_ring\\?\[(\d+)\\?\]")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_\w*sync\.first_stage\b")


def read_top_map(path):
    """Chain number to its elements in shift order, each a dict of the map's columns."""
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, element, kind, name, slice_chain, parity, phase, flops, clock_line = line.split()
        chains.setdefault(int(chain), []).append({
            "element": int(element), "kind": kind, "name": name,
            "slice_chain": None if slice_chain == "-" else int(slice_chain),
            "parity": int(parity), "phase": int(phase), "flops": int(flops), "line": clock_line})
    return {chain: sorted(rows, key=lambda row: row["element"]) for chain, rows in chains.items()}


def label(row):
    if row["kind"] == "slice":
        return f"{row['name']} chain {row['slice_chain']}"
    return f"{row['kind']} {row['name']}"


def source_of(net):
    """Follow a net back through buffers and inverters to the element that drives it.

    Returns (kind, name, pin, inversions), where kind is 'port', 'flop', 'latch', 'slice', 'tie' or 'other'."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return ("other", "no net", None, inversions)
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", ports[0].getName(), None, inversions)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ("other", f"{len(drivers)} drivers on {net.getName()}", None, inversions)
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            return ("slice", inst.getName(), drivers[0].getMTerm().getName(), inversions)
        if SCAN_FLOP.match(master):
            return ("flop", inst.getName(), None, inversions)
        if LATCH.match(master):
            return ("latch", inst.getName(), None, inversions)
        if master.startswith("TIE"):
            return ("tie", inst.getName(), master, inversions)
        if REPEATER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = inst.findITerm("A").getNet()
            continue
        return ("other", f"{inst.getName()} ({master})", None, inversions)
    return ("other", "a loop of repeaters", None, inversions)


class Clocks:
    """Each clock pin's phase gate in the clock control, found by the wiring alone."""

    def __init__(self, block):
        self.block = block
        self.sources = {}
        self.phases = {}

    def source(self, net):
        """('gate', inst) for a phase gate, ('port', name), or ('other', text)."""
        visited = []
        found = ("other", "no net")
        while net is not None:
            if net.getId() in self.sources:
                found = self.sources[net.getId()]
                break
            visited.append(net.getId())
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                found = ("port", ports[0].getName())
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                found = ("other", f"{len(drivers)} drivers on {net.getName()}")
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if REPEATER.match(master):
                net = inst.findITerm("A").getNet()
            elif master.startswith("ICG"):
                # A gate straight on the clock port is a phase gate; others are functional gates below one
                upstream = self.source(inst.findITerm("CLK").getNet())
                found = ("gate", inst) if upstream == ("port", "clk") else upstream
                break
            elif master.startswith("AO22") and inst.getName().startswith("u_clock_ctrl."):
                # Follow the APB clock mux's test-mode input
                net = inst.findITerm("B1").getNet()
            else:
                found = ("other", f"{inst.getName()} ({master})")
                break
        for key in visited:
            self.sources[key] = found
        return found

    def phase(self, gate):
        """The phase ring flop in the fan-in of a phase gate's enable."""
        if gate.getName() not in self.phases:
            ring = set()
            seen = set()
            frontier = [gate.findITerm("ENA").getNet()]
            # Follow the repeater strings that repair puts on the enables, up to 256 nets
            while frontier and len(seen) < 256:
                following = []
                for net in frontier:
                    if net is None or net.getId() in seen:
                        continue
                    seen.add(net.getId())
                    for iterm in net.getITerms():
                        if not iterm.isOutputSignal():
                            continue
                        inst = iterm.getInst()
                        master = inst.getMaster()
                        match = RING.match(inst.getName())
                        if match:
                            ring.add(int(match.group(1)))
                        elif not (master.isBlock() or PLAIN_FLOP.match(master.getName()) or SCAN_FLOP.match(master.getName())):
                            following += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
                frontier = following
            self.phases[gate.getName()] = ring.pop() if len(ring) == 1 else None
        return self.phases[gate.getName()]

    def of(self, iterm):
        """(gate name, phase) of a clock pin, or (text, None) when it reaches no phase gate."""
        kind, found = self.source(iterm.getNet())
        if kind != "gate":
            return (f"{kind} {found}", None)
        return (found.getName(), self.phase(found))


def main():
    parser = argparse.ArgumentParser(description="Check the top's scan chain map against the database.")
    parser.add_argument("database")
    parser.add_argument("chain_map")
    parser.add_argument("slice_chain_map")
    parser.add_argument("--case", help="a bad input from tests/cases, applied before the check")
    args = parser.parse_args()

    design, block = open_design(args.database)
    chains = read_top_map(args.chain_map)
    slice_lengths = {chain: len(rows) for chain, rows in read_map(args.slice_chain_map).items()}
    expected = None
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        case.apply(block, chains)
        expected = case.EXPECT
        print(f"check_top_chains: case {args.case} applied, expecting '{expected}' to fail")
    failed = []

    def result(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if not ok:
            failed.append(name)

    # Count chains and lengths, with the slice chains at their lengths in the slice's map
    lengths = [sum(1 if row["kind"] == "flop" else slice_lengths.get(row["slice_chain"], 0) if row["kind"] == "slice" else 0
                   for row in chains.get(chain, [])) for chain in range(CHAINS)]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 100.0
    result("count", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, {CHAINS} wanted")
    result("balance", spread <= BALANCE_PCT,
           f"lengths {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart; {BALANCE_PCT:g}% allowed")

    # Check each chain's order against the plan
    wrong_order = []
    for chain in range(CHAINS):
        planned = []
        for column in range(COLUMNS):
            if column:
                planned.append(("latch", None))
            planned += [(f"u_slice{index}", slice_chain) for index in (column, column + COLUMNS)
                        for slice_chain in (2 * chain, 2 * chain + 1)]
        rows = chains.get(chain, [])
        top = [row for row in rows if row["kind"] == "flop"]
        rest = rows[len(top):]
        listed = [("latch", None) if row["kind"] == "latch" else (row["name"], row["slice_chain"]) for row in rest]
        if not top or any(row["kind"] == "flop" for row in rest):
            wrong_order.append(f"chain {chain} does not begin with its top segment")
        elif listed != planned:
            wrong_order.append(f"chain {chain} runs {listed[:6]}, not {planned[:6]}")
        lengths_differ = [label(row) for row in rest if row["kind"] == "slice"
                          and row["flops"] != slice_lengths.get(row["slice_chain"])]
        if lengths_differ:
            wrong_order.append(f"chain {chain}: {lengths_differ[0]} is listed at another length than the slice's map gives")
    result("order", not wrong_order, "each chain runs its top segment, then slices 0 and 4, 1 and 5, 2 and 6, 3 and 7 "
           "on chains 2k and 2k+1" if not wrong_order else "; ".join(wrong_order[:3]))

    # Check that every top scan flop, slice chain and latch is on exactly one chain
    insts = {inst.getName(): inst for inst in block.getInsts()}
    flops = {name for name, inst in insts.items() if SCAN_FLOP.match(inst.getMaster().getName())}
    latches = {name for name, inst in insts.items() if LATCH.match(inst.getMaster().getName())}
    ring = sorted(name for name in insts if RING.match(name))
    plain = sorted(name for name, inst in insts.items()
                   if PLAIN_FLOP.match(inst.getMaster().getName()) and not RING.match(name))
    listed = [row["name"] for rows in chains.values() for row in rows if row["kind"] == "flop"]
    listed_latches = [row["name"] for rows in chains.values() for row in rows if row["kind"] == "latch"]
    listed_slices = [(row["name"], row["slice_chain"]) for rows in chains.values() for row in rows if row["kind"] == "slice"]
    wanted_slices = {(f"u_slice{index}", chain) for index in range(SLICES) for chain in range(2 * CHAINS)}
    problems = []
    if len(set(listed)) != len(listed):
        problems.append(f"flops on two chains: {sorted({name for name in listed if listed.count(name) > 1})[:3]}")
    if flops - set(listed):
        problems.append(f"off every chain: {sorted(flops - set(listed))[:3]}")
    if set(listed) - flops:
        problems.append(f"not scan flops in the database: {sorted(set(listed) - flops)[:3]}")
    if plain:
        problems.append(f"flops without scan: {plain[:3]}")
    if set(ring) & set(listed):
        problems.append(f"phase ring flops on a chain: {sorted(set(ring) & set(listed))}")
    if set(listed_slices) != wanted_slices or len(listed_slices) != len(wanted_slices):
        problems.append(f"{len(set(listed_slices))} distinct slice chains listed {len(listed_slices)} times, "
                        f"{len(wanted_slices)} wanted once each")
    if latches != set(listed_latches) or len(listed_latches) != len(set(listed_latches)):
        problems.append(f"{len(latches)} latches in the database, {len(listed_latches)} listed")
    result("coverage", not problems, f"{len(set(listed))} of {len(flops)} top scan flops, {len(set(listed_slices))} slice "
           f"chains and {len(listed_latches)} latches on the chains, {len(ring)} ring flops off them"
           if not problems else "; ".join(problems))

    # Trace each chain from its input to its output
    broken = []
    bad_parity = []
    for chain in range(CHAINS):
        previous = ("port", f"scan_in[{chain}]", None)
        parity = 0
        for row in chains.get(chain, []):
            inst = insts.get(row["name"])
            if inst is None:
                broken.append(f"chain {chain}: {label(row)} is not in the database")
                break
            if row["kind"] == "flop":
                pin = inst.findITerm("SI")
            elif row["kind"] == "latch":
                pin = inst.findITerm("D")
            else:
                pin = inst.findITerm(f"scan_in[{row['slice_chain']}]")
            kind, name, output, inversions = source_of(pin.getNet() if pin else None)
            if (kind, name, output) != previous:
                broken.append(f"chain {chain}: {label(row)} takes its scan input from {kind} {name} {output or ''}"
                              f", not {previous[1]} {previous[2] or ''}")
                break
            parity = (parity + inversions) % 2
            if parity != row["parity"]:
                bad_parity.append(f"chain {chain} {label(row)}")
            if row["kind"] == "flop":
                parity ^= 1
                previous = ("flop", row["name"], None)
            elif row["kind"] == "latch":
                previous = ("latch", row["name"], None)
            else:
                parity ^= slice_lengths.get(row["slice_chain"], 0) % 2
                previous = ("slice", row["name"], f"scan_out[{row['slice_chain']}]")
        else:
            kind, name, output, _ = source_of(block.findBTerm(f"scan_out[{chain}]").getNet())
            if (kind, name, output) != previous:
                broken.append(f"chain {chain}: scan_out[{chain}] comes from {kind} {name} {output or ''}, not {previous[1]}")
    result("ends", not broken, "every chain runs from scan_in[k] through its elements in order to scan_out[k]"
           if not broken else "; ".join(broken[:3]))
    result("parity", not bad_parity, "the map's inversion parity matches the wiring"
           if not bad_parity else f"parity differs at {', '.join(bad_parity[:3])}")

    # Find each element's clock line and phase
    clocks = Clocks(block)
    clocked = {}
    unclocked = []
    wrong_phase = []
    for chain in range(CHAINS):
        for row in chains.get(chain, []):
            inst = insts.get(row["name"])
            if inst is None:
                continue
            gate, phase = clocks.of(inst.findITerm("clk" if row["kind"] == "slice" else "CLK"))
            clocked[(chain, row["element"])] = (gate, phase)
            if phase is None:
                unclocked.append(f"{label(row)} from {gate}")
            elif phase != row["phase"]:
                wrong_phase.append(f"{label(row)} on phase {phase}, listed {row['phase']}")
    result("phases", not unclocked and not wrong_phase, "every element's clock comes from a phase gate of the listed phase"
           if not unclocked and not wrong_phase else "; ".join((unclocked + wrong_phase)[:3]))

    # Check that every phase crossing passes one lockup latch on the receiving line
    crossings = 0
    bad_crossings = []
    for chain in range(CHAINS):
        launching = None
        between = []
        for row in chains.get(chain, []):
            gate, phase = clocked.get((chain, row["element"]), (None, None))
            if row["kind"] == "latch":
                between.append((row, gate))
                continue
            if launching is not None and phase is not None and launching[1] is not None:
                launching_row, launching_phase = launching
                if phase != launching_phase:
                    crossings += 1
                    if phase != launching_phase + 1:
                        bad_crossings.append(f"chain {chain}: {label(launching_row)} on phase {launching_phase} "
                                             f"feeds {label(row)} on phase {phase}, not the next later one")
                    if len(between) != 1:
                        bad_crossings.append(f"chain {chain}: {len(between)} latches from {label(launching_row)} "
                                             f"(phase {launching_phase}) to {label(row)} (phase {phase})")
                for latch_row, latch_gate in between:
                    latch = insts[latch_row["name"]]
                    if not HIGH_LATCH.match(latch.getMaster().getName()):
                        bad_crossings.append(f"chain {chain}: {label(latch_row)} is a {latch.getMaster().getName()}, "
                                             "not a high-transparent latch")
                    if latch_gate != gate:
                        bad_crossings.append(f"chain {chain}: {label(latch_row)} is clocked from {latch_gate}, "
                                             f"not the receiving line of {label(row)} from {gate}")
            launching = (row, phase)
            between = []
    result("lockup", not bad_crossings, f"{crossings} phase crossings, each into the next later phase through one "
           "high-transparent latch on the receiving line" if not bad_crossings else "; ".join(bad_crossings[:3]))

    # Check the scan enables, and that the phase gates keep theirs tied low
    enables = [(name, insts[name].findITerm("SE")) for name in sorted(flops)]
    enables += [(name, inst.findITerm("scan_en")) for name, inst in insts.items() if inst.getMaster().isBlock()]
    phase_gates = []
    for name, inst in insts.items():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        if clocks.source(inst.findITerm("CLK").getNet()) == ("port", "clk"):
            phase_gates.append((name, inst.findITerm("SE")))
        else:
            enables.append((name, inst.findITerm("SE")))
    wrong = []
    for name, pin in enables:
        kind, source, _, inversions = source_of(pin.getNet())
        if (kind, source) != ("port", "scan_en") or inversions % 2:
            wrong.append(f"{name} from {kind} {source}")
    for name, pin in phase_gates:
        kind, source, master, inversions = source_of(pin.getNet())
        if kind != "tie" or not master.startswith("TIELO") or inversions % 2:
            wrong.append(f"phase gate {name} from {kind} {source}")
    result("enable", not wrong, f"{len(enables)} scan enables of flops, slices and clock gates follow scan_en, "
           f"{len(phase_gates)} phase gates hold theirs low" + (f"; not: {wrong[:3]}" if wrong else ""))

    # Check that no chain or top segment ends on a synchronizer's first stage
    first_stages = sorted(name for name in flops if SYNCHRONIZER_FIRST_STAGE.search(name))
    caught = []
    for chain in range(CHAINS):
        rows = chains.get(chain, [])
        for row, following in zip(rows, rows[1:] + [None]):
            if row["kind"] == "flop" and (following is None or following["kind"] != "flop") \
                    and SYNCHRONIZER_FIRST_STAGE.search(row["name"]):
                caught.append(f"chain {chain} at {row['name']}")
    result("synchronizers", not caught, f"{len(first_stages)} synchronizer first stages, none ends a chain or a top segment"
           if not caught else f"ends on {caught[:3]}")

    # Report the outcome
    if expected is not None:
        if expected in failed:
            print(f"check_top_chains: case rejected by '{expected}'")
            return
        sys.exit(f"check_top_chains: FAIL case was not rejected by '{expected}'")
    if failed:
        sys.exit(f"check_top_chains: FAIL {', '.join(failed)}")
    print(f"check_top_chains: {sum(lengths)} flops on {CHAINS} chains match {args.database}")


if __name__ == "__main__":
    main()
