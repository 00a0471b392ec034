// Response crossbar
module nhr_rsp_xbar
  import nhr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [NUM_SLICES-1:0]               rsp_valid,
  output logic [NUM_SLICES-1:0]               rsp_ready,
  input  logic [NUM_SLICES*SEQ_BITS-1:0]      rsp_tag,
  input  logic [NUM_SLICES*PORT_BITS-1:0]     rsp_port,
  input  logic [NUM_SLICES*STATUS_BITS-1:0]   rsp_status,
  input  logic [NUM_SLICES*RESULT_BITS-1:0]   rsp_result,

  input  logic [NUM_PORTS-1:0]                due_valid,
  input  logic [NUM_PORTS*SEQ_BITS-1:0]       due_tag,

  output logic [NUM_PORTS*4-1:0]              backlog,
  output logic [NUM_PORTS-1:0]                miss_returned,

  output logic [NUM_PORTS-1:0]                pipe_rsp_valid,
  input  logic [NUM_PORTS-1:0]                pipe_rsp_ready,
  output logic [NUM_PORTS*SEQ_BITS-1:0]       pipe_rsp_tag,
  output logic [NUM_PORTS*STATUS_BITS-1:0]    pipe_rsp_status,
  output logic [NUM_PORTS*RESULT_BITS-1:0]    pipe_rsp_result
);

  localparam int ENTRY_BITS = STATUS_BITS + SEQ_BITS + RESULT_BITS;

  logic [NUM_SLICES-1:0]            priority_mask;
  logic [NUM_SLICES-1:0]            offer_valid;
  logic [NUM_SLICES*PORT_BITS-1:0]  offer_port;
  logic [NUM_SLICES-1:0]            offer_hit;
  logic [NUM_SLICES-1:0]            offer_on_time;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0] send_target;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0] port_arrival;
  logic [NUM_SLICES-1:0]            send_hit;
  logic [NUM_SLICES-1:0]            send_on_time;
  logic [NUM_SLICES*ENTRY_BITS-1:0] send_entry;
  logic [NUM_PORTS-1:0]             open_on_time;
  logic [NUM_PORTS-1:0]             open_one;
  logic [NUM_PORTS-1:0]             open_two;
  logic [NUM_PORTS-1:0]             miss_one;
  logic [NUM_PORTS-1:0]             miss_two;

  // Rotate the slice priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (priority_mask[NUM_SLICES-1:NUM_SLICES-2] == 2'b10) begin
      priority_mask <= '1;
    end else begin
      priority_mask <= {priority_mask[NUM_SLICES-2:0], 1'b0};
    end
  end

  // Register responses at each column
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    nhr_rsp_xbar_slice_stage #(
      .SLICE(s)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rsp_valid(rsp_valid[s]),
      .rsp_ready(rsp_ready[s]),
      .rsp_tag(rsp_tag[s*SEQ_BITS +: SEQ_BITS]),
      .rsp_port(rsp_port[s*PORT_BITS +: PORT_BITS]),
      .rsp_status(rsp_status[s*STATUS_BITS +: STATUS_BITS]),
      .rsp_result(rsp_result[s*RESULT_BITS +: RESULT_BITS]),
      .due_valid(due_valid),
      .due_tag(due_tag),
      .offer_valid(offer_valid[s]),
      .offer_port(offer_port[s*PORT_BITS +: PORT_BITS]),
      .offer_hit(offer_hit[s]),
      .offer_on_time(offer_on_time[s]),
      .candidate_valid(offer_valid),
      .candidate_port(offer_port),
      .candidate_hit(offer_hit),
      .candidate_on_time(offer_on_time),
      .priority_mask(priority_mask),
      .open_on_time(open_on_time),
      .open_one(open_one),
      .open_two(open_two),
      .miss_one(miss_one),
      .miss_two(miss_two),
      .send_target(send_target[s]),
      .send_hit(send_hit[s]),
      .send_on_time(send_on_time[s]),
      .send_entry(send_entry[s*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  // Land responses at each port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arrival
      assign port_arrival[p][s] = send_target[s][p];
    end

    nhr_rsp_xbar_port_stage u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .arrival(port_arrival[p]),
      .send_hit(send_hit),
      .send_on_time(send_on_time),
      .send_entry(send_entry),
      .open_on_time(open_on_time[p]),
      .open_one(open_one[p]),
      .open_two(open_two[p]),
      .miss_one(miss_one[p]),
      .miss_two(miss_two[p]),
      .backlog(backlog[p*4 +: 4]),
      .miss_returned(miss_returned[p]),
      .pipe_rsp_valid(pipe_rsp_valid[p]),
      .pipe_rsp_ready(pipe_rsp_ready[p]),
      .pipe_rsp_tag(pipe_rsp_tag[p*SEQ_BITS +: SEQ_BITS]),
      .pipe_rsp_status(pipe_rsp_status[p*STATUS_BITS +: STATUS_BITS]),
      .pipe_rsp_result(pipe_rsp_result[p*RESULT_BITS +: RESULT_BITS])
    );
  end

endmodule
