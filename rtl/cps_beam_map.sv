module cps_beam_map
  import cps_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic clk,
  input logic reset,

  input logic section_arriving,
  input logic section_beam_read,
  input logic section_high_next,
  input logic [7:0] section_beam_address,
  input logic parsed_valid,
  input section_t parsed_section,

  input logic config_pending,
  input logic config_enable,
  input logic config_write,
  input logic [7:0] config_address,
  input logic [LANES_PER_BEAM_MAP*BEAM_ENTRY_BITS-1:0] config_write_data,
  output logic [LANES_PER_BEAM_MAP*BEAM_ENTRY_BITS-1:0] config_read_data,

  output logic bcast_valid,
  output logic bcast_valid_next,
  output section_t bcast_section,
  output logic [LANES*BEAM_ENTRY_BITS-1:0] bcast_beam_row,

  output logic clock_request
);

  localparam int ROW_BITS = LANES_PER_BEAM_MAP * BEAM_ENTRY_BITS;
  localparam int RAMS = (LANES + LANES_PER_BEAM_MAP - 1) / LANES_PER_BEAM_MAP;

  logic [RAMS*ROW_BITS-1:0] read_rows;
  logic [7:0] address;

  // the parser holds off while a configuration access is pending, so the two never meet
  assign address = config_enable ? config_address : section_beam_address;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    // register words reach the first eight RUs only
    if (ram == 0) begin : g_config
      cps_beam_ram u_ram (
        .clk(clk),
        .enable(section_beam_read | config_enable),
        .write(config_enable & config_write),
        .address(address),
        .write_data(config_write_data),
        .read_data(read_rows[ROW_BITS*ram +: ROW_BITS])
      );
    end else begin : g_section
      cps_beam_ram u_ram (
        .clk(clk),
        .enable(section_beam_read),
        .write(1'b0),
        .address(section_beam_address),
        .write_data('0),
        .read_data(read_rows[ROW_BITS*ram +: ROW_BITS])
      );
    end
  end

  assign config_read_data = read_rows[ROW_BITS-1:0];

  // broadcast to the lanes

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= parsed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (parsed_valid) begin
      bcast_section <= parsed_section;
      bcast_beam_row <= read_rows[LANES*BEAM_ENTRY_BITS-1:0];
    end
  end

  assign bcast_valid_next = parsed_valid;

  // the row read at A+2 is asked for while its beat sits in the input register, and a high
  // section's row in the cycle before its read, since its low slot may be empty
  assign clock_request = section_arriving | section_high_next | section_beam_read | parsed_valid | bcast_valid
                       | config_pending;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(section_beam_read && config_enable));
    end
  end

endmodule
