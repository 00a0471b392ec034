#!/usr/bin/env python3
"""Four-state reset simulation of the top and the slice netlist"""

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
from scan_shift_sim import MODELS, cell_models  # noqa: E402

TOP_CONTROLS = ["pipe_req_ready", "pipe_rsp_valid", "tbl_req_valid", "upd_ready", "apb_pready", "apb_pslverr"]
SLICE_CONTROLS = ["lkp_valid", "lkp_ready", "rsp_valid", "rsp_ready", "walk_valid", "walk_ready", "cmd_valid",
                  "cmd_credit", "cmd_done", "cmd_flushed"]
SLICES = 8

# Cycles of clk for each step
POWER_UP_RESET = 64
CORE_RESET = 32
APB_RESET = 64
IDLE = 200


def log(text):
    print(f"reset_xsim: {text}", flush=True)


def fail(text):
    sys.exit(f"reset_xsim: FAIL {text}")


CHECK_TASK = """
  int cycle = 0;
  int checks = 0;
  int unknown = 0;
  int errors = 0;
  int slot;
  bit was_unknown [1024];
  bit checking = 1'b0;

  // Count a control signal that is not 0 or 1, and name it when it turns unknown
  task automatic check(input string name, input logic bits);
    checks++;
    slot++;
    if (bits !== 1'b0 && bits !== 1'b1) begin
      unknown++;
      if (!was_unknown[slot]) $display("reset_xsim: %s unknown from cycle %0d", name, cycle);
      was_unknown[slot] = 1'b1;
    end else begin
      was_unknown[slot] = 1'b0;
    end
  endtask
"""

FINISH_TASK = """
  task automatic finish(input string level);
    $display("reset_xsim: %s, %0d checks over %0d cycles, %0d unknown", level, checks, cycle, unknown);
    if (unknown != 0 || errors != 0 || checks == 0) $fatal(1, "reset_xsim: FAIL %s", level);
    $display("reset_xsim: PASS %s", level);
    $finish;
  endtask
"""


def top_bench(work):
    """The RTL of nhr_top, idle after a power-up reset, then a core reset alone and an APB reset alone."""
    slice_checks = "\n".join(f"      check(\"u_slice{index}.{port}\", dut.u_slice{index}.{port});"
                             for index in range(SLICES) for port in SLICE_CONTROLS)
    top_checks = "\n".join(f"      check(\"{port}\", ^{port});" for port in TOP_CONTROLS)
    text = f"""module reset_xsim_bench;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;
  logic [7:0]   pipe_req_valid = '0;
  logic [7:0]   pipe_req_ready;
  logic [255:0] pipe_req_head = 'x;
  logic [127:0] pipe_req_tag = 'x;
  logic [7:0]   pipe_rsp_valid;
  logic [7:0]   pipe_rsp_ready = '1;
  logic [127:0] pipe_rsp_tag;
  logic [31:0]  pipe_rsp_status;
  logic [479:0] pipe_rsp_result;
  logic         tbl_req_valid;
  logic [31:0]  tbl_req_addr;
  logic         tbl_credit = 1'b0;
  logic         tbl_rsp_valid = 1'b0;
  logic [63:0]  tbl_rsp_data = 'x;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [63:0]  upd_data = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 'x;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  status;

  nhr_top dut (.*);

  // Run pclk at a tenth of clk, off its edges
  always #500 clk = ~clk;

  initial begin
    #1700;
    forever #5000 pclk = ~pclk;
  end
{CHECK_TASK}
  // Check at every falling edge of clk once the power-up reset has ended
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      slot = 0;
{top_checks}
{slice_checks}
    end
  end

  // Grant the table memory's 32 credits from 40 cycles after rst_n rises
  task automatic grant_credits();
    repeat (40) @(negedge clk);
    tbl_credit = 1'b1;
    repeat (32) @(negedge clk);
    tbl_credit = 1'b0;
  endtask

  // Read STATUS until bit 0 falls
  task automatic wait_core_ready();
    status = 32'd1;
    for (int poll = 0; poll < 40 && status[0] !== 1'b0; poll++) begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = 12'h004;
      @(negedge pclk);
      apb_penable = 1'b1;
      do @(posedge pclk); while (apb_pready !== 1'b1);
      status = apb_prdata;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 'x;
      apb_paddr = 'x;
    end
    if (status[0] !== 1'b0) begin
      $display("reset_xsim: STATUS bit 0 did not fall");
      errors++;
    end
  endtask
{FINISH_TASK}
  initial begin
    $display("reset_xsim: nhr_top RTL, power-up reset for {POWER_UP_RESET} cycles");
    repeat ({POWER_UP_RESET}) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    fork
      grant_credits();
      wait_core_ready();
    join
    repeat ({IDLE}) @(negedge clk);

    $display("reset_xsim: core reset alone at cycle %0d", cycle);
    rst_n = 1'b0;
    repeat ({CORE_RESET}) @(negedge clk);
    rst_n = 1'b1;
    fork
      grant_credits();
      wait_core_ready();
    join
    repeat ({IDLE}) @(negedge clk);

    $display("reset_xsim: APB reset alone at cycle %0d", cycle);
    presetn = 1'b0;
    repeat ({APB_RESET}) @(negedge clk);
    presetn = 1'b1;
    wait_core_ready();
    repeat ({IDLE}) @(negedge clk);
    finish("nhr_top RTL");
  end
endmodule
"""
    path = work / "reset_xsim_top.sv"
    path.write_text(text)
    return path


