module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire in_tready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire [3:0] eg_tdest;
  wire eg_tvalid;

  cps_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_tdata(128'd0),
    .in_tkeep(16'd0),
    .in_tlast(1'b0),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tlast(eg_tlast),
    .eg_tdest(eg_tdest),
    .eg_tvalid(eg_tvalid),
    .eg_tready(1'b1),
    .sym_tick(1'b0),
    .sym_num(16'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan shift at 100 MHz
  always #5 clk = ~clk;

  int length[CHAINS];
  int parity[CHAINS];
  bit pattern[CHAINS][$];
  int matched[CHAINS];
  int mismatched[CHAINS];
  int first_mismatch[CHAINS];
  int cycles = 0;
  int errors = 0;

  // chain lengths and parities come from the netlist trace
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("parity_%0d=%%d", c), parity[c])) begin
        $display("scan_shift_sim: no length or parity for chain %0d", c);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      if (length[c] > cycles) begin
        cycles = length[c];
      end
      first_mismatch[c] = -1;
    end
    cycles += PATTERN_BITS;
  end

  // each chain gets its own pseudo-random sequence, from a 31-bit lfsr
  function automatic logic [30:0] lfsr_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // scan_in is driven and scan_out sampled at the falling edge, so bit n of a chain's
  // input leaves its last flop at the falling edge after rising edge n + length
  initial begin
    logic [30:0] state[CHAINS];
    bit expected;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 31'h1234567 * (c + 1) + 31'd1;
    end
    // after the plusargs are read
    #1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          expected = pattern[c][n - length[c]] ^ parity[c][0];
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = n;
            end
          end
        end
        state[c] = lfsr_step(state[c]);
        pattern[c].push_back(state[c][0]);
        scan_in[c] = state[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatched[c] == 0 && matched[c] >= PATTERN_BITS) begin
        $display("scan_shift_sim: chain %0d passes %0d bits after %0d shifts", c, matched[c], length[c]);
      end else begin
        $display("scan_shift_sim: chain %0d gives %0d of %0d bits wrong, the first at shift %0d", c,
                 mismatched[c], matched[c] + mismatched[c], first_mismatch[c]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
