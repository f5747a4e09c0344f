// CRC-8 (x^8 + x^2 + x + 1) of one cell, checked against its last byte.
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
  function automatic logic [7:0] crc_bytes(input logic [7:0] seed, input logic [BEAT_BITS-1:0] data, input int count);
    logic [7:0] crc;
    crc = seed;
    for (int k = 0; k < count; k++) begin
      for (int b = 7; b >= 0; b--) begin
        crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[8 * k + b]}} & 8'h07);
      end
    end
    return crc;
  endfunction

  // The CRC is linear, so each result bit is the parity of a fixed set of
  // data and seed bits. The sets are found here once, and the logic is
  // built as balanced parity trees rather than a chain of 128 steps.
  typedef logic [7:0][BEAT_BITS-1:0] data_masks_t;
  typedef logic [7:0][7:0]           seed_masks_t;

  function automatic data_masks_t data_masks(input int count);
    data_masks_t  masks;
    logic [7:0]   crc;
    for (int p = 0; p < BEAT_BITS; p++) begin
      crc = crc_bytes(8'h00, BEAT_BITS'(1) << p, count);
      for (int j = 0; j < 8; j++) begin
        masks[j][p] = crc[j];
      end
    end
    return masks;
  endfunction

  function automatic seed_masks_t seed_masks(input int count);
    seed_masks_t masks;
    logic [7:0]  crc;
    for (int q = 0; q < 8; q++) begin
      crc = crc_bytes(8'(1) << q, '0, count);
      for (int j = 0; j < 8; j++) begin
        masks[j][q] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam data_masks_t FULL_DATA = data_masks(BYTES);
  localparam seed_masks_t FULL_SEED = seed_masks(BYTES);
  localparam data_masks_t LAST_DATA = data_masks(BYTES - 1);
  localparam seed_masks_t LAST_SEED = seed_masks(BYTES - 1);

  logic [7:0] partial;     // bytes of beats 0 to 2
  logic [7:0] seed;
  logic [7:0] beat_crc;
  logic [7:0] final_crc;

  // ACCUMULATE
  assign seed = (beat_index == 2'd0) ? 8'h00 : partial;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_crc[j] = ^(beat & FULL_DATA[j]) ^ ^(seed & FULL_SEED[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index != 2'd3) begin
      partial <= beat_crc;
    end
  end

  // FOLD AND COMPARE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      final_crc[j] = ^(beat & LAST_DATA[j]) ^ ^(partial & LAST_SEED[j]);
    end
  end

  assign crc_ok = final_crc == beat[BEAT_BITS-1 -: 8];

endmodule
