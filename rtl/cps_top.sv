module cps_top
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic rst_n,

  input logic [BEAT_BITS-1:0] in_tdata,
  input logic [KEEP_BITS-1:0] in_tkeep,
  input logic in_tlast,
  input logic in_tvalid,
  output logic in_tready,

  output logic [BEAT_BITS-1:0] eg_tdata,
  output logic [KEEP_BITS-1:0] eg_tkeep,
  output logic eg_tlast,
  output logic [3:0] eg_tdest,
  output logic eg_tvalid,
  input logic eg_tready,

  input logic sym_tick,
  input logic [SYMBOL_BITS-1:0] sym_num,

  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int DOMAINS = 2 * LANES + 4;
  localparam int DOMAIN_INGRESS = 0;
  localparam int DOMAIN_CONFIG = 1;
  localparam int DOMAIN_BEAM_MAP = 2;
  localparam int DOMAIN_LANE = 3;
  localparam int DOMAIN_BUILDER = 3 + LANES;
  localparam int DOMAIN_EGRESS = 3 + 2 * LANES;
  localparam int BEAM_ROW_BITS = LANES_PER_BEAM_MAP * BEAM_ENTRY_BITS;

  // reset and clocks

  logic reset_early;
  logic reset;
  logic [DOMAINS-1:0] clock_request;
  logic [DOMAINS-1:0] clock_enable;
  logic [DOMAINS-1:0] gated_clk;

  // ingress to parser

  logic head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic head_last;
  logic head_pop;
  logic bypass_valid;
  logic [BEAT_BITS-1:0] bypass_data;
  logic [1:0] bypass_keep;
  logic parser_sections;
  logic parser_dropping;
  logic parser_beats;
  logic parser_high_slot;
  logic section_arriving;
  logic ingress_request;
  logic parser_request;

  // admission

  logic admit_request;
  logic [SYMBOL_BITS-1:0] admit_symbol;
  logic admit_layer;
  du_header_t admit_header;
  logic admit_grant;
  logic admit_drop;

  // parsed sections and broadcast

  logic section_beam_read;
  logic section_high_next;
  logic [7:0] section_beam_address;
  logic parsed_valid;
  section_t parsed_section;
  logic bcast_valid;
  logic bcast_valid_next;
  section_t bcast_section;
  logic [LANES*BEAM_ENTRY_BITS-1:0] bcast_beam_row;

  // configuration access

  logic rma_valid;
  logic rma_ready;
  logic [1:0] rma_kind;
  logic rma_respond;
  logic [7:0] rma_id;
  logic [3:0] rma_code;
  logic [15:0] rma_element;
  logic [47:0] rma_address;
  logic [BEAT_BITS-1:0] rma_data;
  logic beam_enable;
  logic beam_write;
  logic [7:0] beam_address;
  logic [BEAM_ROW_BITS-1:0] beam_write_data;
  logic [BEAM_ROW_BITS-1:0] beam_read_data;

  // configuration values

  logic [15:0] du_eaxc_0;
  logic [15:0] du_eaxc_1;
  logic [PRB_BITS-1:0] carrier_prbs;
  logic [4:0] slots_per_subframe;
  window_t [LANES-1:0] windows;
  logic [LANES-1:0][1:0][15:0] ru_eaxc;

  // counter events

  logic event_window;
  logic event_layer;
  logic event_format;
  logic event_type;
  logic event_resync;
  logic event_rma_failure;
  logic event_lost;
  logic event_overrun;
  logic [LANES-1:0] event_late;
  logic [LANES-1:0] event_replaced;
  logic [LANES-1:0] event_section_sent;
  logic [LANES-1:0] event_message_sent;

  // symbol timer to slices

  logic [LANES-1:0][1:0] builder_busy;
  logic slice_tick;
  logic slice_tick_next;
  logic slice_parity;
  logic [1:0] parity_open;
  logic [1:0] slice_clear;
  logic [1:0] slice_clear_next;
  logic [1:0][SYMBOL_BITS-1:0] parity_tag;
  window_t [1:0][LANES-1:0] shadow_windows;
  logic [1:0][PRB_BITS-1:0] shadow_carrier;
  du_header_t [1:0][1:0] du_headers;

  // lanes to builders

  logic [LANES-1:0][1:0][1:0] table_write_target;
  logic [LANES-1:0] table_write_next;
  logic [LANES-1:0] table_write_layer;
  logic [LANES-1:0][6:0] table_write_index;
  logic [LANES-1:0][15:0] table_write_select_high;
  logic [LANES-1:0][7:0] table_write_select_low;
  logic [LANES-1:0][SECTION_BITS-1:0] table_write_data;

  // builders to egress

  logic [LANES-1:0] builder_valid;
  logic [LANES-1:0] builder_valid_next;
  logic [LANES-1:0][BEAT_BITS-1:0] builder_data;
  logic [LANES-1:0][KEEP_BITS-1:0] builder_keep;
  logic [LANES-1:0] builder_last;
  logic [LANES-1:0] builder_ready;

  // configuration responses

  logic response_valid;
  logic response_ready;
  logic [BEAT_BITS-1:0] response_data;
  logic [KEEP_BITS-1:0] response_keep;
  logic response_last;

  // scan ports are rewired when the chains are stitched
  assign scan_out = '0;

  cps_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_early(reset_early),
    .reset(reset)
  );

  assign clock_request[DOMAIN_INGRESS] = ingress_request | parser_request;

  cps_clock_control #(
    .LANES(LANES)
  ) u_clock_control (
    .clk(clk),
    .reset_early(reset_early),
    .reset(reset),
    .scan_en(scan_en),
    .clock_request(clock_request),
    .clock_enable(clock_enable),
    .gated_clk(gated_clk)
  );

  // front

  cps_ingress u_ingress (
    .clk(clk),
    .gated_clk(gated_clk[DOMAIN_INGRESS]),
    .reset_early(reset_early),
    .reset(reset),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_pop(head_pop),
    .bypass_valid(bypass_valid),
    .bypass_data(bypass_data),
    .bypass_keep(bypass_keep),
    .parser_sections(parser_sections),
    .parser_dropping(parser_dropping),
    .parser_beats(parser_beats),
    .parser_high_slot(parser_high_slot),
    .section_arriving(section_arriving),
    .event_resync(event_resync),
    .clock_request(ingress_request)
  );

  cps_parser #(
    .LANES(LANES)
  ) u_parser (
    .clk(gated_clk[DOMAIN_INGRESS]),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_pop(head_pop),
    .bypass_valid(bypass_valid),
    .bypass_data(bypass_data),
    .bypass_keep(bypass_keep),
    .parser_sections(parser_sections),
    .parser_dropping(parser_dropping),
    .parser_beats(parser_beats),
    .parser_high_slot(parser_high_slot),
    .du_eaxc_0(du_eaxc_0),
    .du_eaxc_1(du_eaxc_1),
    .admit_request(admit_request),
    .admit_symbol(admit_symbol),
    .admit_layer(admit_layer),
    .admit_header(admit_header),
    .admit_grant(admit_grant),
    .admit_drop(admit_drop),
    .section_beam_read(section_beam_read),
    .section_high_next(section_high_next),
    .section_beam_address(section_beam_address),
    .parsed_valid(parsed_valid),
    .parsed_section(parsed_section),
    .rma_valid(rma_valid),
    .rma_ready(rma_ready),
    .rma_kind(rma_kind),
    .rma_respond(rma_respond),
    .rma_id(rma_id),
    .rma_code(rma_code),
    .rma_element(rma_element),
    .rma_address(rma_address),
    .rma_data(rma_data),
    .event_window(event_window),
    .event_layer(event_layer),
    .event_format(event_format),
    .event_type(event_type),
    .event_rma_failure(event_rma_failure),
    .clock_request(parser_request)
  );

  cps_config #(
    .LANES(LANES)
  ) u_config (
    .clk(clk),
    .gated_clk(gated_clk[DOMAIN_CONFIG]),
    .reset(reset),
    .rma_valid(rma_valid),
    .rma_ready(rma_ready),
    .rma_kind(rma_kind),
    .rma_respond(rma_respond),
    .rma_id(rma_id),
    .rma_code(rma_code),
    .rma_element(rma_element),
    .rma_address(rma_address),
    .rma_data(rma_data),
    .beam_enable(beam_enable),
    .beam_write(beam_write),
    .beam_address(beam_address),
    .beam_write_data(beam_write_data),
    .beam_read_data(beam_read_data),
    .du_eaxc_0(du_eaxc_0),
    .du_eaxc_1(du_eaxc_1),
    .carrier_prbs(carrier_prbs),
    .slots_per_subframe(slots_per_subframe),
    .windows(windows),
    .ru_eaxc(ru_eaxc),
    .event_window(event_window),
    .event_layer(event_layer),
    .event_format(event_format),
    .event_type(event_type),
    .event_resync(event_resync),
    .event_rma_failure(event_rma_failure),
    .event_lost(event_lost),
    .event_overrun(event_overrun),
    .event_late(event_late),
    .event_replaced(event_replaced),
    .event_section_sent(event_section_sent),
    .event_message_sent(event_message_sent),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response_data(response_data),
    .response_keep(response_keep),
    .response_last(response_last),
    .clock_request(clock_request[DOMAIN_CONFIG])
  );

  cps_beam_map #(
    .LANES(LANES)
  ) u_beam_map (
    .clk(gated_clk[DOMAIN_BEAM_MAP]),
    .reset(reset),
    .section_arriving(section_arriving),
    .section_beam_read(section_beam_read),
    .section_high_next(section_high_next),
    .section_beam_address(section_beam_address),
    .parsed_valid(parsed_valid),
    .parsed_section(parsed_section),
    .config_pending(rma_valid),
    .config_enable(beam_enable),
    .config_write(beam_write),
    .config_address(beam_address),
    .config_write_data(beam_write_data),
    .config_read_data(beam_read_data),
    .bcast_valid(bcast_valid),
    .bcast_valid_next(bcast_valid_next),
    .bcast_section(bcast_section),
    .bcast_beam_row(bcast_beam_row),
    .clock_request(clock_request[DOMAIN_BEAM_MAP])
  );

  // back

  cps_symbol_timer #(
    .LANES(LANES)
  ) u_symbol_timer (
    .clk(clk),
    .reset(reset),
    .sym_tick(sym_tick),
    .sym_num(sym_num),
    .carrier_prbs(carrier_prbs),
    .slots_per_subframe(slots_per_subframe),
    .windows(windows),
    .admit_request(admit_request),
    .admit_symbol(admit_symbol),
    .admit_layer(admit_layer),
    .admit_header(admit_header),
    .admit_grant(admit_grant),
    .admit_drop(admit_drop),
    .builder_busy(builder_busy),
    .slice_tick(slice_tick),
    .slice_tick_next(slice_tick_next),
    .slice_parity(slice_parity),
    .parity_open(parity_open),
    .slice_clear(slice_clear),
    .slice_clear_next(slice_clear_next),
    .parity_tag(parity_tag),
    .shadow_windows(shadow_windows),
    .shadow_carrier(shadow_carrier),
    .du_headers(du_headers),
    .event_lost(event_lost),
    .event_overrun(event_overrun)
  );

  for (genvar ru = 0; ru < LANES; ru++) begin : g_slice
    window_t [1:0] lane_windows;

    assign lane_windows[0] = shadow_windows[0][ru];
    assign lane_windows[1] = shadow_windows[1][ru];

    cps_lane u_lane (
      .clk(gated_clk[DOMAIN_LANE + ru]),
      .reset(reset),
      .clock_request(clock_request[DOMAIN_LANE + ru]),
      .bcast_valid(bcast_valid),
      .bcast_valid_next(bcast_valid_next),
      .bcast_section(bcast_section),
      .bcast_beam_entry(bcast_beam_row[BEAM_ENTRY_BITS*ru +: BEAM_ENTRY_BITS]),
      .shadow_window(lane_windows),
      .shadow_carrier(shadow_carrier),
      .parity_open(parity_open),
      .parity_tag(parity_tag),
      .table_write_target(table_write_target[ru]),
      .table_write_next(table_write_next[ru]),
      .table_write_layer(table_write_layer[ru]),
      .table_write_index(table_write_index[ru]),
      .table_write_select_high(table_write_select_high[ru]),
      .table_write_select_low(table_write_select_low[ru]),
      .table_write_data(table_write_data[ru]),
      .event_late(event_late[ru])
    );

    cps_builder u_builder (
      .clk(gated_clk[DOMAIN_BUILDER + ru]),
      .reset(reset),
      .clock_request(clock_request[DOMAIN_BUILDER + ru]),
      .table_write_target(table_write_target[ru]),
      .table_write_next(table_write_next[ru]),
      .table_write_layer(table_write_layer[ru]),
      .table_write_index(table_write_index[ru]),
      .table_write_select_high(table_write_select_high[ru]),
      .table_write_select_low(table_write_select_low[ru]),
      .table_write_data(table_write_data[ru]),
      .slice_tick(slice_tick),
      .slice_tick_next(slice_tick_next),
      .slice_parity(slice_parity),
      .slice_clear(slice_clear),
      .slice_clear_next(slice_clear_next),
      .parity_tag(parity_tag),
      .du_headers(du_headers),
      .ru_eaxc(ru_eaxc[ru]),
      .busy(builder_busy[ru]),
      .out_valid(builder_valid[ru]),
      .out_valid_next(builder_valid_next[ru]),
      .out_data(builder_data[ru]),
      .out_keep(builder_keep[ru]),
      .out_last(builder_last[ru]),
      .out_ready(builder_ready[ru]),
      .event_section_sent(event_section_sent[ru]),
      .event_message_sent(event_message_sent[ru]),
      .event_replaced(event_replaced[ru])
    );
  end

  cps_egress #(
    .LANES(LANES)
  ) u_egress (
    .clk(gated_clk[DOMAIN_EGRESS]),
    .reset(reset),
    .reset_early(reset_early),
    .clock_request(clock_request[DOMAIN_EGRESS]),
    .builder_valid(builder_valid),
    .builder_valid_next(builder_valid_next),
    .builder_data(builder_data),
    .builder_keep(builder_keep),
    .builder_last(builder_last),
    .builder_ready(builder_ready),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_keep(response_keep),
    .response_last(response_last),
    .response_ready(response_ready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tdest(eg_tdest),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready)
  );

  // every handshake and load below happens at the next edge, which the gate must let through

  logic event_pending_q;

  always_ff @(posedge clk) begin
    event_pending_q <= event_window | event_layer | event_format | event_type | event_resync | event_rma_failure
                     | event_lost | event_overrun | (|event_late) | (|event_replaced)
                     | (|event_section_sent) | (|event_message_sent);
  end

  always_ff @(posedge clk) begin
    if (!reset && !reset_early) begin
      assert (!((admit_grant || admit_drop) && !clock_enable[DOMAIN_INGRESS]));
      assert (!(rma_valid && rma_ready && !(clock_enable[DOMAIN_INGRESS] && clock_enable[DOMAIN_CONFIG])));
      assert (!(beam_enable && !clock_enable[DOMAIN_BEAM_MAP]));
      assert (!((section_beam_read || parsed_valid) && !clock_enable[DOMAIN_BEAM_MAP]));
      assert (!(response_valid && response_ready && !(clock_enable[DOMAIN_CONFIG] && clock_enable[DOMAIN_EGRESS])));
      assert (!(event_pending_q && !clock_enable[DOMAIN_CONFIG]));
      assert (!(bcast_valid && !clock_enable[DOMAIN_BEAM_MAP]));
      assert (!((parsed_valid || event_window || event_layer || event_format || event_type || event_rma_failure)
                && !clock_enable[DOMAIN_INGRESS]));
      assert (!((u_ingress.input_push_q || head_valid) && !clock_enable[DOMAIN_INGRESS]));
      assert (!((u_config.accept || (|u_config.write_ru_q) || (|u_config.clear_ru_counters_q)
                 || u_config.clear_global_counters_q || (|u_config.global_event_q) || (|u_config.ru_event_q)
                 || u_config.stage_q != u_config.STAGE_IDLE) && !clock_enable[DOMAIN_CONFIG]));
      for (int ru = 0; ru < LANES; ru++) begin
        assert (!((bcast_valid || event_late[ru]) && !clock_enable[DOMAIN_LANE + ru]));
        assert (!((slice_tick || (|slice_clear) || (|table_write_target[ru]) || event_replaced[ru]
                   || event_section_sent[ru] || event_message_sent[ru]) && !clock_enable[DOMAIN_BUILDER + ru]));
        assert (!(builder_valid[ru] && builder_ready[ru]
                  && !(clock_enable[DOMAIN_BUILDER + ru] && clock_enable[DOMAIN_EGRESS])));
      end
    end
  end

endmodule
