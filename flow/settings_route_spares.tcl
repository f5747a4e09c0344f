# SCAN
# Route 12 had 2,686 hold cells on scan links, every one of them between flops on different
# leaf buffers, where the derates on the unshared clock paths come to about 15 ps.
set scan_order_by_leaf 1

# PORT INPUT HOLD
# One HB4 leaves most input pins about 16 ps short at FF, where a second HB4 gives 38 ps.
# Cells with their delay at FF (10 ps input slew, 2.9 fF), smallest first.
set port_hold_steps {
  HB1xp67_ASAP7_75t_R 14.8
  HB2xp67_ASAP7_75t_R 21.7
  HB3xp67_ASAP7_75t_R 29.4
  HB4xp67_ASAP7_75t_R 37.8
}

# SRAM CLOCK
# Route 12's SRAM inputs carried 2,828 hold cells for the macro's 50 ps hold and about 13 ps
# of derates, with the SRAMs clocked no earlier than their write-data registers. Fed two
# levels above the nearest leaf, they are clocked 14 to 43 ps ahead of the mean at FF.
set sram_clock_lead 2

# CLOCK TREE
# On this variant's first full run one leaf of 24 receiver flops (BUFx4, links 6 and 7) read
# 62.9 ps at TT, over sign-off's 60 ps at clock pins, as on the 1 GHz grade's first tree, so
# the clusters are made smaller in the same way.
set clock_cluster_size 20
