#!/usr/bin/env python3
"""Scan shift simulation of the slice netlist, or of the top netlist with the slice's"""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODELS = ["rtl/models/ICGx1_ASAP7_75t_R.sv", "rtl/models/fakeram_256x64.sv", "rtl/models/fakeram_256x128.sv"]
CHAINS = 16
TOP_CHAINS = 8
EXTRA_CYCLES = 256


def log(text):
    print(f"scan_shift_sim: {text}", flush=True)


def read_lengths(chain_map):
    lengths = [0] * CHAINS
    for line in open(chain_map):
        if line.startswith("#") or not line.strip():
            continue
        lengths[int(line.split()[0])] += 1
    return lengths


def read_top_lengths(chain_map):
    """Flops on each top chain, its top flops and the slice chains at the lengths that the map gives."""
    lengths = [0] * TOP_CHAINS
    for line in open(chain_map):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        lengths[int(fields[0])] += int(fields[7])
    return lengths


def latch_model(cell):
    """A high-transparent latch whose output follows 1 ps after its input.

    Liberty's model is zero-delay logic, which in Verilator passes a new bit through a lockup latch at the same edge
    that the receiving flop samples it. The real latch's clock-to-output delay holds the old bit past that edge."""
    return f"""module {cell}(CLK, D, Q);
  input CLK;
  input D;
  output reg Q;
  always @(CLK or D)
    if (CLK) Q <= #1 D;
endmodule
"""


