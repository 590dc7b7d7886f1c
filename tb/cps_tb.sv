module cps_tb;

  import cps_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [127:0] eg_tdata;
  logic [15:0] eg_tkeep;
  logic eg_tlast;
  logic [3:0] eg_tdest;
  logic eg_tvalid;
  logic eg_tready = 1'b0;
  logic sym_tick = 1'b0;
  logic [15:0] sym_num = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tdest(eg_tdest),
    .eg_tvalid(eg_tvalid),
    .eg_tready(eg_tready),
    .sym_tick(sym_tick),
    .sym_num(sym_num),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  cps_model model;
  real period_ns = 0.941176;
  real hold_ns = 0.2;
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int cycle_limit = 20000;
  int cycle_start = 0;
  bit verbose = 1'b0;

  typedef string string_queue[$];

  // monitor state. A reset runs from edge R, the first to sample rst_n low, through X + 6,
  // where X is the first edge to sample it high again
  bit model_live = 1'b0;
  bit reset_active = 1'b0;
  int reset_edge = -100;
  int release_edge = -100;
  bit ports_closed = 1'b0;
  bit ticks_ignored = 1'b0;
  bit idle_fields = 1'b0;
  bit reopen_pending = 1'b0;
  int reopen_edge = -100;
  bit egress_stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  logic [15:0] stalled_keep = '0;
  logic stalled_last = 1'b0;
  logic [3:0] stalled_dest = '0;
  int watch_tick_edge = -100;
  int watch_valid_edge = -100;
  int ingress_beats = 0;
  int egress_beats = 0;
  int message_beats = 0;

  // section bits that every RU must send at 0 and at 1 in the workload: the fields
  // passed through and the beam ID
  localparam logic [63:0] VARIED_BITS = 64'hfffc_0000_ffff_7fff;

  // stimulus state
  int eg_ready_percent = 100;
  int ingress_gap_percent = 0;
  int last_accept_edge = -100;
  int last_tick_edge = -100;
  int accept_edges[$];
  int rma_id = 0;
  int beams_used[$];
  int beat_gaps[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(hold_ns);
      if (eg_ready_percent >= 100) begin
        eg_tready = 1'b1;
      end else if (eg_ready_percent <= 0) begin
        eg_tready = 1'b0;
      end else begin
        eg_tready = ($urandom_range(99) < eg_ready_percent);
      end
    end
  end

  // port monitor and scoreboard feed
  always @(posedge clk) begin
    model.edge_now = cycle;
    if (rst_n !== 1'b1) begin
      if (!reset_active) begin
        reset_active = 1'b1;
        reset_edge = cycle;
        reopen_pending = 1'b1;
      end
      release_edge = -1;
    end else if (reset_active && release_edge < 0) begin
      release_edge = cycle;
    end
    ports_closed = reset_active && cycle >= reset_edge + 3;
    ticks_ignored = reset_active && (release_edge < 0 || cycle <= release_edge + 5);
    if (ports_closed && (in_tready !== 1'b0 || eg_tvalid !== 1'b0)) begin
      model.fail($sformatf("in_tready %b, eg_tvalid %b at edge %s of a reset", in_tready,
                           eg_tvalid, reset_position()));
    end
    if (reset_active && cycle == reset_edge + 4) begin
      model.reset(cycle);
      model_live = 1'b1;
    end

    // egress control fields at their idle values until the first beat
    if (reset_active && cycle == reset_edge + 5) begin
      idle_fields = 1'b1;
    end
    if (eg_tvalid === 1'b1) begin
      idle_fields = 1'b0;
    end
    if (idle_fields && (eg_tkeep !== 16'h00ff || eg_tlast !== 1'b0 || eg_tdest !== 4'd0)) begin
      model.fail($sformatf("eg_tkeep %h, eg_tlast %b, eg_tdest %0d with eg_tvalid low at edge %s of a reset",
                           eg_tkeep, eg_tlast, eg_tdest, reset_position()));
      idle_fields = 1'b0;
    end
    if (reset_active && release_edge >= 0 && cycle >= release_edge + 6) begin
      reset_active = 1'b0;
    end

    // a transfer in a reset is failed above and still fed to the model, so that checking
    // can go on past it
    if (model_live) begin
      model.advance(cycle);
      if (sym_tick && !ticks_ignored) begin
        if (verbose) begin
          $display("%0d tick %s", cycle, symbol_text(sym_num));
        end
        model.tick(cycle, sym_num);
        watch_tick_edge = cycle;
        watch_valid_edge = -100;
      end
      if (in_tvalid && in_tready) begin
        ingress_beats++;
        if (reopen_pending && cycle >= reset_edge + 3) begin
          reopen_edge = cycle;
          reopen_pending = 1'b0;
        end
        if (verbose) begin
          $display("%0d in  %h %h %b", cycle, in_tdata, in_tkeep, in_tlast);
        end
        model.ingress_beat(cycle, in_tdata, in_tkeep, in_tlast);
      end
      if (eg_tvalid && watch_valid_edge < 0 && cycle > watch_tick_edge) begin
        watch_valid_edge = cycle;
      end
      if (egress_stalled && !ports_closed && (eg_tvalid !== 1'b1 || eg_tdata !== stalled_data ||
                                              eg_tkeep !== stalled_keep || eg_tlast !== stalled_last ||
                                              eg_tdest !== stalled_dest)) begin
        model.fail("egress beat changed or withdrawn while eg_tready was low");
      end
      if (eg_tvalid && eg_tready) begin
        egress_beats++;
        message_beats += (eg_tdest != CONFIG_DEST);
        if (verbose) begin
          $display("%0d eg%0d %h %h %b", cycle, eg_tdest, eg_tdata, eg_tkeep, eg_tlast);
        end
        model.egress_beat(cycle, eg_tdata, eg_tkeep, eg_tlast, eg_tdest);
      end
    end
    egress_stalled = model_live && eg_tvalid && !eg_tready;
    stalled_data = eg_tdata;
    stalled_keep = eg_tkeep;
    stalled_last = eg_tlast;
    stalled_dest = eg_tdest;
  end

  function automatic string reset_position();
    if (release_edge < 0 || cycle < release_edge) begin
      return $sformatf("R+%0d", cycle - reset_edge);
    end
    return $sformatf("R+%0d (X+%0d)", cycle - reset_edge, cycle - release_edge);
  endfunction

  // ports

  // stimulus changes a little after each edge, never at it, because Verilator may
  // let a change made at the edge reach flops at that same edge. Between edges the
  // count already includes the edge just passed.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(hold_ns);
  endtask

  task automatic send_beat(logic [127:0] data, logic [15:0] keep, bit last);
    int gap;
    if (beat_gaps.size() > 0) begin
      gap = beat_gaps.pop_front();
      if (gap > 0) begin
        in_tvalid = 1'b0;
        wait_cycles(gap);
      end
    end else if (ingress_gap_percent > 0 && $urandom_range(99) < ingress_gap_percent) begin
      in_tvalid = 1'b0;
      wait_cycles($urandom_range(3, 1));
    end
    in_tdata = data;
    in_tkeep = keep;
    in_tlast = last;
    in_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (in_tready === 1'b1) begin
        break;
      end
    end
    last_accept_edge = cycle;
    #(hold_ns);
    in_tvalid = 1'b0;
  endtask

  // fields that the block passes through unchanged: sectionId, rb, symInc, reMask,
  // numSymbol, and the beamId bits above the beam map address
  function automatic logic [63:0] vary_section(logic [63:0] word);
    word[63:50] = 14'($urandom);
    word[31:16] = 16'($urandom);
    word[14:8] = 7'($urandom);
    return word;
  endfunction

  task automatic send_message(stream_message message);
    if (beat_byte(message.data[0], 1) == 8'h02) begin
      for (int i = 1; i < message.data.size(); i++) begin
        for (int half = 0; half < 2; half++) begin
          message.data[i] = set_section(message.data[i], half,
                                        vary_section(beat_section(message.data[i], half)));
        end
      end
    end
    accept_edges.delete();
    for (int i = 0; i < message.data.size(); i++) begin
      send_beat(message.data[i], message.keep[i], message.last[i]);
      accept_edges.push_back(last_accept_edge);
    end
  endtask

  // sampled at the next edge
  task automatic send_tick(logic [15:0] symbol);
    sym_tick = 1'b1;
    sym_num = symbol;
    @(posedge clk);
    last_tick_edge = cycle;
    #(hold_ns);
    sym_tick = 1'b0;
  endtask

  task automatic tick_at(int now, logic [15:0] symbol);
    while (cycle < now) begin
      wait_cycles(1);
    end
    if (cycle != now) begin
      model.fail($sformatf("bench fault: tick wanted at edge %0d", now));
    end
    send_tick(symbol);
  endtask

  task automatic wait_responses();
    int start;
    start = cycle;
    while (model.responses.size() > 0) begin
      wait_cycles(1);
      if (cycle - start > 5000) begin
        model.fail($sformatf("%0d configuration responses never came", model.responses.size()));
        model.responses.delete();
      end
    end
  endtask

  task automatic wait_egress_done(int limit = 12000);
    int start;
    start = cycle;
    while (!model.egress_done()) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("egress not drained after %0d cycles: %0d messages and %0d responses outstanding",
                             limit, model.outstanding_messages(), model.responses.size()));
        model.settle();
        model.responses.delete();
        model.pending.delete();
      end
    end
  endtask

  // messages still optional then were late
  task automatic wait_quiet();
    int saved;
    wait_egress_done();
    saved = eg_ready_percent;
    eg_ready_percent = 100;
    wait_cycles(40);
    model.settle();
    eg_ready_percent = saved;
  endtask

  task automatic check_latency(int tick_edge);
    while (cycle <= tick_edge + 9) begin
      wait_cycles(1);
    end
    if (watch_tick_edge != tick_edge || watch_valid_edge < 0 || watch_valid_edge > tick_edge + 8) begin
      model.fail($sformatf("tick at edge %0d: first egress beat offered at edge %0d, limit %0d",
                           tick_edge, watch_valid_edge, tick_edge + 8));
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(6);
  endtask

  // rst_n falls this long before an edge
  task automatic assert_reset(real before_edge_ns);
    #(period_ns - hold_ns - before_edge_ns);
    rst_n = 1'b0;
    wait_cycles(1);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    wait_cycles(1);
  endtask

  // configuration requests

  task automatic rma_request(logic [3:0] read_write, logic [47:0] address, logic [127:0] word,
                             logic [15:0] length = 16'd16, bit with_data = 1'b1,
                             logic [3:0] request = 4'd0, int extra_beats = 0);
    stream_message message;
    message = new();
    rma_id++;
    message.add(rma_header(8'(rma_id), read_write, request, 16'(16'h5a00 + rma_id), address, length),
                16'hffff);
    if (with_data) begin
      message.add(swap_bytes(word), 16'hffff);
    end
    for (int i = 0; i < extra_beats; i++) begin
      message.add({$urandom, $urandom, $urandom, $urandom}, 16'hffff);
    end
    message.finish();
    send_message(message);
  endtask

  task automatic rma_write(logic [47:0] address, logic [127:0] word);
    rma_request(4'd1, address, word);
  endtask

  task automatic rma_read(logic [47:0] address);
    rma_request(4'd0, address, '0, 16'd16, 1'b0);
  endtask

  function automatic logic [127:0] global_word(logic [15:0] eaxc0, logic [15:0] eaxc1, int carrier,
                                               int slots);
    logic [127:0] word;
    word = '0;
    word[127:112] = eaxc0;
    word[111:96] = eaxc1;
    word[89:80] = 10'(carrier);
    word[68:64] = 5'(slots);
    return word;
  endfunction

  function automatic logic [127:0] ru_word(logic [15:0] eaxc0, logic [15:0] eaxc1, int start,
                                           int length);
    logic [127:0] word;
    word = '0;
    word[127:112] = eaxc0;
    word[111:96] = eaxc1;
    word[89:80] = 10'(start);
    word[71:64] = 8'(length);
    return word;
  endfunction

  // entry of RU r: enable bit, then its beam ID
  function automatic logic [127:0] beam_word(logic [MAX_LANES-1:0] enables);
    logic [127:0] word;
    word = '0;
    for (int r = 0; r < MAX_LANES; r++) begin
      word[127-16*r -: 16] = {enables[r], 15'($urandom)};
    end
    return word;
  endfunction

  function automatic logic [15:0] ru_eaxc_of(int ru, int layer);
    return 16'(16'h1000 + 16 * ru + layer);
  endfunction

  task automatic write_global(int carrier, int slots);
    rma_write(48'h001, global_word(16'h0a00, 16'h0a01, carrier, slots));
  endtask

  task automatic write_window(int ru, int start, int length);
    rma_write(48'h010 + 48'(ru), ru_word(ru_eaxc_of(ru, 0), ru_eaxc_of(ru, 1), start, length));
  endtask

  // rows two apart get complementary beam IDs, so that sections which alternate
  // between them send every beam ID bit at 0 and at 1 in both halves of a beat
  task automatic write_beams(int first, int count);
    logic [127:0] rows[$];
    logic [127:0] word;
    for (int i = 0; i < count; i++) begin
      word = (i < 2) ? beam_word('1) : rows[i-2] ^ {8{16'h7fff}};
      rows.push_back(word);
      rma_write(48'h100 + 48'(first + i), word);
    end
  endtask

  task automatic configure_full_overlap();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 0, 128);
    end
    write_beams(0, 4);
    wait_responses();
  endtask

  // the first message after any reset is discarded, so each run spends a read on it
  task automatic setup_reset();
    eg_ready_percent = 100;
    power_on_reset();
    rma_read(48'h000);
    wait_cycles(4);
    rma_read(48'h000);
    wait_responses();
    $display("%s: ID word reports %0d lanes", test_name, model.lanes);
  endtask

  // a count worked out by hand, so that model and design cannot agree on a wrong one
  function automatic void expect_global(int counter, int value);
    if (model.global_low[counter] != value || model.global_high[counter] != value) begin
      model.fail($sformatf("bench fault: global counter %0d is %0d to %0d in the model, by hand %0d",
                           counter, model.global_low[counter], model.global_high[counter], value));
    end
  endfunction

  function automatic void expect_ru(int ru, int counter, int value);
    if (model.ru_low[ru][counter] != value || model.ru_high[ru][counter] != value) begin
      model.fail($sformatf("bench fault: RU %0d counter %0d is %0d to %0d in the model, by hand %0d",
                           ru, counter, model.ru_low[ru][counter], model.ru_high[ru][counter], value));
    end
  endfunction

  task automatic check_counters();
    wait_quiet();
    rma_read(48'h020);
    for (int r = 0; r < model.lanes; r++) begin
      rma_read(48'h030 + 48'(r));
    end
    wait_quiet();
  endtask

  // sections

  function automatic logic [15:0] symbol_after(logic [15:0] symbol, int steps);
    for (int i = 0; i < steps; i++) begin
      symbol = successor(symbol, model.slots);
    end
    return symbol;
  endfunction

  function automatic void one_prb_sections(ref logic [63:0] sections[$], input int first, input int count,
                                           int beams);
    sections.delete();
    for (int i = 0; i < count; i++) begin
      sections.push_back(make_section(first + i, first + i, 1, (first + i) % beams));
    end
  endfunction

  task automatic send_cplane(logic [15:0] symbol, int layer, logic [63:0] sections[$],
                             logic [7:0] frame = 8'h00);
    send_message(cplane_message(model.du_eaxc[layer], symbol, sections, 8'($urandom), frame,
                                8'($urandom)));
  endtask

  task automatic send_prbs(logic [15:0] symbol, int layer, int first, int count, int beams = 4);
    logic [63:0] sections[$];
    one_prb_sections(sections, first, count, beams);
    send_cplane(symbol, layer, sections);
  endtask

  // runs

  // full symbols of one-PRB sections in both layers after the ticked symbol, each
  // ticked ten edges after its last beat
  task automatic send_full_symbols(logic [15:0] previous, int count, output int first_tick);
    logic [15:0] symbols[];
    int ready_edge[];
    int tick_edge;
    symbols = new[count + 1];
    ready_edge = new[count + 1];
    symbols[0] = previous;
    for (int k = 1; k <= count; k++) begin
      symbols[k] = symbol_after(symbols[k-1], 1);
      ready_edge[k] = -1;
    end
    tick_edge = -1;
    fork
      begin
        for (int k = 1; k <= count; k++) begin
          for (int l = 0; l < 2; l++) begin
            send_prbs(symbols[k], l, 0, WINDOW_PRBS);
          end
          ready_edge[k] = last_accept_edge + 10;
        end
      end
      begin
        for (int k = 1; k <= count; k++) begin
          while (ready_edge[k] < 0 || cycle < ready_edge[k]) begin
            wait_cycles(1);
          end
          send_tick(symbols[k]);
          if (k == 1) begin
            tick_edge = last_tick_edge;
            check_latency(tick_edge);
          end
        end
      end
    join
    first_tick = tick_edge;
  endtask

  task automatic test_workload();
    logic [15:0] symbol;
    int first_tick;
    int total_sections;
    real figure;
    logic [63:0] missing;
    cycle_limit = 12000;
    setup_reset();
    configure_full_overlap();
    symbol = make_symbol(0, 0, 0);
    send_tick(symbol);
    wait_cycles(4);
    send_full_symbols(symbol, 6, first_tick);
    wait_egress_done();
    total_sections = 6 * 2 * WINDOW_PRBS;
    figure = real'(model.last_egress_edge - first_tick) / real'(total_sections);
    $display("workload: %0d sections in, %0d messages and %0d sections out, last beat %0d cycles after the first tick",
             total_sections, model.messages_checked, model.sections_checked,
             model.last_egress_edge - first_tick);
    if (model.sent_total(COUNT_SECTIONS_SENT) != total_sections * model.lanes) begin
      model.fail($sformatf("%0d sections sent, expected %0d", model.sent_total(COUNT_SECTIONS_SENT),
                           total_sections * model.lanes));
    end
    for (int r = 0; r < model.lanes; r++) begin
      for (int half = 0; half < 2; half++) begin
        missing = VARIED_BITS & ~(model.bits_one[r][half] & model.bits_zero[r][half]);
        if (missing != '0) begin
          model.fail($sformatf("bench fault: RU %0d never sent section bits %h at both values in half %0d",
                               r, missing, half));
        end
      end
    end
    $display("FIGURE lanes %0d", model.lanes);
    $display("FIGURE overlap_section_cycles %0.4f", figure);
    check_counters();
  endtask

  task automatic test_idle();
    logic [15:0] symbol;
    cycle_limit = 8000;
    setup_reset();
    configure_full_overlap();
    symbol = make_symbol(0, 0, 0);
    for (int i = 0; i < 26; i++) begin
      send_tick(symbol);
      symbol = symbol_after(symbol, 1);
      wait_cycles(150);
    end
    if (message_beats != 0) begin
      model.fail($sformatf("%0d C-plane beats sent without traffic", message_beats));
    end
    check_counters();
  endtask

  task automatic test_config();
    stream_message message;
    logic [15:0] symbol;
    int first_tick;
    cycle_limit = 70000;
    setup_reset();

    // reset values, and rows never written since power-up
    if (model.lanes != SPEC_LANES) begin
      model.fail($sformatf("ID word reports %0d lanes, the specification's count is %0d",
                           model.lanes, SPEC_LANES));
    end
    rma_read(48'h000);
    rma_read(48'h001);
    for (int r = 0; r < model.lanes; r++) begin
      rma_read(48'h010 + 48'(r));
    end
    rma_read(48'h100);
    rma_read(48'h1ff);
    check_counters();

    // every writable word, then read back
    rma_write(48'h001, {$urandom, $urandom, $urandom, $urandom});
    for (int r = 0; r < model.lanes; r++) begin
      rma_write(48'h010 + 48'(r), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int b = 0; b < BEAM_ROWS; b++) begin
      rma_write(48'h100 + 48'(b), {$urandom, $urandom, $urandom, $urandom});
    end
    rma_read(48'h000);
    rma_read(48'h001);
    for (int r = 0; r < model.lanes; r++) begin
      rma_read(48'h010 + 48'(r));
    end
    for (int b = 0; b < BEAM_ROWS; b++) begin
      rma_read(48'h100 + 48'(b));
    end
    wait_responses();

    // write with no response, rewritten and read back
    rma_request(4'd2, 48'h013, ru_word(16'h1234, 16'h5678, 200, 140));
    rma_request(4'd2, 48'h1a5, beam_word(8'h5a));
    rma_request(4'd2, 48'h001, global_word(16'h0b00, 16'h0b01, 100, 3));
    rma_read(48'h013);
    rma_read(48'h1a5);
    rma_read(48'h001);

    // failures
    rma_request(4'd0, 48'h001, '0, 16'd8, 1'b0);
    rma_request(4'd1, 48'h012, '1, 16'd0);
    rma_request(4'd1, 48'h012, '1, 16'd17);
    rma_read(48'h002);
    rma_read(48'h00f);
    rma_read(48'h018);
    rma_read(48'h021);
    rma_read(48'h038);
    rma_read(48'h0ff);
    rma_read(48'h200);
    rma_read(48'h1000_0000_0101);
    rma_read(48'h0001_0000_0001);
    rma_read(48'h010 + 48'(model.lanes));
    rma_read(48'h030 + 48'(model.lanes));
    rma_write(48'h018, '1);
    rma_write(48'h000, '1);
    rma_request(4'd2, 48'h000, '1);
    rma_request(4'd3, 48'h001, '1);
    rma_request(4'd15, 48'h001, '0, 16'd16, 1'b0);
    rma_request(4'd1, 48'h011, '1, 16'd16, 1'b0);
    rma_request(4'd2, 48'h011, '1, 16'd16, 1'b0);
    rma_request(4'd0, 48'h001, '0, 16'd16, 1'b0, 4'd1);
    rma_request(4'd1, 48'h011, '1, 16'd16, 1'b1, 4'd2);
    rma_read(48'h011);

    // beats after the request are ignored
    rma_request(4'd0, 48'h010, '0, 16'd16, 1'b0, 4'd0, 3);
    rma_request(4'd1, 48'h014, ru_word(16'h4444, 16'h5555, 7, 9), 16'd16, 1'b1, 4'd0, 2);
    rma_read(48'h014);
    check_counters();

    // global counters clear on a write of any data
    send_message(cplane_message(16'h0b00, make_symbol(0, 0, 1), '{make_section(1, 0, 4, 0)}));
    send_message(cplane_message(16'h0bff, make_symbol(0, 0, 1), '{make_section(1, 0, 4, 0)}));
    send_message(cplane_message(16'h0b00, make_symbol(0, 0, 1), '{make_section(1, 0, 4, 0)},
                                8'h90, 8'h00, 8'h00, 8'd3));
    message = cplane_message(16'h0b00, make_symbol(0, 0, 1), '{make_section(1, 0, 4, 0)});
    message.data[0] = set_byte(message.data[0], 1, 8'h06);
    send_message(message);
    check_counters();
    rma_write(48'h020, {$urandom, $urandom, $urandom, $urandom});
    check_counters();

    // counters of each RU, and a clear of one RU alone
    write_global(273, 1);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 16 * r, 64);
    end
    write_beams(0, 4);

    // failed requests to rows in use leave them as they were, although the last
    // write before them carried other data
    rma_write(48'h1f0, beam_word('1));
    rma_request(4'd1, 48'h101, beam_word('1), 16'd8);
    rma_request(4'd1, 48'h102, '0, 16'd16, 1'b0);
    rma_request(4'd2, 48'h102, '0, 16'd16, 1'b0);
    rma_request(4'd3, 48'h100, beam_word('1));
    rma_request(4'd2, 48'h103, beam_word('1), 16'd32);
    rma_request(4'd1, 48'h101, beam_word('1), 16'd16, 1'b1, 4'd1);
    rma_request(4'd1, 48'h1_0100, beam_word('1));
    for (int b = 0; b < 4; b++) begin
      rma_read(48'h100 + 48'(b));
    end
    wait_responses();
    send_tick(make_symbol(2, 0, 5));
    wait_cycles(3);
    send_prbs(make_symbol(2, 0, 6), 0, 0, 100);
    send_prbs(make_symbol(2, 0, 6), 0, 40, 20);
    wait_cycles(12);
    send_tick(make_symbol(2, 0, 6));
    check_counters();
    rma_write(48'h033, '0);
    rma_request(4'd2, 48'h036, '1);
    check_counters();
    for (int r = 0; r < model.lanes; r++) begin
      rma_write(48'h030 + 48'(r), {$urandom, $urandom, $urandom, $urandom});
    end
    check_counters();

    // counts past 0x4000: 64 full symbols to every RU, read after every 16
    configure_full_overlap();
    symbol = make_symbol(4, 0, 0);
    send_tick(symbol);
    wait_cycles(4);
    for (int round = 0; round < 4; round++) begin
      send_full_symbols(symbol, 16, first_tick);
      symbol = symbol_after(symbol, 16);
      check_counters();
    end
    for (int r = 0; r < model.lanes; r++) begin
      expect_ru(r, COUNT_SECTIONS_SENT, 64 * 2 * WINDOW_PRBS);
    end
  endtask

  // beats that meet in the bypass register and the fifo
  task automatic flow_patterns(logic [15:0] symbol);
    logic [63:0] sections[$];
    int span;

    // a header straight after a section beat, and the reverse
    one_prb_sections(sections, 0, 6, 8);
    send_cplane(symbol, 0, sections, 8'h71);
    rma_read(48'h001);
    rma_write(48'h1f1, beam_word('1));
    one_prb_sections(sections, 10, 5, 8);
    send_cplane(symbol, 1, sections, 8'h72);
    rma_request(4'd0, 48'h010, '0, 16'd16, 1'b0, 4'd0, 3);
    one_prb_sections(sections, 20, 8, 8);
    send_cplane(symbol, 0, sections, 8'h73);
    send_message(cplane_message(16'h7777, symbol, sections));
    one_prb_sections(sections, 30, 3, 8);
    send_cplane(symbol, 1, sections, 8'h74);

    // one-cycle gaps
    beat_gaps = '{0, 1, 1, 0, 1, 1, 1};
    one_prb_sections(sections, 40, 11, 8);
    send_cplane(symbol, 0, sections, 8'h75);
    beat_gaps = '{1, 1, 1, 0, 1};
    rma_write(48'h1f2, beam_word('1));
    rma_read(48'h1f2);
    one_prb_sections(sections, 52, 4, 8);
    send_cplane(symbol, 1, sections, 8'h76);

    // a message cut by ef = 1 with its rest back to back, then the next message
    one_prb_sections(sections, 60, 12, 8);
    sections[4][15] = 1'b1;
    send_cplane(symbol, 0, sections, 8'h77);
    one_prb_sections(sections, 80, 6, 8);
    send_cplane(symbol, 1, sections, 8'h78);
    one_prb_sections(sections, 90, 10, 8);
    sections[3][15] = 1'b1;
    send_cplane(symbol, 1, sections, 8'h79);
    rma_read(48'h000);

    // the rest of a cut message carries no section to store, so only fifo space may hold
    // it back. Eight cycles are allowed for the block to see the ef section
    one_prb_sections(sections, 70, 40, 8);
    sections[2][15] = 1'b1;
    send_cplane(symbol, 0, sections, 8'h7e);
    span = accept_edges[accept_edges.size() - 1] - accept_edges[2];
    $display("admission: 18 beats after an ef section taken in %0d cycles", span);
    if (span > 18 + 8) begin
      model.fail($sformatf("18 beats after an ef section took %0d cycles, limit %0d", span, 18 + 8));
    end

    // a message dropped whole, then one admitted straight after it
    one_prb_sections(sections, 100, 8, 8);
    send_cplane(symbol_after(symbol, 3), 0, sections, 8'h7a);
    send_cplane(symbol, 0, sections, 8'h7b);

    // configuration beats queued behind a stalled response, then sections behind them
    eg_ready_percent = 0;
    fork
      begin
        repeat (6) begin
          rma_read(48'h000);
        end
        one_prb_sections(sections, 110, 10, 8);
        send_cplane(symbol, 1, sections, 8'h7c);
      end
      begin
        wait_cycles(60);
        eg_ready_percent = 100;
      end
    join

    // the fifo filled to its limit in the same way, then drained with a c-plane header
    // waiting at its end and nothing else arriving
    eg_ready_percent = 0;
    fork
      begin
        repeat (4) begin
          rma_read(48'h001);
        end
        rma_request(4'd0, 48'h000, '0, 16'd16, 1'b0, 4'd0, 140);
        one_prb_sections(sections, 124, 4, 8);
        send_cplane(symbol, 0, sections, 8'h7d);
      end
      begin
        wait_cycles(250);
        eg_ready_percent = 100;
      end
    join
    tick_at(last_accept_edge + 10, symbol);
    wait_quiet();
  endtask

  // store budget, ingress rate and the first beat after a long idle
  task automatic test_admission();
    logic [15:0] symbol;
    logic [63:0] sections[$];
    int first_edge;
    int span;
    int ticks[6];
    cycle_limit = 12000;
    setup_reset();
    write_global(273, 1);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 16 * r, 48);
    end
    write_beams(0, 8);
    for (int r = 0; r < model.lanes; r++) begin
      rma_write(48'h108 + 48'(r), beam_word(8'(1 << r)));
    end
    wait_responses();
    symbol = make_symbol(3, 0, 0);
    send_tick(symbol);
    wait_cycles(5);

    // a tick at A + 10, A + 7 and A + 4 after a two-section beat, A + 4 for both
    // parities, then the open cases
    ticks = '{10, 7, 4, 4, 5, 6};
    for (int i = 0; i < 6; i++) begin
      symbol = symbol_after(symbol, 1);
      sections.delete();
      sections.push_back(make_section(10 + i, 20 + 5 * i, 30, i));
      sections.push_back(make_section(20 + i, 70 + 3 * i, 12, i + 1));
      send_cplane(symbol, i % 2, sections, 8'(i));
      tick_at(last_accept_edge + ticks[i], symbol);
      if (i == 0) begin
        check_latency(last_tick_edge);
      end
      wait_quiet();
    end
    check_counters();

    // back-to-back section beats keep one section a cycle
    symbol = symbol_after(symbol, 1);
    for (int l = 0; l < 2; l++) begin
      one_prb_sections(sections, 0, WINDOW_PRBS, 8);
      send_cplane(symbol, l, sections, 8'(l));
      first_edge = accept_edges[1];
      span = accept_edges[accept_edges.size() - 1] - first_edge;
      $display("admission: 64 section beats of layer %0d taken in %0d cycles", l, span);
      if (span > 2 * 63 + 2) begin
        model.fail($sformatf("64 section beats took %0d cycles, expected one beat every two cycles",
                             span));
      end
    end
    tick_at(last_accept_edge + 10, symbol);
    wait_quiet();
    symbol = symbol_after(symbol, 1);
    flow_patterns(symbol);

    // every RU alone at a tick, through an idle egress: rows 8 and up enable one RU
    for (int r = 0; r < model.lanes; r++) begin
      symbol = symbol_after(symbol, 1);
      sections.delete();
      for (int i = 0; i < 5; i++) begin
        sections.push_back(make_section(i, 16 * r + 4 + 6 * i, 3, 8 + r));
      end
      send_cplane(symbol, r % 2, sections, 8'(r));
      tick_at(last_accept_edge + 7, symbol);
      check_latency(last_tick_edge);
      wait_quiet();
    end

    // a tick whose sections reach no RU, with the next symbol ticked at the following
    // edge: RU 1 starts at once, because the first tick left its builder idle
    send_cplane(symbol_after(symbol, 1), 0, '{make_section(1, 200, 4, 8)}, 8'h43);
    sections.delete();
    for (int i = 0; i < 3; i++) begin
      sections.push_back(make_section(2 + i, 20 + 9 * i, 4, 9));
    end
    send_cplane(symbol_after(symbol, 2), 1, sections, 8'h44);
    tick_at(last_accept_edge + 7, symbol_after(symbol, 1));
    send_tick(symbol_after(symbol, 2));
    check_latency(last_tick_edge);
    wait_quiet();
    symbol = symbol_after(symbol, 2);

    // first beats after a long idle, with every gated clock stopped
    wait_cycles(400);
    rma_read(48'h001);
    wait_quiet();
    wait_cycles(400);
    symbol = symbol_after(symbol, 1);
    sections.delete();
    sections.push_back(make_section(7, 33, 5, 3));
    send_cplane(symbol, 0, sections, 8'h42);
    tick_at(last_accept_edge + 7, symbol);
    check_latency(last_tick_edge);
    check_counters();
  endtask

  // ticks while builders are busy
  task automatic test_busy_tick();
    logic [15:0] base;
    logic [15:0] symbols[262];
    logic [63:0] sections[$];
    int ready_edge[261];
    int tick_edge[261];
    cycle_limit = 19000;
    setup_reset();
    configure_full_overlap();
    base = make_symbol(5, 1, 10);
    send_tick(base);
    wait_cycles(4);
    send_prbs(symbol_after(base, 1), 0, 0, WINDOW_PRBS);
    send_prbs(symbol_after(base, 1), 1, 0, WINDOW_PRBS);
    send_prbs(symbol_after(base, 2), 0, 20, 30);
    wait_cycles(12);

    // egress blocked across the tick, then a tick of the other parity
    eg_ready_percent = 0;
    send_tick(symbol_after(base, 1));
    wait_cycles(60);
    send_tick(symbol_after(base, 2));
    wait_cycles(30);

    // the next tick finds its parity still sent: overrun, and its waiting message is dropped
    fork
      send_prbs(symbol_after(base, 3), 0, 0, 10);
      begin
        wait_cycles(40);
        send_tick(symbol_after(base, 3));
      end
    join
    expect_global(COUNT_OVERRUN, 1);

    // a message for the queued parity waits until it is sent
    fork
      send_prbs(symbol_after(base, 4), 1, 100, 20);
      begin
        wait_cycles(200);
        eg_ready_percent = 100;
      end
    join
    wait_cycles(12);
    send_tick(symbol_after(base, 4));
    wait_quiet();
    expect_global(COUNT_WINDOW, 1);
    expect_ru(3, COUNT_SECTIONS_SENT, 2 * WINDOW_PRBS + 30 + 20);

    // ticks closer than the drain time, under random back-pressure
    eg_ready_percent = 60;
    send_prbs(symbol_after(base, 5), 0, 0, WINDOW_PRBS);
    send_prbs(symbol_after(base, 6), 0, 64, 64);
    send_prbs(symbol_after(base, 6), 1, 0, 64);
    wait_cycles(12);
    send_tick(symbol_after(base, 5));
    wait_cycles(20);
    send_tick(symbol_after(base, 6));
    wait_cycles(100);
    send_tick(symbol_after(base, 7));
    check_counters();

    // the odd parity's tick queued behind a walk of the even one, and a third tick while
    // it waits, which finds its parity still sent
    rma_write(48'h020, '0);
    eg_ready_percent = 0;
    send_prbs(symbol_after(base, 8), 1, 0, WINDOW_PRBS);
    send_prbs(symbol_after(base, 9), 0, 30, 50);
    send_prbs(symbol_after(base, 9), 1, 90, 20);
    wait_cycles(12);
    send_tick(symbol_after(base, 8));
    wait_cycles(40);
    send_tick(symbol_after(base, 9));
    wait_cycles(40);
    send_tick(symbol_after(base, 10));
    wait_cycles(20);
    eg_ready_percent = 100;
    check_counters();
    expect_global(COUNT_OVERRUN, 1);

    // no bitmap leaks into the walk of another: the entries of each symbol and layer lie
    // on their own residue of the index modulo 4, which rotates so that every bitmap
    // holds every residue, and each tick comes after the next symbol is written
    for (int k = 1; k <= 9; k++) begin
      if (k <= 8) begin
        for (int l = 0; l < 2; l++) begin
          sections.delete();
          for (int i = (k + 2 * l + k / 5) % 4; i < WINDOW_PRBS; i += 4) begin
            sections.push_back(make_section(i, i, 1, i % 4));
          end
          send_cplane(symbol_after(base, 10 + k), l, sections);
        end
      end
      if (k >= 2) begin
        wait_cycles(12);
        send_tick(symbol_after(base, 9 + k));
      end
    end
    check_counters();

    // one tick every few cycles, past the wrap of the sequence IDs of RU 0
    for (int r = 1; r < model.lanes; r++) begin
      write_window(r, 0, 0);
    end
    rma_write(48'h030, '0);
    wait_responses();
    symbols[0] = symbol_after(base, 19);
    for (int i = 0; i < 261; i++) begin
      symbols[i+1] = symbol_after(symbols[i], 1);
      ready_edge[i] = -1;
      tick_edge[i] = -1;
    end
    fork
      for (int i = 0; i < 261; i++) begin
        while (i >= 2 && (tick_edge[i-2] < 0 || cycle < tick_edge[i-2] + 2)) begin
          wait_cycles(1);
        end
        send_prbs(symbols[i], 0, i % 128, 1);
        send_prbs(symbols[i], 1, 127 - i % 128, 1);
        ready_edge[i] = last_accept_edge + 7;
      end
      for (int i = 0; i < 261; i++) begin
        while (ready_edge[i] < 0 || cycle < ready_edge[i]) begin
          wait_cycles(1);
        end
        send_tick(symbols[i]);
        tick_edge[i] = last_tick_edge;
      end
    join
    check_counters();
    expect_ru(0, COUNT_MESSAGES_SENT, 2 * 261);
  endtask

  // configuration writes inside a symbol
  task automatic test_window_write();
    logic [15:0] base;
    logic [63:0] sections[$];
    int carriers[2] = '{273, 750};
    cycle_limit = 8000;
    setup_reset();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 32 * r, 48);
    end
    write_window(2, 50, 40);
    write_window(5, 100, 0);
    write_beams(0, 4);
    wait_responses();
    base = make_symbol(7, 1, 2);
    send_tick(base);
    wait_cycles(4);

    // first section of symbol 1, then window and carrier writes, then more of symbol 1
    sections = '{make_section(1, 60, 10, 0), make_section(2, 180, 40, 1)};
    send_cplane(symbol_after(base, 1), 0, sections, 8'h11);
    write_window(2, 0, 128);
    write_window(5, 100, 64);
    write_global(150, 2);
    sections = '{make_section(3, 30, 10, 2), make_section(4, 110, 10, 3),
                 make_section(5, 80, 20, 0), make_section(6, 140, 30, 1)};
    send_cplane(symbol_after(base, 1), 0, sections, 8'h12);

    // symbol 2 opens after the writes
    send_cplane(symbol_after(base, 2), 0, sections, 8'h21);
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    wait_cycles(20);
    send_tick(symbol_after(base, 2));
    wait_quiet();

    // start moved to 100 while symbol 3 is open
    sections = '{make_section(7, 10, 10, 0)};
    send_cplane(symbol_after(base, 3), 1, sections, 8'h31);
    write_window(2, 100, 128);
    write_global(273, 2);
    sections = '{make_section(8, 110, 10, 1)};
    send_cplane(symbol_after(base, 3), 1, sections, 8'h32);
    send_cplane(symbol_after(base, 4), 1, sections, 8'h41);
    wait_cycles(12);
    send_tick(symbol_after(base, 3));
    wait_cycles(20);
    send_tick(symbol_after(base, 4));
    check_counters();
    expect_ru(2, COUNT_SECTIONS_SENT, 8);
    expect_ru(2, COUNT_REPLACED, 0);
    expect_ru(5, COUNT_SECTIONS_SENT, 4);

    // the carrier end in every lane and both parities, at two carrier sizes with
    // complementary bits, and every window reaching past it
    foreach (carriers[k]) begin
      write_global(carriers[k], 2);
      for (int r = 0; r < model.lanes; r++) begin
        write_window(r, carriers[k] - 64 + r, 128);
      end
      wait_responses();
      sections = '{make_section(9, carriers[k] - 70, 255, 0), make_section(10, carriers[k] - 3, 9, 1),
                   make_section(11, carriers[k], 4, 2), make_section(12, carriers[k] + 1, 200, 3)};
      send_cplane(symbol_after(base, 5 + 2 * k), k, sections, 8'h50);
      send_cplane(symbol_after(base, 6 + 2 * k), 1 - k, sections, 8'h60);
      wait_cycles(12);
      send_tick(symbol_after(base, 5 + 2 * k));
      wait_cycles(20);
      send_tick(symbol_after(base, 6 + 2 * k));
      wait_quiet();
    end
    check_counters();
  endtask

  // missing ticks and tick jumps
  task automatic test_skipped_tick();
    logic [15:0] base;
    logic [15:0] jump;
    logic [63:0] sections[$];
    int cut_edge;
    cycle_limit = 9000;
    setup_reset();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 20 * r, 64);
    end
    write_beams(0, 4);
    wait_responses();

    // ticks for 3 and 5 with 4 skipped: the sections of 4 are lost, never sent with 6
    base = make_symbol(2, 0, 2);
    send_tick(base);
    wait_cycles(4);
    send_prbs(symbol_after(base, 1), 0, 0, 40);
    send_prbs(symbol_after(base, 2), 0, 10, 50);
    send_prbs(symbol_after(base, 2), 1, 60, 20);
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    send_prbs(symbol_after(base, 3), 1, 5, 30);
    wait_cycles(12);
    send_tick(symbol_after(base, 3));
    wait_quiet();
    send_prbs(symbol_after(base, 4), 0, 100, 30);
    wait_cycles(12);
    send_tick(symbol_after(base, 4));
    wait_quiet();
    expect_global(COUNT_LOST, 1);

    // a jump while sections are still in flight: they are late, never sent later
    one_prb_sections(sections, 0, 40, 4);
    fork
      send_cplane(symbol_after(base, 5), 0, sections, 8'h55);
      begin
        while (accept_edges.size() < 10) begin
          wait_cycles(1);
        end
        cut_edge = accept_edges[9];
        jump = make_symbol(9, 1, 7);
        tick_at(cut_edge + 3, jump);
      end
    join
    send_prbs(symbol_after(jump, 2), 1, 3, 12);
    wait_cycles(12);
    send_tick(symbol_after(jump, 1));
    wait_cycles(5);
    send_tick(symbol_after(jump, 2));
    check_counters();
    expect_global(COUNT_LOST, 2);
  endtask

  // rewritten table and beam map entries
  task automatic test_rewrite();
    logic [15:0] base;
    logic [63:0] sections[$];
    logic [127:0] row_old;
    logic [127:0] row_new;
    cycle_limit = 8000;
    setup_reset();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 0, 128);
    end
    write_window(1, 30, 64);
    write_beams(12, 1);
    for (int r = 0; r < model.lanes; r++) begin
      row_old[127-16*r -: 16] = {1'b1, 15'(15'h012 + 15'h100 * r)};
      row_new[127-16*r -: 16] = {1'b1, 15'(15'h021 + 15'h100 * r)};
    end
    rma_write(48'h10a, row_old);
    rma_write(48'h10b, row_new);
    wait_responses();
    base = make_symbol(4, 1, 6);
    send_tick(base);
    wait_cycles(4);

    // one entry written two symbols apart with different values
    send_cplane(symbol_after(base, 1), 0, '{make_section(101, 35, 1, 10)});
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    wait_quiet();
    send_cplane(symbol_after(base, 3), 0, '{make_section(202, 35, 4, 11, 1'b0, 12'h0f0, 3)});
    wait_cycles(12);
    send_tick(symbol_after(base, 2));
    send_tick(symbol_after(base, 3));
    wait_quiet();

    // a beam map entry cleared, then set with a new beam ID
    rma_write(48'h10c, beam_word(8'hfb));
    send_cplane(symbol_after(base, 4), 1, '{make_section(3, 40, 8, 12)});
    rma_write(48'h10c, beam_word(8'hdf));
    send_cplane(symbol_after(base, 4), 1, '{make_section(4, 60, 8, 12)});
    rma_write(48'h10c, beam_word(8'hff));
    send_cplane(symbol_after(base, 4), 1, '{make_section(5, 80, 8, 12)});
    wait_cycles(12);
    send_tick(symbol_after(base, 4));
    wait_quiet();
    expect_ru(2, COUNT_SECTIONS_SENT, 2 + 2);
    expect_ru(5, COUNT_SECTIONS_SENT, 2 + 2);
    expect_ru(0, COUNT_SECTIONS_SENT, 2 + 3);

    // two sections on one entry in one symbol, and overlapping ones that are not
    sections = '{make_section(11, 20, 2, 10), make_section(12, 20, 5, 11),
                 make_section(13, 21, 3, 12), make_section(14, 25, 10, 10),
                 make_section(15, 30, 2, 11)};
    send_cplane(symbol_after(base, 5), 0, sections, 8'h51);
    sections = '{make_section(16, 21, 9, 11)};
    send_cplane(symbol_after(base, 5), 0, sections, 8'h52);
    wait_cycles(12);
    send_tick(symbol_after(base, 5));
    check_counters();
    for (int r = 0; r < model.lanes; r++) begin
      expect_ru(r, COUNT_REPLACED, (r == 1) ? 1 : 2);
    end
  endtask

  task automatic test_drops();
    logic [15:0] base;
    logic [63:0] sections[$];
    stream_message message;
    logic [7:0] types[5] = '{8'h00, 8'h01, 8'h03, 8'h05, 8'hff};
    int late_by_hand[MAX_LANES] = '{0, 2, 1, 1, 2, 1, 1, 0};
    cycle_limit = 10000;
    setup_reset();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 16 * r, 32);
    end
    write_window(0, 0, 0);
    write_window(1, 10, 200);
    write_beams(0, 4);
    wait_responses();
    base = make_symbol(6, 0, 12);

    // window: before the first tick, outside next1 and next2, past
    send_prbs(symbol_after(base, 1), 0, 0, 4);
    check_counters();
    expect_global(COUNT_WINDOW, 1);
    send_tick(base);
    wait_cycles(4);
    send_prbs(symbol_after(base, 3), 0, 0, 4);
    send_prbs(base, 1, 0, 4);
    send_prbs(make_symbol(1, 0, 1), 1, 0, 4);

    // layer, format in header order, type
    send_message(cplane_message(16'h0a05, symbol_after(base, 1), '{make_section(1, 0, 4, 0)}));
    send_message(cplane_message(16'h0a05, symbol_after(base, 1), '{make_section(1, 0, 4, 0)},
                                8'h90, 8'h00, 8'h00, 8'd3));
    send_message(cplane_message(16'h0a00, symbol_after(base, 1), '{make_section(1, 0, 4, 0)},
                                8'h90, 8'h00, 8'h00, 8'd0));
    foreach (types[i]) begin
      message = cplane_message(16'h0a00, symbol_after(base, 1), '{make_section(1, 0, 4, 0),
                               make_section(2, 4, 4, 0), make_section(3, 8, 4, 0)});
      message.data[0] = set_byte(message.data[0], 1, types[i]);
      send_message(message);
    end
    check_counters();
    expect_global(COUNT_WINDOW, 4);
    expect_global(COUNT_LAYER, 1);
    expect_global(COUNT_FORMAT, 2);
    expect_global(COUNT_TYPE, 5);
    expect_global(COUNT_RESYNC, 1);

    // ef = 1 ends a message, numPrbc = 0 writes nothing, long and empty windows
    sections = '{make_section(1, 0, 40, 0), make_section(2, 100, 100, 1),
                 make_section(3, 50, 2, 2), make_section(4, 50, 0, 3),
                 make_section(5, 60, 0, 1), make_section(6, 120, 9, 2, 1'b1),
                 make_section(7, 130, 4, 0)};
    send_cplane(symbol_after(base, 1), 0, sections, 8'h61);
    sections = '{make_section(8, 70, 4, 0), make_section(9, 75, 4, 1),
                 make_section(10, 80, 4, 2, 1'b1), make_section(11, 85, 4, 3)};
    send_cplane(symbol_after(base, 1), 1, sections, 8'h62);
    sections = '{make_section(12, 0, 128, 0), make_section(13, 128, 145, 1)};
    send_cplane(symbol_after(base, 2), 1, sections, 8'h63);
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    wait_quiet();
    expect_global(COUNT_FORMAT, 4);
    expect_ru(1, COUNT_SECTIONS_SENT, 5);
    expect_ru(1, COUNT_REPLACED, 0);
    expect_ru(5, COUNT_SECTIONS_SENT, 1);

    // late: the tick right behind the beat, then a message for the ticked symbol
    sections = '{make_section(14, 40, 30, 0), make_section(15, 90, 20, 1)};
    send_cplane(symbol_after(base, 2), 0, sections, 8'h64);
    tick_at(last_accept_edge + 3, symbol_after(base, 2));
    wait_cycles(12);
    send_prbs(symbol_after(base, 2), 0, 0, 4);
    wait_quiet();
    for (int r = 0; r < model.lanes; r++) begin
      expect_ru(r, COUNT_LATE, late_by_hand[r]);
    end
    expect_global(COUNT_WINDOW, 5);

    // lost: symbol 3 never ticked
    send_prbs(symbol_after(base, 3), 0, 0, 20);
    wait_cycles(12);
    send_tick(symbol_after(base, 4));
    wait_quiet();
    expect_global(COUNT_LOST, 1);

    // overrun: egress held while the next tick of that parity arrives
    eg_ready_percent = 0;
    send_prbs(symbol_after(base, 5), 0, 0, 128);
    wait_cycles(12);
    send_tick(symbol_after(base, 5));
    wait_cycles(20);
    send_tick(symbol_after(base, 6));
    wait_cycles(20);
    send_tick(symbol_after(base, 7));
    wait_cycles(20);
    eg_ready_percent = 100;

    // rma_failure
    rma_request(4'd0, 48'h003, '0, 16'd16, 1'b0);
    rma_request(4'd0, 48'h001, '0, 16'd16, 1'b0, 4'd3);
    check_counters();
    expect_global(COUNT_OVERRUN, 1);
    expect_global(COUNT_RMA_FAILURE, 2);

    // resync after a reset, and nothing else counted
    assert_reset(0.2);
    wait_cycles(8);
    release_reset();
    send_prbs(symbol_after(base, 8), 0, 0, 4);
    rma_read(48'h001);
    check_counters();
    expect_global(COUNT_RESYNC, 1);
    expect_global(COUNT_WINDOW, 0);
  endtask

  task automatic test_reset();
    logic [15:0] base;
    logic [63:0] sections[$];
    int reset_at;
    cycle_limit = 12000;
    setup_reset();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 8 * r, 64);
    end
    write_beams(0, 4);
    rma_write(48'h114, beam_word(8'h3c));
    rma_write(48'h115, beam_word(8'hc3));
    wait_responses();
    base = make_symbol(1, 1, 4);
    send_tick(base);
    wait_cycles(4);

    // sections in both parities, and a write whose data beat is held back
    send_prbs(symbol_after(base, 1), 0, 0, 40);
    send_prbs(symbol_after(base, 1), 1, 30, 40);
    send_prbs(symbol_after(base, 2), 0, 10, 30);
    send_beat(rma_header(8'h77, 4'd1, 4'd0, 16'h0077, 48'h114, 16'd16), 16'hffff, 1'b0);
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    wait_cycles(30);
    if (egress_beats == 0) begin
      model.fail("no egress in flight before the reset");
    end

    // reset: the held data beat is the first access after it, and a tick inside is ignored
    assert_reset(0.3);
    reset_at = reset_edge;
    fork
      begin
        while (cycle < reset_at + 3) begin
          wait_cycles(1);
        end
        send_beat(swap_bytes(beam_word(8'h0f)), 16'hffff, 1'b1);
      end
      begin
        while (cycle < reset_at + 5) begin
          wait_cycles(1);
        end
        send_tick(base);
        wait_cycles(6);
        release_reset();
      end
    join
    rma_read(48'h114);
    rma_read(48'h115);
    rma_read(48'h000);
    rma_read(48'h001);
    for (int r = 0; r < model.lanes; r++) begin
      rma_read(48'h010 + 48'(r));
    end
    send_prbs(symbol_after(base, 1), 0, 0, 4);
    check_counters();

    // traffic again with the beam map as it was: no stale sections, sequence IDs from 0
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 8 * r, 64);
    end
    wait_responses();
    send_tick(base);
    wait_cycles(4);
    send_prbs(symbol_after(base, 1), 0, 5, 10);
    send_prbs(symbol_after(base, 2), 1, 40, 6);
    send_cplane(symbol_after(base, 2), 0, '{make_section(9, 0, 64, 20)});
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    wait_cycles(5);
    send_tick(symbol_after(base, 2));
    wait_quiet();

    // reset in the middle of an ingress message while egress is busy
    send_prbs(symbol_after(base, 3), 0, 0, WINDOW_PRBS);
    wait_cycles(12);
    send_tick(symbol_after(base, 3));
    fork
      send_prbs(symbol_after(base, 4), 1, 0, WINDOW_PRBS);
      begin
        while (accept_edges.size() < 20) begin
          wait_cycles(1);
        end
        assert_reset(0.6);
        wait_cycles(7);
        release_reset();
      end
    join
    rma_read(48'h114);
    check_counters();
    write_global(273, 2);
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 8 * r, 64);
    end
    wait_responses();
    send_tick(base);
    wait_cycles(4);
    send_prbs(symbol_after(base, 1), 1, 0, 30);
    wait_cycles(12);
    send_tick(symbol_after(base, 1));
    check_counters();

    // resets that land while every lane holds sections: rst_n is first sampled low 1 to
    // 6 edges after the section beat is accepted, and nothing of it may be written,
    // counted or sent after the reset
    for (int distance = 1; distance <= 6; distance++) begin
      send_tick(base);
      wait_cycles(4);
      sections = '{make_section(1, 0, 100, 0), make_section(2, 50, 60, 1)};
      send_cplane(symbol_after(base, 1), distance % 2, sections);
      while (cycle < last_accept_edge + distance - 1) begin
        wait_cycles(1);
      end
      assert_reset(0.3);
      wait_cycles(5);
      release_reset();
      rma_read(48'h000);
      write_global(273, 2);
      for (int r = 0; r < model.lanes; r++) begin
        write_window(r, 8 * r, 64);
      end
      wait_responses();
      send_tick(base);
      wait_cycles(4);
      send_cplane(symbol_after(base, 1), distance % 2, '{make_section(3, 60, 2, 2)});
      wait_cycles(12);
      send_tick(symbol_after(base, 1));
      check_counters();
    end
  endtask

  // rst_n pulses in mid-traffic, with a read offered at ingress and eg_tready high at
  // every edge. A tick is held from R through X + 5, which the block ignores, or given at
  // X + 6, which opens the window
  task automatic test_reset_pulse();
    int widths[6] = '{2, 2, 1, 1, 5, 5};
    logic [15:0] base;
    logic [15:0] ignored;
    logic [15:0] opening;
    bit late_tick;
    bit stop_reads;
    int egress_start;
    int missing[$];
    cycle_limit = 20000;
    setup_reset();
    write_beams(0, 4);
    ignored = make_symbol(8, 0, 7);
    opening = make_symbol(7, 0, 4);
    foreach (widths[pulse]) begin
      late_tick = pulse % 2;
      write_global(273, 2);
      for (int r = 0; r < model.lanes; r++) begin
        write_window(r, 0, 128);
      end
      wait_responses();
      base = make_symbol(pulse, 0, 2);
      send_tick(base);
      wait_cycles(4);
      send_prbs(symbol_after(base, 1), 0, 0, 100);
      wait_cycles(12);
      send_tick(symbol_after(base, 1));
      egress_start = egress_beats;
      stop_reads = 1'b0;
      missing.delete();
      fork
        while (!stop_reads) begin
          rma_read(48'h001);
        end
        while (!stop_reads) begin
          @(posedge clk);
          if (in_tvalid !== 1'b1 || eg_tready !== 1'b1) begin
            missing.push_back(cycle);
          end
        end
        begin
          while (egress_beats < egress_start + 100) begin
            wait_cycles(1);
          end
          sym_tick = !late_tick;
          sym_num = ignored;
          assert_reset(0.3);
          if (model.last_egress_edge != reset_edge) begin
            model.fail($sformatf("bench fault: no egress beat at the reset edge %0d", reset_edge));
          end
          repeat (widths[pulse] - 1) begin
            wait_cycles(1);
          end
          release_reset();
          wait_cycles(5);
          sym_tick = 1'b0;
          if (late_tick) begin
            send_tick(opening);
          end
          wait_cycles(4);
          stop_reads = 1'b1;
        end
      join
      foreach (missing[i]) begin
        if (missing[i] >= reset_edge && missing[i] <= release_edge + 7) begin
          model.fail($sformatf("bench fault: no beat offered at edge %0d of the reset", missing[i]));
        end
      end
      if (release_edge != reset_edge + widths[pulse]) begin
        model.fail($sformatf("bench fault: rst_n sampled low at %0d edges, wanted %0d",
                             release_edge - reset_edge, widths[pulse]));
      end
      if (reopen_edge != release_edge + 7) begin
        model.fail($sformatf("first ingress transfer after a reset of %0d edges at edge X+%0d, expected X+7",
                             widths[pulse], reopen_edge - release_edge));
      end
      wait_responses();

      // the window is open only after the tick at X + 6
      write_global(273, 2);
      for (int r = 0; r < model.lanes; r++) begin
        write_window(r, 0, 128);
      end
      wait_responses();
      if (late_tick) begin
        send_prbs(symbol_after(opening, 1), 1, 20, 10);
        wait_cycles(12);
        send_tick(symbol_after(opening, 1));
      end else begin
        send_prbs(symbol_after(ignored, 1), 1, 20, 10);
      end
      check_counters();
      expect_global(COUNT_RESYNC, 1);
      expect_global(COUNT_WINDOW, late_tick ? 0 : 1);
      for (int r = 0; r < model.lanes; r++) begin
        expect_ru(r, COUNT_SECTIONS_SENT, late_tick ? 10 : 0);
      end
    end
  endtask

  // a model table entry by hand: index and count in the RU's window, beam ID from the row
  function automatic void expect_entry(int ru, logic [15:0] symbol, int layer, int index, int count,
                                       logic [127:0] row);
    logic [63:0] word;
    logic [14:0] beam;
    word = model.table_word[ru][symbol[0]][layer][index];
    beam = row[126-16*ru -: 15];
    if (!model.table_valid[ru][symbol[0]][layer][index] || word[49:40] != 10'(index) ||
        word[39:32] != 8'(count) || word[14:0] != beam) begin
      model.fail($sformatf("bench fault: RU %0d layer %0d %s entry %0d is %s, by hand num %0d beam 0x%0h",
                           ru, layer, symbol_text(symbol), index,
                           model.table_valid[ru][symbol[0]][layer][index] ? section_text(word) : "empty",
                           count, beam));
    end
  endfunction

  function automatic logic [127:0] section_beat(logic [63:0] low, logic [63:0] high);
    return set_section(set_section('0, 0, low), 1, high);
  endfunction

  // a c-plane message sent as is, without the varied fields of send_message
  task automatic send_section_beats(logic [15:0] symbol, int layer, logic [127:0] beats[$],
                                    logic [15:0] keeps[$]);
    send_beat(cplane_header(model.du_eaxc[layer], symbol, 8'h90, 8'h00, 8'h00, 2 * beats.size()),
              16'hffff, 1'b0);
    foreach (beats[i]) begin
      send_beat(beats[i], keeps[i], i == beats.size() - 1);
    end
  endtask

  // sections alone in the high half of a beat, whose beam row is read in the cycle after
  // the empty low half. Each empty low half holds a section that must not be taken
  task automatic test_high_section();
    logic [15:0] symbol;
    logic [127:0] rows[BEAM_ROWS];
    logic [127:0] beats[$];
    logic [15:0] keeps[$];
    logic [63:0] high[$];
    logic [63:0] decoy;
    cycle_limit = 8000;
    setup_reset();
    write_global(273, 1);
    write_window(2, 80, 90);
    for (int b = 0; b < BEAM_ROWS; b++) begin
      rows[b] = beam_word('1);
      rma_write(48'h100 + 48'(b), rows[b]);
    end
    wait_responses();

    // right after the header, for RU 2 alone
    symbol = make_symbol(0, 0, 0);
    send_tick(symbol);
    wait_cycles(4);
    symbol = symbol_after(symbol, 1);
    send_section_beats(symbol, 0, '{section_beat('0, make_section(4, 130, 5, 4))}, '{16'hff00});
    wait_cycles(10);
    expect_entry(2, symbol, 0, 50, 5, rows[4]);
    tick_at(last_accept_edge + 150, symbol);
    wait_egress_done(300);
    wait_quiet();

    // every RU from here on
    for (int r = 0; r < model.lanes; r++) begin
      write_window(r, 10 * r, 128);
    end
    wait_responses();
    decoy = make_section(90, 0, 20, 90);

    // right after the header
    symbol = symbol_after(symbol, 1);
    high = '{make_section(10, 120, 6, 10)};
    send_section_beats(symbol, 0, '{section_beat(decoy, high[0])}, '{16'hff00});
    wait_cycles(10);
    for (int r = 0; r < model.lanes; r++) begin
      expect_entry(r, symbol, 0, 120 - 10 * r, 6, rows[10]);
    end
    tick_at(last_accept_edge + 20, symbol);
    wait_egress_done(300);
    wait_quiet();

    // after a beat with tkeep 0x0000, behind a full beat and behind the header
    symbol = symbol_after(symbol, 1);
    high = '{make_section(13, 110, 3, 13), make_section(14, 114, 2, 14)};
    beats = '{section_beat(make_section(11, 100, 2, 11), make_section(12, 104, 2, 12)),
              section_beat(decoy, decoy), section_beat(decoy, high[0])};
    keeps = '{16'hffff, 16'h0000, 16'hff00};
    send_section_beats(symbol, 0, beats, keeps);
    send_section_beats(symbol, 1, '{section_beat(decoy, decoy), section_beat(decoy, high[1])},
                       '{16'h0000, 16'hff00});
    wait_cycles(10);
    for (int r = 0; r < model.lanes; r++) begin
      expect_entry(r, symbol, 0, 110 - 10 * r, 3, rows[13]);
      expect_entry(r, symbol, 1, 114 - 10 * r, 2, rows[14]);
    end
    tick_at(last_accept_edge + 20, symbol);
    wait_egress_done(300);
    wait_quiet();

    // after pauses of 3 and 8 cycles behind a full beat, one message each
    symbol = symbol_after(symbol, 1);
    high = '{make_section(17, 108, 1, 17), make_section(19, 108, 1, 19)};
    beat_gaps = '{0, 0, 3};
    send_section_beats(symbol, 0, '{section_beat(make_section(15, 100, 2, 15), make_section(16, 104, 2, 16)),
                                    section_beat(decoy, high[0])}, '{16'hffff, 16'hff00});
    beat_gaps = '{0, 0, 8};
    send_section_beats(symbol, 1, '{section_beat(make_section(20, 100, 2, 20), make_section(21, 104, 2, 21)),
                                    section_beat(decoy, high[1])}, '{16'hffff, 16'hff00});
    wait_cycles(10);
    for (int r = 0; r < model.lanes; r++) begin
      expect_entry(r, symbol, 0, 108 - 10 * r, 1, rows[17]);
      expect_entry(r, symbol, 1, 108 - 10 * r, 1, rows[19]);
    end
    tick_at(last_accept_edge + 20, symbol);
    wait_egress_done(300);
    wait_quiet();

    // after a pause of 2 cycles, straight behind a full beat and behind another high section
    symbol = symbol_after(symbol, 1);
    high = '{make_section(18, 108, 1, 18), make_section(22, 118, 1, 22), make_section(27, 120, 1, 27)};
    beats = '{section_beat(make_section(23, 100, 2, 23), make_section(24, 104, 2, 24)),
              section_beat(decoy, high[0]),
              section_beat(make_section(25, 112, 1, 25), make_section(26, 114, 1, 26)),
              section_beat(decoy, high[1]), section_beat(decoy, high[2])};
    keeps = '{16'hffff, 16'hff00, 16'hffff, 16'hff00, 16'hff00};
    beat_gaps = '{0, 0, 2, 0, 0, 0};
    send_section_beats(symbol, 0, beats, keeps);
    wait_cycles(10);
    foreach (high[i]) begin
      for (int r = 0; r < model.lanes; r++) begin
        expect_entry(r, symbol, 0, high[i][49:40] - 10 * r, 1, rows[high[i][7:0]]);
      end
    end
    tick_at(last_accept_edge + 20, symbol);
    wait_egress_done(300);
    check_counters();
    for (int r = 0; r < model.lanes; r++) begin
      expect_ru(r, COUNT_SECTIONS_SENT, ((r == 2) ? 1 : 0) + 1 + 4 + 6 + 7);
    end
  endtask

  // random traffic

  function automatic logic [15:0] random_symbol();
    return make_symbol($urandom_range(9), $urandom_range(model.slots > 0 ? model.slots - 1 : 0),
                       $urandom_range(13));
  endfunction

  function automatic logic [15:0] other_eaxc();
    logic [15:0] eaxc;
    do begin
      eaxc = 16'($urandom);
    end while (eaxc == model.du_eaxc[0] || eaxc == model.du_eaxc[1]);
    return eaxc;
  endfunction

  function automatic int random_length();
    int choice;
    choice = $urandom_range(9);
    if (choice == 0) begin
      return 0;
    end
    if (choice < 3) begin
      return $urandom_range(255, 129);
    end
    return $urandom_range(128, 1);
  endfunction

  function automatic logic [127:0] random_beam_word();
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int r = 0; r < MAX_LANES; r++) begin
      word[127-16*r] = ($urandom_range(99) < 85);
    end
    return word;
  endfunction

  task automatic random_cplane(logic [15:0] symbol, logic [15:0] eaxc, int section_type = 1);
    logic [63:0] sections[$];
    int count;
    int number;
    count = $urandom_range(16, 1);
    for (int i = 0; i < count; i++) begin
      number = ($urandom_range(9) == 0) ? 0 : $urandom_range(48, 1);
      sections.push_back(make_section($urandom_range(4095), $urandom_range(model.carrier_prbs + 8),
                                      number, beams_used[$urandom_range(beams_used.size() - 1)] +
                                      256 * $urandom_range(127),
                                      $urandom_range(59) == 0, $urandom_range(4095),
                                      $urandom_range(15), $urandom_range(1), $urandom_range(1)));
    end
    send_message(cplane_message(eaxc, symbol, sections, 8'($urandom), 8'($urandom), 8'($urandom),
                                8'(section_type)));
  endtask

  task automatic random_request();
    int choice;
    int r;
    logic [127:0] word;
    choice = $urandom_range(9);
    r = $urandom_range(model.lanes - 1);
    case (choice)
      0: rma_read(48'h000);
      1: rma_read(48'h001);
      2: rma_read(48'h010 + 48'(r));
      3: rma_read(48'h100 + 48'($urandom_range(255)));
      4: rma_write(48'h010 + 48'(r), ru_word(model.ru_eaxc[r][0], model.ru_eaxc[r][1],
                                             $urandom_range(model.carrier_prbs), random_length()));
      5: rma_request(4'd2, 48'h010 + 48'(r), ru_word(model.ru_eaxc[r][0], model.ru_eaxc[r][1],
                                                     $urandom_range(model.carrier_prbs),
                                                     random_length()));
      6: rma_write(48'h100 + 48'(beams_used[$urandom_range(beams_used.size() - 1)]),
                   random_beam_word());
      7: begin
        word = global_word(model.du_eaxc[0], model.du_eaxc[1], $urandom_range(273, 60),
                           $urandom_range(4, 1));
        if ($urandom_range(3) == 0) begin
          word[127:96] = {16'($urandom), 16'($urandom)};
          if (word[127:112] == word[111:96]) begin
            word[96] = ~word[96];
          end
        end
        rma_write(48'h001, word);
      end
      8: rma_request(4'($urandom_range(2)), 48'h100 + 48'($urandom_range(255)), '0,
                     16'($urandom_range(17)), $urandom_range(1));
      default: rma_request(4'd1, 48'h000 + 48'($urandom_range(3) * 48'h400), '1);
    endcase
  endtask

  task automatic random_message();
    int choice;
    logic [15:0] symbol;
    choice = $urandom_range(99);
    symbol = ($urandom_range(1) == 0) ? model.next1 : model.next2;
    if (!model.started) begin
      symbol = random_symbol();
    end
    if (choice < 64) begin
      random_cplane(symbol, model.du_eaxc[$urandom_range(1)]);
    end else if (choice < 70) begin
      do begin
        symbol = random_symbol();
      end while (model.started && (symbol == model.next1 || symbol == model.next2));
      random_cplane(symbol, model.du_eaxc[$urandom_range(1)]);
    end else if (choice < 74) begin
      random_cplane(symbol, other_eaxc());
    end else if (choice < 77) begin
      random_cplane(symbol, model.du_eaxc[0], $urandom_range(1) ? 0 : 2);
    end else if (choice < 80) begin
      stream_message message;
      message = cplane_message(model.du_eaxc[0], symbol, '{make_section(1, 2, 3, 4)});
      message.data[0] = set_byte(message.data[0], 1, 8'($urandom_range(1) ? 3 : 7));
      send_message(message);
    end else begin
      random_request();
    end
  endtask

  task automatic test_random();
    logic [15:0] symbol;
    logic [15:0] overlap;
    int choice;
    int beam;
    int ready_choices[4] = '{100, 80, 50, 30};
    cycle_limit = 14000;
    setup_reset();
    $display("random: seed %0d", seed);
    rma_write(48'h001, global_word(16'($urandom), 16'h0c01, $urandom_range(273, 60),
                                   $urandom_range(4, 1)));
    for (int r = 0; r < model.lanes; r++) begin
      rma_write(48'h010 + 48'(r), ru_word(ru_eaxc_of(r, 0), ru_eaxc_of(r, 1),
                                          $urandom_range(model.carrier_prbs), random_length()));
    end
    beams_used.delete();
    while (beams_used.size() < 12) begin
      beam = $urandom_range(255);
      if (!(beam inside {beams_used})) begin
        beams_used.push_back(beam);
        rma_write(48'h100 + 48'(beam), random_beam_word());
      end
    end
    wait_responses();
    ingress_gap_percent = 20;
    send_tick(random_symbol());
    wait_cycles(4);

    for (int round = 0; round < 36; round++) begin
      eg_ready_percent = ready_choices[$urandom_range(3)];

      // traffic with no tick near it
      repeat ($urandom_range(8, 2)) begin
        random_message();
      end
      wait_responses();
      wait_cycles(12);

      // a tick, sometimes with next2 traffic running across it
      choice = $urandom_range(99);
      if (choice < 76) begin
        symbol = model.next1;
      end else if (choice < 86) begin
        symbol = model.next2;
      end else if (choice < 94) begin
        do begin
          symbol = random_symbol();
        end while (symbol == model.next1 || symbol == model.next2 ||
                   (model.parity_state[0] == PARITY_CLOSED && symbol == model.parity_symbol[0]) ||
                   (model.parity_state[1] == PARITY_CLOSED && symbol == model.parity_symbol[1]));
      end else begin
        continue;
      end
      // next2 stays in the window only if the slot count has not changed since the last tick
      overlap = model.next2;
      fork
        if (symbol == model.next1 && successor(symbol, model.slots) == overlap &&
            $urandom_range(1) == 0) begin
          repeat ($urandom_range(3, 1)) begin
            random_cplane(overlap, model.du_eaxc[$urandom_range(1)]);
          end
        end
        begin
          wait_cycles($urandom_range(30));
          while (!model.tick_certain(symbol)) begin
            wait_cycles(1);
          end
          send_tick(symbol);
        end
      join
      wait_cycles(12);
    end
    ingress_gap_percent = 0;
    check_counters();
    $display("random: %0d ticks, %0d messages, %0d sections, %0d responses, %0d late",
             model.ticks_seen, model.messages_checked, model.sections_checked,
             model.responses_checked, model.late_seen);
  endtask

  task automatic finish_run();
    $display("%s: %0d cycles, %0d beats in, %0d beats out, %0d messages, %0d sections, %0d responses checked",
             test_name, cycle, ingress_beats, egress_beats, model.messages_checked,
             model.sections_checked, model.responses_checked);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait_cycles(1);
    while (cycle - cycle_start < cycle_limit) begin
      wait_cycles(1);
    end
    model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name,
                         cycle_limit));
    finish_run();
  end

  function automatic string_queue split_names(string list);
    string_queue names;
    int first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
    return names;
  endfunction

  initial begin
    string_queue names;
    string name;
    model = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    model.period_ns = period_ns;
    hold_ns = period_ns / 5.0;
    void'($urandom(seed));

    // a run may name several tests, one after the other, each from its own reset
    names = split_names(test_name);
    foreach (names[index]) begin
      name = names[index];
      cycle_start = cycle;
      case (name)
        "workload": test_workload();
        "idle": test_idle();
        "reset": test_reset();
        "config": test_config();
        "random": test_random();
        "admission": test_admission();
        "busy_tick": test_busy_tick();
        "window_write": test_window_write();
        "skipped_tick": test_skipped_tick();
        "rewrite": test_rewrite();
        "drops": test_drops();
        "reset_pulse": test_reset_pulse();
        "high_section": test_high_section();
        default: model.fail($sformatf("unknown test %s", name));
      endcase
      wait_quiet();
    end
    finish_run();
  end

endmodule
