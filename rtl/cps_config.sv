module cps_config
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic gated_clk,
  input logic reset,

  input logic rma_valid,
  output logic rma_ready,
  input logic [1:0] rma_kind,
  input logic rma_respond,
  input logic [7:0] rma_id,
  input logic [3:0] rma_code,
  input logic [15:0] rma_element,
  input logic [47:0] rma_address,
  input logic [BEAT_BITS-1:0] rma_data,

  output logic beam_enable,
  output logic beam_write,
  output logic [7:0] beam_address,
  output logic [LANES_PER_BEAM_MAP*BEAM_ENTRY_BITS-1:0] beam_write_data,
  input logic [LANES_PER_BEAM_MAP*BEAM_ENTRY_BITS-1:0] beam_read_data,

  output logic [15:0] du_eaxc_0,
  output logic [15:0] du_eaxc_1,
  output logic [PRB_BITS-1:0] carrier_prbs,
  output logic [4:0] slots_per_subframe,
  output window_t [LANES-1:0] windows,
  output logic [LANES-1:0][1:0][15:0] ru_eaxc,

  input logic event_window,
  input logic event_layer,
  input logic event_format,
  input logic event_type,
  input logic event_resync,
  input logic event_rma_failure,
  input logic event_lost,
  input logic event_overrun,
  input logic [LANES-1:0] event_late,
  input logic [LANES-1:0] event_replaced,
  input logic [LANES-1:0] event_section_sent,
  input logic [LANES-1:0] event_message_sent,

  output logic response_valid,
  input logic response_ready,
  output logic [BEAT_BITS-1:0] response_data,
  output logic [KEEP_BITS-1:0] response_keep,
  output logic response_last,

  output logic clock_request
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FAILURE = 2'd2;
  localparam logic [COUNTER_BITS-1:0] COUNTER_MAX = '1;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_PREPARE,
    STAGE_RESPOND
  } stage_t;

  logic [LANES-1:0][15:0] ru_eaxc_0_q;
  logic [LANES-1:0][15:0] ru_eaxc_1_q;
  logic [LANES-1:0][PRB_BITS-1:0] window_start_q;
  logic [LANES-1:0][7:0] window_length_q;

  logic [GLOBAL_COUNTERS-1:0] global_event;
  logic [GLOBAL_COUNTERS-1:0] global_event_q;
  logic [LANES-1:0][RU_COUNTERS-1:0] ru_event;
  logic [LANES-1:0][RU_COUNTERS-1:0] ru_event_q;
  logic [GLOBAL_COUNTERS-1:0][COUNTER_BITS-1:0] global_count_q;
  logic [LANES-1:0][RU_COUNTERS-1:0][COUNTER_BITS-1:0] ru_count_q;

  stage_t stage_q;
  logic armed_q;
  logic accept;
  logic [3:0] ru_index;
  logic beam_word;
  logic [1:0] word_group;
  logic write_global;
  logic clear_global_counters;
  logic [LANES-1:0] write_ru;
  logic [LANES-1:0] clear_ru_counters;
  logic [BEAT_BITS-1:0] read_word;

  logic beam_read_q;
  logic failure_q;
  logic read_q;
  logic data_phase_q;
  logic [7:0] response_id_q;
  logic [3:0] response_code_q;
  logic [15:0] response_element_q;
  logic [47:0] response_address_q;
  logic [BEAT_BITS-1:0] response_word_q;
  logic [BEAT_BITS-1:0] response_header;

  // beam map row order is RU r at bits 16r+15:16r, the register word has RU 0 on top
  function automatic logic [BEAT_BITS-1:0] swap_entries(input logic [BEAT_BITS-1:0] value);
    logic [BEAT_BITS-1:0] swapped;
    for (int entry = 0; entry < LANES_PER_BEAM_MAP; entry++) begin
      swapped[BEAT_BITS-1-BEAM_ENTRY_BITS*entry -: BEAM_ENTRY_BITS] = value[BEAM_ENTRY_BITS*entry +: BEAM_ENTRY_BITS];
    end
    return swapped;
  endfunction

  // event capture, free clock

  assign global_event[COUNT_WINDOW] = event_window;
  assign global_event[COUNT_LAYER] = event_layer;
  assign global_event[COUNT_FORMAT] = event_format;
  assign global_event[COUNT_TYPE] = event_type;
  assign global_event[COUNT_RESYNC] = event_resync;
  assign global_event[COUNT_RMA_FAILURE] = event_rma_failure;
  assign global_event[COUNT_LOST] = event_lost;
  assign global_event[COUNT_OVERRUN] = event_overrun;

  for (genvar ru = 0; ru < LANES; ru++) begin : g_ru_event
    assign ru_event[ru][COUNT_LATE] = event_late[ru];
    assign ru_event[ru][COUNT_REPLACED] = event_replaced[ru];
    assign ru_event[ru][COUNT_SECTIONS_SENT] = event_section_sent[ru];
    assign ru_event[ru][COUNT_MESSAGES_SENT] = event_message_sent[ru];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      global_event_q <= '0;
      ru_event_q <= '0;
    end else begin
      global_event_q <= global_event;
      ru_event_q <= ru_event;
    end
  end

  // a raw event asks for the edge after its capture, when it is counted
  assign clock_request = (|global_event) | (|ru_event) | rma_valid | (stage_q != STAGE_IDLE);

  // request decode, with the address already checked by the parser

  assign accept = rma_valid & armed_q & (stage_q == STAGE_IDLE);
  assign rma_ready = armed_q & (stage_q == STAGE_IDLE);
  assign beam_word = rma_address[8];
  assign word_group = rma_address[5:4];
  assign ru_index = rma_address[3:0];
  assign write_global = accept && rma_kind == KIND_WRITE && !beam_word && word_group == 2'd0;
  assign clear_global_counters = accept && rma_kind == KIND_WRITE && !beam_word && word_group == 2'd2;

  for (genvar ru = 0; ru < LANES; ru++) begin : g_ru_write
    assign write_ru[ru] = accept && rma_kind == KIND_WRITE && !beam_word && word_group == 2'd1 && ru_index == 4'(ru);
    assign clear_ru_counters[ru] = accept && rma_kind == KIND_WRITE && !beam_word && word_group == 2'd3 && ru_index == 4'(ru);
  end

  // RU words and counter clears take effect an edge after the take, which keeps the address
  // decode out of their enables, while the global word is written at once because the parser
  // checks the next header against it
  logic [LANES-1:0] write_ru_q;
  logic [LANES-1:0] clear_ru_counters_q;
  logic clear_global_counters_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_ru_q <= '0;
      clear_ru_counters_q <= '0;
      clear_global_counters_q <= 1'b0;
    end else begin
      write_ru_q <= write_ru;
      clear_ru_counters_q <= clear_ru_counters;
      clear_global_counters_q <= clear_global_counters;
    end
  end

  assign beam_enable = accept && rma_kind != KIND_FAILURE && beam_word;
  assign beam_write = rma_kind == KIND_WRITE;
  assign beam_address = rma_address[7:0];
  assign beam_write_data = swap_entries(rma_data);

  // registers

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      du_eaxc_0 <= RESET_DU_EAXC_0;
      du_eaxc_1 <= RESET_DU_EAXC_1;
      carrier_prbs <= RESET_CARRIER_PRBS;
      slots_per_subframe <= RESET_SLOTS_PER_SUBFRAME;
    end else if (write_global) begin
      du_eaxc_0 <= rma_data[127:112];
      du_eaxc_1 <= rma_data[111:96];
      carrier_prbs <= rma_data[89:80];
      slots_per_subframe <= rma_data[68:64];
    end
  end

  for (genvar ru = 0; ru < LANES; ru++) begin : g_ru
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        ru_eaxc_0_q[ru] <= '0;
        ru_eaxc_1_q[ru] <= '0;
        window_start_q[ru] <= '0;
        window_length_q[ru] <= '0;
      end else if (write_ru_q[ru]) begin
        ru_eaxc_0_q[ru] <= rma_data[127:112];
        ru_eaxc_1_q[ru] <= rma_data[111:96];
        window_start_q[ru] <= rma_data[89:80];
        window_length_q[ru] <= rma_data[71:64];
      end
    end

    assign ru_eaxc[ru][0] = ru_eaxc_0_q[ru];
    assign ru_eaxc[ru][1] = ru_eaxc_1_q[ru];
    assign windows[ru].start = window_start_q[ru];
    assign windows[ru].length = window_length_q[ru] > 8'(WINDOW_PRBS) ? 8'(WINDOW_PRBS) : window_length_q[ru];
  end

  // counters, each one edge behind its capture

  for (genvar counter = 0; counter < GLOBAL_COUNTERS; counter++) begin : g_global_count
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        global_count_q[counter] <= '0;
      end else if (clear_global_counters_q) begin
        global_count_q[counter] <= '0;
      end else if (global_event_q[counter] && global_count_q[counter] != COUNTER_MAX) begin
        global_count_q[counter] <= global_count_q[counter] + 1'b1;
      end
    end
  end

  for (genvar ru = 0; ru < LANES; ru++) begin : g_ru_count
    for (genvar counter = 0; counter < RU_COUNTERS; counter++) begin : g_count
      always_ff @(posedge gated_clk) begin
        if (reset) begin
          ru_count_q[ru][counter] <= '0;
        end else if (clear_ru_counters_q[ru]) begin
          ru_count_q[ru][counter] <= '0;
        end else if (ru_event_q[ru][counter] && ru_count_q[ru][counter] != COUNTER_MAX) begin
          ru_count_q[ru][counter] <= ru_count_q[ru][counter] + 1'b1;
        end
      end
    end
  end

  // register read, decoded at the take and read an edge later
  logic read_id_q;
  logic read_global_q;
  logic read_global_counters_q;
  logic [LANES-1:0] read_ru_q;
  logic [LANES-1:0] read_ru_counters_q;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      read_id_q <= word_group == 2'd0 && !rma_address[0];
      read_global_q <= word_group == 2'd0 && rma_address[0];
      read_global_counters_q <= word_group == 2'd2;
      for (int ru = 0; ru < LANES; ru++) begin
        read_ru_q[ru] <= word_group == 2'd1 && ru_index == 4'(ru);
        read_ru_counters_q[ru] <= word_group == 2'd3 && ru_index == 4'(ru);
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (read_id_q) begin
      read_word = read_word | {ID_VALUE, 8'(LANES), 88'd0};
    end
    if (read_global_q) begin
      read_word = read_word | {du_eaxc_0, du_eaxc_1, 6'd0, carrier_prbs, 11'd0, slots_per_subframe, 64'd0};
    end
    for (int ru = 0; ru < LANES; ru++) begin
      if (read_ru_q[ru]) begin
        read_word = read_word | {ru_eaxc_0_q[ru], ru_eaxc_1_q[ru], 6'd0, window_start_q[ru], 8'd0, window_length_q[ru], 64'd0};
      end
    end
    for (int counter = 0; counter < GLOBAL_COUNTERS; counter++) begin
      if (read_global_counters_q) begin
        read_word[BEAT_BITS-1-COUNTER_BITS*counter -: COUNTER_BITS] |= global_count_q[counter];
      end
    end
    for (int ru = 0; ru < LANES; ru++) begin
      for (int counter = 0; counter < RU_COUNTERS; counter++) begin
        if (read_ru_counters_q[ru]) begin
          read_word[BEAT_BITS-1-COUNTER_BITS*counter -: COUNTER_BITS] |= ru_count_q[ru][counter];
        end
      end
    end
  end

  // request and response sequence

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_q <= STAGE_IDLE;
      armed_q <= 1'b0;
      response_valid <= 1'b0;
      data_phase_q <= 1'b0;
    end else begin
      // a request is taken at its second sampled edge, when the beam map clock is sure to run
      armed_q <= rma_valid & ~accept;
      case (stage_q)
        STAGE_IDLE: begin
          if (accept && (rma_respond || rma_kind == KIND_FAILURE)) begin
            stage_q <= STAGE_PREPARE;
          end
        end
        STAGE_PREPARE: begin
          stage_q <= STAGE_RESPOND;
          response_valid <= 1'b1;
          data_phase_q <= 1'b0;
        end
        default: begin
          if (response_ready) begin
            if (read_q && !data_phase_q) begin
              data_phase_q <= 1'b1;
            end else begin
              response_valid <= 1'b0;
              stage_q <= STAGE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      beam_read_q <= rma_kind == KIND_READ && beam_word;
      read_q <= rma_kind == KIND_READ;
      failure_q <= rma_kind == KIND_FAILURE;
      response_id_q <= rma_id;
      response_code_q <= rma_code;
      response_element_q <= rma_element;
      response_address_q <= rma_address;
    end

    if (stage_q == STAGE_PREPARE) begin
      response_word_q <= beam_read_q ? swap_entries(beam_read_data) : read_word;
    end
  end

  assign response_header = {
    ECPRI_REVISION_BYTE,
    MSG_REMOTE_MEMORY,
    read_q ? 16'd28 : 16'd12,
    response_id_q,
    response_code_q,
    failure_q ? RMA_FAILURE : RMA_RESPONSE,
    response_element_q,
    response_address_q,
    read_q ? RMA_WORD_BYTES : 16'd0
  };

  assign response_data = network_order(data_phase_q ? response_word_q : response_header);
  assign response_keep = '1;
  assign response_last = data_phase_q | ~read_q;

endmodule
