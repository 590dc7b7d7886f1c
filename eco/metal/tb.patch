--- a/tb/cps_model.sv
+++ b/tb/cps_model.sv
@@ -361,6 +361,8 @@
     int ticks_seen;
     int last_egress_edge;
     int late_seen;
+    int mask_zero_sections;
+    int mask_zero_reach;
 
     // section bits seen at 1 and at 0 on egress, by RU and half of the beat
     logic [63:0] bits_one[MAX_LANES][2];
@@ -379,6 +381,8 @@
       ticks_seen = 0;
       last_egress_edge = 0;
       late_seen = 0;
+      mask_zero_sections = 0;
+      mask_zero_reach = 0;
       foreach (bits_one[r, h]) begin
         bits_one[r][h] = '0;
         bits_zero[r][h] = '0;
@@ -870,6 +874,18 @@
       logic [63:0] word;
       parity = section.symbol[0];
 
+      // reMask = 0 writes nothing and counts nothing, so only the run's summary sees it
+      if (section.word[31:20] == '0) begin
+        mask_zero_sections++;
+        for (int r = 0; r < lanes; r++) begin
+          if (section.beam_known && section.beam_row[127-16*r] &&
+              clip(parity, r, section.word, first, count)) begin
+            mask_zero_reach++;
+          end
+        end
+        return;
+      end
+
       // refused against a parity cleared and opened again, clipped with either shadow
       if (parity_state[parity] == PARITY_OPEN && parity_symbol[parity] != section.symbol &&
           parity_cleared[parity]) begin
--- a/tb/cps_tb.sv
+++ b/tb/cps_tb.sv
@@ -89,6 +89,12 @@
   int rma_id = 0;
   int beams_used[$];
   int beat_gaps[$];
+  int mask_zero_percent = 25;
+  bit keep_masks = 1'b0;
+
+  // numberOfSections of each RU message seen, by RU, eAxC ID and symbol
+  int header_sections[string];
+  bit egress_open[16];
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -129,6 +135,7 @@
     end
     if (reset_active && cycle == reset_edge + 4) begin
       model.reset(cycle);
+      egress_open = '{default: 1'b0};
       model_live = 1'b1;
     end
 
@@ -182,6 +189,11 @@
       if (eg_tvalid && eg_tready) begin
         egress_beats++;
         message_beats += (eg_tdest != CONFIG_DEST);
+        if (eg_tdest != CONFIG_DEST && !egress_open[eg_tdest]) begin
+          header_sections[header_key(eg_tdest, beat_field16(eg_tdata, 4),
+                                     beat_field16(eg_tdata, 10))] = beat_byte(eg_tdata, 12);
+        end
+        egress_open[eg_tdest] = !eg_tlast;
         if (verbose) begin
           $display("%0d eg%0d %h %h %b", cycle, eg_tdest, eg_tdata, eg_tkeep, eg_tlast);
         end
@@ -240,15 +252,40 @@
   endtask
 
   // fields that the block passes through unchanged: sectionId, rb, symInc, reMask,
-  // numSymbol, and the beamId bits above the beam map address
+  // numSymbol, and the beamId bits above the beam map address. A reMask of 0 stays 0,
+  // because such a section writes nothing, and a random one is never 0
   function automatic logic [63:0] vary_section(logic [63:0] word);
     word[63:50] = 14'($urandom);
-    word[31:16] = 16'($urandom);
+    word[19:16] = 4'($urandom);
     word[14:8] = 7'($urandom);
