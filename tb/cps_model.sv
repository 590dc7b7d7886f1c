package cps_model_pkg;

  localparam int MAX_LANES = 8;
  localparam int SPEC_LANES = 6;
  localparam int WINDOW_PRBS = 128;
  localparam int BEAM_ROWS = 256;
  localparam logic [3:0] CONFIG_DEST = 4'd15;
  localparam logic [31:0] ID_VALUE = 32'h4350_5331;
  localparam int COUNTER_MAX = 16'hffff;

  // numPrbc = 0 is empty in the frozen design and runs to the carrier end after the ECO
`ifdef CPS_ECO_FULL_CARRIER
  localparam bit FULL_CARRIER = 1'b1;
`else
  localparam bit FULL_CARRIER = 1'b0;
`endif

  // a tick sampled this many edges after a beat's acceptance sends its sections
  localparam int WRITTEN_BY = 7;

  // a tick sampled this many edges after acceptance or earlier finds them late
  localparam int LATE_UNTIL = 4;

  // beats that may still sit between a builder that has finished and the port, so a
  // parity with more than this outstanding for one RU is certainly still closed
  localparam int BUFFERED_BEATS = 40;

  // global counters, word 0x020
  localparam int COUNT_WINDOW = 0;
  localparam int COUNT_LAYER = 1;
  localparam int COUNT_FORMAT = 2;
  localparam int COUNT_TYPE = 3;
  localparam int COUNT_RESYNC = 4;
  localparam int COUNT_RMA_FAILURE = 5;
  localparam int COUNT_LOST = 6;
  localparam int COUNT_OVERRUN = 7;

  // counters of each RU, words 0x030 + r
  localparam int COUNT_LATE = 0;
  localparam int COUNT_REPLACED = 1;
  localparam int COUNT_SECTIONS_SENT = 2;
  localparam int COUNT_MESSAGES_SENT = 3;

  typedef enum int {
    PARITY_FREE,
    PARITY_OPEN,
    PARITY_CLOSED
  } parity_state_e;

  typedef enum int {
    INGRESS_DISCARD,
    INGRESS_WAITING,
    INGRESS_SECTIONS,
    INGRESS_WRITE_DATA
  } ingress_mode_e;

  typedef enum int {
    DECIDE_ADMIT,
    DECIDE_WAIT,
    DECIDE_DROP
  } decision_e;

  // beat fields, byte k of a beat is bits 8k+7:8k

  function automatic logic [7:0] beat_byte(logic [127:0] beat, int index);
    return beat[8*index +: 8];
  endfunction

  function automatic logic [127:0] set_byte(logic [127:0] beat, int index, logic [7:0] value);
    beat[8*index +: 8] = value;
    return beat;
  endfunction

  function automatic logic [15:0] beat_field16(logic [127:0] beat, int index);
    return {beat[8*index +: 8], beat[8*(index+1) +: 8]};
  endfunction

  function automatic logic [127:0] set_field16(logic [127:0] beat, int index, logic [15:0] value);
    beat[8*index +: 8] = value[15:8];
    beat[8*(index+1) +: 8] = value[7:0];
    return beat;
  endfunction

  function automatic logic [63:0] beat_section(logic [127:0] beat, int half);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      word[63-8*i -: 8] = beat[64*half + 8*i +: 8];
    end
    return word;
  endfunction

  function automatic logic [127:0] set_section(logic [127:0] beat, int half, logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      beat[64*half + 8*i +: 8] = word[63-8*i -: 8];
    end
    return beat;
  endfunction

  // register word W has byte 0 of the beat in bits 127:120, both ways
  function automatic logic [127:0] swap_bytes(logic [127:0] value);
    logic [127:0] swapped;
    for (int i = 0; i < 16; i++) begin
      swapped[127-8*i -: 8] = value[8*i +: 8];
    end
    return swapped;
  endfunction

  function automatic logic [15:0] successor(logic [15:0] symbol, int slots);
    int subframe;
    int slot;
    int number;
    subframe = symbol[15:12];
    slot = symbol[11:6];
    number = symbol[5:0];
    if (number < 13) begin
      number++;
    end else begin
      number = 0;
      if (slot + 1 < slots) begin
        slot++;
      end else begin
        slot = 0;
        subframe = (subframe < 9) ? subframe + 1 : 0;
      end
    end
    return {subframe[3:0], slot[5:0], number[5:0]};
  endfunction

  function automatic logic [15:0] make_symbol(int subframe, int slot, int number);
    return {subframe[3:0], slot[5:0], number[5:0]};
  endfunction

  function automatic string symbol_text(logic [15:0] symbol);
    return $sformatf("%0d.%0d.%0d", symbol[15:12], symbol[11:6], symbol[5:0]);
  endfunction

  function automatic logic [63:0] make_section(int section_id, int start, int count, int beam,
                                               bit ef = 1'b0, int re_mask = 12'hfff,
                                               int num_symbol = 1, bit rb = 1'b0,
                                               bit sym_inc = 1'b0);
    logic [63:0] word;
    word[63:52] = section_id[11:0];
    word[51] = rb;
    word[50] = sym_inc;
    word[49:40] = start[9:0];
    word[39:32] = count[7:0];
    word[31:20] = re_mask[11:0];
    word[19:16] = num_symbol[3:0];
    word[15] = ef;
    word[14:0] = beam[14:0];
    return word;
  endfunction

  function automatic string section_text(logic [63:0] word);
    return $sformatf("id %0d start %0d num %0d beam 0x%0h ef %0d mask %h sym %0d rb %0d inc %0d",
                     word[63:52], word[49:40], word[39:32], word[14:0], word[15], word[31:20],
                     word[19:16], word[51], word[50]);
  endfunction

  function automatic logic [127:0] cplane_header(logic [15:0] eaxc, logic [15:0] symbol,
                                                 logic [7:0] direction, logic [7:0] frame,
                                                 logic [7:0] compression, int count,
                                                 logic [7:0] section_type = 8'd1,
                                                 logic [7:0] message_type = 8'd2,
                                                 logic [7:0] sequence_id = 8'd0);
    logic [127:0] beat;
    beat = '0;
    beat = set_byte(beat, 0, 8'h10);
    beat = set_byte(beat, 1, message_type);
    beat = set_field16(beat, 2, 16'(12 + 8 * count));
    beat = set_field16(beat, 4, eaxc);
    beat = set_byte(beat, 6, sequence_id);
    beat = set_byte(beat, 7, 8'h80);
    beat = set_byte(beat, 8, direction);
    beat = set_byte(beat, 9, frame);
    beat = set_field16(beat, 10, symbol);
    beat = set_byte(beat, 12, 8'(count));
    beat = set_byte(beat, 13, section_type);
    beat = set_byte(beat, 14, compression);
    return beat;
  endfunction

  function automatic logic [127:0] rma_header(logic [7:0] rma_id, logic [3:0] read_write,
                                              logic [3:0] request, logic [15:0] element,
                                              logic [47:0] address, logic [15:0] length);
    logic [127:0] beat;
    beat = '0;
    beat = set_byte(beat, 0, 8'h10);
    beat = set_byte(beat, 1, 8'h04);
    beat = set_field16(beat, 2, (read_write == 4'd0) ? 16'd12 : 16'd28);
    beat = set_byte(beat, 4, rma_id);
    beat = set_byte(beat, 5, {read_write, request});
    beat = set_field16(beat, 6, element);
    for (int i = 0; i < 6; i++) begin
      beat = set_byte(beat, 8 + i, address[47-8*i -: 8]);
    end
    beat = set_field16(beat, 14, length);
    return beat;
  endfunction

  // one stream message as beats
  class stream_message;
    logic [127:0] data[$];
    logic [15:0] keep[$];
    bit last[$];

    function void add(logic [127:0] beat, logic [15:0] enables);
      data.push_back(beat);
      keep.push_back(enables);
      last.push_back(1'b0);
    endfunction

    function void finish();
      last[last.size()-1] = 1'b1;
    endfunction
  endclass

  function automatic stream_message cplane_message(logic [15:0] eaxc, logic [15:0] symbol,
                                                   logic [63:0] sections[$],
                                                   logic [7:0] direction = 8'h90,
                                                   logic [7:0] frame = 8'h00,
                                                   logic [7:0] compression = 8'h00,
                                                   logic [7:0] section_type = 8'd1);
    stream_message message;
    logic [127:0] beat;
    message = new();
    message.add(cplane_header(eaxc, symbol, direction, frame, compression, sections.size(),
                              section_type), 16'hffff);
    for (int i = 0; i < sections.size(); i += 2) begin
      beat = '0;
      beat = set_section(beat, 0, sections[i]);
      if (i + 1 < sections.size()) begin
        beat = set_section(beat, 1, sections[i+1]);
        message.add(beat, 16'hffff);
      end else begin
        message.add(beat, 16'h00ff);
      end
    end
    message.finish();
    return message;
  endfunction

  class pending_section;
    int accepted_edge;
    logic [15:0] symbol;
    int layer;
    logic [63:0] word;
    logic [127:0] beam_row;
    bit beam_known;
  endclass

  class expected_message;
    int ru;
    int layer;
    int parity;
    int tick_id;
    logic [15:0] symbol;
    logic [15:0] eaxc;
    logic [7:0] direction;
    logic [7:0] frame;
    logic [7:0] compression;
    logic [63:0] words[$];
    int optional_ids[$];
    bit optional;
  endclass

  class expected_response;
    logic [127:0] header;
    bit has_data;
    logic [127:0] word;
    logic [127:0] mask;
    int counter_ru;
    bit learn_lanes;
    int low[8];
    int high[8];
    int generation;
  endclass

  class message_list;
    expected_message items[$];
  endclass

  class beat_list;
    logic [127:0] data[$];
    logic [15:0] keep[$];
  endclass

  class cps_model;
    bit verbose;
    int lanes;
    int errors;
    int edge_now;
    real period_ns;

    // registers
    logic [15:0] du_eaxc[2];
    int carrier_prbs;
    int slots;
    logic [15:0] ru_eaxc[MAX_LANES][2];
    int window_start[MAX_LANES];
    int window_length[MAX_LANES];
    logic [127:0] beam_rows[BEAM_ROWS];
    bit beam_known[BEAM_ROWS];

    // counters, kept as the lowest and highest value the design may hold
    int global_low[8];
    int global_high[8];
    int ru_low[MAX_LANES][4];
    int ru_high[MAX_LANES][4];
    int generation;

    // symbol window and parities
    bit started;
    logic [15:0] next1;
    logic [15:0] next2;
    parity_state_e parity_state[2];
    logic [15:0] parity_symbol[2];
    int parity_tick[2];
    bit parity_cleared[2];
    int shadow_carrier[2];
    int shadow_start[2][MAX_LANES];
    int shadow_length[2][MAX_LANES];
    logic [7:0] kept_direction[2][2];
    logic [7:0] kept_frame[2][2];
    logic [7:0] kept_compression[2][2];

    // section tables as the builders will read them
    bit table_valid[MAX_LANES][2][2][WINDOW_PRBS];
    logic [63:0] table_word[MAX_LANES][2][2][WINDOW_PRBS];
    int table_optional[MAX_LANES][2][2][WINDOW_PRBS];

    // sections that may be sent or counted late, by id, giving the RU
    int optional_ru[int];
    int optional_count;

    pending_section pending[$];

    // egress expectation
    message_list expected[MAX_LANES];
    expected_response responses[$];
    int sequence_id[MAX_LANES][2];
    int tick_count;
    int required_left[int];
    beat_list partial[16];

    // ingress parse
    bit in_message;
    bit resync_pending;
    ingress_mode_e mode;
    logic [127:0] request;
    logic [15:0] message_symbol;
    int message_layer;
    bit message_cut;

    // statistics
    int messages_checked;
    int sections_checked;
    int responses_checked;
    int ticks_seen;
    int last_egress_edge;
    int late_seen;

    // section bits seen at 1 and at 0 on egress, by RU and half of the beat
    logic [63:0] bits_one[MAX_LANES][2];
    logic [63:0] bits_zero[MAX_LANES][2];

    function new();
      verbose = 1'b0;
      lanes = 0;
      errors = 0;
      edge_now = 0;
      period_ns = 1.0;
      optional_count = 0;
      messages_checked = 0;
      sections_checked = 0;
      responses_checked = 0;
      ticks_seen = 0;
      last_egress_edge = 0;
      late_seen = 0;
      foreach (bits_one[r, h]) begin
        bits_one[r][h] = '0;
        bits_zero[r][h] = '0;
      end
      for (int b = 0; b < BEAM_ROWS; b++) begin
        beam_rows[b] = '0;
        beam_known[b] = 1'b0;
      end
      for (int r = 0; r < MAX_LANES; r++) begin
        expected[r] = new();
      end
      for (int d = 0; d < 16; d++) begin
        partial[d] = new();
      end
      reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL edge %0d (%0.3f ns): %s", edge_now, edge_now * period_ns, text);
      end
    endfunction

    function void note(string text);
      if (verbose) begin
        $display("%0d model: %s", edge_now, text);
      end
    endfunction

    // everything but the beam map, as a reset of the block does
    function void reset(int now);
      edge_now = now;
      du_eaxc[0] = 16'h0000;
      du_eaxc[1] = 16'h0001;
      carrier_prbs = 273;
      slots = 1;
      for (int r = 0; r < MAX_LANES; r++) begin
        ru_eaxc[r][0] = '0;
        ru_eaxc[r][1] = '0;
        window_start[r] = 0;
        window_length[r] = 0;
        for (int c = 0; c < 4; c++) begin
          ru_low[r][c] = 0;
          ru_high[r][c] = 0;
        end
        sequence_id[r][0] = 0;
        sequence_id[r][1] = 0;
        expected[r].items.delete();
      end
      for (int c = 0; c < 8; c++) begin
        global_low[c] = 0;
        global_high[c] = 0;
      end
      generation++;
      started = 1'b0;
      next1 = '0;
      next2 = '0;
      for (int q = 0; q < 2; q++) begin
        parity_state[q] = PARITY_FREE;
        parity_symbol[q] = '0;
        parity_tick[q] = -1;
        shadow_carrier[q] = 0;
        parity_cleared[q] = 1'b0;
        for (int r = 0; r < MAX_LANES; r++) begin
          shadow_start[q][r] = 0;
          shadow_length[q][r] = 0;
        end
        for (int l = 0; l < 2; l++) begin
          kept_direction[q][l] = '0;
          kept_frame[q][l] = '0;
          kept_compression[q][l] = '0;
        end
      end
      foreach (table_valid[r, q, l, i]) begin
        table_valid[r][q][l][i] = 1'b0;
        table_word[r][q][l][i] = '0;
        table_optional[r][q][l][i] = -1;
      end
      optional_ru.delete();
      pending.delete();
      responses.delete();
      required_left.delete();
      for (int d = 0; d < 16; d++) begin
        partial[d].data.delete();
        partial[d].keep.delete();
      end
      in_message = 1'b0;
      resync_pending = 1'b1;
      mode = INGRESS_DISCARD;
      request = '0;
      message_symbol = '0;
      message_layer = 0;
      message_cut = 1'b0;
    endfunction

    // counters

    function void bump_global(int index);
      global_low[index]++;
      global_high[index]++;
    endfunction

    function void bump_ru(int ru, int index);
      ru_low[ru][index]++;
      ru_high[ru][index]++;
    endfunction

    function void forget_optional(int id);
      optional_ru.delete(id);
    endfunction

    function void resolve_optional(int id, bit sent);
      int ru;
      if (!optional_ru.exists(id)) begin
        return;
      end
      ru = optional_ru[id];
      optional_ru.delete(id);
      if (sent) begin
        ru_high[ru][COUNT_LATE]--;
      end else begin
        ru_low[ru][COUNT_LATE]++;
        late_seen++;
      end
    endfunction

    // register map

    function bit address_valid(logic [47:0] address);
      return address == 48'h000 || address == 48'h001 ||
             (address >= 48'h010 && address < 48'h010 + 48'(lanes)) || address == 48'h020 ||
             (address >= 48'h030 && address < 48'h030 + 48'(lanes)) ||
             (address >= 48'h100 && address <= 48'h1ff);
    endfunction

    function void read_register(logic [47:0] address, expected_response response);
      logic [127:0] word;
      int r;
      word = '0;
      response.mask = '1;
      response.counter_ru = -2;
      if (address == 48'h000) begin
        word[127:96] = ID_VALUE;
        word[95:88] = 8'(lanes);
        if (lanes == 0) begin
          response.mask[95:88] = '0;
          response.learn_lanes = 1'b1;
        end
      end else if (address == 48'h001) begin
        word[127:112] = du_eaxc[0];
        word[111:96] = du_eaxc[1];
        word[89:80] = 10'(carrier_prbs);
        word[68:64] = 5'(slots);
      end else if (address >= 48'h010 && address <= 48'h01f) begin
        r = int'(address - 48'h010);
        word[127:112] = ru_eaxc[r][0];
        word[111:96] = ru_eaxc[r][1];
        word[89:80] = 10'(window_start[r]);
        word[71:64] = 8'(window_length[r]);
      end else if (address == 48'h020) begin
        response.counter_ru = -1;
        for (int c = 0; c < 8; c++) begin
          response.low[c] = (global_low[c] > COUNTER_MAX) ? COUNTER_MAX : global_low[c];
          response.high[c] = (global_high[c] > COUNTER_MAX) ? COUNTER_MAX : global_high[c];
        end
      end else if (address >= 48'h030 && address <= 48'h03f) begin
        r = int'(address - 48'h030);
        response.counter_ru = r;
        for (int c = 0; c < 8; c++) begin
          response.low[c] = 0;
          response.high[c] = 0;
        end
        for (int c = 0; c < 4; c++) begin
          response.low[c] = (ru_low[r][c] > COUNTER_MAX) ? COUNTER_MAX : ru_low[r][c];
          response.high[c] = (ru_high[r][c] > COUNTER_MAX) ? COUNTER_MAX : ru_high[r][c];
        end
      end else begin
        word = beam_rows[address[7:0]];
        if (!beam_known[address[7:0]]) begin
          response.mask = '0;
        end
      end
      response.word = word;
      response.generation = generation;
    endfunction

    function void write_register(logic [47:0] address, logic [127:0] word);
      int r;
      if (address == 48'h001) begin
        du_eaxc[0] = word[127:112];
        du_eaxc[1] = word[111:96];
        carrier_prbs = word[89:80];
        slots = word[68:64];
      end else if (address >= 48'h010 && address <= 48'h01f) begin
        r = int'(address - 48'h010);
        ru_eaxc[r][0] = word[127:112];
        ru_eaxc[r][1] = word[111:96];
        window_start[r] = word[89:80];
        window_length[r] = word[71:64];
      end else if (address == 48'h020) begin
        for (int c = 0; c < 8; c++) begin
          global_low[c] = 0;
          global_high[c] = 0;
        end
        generation++;
      end else if (address >= 48'h030 && address <= 48'h03f) begin
        r = int'(address - 48'h030);
        for (int c = 0; c < 4; c++) begin
          ru_low[r][c] = 0;
          ru_high[r][c] = 0;
        end
        generation++;
      end else if (address >= 48'h100 && address <= 48'h1ff) begin
        beam_rows[address[7:0]] = word;
        beam_known[address[7:0]] = 1'b1;
      end
    endfunction

    function void respond(logic [3:0] code, bit read_data, logic [47:0] address);
      expected_response response;
      logic [127:0] header;
      response = new();
      header = request;
      header = set_byte(header, 0, 8'h10);
      header = set_byte(header, 1, 8'h04);
      header = set_field16(header, 2, read_data ? 16'd28 : 16'd12);
      header = set_byte(header, 5, {request[47:44], code});
      header = set_field16(header, 14, read_data ? 16'd16 : 16'd0);
      response.header = header;
      response.has_data = read_data;
      response.learn_lanes = 1'b0;
      response.counter_ru = -2;
      response.mask = '0;
      response.word = '0;
      if (read_data) begin
        read_register(address, response);
      end
      responses.push_back(response);
    endfunction

    // ingress

    function bit in_window(logic [15:0] symbol);
      return started && (symbol == next1 || symbol == next2);
    endfunction

    function void open_parity(int parity, logic [15:0] symbol);
      parity_state[parity] = PARITY_OPEN;
      parity_symbol[parity] = symbol;
      shadow_carrier[parity] = carrier_prbs;
      for (int r = 0; r < lanes; r++) begin
        shadow_start[parity][r] = window_start[r];
        shadow_length[parity][r] = (window_length[r] > WINDOW_PRBS) ? WINDOW_PRBS : window_length[r];
      end
    endfunction

    function decision_e decide(logic [15:0] symbol);
      int parity;
      parity = symbol[0];
      if (!in_window(symbol)) begin
        return DECIDE_DROP;
      end
      case (parity_state[parity])
        PARITY_CLOSED: return DECIDE_WAIT;
        PARITY_FREE: begin
          open_parity(parity, symbol);
          return DECIDE_ADMIT;
        end
        default: return (parity_symbol[parity] == symbol) ? DECIDE_ADMIT : DECIDE_DROP;
      endcase
    endfunction

    function void admit();
      int parity;
      parity = message_symbol[0];
      kept_direction[parity][message_layer] = beat_byte(request, 8);
      kept_frame[parity][message_layer] = beat_byte(request, 9);
      kept_compression[parity][message_layer] = beat_byte(request, 14);
      mode = INGRESS_SECTIONS;
      message_cut = 1'b0;
    endfunction

    // a waiting message is only seen again when its next beat is taken, and by then
    // the block has decided it, so a parity still closed here was in fact freed
    function void decide_waiting();
      int parity;
      parity = message_symbol[0];
      if (!in_window(message_symbol)) begin
        bump_global(COUNT_WINDOW);
        mode = INGRESS_DISCARD;
        return;
      end
      if (parity_state[parity] == PARITY_CLOSED) begin
        parity_state[parity] = PARITY_FREE;
      end
      if (decide(message_symbol) == DECIDE_ADMIT) begin
        admit();
      end else begin
        bump_global(COUNT_WINDOW);
        mode = INGRESS_DISCARD;
      end
    endfunction

    function void cplane_start(bit last);
      logic [15:0] eaxc;
      decision_e decision;
      if (beat_byte(request, 13) != 8'd1) begin
        bump_global(COUNT_FORMAT);
        mode = INGRESS_DISCARD;
        return;
      end
      eaxc = beat_field16(request, 4);
      if (eaxc == du_eaxc[0]) begin
        message_layer = 0;
      end else if (eaxc == du_eaxc[1]) begin
        message_layer = 1;
      end else begin
        bump_global(COUNT_LAYER);
        mode = INGRESS_DISCARD;
        return;
      end
      message_symbol = beat_field16(request, 10);
      decision = decide(message_symbol);
      note($sformatf("layer %0d message for %s: %s (window %s %s, parities %s %s %s %s)",
                     message_layer, symbol_text(message_symbol), decision.name(),
                     symbol_text(next1), symbol_text(next2), parity_state[0].name(),
                     symbol_text(parity_symbol[0]), parity_state[1].name(),
                     symbol_text(parity_symbol[1])));
      if (decision == DECIDE_DROP) begin
        bump_global(COUNT_WINDOW);
        mode = INGRESS_DISCARD;
      end else if (decision == DECIDE_ADMIT) begin
        admit();
      end else begin
        mode = INGRESS_WAITING;
        if (last) begin
          decide_waiting();
        end
      end
    endfunction

    function void rma_start(bit last);
      logic [3:0] read_write;
      logic [3:0] kind;
      logic [47:0] address;
      logic [15:0] length;
      read_write = request[47:44];
      kind = request[43:40];
      for (int i = 0; i < 6; i++) begin
        address[47-8*i -: 8] = beat_byte(request, 8 + i);
      end
      length = beat_field16(request, 14);
      mode = INGRESS_DISCARD;
      if (kind != 4'd0) begin
        bump_global(COUNT_RMA_FAILURE);
        return;
      end
      if (length != 16'd16 || read_write > 4'd2 || !address_valid(address) ||
          (read_write != 4'd0 && address == 48'h000)) begin
        bump_global(COUNT_RMA_FAILURE);
        respond(4'd2, 1'b0, address);
        return;
      end
      if (read_write == 4'd0) begin
        respond(4'd1, 1'b1, address);
      end else if (last) begin
        bump_global(COUNT_RMA_FAILURE);
        respond(4'd2, 1'b0, address);
      end else begin
        mode = INGRESS_WRITE_DATA;
      end
    endfunction

    function void rma_data(logic [127:0] beat);
      logic [47:0] address;
      for (int i = 0; i < 6; i++) begin
        address[47-8*i -: 8] = beat_byte(request, 8 + i);
      end
      write_register(address, swap_bytes(beat));
      if (request[47:44] == 4'd1) begin
        respond(4'd1, 1'b0, address);
      end
      mode = INGRESS_DISCARD;
    endfunction

    function void take_sections(logic [127:0] beat, logic [15:0] keep);
      pending_section section;
      logic [63:0] word;
      int beam;
      for (int half = 0; half < 2; half++) begin
        if (message_cut || !keep[8*half]) begin
          continue;
        end
        word = beat_section(beat, half);
        if (word[15]) begin
          note("section with ef = 1 ends the message");
          bump_global(COUNT_FORMAT);
          message_cut = 1'b1;
          continue;
        end
        if (word[39:32] == 8'd0 && !FULL_CARRIER) begin
          continue;
        end
        beam = word[7:0];
        section = new();
        section.accepted_edge = edge_now;
        section.symbol = message_symbol;
        section.layer = message_layer;
        section.word = word;
        section.beam_row = beam_rows[beam];
        section.beam_known = beam_known[beam];
        pending.push_back(section);
      end
    endfunction

    function void ingress_beat(int now, logic [127:0] beat, logic [15:0] keep, bit last);
      edge_now = now;
      if (!in_message) begin
        in_message = 1'b1;
        request = beat;
        if (resync_pending) begin
          resync_pending = 1'b0;
          bump_global(COUNT_RESYNC);
          mode = INGRESS_DISCARD;
        end else if (beat_byte(beat, 1) == 8'd2) begin
          cplane_start(last);
        end else if (beat_byte(beat, 1) == 8'd4) begin
          rma_start(last);
        end else begin
          bump_global(COUNT_TYPE);
          mode = INGRESS_DISCARD;
        end
      end else begin
        case (mode)
          INGRESS_WAITING: begin
            decide_waiting();
            if (mode == INGRESS_SECTIONS) begin
              take_sections(beat, keep);
            end
          end
          INGRESS_SECTIONS: take_sections(beat, keep);
          INGRESS_WRITE_DATA: rma_data(beat);
          default: ;
        endcase
      end
      if (last) begin
        in_message = 1'b0;
        mode = INGRESS_DISCARD;
      end
    endfunction

    // lanes

    function bit clip(int parity, int ru, logic [63:0] word, output int first, output int count);
      int low;
      int high;
      int start;
      int length;
      start = shadow_start[parity][ru];
      length = shadow_length[parity][ru];
      low = word[49:40];
      if (word[39:32] == 8'd0 && FULL_CARRIER) begin
        high = shadow_carrier[parity];
      end else begin
        high = low + int'(word[39:32]);
      end
      if (low < start) begin
        low = start;
      end
      if (high > start + length) begin
        high = start + length;
      end
      if (high > shadow_carrier[parity]) begin
        high = shadow_carrier[parity];
      end
      first = low;
      count = high - low;
      return high > low;
    endfunction

    function void commit(pending_section section, bit optional_write);
      int parity;
      int first;
      int count;
      int index;
      int old;
      logic [15:0] entry;
      logic [63:0] word;
      parity = section.symbol[0];

      // refused against a parity cleared and opened again, clipped with either shadow
      if (parity_state[parity] == PARITY_OPEN && parity_symbol[parity] != section.symbol &&
          parity_cleared[parity]) begin
        for (int r = 0; r < lanes; r++) begin
          ru_high[r][COUNT_LATE]++;
        end
        return;
      end

      for (int r = 0; r < lanes; r++) begin
        if (!clip(parity, r, section.word, first, count)) begin
          continue;
        end
        entry = section.beam_row[127-16*r -: 16];
        if (!section.beam_known) begin
          fail($sformatf("bench fault: beam ID %0d used before its row was written",
                         section.word[7:0]));
          continue;
        end
        if (!entry[15]) begin
          continue;
        end
        if (parity_state[parity] != PARITY_OPEN || parity_symbol[parity] != section.symbol) begin
          bump_ru(r, COUNT_LATE);
          late_seen++;
          continue;
        end
        index = first - shadow_start[parity][r];
        word = section.word;
        word[49:40] = 10'(index);
        word[39:32] = 8'(count);
        word[15] = 1'b0;
        word[14:0] = entry[14:0];
        if (table_valid[r][parity][section.layer][index]) begin
          old = table_optional[r][parity][section.layer][index];
          if (old >= 0) begin
            forget_optional(old);
            ru_high[r][COUNT_REPLACED]++;
          end else begin
            bump_ru(r, COUNT_REPLACED);
          end
        end
        table_valid[r][parity][section.layer][index] = 1'b1;
        table_word[r][parity][section.layer][index] = word;
        table_optional[r][parity][section.layer][index] = -1;
        if (optional_write) begin
          optional_count++;
          table_optional[r][parity][section.layer][index] = optional_count;
          optional_ru[optional_count] = r;
          ru_high[r][COUNT_LATE]++;
        end
      end
    endfunction

    function void advance(int now);
      edge_now = now;
      while (pending.size() > 0 && pending[0].accepted_edge + WRITTEN_BY <= now) begin
        commit(pending.pop_front(), 1'b0);
      end
    endfunction

    // ticks

    function int outstanding_beats(int ru, int tick_id);
      int beats;
      beats = 0;
      foreach (expected[ru].items[i]) begin
        if (expected[ru].items[i].tick_id == tick_id) begin
          beats += 1 + (expected[ru].items[i].words.size() + 1) / 2;
        end
      end
      if (expected[ru].items.size() > 0 && expected[ru].items[0].tick_id == tick_id) begin
        beats -= partial[ru].data.size();
      end
      return beats;
    endfunction

    function bit closed_for_sure(int parity);
      if (parity_state[parity] != PARITY_CLOSED) begin
        return 1'b0;
      end
      for (int r = 0; r < lanes; r++) begin
        if (outstanding_beats(r, parity_tick[parity]) > BUFFERED_BEATS) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a tick for this symbol now has one outcome
    function bit tick_certain(logic [15:0] symbol);
      int parity;
      parity = symbol[0];
      return parity_state[parity] != PARITY_CLOSED || closed_for_sure(parity);
    endfunction

    function void close_parity(int parity, logic [15:0] symbol);
      expected_message message;
      int id;
      tick_count++;
      id = tick_count;
      parity_state[parity] = PARITY_CLOSED;
      parity_tick[parity] = id;
      required_left[id] = 0;
      parity_cleared[parity] = 1'b0;
      for (int r = 0; r < lanes; r++) begin
        for (int l = 0; l < 2; l++) begin
          message = new();
          message.ru = r;
          message.layer = l;
          message.parity = parity;
          message.tick_id = id;
          message.symbol = symbol;
          message.eaxc = ru_eaxc[r][l];
          message.direction = kept_direction[parity][l];
          message.frame = kept_frame[parity][l];
          message.compression = kept_compression[parity][l];
          message.optional = 1'b1;
          for (int i = 0; i < WINDOW_PRBS; i++) begin
            if (table_valid[r][parity][l][i]) begin
              message.words.push_back(table_word[r][parity][l][i]);
              message.optional_ids.push_back(table_optional[r][parity][l][i]);
              if (table_optional[r][parity][l][i] < 0) begin
                message.optional = 1'b0;
              end
              table_valid[r][parity][l][i] = 1'b0;
            end
          end
          if (message.words.size() > 0) begin
            expected[r].items.push_back(message);
            if (!message.optional) begin
              required_left[id]++;
            end
          end
        end
      end
      if (required_left[id] == 0) begin
        parity_state[parity] = PARITY_FREE;
      end
    endfunction

    function void clear_parity(int parity);
      foreach (table_valid[r, q, l, i]) begin
        if (q == parity && table_valid[r][q][l][i]) begin
          if (table_optional[r][q][l][i] >= 0) begin
            forget_optional(table_optional[r][q][l][i]);
          end
          table_valid[r][q][l][i] = 1'b0;
        end
      end
      parity_state[parity] = PARITY_FREE;
      parity_cleared[parity] = 1'b1;
      bump_global(COUNT_LOST);
    endfunction

    function void tick(int now, logic [15:0] symbol);
      int parity;
      logic [15:0] following;
      bit changes[2];
      pending_section section;
      int section_parity;
      edge_now = now;
      ticks_seen++;
      advance(now);
      parity = symbol[0];
      following = successor(symbol, slots);
      for (int q = 0; q < 2; q++) begin
        changes[q] = parity_state[q] == PARITY_OPEN &&
                     ((q == parity && parity_symbol[q] == symbol) ||
                      (parity_symbol[q] != symbol && parity_symbol[q] != following));
      end

      // sections whose write may fall either side of this tick
      while (pending.size() > 0 && pending[0].accepted_edge + LATE_UNTIL < now) begin
        section = pending.pop_front();
        section_parity = section.symbol[0];
        commit(section, changes[section_parity] && parity_symbol[section_parity] == section.symbol);
      end

      started = 1'b1;
      next1 = following;
      next2 = successor(following, slots);
      if (parity_state[parity] == PARITY_OPEN && parity_symbol[parity] == symbol) begin
        close_parity(parity, symbol);
      end else if (parity_state[parity] == PARITY_CLOSED) begin
        if (closed_for_sure(parity)) begin
          bump_global(COUNT_OVERRUN);
        end else begin
          global_high[COUNT_OVERRUN]++;
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (parity_state[q] == PARITY_OPEN && parity_symbol[q] != symbol &&
            parity_symbol[q] != following) begin
          clear_parity(q);
        end
      end
    endfunction

    // egress

    function string match(expected_message message, logic [127:0] header, logic [63:0] words[$],
                          output bit seen[$]);
      int count;
      int taken;
      int layer;
      count = words.size();
      layer = message.layer;
      seen.delete();
      if (beat_byte(header, 0) != 8'h10) return "byte 0";
      if (beat_byte(header, 1) != 8'h02) return "message type";
      if (beat_field16(header, 2) != 16'(12 + 8 * count)) return "payload size";
      if (beat_field16(header, 4) != message.eaxc) return "eAxC ID";
      if (beat_byte(header, 6) != 8'(sequence_id[message.ru][layer])) return "sequence ID";
      if (beat_byte(header, 7) != 8'h80) return "byte 7";
      if (beat_byte(header, 8) != message.direction) return "byte 8";
      if (beat_byte(header, 9) != message.frame) return "frameId";
      if (beat_field16(header, 10) != message.symbol) return "symbol number";
      if (beat_byte(header, 13) != 8'd1) return "sectionType";
      if (beat_byte(header, 14) != message.compression) return "udCompHdr";
      if (beat_byte(header, 15) != 8'd0) return "byte 15";
      taken = 0;
      for (int i = 0; i < message.words.size(); i++) begin
        if (taken < count && words[taken] == message.words[i]) begin
          seen.push_back(1'b1);
          taken++;
        end else if (message.optional_ids[i] >= 0) begin
          seen.push_back(1'b0);
        end else begin
          return $sformatf("section %0d: expected %s, seen %s", taken,
                           section_text(message.words[i]),
                           (taken < count) ? section_text(words[taken]) : "nothing");
        end
      end
      if (taken != count) begin
        return $sformatf("section %0d not expected: %s", taken, section_text(words[taken]));
      end
      return "";
    endfunction

    function void accept_message(expected_message message, bit seen[$]);
      int sent;
      sent = 0;
      for (int i = 0; i < message.words.size(); i++) begin
        if (message.optional_ids[i] >= 0) begin
          resolve_optional(message.optional_ids[i], seen[i]);
        end
        sent += seen[i];
      end
      sequence_id[message.ru][message.layer] = (sequence_id[message.ru][message.layer] + 1) % 256;
      bump_ru(message.ru, COUNT_MESSAGES_SENT);
      ru_low[message.ru][COUNT_SECTIONS_SENT] += sent;
      ru_high[message.ru][COUNT_SECTIONS_SENT] += sent;
      messages_checked++;
      sections_checked += sent;
      if (!message.optional) begin
        finish_required(message);
      end
    endfunction

    function void finish_required(expected_message message);
      required_left[message.tick_id]--;
      if (required_left[message.tick_id] == 0 && parity_state[message.parity] == PARITY_CLOSED &&
          parity_tick[message.parity] == message.tick_id) begin
        parity_state[message.parity] = PARITY_FREE;
      end
    endfunction

    function void skip_message(expected_message message);
      foreach (message.optional_ids[i]) begin
        resolve_optional(message.optional_ids[i], 1'b0);
      end
    endfunction

    function void check_message(int ru);
      logic [127:0] header;
      logic [63:0] words[$];
      beat_list beats;
      int count;
      int total;
      expected_message message;
      bit seen[$];
      string reason;
      beats = partial[ru];
      header = beats.data[0];
      count = beat_byte(header, 12);
      total = beats.data.size();
      if (count < 1 || count > WINDOW_PRBS || total != 1 + (count + 1) / 2) begin
        fail($sformatf("RU %0d message of %0d beats announces %0d sections", ru, total, count));
        return;
      end
      for (int b = 0; b < total; b++) begin
        logic [15:0] keep_expected;
        keep_expected = (b == total - 1 && count % 2 == 1) ? 16'h00ff : 16'hffff;
        if (beats.keep[b] != keep_expected) begin
          fail($sformatf("RU %0d beat %0d of %0d has tkeep %h, expected %h", ru, b, total,
                         beats.keep[b], keep_expected));
        end
      end
      for (int i = 0; i < count; i++) begin
        words.push_back(beat_section(beats.data[1 + i / 2], i % 2));
        bits_one[ru][i % 2] |= words[i];
        bits_zero[ru][i % 2] |= ~words[i];
      end
      if (count % 2 == 1 && beats.data[total-1][127:64] != '0) begin
        fail($sformatf("RU %0d last beat with one section has data in bytes 8 to 15", ru));
      end
      while (expected[ru].items.size() > 0) begin
        message = expected[ru].items[0];
        reason = match(message, header, words, seen);
        if (reason == "") begin
          void'(expected[ru].items.pop_front());
          accept_message(message, seen);
          return;
        end
        void'(expected[ru].items.pop_front());
        if (message.optional) begin
          skip_message(message);
          continue;
        end
        fail($sformatf("RU %0d layer %0d symbol %s message: %s (seen symbol %s, eAxC %h, %0d sections)",
                       ru, message.layer, symbol_text(message.symbol), reason,
                       symbol_text(beat_field16(header, 10)), beat_field16(header, 4), count));
        skip_message(message);
        finish_required(message);
        sequence_id[ru][message.layer] = (beat_byte(header, 6) + 1) % 256;
        return;
      end
      fail($sformatf("RU %0d message not expected: symbol %s, eAxC %h, %0d sections, first %s", ru,
                     symbol_text(beat_field16(header, 10)), beat_field16(header, 4), count,
                     section_text(words[0])));
    endfunction

    function void check_response();
      expected_response response;
      beat_list beats;
      logic [127:0] word;
      int value;
      bit collapse;
      beats = partial[CONFIG_DEST];
      if (responses.size() == 0) begin
        fail($sformatf("response not expected: header %h", beats.data[0]));
        return;
      end
      response = responses.pop_front();
      responses_checked++;
      if (beats.data[0] != response.header) begin
        fail($sformatf("response header %h, expected %h", swap_bytes(beats.data[0]),
                       swap_bytes(response.header)));
      end
      if (beats.data.size() != (response.has_data ? 2 : 1)) begin
        fail($sformatf("response of %0d beats, expected %0d", beats.data.size(),
                       response.has_data ? 2 : 1));
        return;
      end
      if (!response.has_data) begin
        return;
      end
      word = swap_bytes(beats.data[1]);
      if (response.counter_ru == -2) begin
        if (((word ^ response.word) & response.mask) != '0) begin
          fail($sformatf("read of %h: word %h, expected %h", response.header[111:64],
                         word, response.word));
        end
        if (response.learn_lanes && lanes == 0) begin
          lanes = word[95:88];
          if (lanes < 1 || lanes > MAX_LANES) begin
            fail($sformatf("ID word reports %0d lanes", lanes));
            lanes = MAX_LANES;
          end
        end
        return;
      end
      collapse = response.generation == generation;
      for (int c = 0; c < 8; c++) begin
        value = word[127-16*c -: 16];
        if (value < response.low[c] || value > response.high[c]) begin
          fail($sformatf("counter %0d of %s: %0d, expected %0d to %0d", c,
                         (response.counter_ru < 0) ? "0x020" :
                         $sformatf("RU %0d", response.counter_ru),
                         value, response.low[c], response.high[c]));
          collapse = 1'b0;
        end
      end
      if (!collapse) begin
        return;
      end
      for (int c = 0; c < 8; c++) begin
        value = word[127-16*c -: 16];
        if (response.counter_ru < 0) begin
          if (global_low[c] == response.low[c] && global_high[c] == response.high[c]) begin
            global_low[c] = value;
            global_high[c] = value;
          end
        end else if (c < 4) begin
          if (ru_low[response.counter_ru][c] == response.low[c] &&
              ru_high[response.counter_ru][c] == response.high[c]) begin
            ru_low[response.counter_ru][c] = value;
            ru_high[response.counter_ru][c] = value;
          end
        end
      end
    endfunction

    function void egress_beat(int now, logic [127:0] beat, logic [15:0] keep, bit last,
                              logic [3:0] dest);
      beat_list beats;
      edge_now = now;
      last_egress_edge = now;
      if (dest != CONFIG_DEST && dest >= lanes) begin
        fail($sformatf("beat with tdest %0d", dest));
        return;
      end
      beats = partial[dest];
      beats.data.push_back(beat);
      beats.keep.push_back(keep);
      if (dest == CONFIG_DEST) begin
        if (keep != 16'hffff) begin
          fail($sformatf("response beat with tkeep %h", keep));
        end
        if (last) begin
          check_response();
        end else if (beats.data.size() >= 2) begin
          fail("response longer than two beats");
        end
      end else begin
        if (last) begin
          check_message(dest);
        end else if (beats.data.size() > 1 + WINDOW_PRBS / 2) begin
          fail($sformatf("RU %0d message longer than %0d beats", dest, 1 + WINDOW_PRBS / 2));
        end
      end
      if (last || beats.data.size() > 1 + WINDOW_PRBS / 2) begin
        beats.data.delete();
        beats.keep.delete();
      end
    endfunction

    // state for the bench

    function bit egress_done();
      if (pending.size() > 0 || responses.size() > 0) begin
        return 1'b0;
      end
      for (int r = 0; r < MAX_LANES; r++) begin
        foreach (expected[r].items[i]) begin
          if (!expected[r].items[i].optional) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function int outstanding_messages();
      int total;
      total = 0;
      for (int r = 0; r < MAX_LANES; r++) begin
        total += expected[r].items.size();
      end
      return total;
    endfunction

    // no more beats will come: what is still optional was late
    function void settle();
      for (int r = 0; r < MAX_LANES; r++) begin
        foreach (expected[r].items[i]) begin
          skip_message(expected[r].items[i]);
        end
        expected[r].items.delete();
      end
      for (int d = 0; d < 16; d++) begin
        if (partial[d].data.size() > 0) begin
          fail($sformatf("tdest %0d message of %0d beats never ended", d, partial[d].data.size()));
          partial[d].data.delete();
          partial[d].keep.delete();
        end
      end
    endfunction

    function int sent_total(int counter);
      int total;
      total = 0;
      for (int r = 0; r < MAX_LANES; r++) begin
        total += ru_low[r][counter];
      end
      return total;
    endfunction

  endclass

endpackage
