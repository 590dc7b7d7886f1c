module cps_lane
  import cps_pkg::*;
(
  input logic clk,
  input logic reset,
  output logic clock_request,

  input logic bcast_valid,
  input logic bcast_valid_next,
  input section_t bcast_section,
  input logic [BEAM_ENTRY_BITS-1:0] bcast_beam_entry,

  input window_t [1:0] shadow_window,
  input logic [1:0][PRB_BITS-1:0] shadow_carrier,
  input logic [1:0] parity_open,
  input logic [1:0][SYMBOL_BITS-1:0] parity_tag,

  output logic [1:0][1:0] table_write_target,
  output logic table_write_next,
  output logic table_write_layer,
  output logic [6:0] table_write_index,
  output logic [15:0] table_write_select_high,
  output logic [7:0] table_write_select_low,
  output logic [SECTION_BITS-1:0] table_write_data,

  output logic event_late
);

  // broadcast capture and shadow select
  logic capture_valid;
  section_t capture_section;
  logic [BEAM_ENTRY_BITS-1:0] capture_entry;
  window_t window;
  logic [PRB_BITS-1:0] carrier_prbs;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_section <= bcast_section;
    capture_entry <= bcast_beam_entry;
    window <= shadow_window[bcast_section.symbol[0]];
    carrier_prbs <= shadow_carrier[bcast_section.symbol[0]];
  end

  // section end and carrier clip
  logic [PRB_BITS:0] section_end;
  logic [PRB_BITS:0] carrier_end;
  logic carrier_live;

  always_comb begin
    section_end = {1'b0, capture_section.start_prb} + {3'b0, capture_section.num_prb};
    carrier_end = section_end < {1'b0, carrier_prbs} ? section_end : {1'b0, carrier_prbs};
    carrier_live = (section_end > {1'b0, capture_section.start_prb}) & (carrier_prbs > capture_section.start_prb);
  end

  // window bounds
  logic [PRB_BITS:0] window_end;
  logic window_live;
  logic window_reached;
  logic above_start;
  logic [PRB_BITS-1:0] start_offset;

  always_comb begin
    window_end = {1'b0, window.start} + {3'b0, window.length};
    window_live = (window.length != 8'd0) & (window_end > {1'b0, capture_section.start_prb});
    window_reached = (section_end > {1'b0, window.start}) & (carrier_prbs > window.start);
    above_start = capture_section.start_prb > window.start;
    start_offset = capture_section.start_prb - window.start;
  end

  // first clip stage
  logic clip_valid;
  section_t clip_section;
  logic [BEAM_ENTRY_BITS-1:0] clip_entry;
  logic [PRB_BITS:0] clip_end;
  logic [PRB_BITS-1:0] clip_window_start;
  logic [PRB_BITS:0] clip_window_end;
  logic clip_live;
  logic clip_above_start;
  logic [6:0] clip_offset;
  logic [1:0] clip_open;
  logic [1:0] clip_tag_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    clip_section <= capture_section;
    clip_entry <= capture_entry;
    clip_end <= carrier_end;
    clip_window_start <= window.start;
    clip_window_end <= window_end;
    clip_live <= carrier_live & window_live & window_reached;
    clip_above_start <= above_start;
    clip_offset <= start_offset[6:0];
    for (int p = 0; p < 2; p++) begin
      clip_open[p] <= parity_open[p];
      clip_tag_match[p] <= parity_tag[p] == capture_section.symbol;
    end
  end

  // second clip stage
  logic [PRB_BITS-1:0] first_prb;
  logic [7:0] carrier_count;
  logic [7:0] window_count;
  logic [7:0] prb_count;
  logic [6:0] window_index;
  logic clip_wanted;
  logic [SECTION_BITS-1:0] entry_word;

  always_comb begin
    first_prb = clip_above_start ? clip_section.start_prb : clip_window_start;
    window_index = clip_above_start ? clip_offset : 7'd0;
    carrier_count = 8'(clip_end - {1'b0, first_prb});
    window_count = 8'(clip_window_end - {1'b0, first_prb});
    prb_count = clip_end < clip_window_end ? carrier_count : window_count;
    clip_wanted = clip_valid & clip_entry[BEAM_ENTRY_BITS-1] & clip_live;
  end

  assign entry_word = {
    clip_section.section_id,
    clip_section.rb,
    clip_section.sym_inc,
    {3'd0, window_index},
    prb_count,
    clip_section.re_mask,
    clip_section.num_symbol,
    1'b0,
    clip_entry[BEAM_ENTRY_BITS-2:0]
  };

  // commit check, registered one edge ahead of the write
  // the tag is compared in the first clip stage and the parity must be open then and now, and
  // a tag changes only while its parity is free, so only a section whose parity was reopened
  // in between is refused where a check at the write might have taken it
  logic clip_parity;
  logic commit;

  assign clip_parity = clip_section.symbol[0];
  assign commit = parity_open[clip_parity] & clip_open[clip_parity] & clip_tag_match[clip_parity];

  logic write_pending;
  logic write_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      table_write_target <= '0;
    end else begin
      write_pending <= clip_wanted;
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 2; l++) begin
          table_write_target[p][l] <= clip_wanted & commit & (clip_parity == 1'(p)) & (clip_section.layer == 1'(l));
        end
      end
    end
  end

  // the entry index also goes out decoded, in groups of eight, so that the bitmap sees flops
  always_ff @(posedge clk) begin
    write_commit <= commit;
    table_write_layer <= clip_section.layer;
    table_write_index <= window_index;
    table_write_select_high <= 16'(1) << window_index[6:3];
    table_write_select_low <= 8'(1) << window_index[2:0];
    table_write_data <= section_order(entry_word);
  end

  assign table_write_next = clip_valid | write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_late <= 1'b0;
    end else begin
      event_late <= write_pending & ~write_commit;
    end
  end

  assign clock_request = bcast_valid_next
    | bcast_valid
    | capture_valid
    | clip_valid
    | write_pending;

  // gated clock checks
  logic request_seen;

  always_ff @(posedge clk) begin
    request_seen <= clock_request;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (request_seen | ~(capture_valid | clip_valid | write_pending | event_late | (|table_write_target)));
    end
  end

endmodule