def cell_models(netlist_text, work):
    """Write Verilog models of the kit cells that the netlist uses, from the slow corner's Liberty."""
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist_text, re.M)))
    own = {Path(path).stem for path in MODELS}
    latches = [cell for cell in used if re.match(r"DHLx\d_", cell)]
    wanted = [cell for cell in used if cell not in own and cell not in latches]
    libs = []
    for name in ("LVT", "RVT", "SLVT"):
        for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libs.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{name}_SS_nldm_{release}.lib.gz")
        libs.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{name}_SS_nldm_220123.lib")
    script = work / "models.ys"
    models = work / "cells.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {models}\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True)

    # Stub the taps and fill, which have no Liberty and no pins but supplies
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    missing = [cell for cell in wanted if cell not in defined]
    physical = [cell for cell in missing if re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    if len(physical) != len(missing):
        sys.exit(f"scan_shift_sim: FAIL no model for {sorted(set(missing) - set(physical))[:5]}")
    text = models.read_text()
    text += "".join(f"module {cell}();\nendmodule\n" for cell in physical)

    # Put the delayed latch model in Liberty's stead
    for cell in latches:
        text = re.sub(rf"^module {cell}\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    text += "".join(latch_model(cell) for cell in latches)
    names = re.findall(r"^module (\w+)", text, re.M)
    if len(names) != len(set(names)):
        sys.exit(f"scan_shift_sim: FAIL two models of {sorted({name for name in names if names.count(name) > 1})}")
    models.write_text(text)
    return models, wanted + latches


def bench(lengths, work, seed):
    """A bench that shifts random bits through every chain and compares scan_out with scan_in, length cycles before."""
    longest = max(lengths)
    cycles = longest + EXTRA_CYCLES
    text = f"""module scan_shift_bench;
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] history [{cycles}];
  int lengths [16] = '{{{', '.join(str(length) for length in lengths)}}};
  int errors [16];
  int checked [16];
  int failed = 0;
  int unsigned state = 32'd{seed};

  nhr_slice dut (
    .clk (clk),
    .rst_n (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #1000 clk = ~clk;

  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      scan_in = state[31:16];
      history[cycle] = scan_in;
      @(posedge clk);
      #500;
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[cycle + 1 - lengths[chain]][chain] ^ lengths[chain][0])) begin
            errors[chain]++;
          end
        end
      end
      @(negedge clk);
    end
    for (int chain = 0; chain < 16; chain++) begin
      $display("scan_shift_sim: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed != 0) $fatal(1, "scan_shift_sim: FAIL %0d chains do not shift", failed);
    $display("scan_shift_sim: PASS every chain shifts");
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_bench.sv"
    path.write_text(text)
    return path


def top_bench(lengths, work, seed):
    """A bench that flushes every top chain three times: after the phase ring's first load, after a one-pulse
    capture and after a two-pulse capture. Each flush shifts random bits in for twice the longest chain, and compares
    every bit that leaves scan_out once the chain holds only bits shifted in, with scan_in length cycles before."""
    cycles = 2 * max(lengths)
    text = f"""module scan_shift_bench;
  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] history [{cycles}];
  int lengths [8] = '{{{', '.join(str(length) for length in lengths)}}};
  int errors [3][8];
  int checked [3][8];
  string rounds [3] = '{{"after the ring's first load", "after a one-pulse capture", "after a two-pulse capture"}};
  int failed = 0;
  int unsigned state = 32'd{seed};

  nhr_top dut (
    .clk (clk),
    .rst_n (1'b1),
    .pclk (1'b0),
    .presetn (1'b1),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Pulse the tester clock once, 0.625 ns high in 1.25 ns
  task automatic pulse();
    #625 clk = 1'b1;
    #625 clk = 1'b0;
  endtask

  // Capture with every gate open, which also loads phase 0 into the ring
  task automatic capture(int pulses);
    scan_en = 1'b0;
    repeat (pulses) pulse();
  endtask

  // Shift one bit a chain through all four phases per cycle, and compare what leaves
  task automatic flush(int round);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      scan_in = state[31:24];
      history[cycle] = scan_in;
      repeat (4) pulse();
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          checked[round][chain]++;
          if (scan_out[chain] !== (history[cycle + 1 - lengths[chain]][chain] ^ lengths[chain][0])) begin
            errors[round][chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    capture(1);
    flush(0);
    capture(1);
    flush(1);
    capture(2);
    flush(2);
    for (int round = 0; round < 3; round++) begin
      for (int chain = 0; chain < 8; chain++) begin
        $display("scan_shift_sim: chain %0d %s, %0d flops, %0d bits compared, %0d wrong", chain, rounds[round],
                 lengths[chain], checked[round][chain], errors[round][chain]);
        if (errors[round][chain] != 0 || checked[round][chain] == 0) failed++;
      end
    end
    if (failed != 0) $fatal(1, "scan_shift_sim: FAIL %0d chain flushes do not shift", failed);
    $display("scan_shift_sim: PASS every chain shifts in all three flushes");
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_bench.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("--work", default="build/slice_scratch/scan_shift_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--case", help="a bad input from tests/cases, applied to a copy of the netlist")
    parser.add_argument("--slice-netlist", help="the slice's netlist, which makes the first netlist the top's")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_text = Path(args.netlist).read_text()
    netlist = Path(args.netlist)
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        netlist_text = case.apply(netlist_text)
        netlist = work / "case_netlist.v"
        netlist.write_text(netlist_text)
        log(f"case {args.case} applied to {netlist}")

    # Model the cells
    netlists = [netlist]
    if args.slice_netlist:
        netlists.append(Path(args.slice_netlist))
        netlist_text += Path(args.slice_netlist).read_text()
        lengths = read_top_lengths(args.chain_map)
        log(f"{sum(lengths)} flops on {TOP_CHAINS} top chains of {min(lengths)} to {max(lengths)}, "
            f"with the slices from {args.slice_netlist}")
    else:
        lengths = read_lengths(args.chain_map)
        log(f"{sum(lengths)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")
    models, used = cell_models(netlist_text, work)
    log(f"{len(used)} kit cells modelled in {models}")

    # Build the bench with Verilator
    top = top_bench(lengths, work, args.seed) if args.slice_netlist else bench(lengths, work, args.seed)
    log("building with Verilator")
    started = time.monotonic()
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(work / "obj"),
         "--top-module", "scan_shift_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
         "-Wno-MULTIDRIVEN", "-O1", str(models), *[str(ROOT / path) for path in MODELS], *map(str, netlists), str(top),
         "-o", "scan_shift_bench"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "verilator.log").write_text(build.stdout)
    if build.returncode:
        print(build.stdout[-3000:])
        sys.exit("scan_shift_sim: FAIL the netlist did not build")
    log(f"built in {time.monotonic() - started:.0f} s")

    # Shift
    log("shifting")
    started = time.monotonic()
    run = subprocess.run([str(work / "obj" / "scan_shift_bench")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True)
    log(f"shifted in {time.monotonic() - started:.0f} s")
    print(run.stdout.rstrip())
    if run.returncode or "scan_shift_sim: PASS" not in run.stdout:
        sys.exit("scan_shift_sim: FAIL")


if __name__ == "__main__":
    main()
