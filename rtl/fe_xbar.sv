// Crossbar from the ten read beat registers to the ten output links.
module fe_xbar
  import yapok_fe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [LINKS-1:0]                    grant_valid,
  input  logic [LINKS-1:0][LINK_BITS-1:0]     grant_src,
  input  logic [LINKS-1:0][BEAT_BITS-1:0]     beat,
  output logic [LINKS-1:0][BEAT_BITS-1:0]     data,
  output logic [LINKS-1:0]                    valid,
  output logic [LINKS-1:0]                    sop
);

  // Each copy of a select drives the legs of one slice of the beat.
  localparam int SLICE_BITS = 32;
  localparam int SLICES = BEAT_BITS / SLICE_BITS;

  // SLOT PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The match is staged at 4S+5 and moves to the select registers for
  // beat 0 at 4S+8. The selects then hold for the four beats, because the
  // next match arrives while beats 2 and 3 are still crossing.
  for (genvar o = 0; o < LINKS; o++) begin : g_out
    logic                         stage_clk;
    logic                         select_clk;
    logic [LINKS-1:0]             grant_onehot;
    logic                         stage_valid;
    logic [LINKS-1:0]             stage_select;
    logic                         select_valid;
    logic [SLICES-1:0][LINKS-1:0] select;        // one copy a slice
    logic                         first;

    always_comb begin
      grant_onehot = '0;
      for (int i = 0; i < LINKS; i++) begin
        if (grant_src[o] == LINK_BITS'(i)) begin
          grant_onehot[i] = grant_valid[o];
        end
      end
    end

    // STAGING
    fe_clkgate u_stage_gate (
      .clk         (clk),
      .enable      (rst | (phase == 2'd0 & (grant_valid[o] | stage_valid))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
        stage_select <= '0;
      end else begin
        stage_valid <= grant_valid[o];
        stage_select <= grant_onehot;
      end
    end

    // SELECTS
    fe_clkgate u_select_gate (
      .clk         (clk),
      .enable      (rst | (phase == 2'd3 & (stage_valid | select_valid))),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (rst) begin
        select_valid <= 1'b0;
        select <= '0;
      end else begin
        select_valid <= stage_valid;
        select <= {SLICES{stage_select}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first <= 1'b0;
      end else begin
        first <= phase == 2'd3 & stage_valid;
      end
    end

    assign valid[o] = select_valid;
    assign sop[o] = first;

    // LEG ENABLES
    // The selects clear at the same edge as om_valid, so in the first cycle of a core reset
    // they would still pass a beat to the port register. The reset masks them for that cycle.
    logic [SLICES-1:0][LINKS-1:0] leg_enable;

    assign leg_enable = select & {(SLICES * LINKS){~rst}};

    // AND-OR
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [SLICE_BITS-1:0] slice;

      always_comb begin
        slice = '0;
        for (int i = 0; i < LINKS; i++) begin
          slice |= beat[i][s*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{leg_enable[s][i]}};
        end
      end

      assign data[o][s*SLICE_BITS +: SLICE_BITS] = slice;
    end
  end

endmodule
