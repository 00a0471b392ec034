// Response stage at a pipeline port
module nhr_rsp_xbar_port_stage
  import nhr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_SLICES-1:0]                 arrival,
  input  logic [NUM_SLICES-1:0]                 send_hit,
  input  logic [NUM_SLICES-1:0]                 send_on_time,
  input  logic [NUM_SLICES*(STATUS_BITS+SEQ_BITS+RESULT_BITS)-1:0] send_entry,
  output logic                                  open_on_time,
  output logic                                  open_one,
  output logic                                  open_two,
  output logic                                  miss_one,
  output logic                                  miss_two,

  output logic [3:0]                            backlog,
  output logic                                  miss_returned,

  output logic                                  pipe_rsp_valid,
  input  logic                                  pipe_rsp_ready,
  output logic [SEQ_BITS-1:0]                   pipe_rsp_tag,
  output logic [STATUS_BITS-1:0]                pipe_rsp_status,
  output logic [RESULT_BITS-1:0]                pipe_rsp_result
);

  localparam int ENTRY_BITS = STATUS_BITS + SEQ_BITS + RESULT_BITS;
  localparam int HIT_DEPTH = 8;
  localparam int MISS_DEPTH = 6;
  localparam int ON_TIME_DEPTH = 2;
  localparam int COUNT_BITS = 4;
  localparam int ON_TIME_COUNT_BITS = 2;
  localparam int CAPACITY = HIT_DEPTH + 1;
  localparam int ON_TIME_CAPACITY = ON_TIME_DEPTH + 1;

  logic [NUM_SLICES-1:0]            ranked_arrival;
  logic [NUM_SLICES-1:0]            on_time_arrival;
  logic [NUM_SLICES-1:0]            first_arrival;
  logic [NUM_SLICES-1:0]            last_arrival;
  logic                             land_first;
  logic                             land_last;
  logic [ENTRY_BITS-1:0]            first_entry;
  logic [ENTRY_BITS-1:0]            last_entry;
  logic                             first_hit;
  logic                             last_hit;
  logic [1:0]                       output_free;

  logic                             on_time_land;
  logic [ENTRY_BITS-1:0]            on_time_entry;
  logic [ENTRY_BITS-1:0]            on_time_head;
  logic [ON_TIME_COUNT_BITS-1:0]    on_time_count;
  logic [1:0][ON_TIME_COUNT_BITS-1:0] on_time_count_next;
  logic [1:0]                       on_time_read;
  logic                             on_time_waiting;

  logic                             hit_land_first;
  logic                             hit_land_last;
  logic [ENTRY_BITS-1:0]            hit_first_entry;
  logic [ENTRY_BITS-1:0]            hit_head;
  logic [COUNT_BITS-1:0]            hit_count;
  logic [1:0][COUNT_BITS-1:0]       hit_count_next;
  logic [1:0]                       hit_read;
  logic                             miss_land_first;
  logic                             miss_land_last;
  logic [ENTRY_BITS-1:0]            miss_first_entry;
  logic [ENTRY_BITS-1:0]            miss_head;
  logic [COUNT_BITS-1:0]            miss_count;
  logic [1:0][COUNT_BITS-1:0]       miss_count_next;
  logic [1:0]                       miss_read;

  logic                             hit_waiting;
  logic                             miss_waiting;
  logic                             pop;
  logic                             output_load;
  logic                             output_clk;
  logic                             output_valid_next;
  logic [ENTRY_BITS-1:0]            output_entry;
  logic [COUNT_BITS-1:0]            open_count;
  logic [COUNT_BITS-1:0]            miss_open_count;
  logic [COUNT_BITS:0]              backlog_sum;
  logic                             open_on_time_next;
  logic                             open_one_next;
  logic                             open_two_next;
  logic                             miss_one_next;
  logic                             miss_two_next;

  // Keep the lowest set bit
  function automatic logic [NUM_SLICES-1:0] lowest_one(input logic [NUM_SLICES-1:0] bits);
    logic [NUM_SLICES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_SLICES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Keep the highest set bit
  function automatic logic [NUM_SLICES-1:0] highest_one(input logic [NUM_SLICES-1:0] bits);
    logic [NUM_SLICES-1:0] above;
    above[NUM_SLICES-1] = 1'b0;
    for (int i = NUM_SLICES - 2; i >= 0; i--) begin
      above[i] = above[i+1] | bits[i+1];
    end
    return bits & ~above;
  endfunction

  // Take the on-time arrival apart
  // At most one slice sends through the on-time slot, beside the two ranked slots.
  assign on_time_arrival = arrival & send_on_time;
  assign ranked_arrival = arrival & ~send_on_time;
  assign on_time_land = (on_time_arrival != '0);

  always_comb begin
    on_time_entry = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (on_time_arrival[s]) begin
        on_time_entry = on_time_entry | send_entry[s*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  // Order the ranked arrivals
  // The slice stages send no more than the two slots that were opened.
  assign first_arrival = lowest_one(ranked_arrival);
  assign last_arrival = highest_one(ranked_arrival);
  assign land_first = (ranked_arrival != '0);
  assign land_last = (first_arrival != last_arrival);
  assign first_hit = (first_arrival & send_hit) != '0;
  assign last_hit = (last_arrival & send_hit) != '0;

  always_comb begin
    first_entry = '0;
    last_entry = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (first_arrival[s]) begin
        first_entry = first_entry | send_entry[s*ENTRY_BITS +: ENTRY_BITS];
      end
      if (last_arrival[s]) begin
        last_entry = last_entry | send_entry[s*ENTRY_BITS +: ENTRY_BITS];
      end
    end
  end

  // Queue on-time hits ahead of the rest
  // A hit that arrived on time leaves ahead of every hit that waits in the hit queue, since those were delayed
  // on their way and the on-time hit would otherwise inherit their delay. It waits in its own queue only while
  // pipe_rsp_ready holds the output register.
  nhr_rsp_xbar_port_queue #(
    .DEPTH(ON_TIME_DEPTH),
    .COUNT_BITS(ON_TIME_COUNT_BITS)
  ) u_on_time_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .land_first(on_time_land),
    .land_last(1'b0),
    .first_entry(on_time_entry),
    .last_entry(on_time_entry),
    .ready(pipe_rsp_ready),
    .read(on_time_read),
    .count(on_time_count),
    .count_next(on_time_count_next),
    .head_entry(on_time_head)
  );

  // Sort the ranked arrivals into hits and miss responses
  // With one arrival the first and the last are the same response, so only the first lands.
  assign hit_land_first = land_first & (first_hit | (land_last & last_hit));
  assign hit_land_last = land_last & first_hit & last_hit;
  assign hit_first_entry = first_hit ? first_entry : last_entry;
  assign miss_land_first = land_first & (~first_hit | (land_last & ~last_hit));
  assign miss_land_last = land_last & ~first_hit & ~last_hit;
  assign miss_first_entry = first_hit ? last_entry : first_entry;

  // Queue hits and miss responses apart
  // Miss responses wait in a holder of their own and leave only in cycles with no hit to send, so they
  // never delay a hit. Each one waiting costs the port one request cycle (nhr_port_in), which frees the
  // output cycle that it takes.
  nhr_rsp_xbar_port_queue #(
    .DEPTH(HIT_DEPTH),
    .COUNT_BITS(COUNT_BITS)
  ) u_hit_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .land_first(hit_land_first),
    .land_last(hit_land_last),
    .first_entry(hit_first_entry),
    .last_entry(last_entry),
    .ready(pipe_rsp_ready),
    .read(hit_read),
    .count(hit_count),
    .count_next(hit_count_next),
    .head_entry(hit_head)
  );

  nhr_rsp_xbar_port_queue #(
    .DEPTH(MISS_DEPTH),
    .COUNT_BITS(COUNT_BITS)
  ) u_miss_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .land_first(miss_land_first),
    .land_last(miss_land_last),
    .first_entry(miss_first_entry),
    .last_entry(last_entry),
    .ready(pipe_rsp_ready),
    .read(miss_read),
    .count(miss_count),
    .count_next(miss_count_next),
    .head_entry(miss_head)
  );

  // Load the output register
  // The on-time queue goes first, then the hit queue, then the miss holder.
  // A hit that lands at an empty queue goes straight to the output register, which keeps the hit path at
  // ten edges. It is still written to the queue, and the read side steps past it in the same cycle.
  assign on_time_waiting = (on_time_count != '0) | on_time_land;
  assign hit_waiting = (hit_count != '0) | hit_land_first;
  assign miss_waiting = (miss_count != '0);

  for (genvar ready = 0; ready < 2; ready++) begin : g_read
    assign output_free[ready] = ~pipe_rsp_valid | (ready == 1);
    assign on_time_read[ready] = on_time_waiting & output_free[ready];
    assign hit_read[ready] = ~on_time_waiting & hit_waiting & output_free[ready];
    assign miss_read[ready] = ~on_time_waiting & ~hit_waiting & miss_waiting & output_free[ready];
  end

  assign pop = pipe_rsp_valid & pipe_rsp_ready;
  assign output_load = (on_time_waiting | hit_waiting | miss_waiting) & (~pipe_rsp_valid | pop);
  assign output_entry = on_time_waiting ? ((on_time_count == '0) ? on_time_entry : on_time_head)
                      : ~hit_waiting ? miss_head
                      : (hit_count == '0) ? hit_first_entry : hit_head;
  assign output_valid_next = output_load | (pipe_rsp_valid & ~pop);

  nhr_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {pipe_rsp_status, pipe_rsp_tag, pipe_rsp_result} <= output_entry;
  end

  // Open the slots that fit
  // Slots opened now land two edges later, behind at most the slots opened a cycle earlier.
  // The count assumes no drain in between, because pipe_rsp_ready may stay low.
  // pipe_rsp_ready comes late from the port pin, so the count is worked out for both of its values and
  // selected by it last. Either ranked slot may bring a hit or a miss response, so each of their queues counts
  // both. The output register counts in every queue's capacity, since it holds a response whenever any
  // queue does.
  assign open_count = COUNT_BITS'(open_one) + COUNT_BITS'(open_two);
  assign miss_open_count = COUNT_BITS'(open_one & miss_one) + COUNT_BITS'(open_two & miss_two);

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    logic                  valid_next;
    logic [COUNT_BITS-1:0] held;
    logic [2:0]            on_time_space;
    logic [COUNT_BITS:0]   space;
    logic [COUNT_BITS:0]   miss_space;
    logic                  fits_one;
    logic                  fits_two;
    logic                  miss_fits_one;
    logic                  miss_fits_two;

    assign valid_next = on_time_read[ready] | hit_read[ready] | miss_read[ready] | (pipe_rsp_valid & (ready == 0));
    assign on_time_space = 3'(ON_TIME_CAPACITY) - 3'(on_time_count_next[ready]) - 3'(valid_next)
                           - 3'(open_on_time);
    assign held = hit_count_next[ready] + COUNT_BITS'(valid_next);
    assign space = (COUNT_BITS+1)'(CAPACITY) - (COUNT_BITS+1)'(held) - (COUNT_BITS+1)'(open_count);
    assign fits_one = ~space[COUNT_BITS] & (space != '0);
    assign fits_two = ~space[COUNT_BITS] & (space > (COUNT_BITS+1)'(1));
    assign miss_space = (COUNT_BITS+1)'(MISS_DEPTH) - (COUNT_BITS+1)'(miss_count_next[ready])
                        - (COUNT_BITS+1)'(miss_open_count);
    assign miss_fits_one = ~miss_space[COUNT_BITS] & (miss_space != '0);
    assign miss_fits_two = ~miss_space[COUNT_BITS] & (miss_space > (COUNT_BITS+1)'(1));
  end

  assign open_on_time_next = pipe_rsp_ready ? (g_ready[1].on_time_space != '0) : (g_ready[0].on_time_space != '0);
  assign open_one_next = pipe_rsp_ready ? g_ready[1].fits_one : g_ready[0].fits_one;
  assign open_two_next = pipe_rsp_ready ? g_ready[1].fits_two : g_ready[0].fits_two;
  assign miss_one_next = pipe_rsp_ready ? g_ready[1].miss_fits_one : g_ready[0].miss_fits_one;
  assign miss_two_next = pipe_rsp_ready ? g_ready[1].miss_fits_two : g_ready[0].miss_fits_two;

  // Report the cycles owed
  // Every response that waits in a queue while pipe_rsp_ready is high needs a free output cycle. The count
  // stops at 15, which is above any number of drops that the port has on its way.
  assign backlog_sum = (COUNT_BITS+1)'(hit_count) + (COUNT_BITS+1)'(miss_count) + (COUNT_BITS+1)'(on_time_count);
  assign backlog = backlog_sum[COUNT_BITS] ? 4'hf : backlog_sum[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_rsp_valid <= 1'b0;
      open_on_time <= 1'b0;
      open_one <= 1'b0;
      open_two <= 1'b0;
      miss_one <= 1'b0;
      miss_two <= 1'b0;
      miss_returned <= 1'b0;
    end else begin
      pipe_rsp_valid <= output_valid_next;
      open_on_time <= open_on_time_next;
      open_one <= open_one_next;
      open_two <= open_two_next;
      miss_one <= miss_one_next;
      miss_two <= miss_two_next;
      miss_returned <= pop & (pipe_rsp_status == STATUS_MISS);
    end
  end

endmodule
