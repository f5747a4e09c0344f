Routes 9 and 10: clock leaves, the shared CRC network and the frozen outline
============================================================================

Both revisions were laid out again from synthesis on the outline of route 7 (die 181.818 x
227.340 um, now fixed in ``flow/settings.tcl``), with three changes since routes 7 and 8:

* RTL (commit ce6a3ab): plain round-robin first-iteration accepts and the ``OUT_ENABLE``
  register (design review R14 and R15). The base netlist grew by 132 cells (58,879).
* RTL (commit 960fd4c): the CRC-8 network of the final revision shared by bit pattern.
* Flow (commit 61a0846): a sink slew limit of 75 ps at SS and clusters of at most 32 sinks
  for the clock tree.

The stages ran with ``make eco`` and ``make eco-crc`` (four threads each, side by side),
route 10 on the floorplan record of route 9.

Clock leaves
------------

Route 7's sign-off failed clock-pin slew at TT on 103 pins (67.4 ps against 60). A query of
the sign-off extraction at TT found them on four leaf buffers (BUFx12f) that drove 46 to 49
registers each in compact receiver rows (3 x 9 um), so the pin load set the edge. The tree
builder's own summary of route 7 gave a worst slew at a register of 116.8 ps at SS, far
above its aim, because nothing limited the leaves but the cluster size of up to 53.

===========================  =============  =============
clock tree, base             route 7        route 9
===========================  =============  =============
leaf buffers (clk_core)      474            926
largest leaf fanout          53             30
worst slew at a register     116.8 ps (SS)  74.8 ps (SS)
insertion, tree estimate     288-332 ps     350-383 ps
clock pins over 55 ps at TT  150            0
===========================  =============  =============

The last row is from the same query of the sign-off extraction (``signoff_final``) of each
route, before the ECO stage. Insertion rose by about 60 ps with the deeper tree, and the
project's clock report of the ECO stage gives these arrivals at the registers:

=========  ======  ======  ========  =======  =======  =========  ===========
clock      corner  sinks   min ps    mean ps  max ps   skew ps    port dev ps
=========  ======  ======  ========  =======  =======  =========  ===========
clk_core   SS      14,199  154.2     180.3    212.5    58.3       28.8
clk_core   FF      14,199  97.9      111.9    129.6    31.7       15.4
clk_reg    SS      83      48.9      49.1     49.4     0.5        0.3
clk_reg    FF      83      30.2      30.4     30.5     0.3        0.2
=========  ======  ======  ========  =======  =======  =========  ===========

The port registers stay within 28.8 ps of the mean arrival, inside the flow's own 30 ps
window and sign-off's 55.5 ps.

CRC network and utilization
---------------------------

The final revision's overhead at synthesis fell from 8.4% to 6.6% of the base's cell area
(552 um2 on 8,381). Routed, it reads 47.53% against the base's 44.54% on the same outline,
under the 48% ceiling, so R7 is closed by this third attempt.

==================  ============  ============  ============  ============
figure              route 7       route 9       route 8       route 10
==================  ============  ============  ============  ============
revision            yapok_fe      yapok_fe      yapok_fe_crc  yapok_fe_crc
cells (eco)         73,111        73,929        80,962        79,075
cell area um2       10,659        10,701        11,632        11,419
utilization         44.37%        44.54%        48.42%        47.53%
setup WNS (flow)    +0.115        +0.100        +0.169        +0.171
hold WNS (flow)     -0.015        -0.011        -0.007        -0.001
==================  ============  ============  ============  ============

Setup is the flow's extraction at SS and hold at FF, both with two corners loaded, which
sign-off reads differently (``runs/signoff-full3.rst``).

Global route
------------

Global routing ended with 4 gcell edges (base) and 16 (final revision) one track over the
adjusted capacity on M6, every one with free tracks, and no edge short of tracks
(``tools/logs/route-9-10.txt``). Routes 7 and 8 ended at zero. The tightest spot is in the east region, by the
crossbar (161.9, 104.9 um in the base). Detailed routing finished without violations in
both revisions.

Two global routes of route 9's tree database were tried beside the sign-off runs, each
from the same ``cts.odb`` in a scratch folder. With the M6 adjustment at 0.15 (others 0.25)
2 edges stayed over, and with 0.2 on every layer 1 edge, both at the same spot. The
router's report of the incremental route after repair names single gcells over the SRAMs
whose horizontal capacity is 2 tracks (at 58.7 and 118.0 um, y 127.1 um), crossed by three
buffered nets. The flow's setting was left at 0.25, and these edges stand as they are in
the routed layouts.
