Hold-buffer recovery for the spare cells
=========================================

Release 1.3 adds spare cells and revision cells to the final revision and must stay at route
12's 47.80%, so the spares are paid for by fewer hold cells. The causes come from the classes
of ``runs/hold-buffers.rst``. Each attempt below attacks one of them and was judged at global
route, on release 1.1's netlist (``build/crc_preset``) laid out anew on the committed
floorplan with the released settings up to placement (``exp0``, placement shared by every
attempt). Hold cells are counted by ``make hold-buffers HOLD_BUFFERS_STAGE=grt`` on the global
route's estimate, and utilization by ``flow/report_targets.tcl`` on ``grt.odb``. The hold
uncertainty, the FF corner, the 5% derates and the port budgets were never changed, and no
hold exception was added. The attempts ran at commits after 6cdb86a with scratch settings
files that were not committed; the settings kept are in ``flow/settings_route_spares.tcl``.

Attempts
--------

=====================  =====  ========  =========  ========  ========  ======  =======  ========
run (grt)              scan   ports     SRAM       all hold  hold um2  util %  setup    hold
=====================  =====  ========  =========  ========  ========  ======  =======  ========
exp0 released          1,700  2,712     2,694      7,113     587.6     47.54   +105 ps  +12.0 ps
exp1 chains by leaf    191    2,719     2,733      5,666     501.4     47.18   +39 ps   +12.3 ps
exp2 + port steps      190    3,233     2,738      6,165     487.0     47.36   +32 ps   +12.2 ps
exp3 + SRAM feed       193    3,311     4,613      8,133     698.8     48.20   +26 ps   +12.4 ps
exp4 chains + lead 2   199    2,717     1,905      4,826     409.9     47.04   +57 ps   +12.5 ps
exp5 all three kept    182    3,168     1,881      5,239     388.2     47.03   +27 ps   +12.3 ps
=====================  =====  ========  =========  ========  ========  ======  =======  ========

Setup and hold are the flow's worst slacks at global route. Register-to-register and other
endpoints held 2 to 21 cells in every run. Utilization between runs of the same settings
moves by about 0.2 points with the setup repair, so the hold-cell area is the figure that
each attempt is judged by.

1. Chain order against the clock leaves (``scan_order_by_leaf``). The chains were stitched at
   global placement, before the tree, and half of their links joined flops on different leaf
   buffers, where about 15 ps of derates on the unshared clock paths need a hold cell. After
   the tree, ``flow/scan_restitch.tcl`` traces each chain from its port and orders its flops
   leaf by leaf, taking the leaves in the order of their flops along the stitched chain. Each
   chain keeps its flops, its ends and its length, and no chain ends on a synchroniser's
   first stage. Links across leaves fell from 7,273 to 1,440, and scan hold cells from 1,700
   to 191 (101.4 to 11.2 um2).
2. The port chains' cell choice (``port_hold_steps``). The tree stage put a second HB4 in front
   of almost every input register, which the first left about 16 ps short at FF, and the
   second gave 38 ps. Each round now takes the smallest hold cell whose FF delay covers what
   the pin still lacks. The port class fell from 276.5 to 263.5 um2, for 514 more cells.
3. The SRAMs' place on the tree. (a) Feeding each SRAM's buffer beside the leaf that clocks
   most of its write-data registers, so that the two clock paths part at their last stage,
   failed: those registers spread over three leaves of 24, the chosen leaf lay up to 125 um
   away, and the SRAMs came 26 ps late at FF. SRAM hold cells rose from 2,694 to 4,613, so the
   setting was dropped and its code removed. (b) Feeding the SRAMs two levels above the
   nearest leaf (``sram_clock_lead 2``, released 1) clocks them 14 to 34 ps ahead of the mean
   at FF. The macro's 50 ps input hold then needs less delay, and SRAM hold cells fell from
   2,733 to 1,905 (212.4 to 121.7 um2). Setup to the SRAM inputs stays positive, and the read
   path from the SRAMs gains the same time.

All three kept together (``exp5``) give 388.2 um2 of hold cells against 587.6 um2, 199 um2 or
0.83 points of the core less SRAMs, against the 0.3 points that the spares take.

Full runs
---------

The spares configuration was then laid out in full (``make eco-spares``) from its own netlist,
the copy's release 1.1 RTL with the revision cells, with spares at placement and the three
settings above. Four runs were made. Each later run changed what the one before showed to
be wrong, and only the last one is kept.

=====  ====================================================  ========  =======  =======  ===========  ==========
run    change                                                util %    setup    hold FF  clock TT     checks
=====  ====================================================  ========  =======  =======  ===========  ==========
A      56 groups of xp cells, clusters of 24                 47.30     +0.044   +0.013   44.6 ps      not run
B      65 groups of x1 cells and a tie-high (review R17-19)  47.49     +0.032   +0.013   62.9 ps      clock failed
C      clusters of 20 sinks                                  47.74     +0.049   +0.012   41.1 ps      spares, band failed
D      spares locked once legalised, band growth 1.10        47.33     +0.055   +0.013   39.4 ps      all pass
=====  ====================================================  ========  =======  =======  ===========  ==========

Utilization, setup (SS) and hold (FF) are the flow's routed report of the ECO stage, and the
clock column is the worst register clock pin at TT in the flow's clock report.

- Run B failed the flow's clock report: one leaf of 24 receiver flops driven by a BUFx4 read
  62.9 ps at TT, against sign-off's 60 ps, as the 1 GHz grade's first tree had. Clusters of
  20 sinks, the grade's fix, gave 41.1 ps in run C.
- Run C failed the spare check: at the tree stage the port hold chains, which spill out of
  the dissolved input strip, pushed group ``spare_0_8`` up to 12 um, partly out of its tile.
  Spare cells are now locked once placement has legalised them. Its placed utilization,
  45.41%, was also over the floorplan band's top of 45.22%, which used run A's growth from
  placed to routed (1.057). Run C grew by 1.051, so the band now takes 1.05 x 1.05.
- Runs C and D differ only in where the spares sit, yet their cell areas differ by 99 um2
  (0.41 points), in buffers and inverters of timing repair. That is the noise of a run, and
  it is larger than the 0.06 points by which run C met 47.80%.

Run D against route 12, both as counted by ``make hold-buffers`` on ``eco.odb``:

=============================  ==================  ==================
hold cells                     route 12            release 1.3 (D)
=============================  ==================  ==================
scan data inputs               2,686 (158.8 um2)   238 (14.0 um2)
port input paths               2,711 (274.6 um2)   3,746 (297.8 um2)
register to register, other    56 (3.3 um2)        6 (0.4 um2)
SRAM input pins                2,828 (220.4 um2)   1,593 (101.7 um2)
total                          8,281 (656.9 um2)   5,583 (413.9 um2)
=============================  ==================  ==================

Links across clock leaves fell from 7,269 to 1,280 of the 14,499 scan links, and only one
link on a shared leaf has a hold cell. The port class gained area against route 12 although
it lost some at global route: its check skew at FF grew from 27.5 to 34.5 ps with the smaller
clusters, and the ECO stage's pads on the routed extraction came on top. The SRAMs are
clocked 17 to 25 ps ahead of the mean at FF, and 453 of their 1,484 buffered pins still need
the cells.

Not changed: the flow's 12 ps hold margin at the tree and global route stages, although 1,515
of route 12's scan cells and 216 of its SRAM cells were there only for it. It covers the
difference between the stages' estimates and the routed extraction, and the ECO stage pads
what misses at zero margin.
