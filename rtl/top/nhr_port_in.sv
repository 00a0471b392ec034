// Pipeline port ingress
module nhr_port_in
  import nhr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pipe_req_valid,
  output logic                 pipe_req_ready,
  input  logic [HEAD_BITS-1:0] pipe_req_head,
  input  logic [SEQ_BITS-1:0]  pipe_req_tag,

  input  logic [3:0]           backlog,
  output logic                 accepted,
  output logic                 due_valid,
  output logic [SEQ_BITS-1:0]  due_tag,

  output logic                 lane_valid,
  output logic [KEY_BITS-1:0]  lane_key,
  output logic [2:0]           lane_slice,
  output logic [SEQ_BITS-1:0]  lane_tag,
  input  logic [3:0]           lane_ready
);

  localparam int ENTRY_BITS = KEY_BITS + 3 + SEQ_BITS;
  localparam int DUE_STAGES = 7;

  logic                  accept;
  logic                  input_clk;
  logic                  input_valid;
  logic [HEAD_BITS-1:0]  input_head;
  logic [SEQ_BITS-1:0]   input_tag;
  logic [HEAD_BITS-1:0]  hashed;
  logic [ENTRY_BITS-1:0] new_entry;

  logic [1:0]            buffer_valid;
  logic [ENTRY_BITS-1:0] buffer_head;
  logic [ENTRY_BITS-1:0] buffer_second;
  logic                  pop;
  logic [1:0]            kept_valid;
  logic                  push;
  logic [1:0]            buffer_valid_next;
  logic                  input_valid_next;
  logic                  head_load;
  logic                  second_load;
  logic                  head_clk;
  logic                  second_clk;
  logic [9:0]            drop_history;
  logic [3:0]            drops_recent;
  logic                  dropped;
  logic [4:0]            drops_on_way;
  logic                  repay;
  logic [DUE_STAGES-1:0] due_line_valid;
  logic [SEQ_BITS-1:0]   due_line_tag [DUE_STAGES];

  // Register the port
  assign accept = pipe_req_valid & pipe_req_ready;

  nhr_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_head <= pipe_req_head;
    input_tag <= pipe_req_tag;
  end

  // Hash the head
  assign hashed = mix(input_head);
  assign new_entry = {hashed[HEAD_BITS-1:3], hashed[2:0], input_tag};

  // Send the head to its column
  assign lane_valid = buffer_valid[0];
  assign {lane_key, lane_slice, lane_tag} = buffer_head;
  assign pop = buffer_valid[0] & lane_ready[lane_slice[1:0]];

  // Move the input into the buffer
  assign kept_valid = pop ? {1'b0, buffer_valid[1]} : buffer_valid;
  assign push = input_valid & ~kept_valid[1];
  assign buffer_valid_next = kept_valid | {push & kept_valid[0], push};
  assign input_valid_next = accept | (input_valid & ~push);
  assign head_load = (pop & buffer_valid[1]) | (push & ~kept_valid[0]);
  assign second_load = push & kept_valid[0];

  nhr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  nhr_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  // Load the head from the second entry whenever one is held
  // A held second entry implies a held head, so this equals the select on kept_valid[0] whenever the head
  // loads, without waiting for lane_ready from the far columns.
  always_ff @(posedge head_clk) begin
    buffer_head <= buffer_valid[1] ? buffer_second : new_entry;
  end

  always_ff @(posedge second_clk) begin
    buffer_second <= new_entry;
  end

  // Delay each accepted tag to its hit's arrival
  // A hit that meets nothing on its way reaches its column of the response crossbar while its tag leaves this
  // line, which lets the crossbar tell it from hits that were delayed.
  for (genvar k = 0; k < DUE_STAGES; k++) begin : g_due
    logic due_load;
    logic due_clk;

    assign due_load = (k == 0) ? accepted : due_line_valid[k-1];

    nhr_clock_gate u_gate (
      .clk(clk),
      .enable(due_load),
      .test_enable(scan_en),
      .gated_clk(due_clk)
    );

    logic [SEQ_BITS-1:0] stored;

    always_ff @(posedge due_clk) begin
      stored <= (k == 0) ? input_tag : due_line_tag[k-1];
    end

    assign due_line_tag[k] = stored;
  end

  assign due_valid = due_line_valid[DUE_STAGES-1];
  assign due_tag = due_line_tag[DUE_STAGES-1];

  // Count the ready drops still on their way
  // A request refused in this cycle leaves a free output cycle 11 edges later, which is when the port
  // stage's backlog shows it, so a drop counts for this cycle and the ten before.
  assign dropped = ~pipe_req_ready;
  assign drops_on_way = 5'(drops_recent) + 5'(dropped);
  assign repay = 5'(backlog) > drops_on_way;

  // Register ready while there is room
  // Each response waiting in the port's queue is a cycle owed to the hits behind it. Ready drops once
  // for each, which leaves a free output cycle ten cycles on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      buffer_valid <= 2'b00;
      pipe_req_ready <= 1'b0;
      accepted <= 1'b0;
      drop_history <= '0;
      drops_recent <= '0;
      due_line_valid <= '0;
    end else begin
      input_valid <= input_valid_next;
      buffer_valid <= buffer_valid_next;
      pipe_req_ready <= ~(input_valid_next & buffer_valid_next[1]) & ~repay;
      accepted <= accept;
      drop_history <= {drop_history[8:0], dropped};
      drops_recent <= drops_recent + 4'(dropped) - 4'(drop_history[9]);
      due_line_valid <= {due_line_valid[DUE_STAGES-2:0], accepted};
    end
  end

endmodule
