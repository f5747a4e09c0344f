1 GHz grade of the final revision (release 1.2)
===============================================

The chip team's faster grade runs every block at 1 GHz. Its ``yapok_fe_crc`` keeps release
1.1's function (CRC-8 preset 0xFF) and release 1.1's bench, and is laid out anew as a
drop-in: route 12's outline, pins, pin order, SRAM places and grid. The targets are in the
specification's section on the 1 GHz grade and in ``signoff/yapok_fe_crc_1ghz.limits.toml``.
Releases 1.0 and 1.1 do not change.

The gap
-------

Release 1.1's preset layout was timed at the grade's limits before anything changed, in a
timing-only sign-off (``signoff run signoff/yapok_fe_crc_1ghz.toml --only
slack,clocks,electrical,sdc -D dir=build/flow/yapok_fe_crc_preset -D layout=preset``,
build folder ``signoff/gap-1ghz``) and in the flow's routed report with the extraction read
back (``flow/report_route.tcl`` and ``flow/report_paths.tcl`` on a copy of ``preset.odb``
with ``constraints/yapok_fe.func_1ghz.sdc``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 846 s
   FAIL  slack        35 of 36 items passed, 848 s
         fail setup/func/SS: -0.026201 ns (at least 0), u_arb.accept_high[8]$_DFF_P_/QN to
         u_arb.in_flight[10]$_DFF_P_/D; 24 of 32361 endpoints miss, by 0.2626 ns in all

   flow, slow: setup WNS -0.036 ns, TNS -0.601 ns, hold WNS 0.027 ns
   flow, fast: setup WNS 0.260 ns, hold WNS 0.011 ns

The run's clocks and sdc checks had not ended after 45 minutes (the sdc audit of both
modes at SS) and were stopped, since the layout was to be replaced. Hold at FF, both modes,
and every port path passed at the tighter budgets. Only setup at SS failed, by 26 ps,
which is release 1.1's 85 ps less the 111 ps of the shorter period. The classes below are
the flow's, for endpoints within 100 ps of failing (``preset_paths.txt``). Depth counts cells after the launching flop, and wire share
is the net delay over the data path (the load of the wire counts in the cell delays). The
threshold mix is that of the cells on the worst path of each endpoint.

===================================  ====  ==============  ========  ======  =====  =====  ========
class                                ends  worst ns, flow  sign-off  TNS ns  depth  wire%  R/L/SL %
===================================  ====  ==============  ========  ======  =====  =====  ========
arbiter grant and accept             150   -0.036          -0.026    -0.338  17.5   2.5    27/55/19
CRC check into the enqueue decision  38    -0.024          -0.012    -0.215  12.8   2.5    49/26/25
receiver, other (``release_valid``)  63    -0.015          -0.004    -0.047  11.2   2.2    64/22/13
register counters                    166   -0.002          met       -0.002  18.5   1.8    19/31/50
queue managers                       453   +0.010          met       0       13.5   1.6    82/14/4
egress port out (``om_`` cells)      52    +0.048          met       0       2.2    3.5    50/31/19
ingress port in (``im_`` cells)      3     +0.039          met       0       2.0    1.7    100/0/0
SRAM inputs                          4     +0.073          met       0       11.0   4.2    73/18/9
SRAM read data through the crossbar  0     over +0.100     met       0       n/a    n/a    n/a
===================================  ====  ==============  ========  ======  =====  =====  ========

