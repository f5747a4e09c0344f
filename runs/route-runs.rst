Route runs
==========

Setup is read at SS and hold at FF and SS, with the functional SDC, propagated clocks
and the port budgets taken from the mean clock arrival. The tree stage reads placement
estimates, the global-route stage estimates from the routes, and the final stage an
extraction of the routed wires with the platform's rules. Overflow is that left by the
global route against the real track count. The DRC count is the router's own markers
after detailed routing. Area is standard-cell area (no taps or fill), with utilization
over the core less the SRAMs.

==============================  ============  ========  =======  ============  ==========  =====  =======================
run                             stage         WNS ns    TNS ns   hold ns       overflow    DRC    area um2 (utilization)
==============================  ============  ========  =======  ============  ==========  =====  =======================
1 yapok_fe, placement again     placement     +0.099    0        not run       1 track     n/a    9,861 (41.65%)
2 yapok_fe, LVT tree            clock tree    +0.057    0        -0.099        n/a         n/a    not read
3 yapok_fe, SLVT, port chains   clock tree    +0.068    0        +0.012        n/a         n/a    not read
3                               global route  +0.051    0        +0.012        0           n/a    not read
3                               route         n/a       n/a      n/a           n/a         12     n/a
4 yapok_fe, SRAM gap 0.2 um     placement     +0.087    0        not run       9 tracks    n/a    9,861 (41.65%)
4                               global route  +0.039    0        +0.012        0           n/a    not read
4                               route         n/a       n/a      n/a           n/a         0      n/a
4                               final         +0.183    0        -0.013 (FF)   0           0      10,673 (45.08%)
4                               sign-off      pass      0        pass          n/a         n/a    n/a
5 yapok_fe_crc, base floorplan  placement     +0.138    0        not run       4 tracks    n/a    10,759 (45.44%)
5                               clock tree    +0.049    0        +0.012        n/a         n/a    not read
5                               global route  +0.054    0        +0.012        0           n/a    not read
5                               route         n/a       n/a      n/a           n/a         0      n/a
5                               final         +0.180    0        -0.014 (FF)   0           0      11,639 (49.16%)
5                               eco           +0.180    0        -0.014 (FF)   0           0      11,640 (49.16%)
5                               sign-off      pass      0        pass          n/a         n/a    n/a
==============================  ============  ========  =======  ============  ==========  =====  =======================

Run 1 is ``make place`` on the netlist with CELLS_PER_LINK at 24 and the later timing
fixes. Run 4 differs from run 3 only in the gap between the SRAM columns b and c, which
moves the SRAM column c and the middle region east by 0.2 um. The sign-off row is the
timing run of ``signoff run --only slack,electrical,clocks`` on the run 4 layout
(``signoff-route-timing.rst``).

``make final`` from a placed database takes about 6 minutes on four threads: the tree
and its repairs 50 s, the global route and its repairs 30 s, detailed routing 25 s,
fill 1 s, the GDS merge 1 min, and the extraction and reports 2 min.

Run 5 is the final revision on the run 4 floorplan record, with its own netlist and the
same flow. Its final layout is 1.16 points over the specification's 48% ceiling, and
sign-off's slack passed while its electrical check failed on slew at one net
(``route-crc.rst``).

Records: ``route-clock-tree.rst`` (runs 2 and 3), ``route-sram-gap.rst`` (runs 3 and 4),
``signoff-route-timing.rst`` and ``route-crc.rst`` (run 5).
