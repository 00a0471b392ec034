// Response queue at a pipeline port
module nhr_rsp_xbar_port_queue
  import nhr_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  land_first,
  input  logic                                  land_last,
  input  logic [STATUS_BITS+SEQ_BITS+RESULT_BITS-1:0] first_entry,
  input  logic [STATUS_BITS+SEQ_BITS+RESULT_BITS-1:0] last_entry,

  input  logic                                  ready,
  input  logic [1:0]                            read,
  output logic [COUNT_BITS-1:0]                 count,
  output logic [1:0][COUNT_BITS-1:0]            count_next,
  output logic [STATUS_BITS+SEQ_BITS+RESULT_BITS-1:0] head_entry
);

  localparam int ENTRY_BITS = STATUS_BITS + SEQ_BITS + RESULT_BITS;

  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        second_select;
  logic                    write_odd;
  logic [DEPTH-1:0]        read_select;
  logic [ENTRY_BITS-1:0]   even_data;
  logic [ENTRY_BITS-1:0]   odd_data;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];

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

  // Read the head
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head_entry = head_entry | entry[i];
      end
    end
  end

  // Count for both values of the late ready
  // read[1] is the read when pipe_rsp_ready is high and read[0] when it is low, so ready selects last.
  for (genvar r = 0; r < 2; r++) begin : g_count
    assign count_next[r] = count + COUNT_BITS'(land_first) + COUNT_BITS'(land_last) - COUNT_BITS'(read[r]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= ready ? count_next[1] : count_next[0];
      if (land_last) begin
        write_select <= {second_select[DEPTH-2:0], second_select[DEPTH-1]};
      end else if (land_first) begin
        write_select <= second_select;
      end
      if (ready ? read[1] : read[0]) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

endmodule
