# CLOCK TREE
# On the grade's first tree, three leaves of 24 receiver flops (BUFx4, links 4 and 6) read
# 78.8 ps at SS and 61.5 ps at TT once routed, against the 60 ps that sign-off allows at
# clock pins. A tighter sink-slew aim (65 ps) left the tree as it was, since the builder's
# M5 estimate of those leaves was already under it, so the clusters are made smaller.
set clock_cluster_size 20
