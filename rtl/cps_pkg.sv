package cps_pkg;

  // stream and message sizes
  localparam int BEAT_BITS = 128;
  localparam int KEEP_BITS = 16;
  localparam int SECTION_BITS = 64;
  localparam int SYMBOL_BITS = 16;
  localparam int PRB_BITS = 10;
  localparam int WINDOW_PRBS = 128;
  localparam int TABLE_ADDR_BITS = 8;
  localparam int BEAM_ENTRY_BITS = 16;
  localparam int LANES_PER_BEAM_MAP = 8;
  localparam int FIFO_DEPTH = 128;
  localparam int COUNTER_BITS = 16;

  // eCPRI message types
  localparam logic [7:0] ECPRI_REVISION_BYTE = 8'h10;
  localparam logic [7:0] MSG_REAL_TIME_CONTROL = 8'h02;
  localparam logic [7:0] MSG_REMOTE_MEMORY = 8'h04;
  localparam logic [7:0] SECTION_TYPE_1 = 8'h01;

  // remote memory access codes
  localparam logic [3:0] RMA_READ = 4'h0;
  localparam logic [3:0] RMA_WRITE = 4'h1;
  localparam logic [3:0] RMA_WRITE_NO_RESPONSE = 4'h2;
  localparam logic [3:0] RMA_REQUEST = 4'h0;
  localparam logic [3:0] RMA_RESPONSE = 4'h1;
  localparam logic [3:0] RMA_FAILURE = 4'h2;
  localparam logic [15:0] RMA_WORD_BYTES = 16'd16;

  // register word addresses
  localparam logic [47:0] ADDR_ID = 48'h000;
  localparam logic [47:0] ADDR_GLOBAL = 48'h001;
  localparam logic [47:0] ADDR_RU_BASE = 48'h010;
  localparam logic [47:0] ADDR_GLOBAL_COUNTERS = 48'h020;
  localparam logic [47:0] ADDR_RU_COUNTERS_BASE = 48'h030;
  localparam logic [47:0] ADDR_BEAM_MAP_BASE = 48'h100;
  localparam logic [31:0] ID_VALUE = 32'h4350_5331;

  // reset values
  localparam logic [15:0] RESET_DU_EAXC_0 = 16'h0000;
  localparam logic [15:0] RESET_DU_EAXC_1 = 16'h0001;
  localparam logic [PRB_BITS-1:0] RESET_CARRIER_PRBS = 10'd273;
  localparam logic [4:0] RESET_SLOTS_PER_SUBFRAME = 5'd1;

  // global counter slots, register word 0x020
  localparam int COUNT_WINDOW = 0;
  localparam int COUNT_LAYER = 1;
  localparam int COUNT_FORMAT = 2;
  localparam int COUNT_TYPE = 3;
  localparam int COUNT_RESYNC = 4;
  localparam int COUNT_RMA_FAILURE = 5;
  localparam int COUNT_LOST = 6;
  localparam int COUNT_OVERRUN = 7;
  localparam int GLOBAL_COUNTERS = 8;

  // per RU counter slots, register words 0x030 + r
  localparam int COUNT_LATE = 0;
  localparam int COUNT_REPLACED = 1;
  localparam int COUNT_SECTIONS_SENT = 2;
  localparam int COUNT_MESSAGES_SENT = 3;
  localparam int RU_COUNTERS = 4;

  // egress destination of configuration responses
  localparam logic [3:0] DEST_CONFIG = 4'hf;

  // parsed section on its way to the lanes
  typedef struct packed {
    logic [SYMBOL_BITS-1:0] symbol;
    logic layer;
    logic [11:0] section_id;
    logic rb;
    logic sym_inc;
    logic [PRB_BITS-1:0] start_prb;
    logic [7:0] num_prb;
    logic [11:0] re_mask;
    logic [3:0] num_symbol;
  } section_t;

  // window of one RU as shadowed for one table parity
  typedef struct packed {
    logic [PRB_BITS-1:0] start;
    logic [7:0] length;
  } window_t;

  // DU header fields kept for each parity and layer
  typedef struct packed {
    logic [7:0] direction_byte;
    logic [7:0] frame_id;
    logic [7:0] comp_header;
  } du_header_t;

  // byte 0 of a stream beat is tdata[7:0]; fields are in network order
  function automatic logic [BEAT_BITS-1:0] network_order(input logic [BEAT_BITS-1:0] beat);
    logic [BEAT_BITS-1:0] word;
    for (int i = 0; i < BEAT_BITS / 8; i++) begin
      word[BEAT_BITS-1-8*i -: 8] = beat[8*i +: 8];
    end
    return word;
  endfunction

  function automatic logic [SECTION_BITS-1:0] section_order(input logic [SECTION_BITS-1:0] half);
    logic [SECTION_BITS-1:0] word;
    for (int i = 0; i < SECTION_BITS / 8; i++) begin
      word[SECTION_BITS-1-8*i -: 8] = half[8*i +: 8];
    end
    return word;
  endfunction

  // successor of a symbol number {subframe, slot, symbol}
  function automatic logic [SYMBOL_BITS-1:0] next_symbol(input logic [SYMBOL_BITS-1:0] current,
                                                          input logic [4:0] slots_per_subframe);
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    subframe = current[15:12];
    slot = current[11:6];
    symbol = current[5:0];
    if (symbol < 6'd13) begin
      symbol = symbol + 6'd1;
    end else begin
      symbol = 6'd0;
      if ({1'b0, slot} + 7'd1 < {2'b0, slots_per_subframe}) begin
        slot = slot + 6'd1;
      end else begin
        slot = 6'd0;
        if (subframe < 4'd9) begin
          subframe = subframe + 4'd1;
        end else begin
          subframe = 4'd0;
        end
      end
    end
    return {subframe, slot, symbol};
  endfunction

endpackage
