// Resolver top
module nhr_top
  import nhr_pkg::*;
(
  // clocks, resets and test
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pclk,
  input  logic                              presetn,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,

  // pipeline ports
  input  logic [NUM_PORTS-1:0]              pipe_req_valid,
  output logic [NUM_PORTS-1:0]              pipe_req_ready,
  input  logic [NUM_PORTS*HEAD_BITS-1:0]    pipe_req_head,
  input  logic [NUM_PORTS*SEQ_BITS-1:0]     pipe_req_tag,
  output logic [NUM_PORTS-1:0]              pipe_rsp_valid,
  input  logic [NUM_PORTS-1:0]              pipe_rsp_ready,
  output logic [NUM_PORTS*SEQ_BITS-1:0]     pipe_rsp_tag,
  output logic [NUM_PORTS*STATUS_BITS-1:0]  pipe_rsp_status,
  output logic [NUM_PORTS*RESULT_BITS-1:0]  pipe_rsp_result,

  // table port
  output logic                              tbl_req_valid,
  output logic [HEAD_BITS-1:0]              tbl_req_addr,
  input  logic                              tbl_credit,
  input  logic                              tbl_rsp_valid,
  input  logic [ELEMENT_BITS-1:0]           tbl_rsp_data,

  // update port
  input  logic                              upd_valid,
  output logic                              upd_ready,
  input  logic [63:0]                       upd_data,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr
);

  localparam int COLUMNS = NUM_SLICES / 2;
  localparam int BUCKET_LIST_BITS = MAX_DEPTH * BUCKET_BITS;

  // clocks and resets
  logic [NUM_SLICES-1:0]              slice_clk;
  logic                               top_clk;
  logic                               apb_clk;
  logic [NUM_SLICES-1:0]              slice_rst_n;
  logic                               top_rst_n;
  logic                               config_rst_n;
  logic                               apb_rst_n;
  logic                               apb_core_reset;

  // request lanes
  logic [NUM_PORTS-1:0]               lane_valid;
  logic [NUM_PORTS*KEY_BITS-1:0]      lane_key;
  logic [NUM_PORTS*3-1:0]             lane_slice;
  logic [NUM_PORTS*SEQ_BITS-1:0]      lane_tag;
  logic [NUM_PORTS*COLUMNS-1:0]       lane_ready;
  logic [NUM_PORTS-1:0]               accepted;
  logic [NUM_PORTS*4-1:0]             backlog;
  logic [NUM_PORTS-1:0]               due_valid;
  logic [NUM_PORTS*SEQ_BITS-1:0]      due_tag;
  logic [NUM_PORTS-1:0]               miss_returned;

  // slice lookups and responses
  logic [NUM_SLICES-1:0]              lkp_valid;
  logic [NUM_SLICES-1:0]              lkp_ready;
  logic [NUM_SLICES*KEY_BITS-1:0]     lkp_key;
  logic [NUM_SLICES*SEQ_BITS-1:0]     lkp_tag;
  logic [NUM_SLICES*PORT_BITS-1:0]    lkp_port;
  logic [NUM_SLICES-1:0]              rsp_valid;
  logic [NUM_SLICES-1:0]              rsp_ready;
  logic [NUM_SLICES*SEQ_BITS-1:0]     rsp_tag;
  logic [NUM_SLICES*PORT_BITS-1:0]    rsp_port;
  logic [NUM_SLICES*STATUS_BITS-1:0]  rsp_status;
  logic [NUM_SLICES*RESULT_BITS-1:0]  rsp_result;

  // walks and commands
  logic [NUM_SLICES-1:0]              walk_valid;
  logic [NUM_SLICES-1:0]              walk_ready;
  logic [NUM_SLICES*KEY_BITS-1:0]     walk_key;
  logic [NUM_SLICES-1:0]              cmd_valid;
  logic [NUM_SLICES*2-1:0]            cmd_op;
  logic [NUM_SLICES*KEY_BITS-1:0]     cmd_key;
  logic [NUM_SLICES*STATUS_BITS-1:0]  cmd_status;
  logic [NUM_SLICES*RESULT_BITS-1:0]  cmd_result;
  logic [NUM_SLICES*3-1:0]            cmd_count;
  logic [NUM_SLICES*BUCKET_LIST_BITS-1:0] cmd_buckets;
  logic [NUM_SLICES-1:0]              cmd_credit;
  logic [NUM_SLICES-1:0]              cmd_done;
  logic [NUM_SLICES-1:0]              cmd_flushed;

  // ordering point
  logic                               fill_valid;
  logic                               fill_ready;
  logic [1:0]                         fill_op;
  logic [2:0]                         fill_slice;
  logic [KEY_BITS-1:0]                fill_key;
  logic [STATUS_BITS-1:0]             fill_status;
  logic [RESULT_BITS-1:0]             fill_result;
  logic [2:0]                         fill_count;
  logic [BUCKET_LIST_BITS-1:0]        fill_buckets;
  logic                               inv_valid;
  logic [BUCKET_BITS-1:0]             inv_bucket;
  logic                               order_valid;
  logic [1:0]                         order_op;
  logic [BUCKET_BITS-1:0]             order_bucket;
  logic                               order_ready;

  // registers and events
  logic [HEAD_BITS-1:0]               table_base;
  logic [31:0]                        last_update;
  logic                               flush_request;
  logic                               flush_done;
  logic                               update_done;
  logic                               walk_started;
  logic                               walk_error;
  logic [5:0]                         walk_peak;
  logic                               walk_starving;

  // Chains are stitched after synthesis, so the scan pins and slice chain outputs have no load yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                         scan_in_unused;
  logic [NUM_SLICES*16-1:0]           slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Make the clocks
  nhr_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .slice_clk(slice_clk),
    .top_clk(top_clk),
    .apb_clk(apb_clk)
  );

  // Distribute the resets
  nhr_reset_ctrl u_reset_ctrl (
    .clk(top_clk),
    .pclk(apb_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .slice_rst_n(slice_rst_n),
    .top_rst_n(top_rst_n),
    .config_rst_n(config_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_core_reset(apb_core_reset)
  );

  // Take port requests
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    nhr_port_in u_port_in (
      .clk(top_clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .pipe_req_valid(pipe_req_valid[p]),
      .pipe_req_ready(pipe_req_ready[p]),
      .pipe_req_head(pipe_req_head[p*HEAD_BITS +: HEAD_BITS]),
      .pipe_req_tag(pipe_req_tag[p*SEQ_BITS +: SEQ_BITS]),
      .backlog(backlog[p*4 +: 4]),
      .accepted(accepted[p]),
      .due_valid(due_valid[p]),
      .due_tag(due_tag[p*SEQ_BITS +: SEQ_BITS]),
      .lane_valid(lane_valid[p]),
      .lane_key(lane_key[p*KEY_BITS +: KEY_BITS]),
      .lane_slice(lane_slice[p*3 +: 3]),
      .lane_tag(lane_tag[p*SEQ_BITS +: SEQ_BITS]),
      .lane_ready(lane_ready[p*COLUMNS +: COLUMNS])
    );
  end

  // Carry requests to slices
  nhr_req_xbar u_req_xbar (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_key(lane_key),
    .lane_slice(lane_slice),
    .lane_tag(lane_tag),
    .lane_ready(lane_ready),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_key(lkp_key),
    .lkp_tag(lkp_tag),
    .lkp_port(lkp_port)
  );

  // Carry responses to ports
  nhr_rsp_xbar u_rsp_xbar (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_port(rsp_port),
    .rsp_status(rsp_status),
    .rsp_result(rsp_result),
    .due_valid(due_valid),
    .due_tag(due_tag),
    .backlog(backlog),
    .miss_returned(miss_returned),
    .pipe_rsp_valid(pipe_rsp_valid),
    .pipe_rsp_ready(pipe_rsp_ready),
    .pipe_rsp_tag(pipe_rsp_tag),
    .pipe_rsp_status(pipe_rsp_status),
    .pipe_rsp_result(pipe_rsp_result)
  );

  // Place the slices
  // Column n holds slice n in the upper row and slice n+4 in the lower row.

  nhr_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[0*16 +: 16]),
    .lkp_valid(lkp_valid[0]),
    .lkp_ready(lkp_ready[0]),
    .lkp_key(lkp_key[0*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[0*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[0*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_tag(rsp_tag[0*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[0*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[0*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[0*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[0]),
    .walk_ready(walk_ready[0]),
    .walk_key(walk_key[0*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0*2 +: 2]),
    .cmd_key(cmd_key[0*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[0*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[0*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[0*3 +: 3]),
    .cmd_buckets(cmd_buckets[0*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[0]),
    .cmd_done(cmd_done[0]),
    .cmd_flushed(cmd_flushed[0])
  );

  nhr_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[1*16 +: 16]),
    .lkp_valid(lkp_valid[1]),
    .lkp_ready(lkp_ready[1]),
    .lkp_key(lkp_key[1*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[1*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[1*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_tag(rsp_tag[1*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[1*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[1*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[1*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[1]),
    .walk_ready(walk_ready[1]),
    .walk_key(walk_key[1*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1*2 +: 2]),
    .cmd_key(cmd_key[1*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[1*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[1*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[1*3 +: 3]),
    .cmd_buckets(cmd_buckets[1*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[1]),
    .cmd_done(cmd_done[1]),
    .cmd_flushed(cmd_flushed[1])
  );

  nhr_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[2*16 +: 16]),
    .lkp_valid(lkp_valid[2]),
    .lkp_ready(lkp_ready[2]),
    .lkp_key(lkp_key[2*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[2*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[2*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_tag(rsp_tag[2*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[2*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[2*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[2*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[2]),
    .walk_ready(walk_ready[2]),
    .walk_key(walk_key[2*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2*2 +: 2]),
    .cmd_key(cmd_key[2*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[2*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[2*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[2*3 +: 3]),
    .cmd_buckets(cmd_buckets[2*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[2]),
    .cmd_done(cmd_done[2]),
    .cmd_flushed(cmd_flushed[2])
  );

  nhr_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[3*16 +: 16]),
    .lkp_valid(lkp_valid[3]),
    .lkp_ready(lkp_ready[3]),
    .lkp_key(lkp_key[3*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[3*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[3*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_tag(rsp_tag[3*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[3*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[3*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[3*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[3]),
    .walk_ready(walk_ready[3]),
    .walk_key(walk_key[3*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3*2 +: 2]),
    .cmd_key(cmd_key[3*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[3*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[3*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[3*3 +: 3]),
    .cmd_buckets(cmd_buckets[3*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[3]),
    .cmd_done(cmd_done[3]),
    .cmd_flushed(cmd_flushed[3])
  );

  nhr_slice u_slice4 (
    .clk(slice_clk[4]),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[4*16 +: 16]),
    .lkp_valid(lkp_valid[4]),
    .lkp_ready(lkp_ready[4]),
    .lkp_key(lkp_key[4*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[4*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[4*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[4]),
    .rsp_ready(rsp_ready[4]),
    .rsp_tag(rsp_tag[4*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[4*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[4*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[4*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[4]),
    .walk_ready(walk_ready[4]),
    .walk_key(walk_key[4*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[4]),
    .cmd_op(cmd_op[4*2 +: 2]),
    .cmd_key(cmd_key[4*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[4*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[4*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[4*3 +: 3]),
    .cmd_buckets(cmd_buckets[4*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[4]),
    .cmd_done(cmd_done[4]),
    .cmd_flushed(cmd_flushed[4])
  );

  nhr_slice u_slice5 (
    .clk(slice_clk[5]),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[5*16 +: 16]),
    .lkp_valid(lkp_valid[5]),
    .lkp_ready(lkp_ready[5]),
    .lkp_key(lkp_key[5*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[5*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[5*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[5]),
    .rsp_ready(rsp_ready[5]),
    .rsp_tag(rsp_tag[5*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[5*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[5*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[5*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[5]),
    .walk_ready(walk_ready[5]),
    .walk_key(walk_key[5*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[5]),
    .cmd_op(cmd_op[5*2 +: 2]),
    .cmd_key(cmd_key[5*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[5*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[5*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[5*3 +: 3]),
    .cmd_buckets(cmd_buckets[5*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[5]),
    .cmd_done(cmd_done[5]),
    .cmd_flushed(cmd_flushed[5])
  );

  nhr_slice u_slice6 (
    .clk(slice_clk[6]),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[6*16 +: 16]),
    .lkp_valid(lkp_valid[6]),
    .lkp_ready(lkp_ready[6]),
    .lkp_key(lkp_key[6*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[6*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[6*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[6]),
    .rsp_ready(rsp_ready[6]),
    .rsp_tag(rsp_tag[6*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[6*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[6*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[6*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[6]),
    .walk_ready(walk_ready[6]),
    .walk_key(walk_key[6*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[6]),
    .cmd_op(cmd_op[6*2 +: 2]),
    .cmd_key(cmd_key[6*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[6*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[6*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[6*3 +: 3]),
    .cmd_buckets(cmd_buckets[6*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[6]),
    .cmd_done(cmd_done[6]),
    .cmd_flushed(cmd_flushed[6])
  );

  nhr_slice u_slice7 (
    .clk(slice_clk[7]),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(slice_scan_out[7*16 +: 16]),
    .lkp_valid(lkp_valid[7]),
    .lkp_ready(lkp_ready[7]),
    .lkp_key(lkp_key[7*KEY_BITS +: KEY_BITS]),
    .lkp_tag(lkp_tag[7*SEQ_BITS +: SEQ_BITS]),
    .lkp_port(lkp_port[7*PORT_BITS +: PORT_BITS]),
    .rsp_valid(rsp_valid[7]),
    .rsp_ready(rsp_ready[7]),
    .rsp_tag(rsp_tag[7*SEQ_BITS +: SEQ_BITS]),
    .rsp_port(rsp_port[7*PORT_BITS +: PORT_BITS]),
    .rsp_status(rsp_status[7*STATUS_BITS +: STATUS_BITS]),
    .rsp_result(rsp_result[7*RESULT_BITS +: RESULT_BITS]),
    .walk_valid(walk_valid[7]),
    .walk_ready(walk_ready[7]),
    .walk_key(walk_key[7*KEY_BITS +: KEY_BITS]),
    .cmd_valid(cmd_valid[7]),
    .cmd_op(cmd_op[7*2 +: 2]),
    .cmd_key(cmd_key[7*KEY_BITS +: KEY_BITS]),
    .cmd_status(cmd_status[7*STATUS_BITS +: STATUS_BITS]),
    .cmd_result(cmd_result[7*RESULT_BITS +: RESULT_BITS]),
    .cmd_count(cmd_count[7*3 +: 3]),
    .cmd_buckets(cmd_buckets[7*BUCKET_LIST_BITS +: BUCKET_LIST_BITS]),
    .cmd_credit(cmd_credit[7]),
    .cmd_done(cmd_done[7]),
    .cmd_flushed(cmd_flushed[7])
  );

  // Walk missed chains
  nhr_walk_engine u_walk_engine (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .walk_valid(walk_valid),
    .walk_key(walk_key),
    .walk_ready(walk_ready),
    .tbl_req_valid(tbl_req_valid),
    .tbl_req_addr(tbl_req_addr),
    .tbl_credit(tbl_credit),
    .tbl_rsp_valid(tbl_rsp_valid),
    .tbl_rsp_data(tbl_rsp_data),
    .table_base(table_base),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_op(fill_op),
    .fill_slice(fill_slice),
    .fill_key(fill_key),
    .fill_status(fill_status),
    .fill_result(fill_result),
    .fill_count(fill_count),
    .fill_buckets(fill_buckets),
    .inv_valid(inv_valid),
    .inv_bucket(inv_bucket),
    .walk_started(walk_started),
    .walk_error(walk_error),
    .walk_peak(walk_peak),
    .walk_starving(walk_starving)
  );

  // Order slice commands
  nhr_cmd_bus u_cmd_bus (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_op(fill_op),
    .fill_slice(fill_slice),
    .fill_key(fill_key),
    .fill_status(fill_status),
    .fill_result(fill_result),
    .fill_count(fill_count),
    .fill_buckets(fill_buckets),
    .order_valid(order_valid),
    .order_op(order_op),
    .order_bucket(order_bucket),
    .order_ready(order_ready),
    .inv_valid(inv_valid),
    .inv_bucket(inv_bucket),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_key(cmd_key),
    .cmd_status(cmd_status),
    .cmd_result(cmd_result),
    .cmd_count(cmd_count),
    .cmd_buckets(cmd_buckets),
    .cmd_credit(cmd_credit)
  );

  // Distribute updates
  nhr_update_dist u_update_dist (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .flush_request(flush_request),
    .flush_done(flush_done),
    .order_valid(order_valid),
    .order_op(order_op),
    .order_bucket(order_bucket),
    .order_ready(order_ready),
    .cmd_done(cmd_done),
    .last_update(last_update),
    .config_rst_n(config_rst_n),
    .update_done(update_done),
    .walk_starving(walk_starving)
  );

  // Serve the registers
  nhr_apb_regs u_apb_regs (
    .pclk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_core_reset(apb_core_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(top_clk),
    .rst_n(top_rst_n),
    .config_rst_n(config_rst_n),
    .table_base(table_base),
    .flush_request(flush_request),
    .flush_done(flush_done),
    .last_update(last_update),
    .lookup_accepted(accepted),
    .miss_returned(miss_returned),
    .walk_started(walk_started),
    .update_done(update_done),
    .slice_flushed(cmd_flushed),
    .walk_error(walk_error),
    .walk_peak(walk_peak)
  );

endmodule
