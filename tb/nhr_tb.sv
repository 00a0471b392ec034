// Resolver top-level testbench
`timescale 1ns / 1ps

module nhr_tb;

  import nhr_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4E485231;

  // longest wait for pipe_req_ready when every port sends one slice a request each cycle
  localparam int FAIR_WAIT = 32;

  // Ready pulses come one more cycle apart than the crossbar's slice priority takes to rotate, so
  // successive pulses meet successive priority orders.
  localparam int PULSE_PERIOD = 9;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TABLE_BASE = 12'h010;
  localparam logic [11:0] REG_FLUSH = 12'h014;
  localparam logic [11:0] REG_LAST_UPDATE = 12'h018;
  localparam logic [11:0] REG_LOOKUPS = 12'h020;
  localparam logic [11:0] REG_MISSES = 12'h024;
  localparam logic [11:0] REG_WALKS = 12'h028;
  localparam logic [11:0] REG_UPDATES = 12'h02C;
  localparam logic [11:0] REG_FLUSHES = 12'h030;
  localparam logic [11:0] REG_WALK_ERRORS = 12'h034;
  localparam logic [11:0] REG_WALK_PEAK = 12'h038;

  // resolver ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [7:0]   pipe_req_valid;
  logic [7:0]   pipe_req_ready;
  logic [255:0] pipe_req_head;
  logic [127:0] pipe_req_tag;
  logic [7:0]   pipe_rsp_valid;
  logic [7:0]   pipe_rsp_ready;
  logic [127:0] pipe_rsp_tag;
  logic [31:0]  pipe_rsp_status;
  logic [479:0] pipe_rsp_result;
  logic         upd_valid;
  logic         upd_ready;
  logic [63:0]  upd_data;
  logic         tbl_req_valid;
  logic [31:0]  tbl_req_addr;
  logic         tbl_credit;
  logic         tbl_rsp_valid;
  logic [63:0]  tbl_rsp_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  nhr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pipe_req_valid  (pipe_req_valid),
    .pipe_req_ready  (pipe_req_ready),
    .pipe_req_head   (pipe_req_head),
    .pipe_req_tag    (pipe_req_tag),
    .pipe_rsp_valid  (pipe_rsp_valid),
    .pipe_rsp_ready  (pipe_rsp_ready),
    .pipe_rsp_tag    (pipe_rsp_tag),
    .pipe_rsp_status (pipe_rsp_status),
    .pipe_rsp_result (pipe_rsp_result),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_data        (upd_data),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req_addr    (tbl_req_addr),
    .tbl_credit      (tbl_credit),
    .tbl_rsp_valid   (tbl_rsp_valid),
    .tbl_rsp_data    (tbl_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  bit table_active = '0;

  nhr_tb_table table_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (table_active),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_addr  (tbl_req_addr),
    .tbl_credit    (tbl_credit),
    .tbl_rsp_valid (tbl_rsp_valid),
    .tbl_rsp_data  (tbl_rsp_data)
  );

  // clocks
  real period_ns = 1.0;
  real clk_half_ns = 0.5;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // The APB clock starts at an offset that no multiple of the core period meets.
  // It stops low while pclk_running is clear.
  bit pclk_running = 1'b1;

  initial begin
    pclk = 1'b0;
    #3.37;
    forever begin
      #5.0;
      if (pclk_running || pclk) begin
        pclk = ~pclk;
      end
    end
  end

  // The bench's APB master runs on pclk, and on the falling edge of clk while pclk is stopped.
  logic apb_master_clk;

  always_comb begin
    apb_master_clk = pclk_running ? pclk : ~clk;
  end

  // traffic settings
  typedef enum int {
    GEN_NONE,
    GEN_ROTATE,
    GEN_SLICE,
    GEN_RANDOM,
    GEN_WORKLOAD,
    GEN_FIXED
  } generator_t;

  typedef enum int {
    READY_ON,
    READY_RANDOM,
    READY_OFF,
    READY_PULSE
  } ready_mode_t;

  generator_t port_mode [PORTS] = '{default: GEN_NONE};
  int port_slice [PORTS] = '{default: 0};
  int port_rate [PORTS] = '{default: 0};
  logic [31:0] port_fixed [PORTS] = '{default: 0};
  logic [31:0] port_list [PORTS][$];
  int hot_index [PORTS][SLICES] = '{default: '{default: 0}};
  logic [15:0] next_tag [PORTS] = '{default: 0};
  ready_mode_t ready_mode [PORTS] = '{default: READY_ON};
  int ready_timer [PORTS] = '{default: 0};
  int cold_permille = '0;
  bit traffic_on = '0;
  bit checking = '0;

  // heads by home slice
  logic [31:0] hot [SLICES][$];
  logic [31:0] cold [SLICES][$];

  // requests taken and the longest wait for ready, by port
  longint port_accepted [PORTS] = '{default: 0};
  int port_wait [PORTS] = '{default: 0};
  int port_wait_most [PORTS] = '{default: 0};

  // heads in the order one port's responses leave, kept while order_port names it
  int order_port = -1;
  logic [31:0] order_heads [$];
  longint order_last_cycle = '0;

  bit held_valid [PORTS] = '{default: 0};
  longint shown_at [PORTS] = '{default: 0};
  logic [15:0] held_tag [PORTS] = '{default: 0};
  logic [3:0] held_status [PORTS] = '{default: 0};
  logic [59:0] held_result [PORTS] = '{default: 0};

  // update port, as table management drives it
  logic [31:0] update_jobs [$];
  bit update_busy = '0;
  logic [31:0] update_seq = '0;
  logic [31:0] update_element = '0;
  int unsigned update_write_version = '0;
  int unsigned acked_version = '0;
  int update_acks = '0;
  logic [31:0] last_acked_seq = '0;
  longint update_sent_cycle = '0;
  longint last_ack_cycle = '0;
  int max_update_latency = '0;
  int update_period = '0;
  logic [31:0] update_pool [$];

  // core reset watch
  int core_low_edges = '0;
  longint core_fall_cycle = '0;
  bit awaiting_ready = '0;
  bit release_pending = '0;
  int ready_low_run = '0;
  longint first_ready_cycle = '0;
  bit update_waiting_at_first_ready = '0;

  // counter bases at the last core reset
  longint base_accepted = '0;
  longint base_misses = '0;
  int base_head_reads = '0;
  int base_acks = '0;

  // waits of the test sequence
  bit quiet_wanted = 1'b0;
  string quiet_name;
  longint quiet_deadline = '0;
  int quiet_limit = '0;
  event quiet_reached;
  bit ack_wanted = 1'b0;
  int ack_target = '0;
  longint ack_deadline = '0;
  event ack_reached;

  // APB master state
  int apb_phase = 0;
  int apb_waited = 0;
  bit apb_requested = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;
  event apb_done;

  // APB reset watch
  int apb_low_edges = '0;

  string test_name;

  function automatic logic [31:0] pick(ref logic [31:0] pool [$]);
    return pool[$urandom_range(pool.size() - 1, 0)];
  endfunction

  function automatic void fill_hot(input int per_slice, input int set);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < per_slice; i++) begin
        hot[s].push_back(chains.make_head(s, chains.pick_depth(), set));
      end
    end
  endfunction

  function automatic void fill_cold(input int per_slice);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < per_slice; i++) begin
        cold[s].push_back(chains.make_head(s, chains.pick_depth(), -1));
      end
    end
  endfunction

  // choose a port's next head
  function automatic bit choose_head(input int port, output logic [31:0] head);
    int slice;
    int index;
    head = '0;
    if (port_list[port].size() > 0) begin
      head = port_list[port].pop_front();
      return 1'b1;
    end
    if (port_mode[port] == GEN_NONE || $urandom_range(99, 0) >= port_rate[port]) begin
      return 1'b0;
    end
    slice = int'((longint'(port) + cycle) % SLICES);
    case (port_mode[port])
      GEN_FIXED: begin
        head = port_fixed[port];
        return 1'b1;
      end
      GEN_SLICE: slice = port_slice[port];
      GEN_RANDOM: slice = $urandom_range(SLICES - 1, 0);
      GEN_WORKLOAD: begin
        if ($urandom_range(999, 0) < cold_permille && cold[slice].size() > 0) begin
          head = cold[slice].pop_front();
          return 1'b1;
        end
      end
      default: ;
    endcase
    if (hot[slice].size() == 0) begin
      return 1'b0;
    end
    if (port_mode[port] == GEN_RANDOM || port_mode[port] == GEN_WORKLOAD) begin
      head = hot[slice][$urandom_range(hot[slice].size() - 1, 0)];
    end else begin
      index = hot_index[port][slice] % hot[slice].size();
      hot_index[port][slice] = index + 1;
      head = hot[slice][index];
    end
    return 1'b1;
  endfunction

  // take responses, and hold a stalled one to its word
  task automatic take_responses();
    logic [15:0] tag;
    logic [3:0] status;
    logic [59:0] result;
    for (int p = 0; p < PORTS; p++) begin
      tag = pipe_rsp_tag[16*p +: 16];
      status = pipe_rsp_status[4*p +: 4];
      result = pipe_rsp_result[60*p +: 60];
      if (held_valid[p] && rst_n) begin
        if (!pipe_rsp_valid[p] || tag != held_tag[p] || status != held_status[p] || result != held_result[p]) begin
          fail($sformatf("port %0d: stalled response tag %04h changed or withdrew before pipe_rsp_ready",
                         p, held_tag[p]));
        end
      end
      if (!held_valid[p]) begin
        shown_at[p] = cycle;
      end
      if (pipe_rsp_valid[p] && pipe_rsp_ready[p]) begin
        if (p == order_port) begin
          order_heads.push_back(board.head_of(p, tag));
          order_last_cycle = cycle;
        end
        board.respond(p, tag, status, result, shown_at[p], cycle);
      end
      held_valid[p] = pipe_rsp_valid[p] && !pipe_rsp_ready[p] && rst_n;
      held_tag[p] = tag;
      held_status[p] = status;
      held_result[p] = result;
    end
  endtask

  // record accepted requests
  task automatic take_requests();
    for (int p = 0; p < PORTS; p++) begin
      if (pipe_req_valid[p] && pipe_req_ready[p]) begin
        board.accept(p, pipe_req_tag[16*p +: 16], pipe_req_head[32*p +: 32], cycle, acked_version);
        port_accepted[p]++;
        port_wait[p] = 0;
      end else if (pipe_req_valid[p]) begin
        port_wait[p]++;
        if (port_wait[p] > port_wait_most[p]) begin
          port_wait_most[p] = port_wait[p];
        end
      end
    end
  endtask

  // drop what a core reset loses, once rst_n rises
  task automatic core_reset_released();
    board.purge();
    chains.forget_walks(-1);
    base_accepted = board.accepted_total;
    base_misses = board.status_count[MISS];
    base_head_reads = chains.head_read_count;
    base_acks = update_acks;
    update_waiting_at_first_ready = 1'b0;
  endtask

  // The purge waits out the reset slack, because a short pulse acts after rst_n has risen again.
  task automatic watch_core_reset();
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_fall_cycle = cycle;
        awaiting_ready = 1'b1;
        release_pending = 1'b1;
      end
      core_low_edges++;
    end else begin
      core_low_edges = 0;
      if (release_pending && cycle > core_fall_cycle + RESET_SLACK) begin
        release_pending = 1'b0;
        core_reset_released();
      end
    end

    // no transfer while the core is in reset
    if (core_low_edges > RESET_SLACK) begin
      if (pipe_req_ready != '0) begin
        fail($sformatf("pipe_req_ready %02h high while rst_n is low", pipe_req_ready));
      end
      if (upd_ready) begin
        fail("upd_ready high while rst_n is low");
      end
    end

    // reset stretched to 16 cycles or more
    if (pipe_req_ready == '0) begin
      ready_low_run++;
    end else begin
      if (awaiting_ready && rst_n && cycle > core_fall_cycle + RESET_SLACK) begin
        awaiting_ready = 1'b0;
        first_ready_cycle = cycle;
        update_waiting_at_first_ready = upd_valid;
        if (ready_low_run < 16) begin
          fail($sformatf("pipe_req_ready low for only %0d cycles around a core reset, at least 16 expected",
                         ready_low_run));
        end
      end
      ready_low_run = 0;
    end
  endtask

  // table management: write the table, then raise upd_valid until upd_ready
  task automatic run_updates();
    logic [31:0] element;
    int latency;

    if (upd_ready && !upd_valid && rst_n) begin
      fail("upd_ready high with no update pending");
    end
    if (update_busy && upd_valid && upd_ready) begin
      update_busy = 1'b0;
      update_acks++;
      acked_version = update_write_version;
      last_acked_seq = update_seq;
      last_ack_cycle = cycle;
      latency = int'(cycle - update_sent_cycle);
      if (latency > max_update_latency) begin
        max_update_latency = latency;
      end
      upd_valid <= 1'b0;
      return;
    end
    if (update_busy) begin
      return;
    end

    // start the next update
    if (update_jobs.size() == 0 && update_period > 0 && update_pool.size() > 0 && cycle % update_period == 0) begin
      update_jobs.push_back(pick(update_pool));
    end
    if (update_jobs.size() == 0) begin
      return;
    end
    element = update_jobs.pop_front();
    update_write_version = chains.write(element, bumped(chains.current_word(element)));
    update_seq++;
    update_element = element;
    update_busy = 1'b1;
    update_sent_cycle = cycle;
    upd_valid <= 1'b1;
    upd_data <= {update_seq, element};
  endtask

  // drive the request ports, holding each request until it is taken
  task automatic drive_requests();
    logic [31:0] head;
    for (int p = 0; p < PORTS; p++) begin
      if (!traffic_on) begin
        pipe_req_valid[p] <= 1'b0;
        continue;
      end
      if (pipe_req_valid[p] && !pipe_req_ready[p]) begin
        continue;
      end
      if (choose_head(p, head)) begin
        pipe_req_valid[p] <= 1'b1;
        pipe_req_head[32*p +: 32] <= head;
        pipe_req_tag[16*p +: 16] <= next_tag[p];
        next_tag[p]++;
      end else begin
        pipe_req_valid[p] <= 1'b0;
        pipe_req_head[32*p +: 32] <= $urandom;
        pipe_req_tag[16*p +: 16] <= 16'($urandom);
      end
    end
  endtask

  // drive pipe_rsp_ready, in random stretches where asked
  task automatic drive_response_ready();
    for (int p = 0; p < PORTS; p++) begin
      case (ready_mode[p])
        READY_ON: pipe_rsp_ready[p] <= 1'b1;
        READY_OFF: pipe_rsp_ready[p] <= 1'b0;
        READY_PULSE: begin
          pipe_rsp_ready[p] <= ready_timer[p] == 0;
          ready_timer[p] = ready_timer[p] == 0 ? PULSE_PERIOD - 1 : ready_timer[p] - 1;
        end
        default: begin
          if (ready_timer[p] > 0) begin
            ready_timer[p]--;
          end else if (pipe_rsp_ready[p]) begin
            pipe_rsp_ready[p] <= 1'b0;
            ready_timer[p] = $urandom_range(40, 1);
          end else begin
            pipe_rsp_ready[p] <= 1'b1;
            ready_timer[p] = $urandom_range(60, 1);
          end
        end
      endcase
    end
  endtask

  // release the test sequence's waits
  task automatic watch_waits();
    if (quiet_wanted) begin
      if (quiet()) begin
        quiet_wanted = 1'b0;
        -> quiet_reached;
      end else if (cycle > quiet_deadline) begin
        fail($sformatf("%s: requests still without a response after %0d cycles, update pending %0d", quiet_name,
                       quiet_limit, update_busy));
        board.report();
        quiet_wanted = 1'b0;
        -> quiet_reached;
      end
    end
    if (ack_wanted) begin
      if (update_acks >= ack_target) begin
        ack_wanted = 1'b0;
        -> ack_reached;
      end else if (cycle > ack_deadline) begin
        fail($sformatf("update of element %08h never acknowledged", update_element));
        ack_wanted = 1'b0;
        -> ack_reached;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      watch_core_reset();
      take_responses();
      take_requests();
      run_updates();
    end
    watch_waits();
    drive_requests();
    drive_response_ready();
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d failures", error_count);
      $finish;
    end
  end

  // APB master, one access at a time for the test sequence
  always @(posedge apb_master_clk) begin
    case (apb_phase)
      0: begin
        if (apb_requested) begin
          apb_requested = 1'b0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_write ? apb_request_data : $urandom;
          apb_phase = 1;
        end
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waited = 0;
        apb_phase = 2;
      end
      default: begin
        apb_waited++;
        if (apb_pready || apb_waited > 200) begin
          if (!apb_pready) begin
            fail($sformatf("APB %s of %03h never completed",
                           apb_request_write ? "write" : "read", apb_request_address));
          end
          apb_read_data = apb_prdata;
          apb_error = apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'b0;
          apb_phase = 0;
          -> apb_done;
        end
      end
    endcase
  end

  // no APB transfer while presetn holds the port
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end
    if (checking && apb_low_edges > 3 && apb_pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

  // APB accesses of the test sequence

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requested = 1'b1;
    @(apb_done);
    read_data = apb_read_data;
    error = apb_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h completed with PSLVERR", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write of %03h completed with PSLVERR", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string why);
    logic [31:0] data;
    bit error;
    apb_transfer(write, address, 32'($urandom), data, error);
    if (!error) begin
      fail($sformatf("APB %s of %03h (%s) completed without PSLVERR", write ? "write" : "read", address, why));
    end
  endtask

  // Poll STATUS until the APB side sees the core out of reset, because core
  // registers answer with PSLVERR until then.
  task automatic wait_core_ready();
    logic [31:0] value;
    for (int tries = 0; tries < 50; tries++) begin
      apb_read(REG_STATUS, value);
      if (value == 32'd0) begin
        return;
      end
    end
    fail($sformatf("STATUS still reads %08h long after the core reset", value));
  endtask

  // run control

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lists_empty();
    for (int p = 0; p < PORTS; p++) begin
      if (port_list[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit quiet();
    return lists_empty() && pipe_req_valid == '0 && board.pending() == 0 && !update_busy && update_jobs.size() == 0;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = GEN_NONE;
    end
    update_period = 0;
  endtask

  // wait until every request has its response and the update port is idle
  task automatic wait_quiet(input string what, input int limit);
    quiet_name = what;
    quiet_deadline = cycle + limit;
    quiet_limit = limit;
    quiet_wanted = 1'b1;
    @(quiet_reached);
    @(posedge clk);
  endtask

  task automatic wait_acks(input int count, input int limit = 4000);
    ack_target = count;
    ack_deadline = cycle + limit;
    ack_wanted = 1'b1;
    @(ack_reached);
  endtask

  task automatic send(input int port, input logic [31:0] head);
    port_list[port].push_back(head);
  endtask

  // look heads up one after another from rotating ports
  task automatic lookup_each(ref logic [31:0] heads [$], input string what);
    foreach (heads[i]) begin
      send(i % PORTS, heads[i]);
    end
    wait_quiet(what, 4000 + 40 * heads.size());
  endtask

  // look one head up and wait for its response
  task automatic lookup_one(input int port, input logic [31:0] head, input string what);
    send(port, head);
    wait_quiet(what, 2000);
  endtask

  task automatic update_now(input logic [31:0] element);
    update_jobs.push_back(element);
    wait_acks(update_acks + update_jobs.size() + int'(update_busy));
  endtask

  // update many elements one after another, and wait for every acknowledgment
  task automatic update_many(input logic [31:0] elements [$]);
    foreach (elements[i]) begin
      update_jobs.push_back(elements[i]);
    end
    wait_acks(update_acks + update_jobs.size() + int'(update_busy), 4000 + 100 * elements.size());
  endtask

  task automatic set_all_ports(input generator_t mode, input int rate);
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = mode;
      port_rate[p] = rate;
    end
  endtask

  // measure over a window of cycles that starts after a short settling time
  task automatic measure(input int settle, input int length);
    board.open_window(cycle + settle, length);
    while (cycle < board.window_end + 1) begin
      @(posedge clk);
    end
  endtask

  // power-up reset of both domains
  task automatic power_up();
    int latency;
    if ($value$plusargs("table_latency=%d", latency)) begin
      table_latency = latency;
    end
    traffic_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(RESET_SLACK);
    checking = 1'b1;
    table_active = 1'b1;
    wait_cycles(60);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    traffic_on = 1'b1;
    for (int waited = 0; pipe_req_ready != 8'hFF; waited++) begin
      @(posedge clk);
      if (waited > 400) begin
        fail($sformatf("pipe_req_ready %02h after reset", pipe_req_ready));
        break;
      end
    end
    $display("[%0d] out of reset", cycle);
  endtask

  // core reset alone, of a given length in cycles
  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // check the counters against the bench's own counts, with traffic quiet
  task automatic check_counters();
    logic [31:0] value;
    wait_core_ready();
    apb_expect(REG_LOOKUPS, 32'(board.accepted_total - base_accepted), "LOOKUPS");
    apb_expect(REG_MISSES, 32'(board.status_count[MISS] - base_misses), "MISSES");
    apb_expect(REG_UPDATES, 32'(update_acks - base_acks), "UPDATES");
    apb_expect(REG_WALKS, 32'(chains.head_read_count - base_head_reads), "WALKS");
    apb_read(REG_WALK_PEAK, value);
    if (value > 48) begin
      fail($sformatf("WALK_PEAK reads %0d, more than any walk-context count", value));
    end
  endtask

  task automatic set_table_base(input logic [31:0] base);
    wait_core_ready();
    chains.image_base = base;
    apb_write(REG_TABLE_BASE, base);
    apb_expect(REG_TABLE_BASE, base, "TABLE_BASE");
  endtask

  function automatic void print_summary();
    $display("[%0d] %0d accepted, %0d responses (%0d hit, %0d miss, %0d depth error, %0d kind error), %0d updates",
             cycle, board.accepted_total, board.responses_total, board.status_count[HIT], board.status_count[MISS],
             board.status_count[DEPTH_ERROR], board.status_count[KIND_ERROR], update_acks);
    $display("[%0d] largest latency: hit %0d, miss %0d, update %0d cycles; %0d table reads, %0d outstanding at most",
             cycle, board.max_hit_latency, board.max_miss_latency, max_update_latency, chains.table_reads,
             table_memory.peak_outstanding);
  endfunction

  // warm every hot head with one miss each
  task automatic warm_hot();
    logic [31:0] heads [$];
    longint misses;
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        heads.push_back(hot[s][i]);
      end
    end
    heads.shuffle();
    misses = board.status_count[MISS];
    $display("[%0d] warming %0d heads", cycle, heads.size());
    lookup_each(heads, "warm-up");
    if (board.status_count[MISS] - misses != heads.size()) begin
      fail($sformatf("warm-up: %0d of %0d first lookups missed", board.status_count[MISS] - misses, heads.size()));
    end
    $display("[%0d] warm", cycle);
  endtask

  function automatic longint misses_so_far();
    return board.status_count[MISS];
  endfunction

  // look heads up that must all miss, as after a reset or a flush
  task automatic lookup_all_miss(input logic [31:0] heads [$], input string what);
    longint misses;
    misses = misses_so_far();
    lookup_each(heads, what);
    if (misses_so_far() - misses != heads.size()) begin
      fail($sformatf("%s: %0d of %0d lookups missed, all expected to", what, misses_so_far() - misses, heads.size()));
    end
  endtask

  function automatic void expect_hit(input logic [31:0] head, input bit on);
    if (on) begin
      board.must_hit[head] = 1'b1;
    end else begin
      board.must_hit.delete();
    end
  endfunction

  // look heads up whose entries must all still be cached
  task automatic lookup_all_hit(input logic [31:0] heads [$], input string what);
    foreach (heads[i]) begin
      expect_hit(heads[i], 1'b1);
    end
    lookup_each(heads, what);
    expect_hit('0, 1'b0);
  endtask

  // FLUSH write with traffic quiet, counted on every slice
  task automatic flush_quiet(input string what);
    logic [31:0] value;
    apb_read(REG_FLUSHES, value);
    apb_write(REG_FLUSH, 32'd1);
    apb_expect(REG_FLUSHES, value + 32'(SLICES), $sformatf("FLUSHES after the FLUSH write of %s", what));
    chains.forget_walks(-1);
  endtask

  // Sweep population: two one-element heads in every bucket of every slice,
  // four heads to a set, so that the cache holds all of them without an eviction.
  // Copy k of bucket b sits in set b/2 + 128k, so both banks share every set.
  logic [31:0] sweep_heads [2][SLICES][512];

  function automatic void build_sweep();
    for (int b = 0; b < 512; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 2; k++) begin
          sweep_heads[k][s][b] = chains.placed_head(s, ((b >> 1) + 128 * k) % 256, b);
        end
      end
    end
  endfunction

  function automatic logic [31:0] sweep_head(input int k, input int slice, input int bucket);
    return sweep_heads[k][slice][bucket];
  endfunction

  typedef logic [31:0] head_list_t [$];

  // sweep heads of one copy in one bank, or in both banks for bank -1
  function automatic head_list_t sweep_list(input int k, input int bank);
    head_list_t heads;
    for (int b = 0; b < 512; b++) begin
      if (bank < 0 || b % 2 == bank) begin
        for (int s = 0; s < SLICES; s++) begin
          heads.push_back(sweep_head(k, s, b));
        end
      end
    end
    return heads;
  endfunction

  // one element of each bucket in a bank (-1 for both), from a rotating slice and copy
  function automatic head_list_t sweep_elements(input int bank);
    head_list_t elements;
    for (int b = 0; b < 512; b++) begin
      if (bank < 0 || b % 2 == bank) begin
        elements.push_back(sweep_head((b / SLICES) % 2, b % SLICES, b));
      end
    end
    return elements;
  endfunction

  // tests

  task automatic test_peak();
    longint misses;
    chains.build_pools(32, 16, 8);
    fill_hot(16, -2);
    power_up();
    warm_hot();

    $display("[%0d] peak: eight ports on eight different slices each cycle", cycle);
    misses = board.status_count[MISS];
    board.hit_latency_limit = 12;
    board.max_hit_latency = 0;
    set_all_ports(GEN_ROTATE, 100);
    measure(40, 2000);
    stop_traffic();
    wait_quiet("peak", 2000);
    if (board.status_count[MISS] != misses) begin
      fail($sformatf("peak: %0d misses on a warm cache", board.status_count[MISS] - misses));
    end
    print_summary();
    check_counters();
    $display("FIGURE peak_gps %.3f", board.window_rate(period_ns));
    $display("FIGURE hit_latency_cycles %0d", board.max_hit_latency);
  endtask

  task automatic test_workload();
    logic [31:0] value;
    int walks;
    int flushes;
    int updates;
    int peak;
    int heads_walked;
    int cold_total;
    int recent;
    longint responses;
    longint misses;

    // Updates change any element of the table, cached or not.
    chains.build_pools(64, 32, 16);
    fill_hot(64, -2);
    fill_cold(100);
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        update_pool.push_back(hot[s][i]);
      end
      foreach (cold[s][i]) begin
        update_pool.push_back(cold[s][i]);
      end
    end
    foreach (chains.adjacency_pool[i]) begin
      update_pool.push_back(chains.adjacency_pool[i]);
    end
    foreach (chains.ecmp_pool[i]) begin
      update_pool.push_back(chains.ecmp_pool[i]);
    end
    foreach (chains.encap_pool[i]) begin
      update_pool.push_back(chains.encap_pool[i]);
    end
    power_up();
    warm_hot();

    // Cold heads are mixed in to hold the misses near 3%, on top of the refills that updates cause.
    $display("[%0d] workload: every port at full rate, 3%% misses, one update every 64 cycles", cycle);
    cold_permille = 15;
    set_all_ports(GEN_WORKLOAD, 100);
    update_period = 64;
    wait_cycles(100);
    board.open_window(cycle, 3200);
    cold_total = 0;
    responses = 0;
    misses = 0;
    while (cycle < board.window_end + 1) begin
      wait_cycles(128);
      recent = board.window_responses == responses ? 0 :
               int'(1000 * (board.window_misses - misses) / (board.window_responses - responses));
      responses = board.window_responses;
      misses = board.window_misses;
      cold_permille += (30 - recent) / 2;
      cold_permille = cold_permille < 0 ? 0 : cold_permille > 80 ? 80 : cold_permille;
      cold_total += cold_permille;
      if (cycle % 1024 < 128) begin
        $display("[%0d] workload: %0d responses, %.2f%% misses so far", cycle, board.window_responses,
                 board.window_miss_pct());
      end
    end
    $display("FIGURE workload_start_ns %.1f", real'(board.window_start) * period_ns);
    $display("FIGURE workload_end_ns %.1f", real'(board.window_end) * period_ns);
    stop_traffic();
    wait_quiet("workload", 4000);
    print_summary();
    check_counters();

    apb_read(REG_WALKS, value);
    walks = int'(value);
    apb_read(REG_MISSES, value);
    misses = value;
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    apb_read(REG_UPDATES, value);
    updates = int'(value);
    apb_read(REG_WALK_PEAK, value);
    peak = int'(value);
    heads_walked = chains.heads_walked();
    $display("FIGURE lookup_gps %.3f", board.window_rate(period_ns));
    $display("FIGURE miss_pct %.2f", board.window_miss_pct());
    $display("cold heads in %.2f%% of requests on average", real'(cold_total) / 250.0);
    $display("walks %0d, of which refills %0d", walks, walks - heads_walked);
    $display("misses %0d", misses);
    $display("flushes %0d over %0d updates, %.3f flushes per update", flushes, updates,
             updates == 0 ? 0.0 : real'(flushes) / real'(updates));
    $display("walk contexts in use at most %0d", peak);
  endtask

  // five heads on one set of one slice: four stay cached, the fifth evicts one
  task automatic check_ways();
    logic [31:0] heads [$];
    int set;
    int reads;
    set = chains.unused_set(3);
    for (int i = 0; i < 5; i++) begin
      heads.push_back(chains.make_head(3, 2, set));
    end
    $display("[%0d] ways: five heads on set %0d of slice 3", cycle, set);
    for (int i = 0; i < 4; i++) begin
      lookup_one(0, heads[i], "ways");
    end
    for (int i = 0; i < 4; i++) begin
      lookup_one(1, heads[i], "ways");
    end
    reads = 0;
    for (int i = 0; i < 4; i++) begin
      reads += chains.reads_of(heads[i]);
    end
    if (reads != 4) begin
      fail($sformatf("ways: four heads on one set walked %0d times, 4 expected", reads));
    end
    for (int i = 0; i < 5; i++) begin
      lookup_one(2, heads[i], "ways");
    end
    for (int i = 0; i < 5; i++) begin
      lookup_one(3, heads[i], "ways");
    end
    reads = 0;
    for (int i = 0; i < 5; i++) begin
      reads += chains.reads_of(heads[i]);
    end
    if (reads < 6) begin
      fail($sformatf("ways: five heads on one 4-way set walked only %0d times", reads));
    end
  endtask

  // A full set evicts exactly one way for each fill. Five lookups sent together
  // right after the fifth head's fill must therefore miss exactly once.
  task automatic check_evictions();
    logic [31:0] heads [$];
    longint misses;
    int slice;
    int set;
    for (int round = 0; round < 8; round++) begin
      slice = (3 * round + 1) % SLICES;
      set = chains.unused_set(slice);
      heads.delete();
      for (int i = 0; i < 5; i++) begin
        heads.push_back(chains.make_head(slice, 1, set));
      end
      for (int i = 0; i < 5; i++) begin
        lookup_one(i, heads[i], "evictions");
      end
      misses = board.status_count[MISS];
      for (int i = 0; i < 5; i++) begin
        send(i + 1, heads[i]);
      end
      wait_quiet("evictions", 2000);
      if (board.status_count[MISS] - misses != 1) begin
        fail($sformatf("evictions: five heads on set %0d of slice %0d missed %0d times after one fill into the full set",
                       set, slice, board.status_count[MISS] - misses));
      end
    end
    $display("[%0d] random: one way evicted by each fill into a full set, 8 sets", cycle);
  endtask

  // Every port sends one slice a hit in every cycle. The slice's arbiter must
  // share its two grants a cycle so that no port falls far behind.
  task automatic check_fairness(input int slice);
    longint start [PORTS];
    longint taken [PORTS];
    longint total;
    int most_wait;
    $display("[%0d] random: every port sends slice %0d a request every cycle", cycle, slice);
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = GEN_SLICE;
      port_slice[p] = slice;
      port_rate[p] = 100;
      start[p] = port_accepted[p];
      port_wait_most[p] = 0;
    end
    wait_cycles(800);
    stop_traffic();
    wait_quiet("fairness", 3000);
    total = 0;
    most_wait = 0;
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = port_accepted[p] - start[p];
      total += taken[p];
      if (port_wait_most[p] > most_wait) begin
        most_wait = port_wait_most[p];
      end
    end
    $display("[%0d] random: %0d requests to slice %0d, per port %0d %0d %0d %0d %0d %0d %0d %0d, longest wait %0d cycles",
             cycle, total, slice, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7],
             most_wait);
    for (int p = 0; p < PORTS; p++) begin
      if (taken[p] * 2 * PORTS < total) begin
        fail($sformatf("fairness: port %0d took %0d of %0d requests to slice %0d", p, taken[p], total, slice));
      end
    end
    if (most_wait > FAIR_WAIT) begin
      fail($sformatf("fairness: a request waited %0d cycles for pipe_req_ready, limit %0d", most_wait, FAIR_WAIT));
    end
  endtask

  task automatic test_random();
    chains.build_pools(32, 16, 8);
    fill_hot(24, -2);
    power_up();
    check_ways();
    check_evictions();
    warm_hot();
    check_fairness(2);
    check_fairness(5);

    $display("[%0d] random: hashed heads from the hot set on every port", cycle);
    set_all_ports(GEN_RANDOM, 100);
    measure(40, 2000);
    stop_traffic();
    wait_quiet("random", 3000);
    print_summary();
    check_counters();
    $display("FIGURE random_gps %.3f", board.window_rate(period_ns));
  endtask

  // Walks in flight read an element when it changes. A short fixed table latency
  // and a delay that steps by two cycles put an update in every phase of a walk.
  task automatic race_walks_in_flight();
    logic [31:0] shared;
    logic [31:0] middle;
    logic [31:0] heads [$];
    int latency;
    int jitter;
    latency = table_latency;
    jitter = table_jitter;
    table_latency = 12;
    table_jitter = 0;
    $display("[%0d] update_race: updates to an element that walks in flight have read", cycle);
    for (int delay = 0; delay < 80; delay += 2) begin
      shared = chains.new_element(ECMP, chains.random_adjacency());
      middle = chains.new_element(ENCAP, shared);
      heads.delete();
      for (int s = 0; s < SLICES; s++) begin
        heads.push_back(chains.head_to(s, LABEL, s % 2 == 0 ? shared : middle));
      end
      for (int p = 0; p < PORTS; p++) begin
        send(p, heads[p]);
      end
      wait_cycles(delay);
      update_now(shared);
      for (int p = 0; p < PORTS; p++) begin
        send((p + 3) % PORTS, heads[p]);
      end
      wait_quiet("walks in flight", 3000);
      for (int p = 0; p < PORTS; p++) begin
        send((p + 5) % PORTS, heads[p]);
      end
      wait_quiet("walks in flight", 3000);
    end
    table_latency = latency;
    table_jitter = jitter;
  endtask

  // one hot head looked up on every port while it changes again and again
  task automatic race_hot_head();
    logic [31:0] head;
    logic [31:0] ecmp;
    ecmp = chains.new_element(ECMP, chains.random_adjacency());
    head = chains.head_to(6, LABEL, ecmp);
    $display("[%0d] update_race: hot head %08h updated repeatedly under lookups", cycle, head);
    for (int p = 0; p < PORTS; p++) begin
      port_fixed[p] = head;
    end
    set_all_ports(GEN_FIXED, 40);
    for (int i = 0; i < 24; i++) begin
      wait_cycles($urandom_range(30, 0));
      update_now(i % 3 == 2 ? ecmp : head);
    end
    stop_traffic();
    wait_quiet("hot head", 3000);
  endtask

  // elements whose buckets differ only in the bank bit
  task automatic race_bank_pair(input int slice, input bit fill_b, input bit heads_are_elements);
    logic [31:0] element_a;
    logic [31:0] element_b;
    logic [31:0] head_a;
    logic [31:0] head_b;
    int row;
    row = $urandom_range(255, 0);
    if (heads_are_elements) begin
      head_a = chains.head_in_bucket(slice, 2 * row + 1, LABEL, chains.random_adjacency());
      head_b = chains.head_in_bucket(slice, 2 * row, LABEL, chains.random_adjacency());
      element_a = head_a;
      element_b = head_b;
    end else begin
      element_a = chains.element_in_bucket(2 * row + 1, ECMP, chains.random_adjacency());
      element_b = chains.element_in_bucket(2 * row, ECMP, chains.random_adjacency());
      head_a = chains.head_to(slice, LABEL, element_a);
      head_b = chains.head_to(slice, LABEL, element_b);
    end
    $display("[%0d] update_race: elements in buckets %0d and %0d, heads in slice %0d, B cached %0d", cycle,
             2 * row + 1, 2 * row, slice, fill_b);
    lookup_one(0, head_a, "bank pair");
    if (fill_b) begin
      lookup_one(1, head_b, "bank pair");
    end
    update_now(element_b);
    update_now(element_a);
    lookup_one(2, head_a, "bank pair");
    lookup_one(3, head_b, "bank pair");
    lookup_one(4, head_a, "bank pair");
  endtask

  // an update clears every entry listed in its element's bucket
  task automatic race_bucket_alias();
    logic [31:0] element_x;
    logic [31:0] element_y;
    logic [31:0] head_x;
    logic [31:0] head_y;
    int bucket;
    bucket = $urandom_range(511, 0);
    element_x = chains.element_in_bucket(bucket, ECMP, chains.random_adjacency());
    element_y = chains.element_in_bucket(bucket, ECMP, chains.random_adjacency());
    head_x = chains.head_to(2, LABEL, element_x);
    head_y = chains.head_to(5, LABEL, element_y);
    $display("[%0d] update_race: elements %08h and %08h share bucket %0d", cycle, element_x, element_y, bucket);
    lookup_one(0, head_x, "bucket alias");
    lookup_one(1, head_y, "bucket alias");
    lookup_one(2, head_x, "bucket alias");
    update_now(element_y);
    chains.forget_head(head_x);
    lookup_one(3, head_x, "bucket alias");
    if (chains.reads_of(head_x) != 2) begin
      fail($sformatf("bucket alias: head %08h walked %0d times, 2 expected", head_x, chains.reads_of(head_x)));
    end
  endtask

  // Every bucket of every slice lists two entries, the first appended ahead of
  // the second. One update in each bucket must then clear both in every slice.
  task automatic sweep_bucket_invalidation();
    logic [31:0] first [$];
    logic [31:0] second [$];
    logic [31:0] every [$];
    logic [31:0] changed [$];
    int latency;
    int jitter;

    latency = table_latency;
    jitter = table_jitter;
    table_latency = 4;
    table_jitter = 0;
    first = sweep_list(0, -1);
    second = sweep_list(1, -1);
    changed = sweep_elements(-1);
    $display("[%0d] update_race: two entries in each of the 512 buckets of every slice", cycle);
    lookup_all_miss(first, "bucket sweep, first entries");
    lookup_all_miss(second, "bucket sweep, second entries");
    apb_expect(REG_FLUSHES, 32'd0, "FLUSHES after the bucket sweep's fills");

    $display("[%0d] update_race: one update in every bucket", cycle);
    update_many(changed);
    apb_expect(REG_FLUSHES, 32'd0, "FLUSHES after an update in every bucket with two entries");

    // Each bucket was invalidated once, so every entry must walk again.
    $display("[%0d] update_race: every entry cleared, looked up again", cycle);
    foreach (first[i]) begin
      every.push_back(first[i]);
      every.push_back(second[i]);
    end
    chains.forget_walks(-1);
    lookup_all_miss(every, "bucket sweep after the updates");
    lookup_all_hit(every, "bucket sweep refilled");
    flush_quiet("the bucket sweep");
    table_latency = latency;
    table_jitter = jitter;
  endtask

  task automatic test_update_race();
    table_latency = 40;
    table_jitter = 6;
    chains.build_pools(24, 12, 6);
    fill_hot(12, -2);
    build_sweep();
    power_up();
    sweep_bucket_invalidation();
    warm_hot();
    race_walks_in_flight();
    race_hot_head();
    for (int i = 0; i < 6; i++) begin
      race_bank_pair(i, i % 2 == 0, i >= 4);
    end
    race_bucket_alias();

    $display("[%0d] update_race: traffic with an update every 16 cycles", cycle);
    foreach (chains.adjacency_pool[i]) begin
      update_pool.push_back(chains.adjacency_pool[i]);
    end
    foreach (chains.ecmp_pool[i]) begin
      update_pool.push_back(chains.ecmp_pool[i]);
    end
    foreach (chains.encap_pool[i]) begin
      update_pool.push_back(chains.encap_pool[i]);
    end
    set_all_ports(GEN_RANDOM, 60);
    update_period = 16;
    wait_cycles(1200);
    stop_traffic();
    wait_quiet("update traffic", 4000);
    print_summary();
    check_counters();
  endtask

  // Bank 1 heads fill first and take the low ways. After a FLUSH only bank 0
  // heads refill, into those ways, so each stale bank 1 row names live entries.
  // An update in a bucket whose flop is clear must then clear nothing. The
  // banks then swap roles, and a refill in random order must miss throughout.
  task automatic sweep_clear_buckets();
    logic [31:0] bank_heads [2][$];
    logic [31:0] every [$];
    logic [31:0] changed [$];
    logic [31:0] value;
    int latency;

    latency = table_latency;
    table_latency = 4;
    for (int bank = 0; bank < 2; bank++) begin
      bank_heads[bank] = {sweep_list(0, bank), sweep_list(1, bank)};
    end
    $display("[%0d] flush: two entries in each of the 512 buckets of every slice, bank 1 first", cycle);
    lookup_all_miss(bank_heads[1], "clear-bucket sweep, bank 1");
    lookup_all_miss(bank_heads[0], "clear-bucket sweep, bank 0");
    foreach (bank_heads[0][i]) begin
      every.push_back(bank_heads[0][i]);
      every.push_back(bank_heads[1][i]);
    end
    lookup_all_hit(every, "clear-bucket sweep, all cached");

    for (int pass = 0; pass < 2; pass++) begin
      flush_quiet("the clear-bucket sweep");
      $display("[%0d] flush: bank %0d refilled alone, an update in every bank %0d bucket", cycle, pass, 1 - pass);
      lookup_all_miss(bank_heads[pass], "clear-bucket sweep, refill");
      apb_read(REG_FLUSHES, value);
      changed = sweep_elements(1 - pass);
      update_many(changed);
      apb_expect(REG_FLUSHES, value, "FLUSHES after updates in buckets whose flops are clear");
      lookup_all_hit(bank_heads[pass], "clear-bucket sweep, entries after updates elsewhere");
    end

    flush_quiet("the clear-bucket sweep");
    $display("[%0d] flush: every entry refilled in random order after a FLUSH", cycle);
    every.shuffle();
    lookup_all_miss(every, "refill in random order");
    lookup_all_hit(every, "random refill cached");
    flush_quiet("the clear-bucket sweep");
    table_latency = latency;
  endtask

  task automatic test_flush();
    logic [31:0] shared;
    logic [31:0] shared_heads [$];
    logic [31:0] slice_heads [$];
    logic [31:0] value;
    int flushes;
    int updates;
    int sweep_flushes;
    int sweep_updates;
    longint start;
    longint finish;
    longint other;

    chains.build_pools(32, 16, 8);
    fill_hot(16, -2);
    shared = chains.new_element(ADJACENCY, 32'd0);
    for (int i = 0; i < 14; i++) begin
      shared_heads.push_back(chains.head_to(5, LABEL, shared));
    end
    build_sweep();
    power_up();
    sweep_clear_buckets();
    apb_read(REG_FLUSHES, value);
    sweep_flushes = int'(value);
    apb_read(REG_UPDATES, value);
    sweep_updates = int'(value);
    warm_hot();
    lookup_each(shared_heads, "flush warm-up");

    // overflow flush with traffic quiet
    $display("[%0d] flush: fourteen heads of slice 5 through element %08h", cycle, shared);
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    update_now(shared);
    chains.forget_walks(5);
    apb_read(REG_FLUSHES, value);
    $display("[%0d] flush: %0d slice flushes from the update", cycle, int'(value) - flushes);
    if (int'(value) - flushes < 1 || int'(value) - flushes > SLICES) begin
      fail($sformatf("flush: an update through an overflowed bucket gave %0d slice flushes", int'(value) - flushes));
    end
    foreach (shared_heads[i]) begin
      hot[5].push_back(shared_heads[i]);
    end
    foreach (hot[5][i]) begin
      slice_heads.push_back(hot[5][i]);
    end
    lookup_each(slice_heads, "flush refill");

    // overflow flush under traffic on every slice
    $display("[%0d] flush: the same under traffic on every slice", cycle);
    set_all_ports(GEN_ROTATE, 100);
    wait_cycles(200);
    update_now(shared);
    start = cycle;
    other = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (s != 5) begin
        other -= board.slice_responses[s];
      end
    end
    board.slice_last_miss[5] = start;
    while (cycle < board.slice_last_miss[5] + 100 && cycle < start + 5000) begin
      @(posedge clk);
    end
    finish = board.slice_last_miss[5];
    for (int s = 0; s < SLICES; s++) begin
      if (s != 5) begin
        other += board.slice_responses[s];
      end
    end
    $display("refill of slice 5 after an overflow flush: %0d cycles", finish - start);
    $display("other slices meanwhile: %.3f lookups per ns", real'(other) / (real'(cycle - start) * period_ns));

    // FLUSH write under traffic
    $display("[%0d] flush: FLUSH register under traffic", cycle);
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    apb_write(REG_FLUSH, 32'd1);
    start = cycle;
    for (int s = 0; s < SLICES; s++) begin
      board.slice_last_miss[s] = start;
    end
    apb_read(REG_FLUSHES, value);
    if (int'(value) - flushes < SLICES) begin
      fail($sformatf("flush: FLUSH write under traffic counted %0d slice flushes", int'(value) - flushes));
    end
    finish = start;
    for (int waited = 0; waited < 5000; waited++) begin
      @(posedge clk);
      finish = start;
      for (int s = 0; s < SLICES; s++) begin
        if (board.slice_last_miss[s] > finish) begin
          finish = board.slice_last_miss[s];
        end
      end
      if (cycle > finish + 100) begin
        break;
      end
    end
    $display("refill of every slice after a FLUSH write: %0d cycles", finish - start);
    stop_traffic();
    wait_quiet("flush traffic", 3000);
    print_summary();

    // FLUSH write with traffic quiet
    $display("[%0d] flush: FLUSH register with traffic quiet", cycle);
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    apb_write(REG_FLUSH, 32'd1);
    apb_expect(REG_FLUSHES, 32'(flushes + SLICES), "FLUSHES after a FLUSH write");
    chains.forget_walks(-1);
    slice_heads.delete();
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        slice_heads.push_back(hot[s][i]);
      end
    end
    lookup_each(slice_heads, "FLUSH refill");
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    apb_read(REG_UPDATES, value);
    updates = int'(value);
    flushes -= sweep_flushes;
    updates -= sweep_updates;
    $display("flushes %0d, of which %0d from updates, over %0d updates: %.3f flushes per update", flushes,
             flushes - 2 * SLICES, updates, real'(flushes - 2 * SLICES) / real'(updates));
    check_counters();
  endtask

  // a miss answered while port 0 streams hits
  task automatic stream_and_miss(input int miss_slice, input int stream_slice, input bit all_ports);
    logic [31:0] head;
    head = chains.make_head(miss_slice, 2, -2);
    board.latency_bound[head] = 200;
    if (all_ports) begin
      $display("[%0d] miss_burst: miss to slice %0d while every port streams hits, port 0 to slice %0d", cycle,
               miss_slice, stream_slice);
    end else begin
      $display("[%0d] miss_burst: miss to slice %0d while port 0 streams hits to slice %0d", cycle, miss_slice,
               stream_slice);
    end
    send(0, head);
    port_mode[0] = GEN_SLICE;
    port_slice[0] = stream_slice;
    port_rate[0] = 100;
    if (all_ports) begin
      for (int p = 1; p < PORTS; p++) begin
        port_mode[p] = GEN_SLICE;
        port_slice[p] = (stream_slice + p) % SLICES;
        port_rate[p] = 100;
      end
    end
    board.max_hit_latency = 0;
    board.hit_latency_limit = miss_slice != stream_slice && !all_ports ? 12 : 0;
    wait_cycles(400);
    stop_traffic();
    wait_quiet("stream", 2000);
    board.hit_latency_limit = 0;
    $display("[%0d] miss_burst: hits took %0d cycles at most", cycle, board.max_hit_latency);
    if (chains.reads_of(head) == 0) begin
      fail($sformatf("miss_burst: head %08h never walked", head));
    end
  endtask

  // Port 0 streams hits to slice 1 while six of its misses land one after
  // another. Each landing costs the port one request cycle, which frees the
  // response slot that the miss took, so the hits stay within their budget.
  task automatic stream_and_landings();
    logic [31:0] heads [$];
    for (int i = 0; i < 6; i++) begin
      heads.push_back(chains.make_head(2 + i, 2, -2));
    end
    $display("[%0d] miss_burst: six misses land on port 0 while it streams hits to slice 1", cycle);
    port_mode[0] = GEN_SLICE;
    port_slice[0] = 1;
    port_rate[0] = 100;
    board.max_hit_latency = 0;
    board.hit_latency_limit = 12;
    wait_cycles(40);
    foreach (heads[i]) begin
      send(0, heads[i]);
      wait_cycles(10);
    end
    wait_cycles(400);
    stop_traffic();
    wait_quiet("landings", 2000);
    board.hit_latency_limit = 0;
    $display("[%0d] miss_burst: hits took %0d cycles at most", cycle, board.max_hit_latency);
    foreach (heads[i]) begin
      if (chains.reads_of(heads[i]) != 1) begin
        fail($sformatf("miss_burst: head %08h walked %0d times", heads[i], chains.reads_of(heads[i])));
      end
    end
  endtask

  // One port sends 200 lookups, one a cycle, of cached heads spread over seven
  // slices. Stream cycles 21 onwards, counted from 0 at the first request, carry
  // repeats of one uncached head of the eighth slice. They merge into one walk,
  // so their miss responses land back to back amid the hits, and no hit may then
  // pass 12 cycles.
  task automatic stream_with_repeated_miss(input int port, input int miss_slice, input int repeats);
    logic [31:0] head;
    logic [31:0] stream [$];
    logic [31:0] next_head;
    int slices [$];
    int slice;
    int taken;
    longint first_taken;
    longint last_taken;
    string miss_taken;
    longint hits;

    head = chains.make_head(miss_slice, 2, -2);
    for (int s = 0; s < SLICES; s++) begin
      if (s != miss_slice) begin
        slices.push_back(s);
      end
    end

    // Build the stream
    taken = 0;
    for (int i = 0; i < 200; i++) begin
      if (i >= 21 && i < 21 + repeats) begin
        stream.push_back(head);
      end else begin
        slice = slices[taken % slices.size()];
        next_head = hot[slice][(taken / slices.size()) % hot[slice].size()];
        stream.push_back(next_head);
        expect_hit(next_head, 1'b1);
        taken++;
      end
    end
    $display("[%0d] miss_burst: port %0d sends 200 lookups, one a cycle, cached heads of seven slices and %0d of uncached head %08h of slice %0d",
             cycle, port, repeats, head, miss_slice);

    // Send the stream and note when the repeats are taken
    board.watch_responses[head] = 0;
    board.watch_misses[head] = 0;
    board.max_hit_latency = 0;
    board.hit_latency_limit = 12;
    hits = board.status_count[HIT];
    foreach (stream[i]) begin
      send(port, stream[i]);
    end
    taken = 0;
    first_taken = -1;
    last_taken = -1;
    miss_taken = "";
    while (taken < stream.size()) begin
      @(posedge clk);
      if (pipe_req_valid[port] && pipe_req_ready[port]) begin
        if (first_taken < 0) begin
          first_taken = cycle;
        end
        if (pipe_req_head[32*port +: 32] == head) begin
          miss_taken = {miss_taken, $sformatf(" %0d", cycle - first_taken)};
        end
        last_taken = cycle;
        taken++;
      end
    end
    wait_quiet("repeated miss in a stream", 2000);
    board.hit_latency_limit = 0;
    expect_hit('0, 1'b0);

    // Check the merge and the statuses
    $display("[%0d] miss_burst: 200 requests taken over %0d cycles, head %08h on stream cycles%s", cycle,
             last_taken - first_taken + 1, head, miss_taken);
    $display("[%0d] miss_burst: %0d hits took %0d cycles at most, %0d of %0d lookups of head %08h missed, %0d walks",
             cycle, board.status_count[HIT] - hits, board.max_hit_latency, board.watch_misses[head], repeats, head,
             chains.reads_of(head));
    if (board.status_count[HIT] - hits != 200 - repeats) begin
      fail($sformatf("miss_burst: %0d hits in a stream of %0d cached lookups", board.status_count[HIT] - hits,
                     200 - repeats));
    end
    if (board.watch_responses[head] != repeats || board.watch_misses[head] != repeats) begin
      fail($sformatf("miss_burst: %0d lookups of head %08h got %0d responses, %0d of them MISS", repeats, head,
                     board.watch_responses[head], board.watch_misses[head]));
    end
    if (chains.reads_of(head) != 1) begin
      fail($sformatf("miss_burst: %0d lookups of head %08h in one stream walked %0d times", repeats, head,
                     chains.reads_of(head)));
    end

    // Check the ready drops
    // Only the miss responses wait at the port, and each drops ready for one cycle.
    if (last_taken - first_taken + 1 != 200 + repeats) begin
      fail($sformatf("miss_burst: 200 requests taken over %0d cycles, expected %0d with pipe_req_ready low %s",
                     last_taken - first_taken + 1, 200 + repeats,
                     $sformatf("for one cycle for each of the %0d miss responses that wait at port %0d", repeats, port)));
    end
    board.watch_responses.delete(head);
    board.watch_misses.delete(head);
  endtask

  // A port holds eight hits with pipe_rsp_ready low. A miss response offered then
  // waits in the port's miss holder, and a hit sent only after the walk takes the
  // ninth place of the hit queue. Once released, the nine hits leave back to back
  // and the miss response leaves tenth, in the first cycle with no hit to send.
  // The hit comes from the next lower slice, whose response would go first if
  // both landed in one cycle.
  task automatic miss_in_last_slot(input int port, input int miss_slice, input int hit_slice);
    logic [31:0] miss_head;
    logic [31:0] hit_head;
    int miss_place;
    int hit_place;

    miss_head = chains.make_head(miss_slice, 1, -2);
    hit_head = hot[hit_slice][0];
    $display("[%0d] miss_burst: miss from slice %0d behind eight held hits at port %0d, then a hit from slice %0d",
             cycle, miss_slice, port, hit_slice);

    // Fill eight of the nine places
    ready_mode[port] = READY_OFF;
    wait_cycles(2);
    for (int i = 0; i < 8; i++) begin
      send(port, hot[i][1]);
    end
    wait_cycles(40);

    // Send the miss and wait out its walk
    send(port, miss_head);
    for (int waited = 0; chains.reads_of(miss_head) == 0 && waited < 400; waited++) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Send the hit, then release the port
    send(port, hit_head);
    wait_cycles(30);
    order_heads.delete();
    order_port = port;
    ready_mode[port] = READY_ON;
    wait_quiet("last landing slot", 1000);
    order_port = -1;

    // Check the places
    miss_place = -1;
    hit_place = -1;
    foreach (order_heads[i]) begin
      if (order_heads[i] == miss_head) begin
        miss_place = i + 1;
      end
      if (order_heads[i] == hit_head) begin
        hit_place = i + 1;
      end
    end
    if (miss_place != 10 || hit_place != 9) begin
      fail($sformatf("miss_burst: port %0d: miss from slice %0d left in place %0d and the later hit in place %0d, 10 and 9 expected",
                     port, miss_slice, miss_place, hit_place));
    end
  endtask

  // A held port's output register takes one miss response and its holder five, which leaves room
  // for one more. A miss response of another slice must then take the holder's last place while the
  // port is still held, through the first landing slot, and so free its column. A hit of that slice
  // for another port, sent once the miss response has reached the column, then returns within 12
  // cycles, the limit of an uncongested hit. Left at the column, the miss response would hold the
  // hit until the held port is released.
  task automatic miss_in_last_holder_place(input int slice);
    logic [31:0] fill [$];
    logic [31:0] miss_head;
    logic [31:0] hit_head;
    int port;
    int other_port;

    port = (slice + 3) % PORTS;
    other_port = (port + 1) % PORTS;
    for (int i = 1; i <= 6; i++) begin
      fill.push_back(chains.make_head((slice + i) % SLICES, 1, -2));
    end
    miss_head = chains.make_head(slice, 1, -2);
    hit_head = hot[slice][2];
    $display("[%0d] miss_burst: port %0d held with one place left in its holder, then a miss from slice %0d and a hit of that slice for port %0d",
             cycle, port, slice, other_port);

    // Hold six miss responses
    ready_mode[port] = READY_OFF;
    wait_cycles(2);
    foreach (fill[i]) begin
      send(port, fill[i]);
    end
    for (int waited = 0; chains.reads_of(fill[5]) == 0 && waited < 400; waited++) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Send the seventh miss
    send(port, miss_head);
    for (int waited = 0; chains.reads_of(miss_head) == 0 && waited < 400; waited++) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Send the hit past it
    board.watch_responses[hit_head] = 0;
    board.hit_latency_limit = 12;
    send(other_port, hit_head);
    wait_cycles(40);
    if (board.watch_responses[hit_head] != 1) begin
      fail($sformatf("miss_burst: hit of slice %0d for port %0d still waits 40 cycles on, behind a miss response for held port %0d with room in its holder",
                     slice, other_port, port));
    end

    // Release the port
    ready_mode[port] = READY_ON;
    wait_quiet("last holder place", 1000);
    board.hit_latency_limit = 0;
    board.watch_responses.delete(hit_head);
  endtask

  // A held port sends 24 misses back to back, three rounds of the eight slices. Their responses arrive
  // about one a cycle while the holder fills, and then wait at every column. Sixteen single-cycle
  // pulses of pipe_rsp_ready, one in every rotation of the slice priority, then each free one place
  // while several miss responses are offered in one cycle. A port that landed two for its last place,
  // as it fills or at a pulse, would overflow its holder and lose or repeat a response, which the
  // scoreboard sees. Once released, the N responses still held leave one a cycle, within N + 1 cycles
  // of the release: one cycle takes the release to pipe_rsp_ready, and the output register and holder
  // hold seven, enough to cover the three cycles that a response waiting at its column takes to land.
  task automatic miss_holder_pulses(input int port);
    logic [31:0] heads [$];
    longint released;

    for (int i = 0; i < 24; i++) begin
      heads.push_back(chains.make_head((port + i) % SLICES, 1, -2));
    end
    $display("[%0d] miss_burst: port %0d held while 24 misses from every slice come back, then released one place at a time",
             cycle, port);

    // Hold 24 miss responses
    ready_mode[port] = READY_OFF;
    wait_cycles(2);
    foreach (heads[i]) begin
      send(port, heads[i]);
    end
    for (int waited = 0; chains.reads_of(heads[23]) == 0 && waited < 400; waited++) begin
      @(posedge clk);
    end
    wait_cycles(100);

    // Free one place a pulse
    ready_timer[port] = 0;
    ready_mode[port] = READY_PULSE;
    wait_cycles(16 * PULSE_PERIOD);

    // Release and time the rest
    ready_mode[port] = READY_OFF;
    wait_cycles(2);
    order_heads.delete();
    order_port = port;
    released = cycle;
    ready_mode[port] = READY_ON;
    wait_quiet("held miss responses", 1000);
    order_port = -1;
    $display("[%0d] miss_burst: port %0d sent its last %0d responses %0d cycles after the release", cycle, port,
             order_heads.size(), order_last_cycle - released);
    if (order_last_cycle - released > order_heads.size() + 1) begin
      fail($sformatf("miss_burst: port %0d took %0d cycles after its release for %0d held responses, at most %0d expected",
                     port, order_last_cycle - released, order_heads.size(), order_heads.size() + 1));
    end
  endtask

  task automatic test_miss_burst();
    logic [31:0] burst [$];
    logic [31:0] merged [$];
    logic [31:0] spaced [$];
    int busy_cycles;
    int walks;

    chains.build_pools(32, 16, 8);
    fill_hot(8, -2);
    for (int i = 0; i < 192; i++) begin
      burst.push_back(chains.make_head(0, chains.pick_depth(), -2));
    end
    for (int s = 0; s < SLICES; s++) begin
      merged.push_back(chains.make_head(s, chains.pick_depth(), -2));
      merged.push_back(chains.make_head(s, chains.pick_depth(), -2));
    end
    for (int i = 0; i < 4; i++) begin
      spaced.push_back(chains.make_head(3 + i, 3, -2));
    end
    power_up();
    warm_hot();

    // distinct misses to one slice at full rate
    $display("[%0d] miss_burst: %0d distinct misses to slice 0 from every port", cycle, burst.size());
    foreach (burst[i]) begin
      send(i % PORTS, burst[i]);
    end
    busy_cycles = 0;
    while (!lists_empty()) begin
      @(posedge clk);
      if (pipe_req_ready != 8'hFF) begin
        busy_cycles++;
      end
    end
    wait_quiet("burst", 8000);
    $display("[%0d] miss_burst: pipe_req_ready low on some port in %0d cycles", cycle, busy_cycles);
    walks = 0;
    foreach (burst[i]) begin
      walks += chains.reads_of(burst[i]);
    end
    if (walks != burst.size()) begin
      fail($sformatf("miss_burst: %0d distinct misses walked %0d times", burst.size(), walks));
    end

    // repeats that merge, all at once and spread over the walk
    $display("[%0d] miss_burst: repeats on every port", cycle);
    foreach (merged[i]) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, merged[i]);
      end
    end
    for (int r = 0; r < 7; r++) begin
      foreach (spaced[i]) begin
        send((r + i) % PORTS, spaced[i]);
      end
      wait_cycles(12);
    end
    wait_quiet("repeats", 4000);
    foreach (merged[i]) begin
      if (chains.reads_of(merged[i]) != 1) begin
        fail($sformatf("miss_burst: head %08h sent on eight ports at once walked %0d times",
                       merged[i], chains.reads_of(merged[i])));
      end
    end
    foreach (spaced[i]) begin
      if (chains.reads_of(spaced[i]) != 1) begin
        fail($sformatf("miss_burst: head %08h repeated during its walk walked %0d times",
                       spaced[i], chains.reads_of(spaced[i])));
      end
    end

    // a miss response against a stream of hits
    stream_and_miss(2, 1, 1'b0);
    stream_and_miss(1, 1, 1'b0);
    stream_and_miss(2, 1, 1'b1);
    stream_and_landings();
    stream_with_repeated_miss(5, 2, 3);
    stream_with_repeated_miss(2, 6, 4);
    for (int s = 0; s < SLICES; s++) begin
      miss_in_last_slot(s, s, (s + SLICES - 1) % SLICES);
    end
    for (int s = 0; s < SLICES; s++) begin
      miss_in_last_holder_place(s);
    end
    for (int p = 0; p < PORTS; p++) begin
      miss_holder_pulses(p);
    end
    delayed_hits();
    print_summary();
    check_counters();
  endtask

  task automatic test_walk_errors();
    logic [31:0] errors [$];
    logic [31:0] good [$];
    logic [31:0] together [$];
    logic [31:0] adjacency;
    logic [31:0] unknown;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] head;
    logic [31:0] deep [$];
    logic [31:0] four [$];
    logic [31:0] tails [$];
    logic [31:0] later [$];
    logic [31:0] changed [$];
    int bucket;
    logic [3:0] unknown_kinds [$] = '{4'd0, 4'd5, 4'd7, 4'd15};
    int error_walks;

    chains.build_pools(16, 8, 4);
    adjacency = chains.random_adjacency();

    // five elements
    c = chains.new_element(ECMP, adjacency);
    b = chains.new_element(ENCAP, c);
    a = chains.new_element(LABEL, b);
    errors.push_back(chains.head_to(0, LABEL, a));

    // four elements and then an unknown kind
    unknown = chains.new_element(4'd9, adjacency);
    c = chains.new_element(LABEL, unknown);
    b = chains.new_element(ECMP, c);
    a = chains.new_element(ENCAP, b);
    errors.push_back(chains.head_to(1, LABEL, a));

    // a chain that loops
    a = chains.fresh_address();
    b = chains.new_element(ENCAP, a);
    chains.create(a, chains.element_word(LABEL, b));
    errors.push_back(chains.head_to(2, LABEL, a));

    // an unknown kind at each level
    foreach (unknown_kinds[k]) begin
      unknown = chains.new_element(unknown_kinds[k], adjacency);
      errors.push_back(chains.head_word(k, chains.element_word(unknown_kinds[k], adjacency)));
      errors.push_back(chains.head_to(k + 1, LABEL, unknown));
      a = chains.new_element(ENCAP, unknown);
      errors.push_back(chains.head_to(k + 2, LABEL, a));
      b = chains.new_element(ECMP, unknown);
      a = chains.new_element(ENCAP, b);
      errors.push_back(chains.head_to(k + 3, LABEL, a));
    end

    // exactly four elements, later fields overwriting earlier ones
    good.push_back(chains.make_head(4, 4, -2));
    c = chains.new_element(ENCAP, adjacency);
    b = chains.new_element(LABEL, c);
    good.push_back(chains.head_to(5, ENCAP, b));
    c = chains.new_element(LABEL, adjacency);
    b = chains.new_element(LABEL, c);
    good.push_back(chains.head_to(6, LABEL, b));
    c = chains.new_element(LABEL, adjacency);
    b = chains.new_element(ECMP, c);
    good.push_back(chains.head_to(7, ECMP, b));
    good.push_back(chains.make_head(0, 1, -2));

    // errors seen together on four ports
    for (int i = 0; i < 3; i++) begin
      a = chains.new_element(4'd6, adjacency);
      together.push_back(chains.head_to(i, LABEL, a));
    end

    // a burst of five-element chains
    d = chains.new_element(ADJACENCY, 32'd0);
    c = chains.new_element(ECMP, d);
    b = chains.new_element(ENCAP, c);
    a = chains.new_element(LABEL, b);
    for (int i = 0; i < 48; i++) begin
      deep.push_back(chains.head_to(i % SLICES, LABEL, a));
    end

    // A burst of four-element chains through four shared tails. The three tail
    // elements of a chain share one back-pointer bank, so each fill appends to
    // that bank three times, and every slice takes two heads of each tail.
    for (int g = 0; g < 4; g++) begin
      bucket = 2 * $urandom_range(84, 0) + g % 2;
      d = chains.element_in_bucket(bucket, ADJACENCY, 32'd0);
      c = chains.element_in_bucket(bucket + 170, ECMP, d);
      b = chains.element_in_bucket(bucket + 340, ENCAP, c);
      later.push_back(b);
      later.push_back(c);
      later.push_back(d);
      tails.push_back(b);
    end
    for (int i = 0; i < 64; i++) begin
      four.push_back(chains.head_to(i % SLICES, LABEL, tails[(i / SLICES) % 4]));
    end
    power_up();

    $display("[%0d] walk_errors: %0d chains that end in an error, each looked up twice", cycle, errors.size());
    foreach (errors[i]) begin
      lookup_one(i % PORTS, errors[i], "walk errors");
      lookup_one((i + 1) % PORTS, errors[i], "walk errors");
      if (chains.reads_of(errors[i]) != 2) begin
        fail($sformatf("walk_errors: head %08h (%s) looked up twice walked %0d times", errors[i],
                       flat_text(chains.flatten(errors[i], chains.version)), chains.reads_of(errors[i])));
      end
    end

    $display("[%0d] walk_errors: %0d complete chains of unusual shape, each looked up twice", cycle, good.size());
    foreach (good[i]) begin
      lookup_one(i % PORTS, good[i], "complete chains");
      lookup_one((i + 3) % PORTS, good[i], "complete chains");
      if (chains.reads_of(good[i]) != 1) begin
        fail($sformatf("walk_errors: head %08h looked up twice walked %0d times", good[i], chains.reads_of(good[i])));
      end
    end

    $display("[%0d] walk_errors: errors on four ports at once", cycle);
    foreach (together[i]) begin
      for (int p = 0; p < 4; p++) begin
        send(p + i, together[i]);
      end
    end
    wait_quiet("errors together", 2000);

    // more walks at once than there are contexts, so every context takes some
    $display("[%0d] walk_errors: %0d five-element chains at once", cycle, deep.size());
    foreach (deep[i]) begin
      send(i % PORTS, deep[i]);
    end
    wait_quiet("five-element burst", 3000);
    $display("[%0d] walk_errors: %0d four-element chains at once", cycle, four.size());
    foreach (four[i]) begin
      send(i % PORTS, four[i]);
    end
    wait_quiet("four-element burst", 3000);

    // Each fill lists the buckets of all four elements, so an update of any one
    // later element alone must clear it. Each level is updated in its own round.
    for (int level = 0; level < 3; level++) begin
      $display("[%0d] walk_errors: updates of element %0d of the four-element chains", cycle, level + 2);
      changed.delete();
      for (int g = 0; g < 4; g++) begin
        changed.push_back(later[3 * g + level]);
      end
      update_many(changed);
      lookup_all_miss(four, "four-element chains after an update of one later element");
    end

    error_walks = 0;
    foreach (errors[i]) begin
      error_walks += chains.reads_of(errors[i]);
    end
    foreach (together[i]) begin
      error_walks += chains.reads_of(together[i]);
    end
    foreach (deep[i]) begin
      error_walks += chains.reads_of(deep[i]);
    end
    print_summary();
    apb_expect(REG_WALK_ERRORS, 32'(error_walks), "WALK_ERRORS");
    check_counters();
  endtask

  // Send one port's stream of lookups, one a cycle, and wait for every response
  // Hits of the quiet slices are bound to 12 cycles. The fill slices' hits may
  // wait at their own slice behind its fills, so only their largest latency is
  // shown. With show_start set, the line also gives the cycle that took the
  // first request, from which the stream's acceptance edges count.
  task automatic send_quiet_stream(input int port, ref logic [31:0] stream [$], input int quiet [$],
                                   input string what, input bit show_start = 1'b0);
    int taken;
    longint first_taken;
    longint last_taken;
    int quiet_worst;
    int fill_worst;
    bit is_quiet;

    for (int s = 0; s < SLICES; s++) begin
      board.slice_max_hit_latency[s] = 0;
    end
    foreach (stream[i]) begin
      send(port, stream[i]);
    end
    taken = 0;
    first_taken = -1;
    last_taken = -1;
    while (taken < stream.size()) begin
      @(posedge clk);
      if (pipe_req_valid[port] && pipe_req_ready[port]) begin
        if (first_taken < 0) begin
          first_taken = cycle;
        end
        last_taken = cycle;
        taken++;
      end
    end
    wait_quiet(what, 2000);

    // Report the worst latencies
    quiet_worst = 0;
    fill_worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      is_quiet = 1'b0;
      foreach (quiet[i]) begin
        is_quiet |= (quiet[i] == s);
      end
      if (is_quiet && board.slice_max_hit_latency[s] > quiet_worst) begin
        quiet_worst = board.slice_max_hit_latency[s];
      end else if (!is_quiet && board.slice_max_hit_latency[s] > fill_worst) begin
        fill_worst = board.slice_max_hit_latency[s];
      end
    end
    if (show_start) begin
      $display("[%0d] delayed_hits: %s, %0d requests taken from cycle %0d over %0d cycles, quiet slices' hits took %0d cycles at most, the others %0d",
               cycle, what, stream.size(), first_taken, last_taken - first_taken + 1, quiet_worst, fill_worst);
    end else begin
      $display("[%0d] delayed_hits: %s, %0d requests taken over %0d cycles, quiet slices' hits took %0d cycles at most, the others %0d",
               cycle, what, stream.size(), last_taken - first_taken + 1, quiet_worst, fill_worst);
    end
    board.latency_bound.delete();
    expect_hit('0, 1'b0);
  endtask

  // One port sends 240 lookups, one a cycle. Stream cycles from 27 carry
  // uncached heads of one fill slice, each a chain of one adjacency element,
  // and cycles 69 to 98, moved on by a shift, carry cached heads of the same
  // slice, whose hits then wait at it behind the fills. Every other cycle
  // carries a cached head of five quiet slices in turn. The delayed hits land
  // at the port beside the quiet slices' hits, which still take 12 cycles at
  // most.
  task automatic stream_beside_delayed_hits(input int port, input int fill_slice, input int quiet [$],
                                            input int misses, input int shift);
    logic [31:0] stream [$];
    logic [31:0] uncached [$];
    logic [31:0] head;
    int quiet_taken;
    int fill_taken;
    int slice;

    for (int i = 0; i < misses; i++) begin
      uncached.push_back(chains.make_head(fill_slice, 1, -2));
    end

    // Build the stream
    quiet_taken = 0;
    fill_taken = 0;
    for (int i = 0; i < 240; i++) begin
      if (i >= 27 && i < 27 + misses) begin
        head = uncached[i - 27];
      end else if (i >= 69 + shift && i < 99 + shift) begin
        head = hot[fill_slice][fill_taken % hot[fill_slice].size()];
        expect_hit(head, 1'b1);
        fill_taken++;
      end else begin
        slice = quiet[quiet_taken % quiet.size()];
        head = hot[slice][(quiet_taken / quiet.size()) % hot[slice].size()];
        expect_hit(head, 1'b1);
        board.latency_bound[head] = 12;
        quiet_taken++;
      end
      stream.push_back(head);
    end
    send_quiet_stream(port, stream, quiet,
                      $sformatf("port %0d, %0d fills of slice %0d, its run of hits from cycle %0d", port, misses,
                                fill_slice, 69 + shift));
  endtask

  // One port sends 240 lookups, one a cycle, to three fill slices and one
  // quiet slice in turn. From stream cycle 27 the first two turns of each fill
  // slice carry uncached heads. The quiet slice's hits take 12 cycles at most.
  task automatic stream_among_fill_slices(input int port, input int fill [$], input int quiet_slice);
    logic [31:0] stream [$];
    logic [31:0] head;
    int order [$];
    int taken [SLICES];
    int uncached [SLICES];
    int slice;
    int quiet [$];

    order = fill;
    order.push_back(quiet_slice);
    quiet.push_back(quiet_slice);
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = 0;
      uncached[s] = 0;
    end

    // Build the stream
    for (int i = 0; i < 240; i++) begin
      slice = order[i % order.size()];
      if (slice != quiet_slice && i >= 27 && uncached[slice] < 2) begin
        head = chains.make_head(slice, 1, -2);
        uncached[slice]++;
      end else begin
        head = hot[slice][taken[slice] % hot[slice].size()];
        expect_hit(head, 1'b1);
        if (slice == quiet_slice) begin
          board.latency_bound[head] = 12;
        end
        taken[slice]++;
      end
      stream.push_back(head);
    end
    send_quiet_stream(port, stream, quiet,
                      $sformatf("port %0d, fill slices %0d, %0d and %0d, quiet slice %0d", port, fill[0], fill[1],
                                fill[2], quiet_slice));
  endtask

  // Make an uncached head of one adjacency element, in the least used set of its
  // slice that holds no hot head. Its fill then finds a free way or evicts a
  // head that no check needs cached, even once every set holds a head.
  function automatic logic [31:0] uncached_head(input int slice);
    bit hot_set [256];
    int best;

    foreach (hot[slice][i]) begin
      hot_set[set_of(hot[slice][i])] = 1'b1;
    end
    best = -1;
    for (int set = 0; set < 256; set++) begin
      if (!hot_set[set] && (best < 0 || chains.set_use[slice][set] < chains.set_use[slice][best])) begin
        best = set;
      end
    end
    chains.set_use[slice][best]++;
    return chains.placed_head(slice, best, $urandom_range(511, 0));
  endfunction

  // One port sends a stream of lookups, one whenever pipe_req_ready allows, to
  // the slices of a pattern in turn. Every slice of the pattern but the quiet
  // slice is late. From request first_uncached on, the late slices take turns
  // to carry uncached heads of one adjacency element in place of the pattern,
  // fills_each of them for each late slice. Their fills then delay the late
  // slices' hits. The quiet slice meets no fill, miss response or other port's
  // request, so its hits take 12 cycles at most. Every other request carries a
  // cached head.
  //
  // The stream starts gap cycles after a cycle count divisible by eight. The
  // response crossbar's slice priority turns once in eight cycles, so a stream
  // meets the same priority phase whatever ran before it.
  task automatic stream_among_late_slices(input int port, input int pattern [$], input int quiet_slice,
                                          input int fills_each, input int first_uncached, input int gap,
                                          input int requests);
    logic [31:0] stream [$];
    logic [31:0] head;
    int late [$];
    int known [$];
    int taken [SLICES];
    int quiet [$];
    int slice;
    int uncached_end;
    string names;

    // List the late slices in pattern order
    names = "";
    foreach (pattern[i]) begin
      names = {names, i == 0 ? "" : ", ", $sformatf("%0d", pattern[i])};
      known = late.find_index(x) with (x == pattern[i]);
      if (pattern[i] != quiet_slice && known.size() == 0) begin
        late.push_back(pattern[i]);
      end
    end
    quiet.push_back(quiet_slice);
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = 0;
    end

    // Build the stream
    uncached_end = first_uncached + fills_each * late.size();
    for (int i = 0; i < requests; i++) begin
      if (i >= first_uncached && i < uncached_end) begin
        head = uncached_head(late[(i - first_uncached) % late.size()]);
      end else begin
        slice = pattern[i % pattern.size()];
        head = hot[slice][taken[slice] % hot[slice].size()];
        expect_hit(head, 1'b1);
        if (slice == quiet_slice) begin
          board.latency_bound[head] = 12;
        end
        taken[slice]++;
      end
      stream.push_back(head);
    end

    // Align the start to the slice priority
    while (cycle % SLICES != 0) begin
      @(posedge clk);
    end
    wait_cycles(gap);

    send_quiet_stream(port, stream, quiet,
                      $sformatf("port %0d, slices %s in turn, requests %0d to %0d uncached, quiet slice %0d, gap %0d",
                                port, names, first_uncached, uncached_end - 1, quiet_slice, gap),
                      1'b1);
  endtask

  // Sweep the late-slice streams over ports, slices, patterns and phases.
  // Stream i uses port i mod 8 and a quiet slice Q that moves on with i. Its
  // late slices A and B sit one to three below Q, where the rotating priority
  // ranks both ahead of Q in five or six phases of eight. Half the streams use
  // the pattern A, B, Q and three in eight A, B, Q, Q. One in eight adds C,
  // four below Q, as A, B, C, Q. Two late slices take ten uncached heads each
  // and three take eight, so that their fills fall into step and their delayed
  // hits meet Q's hits again and again. At most ten misses then wait at a
  // slice, fewer than its miss queue takes before lkp_ready drops. The gap and
  // the first uncached request step through 0 to 7 and 8 to 15.
  task automatic sweep_late_slices(input int count);
    int port;
    int step;
    int first_uncached;
    int quiet_slice;
    int a;
    int b;
    int c;

    for (int i = 0; i < count; i++) begin
      port = i % PORTS;
      step = i / PORTS;
      first_uncached = 8 + (5 * i + step) % 8;

      // Place the late slices below the quiet slice
      quiet_slice = (3 * i + step) % SLICES;
      case (step % 4)
        0: begin
          a = (quiet_slice + 6) % SLICES;
          b = (quiet_slice + 7) % SLICES;
        end
        1: begin
          a = (quiet_slice + 7) % SLICES;
          b = (quiet_slice + 6) % SLICES;
        end
        2: begin
          a = (quiet_slice + 5) % SLICES;
          b = (quiet_slice + 7) % SLICES;
        end
        default: begin
          a = (quiet_slice + 7) % SLICES;
          b = (quiet_slice + 5) % SLICES;
        end
      endcase
      c = (quiet_slice + 4) % SLICES;

      case ((i + step) % 8)
        0, 1, 2, 3: begin
          stream_among_late_slices(port, '{a, b, quiet_slice}, quiet_slice, 10, first_uncached, step % 8, 200);
        end
        4, 5, 6: begin
          stream_among_late_slices(port, '{a, b, quiet_slice, quiet_slice}, quiet_slice, 10, first_uncached,
                                   step % 8, 200);
        end
        default: begin
          stream_among_late_slices(port, '{a, b, c, quiet_slice}, quiet_slice, 8, first_uncached, step % 8, 200);
        end
      endcase
    end
  endtask

  // Port p and the next port send hits of one slice in the same cycle, and port
  // p a hit of another slice in the next. When the slice takes port p's hit
  // second, that hit arrives a cycle late, beside the on-time one. Port p holds
  // pipe_rsp_ready low with its output register empty while both land, then
  // releases it, and both responses must come. Eight trials start a cycle
  // apart, so that the rotating priorities take each order.
  task automatic landing_beside_on_time(input int port);
    int other;
    int shared_slice;
    int next_slice;

    other = (port + 1) % PORTS;
    shared_slice = (port + 3) % SLICES;
    next_slice = (port + 5) % SLICES;
    $display("[%0d] delayed_hits: port %0d held while a delayed hit of slice %0d and an on-time hit of slice %0d land",
             cycle, port, shared_slice, next_slice);
    for (int trial = 0; trial < 8; trial++) begin
      ready_mode[port] = READY_OFF;
      wait_cycles(2 + trial);
      send(port, hot[shared_slice][0]);
      send(port, hot[next_slice][0]);
      send(other, hot[shared_slice][1]);
      wait_cycles(24);
      ready_mode[port] = READY_ON;
      wait_quiet("held landing beside an on-time hit", 200);
    end
  endtask

  // Hold the quiet slices' hits to 12 cycles beside hits delayed at their own slice
  task automatic delayed_hits();
    int quiet [$];

    // the stream traced on port 3
    stream_beside_delayed_hits(3, 5, '{7, 0, 2, 4, 3}, 2, 0);

    // more fills and later runs, on every port
    for (int i = 0; i < 32; i++) begin
      quiet.delete();
      for (int k = 2; k < 7; k++) begin
        quiet.push_back((i + k) % SLICES);
      end
      stream_beside_delayed_hits(i % PORTS, i % SLICES, quiet, 2 + i % 4, i / 4);
    end

    // three fill slices and one quiet slice in turn
    for (int p = 0; p < PORTS; p++) begin
      stream_among_fill_slices(p, '{p, (p + 1) % SLICES, (p + 2) % SLICES}, (p + 4) % SLICES);
    end

    // a delayed and an on-time hit landing while ready is low
    for (int p = 0; p < PORTS; p++) begin
      landing_beside_on_time(p);
    end

    // the two late-slice streams traced on ports 2 and 5
    stream_among_late_slices(2, '{0, 1, 4, 4}, 4, 2, 15, 0, 240);
    stream_among_late_slices(5, '{1, 7, 2}, 2, 3, 11, 0, 240);

    // late slices and a quiet slice over every port and phase
    sweep_late_slices(320);
  endtask

  task automatic test_backpressure();
    chains.build_pools(32, 16, 8);
    fill_hot(32, -2);
    fill_cold(60);
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        update_pool.push_back(hot[s][i]);
      end
    end
    power_up();
    warm_hot();

    $display("[%0d] backpressure: pipe_rsp_ready low in random stretches, port 7 stopped", cycle);
    for (int p = 0; p < 6; p++) begin
      ready_mode[p] = READY_RANDOM;
    end
    ready_mode[7] = READY_OFF;
    cold_permille = 50;
    set_all_ports(GEN_WORKLOAD, 100);
    update_period = 100;
    wait_cycles(800);
    $display("[%0d] backpressure: port 6 stopped, port 7 in random stretches", cycle);
    ready_mode[7] = READY_RANDOM;
    ready_mode[6] = READY_OFF;
    wait_cycles(800);
    $display("[%0d] backpressure: every port in random stretches", cycle);
    ready_mode[6] = READY_RANDOM;
    wait_cycles(800);
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = READY_ON;
    end
    wait_quiet("backpressure", 4000);
    print_summary();
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] base;
    longint rise;

    chains.build_pools(32, 16, 8);
    fill_hot(24, -2);
    fill_cold(60);
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        update_pool.push_back(hot[s][i]);
      end
    end
    power_up();
    base = 32'h0080_0000 + 32'($urandom_range(32'h00FF_FFFF, 0));
    set_table_base(base);
    warm_hot();
    cold_permille = 30;
    set_all_ports(GEN_WORKLOAD, 100);
    update_period = 64;
    wait_cycles(400);

    // long reset with APB accesses and an update waiting
    $display("[%0d] core_reset: rst_n low under traffic, an update waiting", cycle);
    update_period = 0;
    @(negedge clk);
    rst_n = 1'b0;
    update_jobs.push_back(pick(update_pool));
    wait_cycles(40);
    apb_expect(REG_STATUS, 32'd1, "STATUS in core reset");
    apb_expect_error(1'b0, REG_TABLE_BASE, "core register in core reset");
    apb_expect_error(1'b1, REG_TABLE_BASE, "core register in core reset");
    apb_expect_error(1'b0, REG_LOOKUPS, "core register in core reset");
    apb_expect_error(1'b1, REG_FLUSH, "core register in core reset");
    apb_expect(REG_ID, ID_VALUE, "ID in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    rise = cycle;
    for (int waited = 0; update_busy || awaiting_ready; waited++) begin
      @(posedge clk);
      if (waited > 3000) begin
        fail("core_reset: update waiting across the reset never acknowledged");
        break;
      end
    end
    $display("[%0d] core_reset: pipe_req_ready %0d cycles after rst_n rose, first request taken at %0d, update %s",
             cycle, first_ready_cycle - rise, board.first_accept_cycle,
             update_waiting_at_first_ready ? "waiting then" : "not waiting");
    if (board.first_accept_cycle != first_ready_cycle) begin
      fail("core_reset: no request taken in the first cycle out of reset");
    end
    if (!update_waiting_at_first_ready) begin
      fail("core_reset: the update was not offered in the first cycle out of reset");
    end
    update_period = 64;
    wait_cycles(600);

    // short pulse, stretched inside
    $display("[%0d] core_reset: rst_n low for two cycles", cycle);
    pulse_core_reset(2);
    wait_cycles(600);

    // reset while an update is being served
    $display("[%0d] core_reset: rst_n low while an update is served", cycle);
    while (!update_busy) begin
      @(posedge clk);
    end
    wait_cycles(2);
    pulse_core_reset(6);
    wait_cycles(600);

    stop_traffic();
    wait_quiet("core reset", 4000);
    print_summary();
    $display("%0d requests lost in resets", board.lost_in_reset);
    apb_expect(REG_STATUS, 32'd0, "STATUS");
    apb_expect(REG_TABLE_BASE, base, "TABLE_BASE after core resets");
    apb_expect(REG_LAST_UPDATE, last_acked_seq, "LAST_UPDATE");
    check_counters();
  endtask

  // read LAST_UPDATE while updates may be acknowledged
  task automatic check_last_update();
    logic [31:0] oldest;
    logic [31:0] value;
    oldest = last_acked_seq;
    apb_read(REG_LAST_UPDATE, value);
    if (value < oldest || value > last_acked_seq) begin
      fail($sformatf("LAST_UPDATE reads %08h, expected %08h to %08h", value, oldest, last_acked_seq));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] base;
    logic [31:0] value;
    longint accepted;
    int flushes;

    chains.build_pools(32, 16, 8);
    fill_hot(24, -2);
    fill_cold(60);
    for (int s = 0; s < SLICES; s++) begin
      foreach (hot[s][i]) begin
        update_pool.push_back(hot[s][i]);
      end
    end
    power_up();
    base = 32'h0100_0000 + 32'($urandom_range(32'h00FF_FFFF, 0));
    set_table_base(base);
    warm_hot();
    cold_permille = 20;
    set_all_ports(GEN_WORKLOAD, 100);
    update_period = 64;
    wait_cycles(200);

    // APB reset alone under traffic
    $display("[%0d] apb_reset: presetn low under traffic", cycle);
    accepted = board.accepted_total;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    $display("[%0d] apb_reset: %0d requests taken during the APB reset", cycle, board.accepted_total - accepted);
    if (board.accepted_total - accepted < 100) begin
      fail($sformatf("apb_reset: only %0d requests taken during the APB reset", board.accepted_total - accepted));
    end
    wait_cycles(40);
    apb_expect(REG_TABLE_BASE, base, "TABLE_BASE after an APB reset");
    check_last_update();

    // an access at each offset from the end of the APB reset
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    for (int k = 0; k < 6; k++) begin
      $display("[%0d] apb_reset: access starting %0d pclk cycles after presetn rises", cycle, k);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      repeat (k) @(posedge pclk);
      case (k % 3)
        0: apb_expect(REG_TABLE_BASE, base, "TABLE_BASE right after an APB reset");
        1: apb_expect(REG_ID, ID_VALUE, "ID right after an APB reset");
        default: apb_write(REG_FLUSH, 32'd1);
      endcase
    end
    apb_read(REG_FLUSHES, value);
    if (int'(value) - flushes < 2 * SLICES) begin
      fail($sformatf("apb_reset: two FLUSH writes right after APB resets counted %0d slice flushes",
                     int'(value) - flushes));
    end
    check_last_update();

    // both resets together
    $display("[%0d] apb_reset: rst_n and presetn low together", cycle);
    stop_traffic();
    wait_quiet("apb reset", 4000);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    chains.image_base = '0;
    wait_cycles(80);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (awaiting_ready) begin
      @(posedge clk);
    end
    wait_core_ready();
    apb_expect(REG_TABLE_BASE, 32'd0, "TABLE_BASE after both resets");
    apb_expect(REG_LAST_UPDATE, 32'd0, "LAST_UPDATE after both resets");
    warm_hot();
    print_summary();
    check_counters();
  endtask

  task automatic test_apb_regs();
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] heads [$];
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001};
    logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] counters [$] = '{REG_LOOKUPS, REG_MISSES, REG_WALKS, REG_UPDATES, REG_FLUSHES, REG_WALK_ERRORS,
                                  REG_WALK_PEAK};
    logic [31:0] error_head;
    logic [31:0] depth_head;
    logic [31:0] loop;
    int flushes;

    chains.build_pools(16, 8, 4);
    fill_hot(4, -2);
    error_head = chains.head_word(3, chains.element_word(4'd11, chains.random_adjacency()));
    loop = chains.fresh_address();
    chains.create(loop, chains.element_word(ENCAP, loop));
    depth_head = chains.head_to(4, LABEL, loop);
    for (int s = 0; s < SLICES; s++) begin
      heads.push_back(chains.make_head(s, 4, -2));
      heads.push_back(chains.make_head(s, 4, -2));
    end
    power_up();

    $display("[%0d] apb_regs: reset values", cycle);
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_ID | 12'h003, ID_VALUE, "ID with address bits 1:0 set");
    wait_core_ready();
    apb_expect(REG_TABLE_BASE, 32'd0, "TABLE_BASE");
    apb_expect(REG_LAST_UPDATE, 32'd0, "LAST_UPDATE");
    foreach (counters[i]) begin
      apb_expect(counters[i], 32'd0, $sformatf("counter %03h", counters[i]));
    end

    $display("[%0d] apb_regs: TABLE_BASE and unmapped addresses", cycle);
    foreach (patterns[i]) begin
      apb_write(REG_TABLE_BASE, patterns[i]);
      apb_expect(REG_TABLE_BASE, patterns[i], "TABLE_BASE");
    end
    apb_expect(REG_TABLE_BASE | 12'h002, patterns[patterns.size() - 1], "TABLE_BASE with address bits 1:0 set");
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], "unmapped");
      apb_expect_error(1'b1, unmapped[i], "unmapped");
    end
    base = 32'h2000_0000 + 32'($urandom_range(32'h0FFF_FFFF, 0));
    set_table_base(base);

    $display("[%0d] apb_regs: walks read at TABLE_BASE %08h", cycle, base);
    warm_hot();
    apb_write(REG_ID, 32'h0);
    apb_write(REG_LOOKUPS, 32'hFFFF);
    apb_write(REG_LAST_UPDATE, 32'h1234);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_LAST_UPDATE, 32'd0, "LAST_UPDATE after a write");
    check_counters();

    $display("[%0d] apb_regs: updates and LAST_UPDATE", cycle);
    update_seq = 32'($urandom_range(32'h7FFF_0000, 32'h1000));
    for (int i = 0; i < 3; i++) begin
      update_now(hot[i][0]);
      apb_expect(REG_LAST_UPDATE, last_acked_seq, "LAST_UPDATE");
    end
    lookup_each(heads, "lookups after updates");

    $display("[%0d] apb_regs: FLUSH", cycle);
    apb_read(REG_FLUSHES, value);
    flushes = int'(value);
    apb_write(REG_FLUSH, 32'd0);
    apb_expect(REG_FLUSHES, 32'(flushes), "FLUSHES after writing 0 to FLUSH");
    apb_write(REG_FLUSH, 32'd1);
    apb_expect(REG_FLUSHES, 32'(flushes + SLICES), "FLUSHES after writing 1 to FLUSH");
    chains.forget_walks(-1);
    lookup_each(heads, "lookups after FLUSH");

    $display("[%0d] apb_regs: WALK_ERRORS and WALK_PEAK", cycle);
    lookup_one(0, error_head, "kind error");
    lookup_one(1, depth_head, "depth error");
    apb_expect(REG_WALK_ERRORS, 32'(chains.reads_of(error_head) + chains.reads_of(depth_head)), "WALK_ERRORS");
    chains.forget_walks(-1);
    apb_write(REG_FLUSH, 32'd1);
    foreach (heads[i]) begin
      send(i % PORTS, heads[i]);
    end
    wait_quiet("walk peak", 3000);
    apb_read(REG_WALK_PEAK, value);
    $display("[%0d] apb_regs: WALK_PEAK %0d", cycle, value);
    if (value < 8 || value > 48) begin
      fail($sformatf("WALK_PEAK reads %0d after sixteen misses at once", value));
    end
    check_counters();

    $display("[%0d] apb_regs: a core reset alone", cycle);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(40);
    apb_expect(REG_STATUS, 32'd1, "STATUS in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    while (awaiting_ready) begin
      @(posedge clk);
    end
    wait_core_ready();
    foreach (counters[i]) begin
      apb_expect(counters[i], 32'd0, $sformatf("counter %03h after a core reset", counters[i]));
    end
    apb_expect(REG_TABLE_BASE, base, "TABLE_BASE after a core reset");
    apb_expect(REG_LAST_UPDATE, last_acked_seq, "LAST_UPDATE after a core reset");
    lookup_each(heads, "lookups after a core reset");
    check_counters();
    print_summary();
  endtask

  // Scan shift: the longest top chain's 7,315 flops (run top_t11), room for a chain 2% longer,
  // and 256 bits compared at the longest delay searched
  localparam int SCAN_SHIFTS = 7720;
  localparam int SCAN_COMPARED = 256;

  logic [7:0] scan_sent [SCAN_SHIFTS];
  logic [7:0] scan_seen [SCAN_SHIFTS];

  // The delay in shifts at which scan_out of a chain repeats its scan_in, or -1.
  // A chain may end inverted, so the first compared bit sets the polarity and
  // every later bit must keep it.
  function automatic int chain_delay(input int chain, output bit inverted);
    bit matched;
    inverted = 1'b0;
    for (int delay = 0; delay <= SCAN_SHIFTS - SCAN_COMPARED; delay++) begin
      inverted = scan_seen[delay][chain] ^ scan_sent[0][chain];
      matched = 1'b1;
      for (int n = delay + 1; n < SCAN_SHIFTS && matched; n++) begin
        matched = (scan_seen[n][chain] ^ inverted) == scan_sent[n - delay][chain];
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Check that the shifted pattern came through every chain
  task automatic check_scan_out();
    bit toggled [8];
    bit any_high;
    bit any_toggled;
    bit inverted;
    int delay;

    any_high = 1'b0;
    any_toggled = 1'b0;
    for (int chain = 0; chain < 8; chain++) begin
      toggled[chain] = 1'b0;
      for (int n = 0; n < SCAN_SHIFTS; n++) begin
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
    for (int chain = 0; chain < 8; chain++) begin
      if (!toggled[chain]) begin
        fail($sformatf("shift: scan_out[%0d] stayed %0d for the whole shift, although not every scan_out stayed 0",
                       chain, scan_seen[0][chain]));
        continue;
      end
      delay = chain_delay(chain, inverted);
      if (delay < 0) begin
        fail($sformatf("shift: scan_out[%0d] toggles but follows scan_in[%0d] at no delay up to %0d shifts", chain,
                       chain, SCAN_SHIFTS - SCAN_COMPARED));
      end else begin
        $display("[%0d] shift: chain %0d, scan_out follows scan_in %0d shifts later (%0d flops), %0s, %0d bits compared",
                 cycle, chain, delay, delay + 1, inverted ? "inverted" : "not inverted", SCAN_SHIFTS - delay);
      end
    end
  endtask

  task automatic test_shift();
    real start;
    chains.build_pools(16, 8, 4);
    fill_hot(2, -2);

    // Capture once in test mode, with the modes set while clk is low
    // The edge loads phase 0 into the phase ring, which has no reset and is not
    // scanned, and clocks every flop whose gate is open. pclk is not used in the
    // test modes and stays stopped.
    clk_half_ns = 2.5;
    pclk_running = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge clk);
    @(negedge clk);
    $display("[%0d] shift: one capture edge in test mode", cycle);

    // Shift random scan data, one bit a chain for each four tester cycles
    // Pulses 0 to 3 of each shift are phases 0 to 3, so every flop shifts once.
    scan_en = 1'b1;
    clk_half_ns = 0.625;
    start = $realtime;
    $display("[%0d] shift: %0d shifts of four phases at 1.25 ns with random scan data", cycle, SCAN_SHIFTS);
    for (int n = 0; n < SCAN_SHIFTS; n++) begin
      scan_in = 8'($urandom);
      scan_sent[n] = scan_in;
      repeat (4) @(negedge clk);
      scan_seen[n] = scan_out;
    end
    $display("FIGURE shift_start_ns %.1f", start);
    $display("FIGURE shift_end_ns %.1f", $realtime);
    check_scan_out();

    // In the test modes the APB flops run on the top's phase 0 line, so with
    // pclk stopped an APB reset and an ID read still complete in capture mode.
    scan_en = 1'b0;
    clk_half_ns = 2.5;
    pclk_running = 1'b0;
    @(negedge clk);
    $display("[%0d] shift: capture at 5 ns with pclk stopped, APB reset and ID read on the phase 0 clock", cycle);
    presetn = 1'b0;
    wait_cycles(6);
    @(negedge clk);
    presetn = 1'b1;
    apb_expect(REG_ID, ID_VALUE, "ID in capture mode with pclk stopped");

    // back to functional mode while clk is low
    // pclk restarts only after the APB clock mux has switched, because the mux's
    // select may change only while both of its clocks are stopped.
    @(negedge clk);
    test_mode = 1'b0;
    pclk_running = 1'b1;
    scan_in = '0;
    clk_half_ns = period_ns / 2.0;
    @(negedge clk);
    power_up();
    warm_hot();
    for (int s = 0; s < SLICES; s++) begin
      lookup_one(s, hot[s][1], "hits after shift");
    end
    update_now(hot[3][0]);
    lookup_one(0, hot[3][0], "update after shift");
    apb_expect(REG_ID, ID_VALUE, "ID after shift");
    check_counters();
    print_summary();
  endtask

  // watchdog
  initial begin
    int limit;
    real period;
    string name;
    limit = 60000;
    if ($value$plusargs("test=%s", name) && (name == "update_race" || name == "flush" || name == "miss_burst")) begin
      limit = 200000;
    end
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #(real'(limit) * period);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    int latency;

    // idle inputs
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pipe_req_valid = '0;
    pipe_req_head = '0;
    pipe_req_tag = '0;
    pipe_rsp_ready = '1;
    upd_valid = 1'b0;
    upd_data = '0;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "peak";
    end

    for (int p = 0; p < PORTS; p++) begin
      next_tag[p] = 16'($urandom);
      port_rate[p] = 100;
      ready_mode[p] = READY_ON;
    end
    chains.image_base = '0;
    board.window_start = -1;
    board.window_end = -1;
    $display("[0] test %s, clock period %.3f ns", test_name, period_ns);

    case (test_name)
      "peak": test_peak();
      "workload": test_workload();
      "random": test_random();
      "update_race": test_update_race();
      "flush": test_flush();
      "miss_burst": test_miss_burst();
      "walk_errors": test_walk_errors();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb_regs": test_apb_regs();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (chains.stray_reads > 0) begin
      fail($sformatf("%0d table reads outside the table image", chains.stray_reads));
    end
    $display("[%0d] test %s done, %0d failures", cycle, test_name, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
