--- a/tb/cps_model.sv
+++ b/tb/cps_model.sv
@@ -1,3 +1,5 @@
+`define CPS_ECO_FULL_CARRIER
+
 package cps_model_pkg;
 
   localparam int MAX_LANES = 8;
--- a/tb/cps_tb.sv
+++ b/tb/cps_tb.sv
@@ -1312,7 +1312,8 @@
     expect_global(COUNT_TYPE, 5);
     expect_global(COUNT_RESYNC, 1);
 
-    // ef = 1 ends a message, numPrbc = 0 writes nothing, long and empty windows
+    // ef = 1 ends a message, numPrbc = 0 runs to the carrier end, long and empty windows.
+    // Sections 4 and 5 reach RU 1 and RU 5, and each replaces an entry there
     sections = '{make_section(1, 0, 40, 0), make_section(2, 100, 100, 1),
                  make_section(3, 50, 2, 2), make_section(4, 50, 0, 3),
                  make_section(5, 60, 0, 1), make_section(6, 120, 9, 2, 1'b1),
@@ -1327,9 +1328,10 @@
     send_tick(symbol_after(base, 1));
     wait_quiet();
     expect_global(COUNT_FORMAT, 4);
-    expect_ru(1, COUNT_SECTIONS_SENT, 5);
-    expect_ru(1, COUNT_REPLACED, 0);
-    expect_ru(5, COUNT_SECTIONS_SENT, 1);
+    expect_ru(1, COUNT_SECTIONS_SENT, 6);
+    expect_ru(1, COUNT_REPLACED, 1);
+    expect_ru(5, COUNT_SECTIONS_SENT, 2);
+    expect_ru(5, COUNT_REPLACED, 1);
 
     // late: the tick right behind the beat, then a message for the ticked symbol
     sections = '{make_section(14, 40, 30, 0), make_section(15, 90, 20, 1)};
@@ -1757,6 +1759,268 @@
     end
   endtask
 
+  // the entries of an RU's table for a symbol and layer, as startPrbc and numPrbc pairs
+  // worked out by hand, read before the symbol's tick
+  function automatic void expect_table(int ru, logic [15:0] symbol, int layer, int entries[$]);
+    int found[$];
+    bit same;
+    string text;
+    for (int i = 0; i < WINDOW_PRBS; i++) begin
+      if (model.table_valid[ru][symbol[0]][layer][i]) begin
+        found.push_back(i);
+        found.push_back(int'(model.table_word[ru][symbol[0]][layer][i][39:32]));
+      end
+    end
+    same = found.size() == entries.size();
+    for (int i = 0; same && i < found.size(); i++) begin
+      same = found[i] == entries[i];
+    end
+    if (!same) begin
+      text = "";
+      foreach (found[i]) begin
+        text = $sformatf("%s %0d", text, found[i]);
+      end
+      text = $sformatf("%s, by hand", text);
+      foreach (entries[i]) begin
+        text = $sformatf("%s %0d", text, entries[i]);
+      end
+      model.fail($sformatf("bench fault: RU %0d layer %0d table of symbol %s holds%s", ru, layer,
+                           symbol_text(symbol), text));
+    end
+  endfunction
+
+  function automatic void expect_empty(int ru, logic [15:0] symbol, int layer);
+    int none[$];
+    expect_table(ru, symbol, layer, none);
+  endfunction
+
+  task automatic write_windows(int starts[6], int lengths[6]);
+    for (int r = 0; r < model.lanes; r++) begin
+      write_window(r, starts[r], lengths[r]);
+    end
+    wait_responses();
+  endtask
+
+  // numPrbc = 0 covers the carrier from startPrbc
+  task automatic test_full_carrier();
+    logic [15:0] base;
+    logic [15:0] symbol;
+    logic [63:0] sections[$];
+    int example_start[6] = '{0, 100, 200, 140, 150, 120};
+    int example_length[6] = '{100, 128, 128, 8, 16, 128};
+    int top_start[6] = '{895, 960, 0, 1000, 1022, 1023};
+    int top_length[6] = '{128, 128, 128, 40, 5, 10};
+    int sent_by_hand[6] = '{3, 2, 4, 1, 2, 2};
+    int reach_start[6] = '{0, 100, 200, 273, 1000, 960};
+    int reach_length[6] = '{128, 128, 128, 128, 128, 128};
+    cycle_limit = 8000;
+    setup_reset();
+    write_global(273, 2);
+    write_beams(0, 4);
+    write_windows(example_start, example_length);
+    base = make_symbol(3, 1, 0);
+    send_tick(base);
+    wait_cycles(4);
+
+    // the example of the specification beside ordinary sections, one of them across the
+    // carrier end, and two sections at and past the carrier end
+    symbol = symbol_after(base, 1);
+    sections = '{make_section(1, 150, 0, 0), make_section(2, 10, 20, 1), make_section(3, 260, 30, 2),
+                 make_section(4, 273, 0, 3), make_section(5, 300, 0, 0)};
+    send_cplane(symbol, 0, sections, 8'h11);
+
+    // both sections of one beat from PRB 0 and PRB 64, then the last PRB alone
+    sections = '{make_section(6, 0, 0, 1), make_section(7, 64, 0, 2), make_section(8, 272, 0, 3)};
+    send_cplane(symbol, 1, sections, 8'h12);
+    wait_cycles(12);
+    expect_table(0, symbol, 0, '{10, 20});
+    expect_table(1, symbol, 0, '{50, 78});
+    expect_table(2, symbol, 0, '{0, 73, 60, 13});
+    expect_empty(3, symbol, 0);
+    expect_table(4, symbol, 0, '{0, 16});
+    expect_table(5, symbol, 0, '{30, 98});
+    expect_table(0, symbol, 1, '{0, 100, 64, 36});
+    expect_table(1, symbol, 1, '{0, 128});
+    expect_table(2, symbol, 1, '{0, 73, 72, 1});
+    expect_table(3, symbol, 1, '{0, 8});
+    expect_table(4, symbol, 1, '{0, 16});
+    expect_table(5, symbol, 1, '{0, 128});
+    send_tick(symbol);
+    wait_quiet();
+    for (int r = 0; r < model.lanes; r++) begin
+      expect_ru(r, COUNT_SECTIONS_SENT, sent_by_hand[r]);
+      expect_ru(r, COUNT_REPLACED, (r == 0) ? 0 : 1);
+    end
+
+    // the largest carrier under random back-pressure, with windows that end at it, reach
+    // past it and start on its last PRB or at its end
+    write_global(1023, 2);
+    write_windows(top_start, top_length);
+    eg_ready_percent = 40;
+    symbol = symbol_after(base, 2);
+    sections = '{make_section(9, 0, 0, 0), make_section(10, 1022, 0, 1), make_section(11, 1023, 0, 2),
+                 make_section(12, 900, 200, 3)};
+    send_cplane(symbol, 0, sections, 8'h21);
+    sections.delete();
+    for (int i = 0; i < 32; i++) begin
+      sections.push_back(make_section(20 + 2 * i, 960 + 2 * i, 1, i % 4));
+      sections.push_back(make_section(21 + 2 * i, 961 + 2 * i, 0, (i + 1) % 4));
+    end
+    send_cplane(symbol, 1, sections, 8'h22);
+    wait_cycles(12);
+    expect_table(0, symbol, 0, '{0, 128, 5, 123, 127, 1});
+    expect_table(1, symbol, 0, '{0, 63, 62, 1});
+    expect_table(2, symbol, 0, '{0, 128});
+    expect_table(3, symbol, 0, '{0, 23, 22, 1});
+    expect_table(4, symbol, 0, '{0, 1});
+    expect_empty(5, symbol, 0);
+    send_tick(symbol);
+    wait_quiet();
+    eg_ready_percent = 100;
+
+    // carrier and windows written while a symbol is open: its later sections keep the
+    // shadow, and the next symbol opened takes the new values
+    write_global(273, 2);
+    write_windows(example_start, example_length);
+    symbol = symbol_after(base, 3);
+    send_cplane(symbol, 0, '{make_section(13, 100, 4, 0)}, 8'h31);
+    write_global(150, 2);
+    write_window(1, 0, 128);
+    write_window(4, 20, 50);
+    wait_responses();
+    send_cplane(symbol, 0, '{make_section(14, 120, 0, 1)}, 8'h32);
+    sections = '{make_section(15, 120, 0, 2), make_section(16, 140, 20, 3)};
+    send_cplane(symbol_after(base, 4), 1, sections, 8'h41);
+    wait_cycles(12);
+    expect_empty(0, symbol, 0);
+    expect_table(1, symbol, 0, '{0, 4, 20, 108});
+    expect_table(2, symbol, 0, '{0, 73});
+    expect_table(3, symbol, 0, '{0, 8});
+    expect_table(4, symbol, 0, '{0, 16});
+    expect_table(5, symbol, 0, '{0, 128});
+    expect_empty(0, symbol_after(base, 4), 1);
+    expect_table(1, symbol_after(base, 4), 1, '{120, 8});
+    expect_empty(2, symbol_after(base, 4), 1);
+    expect_table(3, symbol_after(base, 4), 1, '{0, 8});
+    expect_empty(4, symbol_after(base, 4), 1);
+    expect_table(5, symbol_after(base, 4), 1, '{0, 30, 20, 10});
+    send_tick(symbol);
+    wait_cycles(20);
+    send_tick(symbol_after(base, 4));
+    check_counters();
+
+    // a full symbol of sections at one a cycle, half of them numPrbc = 0, walked with
+    // egress blocked while the next symbol is written beside it
+    write_global(273, 2);
+    for (int r = 0; r < model.lanes; r++) begin
+      write_window(r, 24 * r, 128);
+    end
+    wait_responses();
+    symbol = symbol_after(base, 5);
+    send_prbs(symbol, 0, 0, WINDOW_PRBS);
+    sections.delete();
+    for (int i = 0; i < WINDOW_PRBS; i++) begin
+      sections.push_back(make_section(i, 2 * i, 0, i % 4));
+    end
+    send_cplane(symbol, 1, sections, 8'h51);
+    wait_cycles(12);
+    eg_ready_percent = 0;
+    send_tick(symbol);
+    wait_cycles(40);
+    sections.delete();
+    for (int i = 0; i < 40; i++) begin
+      sections.push_back(make_section(100 + i, 3 * i + 1, (i % 3 == 2) ? 5 : 0, i % 4));
+    end
+    send_cplane(symbol_after(base, 6), 0, sections, 8'h61);
+    sections = '{make_section(150, 30, 0, 1), make_section(151, 30, 0, 2),
+                 make_section(152, 250, 40, 3), make_section(153, 140, 0, 0)};
+    send_cplane(symbol_after(base, 6), 1, sections, 8'h62);
+    wait_cycles(60);
+    eg_ready_percent = 60;
+    send_tick(symbol_after(base, 6));
+    wait_quiet();
+    eg_ready_percent = 100;
+
+    // ordinary sections of every power-of-two length beside one of numPrbc = 0, each
+    // ending where its expansion would reach further into some window
+    write_windows(example_start, example_length);
+    symbol = symbol_after(base, 7);
+    sections.delete();
+    for (int k = 0; k < 8; k++) begin
+      sections.push_back(make_section(200 + k, 100 + k, 1 << k, k % 4));
+    end
+    sections.push_back(make_section(210, 5, 0, 1));
+    send_cplane(symbol, 0, sections, 8'h71);
+    wait_cycles(12);
+    send_tick(symbol);
+    check_counters();
+
+    // windows that start at or past the carrier end get nothing, from an ordinary section
+    // (layer 0) or one of numPrbc = 0 at the same start (layer 1). Both parities are open at
+    // once, the first with carrier 106 and the second with carrier 273
+    write_global(106, 2);
+    write_windows(reach_start, reach_length);
+    symbol = symbol_after(base, 8);
+    send_cplane(symbol, 0, '{make_section(220, 50, 200, 0)}, 8'h81);
+    write_global(273, 2);
+    wait_responses();
+    send_cplane(symbol_after(base, 9), 0, '{make_section(222, 260, 20, 2)}, 8'h91);
+    send_cplane(symbol, 1, '{make_section(221, 50, 0, 1)}, 8'h82);
+
+    // ef = 1 on a section of numPrbc = 0 drops it and the rest of the message, and the
+    // section before it stays
+    sections = '{make_section(223, 260, 0, 3), make_section(224, 0, 0, 0, 1'b1),
+                 make_section(225, 100, 0, 1)};
+    send_cplane(symbol_after(base, 9), 1, sections, 8'h92);
+    wait_cycles(12);
+    for (int l = 0; l < 2; l++) begin
+      expect_table(0, symbol, l, '{50, 56});
+      expect_table(1, symbol, l, '{0, 6});
+      for (int r = 2; r < model.lanes; r++) begin
+        expect_empty(r, symbol, l);
+      end
+      for (int r = 0; r < model.lanes; r++) begin
+        if (r == 2) begin
+          expect_table(r, symbol_after(base, 9), l, '{60, 13});
+        end else begin
+          expect_empty(r, symbol_after(base, 9), l);
+        end
+      end
+    end
+    send_tick(symbol);
+    wait_cycles(20);
+    send_tick(symbol_after(base, 9));
+    check_counters();
+    expect_global(COUNT_FORMAT, 1);
+
+    // carrier_prbs at 0 takes nothing, and at 1023 a window at 1000 gets PRBs 1000 to 1022
+    write_global(0, 2);
+    wait_responses();
+    symbol = symbol_after(base, 10);
+    sections = '{make_section(230, 0, 0, 0), make_section(231, 0, 20, 1)};
+    send_cplane(symbol, 0, sections, 8'ha1);
+    send_cplane(symbol, 1, '{make_section(232, 990, 0, 2)}, 8'ha2);
+    write_global(1023, 2);
+    wait_responses();
+    send_cplane(symbol_after(base, 11), 0, '{make_section(233, 990, 0, 3)}, 8'hb1);
+    send_cplane(symbol_after(base, 11), 1, '{make_section(234, 990, 255, 0)}, 8'hb2);
+    wait_cycles(12);
+    for (int l = 0; l < 2; l++) begin
+      for (int r = 0; r < model.lanes; r++) begin
+        expect_empty(r, symbol, l);
+      end
+      for (int r = 0; r < 4; r++) begin
+        expect_empty(r, symbol_after(base, 11), l);
+      end
+      expect_table(4, symbol_after(base, 11), l, '{0, 23});
+      expect_table(5, symbol_after(base, 11), l, '{30, 33});
+    end
+    send_tick(symbol);
+    wait_cycles(20);
+    send_tick(symbol_after(base, 11));
+    check_counters();
+  endtask
+
   // random traffic
 
   function automatic logic [15:0] random_symbol();
@@ -2027,6 +2291,7 @@
         "drops": test_drops();
         "reset_pulse": test_reset_pulse();
         "high_section": test_high_section();
+        "full_carrier": test_full_carrier();
         default: model.fail($sformatf("unknown test %s", name));
       endcase
       wait_quiet();
