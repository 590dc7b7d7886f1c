module cps_symbol_timer
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic reset,

  input logic sym_tick,
  input logic [SYMBOL_BITS-1:0] sym_num,

  input logic [PRB_BITS-1:0] carrier_prbs,
  input logic [4:0] slots_per_subframe,
  input window_t [LANES-1:0] windows,

  input logic admit_request,
  input logic [SYMBOL_BITS-1:0] admit_symbol,
  input logic admit_layer,
  input du_header_t admit_header,
  output logic admit_grant,
  output logic admit_drop,

  input logic [LANES-1:0][1:0] builder_busy,

  output logic slice_tick,
  output logic slice_tick_next,
  output logic slice_parity,
  output logic [1:0] parity_open,
  output logic [1:0] slice_clear,
  output logic [1:0] slice_clear_next,
  output logic [1:0][SYMBOL_BITS-1:0] parity_tag,
  output window_t [1:0][LANES-1:0] shadow_windows,
  output logic [1:0][PRB_BITS-1:0] shadow_carrier,
  output du_header_t [1:0][1:0] du_headers,

  output logic event_lost,
  output logic event_overrun
);

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    CLOSED
  } parity_state_t;

  parity_state_t [1:0] parity_state;

  // tick input register
  logic tick;
  logic [SYMBOL_BITS-1:0] tick_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick <= 1'b0;
    end else begin
      tick <= sym_tick;
    end
    tick_symbol <= sym_num;
  end

  // tick decisions
  logic tick_parity;
  logic [SYMBOL_BITS-1:0] tick_successor;
  logic closing;
  logic overrun;
  logic [1:0] clearing;

  assign tick_parity = tick_symbol[0];
  assign tick_successor = next_symbol(tick_symbol, slots_per_subframe);

  always_comb begin
    closing = tick & (parity_state[tick_parity] == OPEN) & (parity_tag[tick_parity] == tick_symbol);
    overrun = tick & (parity_state[tick_parity] == CLOSED);
    for (int p = 0; p < 2; p++) begin
      if (tick_parity == 1'(p)) begin
        clearing[p] = tick & (parity_state[p] == OPEN) & (parity_tag[p] != tick_symbol);
      end else begin
        clearing[p] = tick & (parity_state[p] == OPEN) & (parity_tag[p] != tick_successor);
      end
    end
  end

  // symbol window
  logic window_valid;
  logic window_moving;
  logic [SYMBOL_BITS-1:0] next1;
  logic [SYMBOL_BITS-1:0] next2;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_moving <= 1'b0;
    end else begin
      window_valid <= window_valid | tick;
      window_moving <= tick;
    end
  end

  // admission waits out the edge at which next2 catches up with next1
  always_ff @(posedge clk) begin
    if (tick) begin
      next1 <= tick_successor;
    end

    if (window_moving) begin
      next2 <= next_symbol(next1, slots_per_subframe);
    end
  end

  // admission
  logic deciding;
  logic admit_parity;
  logic in_window;
  logic tag_match;
  logic granting;
  logic dropping;
  logic opening;

  assign admit_parity = admit_symbol[0];
  assign deciding = admit_request & ~admit_grant & ~admit_drop & ~tick & ~window_moving;
  assign in_window = window_valid & ((admit_symbol == next1) | (admit_symbol == next2));
  assign tag_match = parity_tag[admit_parity] == admit_symbol;

  always_comb begin
    granting = 1'b0;
    dropping = 1'b0;
    if (deciding) begin
      if (~in_window) begin
        dropping = 1'b1;
      end else if (parity_state[admit_parity] == FREE) begin
        granting = 1'b1;
      end else if (parity_state[admit_parity] == OPEN) begin
        granting = tag_match;
        dropping = ~tag_match;
      end
    end
  end

  assign opening = granting & (parity_state[admit_parity] == FREE);

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_grant <= 1'b0;
      admit_drop <= 1'b0;
    end else begin
      admit_grant <= granting;
      admit_drop <= dropping;
    end
  end

  // distribution to the slices
  logic close_in_flight;
  logic close_parity;
  logic [1:0] clear_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_in_flight <= 1'b0;
      close_parity <= 1'b0;
      clear_in_flight <= '0;
      slice_tick <= 1'b0;
      slice_parity <= 1'b0;
      slice_clear <= '0;
    end else begin
      close_in_flight <= closing;
      close_parity <= tick_parity;
      clear_in_flight <= clearing;
      slice_tick <= close_in_flight;
      slice_parity <= close_parity;
      slice_clear <= clear_in_flight;
    end
  end

  assign parity_open[0] = parity_state[0] == OPEN;
  assign parity_open[1] = parity_state[1] == OPEN;

  assign slice_tick_next = close_in_flight;
  assign slice_clear_next = clear_in_flight;

  // release of closed parities
  // a close still on its way holds the parity, because builders show busy two edges after it.
  // the second edge is held by a local flop, because slice_tick and slice_parity serve the slices
  logic [1:0] release_parity;
  logic [1:0] close_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_held <= '0;
    end else begin
      close_held[0] <= close_in_flight & ~close_parity;
      close_held[1] <= close_in_flight & close_parity;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_release
    logic [LANES-1:0] busy;

    for (genvar r = 0; r < LANES; r++) begin : g_builder
      assign busy[r] = builder_busy[r][p];
    end

    assign release_parity[p] = (parity_state[p] == CLOSED)
      & ~|busy
      & ~(close_in_flight & (close_parity == 1'(p)))
      & ~close_held[p];
  end

  // parity states
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        parity_state[p] <= FREE;
      end else if (closing & (tick_parity == 1'(p))) begin
        parity_state[p] <= CLOSED;
      end else if (clearing[p] | release_parity[p]) begin
        parity_state[p] <= FREE;
      end else if (opening & (admit_parity == 1'(p))) begin
        parity_state[p] <= OPEN;
      end
    end
  end

  // symbol tags, shadows and DU header fields
  // the shadows and header fields are hundreds of flops across the die, so they load an edge
  // after the decision from registered enables, and nothing reads them that soon. the tags
  // load at once, because a tick in the next cycle compares them
  logic [1:0] shadow_load;
  logic [1:0][1:0] header_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_load <= '0;
      header_load <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        shadow_load[p] <= opening & (admit_parity == 1'(p));
        for (int l = 0; l < 2; l++) begin
          header_load[p][l] <= granting & (admit_parity == 1'(p)) & (admit_layer == 1'(l));
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (opening & (admit_parity == 1'(p))) begin
        parity_tag[p] <= admit_symbol;
      end

      if (shadow_load[p]) begin
        shadow_windows[p] <= windows;
        shadow_carrier[p] <= carrier_prbs;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_layer
      always_ff @(posedge clk) begin
        if (header_load[p][l]) begin
          du_headers[p][l] <= admit_header;
        end
      end
    end
  end

  // counter events
  // one tick can clear both parities, and the second loss is counted an edge later
  logic [1:0] lost_owed;
  logic [2:0] lost_pending;

  assign lost_pending = lost_owed + clear_in_flight[0] + clear_in_flight[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_owed <= '0;
      event_lost <= 1'b0;
      event_overrun <= 1'b0;
    end else begin
      event_lost <= lost_pending != 3'd0;
      lost_owed <= lost_pending == 3'd0 ? 2'd0 : 2'(lost_pending - 3'd1);
      event_overrun <= overrun;
    end
  end

endmodule
