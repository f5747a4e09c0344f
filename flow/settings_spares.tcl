# SPARE CELLS
# The core is cut into equal tiles, as many along each side as spare_tile fits when rounded
# (9 by 11 tiles of 19.72 x 20.27 um), so that no sliver of a tile is left at the top edge.
# A tile gets one group when at least spare_row_share of its area is cell rows. On the
# committed floorplan that is 65 of the 99 tiles: every tile with a quarter of its area in
# rows, the input strip's tiles (47% and 36%) among them. The 34 others lie inside SRAM
# columns and their halos, and their few rows are within a tile of a group.
set spare_tile      20.0      ;# um
set spare_row_share 0.25

# Kind, master and count of each group. The gates are of the smallest drive that repair may
# use, since a metal-only change cannot resize them. The tie-high is a spare constant 1.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  inv   INVx1_ASAP7_75t_R     2
  aoi22 AOI22x1_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R    1
  buf   BUFx2_ASAP7_75t_R     1
  dff   DFFHQNx1_ASAP7_75t_R  1
  tiehi TIEHIx1_ASAP7_75t_R   1
}
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_clock     clk_core  ;# port of the spare flops' clock

# REVISION CELLS
# Bit N of the metal revision is a pair of cells, u_high and u_low, of which exactly one
# drives the read multiplexer. Names are matched after escapes are removed and '/' is read
# as '.', and the index may be written g_bit[N] or g_bit_N_. An empty pattern means that
# the netlist has no revision cells.
set revision_bits    7
set revision_pattern {^u_regs\.u_revision\.g_bit(?:\[|_)(\d+)(?:\]|_)?\.u_(high|low)$}

# TARGETS
# The spares are paid for by fewer hold cells, so the layout holds route 12's utilization.
# With the hold recovery of the route settings, this layout grows by about 1.10 from the
# netlist to the routed database (placement repair 1.05, then 1.057 and 1.051 from placed to
# routed on its first two full runs), where the released flow grows by 1.135, so the
# floorplan band's top is this limit over that growth.
set utilization_limit 0.4780
set area_growth 1.100