+    if (word[31:20] != '0 && !keep_masks) begin
+      word[31:20] = 12'($urandom_range(4095, 1));
+    end
+    return word;
+  endfunction
+
+  // one of the message's sections again with reMask = 0, sometimes with another length
+  function automatic logic [63:0] mask_zero_copy(stream_message message);
+    logic [63:0] word;
+    int beat;
+    beat = $urandom_range(message.data.size() - 1, 1);
+    word = beat_section(message.data[beat], message.keep[beat][8] ? $urandom_range(1) : 0);
+    word[31:20] = '0;
+    word[15] = 1'b0;
+    case ($urandom_range(3))
+      0: word[39:32] = 8'd0;
+      1: word[39:32] = 8'($urandom_range(255, 1));
+      default: ;
+    endcase
     return word;
   endfunction
 
   task automatic send_message(stream_message message);
+    int last;
+    int count;
+    bit leading;
+    logic [127:0] extra;
+    leading = 1'b0;
     if (beat_byte(message.data[0], 1) == 8'h02) begin
       for (int i = 1; i < message.data.size(); i++) begin
         for (int half = 0; half < 2; half++) begin
@@ -256,11 +293,35 @@
                                         vary_section(beat_section(message.data[i], half)));
         end
       end
+
+      // now and then copies with reMask = 0 ride along, in the free half of the last beat
+      // or in a beat of their own ahead of the sections. That beat is left out of
+      // accept_edges, so a test still measures the timing of its own beats
+      last = message.data.size() - 1;
+      count = beat_byte(message.data[0], 12);
+      if (last > 0 && $urandom_range(99) < mask_zero_percent) begin
+        if (message.keep[last] == 16'h00ff) begin
+          message.data[last] = set_section(message.data[last], 1, mask_zero_copy(message));
+          message.keep[last] = 16'hffff;
+          count++;
+        end else if (beat_gaps.size() == 0) begin
+          extra = '0;
+          extra = set_section(extra, 0, mask_zero_copy(message));
+          extra = set_section(extra, 1, mask_zero_copy(message));
+          leading = 1'b1;
+          count += 2;
+        end
+        message.data[0] = set_field16(message.data[0], 2, 16'(12 + 8 * count));
+        message.data[0] = set_byte(message.data[0], 12, 8'(count));
+      end
     end
     accept_edges.delete();
     for (int i = 0; i < message.data.size(); i++) begin
       send_beat(message.data[i], message.keep[i], message.last[i]);
       accept_edges.push_back(last_accept_edge);
+      if (i == 0 && leading) begin
+        send_beat(extra, 16'hffff, 1'b0);
+      end
     end
   endtask
 
@@ -2021,6 +2082,250 @@
     check_counters();
   endtask
 
+  function automatic string header_key(int ru, logic [15:0] eaxc, logic [15:0] symbol);
+    return $sformatf("%0d %h %h", ru, eaxc, symbol);
+  endfunction
+
+  // numberOfSections of the RU's message for a symbol and layer, worked out by hand, with
+  // 0 for no message
+  function automatic void expect_header(int ru, logic [15:0] symbol, int layer, int count);
+    string key;
+    int seen;
+    key = header_key(ru, ru_eaxc_of(ru, layer), symbol);
+    seen = header_sections.exists(key) ? header_sections[key] : 0;
+    if (seen != count) begin
+      model.fail($sformatf("RU %0d layer %0d symbol %s: numberOfSections %0d, by hand %0d", ru,
+                           layer, symbol_text(symbol), seen, count));
+    end
+  endfunction
+
+  function automatic void expect_headers(logic [15:0] symbol, int layer, int counts[6]);
+    for (int r = 0; r < model.lanes; r++) begin
+      expect_header(r, symbol, layer, counts[r]);
+    end
+  endfunction
+
+  function automatic void expect_counter(int counter, int values[6]);
+    for (int r = 0; r < model.lanes; r++) begin
+      expect_ru(r, counter, values[r]);
+    end
+  endfunction
+
+  task automatic clear_counters();
+    rma_write(48'h020, '0);
+    for (int r = 0; r < model.lanes; r++) begin
+      rma_write(48'h030 + 48'(r), '0);
+    end
+    wait_responses();
+  endtask
+
+  function automatic void without_mask_zero(input logic [63:0] sections[$],
+                                            output logic [63:0] kept[$]);
+    kept.delete();
+    foreach (sections[i]) begin
+      if (sections[i][31:20] != '0) begin
+        kept.push_back(sections[i]);
+      end
+    end
+  endfunction
+
+  // reMask = 0 among ordinary sections
+  task automatic test_mask_zero();
+    logic [15:0] base;
+    logic [15:0] symbol;
+    logic [15:0] jump;
+    logic [63:0] first[$];
+    logic [63:0] second[$];
+    logic [63:0] sections[$];
+    int span;
+    int starts[6] = '{0, 100, 64, 200, 90, 150};
+    int lengths[6] = '{128, 128, 64, 128, 20, 100};
+    cycle_limit = 6000;
+    setup_reset();
+    keep_masks = 1'b1;
+    write_global(273, 2);
+    write_beams(0, 4);
+    write_windows(starts, lengths);
+    base = make_symbol(5, 0, 3);
+    send_tick(base);
+    wait_cycles(4);
+
+    // three sections at PRB 100, the second and third with reMask = 0, beside ordinary
+    // sections that miss RU 1. Layer 1 gets the same messages without the reMask = 0 ones
+    symbol = symbol_after(base, 1);
+    first = '{make_section(1, 0, 30, 0, 1'b0, 12'hfff), make_section(2, 100, 10, 1, 1'b0, 12'hfff),
+              make_section(3, 100, 20, 2, 1'b0, 12'h000), make_section(4, 100, 0, 3, 1'b0, 12'h000),
+              make_section(5, 240, 6, 0, 1'b0, 12'h001)};
+    second = '{make_section(6, 250, 5, 1, 1'b0, 12'h000), make_section(7, 250, 3, 2, 1'b0, 12'h800),
+               make_section(8, 230, 0, 3, 1'b0, 12'h000), make_section(9, 20, 255, 0, 1'b0, 12'h000),
+               make_section(10, 0, 12, 1, 1'b0, 12'h000), make_section(11, 60, 2, 2, 1'b0, 12'habc)};
+    send_cplane(symbol, 0, first, 8'h11);
+    send_cplane(symbol, 0, second, 8'h12);
+    without_mask_zero(first, sections);
+    send_cplane(symbol, 1, sections, 8'h13);
+    without_mask_zero(second, sections);
+    send_cplane(symbol, 1, sections, 8'h14);
+
+    // an all reMask = 0 message opens the next symbol, so a window written after it is
+    // not in that symbol's shadow. Then ordinary sections and reMask = 0 on one entry in
+    // either order, with and without numPrbc = 0
+    symbol = symbol_after(base, 2);
+    sections = '{make_section(41, 0, 0, 0, 1'b0, 12'h000), make_section(42, 100, 128, 1, 1'b0, 12'h000),
+                 make_section(43, 200, 50, 2, 1'b0, 12'h000)};
+    send_cplane(symbol, 1, sections, 8'h21);
+    write_window(4, 60, 20);
+    wait_responses();
+    sections = '{make_section(31, 150, 20, 0, 1'b0, 12'hfff), make_section(32, 64, 64, 1, 1'b0, 12'h00f)};
+    send_cplane(symbol, 0, sections, 8'h22);
+    sections = '{make_section(33, 150, 5, 2, 1'b0, 12'h000), make_section(34, 64, 0, 3, 1'b0, 12'h000),
+                 make_section(35, 150, 7, 0, 1'b0, 12'h100), make_section(36, 200, 10, 1, 1'b0, 12'h000),
+                 make_section(37, 200, 0, 2, 1'b0, 12'h3c0)};
+    send_cplane(symbol, 0, sections, 8'h23);
+    write_window(4, 90, 20);
+    wait_responses();
+    wait_cycles(12);
+    for (int l = 0; l < 2; l++) begin
+      expect_table(0, symbol_after(base, 1), l, '{0, 30, 60, 2, 100, 10});
+      expect_table(1, symbol_after(base, 1), l, '{0, 10});
+      expect_table(2, symbol_after(base, 1), l, '{36, 10});
+      expect_table(3, symbol_after(base, 1), l, '{40, 6, 50, 3});
+      expect_table(4, symbol_after(base, 1), l, '{10, 10});
+      expect_table(5, symbol_after(base, 1), l, '{90, 6});
+    end
+    expect_table(0, symbol, 0, '{64, 64});
+    expect_table(1, symbol, 0, '{0, 28, 50, 7, 100, 28});
+    expect_table(2, symbol, 0, '{0, 64});
+    expect_table(3, symbol, 0, '{0, 73});
+    expect_table(4, symbol, 0, '{0, 20});
+    expect_table(5, symbol, 0, '{0, 7, 50, 50});
+    for (int r = 0; r < model.lanes; r++) begin
+      expect_empty(r, symbol, 1);
+    end
+    send_tick(symbol_after(base, 1));
+    wait_cycles(20);
+    send_tick(symbol);
+    check_counters();
+    for (int l = 0; l < 2; l++) begin
+      expect_headers(symbol_after(base, 1), l, '{3, 1, 1, 2, 1, 1});
+    end
+    expect_headers(symbol, 0, '{1, 3, 1, 1, 1, 2});
+    expect_headers(symbol, 1, '{0, 0, 0, 0, 0, 0});
+    expect_counter(COUNT_SECTIONS_SENT, '{7, 5, 3, 5, 3, 4});
+    expect_counter(COUNT_MESSAGES_SENT, '{3, 3, 3, 3, 3, 3});
+    expect_counter(COUNT_REPLACED, '{0, 1, 0, 0, 0, 1});
+    expect_counter(COUNT_LATE, '{0, 0, 0, 0, 0, 0});
+
+    // late: an ordinary section and one with reMask = 0 in the beat that the tick of their
+    // symbol follows at once, then a parity cleared by a jump while its sections are in flight.
+    // Only the ordinary sections count
+    clear_counters();
+    symbol = symbol_after(base, 3);
+    sections = '{make_section(51, 0, 128, 0, 1'b0, 12'hfff), make_section(52, 150, 0, 1, 1'b0, 12'h000)};
+    send_cplane(symbol, 0, sections, 8'h31);
+    tick_at(last_accept_edge + 3, symbol);
+    wait_cycles(12);
+    sections = '{make_section(63, 0, 0, 2, 1'b0, 12'h000), make_section(64, 120, 40, 3, 1'b0, 12'h000)};
+    send_cplane(symbol_after(base, 5), 0, sections, 8'h51);
+    sections = '{make_section(61, 90, 40, 0, 1'b0, 12'h000), make_section(62, 230, 10, 1, 1'b0, 12'h0f0)};
+    send_cplane(symbol_after(base, 4), 1, sections, 8'h41);
+    jump = make_symbol(9, 1, 7);
+    tick_at(last_accept_edge + 3, jump);
+    check_counters();
+    expect_counter(COUNT_LATE, '{1, 1, 1, 1, 1, 1});
+    expect_counter(COUNT_SECTIONS_SENT, '{0, 0, 0, 0, 0, 0});
+    expect_counter(COUNT_REPLACED, '{0, 0, 0, 0, 0, 0});
+    expect_global(COUNT_LOST, 2);
+    expect_headers(symbol, 0, '{0, 0, 0, 0, 0, 0});
+    expect_headers(symbol_after(base, 4), 1, '{0, 0, 0, 0, 0, 0});
+    expect_headers(symbol_after(base, 5), 0, '{0, 0, 0, 0, 0, 0});
+
+    // ef = 1 with reMask = 0 ends its message, first or later in it, and the next message
+    // of the layer is taken as usual
+    clear_counters();
+    symbol = symbol_after(jump, 1);
+    sections = '{make_section(71, 10, 20, 0, 1'b0, 12'h001), make_section(72, 10, 30, 1, 1'b0, 12'h000),
+                 make_section(73, 100, 4, 2, 1'b0, 12'h002), make_section(74, 10, 0, 3, 1'b1, 12'h000),
+                 make_section(75, 150, 10, 0, 1'b0, 12'hfff), make_section(76, 200, 4, 1, 1'b0, 12'h000)};
+    send_cplane(symbol, 0, sections, 8'h61);
+    sections = '{make_section(81, 0, 50, 2, 1'b1, 12'h000), make_section(82, 0, 50, 3, 1'b0, 12'hfff)};
+    send_cplane(symbol, 1, sections, 8'h62);
+    send_cplane(symbol, 1, '{make_section(83, 160, 4, 0, 1'b0, 12'h444)}, 8'h63);
+    wait_cycles(12);
+    expect_table(0, symbol, 0, '{10, 20, 100, 4});
+    expect_table(1, symbol, 0, '{0, 4});
+    expect_table(2, symbol, 0, '{36, 4});
+    expect_empty(3, symbol, 0);
+    expect_table(4, symbol, 0, '{10, 4});
+    expect_empty(5, symbol, 0);
+    for (int r = 0; r < model.lanes; r++) begin
+      if (r == 1) begin
+        expect_table(r, symbol, 1, '{60, 4});
+      end else if (r == 5) begin
+        expect_table(r, symbol, 1, '{10, 4});
+      end else begin
+        expect_empty(r, symbol, 1);
+      end
+    end
+    send_tick(symbol);
+    check_counters();
+    expect_global(COUNT_FORMAT, 2);
+    expect_headers(symbol, 0, '{2, 1, 1, 0, 1, 0});
+    expect_headers(symbol, 1, '{0, 1, 0, 0, 0, 1});
+    expect_counter(COUNT_SECTIONS_SENT, '{2, 2, 1, 0, 1, 1});
+    expect_counter(COUNT_REPLACED, '{0, 0, 0, 0, 0, 0});
+
+    // a full symbol under back-pressure: every PRB gets one ordinary section, and reMask = 0
+    // lies on every entry before or after it. RU 3 and RU 5 see only reMask = 0
+    clear_counters();
+    symbol = symbol_after(jump, 2);
+    first.delete();
+    second.delete();
+    for (int i = 0; i < WINDOW_PRBS; i++) begin
+      if (i % 3 == 0) begin
+        first.push_back(make_section(100 + i, i, 1, i % 4, 1'b0, 12'h000));
+        second.push_back(make_section(300 + i, i, 1, (i + 1) % 4, 1'b0, 12'hfff));
+      end else begin
+        first.push_back(make_section(100 + i, i, 1, i % 4, 1'b0, 12'h001 << (i / 3 % 12)));
+        second.push_back(make_section(300 + i, i, (i % 5 == 0) ? 0 : 1 + i % 60, (i + 2) % 4,
+                                      1'b0, 12'h000));
+      end
+    end
+    eg_ready_percent = 50;
+    send_cplane(symbol, 0, first, 8'h71);
+    send_cplane(symbol, 0, second, 8'h72);
+    span = accept_edges[accept_edges.size() - 1] - accept_edges[1];
+    $display("mask_zero: 64 section beats, most with reMask = 0, taken in %0d cycles", span);
+    if (span > 2 * 63 + 2) begin
+      model.fail($sformatf("64 section beats took %0d cycles, expected one beat every two cycles",
+                           span));
+    end
+    sections.delete();
+    for (int k = 0; k < WINDOW_PRBS / 2; k++) begin
+      sections.push_back(make_section(500 + 2 * k, 2 * k, 0, k % 4, 1'b0, 12'h000));
+      sections.push_back(make_section(501 + 2 * k, 2 * k, 2, (k + 1) % 4, 1'b0, 12'h001 << (k % 12)));
+    end
+    send_cplane(symbol, 1, sections, 8'h73);
+    tick_at(last_accept_edge + 7, symbol);
+    wait_quiet();
+    eg_ready_percent = 100;
+    expect_headers(symbol, 0, '{128, 28, 64, 0, 20, 0});
+    expect_headers(symbol, 1, '{64, 14, 32, 0, 10, 0});
+
+    // reMask = 0 and then an ordinary section on its entry in one beat, ticked at A + 7
+    // through an idle egress
+    symbol = symbol_after(jump, 3);
+    sections = '{make_section(91, 5, 0, 0, 1'b0, 12'h000), make_section(92, 5, 3, 1, 1'b0, 12'h010)};
+    send_cplane(symbol, 0, sections, 8'h81);
+    tick_at(last_accept_edge + 7, symbol);
+    check_latency(last_tick_edge);
+    check_counters();
+    expect_headers(symbol, 0, '{1, 0, 0, 0, 0, 0});
+    expect_counter(COUNT_SECTIONS_SENT, '{193, 42, 96, 0, 30, 0});
+    expect_counter(COUNT_MESSAGES_SENT, '{3, 2, 2, 0, 2, 0});
+    expect_counter(COUNT_REPLACED, '{0, 0, 0, 0, 0, 0});
+    expect_counter(COUNT_LATE, '{0, 0, 0, 0, 0, 0});
+  endtask
+
   // random traffic
 
   function automatic logic [15:0] random_symbol();
@@ -2067,7 +2372,7 @@
       sections.push_back(make_section($urandom_range(4095), $urandom_range(model.carrier_prbs + 8),
                                       number, beams_used[$urandom_range(beams_used.size() - 1)] +
                                       256 * $urandom_range(127),
-                                      $urandom_range(59) == 0, $urandom_range(4095),
+                                      $urandom_range(59) == 0, ($urandom_range(7) == 0) ? 0 : 12'hfff,
                                       $urandom_range(15), $urandom_range(1), $urandom_range(1)));
     end
     send_message(cplane_message(eaxc, symbol, sections, 8'($urandom), 8'($urandom), 8'($urandom),
@@ -2221,6 +2526,8 @@
     $display("%s: %0d cycles, %0d beats in, %0d beats out, %0d messages, %0d sections, %0d responses checked",
              test_name, cycle, ingress_beats, egress_beats, model.messages_checked,
              model.sections_checked, model.responses_checked);
+    $display("%s: %0d sections with reMask = 0 at the lanes, %0d RU writes held back", test_name,
+             model.mask_zero_sections, model.mask_zero_reach);
     if (model.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2292,6 +2599,7 @@
         "reset_pulse": test_reset_pulse();
         "high_section": test_high_section();
         "full_carrier": test_full_carrier();
+        "mask_zero": test_mask_zero();
         default: model.fail($sformatf("unknown test %s", name));
       endcase
       wait_quiet();
