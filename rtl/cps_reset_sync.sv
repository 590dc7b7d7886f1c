module cps_reset_sync (
  input logic clk,
  input logic reset_in_n,
  output logic reset_early,
  output logic reset
);

  logic meta_n;
  logic sync_n;
  logic early_q;
  logic [1:0] stretch_q;
  logic reset_q;
  logic closed_q;

  // both edges of the pin are synchronized, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    meta_n <= reset_in_n;
    sync_n <= meta_n;
  end

  // reset is held for two edges after the synchronized pin is released, so a pulse sampled at
  // a single edge still gives three reset edges, which flush the stages that have no reset
  always_ff @(posedge clk) begin
    early_q <= ~sync_n;
    stretch_q <= {stretch_q[0], early_q};
    reset_q <= early_q | (|stretch_q);
  end

  // ports close one edge before the logic enters reset and stay closed until it leaves
  // closed_q equals early_q | reset_q, held in a flop of its own so that the east port gate
  // gets no logic between flop and port
  always_ff @(posedge clk) begin
    closed_q <= ~sync_n | early_q | (|stretch_q);
  end

  assign reset_early = closed_q;
  assign reset = reset_q;

endmodule