Sign-off's 24 failing endpoints are 14 ``in_flight`` counters of the arbiter (worst -26.2
ps, from ``accept_high`` and ``grant``) and 10 enqueue-decision registers of links 4, 6, 7
and 8 (``enq_valid``, ``ev_enqueue``, ``ev_error``, ``release_valid``, worst -11.5 ps, from
the last beat's data through the CRC network). None is a port path, an SRAM read through
the crossbar or a register counter.

Every failing path is bound by its gates: 12 to 22 cells deep with a net share near 2%.
The arbiter's paths already carry 74% LVT and SLVT cells, which the 900 MHz repair put
there, while the CRC paths are half RVT. The cause is not a threshold or wire budget that
ran out. Release 1.1's netlist was mapped against 90% of 1.111 ns and its layout repaired
to zero slack at 1.111 ns, so each of these paths was built only as fast as 900 MHz needed.
The first attempt therefore builds the grade's netlist and layout against the grade's own
constraints, with every setting of route 12 kept, and looks at what is left.

Attempt 1: netlist and layout against the grade's constraints
-------------------------------------------------------------

* Synthesis of release 1.1's RTL (the patched copy) with ``yapok_fe.func_1ghz.sdc``, the
  same mapping aim (90% of the period, now 900 ps) and the same SLVT price
  (``make synth-1ghz``). 63,287 cells against 63,345 for release 1.1's netlist, area
  24,195.6 against 24,206.2, estimated 54 ps to spare at 1 ns. LVT 7.06%, SLVT 0.44%,
  against 7.12% and 0.16%.
* The released flow on the committed floorplan, with the grade's constraints and empty
  grade settings files (``make eco-1ghz``).

The flow's figures, with the extraction read back from the final stage on:

=====================  ========  =======  =========  ================  ==========
stage                  WNS ns    TNS ns   hold ns    overflow (edges)  util.
=====================  ========  =======  =========  ================  ==========
placement              +0.093    0        n/a        24 (estimate)     44.29%
clock tree             +0.034    0        +0.012     n/a               n/a
global route           +0.028    0        +0.012     4                 n/a
final                  +0.041    0        +0.006     n/a               47.41%
ECO stage              +0.041    0        +0.011     n/a               47.41%
=====================  ========  =======  =========  ================  ==========

Detailed routing ended with no violation, and the placed design was inside the floorplan
check's band (40.5% to 44.41%). The first record run (``signoff/yapok_fe_crc_1ghz-record``,
commit fb51f36) passed setup at every corner (+0.048 ns at SS, on the register file's
32-bit event counters) and hold (+0.011 ns at FF), and failed two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3633 s
         fail slew/func/TT: 61.457 ps (at most 60), g_link[4].u_rx.beat[26]$_DFF_P_/CLK; 3 of 14804 pins over
   FAIL  faults       3 of 4 items passed, 670 s
         fail utilization_under_band: the command exited with 0 and did not print 'FAIL utilization:'

* Clock-pin slew. The three pins hang on one leaf of 24 receiver flops in link 4, driven
  by a ``BUFx4_ASAP7_75t_SL``, at 78.8 ps at SS in the flow's view. Route 12 reads 54.9 ps
  at TT with the same tree settings. The tree builder's aim of 75 ps at SS holds when it
  builds the tree with M5 wire values, and the leaf's routed wire on lower layers adds the
  rest. The aim was cut to 65 ps first (``clock_max_sink_slew``): the builder's estimate of
  those leaves was already under it, and the tree and every stage after it came out the
  same. Clusters of 20 sinks instead of 24 (``clock_cluster_size`` in
  ``flow/settings_route_1ghz.tcl``) brought the worst pin to 74.0 ps at SS
  (``flow/report_clock_slew.tcl``, which lists pins over 76 ps at SS and listed seven on
  the first tree) and to 58.6 ps at TT when timed with sign-off's TT extraction.
* The band fault removed the crossbar's ``OA332x1`` muxes from the grade's placed DEF,
  which left 40.90%, still inside the band, so the fault passed the check it should have
  failed. Removing the ``AO32x1`` cells as well gives 37.39%, and the check prints ``FAIL
  utilization`` (seen by hand, then in the record run). The check was right and the fault
  too weak.

That record run also wrote its figures into ``runs/signoff.csv`` although it failed. They
were taken out again, and the row comes from the second record run.

The layout with clusters of 20 sinks (commit 1b049a5):

