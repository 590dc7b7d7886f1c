module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 16;

  // rst_n sampled low at edge 1 raises the internal reset at edge 4, so every register
  // holds its reset value from edge 5
  localparam int RESET_LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic eg_tready = 1'b1;
  logic sym_tick = 1'b0;
  logic [15:0] sym_num = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire in_tready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire eg_tlast;
  wire [3:0] eg_tdest;
  wire eg_tvalid;
  wire [7:0] scan_out;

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

  always #5 clk = ~clk;

  string names[5] = '{"in_tready", "eg_tvalid", "eg_tlast", "eg_tdest", "eg_tkeep"};
  int known_from[5] = '{0, 0, 0, 0, 0};
  int unknown_cycles[5] = '{0, 0, 0, 0, 0};
  int judged_cycles = 0;
  int errors = 0;

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(in_tready);
      1: return $isunknown(eg_tvalid);
      2: return $isunknown(eg_tlast);
      3: return $isunknown(eg_tdest);
      default: return $isunknown(eg_tkeep);
    endcase
  endfunction

  // each output is sampled between edges, and judged once the reset has reached the logic
  initial begin
    for (int edge_number = 1; edge_number <= RESET_CYCLES + RUN_CYCLES; edge_number++) begin
      if (edge_number == RESET_CYCLES + 1) begin
        rst_n = 1'b1;
      end
      @(posedge clk);
      @(negedge clk);
      if (edge_number > RESET_LATENCY) begin
        judged_cycles++;
      end
      for (int i = 0; i < 5; i++) begin
        if (unknown(i)) begin
          known_from[i] = 0;
          if (edge_number > RESET_LATENCY) begin
            unknown_cycles[i]++;
          end
        end else if (known_from[i] == 0) begin
          known_from[i] = edge_number;
        end
      end
    end

    $display("reset_xcheck: reset low for %0d edges, then %0d edges", RESET_CYCLES, RUN_CYCLES);
    for (int i = 0; i < 5; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("reset_xcheck: %-9s unknown after %0d of %0d edges", names[i], unknown_cycles[i], judged_cycles);
        errors++;
      end else begin
        $display("reset_xcheck: %-9s known from edge %0d", names[i], known_from[i]);
      end
    end
    if (errors == 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL");
    end
    $finish;
  end

endmodule
