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
  // bits, found here once from the bit-serial definition.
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

  // Each half of the result gives every beat bit a 4-bit pattern, the result
  // bits of that half that it enters. Bits of one pattern are added first, and
  // each result bit is then the parity of the eight pattern sums that contain
  // it. This takes about half the gates of eight separate parity trees.
  typedef logic [1:0][15:1][BEAT_BITS-1:0] groups_t;

  function automatic groups_t pattern_groups();
    groups_t    groups;
    logic [3:0] pattern;
    groups = '0;
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < BEAT_BITS; p++) begin
        pattern = {MASKS[4 * h + 3][p], MASKS[4 * h + 2][p], MASKS[4 * h + 1][p], MASKS[4 * h][p]};
        if (pattern != 4'd0) begin
          groups[h][pattern][p] = 1'b1;
        end
      end
    end
    return groups;
  endfunction

  localparam groups_t GROUPS = pattern_groups();

  logic [7:0]           partial;     // CRC of beats 0 to 2
  logic [BEAT_BITS-1:0] folded;
  logic [1:0][15:1]     group_sum;
  logic [7:0]           beat_crc;

  // ONE NETWORK FOR EVERY BEAT
  // With an 8-bit CRC and no reflection the running remainder simply adds to the
  // first byte of the next beat. Beat 3 folds in all 16 bytes, byte 63 included,
  // and a good cell leaves a remainder of zero because there is no initial value
  // or final inversion.
  assign folded = {beat[BEAT_BITS-1:8], beat[7:0] ^ (beat_index == 2'd0 ? 8'h00 : partial)};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int v = 1; v < 16; v++) begin
        group_sum[h][v] = ^(folded & GROUPS[h][v]);
      end
      for (int b = 0; b < 4; b++) begin
        beat_crc[4 * h + b] = 1'b0;
        for (int v = 1; v < 16; v++) begin
          if (v[b]) begin
            beat_crc[4 * h + b] ^= group_sum[h][v];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index != 2'd3) begin
      partial <= beat_crc;
    end
  end

  assign crc_ok = beat_crc == 8'h00;

endmodule