=====================  ========  =======  =========  ================  ==========
stage                  WNS ns    TNS ns   hold ns    overflow (edges)  util.
=====================  ========  =======  =========  ================  ==========
clock tree             +0.028    0        +0.012     n/a               n/a
global route           +0.048    0        +0.012     4                 n/a
final                  +0.067    0        +0.011     n/a               47.82%
ECO stage              +0.067    0        +0.011     n/a               47.83%
=====================  ========  =======  =========  ================  ==========

The smaller clusters cost 1,617 cells (79,967 against 78,350), most of them hold buffers
(8,707 against 7,217, 2,803 of them port-hold cells against 2,634) and 77 clock buffers.
The clock's mean insertion rose from 312.8 to 339.3 ps at SS, skew fell from 47.6 to 41.3
ps, and the port registers lie within 20.0 ps of the mean (30 allowed). Utilization is
47.83% of the 48% ceiling. The nearest paths after the ECO stage (``eco_paths.txt``, 20
endpoints within 100 ps) are the arbiter's ``in_flight`` counters (+67 ps, depth 17, 75%
LVT and SLVT), one CRC check and one event counter (+98 ps).

``make picture-1ghz`` draws this layout from its ``eco.def`` into
``doc/images/yapok_fe_crc_1ghz_routed.png``, the picture in the release notes under release
1.2.

Thresholds
~~~~~~~~~~

Nothing in the flow was told which threshold to use. Synthesis and repair price SLVT 30%
above its twins and LVT between, and spend them only on paths that need the time. By
``flow/report_thresholds.py`` on the routed netlists:

==========================  ============  ============  ===========  ===========
cells                       release 1.1   grade         LVT (grade)  SLVT (grade)
==========================  ============  ============  ===========  ===========
all                         80,020        79,967        4,135        3,610
logic                       34,144        33,971        2,580        1,679
buffers and inverters       21,161        21,139        1,074        632
flip-flops                  14,804        14,804        451          2
hold buffers                8,560         8,707         30           67
clock tree                  1,351         1,346         0            1,230
==========================  ============  ============  ===========  ===========

The grade has LVT on 5.17% of its cells (4.36% in release 1.1) and SLVT on 4.51% (3.67%).
The faster cells went to the paths of the gap: the arbiter has 1,241 LVT and 415 SLVT
cells (867 and 161 in release 1.1) and the receivers' CRC check 1,207 and 353 (825 and
190). A third of the SLVT is the clock tree, whose buffers are SLVT by the flow's
settings. RVT is 90.31%, and the 25% SLVT ceiling is far off.

Sign-off
--------

The second record run (``signoff/yapok_fe_crc_1ghz-record2``, commit 1b049a5, ``signoff run
signoff/yapok_fe_crc_1ghz.toml --record -j 8``) ended SIGNOFF PASS and wrote the grade's row
into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1454 s
   PASS  clocks       16 of 16 items passed, 4675 s
   PASS  faults       4 of 4 items passed, 764 s
   SIGNOFF PASS yapok_fe_crc_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst setup path is now the arbiter's (``accept_high[7]`` to ``in_flight[17]``, +0.071
ns at SS). The clock-pin slew is 58.5 ps at TT, the port registers lie within 20.3 ps of
the mean arrival, and the IR drop is 0.94% on VDD and 1.11% on VSS with the SRAMs at 3.34
mW. The four faults were caught: release 1.0's preset fails the bench's ``registers`` run,
the placed DEF without its ``OA332`` and ``AO32`` cells fails the floorplan band, a moved
SRAM fails ``make compare-grade``, and a cut chain fails the scan-shift bench.

