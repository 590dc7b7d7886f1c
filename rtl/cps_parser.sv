module cps_parser
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic reset,

  input logic head_valid,
  input logic [BEAT_BITS-1:0] head_data,
  input logic head_last,
  output logic head_pop,
  input logic bypass_valid,
  input logic [BEAT_BITS-1:0] bypass_data,
  input logic [1:0] bypass_keep,
  output logic parser_sections,
  output logic parser_dropping,
  output logic parser_beats,
  output logic parser_high_slot,

  input logic [15:0] du_eaxc_0,
  input logic [15:0] du_eaxc_1,

  output logic admit_request,
  output logic [SYMBOL_BITS-1:0] admit_symbol,
  output logic admit_layer,
  output du_header_t admit_header,
  input logic admit_grant,
  input logic admit_drop,

  output logic section_beam_read,
  output logic section_high_next,
  output logic [7:0] section_beam_address,
  output logic parsed_valid,
  output section_t parsed_section,

  output logic rma_valid,
  input logic rma_ready,
  output logic [1:0] rma_kind,
  output logic rma_respond,
  output logic [7:0] rma_id,
  output logic [3:0] rma_code,
  output logic [15:0] rma_element,
  output logic [47:0] rma_address,
  output logic [BEAT_BITS-1:0] rma_data,

  output logic event_window,
  output logic event_layer,
  output logic event_format,
  output logic event_type,
  output logic event_rma_failure,
  output logic clock_request
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FAILURE = 2'd2;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_ADMIT,
    STATE_SECTIONS,
    STATE_DROP,
    STATE_RMA_CHECK,
    STATE_RMA_DATA,
    STATE_RMA_ISSUE
  } state_t;

  state_t state_q;
  state_t state_d;
  logic message_open_q;
  logic message_open_d;
  logic slot_high_q;
  logic slot_high_d;

  logic [BEAT_BITS-1:0] header;
  logic [7:0] message_type;
  logic [15:0] rtcid;
  logic [7:0] section_type;
  logic [3:0] request_response;
  logic rma_write_code;
  logic rma_bad;
  logic rma_length_ok;
  logic rma_header_last;
  logic cplane_header;
  logic rma_header;

  logic [SECTION_BITS-1:0] section;
  logic section_present;
  logic section_ef;

  logic admit_request_d;
  logic header_state;
  logic take_data;
  logic parsed_valid_d;
  logic window_d;
  logic layer_d;
  logic format_d;
  logic type_d;
  logic rma_failure_d;

  function automatic logic address_valid(input logic [47:0] address);
    logic ru_word;
    logic ru_counter_word;
    logic beam_word;
    ru_word = address >= ADDR_RU_BASE && address < ADDR_RU_BASE + 48'(LANES);
    ru_counter_word = address >= ADDR_RU_COUNTERS_BASE && address < ADDR_RU_COUNTERS_BASE + 48'(LANES);
    beam_word = address[47:8] == ADDR_BEAM_MAP_BASE[47:8];
    return address == ADDR_ID || address == ADDR_GLOBAL || ru_word
        || address == ADDR_GLOBAL_COUNTERS || ru_counter_word || beam_word;
  endfunction

  // header fields, byte 0 of the beat in bits 127:120

  assign header = network_order(head_data);
  assign message_type = header[119:112];
  assign rtcid = header[95:80];
  assign section_type = header[23:16];
  assign request_response = header[83:80];
  assign cplane_header = message_type == MSG_REAL_TIME_CONTROL;
  assign rma_header = message_type == MSG_REMOTE_MEMORY;

  // remote memory access check, from the registered header fields one cycle after the header
  // a write whose header is the last beat has no data, and fails
  assign rma_write_code = rma_code == RMA_WRITE || rma_code == RMA_WRITE_NO_RESPONSE;
  assign rma_bad = !rma_length_ok
                || rma_code > RMA_WRITE_NO_RESPONSE
                || !address_valid(rma_address)
                || (rma_write_code && rma_address == ADDR_ID)
                || (rma_write_code && rma_header_last);

  // sections come from the bypass register, low half first

  assign section = section_order(slot_high_q ? bypass_data[127:64] : bypass_data[63:0]);
  assign section_present = slot_high_q ? bypass_keep[1] : bypass_keep[0];
  assign section_ef = section[15];
  assign section_beam_address = section[7:0];

  // message state machine

  always_comb begin
    state_d = state_q;
    message_open_d = message_open_q;
    slot_high_d = slot_high_q;
    admit_request_d = admit_request;
    head_pop = 1'b0;
    take_data = 1'b0;
    parsed_valid_d = 1'b0;
    section_beam_read = 1'b0;
    window_d = 1'b0;
    layer_d = 1'b0;
    format_d = 1'b0;
    type_d = 1'b0;
    rma_failure_d = 1'b0;

    case (state_q)
      STATE_HEADER: begin
        if (head_valid) begin
          head_pop = 1'b1;
          message_open_d = ~head_last;
          state_d = head_last ? STATE_HEADER : STATE_DROP;
          if (cplane_header) begin
            if (section_type != SECTION_TYPE_1) begin
              format_d = 1'b1;
            end else if (rtcid != du_eaxc_0 && rtcid != du_eaxc_1) begin
              layer_d = 1'b1;
            end else begin
              admit_request_d = 1'b1;
              state_d = STATE_ADMIT;
            end
          end else if (rma_header) begin
            if (request_response != RMA_REQUEST) begin
              rma_failure_d = 1'b1;
            end else begin
              state_d = STATE_RMA_CHECK;
            end
          end else begin
            type_d = 1'b1;
          end
        end
      end

      STATE_ADMIT: begin
        if (admit_grant) begin
          admit_request_d = 1'b0;
          slot_high_d = 1'b0;
          state_d = message_open_q ? STATE_SECTIONS : STATE_HEADER;
        end else if (admit_drop) begin
          admit_request_d = 1'b0;
          window_d = 1'b1;
          state_d = message_open_q ? STATE_DROP : STATE_HEADER;
        end
      end

      // one section a cycle, and an ef section drops the rest of the message
      STATE_SECTIONS: begin
        if (bypass_valid) begin
          section_beam_read = section_present;
          if (section_present && section_ef) begin
            format_d = 1'b1;
            head_pop = 1'b1;
            slot_high_d = 1'b0;
            state_d = head_last ? STATE_HEADER : STATE_DROP;
          end else begin
            parsed_valid_d = section_present;
            if (!slot_high_q && bypass_keep[1]) begin
              slot_high_d = 1'b1;
            end else begin
              head_pop = 1'b1;
              slot_high_d = 1'b0;
              state_d = head_last ? STATE_HEADER : STATE_SECTIONS;
            end
          end
        end
      end

      STATE_DROP: begin
        if (head_valid) begin
          head_pop = 1'b1;
          state_d = head_last ? STATE_HEADER : STATE_DROP;
        end
      end

      STATE_RMA_CHECK: begin
        rma_failure_d = rma_bad;
        state_d = (rma_write_code && !rma_bad) ? STATE_RMA_DATA : STATE_RMA_ISSUE;
      end

      STATE_RMA_DATA: begin
        if (head_valid) begin
          head_pop = 1'b1;
          take_data = 1'b1;
          message_open_d = ~head_last;
          state_d = STATE_RMA_ISSUE;
        end
      end

      STATE_RMA_ISSUE: begin
        if (rma_ready) begin
          state_d = message_open_q ? STATE_DROP : STATE_HEADER;
        end
      end

      default: begin
        state_d = STATE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_HEADER;
      message_open_q <= 1'b0;
      slot_high_q <= 1'b0;
      admit_request <= 1'b0;
      parsed_valid <= 1'b0;
      event_window <= 1'b0;
      event_layer <= 1'b0;
      event_format <= 1'b0;
      event_type <= 1'b0;
      event_rma_failure <= 1'b0;
    end else begin
      state_q <= state_d;
      message_open_q <= message_open_d;
      slot_high_q <= slot_high_d;
      admit_request <= admit_request_d;
      parsed_valid <= parsed_valid_d;
      event_window <= window_d;
      event_layer <= layer_d;
      event_format <= format_d;
      event_type <= type_d;
      event_rma_failure <= rma_failure_d;
    end
  end

  // decoded states, registered beside the state because they steer many loads
  logic beat_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_state <= 1'b1;
      beat_state <= 1'b1;
    end else begin
      header_state <= state_d == STATE_HEADER;
      beat_state <= state_d == STATE_HEADER || state_d == STATE_DROP || state_d == STATE_RMA_DATA;
    end
  end

  // header fields
  // these load in every header cycle, which keeps the header checks out of their enable, and
  // only the message that the state machine takes uses them

  always_ff @(posedge clk) begin
    if (header_state) begin
      admit_symbol <= header[47:32];
      admit_layer <= rtcid != du_eaxc_0;
      admit_header.direction_byte <= header[63:56];
      admit_header.frame_id <= header[55:48];
      admit_header.comp_header <= header[15:8];
      rma_id <= header[95:88];
      rma_code <= header[87:84];
      rma_element <= header[79:64];
      rma_address <= header[63:16];
      rma_length_ok <= header[15:0] == RMA_WORD_BYTES;
      rma_header_last <= head_last;
    end
  end

  // parsed section

  always_ff @(posedge clk) begin
    if (parsed_valid_d) begin
      parsed_section.symbol <= admit_symbol;
      parsed_section.layer <= admit_layer;
      parsed_section.section_id <= section[63:52];
      parsed_section.rb <= section[51];
      parsed_section.sym_inc <= section[50];
      parsed_section.start_prb <= section[49:40];
      parsed_section.num_prb <= section[39:32];
      parsed_section.re_mask <= section[31:20];
      parsed_section.num_symbol <= section[19:16];
    end
  end

  // remote memory access request for cps_config

  always_ff @(posedge clk) begin
    if (state_q == STATE_RMA_CHECK) begin
      rma_kind <= rma_bad ? KIND_FAILURE : (rma_write_code ? KIND_WRITE : KIND_READ);
      rma_respond <= rma_code != RMA_WRITE_NO_RESPONSE || rma_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      rma_data <= network_order(head_data);
    end
  end

  assign rma_valid = state_q == STATE_RMA_ISSUE;

  // the high section is read in the next cycle, also when the low slot of its beat is empty
  assign section_high_next = slot_high_d;

  // the input side takes section beats once the message is admitted
  assign parser_sections = state_q == STATE_SECTIONS || (state_q == STATE_ADMIT && admit_grant && message_open_q);
  assign parser_dropping = state_q == STATE_DROP || (state_q == STATE_ADMIT && admit_drop && message_open_q);

  // states that pop every head beat, and the high section, which always pops its beat
  assign parser_beats = beat_state;
  assign parser_high_slot = slot_high_q;

  // beats bring their own clock through the ingress request
  assign clock_request = state_q == STATE_ADMIT || state_q == STATE_RMA_CHECK || state_q == STATE_RMA_ISSUE
                      || slot_high_q || parsed_valid
                      || event_window || event_layer || event_format || event_type || event_rma_failure;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(state_q == STATE_SECTIONS && head_valid && !bypass_valid));
      assert (!(admit_grant && admit_drop));
    end
  end

endmodule
