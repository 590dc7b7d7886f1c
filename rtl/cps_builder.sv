module cps_builder
  import cps_pkg::*;
(
  input logic clk,
  input logic reset,
  output logic clock_request,

  input logic table_write_valid,
  input logic table_write_next,
  input logic table_write_parity,
  input logic table_write_layer,
  input logic [6:0] table_write_index,
  input logic [SECTION_BITS-1:0] table_write_data,
  output logic table_write_hit,

  input logic slice_tick,
  input logic slice_tick_next,
  input logic slice_parity,
  input logic [1:0] slice_clear,
  input logic [1:0] slice_clear_next,
  input logic [1:0][SYMBOL_BITS-1:0] parity_tag,
  input du_header_t [1:0][1:0] du_headers,
  input logic [1:0][15:0] ru_eaxc,
  output logic [1:0] busy,

  output logic out_valid,
  output logic out_valid_next,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [KEEP_BITS-1:0] out_keep,
  output logic out_last,
  input logic out_ready,

  output logic event_section_sent,
  output logic event_message_sent
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WINDOW_PRBS / GROUP_BITS;
  localparam int HELD_LIMIT = 2;

  logic [WINDOW_PRBS-1:0] bitmap [2][2];
  logic [7:0] section_count [2][2];
  logic count_pending [2][2];
  logic holding [2][2];
  logic [7:0] sequence_id [2];

  logic job_active;
  logic job_header;
  logic job_loading;
  logic job_parity;
  logic job_layer;
  logic [7:0] job_count [2];
  logic [7:0] remaining;
  logic pair_open;
  logic queued_valid;
  logic queued_parity;
  logic [1:0] beats_held;

  logic fetch;
  logic fetch_pair;
  logic fetch_last;
  logic fetch_parity;
  logic fetch_layer;
  logic [6:0] fetch_index;
  logic read_valid;
  logic read_pair;
  logic read_last;
  logic read_parity;

  // job start and header source
  logic start;
  logic start_parity;
  logic [7:0] start_count [2];
  logic start_empty;
  logic start_layer;
  logic header_valid;
  logic header_parity;
  logic header_layer;
  logic [7:0] header_count;
  logic held_space;
  logic header_push;

  assign start = ~job_active & (slice_tick | queued_valid);
  assign start_parity = queued_valid ? queued_parity : slice_parity;

  // a new entry is counted one edge after its write, off the hit path, and a start adds
  // a count that is still pending
  assign start_count[0] = section_count[start_parity][0] + {7'd0, count_pending[start_parity][0]};
  assign start_count[1] = section_count[start_parity][1] + {7'd0, count_pending[start_parity][1]};

  assign start_empty = ~holding[start_parity][0] & ~holding[start_parity][1];
  assign start_layer = ~holding[start_parity][0];

  assign header_valid = (start & ~start_empty) | (job_active & job_header);
  assign header_parity = job_active ? job_parity : start_parity;
  assign header_layer = job_active ? job_layer : start_layer;
  assign header_count = job_active ? job_count[job_layer] : start_count[start_layer];

  assign held_space = beats_held < 2'(HELD_LIMIT);

  // header beat
  du_header_t [1:0] parity_headers;
  du_header_t header_fields;
  logic [15:0] payload_size;
  logic [BEAT_BITS-1:0] header_word;

  assign parity_headers = du_headers[header_parity];
  assign header_fields = parity_headers[header_layer];
  assign payload_size = 16'd12 + {5'd0, header_count, 3'd0};

  assign header_word = {
    ECPRI_REVISION_BYTE,
    MSG_REAL_TIME_CONTROL,
    payload_size,
    ru_eaxc[header_layer],
    sequence_id[header_layer],
    8'h80,
    header_fields.direction_byte,
    header_fields.frame_id,
    parity_tag[header_parity],
    header_count,
    SECTION_TYPE_1,
    header_fields.comp_header,
    8'h00
  };

  // walk register
  logic [WINDOW_PRBS-1:0] walk_bits;
  logic [WINDOW_PRBS-1:0] walk_first;
  logic [6:0] walk_index;

  // the lowest set bit is found as a tree of groups, nibbles and bits, which keeps the
  // clear loop within one cycle
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_lowest;
  logic [4*GROUPS-1:0] nibble_any;
  logic [4*GROUPS-1:0] nibble_lowest;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar n = 0; n < 4; n++) begin : g_nibble
      logic [3:0] bits;

      assign bits = walk_bits[g*GROUP_BITS + 4*n +: 4];
      assign nibble_any[4*g + n] = |bits;
      assign nibble_lowest[4*g + n] = nibble_any[4*g + n] & ~|(nibble_any[4*g +: 4] & 4'((1 << n) - 1));

      for (genvar i = 0; i < 4; i++) begin : g_bit
        assign walk_first[g*GROUP_BITS + 4*n + i] = bits[i] & ~|(bits & 4'((1 << i) - 1)) & nibble_lowest[4*g + n] & group_lowest[g];
      end
    end

    assign group_any[g] = |nibble_any[4*g +: 4];
    assign group_lowest[g] = group_any[g] & ~|(group_any & GROUPS'((1 << g) - 1));
  end

  always_comb begin
    walk_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      walk_index[6:4] = walk_index[6:4] | ({3{group_lowest[g]}} & 3'(g));
      for (int n = 0; n < 4; n++) begin
        walk_index[3:2] = walk_index[3:2] | ({2{group_lowest[g] & nibble_lowest[4*g + n]}} & 2'(n));
        for (int i = 0; i < 4; i++) begin
          walk_index[1:0] = walk_index[1:0] | ({2{walk_first[g*GROUP_BITS + 4*n + i]}} & 2'(i));
        end
      end
    end
  end

  logic issue;
  logic last_read;

  assign issue = job_active & ~job_header & ~job_loading & (pair_open | held_space);
  assign last_read = remaining == 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_bits <= '0;
    end else if (job_loading) begin
      walk_bits <= bitmap[job_parity][job_layer];
    end else if (issue) begin
      walk_bits <= walk_bits & ~walk_first;
    end
  end

  // registered table address
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch <= issue;
      read_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_pair <= pair_open;
      fetch_last <= last_read;
      fetch_parity <= job_parity;
      fetch_layer <= job_layer;
      fetch_index <= walk_index;
    end

    if (fetch) begin
      read_pair <= fetch_pair;
      read_last <= fetch_last;
      read_parity <= fetch_parity;
    end
  end

  // section tables
  logic [SECTION_BITS-1:0] table_read_data [2];
  logic [SECTION_BITS-1:0] read_data;

  for (genvar p = 0; p < 2; p++) begin : g_table
    logic reading;
    logic writing;

    assign reading = fetch & (fetch_parity == 1'(p));
    assign writing = table_write_valid & (table_write_parity == 1'(p));

    cps_table_ram u_table (
      .clk(clk),
      .enable(reading | writing),
      .write(writing),
      .address(reading ? {fetch_layer, fetch_index} : {table_write_layer, table_write_index}),
      .write_data(table_write_data),
      .read_data(table_read_data[p])
    );

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (~(reading & writing));
      end
    end
  end

  assign read_data = table_read_data[read_parity];

  // bitmap and section counts
  logic [WINDOW_PRBS-1:0] write_mask;
  logic setting [2][2];
  logic taking [2][2];

  always_comb begin
    write_mask = '0;
    write_mask[table_write_index] = 1'b1;
  end

  // the hit is an or of decoded bits rather than a mux tree, to keep the index fanout shallow
  logic addressed [2][2];
  logic [WINDOW_PRBS-1:0] write_hits;

  always_comb begin
    write_hits = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        addressed[p][l] = (table_write_parity == 1'(p)) & (table_write_layer == 1'(l));
        write_hits = write_hits | (bitmap[p][l] & write_mask & {WINDOW_PRBS{addressed[p][l]}});
      end
    end
  end

  assign table_write_hit = |write_hits;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        setting[p][l] = table_write_valid & addressed[p][l];
        taking[p][l] = job_loading & (job_parity == 1'(p)) & (job_layer == 1'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        if (reset | slice_clear[p] | taking[p][l]) begin
          bitmap[p][l] <= '0;
        end else if (setting[p][l]) begin
          bitmap[p][l] <= bitmap[p][l] | write_mask;
        end

        if (reset | slice_clear[p] | (start & (start_parity == 1'(p)))) begin
          section_count[p][l] <= '0;
          count_pending[p][l] <= 1'b0;
          holding[p][l] <= 1'b0;
        end else begin
          section_count[p][l] <= section_count[p][l] + {7'd0, count_pending[p][l]};
          count_pending[p][l] <= setting[p][l] & ~table_write_hit;
          holding[p][l] <= holding[p][l] | setting[p][l];
        end
      end
    end
  end

  // walk control
  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
      job_header <= 1'b0;
      job_loading <= 1'b0;
      job_parity <= 1'b0;
      job_layer <= 1'b0;
      remaining <= '0;
      pair_open <= 1'b0;
      queued_valid <= 1'b0;
      queued_parity <= 1'b0;
    end else begin
      if (slice_tick & (job_active | queued_valid)) begin
        queued_valid <= 1'b1;
        queued_parity <= slice_parity;
      end else if (start) begin
        queued_valid <= 1'b0;
      end

      if (start & ~start_empty) begin
        job_active <= 1'b1;
        job_parity <= start_parity;
        job_layer <= start_layer;
        job_count[0] <= start_count[0];
        job_count[1] <= start_count[1];
      end

      if (header_push) begin
        job_header <= 1'b0;
        remaining <= header_count;
        pair_open <= 1'b0;
      end else if (start & ~start_empty) begin
        job_header <= 1'b1;
      end

      job_loading <= header_push;

      if (issue) begin
        remaining <= remaining - 8'd1;
        pair_open <= ~pair_open & ~last_read;
      end

      if (issue & last_read) begin
        if (~job_layer & (job_count[1] != 8'd0)) begin
          job_layer <= 1'b1;
          job_header <= 1'b1;
        end else begin
          job_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_id[0] <= '0;
      sequence_id[1] <= '0;
    end else if (header_push) begin
      sequence_id[header_layer] <= sequence_id[header_layer] + 8'd1;
    end
  end

  // pairs of sections into beats
  logic [SECTION_BITS-1:0] pair_low;
  logic [SECTION_BITS-1:0] pair_high;
  logic pair_single;
  logic pair_last;
  logic pair_full;
  logic completing;
  logic pop;
  logic load;

  assign completing = read_valid & (read_pair | read_last);
  assign pop = out_valid & out_ready;
  assign load = ~out_valid | pop;
  assign header_push = header_valid & held_space & load & ~pair_full & ~fetch & ~read_valid;

  always_ff @(posedge clk) begin
    if (read_valid & ~read_pair) begin
      pair_low <= read_data;
    end

    if (completing) begin
      pair_high <= read_data;
      pair_single <= ~read_pair;
      pair_last <= read_last;
    end
  end

  // a completed beat waits in the pair registers while the output register is full
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_full <= 1'b0;
    end else if (pair_full) begin
      pair_full <= ~load;
    end else begin
      pair_full <= completing & ~load;
    end
  end

  // output register
  logic out_upper;

  assign out_keep = {{(KEEP_BITS/2){out_upper}}, {(KEEP_BITS/2){1'b1}}};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= pair_full | completing | header_push;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (pair_full) begin
        out_data <= {pair_single ? {SECTION_BITS{1'b0}} : pair_high, pair_low};
        out_upper <= ~pair_single;
        out_last <= pair_last;
      end else if (completing) begin
        out_data <= read_pair ? {read_data, pair_low} : {{SECTION_BITS{1'b0}}, read_data};
        out_upper <= read_pair;
        out_last <= read_last;
      end else begin
        out_data <= network_order(header_word);
        out_upper <= 1'b1;
        out_last <= 1'b0;
      end
    end
  end

  // reserved beats
  logic reserving;

  assign reserving = header_push | (issue & ~pair_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_held <= '0;
    end else begin
      beats_held <= beats_held + {1'b0, reserving} - {1'b0, pop};
    end
  end

  assign busy[0] = (job_active & ~job_parity) | (queued_valid & ~queued_parity);
  assign busy[1] = (job_active & job_parity) | (queued_valid & queued_parity);

  assign out_valid_next = (beats_held != 2'd0) | header_valid;

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_section_sent <= 1'b0;
      event_message_sent <= 1'b0;
    end else begin
      event_section_sent <= issue;
      event_message_sent <= header_push;
    end
  end

  assign clock_request = job_active
    | queued_valid
    | slice_tick
    | slice_tick_next
    | (|slice_clear)
    | (|slice_clear_next)
    | table_write_next
    | count_pending[0][0]
    | count_pending[0][1]
    | count_pending[1][0]
    | count_pending[1][1]
    | fetch
    | read_valid
    | (beats_held != 2'd0)
    | event_section_sent
    | event_message_sent;

  // gated clock checks
  logic request_seen;

  always_ff @(posedge clk) begin
    request_seen <= clock_request;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (request_seen | ~(job_active | queued_valid | fetch | read_valid | out_valid | (beats_held != 2'd0)));
      assert (~(slice_tick & job_active & queued_valid));
      assert (~(table_write_valid & job_active & (table_write_parity == job_parity)));
      assert (~(issue & ~|walk_bits));
      assert (~(completing & pair_full));
    end
  end

endmodule
