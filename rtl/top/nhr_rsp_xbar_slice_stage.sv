// Response stage at a slice
module nhr_rsp_xbar_slice_stage
  import nhr_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            rsp_valid,
  output logic                            rsp_ready,
  input  logic [SEQ_BITS-1:0]             rsp_tag,
  input  logic [PORT_BITS-1:0]            rsp_port,
  input  logic [STATUS_BITS-1:0]          rsp_status,
  input  logic [RESULT_BITS-1:0]          rsp_result,

  input  logic [NUM_PORTS-1:0]            due_valid,
  input  logic [NUM_PORTS*SEQ_BITS-1:0]   due_tag,

  output logic                            offer_valid,
  output logic [PORT_BITS-1:0]            offer_port,
  output logic                            offer_hit,
  output logic                            offer_on_time,
  input  logic [NUM_SLICES-1:0]           candidate_valid,
  input  logic [NUM_SLICES*PORT_BITS-1:0] candidate_port,
  input  logic [NUM_SLICES-1:0]           candidate_hit,
  input  logic [NUM_SLICES-1:0]           candidate_on_time,
  input  logic [NUM_SLICES-1:0]           priority_mask,
  input  logic [NUM_PORTS-1:0]            open_on_time,
  input  logic [NUM_PORTS-1:0]            open_one,
  input  logic [NUM_PORTS-1:0]            open_two,
  input  logic [NUM_PORTS-1:0]            miss_one,
  input  logic [NUM_PORTS-1:0]            miss_two,

  output logic [NUM_PORTS-1:0]            send_target,
  output logic                            send_hit,
  output logic                            send_on_time,
  output logic [STATUS_BITS+SEQ_BITS+RESULT_BITS-1:0] send_entry
);

  localparam int PAYLOAD_BITS = STATUS_BITS + SEQ_BITS + RESULT_BITS;
  localparam int ENTRY_BITS = 1 + PORT_BITS + PAYLOAD_BITS;

  logic                  transfer;
  logic                  incoming_hit;
  logic                  incoming_on_time;
  logic [ENTRY_BITS-1:0] incoming;
  logic [1:0]            wait_valid;
  logic [ENTRY_BITS-1:0] wait_head;
  logic [ENTRY_BITS-1:0] wait_second;
  logic [ENTRY_BITS-1:0] offer_entry;
  logic                  head_on_time;
  logic [NUM_SLICES-1:0] rival_on_time;
  logic                  rival_takes_on_time;
  logic                  on_time_wins;
  logic [NUM_SLICES-1:0] ahead_of_hit;
  logic [NUM_SLICES-1:0] ahead_of_miss;
  logic                  hit_fits_one;
  logic                  hit_fits_two;
  logic                  miss_fits_one;
  logic                  miss_fits_two;
  logic                  open_one_here;
  logic                  open_two_here;
  logic                  miss_one_here;
  logic                  miss_two_here;
  logic                  hit_wins;
  logic                  miss_wins;
  logic                  win;
  logic                  wait_pop;
  logic                  wait_push;
  logic [1:0]            kept_valid;
  logic [1:0]            wait_valid_next;
  logic                  head_load;
  logic                  second_load;
  logic                  head_clk;
  logic                  second_clk;
  logic                  send_clk;
  logic [NUM_PORTS-1:0]  target_next;

  // Fit the first or second slot
  function automatic logic [1:0] fits(input logic [NUM_SLICES-1:0] ahead);
    logic [NUM_SLICES-1:0] seen;
    logic                  several;
    seen[0] = 1'b0;
    for (int i = 1; i < NUM_SLICES; i++) begin
      seen[i] = seen[i-1] | ahead[i-1];
    end
    several = ((ahead & seen) != '0);
    return {(ahead == '0), ~several};
  endfunction

  // Offer the oldest held response
  // Every response is registered at its column before it is ranked, so the ranking starts from flops and
  // not from the slice's pins at the far end of the spine. The port stage's bypass of its empty queue
  // gives the cycle back.
  assign transfer = rsp_valid & rsp_ready;
  assign incoming = {incoming_hit, rsp_port, rsp_status, rsp_tag, rsp_result};
  assign offer_entry = wait_head;
  assign offer_valid = wait_valid[0];
  assign offer_port = offer_entry[PAYLOAD_BITS +: PORT_BITS];
  assign offer_hit = offer_entry[ENTRY_BITS-1];
  assign offer_on_time = wait_valid[0] & head_on_time;

  // Mark hits that arrive on time
  // A hit is on time when its port accepted it exactly as many cycles ago as a hit takes to come here without
  // waiting anywhere. Its port's due line then ends in its tag. The mark lasts for the first cycle of the offer
  // only, so a port has at most one marked offer a cycle unless its requester repeats a tag.
  assign incoming_hit = (rsp_status == STATUS_HIT);
  assign incoming_on_time = incoming_hit & due_valid[rsp_port]
                            & (due_tag[rsp_port*SEQ_BITS +: SEQ_BITS] == rsp_tag);

  // Give a lone on-time hit its port's on-time slot
  // The on-time slot is a third landing place beside the two ranked slots, so an on-time hit never waits for
  // hits that were delayed on their way and takes no slot from them. Two marked offers for one port, from a
  // repeated tag, both give the slot up and rank as hits.
  always_comb begin
    rival_on_time = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s != SLICE) begin
        rival_on_time[s] = candidate_valid[s] & candidate_on_time[s]
                           & (candidate_port[s*PORT_BITS +: PORT_BITS] == offer_port);
      end
    end
  end

  assign on_time_wins = offer_on_time & (rival_on_time == '0) & open_on_time[offer_port];
  assign rival_takes_on_time = ~offer_on_time & open_on_time[offer_port] & (fits(rival_on_time) == 2'b01);

  // Rank rival offers for the ranked slots
  // Hits go before every other status, and the rotating mask orders each group. A rival that takes the
  // on-time slot is left out.
  // Every slice stage ranks the same offers, which come from registers, so a port never receives more than it opened.
  always_comb begin
    ahead_of_hit = '0;
    ahead_of_miss = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s != SLICE) begin
        logic same_port;
        logic higher;
        same_port = candidate_valid[s] & (candidate_port[s*PORT_BITS +: PORT_BITS] == offer_port)
                    & ~(rival_takes_on_time & rival_on_time[s]);
        if (s < SLICE) begin
          higher = priority_mask[s] | ~priority_mask[SLICE];
        end else begin
          higher = priority_mask[s] & ~priority_mask[SLICE];
        end
        ahead_of_hit[s] = same_port & candidate_hit[s] & higher;
        ahead_of_miss[s] = same_port & (candidate_hit[s] | higher);
      end
    end
  end

  // Win an open slot
  assign {hit_fits_one, hit_fits_two} = fits(ahead_of_hit);
  assign {miss_fits_one, miss_fits_two} = fits(ahead_of_miss);
  assign open_one_here = open_one[offer_port];
  assign open_two_here = open_two[offer_port];
  assign miss_one_here = miss_one[offer_port];
  assign miss_two_here = miss_two[offer_port];
  assign hit_wins = (hit_fits_one & open_one_here) | (hit_fits_two & open_two_here);
  assign miss_wins = (miss_fits_one & open_one_here & miss_one_here) | (miss_fits_two & open_two_here & miss_two_here);
  assign win = offer_valid & (on_time_wins | (offer_hit ? hit_wins : miss_wins));

  // Hold incoming responses
  assign wait_pop = win;
  assign wait_push = transfer;
  assign kept_valid = wait_pop ? {1'b0, wait_valid[1]} : wait_valid;
  assign wait_valid_next = kept_valid | {wait_push & kept_valid[0], wait_push};
  assign head_load = (wait_pop & wait_valid[1]) | (wait_push & ~kept_valid[0]);
  assign second_load = wait_push & kept_valid[0];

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
  // loads, without waiting for the ranking.
  always_ff @(posedge head_clk) begin
    wait_head <= wait_valid[1] ? wait_second : incoming;
  end

  always_ff @(posedge second_clk) begin
    wait_second <= incoming;
  end

  // Register the winner
  nhr_clock_gate u_send_gate (
    .clk(clk),
    .enable(win),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_hit <= offer_hit;
    send_on_time <= on_time_wins;
    send_entry <= offer_entry[PAYLOAD_BITS-1:0];
  end

  // Name the target port one-hot
  // Each port then finds its arrivals straight from a flop at the far end of the spine.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      target_next[p] = win & (offer_port == PORT_BITS'(p));
    end
  end

  // Register ready while one entry is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 2'b00;
      head_on_time <= 1'b0;
      rsp_ready <= 1'b0;
      send_target <= '0;
    end else begin
      wait_valid <= wait_valid_next;
      head_on_time <= head_load & ~wait_valid[1] & incoming_on_time;
      rsp_ready <= ~wait_valid_next[1];
      send_target <= target_next;
    end
  end

endmodule
