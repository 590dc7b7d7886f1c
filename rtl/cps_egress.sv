module cps_egress
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic reset,
  input logic reset_early,
  output logic clock_request,

  input logic [LANES-1:0] builder_valid,
  input logic [LANES-1:0] builder_valid_next,
  input logic [LANES-1:0][BEAT_BITS-1:0] builder_data,
  input logic [LANES-1:0][KEEP_BITS-1:0] builder_keep,
  input logic [LANES-1:0] builder_last,
  output logic [LANES-1:0] builder_ready,

  input logic response_valid,
  input logic [BEAT_BITS-1:0] response_data,
  input logic [KEEP_BITS-1:0] response_keep,
  input logic response_last,
  output logic response_ready,

  output logic [BEAT_BITS-1:0] eg_tdata,
  output logic [KEEP_BITS-1:0] eg_tkeep,
  output logic eg_tlast,
  output logic [3:0] eg_tdest,
  output logic eg_tvalid,
  input logic eg_tready
);

  localparam int COLUMNS = (LANES + 1) / 2;
  localparam int SOURCES = COLUMNS + 1;
  localparam int RESPONSE = COLUMNS;

  // bytes 0 to 7 are valid in every beat, and only the upper half of tkeep is carried
  typedef struct packed {
    logic [3:0] dest;
    logic last;
    logic upper;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  // column nodes
  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_valid_next;
  beat_t [COLUMNS-1:0] column_beat;
  logic [COLUMNS-1:0] column_ready;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int LOW = c;
    localparam int HIGH = c + COLUMNS;

    logic load;
    logic high_turn;
    logic high_pick;
    logic take_low;
    logic take_high;
    logic arriving;
    beat_t low_beat;
    beat_t high_beat;

    assign load = ~column_valid[c] | column_ready[c];
    assign low_beat = {4'(LOW), builder_last[LOW], builder_keep[LOW][KEEP_BITS/2], builder_data[LOW]};

    if (HIGH < LANES) begin : g_pair
      assign high_beat = {4'(HIGH), builder_last[HIGH], builder_keep[HIGH][KEEP_BITS/2], builder_data[HIGH]};
      assign high_pick = builder_valid[HIGH] & (high_turn | ~builder_valid[LOW]);
      assign take_high = load & high_pick;
      assign builder_ready[HIGH] = take_high;
    end else begin : g_single
      assign high_beat = low_beat;
      assign high_pick = 1'b0;
      assign take_high = 1'b0;
    end

    assign take_low = load & builder_valid[LOW] & ~high_pick;
    assign builder_ready[LOW] = take_low;
    assign arriving = take_low | take_high;
    assign column_valid_next[c] = load ? arriving : column_valid[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        column_valid[c] <= 1'b0;
        high_turn <= 1'b0;
      end else begin
        column_valid[c] <= column_valid_next[c];
        if (arriving) begin
          high_turn <= take_low;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        column_beat[c] <= high_pick ? high_beat : low_beat;
      end
    end
  end

  // node sources, each column with its skid register and the responses
  // the arbitration assumes that a granted beat leaves, which keeps the node's load enable out
  // of it, and a beat held back by a stalled node is granted again later
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] source_take;
  logic [SOURCES-1:0] source_offer;
  logic [SOURCES-1:0] source_remaining;
  beat_t [SOURCES-1:0] source_beat;
  logic node_load;

  assign source_take = grant & {SOURCES{node_load}};

  logic [COLUMNS-1:0] skid_valid;
  logic [COLUMNS-1:0] skid_select;
  beat_t [COLUMNS-1:0] skid;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_source
    assign column_ready[c] = ~skid_valid[c];
    assign source_offer[c] = skid_valid[c] | column_valid[c];
    assign source_beat[c] = skid_select[c] ? skid[c] : column_beat[c];
    assign source_remaining[c] = (source_offer[c] & ~grant[c]) | column_valid_next[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        skid_valid[c] <= 1'b0;
      end else begin
        skid_valid[c] <= source_offer[c] & ~source_take[c];
      end
    end

    // copy of skid_valid without reset for the data select
    always_ff @(posedge clk) begin
      skid_select[c] <= source_offer[c] & ~source_take[c];
      if (~skid_valid[c]) begin
        skid[c] <= column_beat[c];
      end
    end
  end

  // the egress clock has no look-ahead of a response, so a response is taken only in its
  // second waiting cycle, when the clock is sure to run
  logic response_seen;
  logic response_held;
  logic response_open;
  beat_t response_beat;
  logic response_arriving;

  assign response_ready = ~response_held & response_seen;
  assign response_arriving = response_valid & response_ready;
  assign source_offer[RESPONSE] = response_held;
  assign source_beat[RESPONSE] = response_beat;
  assign source_remaining[RESPONSE] = response_arriving | (response_held & ~grant[RESPONSE]);

  always_ff @(posedge clk) begin
    if (reset) begin
      response_seen <= 1'b0;
      response_held <= 1'b0;
    end else begin
      response_seen <= response_valid;
      response_held <= response_arriving | (response_held & ~source_take[RESPONSE]);
    end
  end

  // inverse copy of response_held without reset for the data enable
  always_ff @(posedge clk) begin
    response_open <= ~(response_arriving | (response_held & ~source_take[RESPONSE]));
    if (response_open) begin
      response_beat <= {DEST_CONFIG, response_last, response_keep[KEEP_BITS/2], response_data};
    end
  end

  // egress node, round robin by beat
  // the grant is computed a cycle ahead from the beats that the sources will still hold, so
  // the wide select comes straight from flops
  logic node_valid;
  beat_t node_beat;
  logic node_ready;
  logic [SOURCES-1:0] turn_mask;
  logic [SOURCES-1:0] turn_mask_next;
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant_next;
  logic [SOURCES-1:0] node_select;

  assign node_load = ~node_valid | node_ready;
  assign turn_mask_next = |grant ? ~((grant << 1) - SOURCES'(1)) : turn_mask;
  assign preferred = source_remaining & turn_mask_next;
  assign candidates = |preferred ? preferred : source_remaining;

  always_comb begin
    grant_next = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        grant_next = '0;
        grant_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      turn_mask <= '0;
      node_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      turn_mask <= turn_mask_next;
      if (node_load) begin
        node_valid <= |grant;
      end
    end
  end

  // copy of the grant without reset for the wide select
  always_ff @(posedge clk) begin
    node_select <= grant_next;
  end

  beat_t granted_beat;

  always_comb begin
    granted_beat = '0;
    for (int s = 0; s < SOURCES; s++) begin
      granted_beat = granted_beat | (node_select[s] ? source_beat[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (node_load) begin
      node_beat <= granted_beat;
    end
  end

  // the output register has its own skid, which leaves eg_tready to steer a mux only
  logic output_valid;
  beat_t output_beat;
  logic output_skid_valid;
  beat_t output_skid;
  logic output_load;
  logic output_pop;

  assign node_ready = ~output_skid_valid;
  assign eg_tvalid = output_valid & ~reset_early;
  assign output_pop = eg_tvalid & eg_tready;
  assign output_load = ~output_valid | output_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= output_skid_valid | node_valid;
        output_skid_valid <= 1'b0;
      end else if (node_valid & ~output_skid_valid) begin
        output_skid_valid <= 1'b1;
      end
    end
  end

  // the control fields of the output beat are reset, so tlast, tkeep and tdest are known
  // while tvalid is low after a reset
  beat_t output_next;

  assign output_next = output_skid_valid ? output_skid : node_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_beat.dest <= '0;
      output_beat.last <= 1'b0;
      output_beat.upper <= 1'b0;
    end else if (output_load) begin
      output_beat.dest <= output_next.dest;
      output_beat.last <= output_next.last;
      output_beat.upper <= output_next.upper;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat.data <= output_next.data;
    end

    if (~output_skid_valid) begin
      output_skid <= node_beat;
    end
  end

  assign eg_tdata = output_beat.data;
  assign eg_tkeep = {{(KEEP_BITS/2){output_beat.upper}}, {(KEEP_BITS/2){1'b1}}};
  assign eg_tlast = output_beat.last;
  assign eg_tdest = output_beat.dest;

  assign clock_request = (|builder_valid_next)
    | (|builder_valid)
    | response_valid
    | (|column_valid)
    | (|skid_valid)
    | response_held
    | node_valid
    | output_valid
    | output_skid_valid;

  // gated clock checks
  logic request_seen;

  always_ff @(posedge clk) begin
    request_seen <= clock_request;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (request_seen | ~(|column_valid | |skid_valid | response_held | node_valid | output_valid));
      assert (~|(grant & ~source_offer));
    end
  end

endmodule
