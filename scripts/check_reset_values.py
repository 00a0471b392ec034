#!/usr/bin/env python3
"""Reset values of the scan-inserted netlist against the RTL"""

import argparse
import importlib.util
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
from scan_shift_sim import MODELS, PLATFORM, cell_models  # noqa: E402

# The resets stay low for longer than the synchronizers, the 16-cycle stretch and the reset tree together,
# and the flops are compared while they are still low
RESET_CYCLES = 24

LEVELS = {
    "nhr_slice": {
        "rtl": ["rtl/common", "rtl/slice"],
        "clocks": ["clk"],
        "held_low": ["rst_n", "scan_en"],
    },
    "nhr_top": {
        "rtl": ["rtl/common", "rtl/slice", "rtl/top"],
        "clocks": ["clk", "pclk"],
        "held_low": ["rst_n", "presetn", "scan_en", "test_mode"],
    },
}

FLOP = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
CELL_SUFFIX = re.compile(r"\$_\w+_$")
SLICE_INSTANCE = re.compile(r"(^|\\)u_slice\d+\.")

# Start the netlist's flop models all 0, all 1 and random, so that a flop that misses its reset differs from the
# RTL in at least one run
INITIAL_STATES = [("zeros", 0), ("ones", 1), ("random", 2)]


def log(text):
    print(f"check_reset_values: {text}", flush=True)


def fail(text):
    sys.exit(f"check_reset_values: FAIL {text}")


def rtl_files(level):
    files = []
    for folder in LEVELS[level]["rtl"]:
        files += sorted((ROOT / folder).glob("*.sv"))
    models = [path for path in sorted((ROOT / "rtl" / "models").glob("*.sv")) if not path.stem.startswith("fakeram")]
    return files + models


def module_text(netlist_text, name):
    match = re.search(rf"^module {name}\b.*?^endmodule", netlist_text, re.M | re.S)
    if not match:
        fail(f"the netlist has no module {name}")
    return match.group(0)


def read_vcd(path):
    """Final value of every bit in a VCD file, by name and index."""
    variables = {}
    final = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$var":
            low = int(words[5].strip("[]").split(":")[-1]) if len(words) > 6 else None
            variables.setdefault(words[3], []).append((words[4], int(words[2]), low))
        elif words[0][0] in "bB":
            final[words[1]] = words[0][1:].lower()
        elif words[0][0] in "01xXzZ" and len(words) == 1:
            final[words[0][1:]] = words[0][0].lower()
    values = {}
    for code, names in variables.items():
        if code not in final:
            continue
        for name, width, low in names:
            bits = final[code]
            bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
            if low is None or width == 1:
                values[name] = bits
            if low is not None:
                for position in range(width):
                    values[f"{name}[{low + position}]"] = bits[width - 1 - position]
    return values


