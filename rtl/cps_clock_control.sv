module cps_clock_control #(
  parameter int LANES = 6
) (
  input logic clk,
  input logic reset_early,
  input logic reset,
  input logic scan_en,
  input logic [2*LANES+3:0] clock_request,
  output logic [2*LANES+3:0] clock_enable,
  output logic [2*LANES+3:0] gated_clk
);

  localparam int DOMAINS = 2 * LANES + 4;

  // reset_early opens every gate one edge ahead, so even a one-cycle reset reaches gated flops
  always_ff @(posedge clk) begin
    clock_enable <= clock_request | {DOMAINS{reset_early | reset}};
  end

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    cps_clock_gate u_gate (
      .clk(clk),
      .enable(clock_enable[domain]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[domain])
    );
  end

endmodule
