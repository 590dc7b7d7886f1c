module cps_ingress
  import cps_pkg::*;
(
  input logic clk,
  input logic gated_clk,
  input logic reset_early,
  input logic reset,

  input logic [BEAT_BITS-1:0] in_tdata,
  input logic [KEEP_BITS-1:0] in_tkeep,
  input logic in_tlast,
  input logic in_tvalid,
  output logic in_tready,

  output logic head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic head_last,
  input logic head_pop,
  output logic bypass_valid,
  output logic [BEAT_BITS-1:0] bypass_data,
  output logic [1:0] bypass_keep,

  input logic parser_sections,
  input logic parser_dropping,
  input logic parser_beats,
  input logic parser_high_slot,

  output logic section_arriving,
  output logic event_resync,
  output logic clock_request
);

  typedef enum logic [2:0] {
    MODE_DISCARD,
    MODE_HEADER,
    MODE_FREE,
    MODE_HOLD,
    MODE_SECTION
  } mode_t;

  mode_t mode_q;
  mode_t mode_d;
  logic ready_q;
  logic ready_d;
  logic accept;
  logic accept_cplane;
  logic queue_empty;
  logic fifo_room;

  logic [BEAT_BITS-1:0] input_data_q;
  logic [1:0] input_keep_q;
  logic input_last_q;
  logic input_push_q;
  logic input_section_q;
  logic resync_q;

  logic bypass_valid_q;
  logic bypass_select_q;
  logic [BEAT_BITS-1:0] bypass_data_q;
  logic [1:0] bypass_keep_q;
  logic bypass_last_q;
  logic bypass_pop;
  logic to_bypass;
  logic to_fifo;

  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic [7:0] fifo_count_q;
  logic fifo_empty_q;
  logic fifo_head_valid_q;
  logic [FIFO_DEPTH-1:0] fifo_last_q;
  logic fifo_head_last_q;
  logic fifo_pop;
  logic fifo_read;
  logic [6:0] read_address;
  logic [7:0] fifo_remaining;
  logic [BEAT_BITS-1:0] fifo_read_data;

  // input register and in_tready, free clock

  assign in_tready = ready_q & ~reset_early;
  assign accept = in_tvalid & in_tready;
  assign accept_cplane = in_tdata[15:8] == MSG_REAL_TIME_CONTROL;
  assign queue_empty = ~input_push_q & ~bypass_valid_q & fifo_empty_q;

  // up to two beats are already on their way into the fifo
  assign fifo_room = fifo_count_q <= 8'(FIFO_DEPTH - 3);

  // the parser decides a c-plane header with nothing queued behind it, so its
  // answer is about the message now arriving at the input
  always_comb begin
    mode_d = mode_q;
    case (mode_q)
      MODE_HEADER: begin
        if (accept && !in_tlast) begin
          mode_d = accept_cplane ? MODE_HOLD : MODE_FREE;
        end
      end
      MODE_HOLD: begin
        if (queue_empty && parser_sections) begin
          mode_d = MODE_SECTION;
        end else if (queue_empty && parser_dropping) begin
          mode_d = MODE_FREE;
        end
      end
      MODE_SECTION: begin
        if (accept && in_tlast) begin
          mode_d = MODE_HEADER;
        end else if (parser_dropping) begin
          mode_d = MODE_FREE;
        end
      end
      default: begin
        if (accept && in_tlast) begin
          mode_d = MODE_HEADER;
        end
      end
    endcase
  end

  // a section beat enters the bypass at the edge after acceptance and holds it
  // for two edges, so section beats are taken at most every other edge
  always_comb begin
    case (mode_d)
      MODE_DISCARD: ready_d = 1'b1;
      MODE_HOLD: ready_d = 1'b0;
      MODE_SECTION: ready_d = ~accept;
      default: ready_d = fifo_room;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_q <= MODE_DISCARD;
      ready_q <= 1'b0;
    end else begin
      mode_q <= mode_d;
      ready_q <= ready_d;
    end
  end

  // the input register loads in every cycle, because a beat moves on at the next edge, and
  // so in_tvalid reaches no data enable
  always_ff @(posedge clk) begin
    input_data_q <= in_tdata;
    input_keep_q <= {in_tkeep[8], in_tkeep[0]};
    input_last_q <= in_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_push_q <= 1'b0;
      input_section_q <= 1'b0;
      resync_q <= 1'b0;
    end else begin
      input_push_q <= accept && mode_q != MODE_DISCARD;
      input_section_q <= accept && mode_q == MODE_SECTION;
      resync_q <= accept && mode_q == MODE_DISCARD && in_tlast;
    end
  end

  assign section_arriving = input_section_q;
  assign event_resync = resync_q;

  // bypass register
  // a beat enters the bypass when it is empty or when the parser is on the high section, which
  // always pops, and any other beat goes to the fifo. section beats come every other cycle and
  // always find one of the two, so the enable never waits for the section decode
  assign bypass_pop = head_pop & bypass_valid_q;
  assign to_bypass = input_push_q & (~bypass_valid_q | parser_high_slot) & fifo_empty_q;
  assign to_fifo = input_push_q & ~to_bypass;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bypass_valid_q <= 1'b0;
    end else if (to_bypass) begin
      bypass_valid_q <= 1'b1;
    end else if (bypass_pop) begin
      bypass_valid_q <= 1'b0;
    end
  end

  // bypass_select copies bypass_valid without reset and steers the head data
  always_ff @(posedge gated_clk) begin
    bypass_select_q <= to_bypass | (bypass_valid_q & ~bypass_pop);
    if (to_bypass) begin
      bypass_data_q <= input_data_q;
      bypass_keep_q <= input_keep_q;
      bypass_last_q <= input_last_q;
    end
  end

  // fifo, with the head word kept in the read register of the macros
  // in the states that take whole beats the parser pops any head, which keeps the fifo pop
  // off the section decode
  assign fifo_pop = parser_beats & fifo_head_valid_q & ~bypass_valid_q;
  assign fifo_remaining = fifo_count_q - {7'd0, fifo_pop};
  assign fifo_read = fifo_pop ? fifo_count_q > 8'd1 : ~fifo_head_valid_q & ~fifo_empty_q;
  assign read_address = fifo_pop ? read_pointer_q + 7'd1 : read_pointer_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer_q <= 7'd0;
      read_pointer_q <= 7'd0;
      fifo_count_q <= 8'd0;
      fifo_empty_q <= 1'b1;
      fifo_head_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {6'd0, to_fifo};
      read_pointer_q <= read_address;
      fifo_count_q <= fifo_remaining + {7'd0, to_fifo};
      fifo_empty_q <= (fifo_remaining == 8'd0) & ~to_fifo;
      fifo_head_valid_q <= fifo_read | (fifo_head_valid_q & ~fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (to_fifo) begin
      fifo_last_q[write_pointer_q] <= input_last_q;
    end
  end

  // the last flag of the head word is read into a register with the macros, so the parser
  // never waits on a 128-way select
  logic last_at_pointer;
  logic last_after_pointer;

  assign last_at_pointer = fifo_last_q[read_pointer_q];
  assign last_after_pointer = fifo_last_q[read_pointer_q + 7'd1];

  always_ff @(posedge gated_clk) begin
    if (fifo_read) begin
      fifo_head_last_q <= fifo_pop ? last_after_pointer : last_at_pointer;
    end
  end

  cps_fifo_ram u_fifo_low (
    .clk(gated_clk),
    .write(to_fifo),
    .write_address(write_pointer_q),
    .write_data(input_data_q[63:0]),
    .read(fifo_read),
    .read_address(read_address),
    .read_data(fifo_read_data[63:0])
  );

  cps_fifo_ram u_fifo_high (
    .clk(gated_clk),
    .write(to_fifo),
    .write_address(write_pointer_q),
    .write_data(input_data_q[127:64]),
    .read(fifo_read),
    .read_address(read_address),
    .read_data(fifo_read_data[127:64])
  );

  // head of the queue for the parser

  assign head_valid = bypass_valid_q | fifo_head_valid_q;
  assign head_data = bypass_select_q ? bypass_data_q : fifo_read_data;
  assign head_last = bypass_select_q ? bypass_last_q : fifo_head_last_q;
  assign bypass_valid = bypass_valid_q;
  assign bypass_data = bypass_data_q;
  assign bypass_keep = bypass_keep_q;

  assign clock_request = (accept && mode_q != MODE_DISCARD) | input_push_q | bypass_valid_q | ~fifo_empty_q;

  // section beats never queue behind anything, or they would miss the store budget
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(input_section_q && !to_bypass));
      assert (!(to_fifo && fifo_count_q == 8'(FIFO_DEPTH)));
      assert ((head_pop & ~bypass_valid_q) == fifo_pop);
      assert (!(parser_high_slot && bypass_valid_q && !head_pop));
    end
  end

endmodule