def simulate_rtl(level, work):
    """Simulate the elaborated RTL with three-valued logic, every flop and free input unknown, and return the
    value of every named bit at the end of the reset, the wire bit that each name stands for, and the flop
    cell that drives each flop bit."""
    libs = " ".join(str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in ("fakeram_256x64", "fakeram_256x128"))
    held = LEVELS[level]["held_low"]
    clocks = " ".join(f"-clock {clock}" for clock in LEVELS[level]["clocks"])
    state = work / "rtl_state.json"
    trace = work / "rtl_reset.vcd"
    script = work / "rtl_reset.ys"

    # Map the RTL's arrays to flops one word an entry, as they are written, and leave out the SRAMs, whose
    # contents are unknown after power-up anyway
    script.write_text(
        f"read_liberty -lib {libs}\n"
        f"read_slang --top {level} --ignore-assertions {' '.join(str(path) for path in rtl_files(level))}\n"
        f"hierarchy -check -top {level}\n"
        "proc\n"
        "flatten\n"
        "memory_collect\n"
        "memory_map\n"
        "opt_expr -keepdc\n"
        "opt_clean\n"
        "delete t:fakeram_*\n"
        + "".join(f"delete -port {level}/{pin}\nconnect -set {pin} 1'b0\n" for pin in held)
        + f"write_json {state}\n"
        f"sim {clocks} -n {RESET_CYCLES} -q -vcd {trace}\n")
    run = subprocess.run(["yosys", "-q", "-l", str(work / "rtl_reset.log"), "-s", str(script)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode or not trace.exists():
        print(run.stdout[-3000:])
        fail("the RTL did not simulate")
    design = json.loads(state.read_text())["modules"][level]
    values = read_vcd(trace)

    # Flop bits of the level's own logic, without the slices inside the top
    owner = {}
    for cell_name, cell in design["cells"].items():
        if "dff" not in cell["type"]:
            continue
        source = cell["attributes"].get("src", "")
        if level == "nhr_top" and ("rtl/slice/" in source or SLICE_INSTANCE.search(cell_name)):
            continue
        for bit in cell["connections"].get("Q", []):
            if isinstance(bit, int):
                owner[bit] = cell_name

    # Every name of every bit
    names = {}
    for name, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        for position, bit in enumerate(bits):
            if len(bits) == 1:
                names[name] = bit
            index = net.get("offset", 0) + (len(bits) - 1 - position if net.get("upto") else position)
            names[f"{name}[{index}]"] = bit
    return {"names": names, "values": values, "owner": owner}


def read_synthesis_log(path):
    """State registers that synthesis recoded, and memories that it widened before mapping them to flops."""
    recoded = {}
    widened = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r"Recoding FSM `\$fsm\$\\(\S+)\$\d+' from module", line)
        if match:
            codes = {}
            for following in lines[number + 1:]:
                code = re.match(r"\s+([01]+) -> ([-01]+)$", following)
                if code:
                    codes[code.group(1)] = code.group(2)
                elif codes:
                    break
            recoded[match.group(1)] = codes
        match = re.match(r"Widening base width of memory (\S+) in module \S+ by factor (\d+)\.", line)
        if match:
            widened[match.group(1)] = widened.get(match.group(1), 1) * int(match.group(2))
    return recoded, widened


def expected_value(base, rtl, recoded, widened):
    """The RTL value that a gate flop must hold, 'x' where the reset sets none, or None where the flop stands for
    no RTL signal, with the RTL wire bits that it stands for. A flop holds the signal that it is named after."""
    names = rtl["names"]
    values = rtl["values"]

    # State registers in the recoded encoding
    match = re.match(r"(.+)\[(\d+)\]$", base)
    if match and match.group(1) in recoded:
        register, index = match.group(1), int(match.group(2))
        width = sum(f"{register}[{i}]" in values for i in range(64))
        if width == 0:
            return None, []
        state = "".join(values[f"{register}[{i}]"] for i in reversed(range(width)))
        bits = [names[f"{register}[{i}]"] for i in range(width)]
        if set(state) - {"0", "1"}:
            return "x", bits
        code = recoded[register].get(state)
        if code is None or index >= len(code):
            return None, bits
        return ("1" if code[len(code) - 1 - index] == "1" else "0"), bits

    # Memories, which the RTL keeps one word an entry
    match = re.match(r"(.+)\[(\d+)\]\[(\d+)\]$", base)
    if match and match.group(1) in widened:
        memory, word, position = match.group(1), int(match.group(2)), int(match.group(3))
        width = sum(f"{memory}[0][{i}]" in values for i in range(4096))
        if width == 0:
            return None, []
        base = f"{memory}[{word * widened[memory] + position // width}][{position % width}]"

    if base not in values or base not in names:
        return None, []
    return (values[base] if values[base] in ("0", "1") else "x"), [names[base]]


def read_flops(netlist_text, level):
    """Gate flops of the level's own module: instance name, master and the pin that shows the stored bit."""
    flops = []
    for master, name, pins in INSTANCE.findall(module_text(netlist_text, level)):
        if not FLOP.match(master):
            continue
        name = name[1:].rstrip() if name.startswith("\\") else name
        if ".QN(" in pins:
            flops.append((name, master, "QN"))
        elif ".Q(" in pins:
            flops.append((name, master, "Q"))
        else:
            fail(f"flop {name} ({master}) has neither Q nor QN connected")
    return flops


def reference(name):
    return f"dut.{name}" if re.fullmatch(r"\w+", name) else f"dut.\\{name} "


def bench(level, netlist_text, flops, work):
    """A bench that holds the resets and test pins low, drives random data on every other input, and writes
    every flop's stored bit after the reset."""
    held = LEVELS[level]["held_low"]
    clocks = LEVELS[level]["clocks"]
    header = module_text(netlist_text, level)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M)
    declarations = []
    connections = []
    drive = []
    for direction, high, low, name in ports:
        width = int(high) - int(low) + 1 if high else 1
        declarations.append(f"  logic [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in held and name not in clocks:
            words = ", ".join(["$urandom()"] * ((width + 31) // 32))
            drive.append(f"      {name} = {width}'({{{words}}});")
    for pin in held + clocks:
        if pin not in [name for _, _, _, name in ports]:
            fail(f"the netlist has no port {pin}")

    # Stored bit of each flop, the inverse of QN
    dumps = [f"    $fdisplay(values, \"%b\", {'~' if pin == 'QN' else ''}{reference(name)}.{pin});"
             for name, _, pin in flops]
    text = "\n".join([
        "module reset_value_bench;",
        *declarations,
        "  int values;",
        "  string path;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        *[f"  initial {clock} = 1'b0;\n  always #500 {clock} = ~{clock};" for clock in clocks],
        "",
        "  initial begin",
        *[f"    {pin} = 1'b0;" for pin in held],
        f"    repeat ({RESET_CYCLES}) begin",
        *drive,
        "      @(posedge clk);",
        "      @(negedge clk);",
        "    end",
        "    if (!$value$plusargs(\"values=%s\", path)) $fatal(1, \"no +values file\");",
        "    values = $fopen(path, \"w\");",
        *dumps,
        "    $fclose(values);",
        "    $finish;",
        "  end",
        "endmodule",
        ""])
    path = work / "reset_value_bench.sv"
    path.write_text(text)
    return path


def simulate_gates(level, netlist, netlist_text, extra_netlists, flops, work, threads):
    """Run the netlist through the reset from each initial state and return the stored bits, one string a flop."""
    models, used = cell_models(netlist_text + "".join(Path(path).read_text() for path in extra_netlists), work)
    log(f"{len(used)} kit cells modelled from Liberty")
    top = bench(level, netlist_text, flops, work)
    log("building the netlist with Verilator")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", str(work / "obj"), "--top-module",
         "reset_value_bench", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
         "-Wno-MULTIDRIVEN", "-O1", str(models), *[str(ROOT / path) for path in MODELS],
         *[str(path) for path in extra_netlists], str(netlist), str(top), "-o", "reset_value_bench"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "verilator.log").write_text(build.stdout)
    if build.returncode:
        print(build.stdout[-3000:])
        fail("the netlist did not build")

    stored = [""] * len(flops)
    for label, mode in INITIAL_STATES:
        path = work / f"values_{label}.txt"
        path.unlink(missing_ok=True)
        run = subprocess.run([str(work / "obj" / "reset_value_bench"), f"+verilator+rand+reset+{mode}",
                              "+verilator+seed+7", f"+values={path}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode or not path.exists():
            print(run.stdout[-2000:])
            fail(f"the netlist did not simulate from {label}")
        lines = path.read_text().split()
        if len(lines) != len(flops) or any(line not in ("0", "1") for line in lines):
            fail(f"{path} holds {len(lines)} values for {len(flops)} flops")
        stored = [bits + line for bits, line in zip(stored, lines)]
        log(f"reset from {label}: {Counter(lines)['1']} of {len(lines)} flops hold 1")
    return stored


def main():
    parser = argparse.ArgumentParser(description="Compare the reset value of every flop of the netlist with its RTL register.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="scan-inserted netlist of the level")
    parser.add_argument("--synth-log", help="synthesis log of the level, for recoded state registers and widened memories")
    parser.add_argument("--slice-netlist", help="netlist of nhr_slice, for the slices inside nhr_top")
    parser.add_argument("--work", default="build/reset_values")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--case", help="a bad input from tests/cases, applied to a copy of the netlist")
    args = parser.parse_args()

    work = Path(args.work) / args.level
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    synth_log = Path(args.synth_log or netlist.parent / "synth.log")
    if not synth_log.exists():
        fail(f"no synthesis log {synth_log}")
    extra = []
    if args.level == "nhr_top":
        if not args.slice_netlist or not Path(args.slice_netlist).exists():
            fail("nhr_top needs --slice-netlist")
        extra = [Path(args.slice_netlist)]

    # Apply the bad case
    netlist_text = netlist.read_text()
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        netlist_text = case.apply(netlist_text)
        netlist = work / "case_netlist.v"
        netlist.write_text(netlist_text)
        log(f"case {args.case} applied to {netlist}")

    # Simulate the RTL
    log(f"simulating the {args.level} RTL through {RESET_CYCLES} reset cycles with every flop unknown")
    rtl = simulate_rtl(args.level, work)
    first_name = {}
    for alias, bit in sorted(rtl["names"].items()):
        first_name.setdefault(bit, alias)
    reset_bits = {}
    for bit, cell in rtl["owner"].items():
        name = first_name.get(bit)
        if name is None:
            fail(f"RTL flop {cell} drives a bit with no name")
        reset_bits[bit] = rtl["values"].get(name, "x") in ("0", "1")
    log(f"{len(reset_bits)} RTL flop bits, {sum(reset_bits.values())} with a value after the reset")

    # Map the gate flops to RTL bits
    recoded, widened = read_synthesis_log(synth_log)
    log(f"synthesis log: {len(recoded)} recoded state registers, {len(widened)} widened memories")
    flops = read_flops(netlist_text, args.level)
    if not flops:
        fail("the netlist has no flops")
    expected = []
    mapped_bits = set()
    for name, _, _ in flops:
        wanted, bits = expected_value(CELL_SUFFIX.sub("", name), rtl, recoded, widened)
        expected.append(wanted)
        mapped_bits.update(bits)
    log(f"{len(flops)} gate flops, {sum(wanted is not None for wanted in expected)} mapped to RTL bits")

    # Simulate the netlist
    stored = simulate_gates(args.level, netlist, netlist_text, extra, flops, work, args.threads)

    # Compare flop by flop
    compared = 0
    no_reset = 0
    unmapped = []
    mismatches = []
    unreset = Counter()
    for (name, master, pin), wanted, bits in zip(flops, expected, stored):
        if wanted is None:
            unmapped.append(name)
        elif wanted == "x":
            no_reset += 1
            unreset[re.sub(r"(\[\d+\])+$", "", CELL_SUFFIX.sub("", name))] += 1
        else:
            compared += 1
            if bits != wanted * len(bits):
                mismatches.append((name, wanted, bits))
    lost = Counter(re.sub(r"\[\d+\]$", "", first_name[bit]) for bit, known in reset_bits.items()
                   if known and bit not in mapped_bits)

    # Report
    starts = ", ".join(label for label, _ in INITIAL_STATES)
    report = [f"level {args.level}, netlist {args.netlist}{', case ' + args.case if args.case else ''}",
              f"reset held {RESET_CYCLES} cycles, netlist started from {starts}",
              f"flops compared            {compared}",
              f"flops with no reset       {no_reset} (not compared)",
              f"flops not mapped          {len(unmapped)}",
              f"mismatches                {len(mismatches)}",
              f"RTL reset bits not kept   {sum(lost.values())} (removed or merged by synthesis)"]
    report += [f"mismatch: {name}, RTL {wanted}, netlist {' '.join(bits)} from {starts}" for name, wanted, bits in mismatches]
    report += [f"not mapped: {name}" for name in unmapped]
    report += [f"not kept: {register}, {count} bits" for register, count in sorted(lost.items())]
    report += [f"no reset: {register}, {count} flops" for register, count in sorted(unreset.items())]
    (work / "reset_values.rpt").write_text("\n".join(report) + "\n")
    for line in report[:30]:
        log(line)
    if len(report) > 30:
        log(f"{len(report) - 30} more lines in {work / 'reset_values.rpt'}")
    if compared == 0:
        fail("no flop was compared")
    if unmapped or mismatches:
        fail(f"{len(unmapped)} flops not mapped and {len(mismatches)} mismatches")
    log(f"PASS {compared} flops hold their RTL reset values")


if __name__ == "__main__":
    main()