def netlist_ports(netlist_text, module):
    match = re.search(rf"^module {module}\b.*?^endmodule", netlist_text, re.M | re.S)
    if not match:
        fail(f"the netlist has no module {module}")
    return [(direction, int(high) - int(low) + 1 if high else 1, name)
            for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                         match.group(0), re.M)]


def slice_bench(netlist_text, work):
    """The slice netlist, idle after a reset, then a second reset."""
    ports = netlist_ports(netlist_text, "nhr_slice")
    idle = {"clk": "1'b0", "rst_n": "1'b0", "scan_en": "1'b0", "lkp_valid": "1'b0", "rsp_ready": "1'b1",
            "walk_ready": "1'b1", "cmd_valid": "1'b0"}
    declarations = []
    for direction, width, name in ports:
        value = idle.get(name, "'x") if direction == "input" else None
        declarations.append(f"  logic [{width - 1}:0] {name}{' = ' + value if value else ''};")
    names = [name for _, _, name in ports]
    missing = [port for port in SLICE_CONTROLS if port not in names]
    if missing:
        fail(f"the slice netlist has no port {missing[0]}")
    checks = "\n".join(f"      check(\"{port}\", ^{port});" for port in SLICE_CONTROLS)
    text = f"""module reset_xsim_bench;
{chr(10).join(declarations)}

  nhr_slice dut (.*);

  always #500 clk = ~clk;
{CHECK_TASK}
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      slot = 0;
{checks}
    end
  end
{FINISH_TASK}
  initial begin
    $display("reset_xsim: nhr_slice netlist, reset for {POWER_UP_RESET} cycles");
    repeat ({POWER_UP_RESET}) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat ({IDLE}) @(negedge clk);

    $display("reset_xsim: second reset at cycle %0d", cycle);
    rst_n = 1'b0;
    repeat ({CORE_RESET}) @(negedge clk);
    rst_n = 1'b1;
    repeat ({IDLE}) @(negedge clk);
    finish("nhr_slice netlist");
  end
endmodule
"""
    path = work / "reset_xsim_slice.sv"
    path.write_text(text)
    return path


def run_icarus(name, sources, top, work):
    """Compile and run one bench, and return whether it passed."""
    binary = work / f"{name}.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xsim_bench",
                            *[str(path) for path in sources], str(top)],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / f"{name}_iverilog.log").write_text(build.stdout)
    if build.returncode:
        print(build.stdout[-3000:])
        fail(f"{name} did not compile")
    run = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / f"{name}.log").write_text(run.stdout)
    print("\n".join(line for line in run.stdout.splitlines() if line.startswith("reset_xsim")), flush=True)
    return run.returncode == 0 and "reset_xsim: PASS" in run.stdout


def rtl_copy(work, case):
    """The RTL files, copied with the bad case applied to one of them."""
    files = sorted((ROOT / "rtl" / "common").glob("*.sv"))
    files.sort(key=lambda path: path.name != "nhr_pkg.sv")
    files += sorted((ROOT / "rtl" / "slice").glob("*.sv")) + sorted((ROOT / "rtl" / "top").glob("*.sv"))
    files += sorted((ROOT / "rtl" / "models").glob("*.sv"))
    if not case:
        return files
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    copied = []
    changed = 0
    for path in files:
        text = path.read_text()
        if path.relative_to(ROOT).as_posix() == case.FILE:
            edited = case.apply(text)
            if edited == text:
                fail(f"the case left {case.FILE} unchanged")
            text = edited
            changed += 1
        (copy / path.name).write_text(text)
        copied.append(copy / path.name)
    if changed != 1:
        fail(f"the case names {case.FILE}, which is not an RTL file")
    return copied


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset, in four-state simulation.")
    parser.add_argument("--slice-netlist", help="also run this slice netlist with the kit's cell models")
    parser.add_argument("--work", default="build/reset_xsim")
    parser.add_argument("--case", help="a bad input from tests/cases: an RTL edit, or a netlist edit for the slice netlist")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rtl_case = None
    netlist_case = None
    if args.case:
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        if hasattr(case, "FILE"):
            rtl_case = case
            log(f"case {args.case} applied to a copy of {case.FILE}")
        elif args.slice_netlist:
            netlist_case = case
            log(f"case {args.case} applied to a copy of {args.slice_netlist}")
        else:
            fail(f"{args.case} edits a netlist, so it needs --slice-netlist")

    # Simulate the top's RTL
    log(f"checking {', '.join(TOP_CONTROLS)} and {', '.join(SLICE_CONTROLS)} of each slice")
    passed = run_icarus("top", rtl_copy(work, rtl_case), top_bench(work), work)

    # Simulate the slice netlist
    if args.slice_netlist:
        netlist = Path(args.slice_netlist)
        if not netlist.exists():
            fail(f"no netlist {netlist}")
        netlist_text = netlist.read_text()
        if netlist_case:
            netlist_text = netlist_case.apply(netlist_text)
            netlist = work / "case_netlist.v"
            netlist.write_text(netlist_text)
        models, used = cell_models(netlist_text, work)
        log(f"{len(used)} kit cells of {netlist} modelled from Liberty")
        sources = [models, *[ROOT / path for path in MODELS], netlist]
        passed = run_icarus("slice", sources, slice_bench(netlist_text, work), work) and passed

    if not passed:
        fail("a control signal is unknown after reset, or a bench did not finish")
    log("PASS")


if __name__ == "__main__":
    main()
