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
  localparam int COUNT_BITS = 4;
  localparam int CAPACITY = HIT_DEPTH + 1;

  logic [NUM_SLICES-1:0]            first_arrival;
  logic [NUM_SLICES-1:0]            last_arrival;
  logic                             land_first;
  logic                             land_last;
  logic [ENTRY_BITS-1:0]            first_entry;
  logic [ENTRY_BITS-1:0]            last_entry;
  logic                             first_hit;
  logic                             last_hit;
  logic                             first_on_time;
  logic                             last_on_time;
  logic                             overtake;
  logic                             overtake_first;
  logic [ENTRY_BITS-1:0]            overtake_entry;
  logic                             queue_first;
  logic                             queue_last;
  logic                             on_time_valid;
  logic                             on_time_clk;
  logic [ENTRY_BITS-1:0]            on_time_entry;
  logic [1:0]                       output_free;
  logic [1:0]                       on_time_sent;
  logic [1:0]                       on_time_valid_next;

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

  // Order this port's arrivals
  // The slice stages send no more than the two slots that were opened.
  assign first_arrival = lowest_one(arrival);
  assign last_arrival = highest_one(arrival);
  assign land_first = (arrival != '0);
  assign land_last = (first_arrival != last_arrival);
  assign first_hit = (first_arrival & send_hit) != '0;
  assign last_hit = (last_arrival & send_hit) != '0;
  assign first_on_time = land_first & ((first_arrival & send_on_time) != '0);
  assign last_on_time = land_last & ((last_arrival & send_on_time) != '0);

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

  // Let an on-time hit overtake the queue
  // A hit that arrived on time leaves ahead of every hit that waits in the queue, since those were delayed on
  // their way and the on-time hit would otherwise inherit their delay. The overtaking hit is kept in its own
  // register when the output register is full, and stays there only while pipe_rsp_ready is low. Whether it
  // overtakes depends on registers alone, not on the late pipe_rsp_ready. While that register holds a hit,
  // new hits take the queue.
  assign overtake = (first_on_time | last_on_time) & ~on_time_valid;
  assign overtake_first = first_on_time;
  assign overtake_entry = overtake_first ? first_entry : last_entry;

  nhr_clock_gate u_on_time_gate (
    .clk(clk),
    .enable(overtake & pipe_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(on_time_clk)
  );

  always_ff @(posedge on_time_clk) begin
    on_time_entry <= overtake_entry;
  end

  // Sort the other arrivals into hits and miss responses
  // With one arrival the first and the last are the same response, so only the first lands.
  assign queue_first = land_first & first_hit & ~(overtake & overtake_first);
  assign queue_last = land_last & last_hit & ~(overtake & ~overtake_first);
  assign hit_land_first = queue_first | queue_last;
  assign hit_land_last = queue_first & queue_last;
  assign hit_first_entry = queue_first ? first_entry : last_entry;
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
  // The held on-time hit goes first, then an overtaking one, then the queue, then the miss holder.
  // A hit that lands at an empty queue goes straight to the output register, which keeps the hit path at
  // ten edges. It is still written to the queue, and the read side steps past it in the same cycle.
  assign hit_waiting = (hit_count != '0) | hit_land_first;
  assign miss_waiting = (miss_count != '0);

  for (genvar ready = 0; ready < 2; ready++) begin : g_read
    assign output_free[ready] = ~pipe_rsp_valid | (ready == 1);
    assign on_time_sent[ready] = (on_time_valid | overtake) & output_free[ready];
    assign on_time_valid_next[ready] = (on_time_valid | overtake) & ~output_free[ready];
    assign hit_read[ready] = ~on_time_valid & ~overtake & hit_waiting & output_free[ready];
    assign miss_read[ready] = ~on_time_valid & ~overtake & ~hit_waiting & miss_waiting & output_free[ready];
  end

  assign pop = pipe_rsp_valid & pipe_rsp_ready;
  assign output_load = (on_time_valid | overtake | hit_waiting | miss_waiting) & (~pipe_rsp_valid | pop);
  assign output_entry = on_time_valid ? on_time_entry
                      : overtake ? overtake_entry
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
  // selected by it last. Either slot may bring a hit or a miss response, so each queue counts both.
  // A held on-time hit takes one of the queue's places, since the next hit may need the queue.
  assign open_count = COUNT_BITS'(open_one) + COUNT_BITS'(open_two);
  assign miss_open_count = COUNT_BITS'(open_one & miss_one) + COUNT_BITS'(open_two & miss_two);

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    logic                  valid_next;
    logic [COUNT_BITS-1:0] held;
    logic [COUNT_BITS:0]   space;
    logic [COUNT_BITS:0]   miss_space;
    logic                  fits_one;
    logic                  fits_two;
    logic                  miss_fits_one;
    logic                  miss_fits_two;

    assign valid_next = on_time_sent[ready] | hit_read[ready] | miss_read[ready] | (pipe_rsp_valid & (ready == 0));
    assign held = hit_count_next[ready] + COUNT_BITS'(valid_next) + COUNT_BITS'(on_time_valid_next[ready]);
    assign space = (COUNT_BITS+1)'(CAPACITY) - (COUNT_BITS+1)'(held) - (COUNT_BITS+1)'(open_count);
    assign fits_one = ~space[COUNT_BITS] & (space != '0);
    assign fits_two = ~space[COUNT_BITS] & (space > (COUNT_BITS+1)'(1));
    assign miss_space = (COUNT_BITS+1)'(MISS_DEPTH) - (COUNT_BITS+1)'(miss_count_next[ready])
                        - (COUNT_BITS+1)'(miss_open_count);
    assign miss_fits_one = ~miss_space[COUNT_BITS] & (miss_space != '0);
    assign miss_fits_two = ~miss_space[COUNT_BITS] & (miss_space > (COUNT_BITS+1)'(1));
  end

  assign open_one_next = pipe_rsp_ready ? g_ready[1].fits_one : g_ready[0].fits_one;
  assign open_two_next = pipe_rsp_ready ? g_ready[1].fits_two : g_ready[0].fits_two;
  assign miss_one_next = pipe_rsp_ready ? g_ready[1].miss_fits_one : g_ready[0].miss_fits_one;
  assign miss_two_next = pipe_rsp_ready ? g_ready[1].miss_fits_two : g_ready[0].miss_fits_two;

  // Report the cycles owed
  // Every response that waits in either queue or the on-time register while pipe_rsp_ready is high needs a
  // free output cycle.
  assign backlog = 4'(hit_count) + 4'(miss_count) + 4'(on_time_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_rsp_valid <= 1'b0;
      on_time_valid <= 1'b0;
      open_one <= 1'b0;
      open_two <= 1'b0;
      miss_one <= 1'b0;
      miss_two <= 1'b0;
      miss_returned <= 1'b0;
    end else begin
      pipe_rsp_valid <= output_valid_next;
      on_time_valid <= pipe_rsp_ready ? on_time_valid_next[1] : on_time_valid_next[0];
      open_one <= open_one_next;
      open_two <= open_two_next;
      miss_one <= miss_one_next;
      miss_two <= miss_two_next;
      miss_returned <= pop & (pipe_rsp_status == STATUS_MISS);
    end
  end

endmodule
