module cps_builder
  import cps_pkg::*;
(
  input logic clk,
  input logic reset,
  output logic clock_request,

  input logic [1:0][1:0] table_write_target,
  input logic table_write_next,
  input logic table_write_layer,
  input logic [6:0] table_write_index,
  input logic [15:0] table_write_select_high,
  input logic [7:0] table_write_select_low,
  input logic [SECTION_BITS-1:0] table_write_data,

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
  output logic event_message_sent,
  output logic event_replaced
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WINDOW_PRBS / GROUP_BITS;
  localparam int SELECT_BITS = 8;
  localparam int HELD_LIMIT = 2;

  logic [WINDOW_PRBS-1:0] bitmap [2][2];
  logic [7:0] section_count [2][2];
  logic count_pending [2][2];
  logic holding [2][2];
  logic [7:0] sequence_id [2];

  logic job_active;
  logic job_header;
  logic job_loading;
  logic [1:0][1:0] loading;
  logic job_walking;
  logic job_parity;
  logic job_layer;
  logic job_second;
  logic [7:0] message_count;
  logic [7:0] second_count;
  logic [7:0] remaining;
  logic last_read;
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
  logic read_select;
  logic read_pair;
  logic read_last;
  logic read_parity;

  // job start
  // a start loads the job registers only, and the header follows a cycle later
  logic start;
  logic start_parity;
  logic [7:0] start_count [2];
  logic start_empty;
  logic start_layer;

  assign start = ~job_active & (slice_tick | queued_valid);
  assign start_parity = queued_valid ? queued_parity : slice_parity;

  // a new entry is counted one edge after its write, once its hit is known, and a start adds
  // a count that is still pending. the counts of both parities are formed first, so the
  // parity from the timer only selects at the end
  logic [7:0] parity_count [2][2];
  logic [7:0] parity_first [2];
  logic replaced;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        parity_count[p][l] = section_count[p][l] + {7'd0, count_pending[p][l] & ~replaced};
      end
      parity_first[p] = holding[p][0] ? parity_count[p][0] : parity_count[p][1];
    end
  end

  assign start_count[0] = parity_count[start_parity][0];
  assign start_count[1] = parity_count[start_parity][1];
  assign start_empty = ~holding[start_parity][0] & ~holding[start_parity][1];
  assign start_layer = ~holding[start_parity][0];

  // header beat
  logic header_valid;
  logic held_space;
  logic header_push;
  du_header_t [1:0] parity_headers;
  du_header_t header_fields;
  logic [7:0] payload_units;
  logic [15:0] payload_size;
  logic [BEAT_BITS-1:0] header_word;
  logic [BEAT_BITS-1:0] header_beat;

  assign header_valid = job_active & job_header;
  assign held_space = beats_held < 2'(HELD_LIMIT);

  // payload size 12 + 8 x count, written as (count + 1) x 8 + 4
  assign parity_headers = du_headers[job_parity];
  assign header_fields = parity_headers[job_layer];
  assign payload_units = message_count + 8'd1;
  assign payload_size = {5'd0, payload_units, 3'd4};

  assign header_word = {
    ECPRI_REVISION_BYTE,
    MSG_REAL_TIME_CONTROL,
    payload_size,
    ru_eaxc[job_layer],
    sequence_id[job_layer],
    8'h80,
    header_fields.direction_byte,
    header_fields.frame_id,
    parity_tag[job_parity],
    message_count,
    SECTION_TYPE_1,
    header_fields.comp_header,
    8'h00
  };

  assign header_beat = network_order(header_word);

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

  // bitmap row of the job
  logic [WINDOW_PRBS-1:0] loading_row;

  always_comb begin
    loading_row = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        loading_row = loading_row | (bitmap[p][l] & {WINDOW_PRBS{loading[p][l]}});
      end
    end
  end

  logic issue;

  assign issue = job_walking & (pair_open | held_space);

  // no reset, because every job loads the walk register before it reads it
  always_ff @(posedge clk) begin
    if (job_loading) begin
      walk_bits <= loading_row;
    end else if (issue) begin
      walk_bits <= walk_bits & ~walk_first;
    end
  end

  // registered table address
  // these load every cycle and matter only while fetch is set
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch <= issue;
      read_valid <= fetch;
    end
  end

  // read_select copies read_valid without reset and steers the slot data
  always_ff @(posedge clk) begin
    read_select <= fetch;
    fetch_pair <= pair_open;
    fetch_last <= last_read;
    fetch_parity <= job_parity;
    fetch_layer <= job_layer;
    fetch_index <= walk_index;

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
    assign writing = table_write_target[p][0] | table_write_target[p][1];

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
  // entry mask from the lane's one-hot groups
  logic [WINDOW_PRBS-1:0] write_mask;

  for (genvar i = 0; i < WINDOW_PRBS; i++) begin : g_mask
    assign write_mask[i] = table_write_select_high[i / SELECT_BITS] & table_write_select_low[i % SELECT_BITS];
  end

  // replaced entries
  logic [WINDOW_PRBS-1:0] write_row;
  logic write_hit;

  always_comb begin
    write_row = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        write_row = write_row | (bitmap[p][l] & {WINDOW_PRBS{table_write_target[p][l]}});
      end
    end
  end

  assign write_hit = |(write_row & write_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      replaced <= 1'b0;
    end else begin
      replaced <= write_hit;
    end
  end

  assign event_replaced = replaced;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        if (reset) begin
          bitmap[p][l] <= '0;
        end else if (slice_clear[p] | loading[p][l]) begin
          bitmap[p][l] <= '0;
        end else if (table_write_target[p][l]) begin
          bitmap[p][l] <= bitmap[p][l] | write_mask;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 2; l++) begin
        if (reset) begin
          section_count[p][l] <= '0;
          count_pending[p][l] <= 1'b0;
          holding[p][l] <= 1'b0;
        end else if (slice_clear[p] | (start & (start_parity == 1'(p)))) begin
          section_count[p][l] <= '0;
          count_pending[p][l] <= 1'b0;
          holding[p][l] <= 1'b0;
        end else begin
          section_count[p][l] <= parity_count[p][l];
          count_pending[p][l] <= table_write_target[p][l];
          holding[p][l] <= holding[p][l] | table_write_target[p][l];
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
      loading <= '0;
      job_walking <= 1'b0;
      remaining <= '0;
      last_read <= 1'b0;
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
        job_header <= 1'b1;
      end

      if (header_push) begin
        job_header <= 1'b0;
        remaining <= message_count;
        last_read <= message_count == 8'd1;
        pair_open <= 1'b0;
      end

      job_loading <= header_push;
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 2; l++) begin
          loading[p][l] <= header_push & (job_parity == 1'(p)) & (job_layer == 1'(l));
        end
      end
      job_walking <= job_loading | (job_walking & ~(issue & last_read));

      if (issue) begin
        remaining <= remaining - 8'd1;
        last_read <= remaining == 8'd2;
        pair_open <= ~pair_open & ~last_read;
      end

      if (issue & last_read) begin
        if (job_second) begin
          job_header <= 1'b1;
        end else begin
          job_active <= 1'b0;
        end
      end
    end
  end

  // job registers follow the start values while no job runs, so a start needs no enable
  always_ff @(posedge clk) begin
    if (~job_active) begin
      job_parity <= start_parity;
      job_layer <= start_layer;
      job_second <= ~start_layer & holding[start_parity][1];
      message_count <= parity_first[start_parity];
      second_count <= start_count[1];
    end else if (issue & last_read & job_second) begin
      job_layer <= 1'b1;
      job_second <= 1'b0;
      message_count <= second_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_id[0] <= '0;
      sequence_id[1] <= '0;
    end else if (header_push) begin
      sequence_id[job_layer] <= sequence_id[job_layer] + 8'd1;
    end
  end

  // output slots
  // beats are built in two slots that are written and offered in turn, so the column
  // handshake moves only the slot pointers and never a data enable
  logic [1:0][BEAT_BITS-1:0] slot_data;
  logic [1:0] slot_upper;
  logic [1:0] slot_last;
  logic [1:0] slot_count;
  logic write_slot;
  logic read_slot;
  logic completing;
  logic pushing;
  logic pop;
  logic [1:0] count_next;

  assign completing = read_valid & (read_pair | read_last);
  assign header_push = header_valid & held_space & ~fetch & ~read_valid;
  assign pushing = header_push | completing;
  assign pop = out_valid & out_ready;
  assign count_next = slot_count + {1'b0, pushing} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      slot_count <= count_next;
      out_valid <= count_next != 2'd0;
      if (pushing) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // slot writes
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic here;

    assign here = write_slot == 1'(slot);

    always_ff @(posedge clk) begin
      if (here & (header_push | (read_valid & ~read_pair))) begin
        slot_data[slot][SECTION_BITS-1:0] <= read_select ? read_data : header_beat[SECTION_BITS-1:0];
      end

      if (here & (header_push | completing)) begin
        if (read_select & read_pair) begin
          slot_data[slot][BEAT_BITS-1:SECTION_BITS] <= read_data;
        end else if (read_select) begin
          slot_data[slot][BEAT_BITS-1:SECTION_BITS] <= '0;
        end else begin
          slot_data[slot][BEAT_BITS-1:SECTION_BITS] <= header_beat[BEAT_BITS-1:SECTION_BITS];
        end
        slot_upper[slot] <= ~read_valid | read_pair;
        slot_last[slot] <= read_valid & read_last;
      end
    end
  end

  logic out_upper;

  assign out_data = slot_data[read_slot];
  assign out_upper = slot_upper[read_slot];
  assign out_last = slot_last[read_slot];
  assign out_keep = {{(KEEP_BITS/2){out_upper}}, {(KEEP_BITS/2){1'b1}}};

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
      assert (request_seen | ~(job_active | queued_valid | fetch | read_valid | (slot_count != 2'd0) | (beats_held != 2'd0)));
      assert (~(slice_tick & job_active & queued_valid));
      assert (~(|table_write_target[job_parity] & job_active));
      assert (~(issue & ~|walk_bits));
      assert (~(pushing & (slot_count == 2'd2)));
    end
  end

endmodule
