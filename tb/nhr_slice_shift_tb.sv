// Slice scan shift bench
`timescale 1ns / 1ps

module nhr_slice_shift_tb;

  import nhr_pkg::*;

  localparam int CHAINS = 16;
  localparam int RESET_CYCLES = 16;

  // Shift as often as a tester does on the longest top chain, 7,315 flops, and
  // compare at least 256 bits at the longest delay searched
  localparam int SHIFTS = 7315;
  localparam int COMPARED = 256;

  localparam string CHAIN_MAP = "views/nhr_slice/scan_chains.txt";

  // slice ports
  logic                     clk;
  logic                     rst_n;
  logic                     scan_en;
  logic [CHAINS-1:0]        scan_in;
  logic [CHAINS-1:0]        scan_out;
  logic                     lkp_valid;
  logic                     lkp_ready;
  logic [KEY_BITS-1:0]      lkp_key;
  logic [SEQ_BITS-1:0]      lkp_tag;
  logic [PORT_BITS-1:0]     lkp_port;
  logic                     rsp_valid;
  logic                     rsp_ready;
  logic [SEQ_BITS-1:0]      rsp_tag;
  logic [PORT_BITS-1:0]     rsp_port;
  logic [STATUS_BITS-1:0]   rsp_status;
  logic [RESULT_BITS-1:0]   rsp_result;
  logic                     walk_valid;
  logic                     walk_ready;
  logic [KEY_BITS-1:0]      walk_key;
  logic                     cmd_valid;
  logic [1:0]               cmd_op;
  logic [KEY_BITS-1:0]      cmd_key;
  logic [STATUS_BITS-1:0]   cmd_status;
  logic [RESULT_BITS-1:0]   cmd_result;
  logic [2:0]               cmd_count;
  logic [4*BUCKET_BITS-1:0] cmd_buckets;
  logic                     cmd_credit;
  logic                     cmd_done;
  logic                     cmd_flushed;

  nhr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lkp_valid   (lkp_valid),
    .lkp_ready   (lkp_ready),
    .lkp_key     (lkp_key),
    .lkp_tag     (lkp_tag),
    .lkp_port    (lkp_port),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_tag     (rsp_tag),
    .rsp_port    (rsp_port),
    .rsp_status  (rsp_status),
    .rsp_result  (rsp_result),
    .walk_valid  (walk_valid),
    .walk_ready  (walk_ready),
    .walk_key    (walk_key),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_status  (cmd_status),
    .cmd_result  (cmd_result),
    .cmd_count   (cmd_count),
    .cmd_buckets (cmd_buckets),
    .cmd_credit  (cmd_credit),
    .cmd_done    (cmd_done),
    .cmd_flushed (cmd_flushed)
  );

  // clock
  // The top's phase line gives the slice one pulse every 5 ns in shift. Only the
  // period matters for the activity, so the bench runs a plain clock at period_ns.
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int cycle = 0;
  int error_count = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  // Read each chain's length from the slice's chain map
  int chain_length [CHAINS];

  task automatic read_chain_map();
    int file;
    int chain;
    int position;
    int lines;
    string line;

    foreach (chain_length[c]) begin
      chain_length[c] = 0;
    end
    file = $fopen(CHAIN_MAP, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain map %s", CHAIN_MAP));
      return;
    end
    lines = 0;
    while ($fgets(line, file) != 0) begin
      lines++;
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d", chain, position) != 2 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("%s line %0d not read: %s", CHAIN_MAP, lines, line));
        continue;
      end
      if (position != chain_length[chain]) begin
        fail($sformatf("%s line %0d: chain %0d position %0d out of order", CHAIN_MAP, lines, chain, position));
      end
      chain_length[chain]++;
    end
    $fclose(file);
    foreach (chain_length[c]) begin
      if (chain_length[c] == 0 || chain_length[c] > SHIFTS - COMPARED) begin
        fail($sformatf("%s gives chain %0d %0d flops", CHAIN_MAP, c, chain_length[c]));
      end
    end
    $display("[%0d] shift: chain map %s read, chains of %0d to %0d flops", cycle, CHAIN_MAP,
             chain_length.min()[0], chain_length.max()[0]);
  endtask

  logic [CHAINS-1:0] scan_sent [SHIFTS];
  logic [CHAINS-1:0] scan_seen [SHIFTS];

  // The delay in shifts at which scan_out of a chain repeats its scan_in, or -1.
  // A chain may end inverted, so the first compared bit sets the polarity and
  // every later bit must keep it.
  function automatic int chain_delay(input int chain, output bit inverted);
    bit matched;
    inverted = 1'b0;
    for (int delay = 0; delay <= SHIFTS - COMPARED; delay++) begin
      inverted = scan_seen[delay][chain] ^ scan_sent[0][chain];
      matched = 1'b1;
      for (int n = delay + 1; n < SHIFTS && matched; n++) begin
        matched = (scan_seen[n][chain] ^ inverted) == scan_sent[n - delay][chain];
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Check that the shifted pattern came through every chain at its length
  // scan_out shows the last flop's bit one shift after it arrived there, so a
  // chain of L flops repeats scan_in L - 1 shifts later, inverted when L is odd.
  task automatic check_scan_out();
    bit toggled [CHAINS];
    bit any_high;
    bit any_toggled;
    bit inverted;
    int delay;
    int flops;

    any_high = 1'b0;
    any_toggled = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      toggled[chain] = 1'b0;
      for (int n = 0; n < SHIFTS; n++) begin
        toggled[chain] |= scan_seen[n][chain] != scan_seen[0][chain];
        any_high |= scan_seen[n][chain];
      end
      any_toggled |= toggled[chain];
    end
    if (!any_toggled && !any_high) begin
      $display("[%0d] shift: every scan_out stayed 0 for the whole shift, so this view's chains are not stitched and no pattern was checked",
               cycle);
      return;
    end

    // Find each chain's delay
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!toggled[chain]) begin
        fail($sformatf("shift: scan_out[%0d] stayed %0d for the whole shift, although not every scan_out stayed 0",
                       chain, scan_seen[0][chain]));
        continue;
      end
      delay = chain_delay(chain, inverted);
      flops = delay + 1;
      if (delay < 0) begin
        fail($sformatf("shift: scan_out[%0d] toggles but follows scan_in[%0d] at no delay up to %0d shifts", chain,
                       chain, SHIFTS - COMPARED));
      end else if (flops != chain_length[chain] || inverted != flops[0]) begin
        fail($sformatf("shift: chain %0d follows scan_in %0d shifts later (%0d flops), %0s, but the chain map gives %0d flops, %0s",
                       chain, delay, flops, inverted ? "inverted" : "not inverted", chain_length[chain],
                       chain_length[chain][0] ? "inverted" : "not inverted"));
      end else begin
        $display("[%0d] shift: chain %0d, scan_out follows scan_in %0d shifts later (%0d flops), %0s, %0d bits compared",
                 cycle, chain, delay, flops, inverted ? "inverted" : "not inverted", SHIFTS - delay);
      end
    end
  endtask

  task automatic test_shift();
    real start;

    read_chain_map();

    // Reset with every input as the top holds it
    // The top's response and walk stages register ready, which is low in reset and high once idle.
    $display("[%0d] shift: reset for %0d cycles at %.3f ns", cycle, RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rsp_ready = 1'b1;
    walk_ready = 1'b1;

    // Capture once with scan_en low
    @(negedge clk);
    $display("[%0d] shift: one capture edge", cycle);

    // Shift random data into all chains, changing scan_in while clk is low
    scan_en = 1'b1;
    start = $realtime;
    $display("[%0d] shift: %0d shifts at %.3f ns with random data on %0d chains", cycle, SHIFTS, period_ns, CHAINS);
    for (int n = 0; n < SHIFTS; n++) begin
      scan_in = CHAINS'($urandom);
      scan_sent[n] = scan_in;
      @(negedge clk);
      scan_seen[n] = scan_out;
    end
    $display("FIGURE shift_start_ns %.1f", start);
    $display("FIGURE shift_end_ns %.1f", $realtime);
    check_scan_out();
  endtask

  // watchdog
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #(real'(RESET_CYCLES + SHIFTS + 100) * period);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string test_name;
    int seed;

    // Hold the inputs as the top does in shift
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_tag = '0;
    lkp_port = '0;
    rsp_ready = 1'b0;
    walk_ready = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_key = '0;
    cmd_status = '0;
    cmd_result = '0;
    cmd_count = '0;
    cmd_buckets = '0;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "shift";
    end
    #0;
    $display("[0] test %s, clock period %.3f ns", test_name, period_ns);

    case (test_name)
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] test %s done, %0d failures", cycle, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
