// Response stage at a pipeline port
module nhr_rsp_xbar_port_stage
  import nhr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [NUM_SLICES-1:0]                 arrival,
  input  logic [NUM_SLICES-1:0]                 send_hit,
  input  logic [NUM_SLICES*(STATUS_BITS+SEQ_BITS+RESULT_BITS)-1:0] send_entry,
  output logic                                  open_one,
  output logic                                  open_two,

  output logic                                  miss_landed,
  output logic                                  miss_returned,

  output logic                                  pipe_rsp_valid,
  input  logic                                  pipe_rsp_ready,
  output logic [SEQ_BITS-1:0]                   pipe_rsp_tag,
  output logic [STATUS_BITS-1:0]                pipe_rsp_status,
  output logic [RESULT_BITS-1:0]                pipe_rsp_result
);

  localparam int ENTRY_BITS = STATUS_BITS + SEQ_BITS + RESULT_BITS;
  localparam int DEPTH = 8;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int CAPACITY = DEPTH + 1;

  logic [NUM_SLICES-1:0]   first_arrival;
  logic [NUM_SLICES-1:0]   last_arrival;
  logic                    land_first;
  logic                    land_last;
  logic [ENTRY_BITS-1:0]   first_entry;
  logic [ENTRY_BITS-1:0]   last_entry;

  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   queue_count_next;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        second_select;
  logic                    write_odd;
  logic [DEPTH-1:0]        read_select;
  logic [ENTRY_BITS-1:0]   even_data;
  logic [ENTRY_BITS-1:0]   odd_data;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    queue_empty;
  logic [ENTRY_BITS-1:0]   output_entry;

  logic                    pop;
  logic                    output_load;
  logic                    output_clk;
  logic                    output_valid_next;
  logic [COUNT_BITS-1:0]   open_count;
  logic                    open_one_next;
  logic                    open_two_next;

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

  // Land arrivals in adjacent entries
  // Adjacent entries alternate between two banks, so each entry has one data source.
  assign second_select = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  always_comb begin
    write_odd = 1'b0;
    for (int i = 1; i < DEPTH; i += 2) begin
      write_odd = write_odd | write_select[i];
    end
  end
  assign even_data = write_odd ? last_entry : first_entry;
  assign odd_data = write_odd ? first_entry : last_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = (land_first & write_select[i]) | (land_last & second_select[i]);

    nhr_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= (i % 2 == 0) ? even_data : odd_data;
    end

    assign entry[i] = stored;
  end

  // Read the queue head
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head_entry = head_entry | entry[i];
      end
    end
  end

  // Load the output register
  // A first arrival at an empty queue goes straight to the output register, which keeps the hit path at ten
  // edges. It is still written to the queue, and the read side steps past it in the same cycle.
  assign pop = pipe_rsp_valid & pipe_rsp_ready;
  assign queue_empty = (queue_count == '0);
  assign output_load = (~queue_empty | land_first) & (~pipe_rsp_valid | pop);
  assign output_entry = queue_empty ? first_entry : head_entry;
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
  // selected by it last.
  assign open_count = COUNT_BITS'(open_one) + COUNT_BITS'(open_two);

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    logic                  load;
    logic                  valid_next;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS-1:0] held;
    logic [COUNT_BITS:0]   space;
    logic                  fits_one;
    logic                  fits_two;

    assign load = (~queue_empty | land_first) & (~pipe_rsp_valid | (ready == 1));
    assign valid_next = load | (pipe_rsp_valid & (ready == 0));
    assign count_next = queue_count + COUNT_BITS'(land_first) + COUNT_BITS'(land_last) - COUNT_BITS'(load);
    assign held = count_next + COUNT_BITS'(valid_next);
    assign space = (COUNT_BITS+1)'(CAPACITY) - (COUNT_BITS+1)'(held) - (COUNT_BITS+1)'(open_count);
    assign fits_one = ~space[COUNT_BITS] & (space != '0);
    assign fits_two = ~space[COUNT_BITS] & (space > (COUNT_BITS+1)'(1));
  end

  assign queue_count_next = pipe_rsp_ready ? g_ready[1].count_next : g_ready[0].count_next;
  assign open_one_next = pipe_rsp_ready ? g_ready[1].fits_one : g_ready[0].fits_one;
  assign open_two_next = pipe_rsp_ready ? g_ready[1].fits_two : g_ready[0].fits_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      pipe_rsp_valid <= 1'b0;
      open_one <= 1'b0;
      open_two <= 1'b0;
      miss_landed <= 1'b0;
      miss_returned <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (land_last) begin
        write_select <= {second_select[DEPTH-2:0], second_select[DEPTH-1]};
      end else if (land_first) begin
        write_select <= second_select;
      end
      if (output_load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      pipe_rsp_valid <= output_valid_next;
      open_one <= open_one_next;
      open_two <= open_two_next;
      miss_landed <= (arrival & ~send_hit) != '0;
      miss_returned <= pop & (pipe_rsp_status == STATUS_MISS);
    end
  end

endmodule