Against release 1.1, from the two runs' ``report.json`` by ``flow/compare_signoff.py``
(release 1.1's from release run 2):

==============================  ===========================  ====================
figure                          release 1.1 (release run 2)  grade (record run 2)
==============================  ===========================  ====================
verdict                         PASS                         PASS
clk_core period (ns)            1.111                        1.000
setup slack, func SS (ns)       +0.085                       +0.071
setup slack, func TT (ns)       +0.262                       +0.242
setup slack, func FF (ns)       +0.335                       +0.298
hold slack, func SS (ns)        +0.026                       +0.022
hold slack, func TT (ns)        +0.019                       +0.017
hold slack, func FF (ns)        +0.011                       +0.011
setup slack, shift SS (ns)      +0.921                       +0.746
hold slack, shift FF (ns)       +0.011                       +0.011
clk_core mean arrival, SS (ps)  280.1                        342.1
clk_core mean arrival, FF (ps)  176.2                        212.0
cells placed                    80,020                       79,967
cell area (um2)                 11,494.5                     11,490.5
wire length (um)                820,731                      825,651
router violations               0                            0
workload power at TT (mW)       83.87                        92.18
leakage at TT (mW)              1.349                        1.355
clock power (mW)                5.56                         5.87
macro power (mW)                55.71                        61.81
static IR drop, worst rail (%)  0.87                         1.11
DRC violations                  0                            0
==============================  ===========================  ====================

The workload's power rises by 8.3 mW (10%), a little less than the 11% that the faster
clock gives at the same energy per cycle (93.2 mW), and it includes the SRAMs' assumed
33.4 mW against 30 mW. Leakage at TT is 1.355 mW against 1.349 mW, of which the SRAMs are 1.289 mW in both,
so the faster thresholds cost about 6 uW. Overflow after global route is 4 gcell edges
(route 12: 6), and detailed routing and sign-off's DRC found nothing beyond the stock
rules. The grade's views were written by ``make handoff-1ghz`` and read back by ``make
readback-1ghz``: the LEF and pin order are byte for byte route 12's, and every port group
agrees within 2.1 ps.

Release run 3
-------------

A fresh clone of commit 1b049a5, with an empty build folder and the locked limits beside
it, ran the released routes and the grade from nothing and then the grade's release run
(``make signoff-1ghz SIGNOFF_FLAGS="--release -j 8" THREADS=4``):

==================================================  ========  ==================================
step                                                finished  result
==================================================  ========  ==================================
synthesis of both revisions                         00:53     same netlists as the working build
route 11 (``make eco``)                             01:10     DEF ``e25ded83``, as released
route 12 (``make eco-crc``)                         01:27     DEF ``5ddbd928``, as released
patched copy, its synthesis, preset ECO             01:31     DEF ``04a4d31e``, as released
grade (``make eco-1ghz``) and its own checks        01:52     DEF ``f9d6ffe4``, as in record run 2
``yapok_fe_crc_1ghz`` release run                   03:08     30 passed, ``record`` failed
==================================================  ========  ==================================

Every check passed but ``record``, which in a release run needs the configuration's row in
the committed ``runs/signoff.csv``, and at 1b049a5 the row was not yet committed (record
run 2 wrote it there, and commit 00afeca holds it):

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for yapok_fe_crc_1ghz: run once with --record, and commit it
   SIGNOFF FAIL yapok_fe_crc_1ghz (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The clone was then moved forward to commit b44805e, whose commits since 1b049a5 add the
row, the records and a log excerpt and change no input of synthesis, layout or sign-off,
and the release run was made again on the same build folder. Make rebuilt nothing.

The second release run (03:15 to 04:28, ``-j 12``) then ended SIGNOFF PASS, with every
figure of record run 2 within the record's 2%:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 588 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS yapok_fe_crc_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff-1ghz`` wrote the grade's 17 views and manifest, and ``make readback-1ghz``
found the LEF and pin order equal to route 12's, the GDS and LEF in agreement (2,770 pin
shapes, 2,739 labels) and every port group within 2.05 ps of the block's own timing at SS
and FF (tolerance 5 ps). The three released configurations were not signed off again,
since none of their sign-off inputs moved (release notes, release 1.2).

Not checked
-----------

* SRAM paths, power and IR drop rest on the macro's typical view and the assumed 3.34 mW.
* Sign-off's DRC ran on its default draw of 88 of the die's 437 windows.
* The flow's clock-pin slew report is an SS stand-in for sign-off's TT limit, read off
  this design, and the 58.5 ps at TT leaves 1.5 ps.
* Hold buffers were not counted by endpoint, so the causes of the changes in their number
  are not confirmed.
