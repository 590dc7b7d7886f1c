module cps_reset_sync (
  input logic clk,
  input logic reset_in_n,
  output logic reset_early,
  output logic reset
);

  logic meta_n;
  logic sync_n;
  logic early_q;
  logic reset_q;

  // both edges of the pin are synchronized, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    meta_n <= reset_in_n;
    sync_n <= meta_n;
  end

  // ports are closed one edge before the logic enters reset
  always_ff @(posedge clk) begin
    early_q <= ~sync_n;
    reset_q <= early_q;
  end

  assign reset_early = early_q;
  assign reset = reset_q;

endmodule
