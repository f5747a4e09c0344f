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
- Runs C and D differ only in the lock on the spare cells, yet their cell areas differ by
  99 um2 (0.41 points), more than the 0.06 points by which run C met 47.80%. Both runs
  repeat exactly. The difference comes from one pass of the setup repair at placement that
  run D kept and run C took back, and the later hold repair made up for a quarter of it
  (section "Runs C and D").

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
it lost some at global route: its check skew at FF grew from 27.5 to 34.5 ps, and the ECO
stage's pads on the routed extraction came on top. Run C, with the same clusters of 20
sinks, read 24.4 ps, so the growth came with run D's tree rather than with the cluster size
alone. The SRAMs are clocked 17 to 25 ps ahead of the mean at FF, and 453 of their 1,484
buffered pins still need the cells.

Not changed: the flow's 12 ps hold margin at the tree and global route stages, although 1,515
of route 12's scan cells and 216 of its SRAM cells were there only for it. It covers the
difference between the stages' estimates and the routed extraction, and the ECO stage pads
what misses at zero margin.

Runs C and D
------------

Run C was laid out again from a clone of commit 012fc33 whose ``flow/place.tcl`` lacks the
block that locks the spare cells, with ``make eco-spares THREADS=4`` on an empty build folder.
It gave run C's recorded figures exactly: 47.74% (11,470.0 um2), setup +0.049 ns, hold
+0.012 ns at FF, 41.1 ps at the worst clock pin at TT and 45.41% placed, and the spare check
failed on ``spare_0_8`` again. Run D is the released build at the same four threads
(``eco.def`` ``ebfe6739``, as recorded). Both read the netlist ``c5aa07c1``, and their stage
hashes agree on every input but ``flow/place.tcl``, so the two runs differ by the lock alone.

Their stage logs are the same line for line, run times aside, up to the placement's design
repair and first legalisation. They part in the setup repair of the placement stage
(``repair_timing -setup``), where the netlist and every site are still the same and only the
status of the 780 spare cells differs. Its first sizing pass resized 7,170 cells in run D and
7,169 in run C. The next pass takes out buffers on paths with slack to spare. It ended at a
worst slack of 57.1 ps in run D, where it was kept, and of 56.8 ps in run C, where the repair
took it back and rebuilt 347 cones of logic instead.

====================================  ===============================  ===============================
step                                  run D                            run C
====================================  ===============================  ===============================
placement, design repair              96 buffers, 89 resized           the same
placement, setup repair               1,880 buffers out, 728 in,       none out or in, 7,169
                                      14,091 resized                   resized, 347 cones rebuilt
cell area after placement             10,779.2 um2                     10,909.4 um2 (+130.3)
tree, clock buffers                   1,197                            1,205
tree, port hold chains                2,810 cells                      2,794 cells
tree, design repair                   304 buffers                      289 buffers
tree, hold repair                     1,544 cells                      1,281 cells
cell area after the tree stage        11,295.2 um2                     11,416.3 um2 (+121.1)
global route, hold repair             1,213 cells                      921 cells
cell area after global route          11,368.4 um2                     11,468.9 um2 (+100.4)
ECO stage, design repair and pads     1 buffer, 34 hold cells          5 hold cells
cell area, ECO stage                  11,371.3 um2                     11,470.0 um2 (+98.7)
====================================  ===============================  ===============================

Counts are those of the stage logs. Cell area is that of the standard cells in each stage's
database without taps and fill, and it equals the flow's routed report at the ECO stage.

By kind, run C ends with 524 more buffers (+80.3 um2) and 440 more inverters (+64.7 um2),
548 fewer HB cells (-44.7 um2) and 1.5 um2 less other logic. Most of the extra buffers and
inverters are those that run D's buffer pass took out at placement, where run C took out
none. The largest differences by master, run C less run D at the ECO stage:

===========================  =====  ========
master (RVT unless named)    count  um2
===========================  =====  ========
CKINVDCx20                   +86    +47.7
BUFx12f                      +126   +33.1
INVx1                        +821   +35.9
INVx1, LVT                   -406   -17.8
BUFx2                        +295   +21.5
BUFx4                        +165   +16.8
BUFx16f                      +35    +11.2
BUFx3                        -164   -14.4
INVx4                        -114   -10.0
HB2xp67                      -275   -20.1
HB3xp67                      -211   -18.5
HB4xp67                      -60    -6.1
===========================  =====  ========

``make hold-buffers`` was run on both ECO databases, in the clone for run C and on a copy of run D's database and extraction:

=============================  ==================  ==================
hold cells                     run D               run C
=============================  ==================  ==================
scan data inputs               238 (14.0 um2)      207 (12.2 um2)
port input paths               3,746 (297.8 um2)   3,507 (273.7 um2)
register to register, other    6 (0.4 um2)         25 (1.5 um2)
SRAM input pins                1,593 (101.7 um2)   1,267 (80.2 um2)
total                          5,583 (413.9 um2)   5,006 (367.5 um2)
port check skew at FF          34.5 ps             24.4 ps
=============================  ==================  ==================

From the setup repair on, the two runs are different layouts, with their own trees, and run
C's hold repair needed 577 fewer cells, mostly at the port inputs and the SRAM pins. The 0.41
points are therefore the result of one pass that was kept or taken back on a quarter of a
picosecond, not a spread around a mean. Anything ahead of that repair that moves a slack by
as much can turn it. A change of the spares' sites would reach the repair through the
placement's parasitic estimate, which was not tried. In this pair the spares stood on the
same sites when the runs parted, so it was the lock that the repair saw. The logs do not
show why the lock changed the first sizing pass by one cell. By the end of placement 22 of run C's spare
cells stood up to one row (0.27 um) from their sites in run D, moved by the legalisation of
the repair's cells. Run D meets 47.80% by 0.47 points, about one such swing.
