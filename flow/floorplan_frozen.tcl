# Written from the floorplan record of yapok_fe at RTL freeze (commit 960fd4c), which
# flow/floorplan.tcl derives with FLOW_FROZEN=derive; numbers rounded to the 1 nm grid.
# Both revisions are laid out on it.

# OUTLINE
set fp_die  {0 0 181.818 227.340}
set fp_core {2.160 2.160 179.658 225.180}

# REGIONS
# West to east, in x only. The strip holds the input port registers; the others
# only size the SRAM columns between them.
set fp_regions {
  strip      {2.160 5.561}
  channel_ab {42.810 54.140}
  middle     {124.890 167.027}
  east       {167.027 179.658}
}

# SRAMS
# Link, column, orientation and lower left corner in um.
set fp_srams {
  {0 a MY 7.560 2.160}
  {3 a MY 7.560 60.480}
  {6 a MY 7.560 118.800}
  {9 a MY 7.560 177.120}
  {1 b R0 56.160 2.160}
  {4 b R0 56.160 88.560}
  {7 b R0 56.160 177.120}
  {2 c MY 89.640 2.160}
  {5 c MY 89.640 88.560}
  {8 c MY 89.640 177.120}
}
