// CRC-8 (x^8 + x^2 + x + 1) of one cell, checked by folding in its last byte.
module fe_crc8
  import yapok_fe_pkg::*;
(
  input  logic                 clk,
  input  logic                 beat_valid,   // accepted beat in the port register
  input  logic [1:0]           beat_index,
  input  logic [BEAT_BITS-1:0] beat,
  output logic                 crc_ok        // for beat 3, in its own cycle
);

  localparam int BYTES = BEAT_BITS / 8;

  // Bytes from the low end of the beat, each most significant bit first.
  function automatic logic [7:0] crc_bytes(input logic [BEAT_BITS-1:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int k = 0; k < BYTES; k++) begin
      for (int b = 7; b >= 0; b--) begin
        crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[8 * k + b]}} & 8'h07);
      end
    end
    return crc;
  endfunction

  // The CRC is linear, so each result bit is the parity of a fixed set of beat
  // bits. The sets are found here once and built as balanced parity trees.
  typedef logic [7:0][BEAT_BITS-1:0] masks_t;

  function automatic masks_t data_masks();
    masks_t     masks;
    logic [7:0] crc;
    for (int p = 0; p < BEAT_BITS; p++) begin
      crc = crc_bytes(BEAT_BITS'(1) << p);
      for (int j = 0; j < 8; j++) begin
        masks[j][p] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam masks_t MASKS = data_masks();

  logic [7:0]           partial;     // CRC of beats 0 to 2
  logic [BEAT_BITS-1:0] folded;
  logic [7:0]           beat_crc;

  // ONE NETWORK FOR EVERY BEAT
  // With an 8-bit CRC and no reflection the running remainder simply adds to the
  // first byte of the next beat. Beat 3 folds in all 16 bytes, byte 63 included,
  // and a good cell leaves a remainder of zero because there is no initial value
  // or final inversion.
  assign folded = {beat[BEAT_BITS-1:8], beat[7:0] ^ (beat_index == 2'd0 ? 8'h00 : partial)};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_crc[j] = ^(folded & MASKS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index != 2'd3) begin
      partial <= beat_crc;
    end
  end

  assign crc_ok = beat_crc == 8'h00;

endmodule
