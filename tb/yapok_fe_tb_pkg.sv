`timescale 1ns/1ps

package yapok_fe_tb_pkg;

  localparam int LINKS     = 10;
  localparam int BEAT_BITS = 128;
  localparam int CELL_BITS = 512;

  // REGISTER MAP
  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] LINK_ENABLE       = 12'h001;
  localparam logic [11:0] OUT_ENABLE        = 12'h002;
  localparam logic [11:0] OUT_CREDIT_LIMIT  = 12'h010;
  localparam logic [11:0] OUT_IN_FLIGHT     = 12'h020;
  localparam logic [11:0] IN_HELD           = 12'h030;
  localparam logic [11:0] IN_ERROR_CAUSE    = 12'h040;
  localparam logic [11:0] IN_CELLS          = 12'h100;
  localparam logic [11:0] IN_ERRORS         = 12'h110;
  localparam logic [11:0] IN_DISCARDS       = 12'h120;
  localparam logic [11:0] IN_CRC_ERRORS     = 12'h130;
  localparam logic [11:0] OUT_CELLS         = 12'h200;
  localparam logic [11:0] OUT_CREDIT_ERRORS = 12'h210;

  localparam logic [15:0] ID_MAGIC = 16'h5946;

  // IN_ERROR_CAUSE BITS
  localparam int CAUSE_BAD_DEST  = 0;
  localparam int CAUSE_CUT_SHORT = 1;
  localparam int CAUSE_STRAY     = 2;
  localparam int CAUSE_NO_BUFFER = 3;

  // What the scoreboard expects of a cell at its output: it must arrive, it may arrive
  // (caught by a reset or a link disable), or it must not arrive.
  typedef enum logic [1:0] {DELIVER, EITHER, DROP} fate_t;

  typedef struct packed {
    int          dest;        // byte 0, 0 to 15
    int          tag;
    int          gap0;        // idle cycles after beat 0
    int          gap1;
    int          gap2;
    int          beats;       // 4 for a whole cell
    bit          sop;         // 0 for a stray beat
    longint      at;          // cycle of beat 0, or -1 for as soon as a credit is held
    bit          use_credit;
    bit          bad_crc;
    fate_t       fate;
  } cell_t;

  typedef struct packed {
    int                   tag;
    fate_t                fate;
    logic [CELL_BITS-1:0] data;
    longint               first;  // cycle of beat 0 on the im_ pins
    longint               last;   // cycle of beat 3 on the im_ pins
  } flow_entry_t;

  function automatic int gap_after(cell_t item, int beat);
    case (beat)
      0:       return item.gap0;
      1:       return item.gap1;
      default: return item.gap2;
    endcase
  endfunction

  // CELL PAYLOAD
  function automatic logic [7:0] crc8_step(logic [7:0] crc, logic [7:0] data);
    crc = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_payload(int link, int dest, int tag, bit crc_revision,
                                                          bit bad_crc);
    logic [CELL_BITS-1:0] data;
    logic [7:0] crc;
    logic [7:0] byte_value;

    data = '0;
    crc = 8'h00;
    for (int k = 0; k < 63; k++) begin
      case (k)
        0:       byte_value = 8'(dest & 15);
        1:       byte_value = 8'(tag);
        2:       byte_value = 8'(tag >> 8);
        3:       byte_value = 8'(link);
        default: byte_value = 8'(tag + 7 * k + 31 * link);
      endcase
      data[8*k +: 8] = byte_value;
      crc = crc8_step(crc, byte_value);
    end

    // A cell with a bad CRC carries the inverted CRC in byte 63 in both revisions, so that
    // the base revision can be shown to pass the same cell unchanged.
    if (bad_crc)
      data[8*63 +: 8] = ~crc;
    else if (crc_revision)
      data[8*63 +: 8] = crc;
    else
      data[8*63 +: 8] = 8'(tag + 7 * 63 + 31 * link);
    return data;
  endfunction

endpackage
