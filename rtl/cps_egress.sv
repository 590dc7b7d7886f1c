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
  beat_t [COLUMNS-1:0] column_beat;
  logic [COLUMNS-1:0] column_ready;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int LOW = c;
    localparam int HIGH = c + COLUMNS;

    logic load;
    logic high_turn;
    logic take_low;
    logic take_high;
    beat_t low_beat;
    beat_t high_beat;

    assign load = ~column_valid[c] | column_ready[c];
    assign low_beat = {4'(LOW), builder_last[LOW], builder_keep[LOW][KEEP_BITS/2], builder_data[LOW]};

    if (HIGH < LANES) begin : g_pair
      assign high_beat = {4'(HIGH), builder_last[HIGH], builder_keep[HIGH][KEEP_BITS/2], builder_data[HIGH]};
      assign take_high = load & builder_valid[HIGH] & (high_turn | ~builder_valid[LOW]);
      assign builder_ready[HIGH] = take_high;
    end else begin : g_single
      assign high_beat = low_beat;
      assign take_high = 1'b0;
    end

    assign take_low = load & builder_valid[LOW] & ~take_high;
    assign builder_ready[LOW] = take_low;

    always_ff @(posedge clk) begin
      if (reset) begin
        column_valid[c] <= 1'b0;
        high_turn <= 1'b0;
      end else begin
        if (load) begin
          column_valid[c] <= take_low | take_high;
        end

        if (take_low | take_high) begin
          high_turn <= take_low;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        column_beat[c] <= take_high ? high_beat : low_beat;
      end
    end
  end

  // source skid registers
  logic response_seen;
  logic [SOURCES-1:0] source_skid_valid;
  beat_t [SOURCES-1:0] source_skid;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_ready;
  beat_t [SOURCES-1:0] source_incoming;
  logic [SOURCES-1:0] source_offer;
  beat_t [SOURCES-1:0] source_beat;
  logic [SOURCES-1:0] source_take;

  // the egress clock has no look-ahead of a response, so a response is taken only in its
  // second waiting cycle, when the clock is sure to run
  always_ff @(posedge clk) begin
    if (reset) begin
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_valid;
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      source_valid[c] = column_valid[c];
      source_incoming[c] = column_beat[c];
      source_ready[c] = ~source_skid_valid[c];
    end
    source_valid[RESPONSE] = response_valid;
    source_incoming[RESPONSE] = {DEST_CONFIG, response_last, response_keep[KEEP_BITS/2], response_data};
    source_ready[RESPONSE] = ~source_skid_valid[RESPONSE] & response_seen;
  end

  assign column_ready = source_ready[COLUMNS-1:0];
  assign response_ready = source_ready[RESPONSE];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic arriving;

    assign arriving = source_valid[s] & source_ready[s];
    assign source_offer[s] = source_skid_valid[s] | arriving;
    assign source_beat[s] = source_skid_valid[s] ? source_skid[s] : source_incoming[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        source_skid_valid[s] <= 1'b0;
      end else if (source_skid_valid[s]) begin
        source_skid_valid[s] <= ~source_take[s];
      end else begin
        source_skid_valid[s] <= arriving & ~source_take[s];
      end
    end

    always_ff @(posedge clk) begin
      if (~source_skid_valid[s]) begin
        source_skid[s] <= source_incoming[s];
      end
    end
  end

  // egress node, round robin by beat
  logic node_valid;
  beat_t node_beat;
  logic node_ready;
  logic node_load;
  logic [SOURCES-1:0] turn_mask;
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] candidates;

  assign node_load = ~node_valid | node_ready;
  assign preferred = source_offer & turn_mask;
  assign candidates = |preferred ? preferred : source_offer;

  always_comb begin
    source_take = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        source_take = '0;
        source_take[s] = node_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
      turn_mask <= '0;
    end else begin
      if (node_load) begin
        node_valid <= |source_offer;
      end

      if (|source_take) begin
        turn_mask <= ~((source_take << 1) - SOURCES'(1));
      end
    end
  end

  beat_t taken_beat;

  always_comb begin
    taken_beat = '0;
    for (int s = 0; s < SOURCES; s++) begin
      taken_beat = taken_beat | (source_take[s] ? source_beat[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (|source_take) begin
      node_beat <= taken_beat;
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

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= output_skid_valid ? output_skid : node_beat;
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
    | (|source_skid_valid)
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
      assert (request_seen | ~(|column_valid | |source_skid_valid | node_valid | output_valid));
    end
  end

endmodule
