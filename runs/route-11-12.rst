Routes 11 and 12: global-route overflow, third attempt
======================================================

Routes 9 and 10 ended global routing with 4 (base) and 16 (final revision) gcell edges one
track over the adjusted capacity, and two trials of the router's layer adjustments had
left 1 and 2. This attempt changes the placement at the cause and leaves the router's
capacity figures alone (adjustment 0.25 on every layer).

Cause
-----

A global route of route 9's ``grt.odb`` with the congestion report, followed by a query
of the cells within 2.5 um of each reported edge, gave two kinds of edge:

* East of the middle region (x 139 to 164 um, y 84 to 121 um), 80 to 113 cells of
  ``u_tx`` around each edge. The nets through them are the crossbar's broadcast inputs:
  each carries one bit of one link's read data to the same bit's output mux (OA332) in all
  ten ``u_tx`` units. Synthesis keeps the ten muxes of a bit together, so the crossbar is
  placed as 128 bit slices of ten muxes and ten inputs, packed at 300 to 380 cells per
  100 um2 between y 70 and 150 um. The tightest 2.3 um window was at 103% of what
  detailed routing can fill.
* At the SRAM columns, single gcells with 1 to 6 tracks of horizontal capacity, crossed by
  the input buses of links 2, 5 and 8 on their way from the west strip to receivers in the
  middle region (over columns a, b and c on M6), or at the pin edge of column b, where the
  read-data pins of SRAM 7 meet those buses.

::

   violation type: Vertical congestion
     comment: capacity:27 usage:28 congestion:1
     bbox = (160.7400, 106.0200) - (161.3100, 106.5900)
   BOX 160.74 106.02 161.31 106.59 cell_area 12.0 (window 31.0) u_tx 85 BUFx3 3 INVx1 1
   NET net6662: rebuffer6662/Y @(158.2,98.3) g_link[9].u_tx._1011_/A3 (OA332x1) @(159.1,143.6)
                g_link[8].u_tx._1035_/A3 (OA332x1) @(159.2,143.9) g_link[7].u_tx._1037_ ...

Trials
------

Each trial ran the base from synthesis to global route in a scratch work tree (four
threads), the edges and the tightest window being the router's figures after the
incremental route that ends the stage. Setup is the stage's last estimate at SS.

========================================  ======  ==========  ======  ==========  ========  ========
placement                                 base    tightest    final   tightest    setup     setup
                                          edges               edges               base ps   final ps
========================================  ======  ==========  ======  ==========  ========  ========
routes 9 and 10 (density 0.60)            4       103%        16      104%        +29.6     +47.9
padding 1 site, ``u_tx`` and ``u_xbar``   5       102%        n/a     n/a         +118.1    n/a
padding 2 sites                           14      105%        n/a     n/a         +78.5     n/a
``-routability_driven``                   4       103%        n/a     n/a         +29.6     n/a
density 0.52                              6       98%         11      99%         +69.9     +44.2
swelling at 0.9, density 0.60             6       98%         n/a     n/a         +53.3     n/a
swelling at 0.9, density 0.52             3       97%         12      96%         +108.6    +23.7
========================================  ======  ==========  ======  ==========  ========  ========

Padding the 9,905 crossbar and transmit cells spread the slices but stretched their
shared input nets, so the count rose with the padding. The placer's routability mode at
its default aim (1.0) changed nothing, since its own estimate stayed under the aim. With
an aim of 0.9 it swelled the crossbar cells in three rounds (top 1% of its estimate from
1.46 to 1.27 of the aim), and a target density of 0.52 gave the swollen cells room. That
last setting is the one adopted (commit 9cbf3e7): it removes every window over 100% in
both revisions and lowers both counts.

What remained was at the SRAM columns, as a global route of the adopted ``grt.odb`` with
the congestion report showed: in the final revision six single gcells at the pin edge of
column b (x 55.9 um, y 180 to 188 um) and one at the pin edge of column c (x 122.6 um),
each one track over, next to ``u_rdctl`` and ``u_rx`` cells and hold buffers. Their cause
is where the floorplan puts the links: the receivers of links 2, 5 and 8 sit east of three
SRAM columns that their input buses must cross on M6 alone. Moving them needs another
link-to-column assignment or pin order, which the frozen floorplan rules out.

Later changes
-------------

Three changes followed before routes 11 and 12, each for its own reason, and each moved the
count again:

* ``CELLS_PER_LINK`` 26 (commit 769d766), for slot-use margin (``model-slot-use.rst``).
* Clusters of at most 24 clock sinks (commit 1211eec). On the spread placement, clusters of
  32 gave the base 601 leaf buffers, 124 ps at a register (SS) and port registers 46 ps from
  the mean arrival, outside the flow's 30 ps window.
* SRAMs clocked one tree level ahead of the registers (commit ac43c08). With clusters of 24
  the final revision had reached 48.17% at the final stage, mostly in about 3,500 hold
  cells on the SRAM inputs. The earlier SRAM clock brought it to 47.79%.

A global route of route 11's ``grt.odb`` with the congestion report puts every remaining
edge at an SRAM pin edge, one track over a capacity of 4 to 6: four at the east edge of
column c (x 122.0 to 123.1 um, y 119 to 126 um) and one at the west edge of column b (x
55.9 um, y 122.0 um), among hold cells and ``u_buf`` cells. Each such gcell row carries up to
three of the SRAM's M4 pins as well as the wires that pass, so no placement beside the
halo can take their demand away.

Routed
------

Routes 11 and 12 are the clean build of commit ac43c08 (``make synth synth-crc``, then
``make eco`` and ``make eco-crc`` side by side, four threads each, 17 minutes in all). Both
detail-route without violations. At the final stage, before the ECO:

==================  ============  ============  ============  ============
figure              route 9       route 11      route 10      route 12
==================  ============  ============  ============  ============
revision            yapok_fe      yapok_fe      yapok_fe_crc  yapok_fe_crc
CELLS_PER_LINK      24            26            24            26
cells (final)       73,912        73,830        79,034        79,940
cell area um2       10,699.8      10,644.7      11,416.0      11,482.4
utilization         44.54%        44.31%        47.52%        47.79%
setup WNS (flow)    +0.100        +0.166        +0.171        +0.172
overflow edges      4             9             16            6
tightest window     103%          96%           104%          99%
==================  ============  ============  ============  ============

Not reached: zero edges, as the plan asks before detailed routing. The final revision has
ten fewer edges than route 10, and no 2.3 um window is over 100% in either revision, but the
base has five more edges than route 9, all at SRAM pin edges. The target stays open in the
README with these figures.
