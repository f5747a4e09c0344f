yapok-fe integration notes
==========================

yapok-fe is delivered as one flat hard block in two revisions, ``yapok_fe`` and
``yapok_fe_crc``. Both have the same ports, outline, pin order, SRAM places and power grid,
so the chip can reserve one site and take either revision into it. The final revision adds
a CRC-8 check on every arriving cell and a per-link counter of the cells that fail it.

These notes give what the top needs to place, connect, time, test and program the block.
Figures come from the release layouts, route 11 for the base and route 12 for the final
revision, which were built from an empty build folder (``runs/route-11-12.rst``). Each
figure names the run that made it, and the runs are listed in ``runs/table.rst``. Port
behaviour and the register map are in the interface note (``doc/interface.rst``), and
these notes repeat only what integration acts on.

Abstract
--------

Outline. The outline is frozen in ``flow/floorplan_frozen.tcl``, which both revisions
read. The die origin is at (0, 0).

=======  =================  ========  ====================================
outline  width x height um  area um2  corners um
=======  =================  ========  ====================================
die      181.818 x 227.340  41,334.5  (0, 0) to (181.818, 227.340)
core     177.498 x 223.020  39,585.6  (2.160, 2.160) to (179.658, 225.180)
=======  =================  ========  ====================================

Pins. Every signal pin lies on the die edge. ``flow/pins.tcl`` places them in bands, on
the layers that the PINS section of ``flow/settings.tcl`` allows for each edge. Link ``i``
has a band from ``(i+0.05)/10`` to ``(i+0.95)/10`` of its edge, counted from the south,
with ``im_credit``, ``im_valid`` and ``im_sop`` (``om_`` on the east) at its south end,
then the 128 data bits in order. The pins of a band alternate between the two layers.
The counts and shapes below were read from the routed DEF (``eco.def``) of routes 11 and
12. Both revisions have every pin in the same place with the same shape, and the counts,
shapes and places given here are unchanged from routes 9 and 10.

=====  =====  ====  =======================================================  =============
edge   layer  pins  ports                                                    pin shape um
=====  =====  ====  =======================================================  =============
west   M4     660   ``im_valid``, ``im_sop``, ``im_data``, ``im_credit``     0.084 x 0.024
west   M6     650   as M4                                                    0.070 x 0.032
east   M4     660   ``om_valid``, ``om_sop``, ``om_data``, ``om_credit``     0.084 x 0.024
east   M6     650   as M4                                                    0.070 x 0.032
south  M5     79    ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,    0.024 x 0.084
                    ``reg_ack``, ``reg_rdata``
south  M7     38    clocks, resets, ``scan_en``, ``scan_mode``, scan chains  0.032 x 0.070
=====  =====  ====  =======================================================  =============

On the south edge the same DEF places ``clk_core`` at x = 90.896 um, near the centre, and
``clk_reg`` at 125.456 um. The resets and test controls stand beside ``clk_core``, the register port from
x = 127.260 to 163.644 um, and the pins of scan chain ``k`` in the ``k``-th sixteenth of
the width from the west. ``VDD`` and ``VSS`` are the M9 straps described below, which makes
2,739 pins in all.

Pin order file. ``make pins`` (base) and ``make pins-crc`` run ``flow/write_pins.tcl`` on
the routed database of the ECO stage and write ``build/flow/NAME/NAME.pins``. It has one
line per pin shape with the pin name, edge, layer and the centre x and y in um. Lines are
sorted by edge (west, south, east, north), from south to north along the west and east
edges and from west to east along the south edge. The script stops on a pin that is not
placed or that does not touch exactly one edge of the die. The final revision's sign-off
compares its pin order with the base's (see One outline below).

Layers. Signals route on M2 to M7, and M8 and M9 carry power only. The sign-off routing
check found no signal net above M7 in either revision (release run 1, routes 11 and 12).

=====  =============================================================  ==========================
layer  use in the block                                               pins
=====  =============================================================  ==========================
M1     cell pins, supply rails on every row                           none
M2     signals, supply rails on every row                             none
M3     signals                                                        none
M4     signals, SRAM pins and supply stripes, clock tree              west and east links
M5     signals, clock tree, supply straps (0.120 um, 5.400 um pitch)  register port
M6     signals, clock tree, M5 to M8 via stacks                       west and east links
M7     signals, clock tree, M5 to M8 via stacks                       clocks, resets, test, scan
M8     supply straps                                                  none
M9     supply straps                                                  ``VDD``, ``VSS``
=====  =============================================================  ==========================

The abstract LEF is written by ``flow/write_abstract.tcl`` with every occupied layer
blocked over the whole die. The block has shapes on M1 to M9, so the top routes nothing
across the block and reaches it only at its pins.

SRAM places. The ten ``fakeram7_64x256`` macros (33.250 x 46.800 um) are fixed at the
places of ``flow/floorplan_frozen.tcl`` in both revisions. Each has its pins on one
vertical edge, which faces the channel of its link. The corner given is the lower left of
the placed macro, and the DEF writes MY as FN. The routed DEF of routes 11 and 12 holds
every macro at these places.

====  ==================================  ======  ===========  =================
link  instance                            column  orientation  lower left um
====  ==================================  ======  ===========  =================
0     ``g_link[0].u_buf.u_sram.u_macro``  a       MY           (7.560, 2.160)
3     ``g_link[3].u_buf.u_sram.u_macro``  a       MY           (7.560, 60.480)
6     ``g_link[6].u_buf.u_sram.u_macro``  a       MY           (7.560, 118.800)
9     ``g_link[9].u_buf.u_sram.u_macro``  a       MY           (7.560, 177.120)
1     ``g_link[1].u_buf.u_sram.u_macro``  b       R0           (56.160, 2.160)
4     ``g_link[4].u_buf.u_sram.u_macro``  b       R0           (56.160, 88.560)
7     ``g_link[7].u_buf.u_sram.u_macro``  b       R0           (56.160, 177.120)
2     ``g_link[2].u_buf.u_sram.u_macro``  c       MY           (89.640, 2.160)
5     ``g_link[5].u_buf.u_sram.u_macro``  c       MY           (89.640, 88.560)
8     ``g_link[8].u_buf.u_sram.u_macro``  c       MY           (89.640, 177.120)
====  ==================================  ======  ===========  =================

The platform has no layout for this macro, so the block's GDS keeps each SRAM as a black
box drawn from its LEF. The chip merge must bring in the macro's layout at these places.

Power straps. The top's grid connects to the M9 straps, which are the block's ``VDD`` and
``VSS`` pins. The M8 straps lie under them, join them to the M5 straps through via stacks,
and are not pins. Widths, pitches and offsets are set in the POWER GRID section of
``flow/settings.tcl`` and built by ``flow/pdn.tcl``. The offsets count from the core's
lower left corner. The centres below were read from the routed DEF of routes 11 and 12,
which hold the same M8 and M9 wires.

=====  ==========  ========  ==============  ==========================  ==========================
layer  direction   width um  pitch, one net  ``VSS`` centres um          ``VDD`` centres um
=====  ==========  ========  ==============  ==========================  ==========================
M9     vertical    1.600     10.800          x = 4.160 + 10.8k, k 0..16  x = 9.560 + 10.8k, k 0..15
M8     horizontal  1.600     10.800          y = 3.160 + 10.8k, k 0..20  y = 8.560 + 10.8k, k 0..20
=====  ==========  ========  ==============  ==========================  ==========================

``VDD`` and ``VSS`` straps alternate every 5.4 um. The M9 straps start at y = 2.151 um,
2.151 um inside the south edge of the die. The ``VDD`` straps end at y = 225.360 um and the
``VSS`` straps at 225.189 um, which is 1.980 um and 2.151 um inside the north edge.

Power
-----

Sign-off runs the bench's workload (sustained uniform full load at 900 MHz) on the routed
netlist at the typical corner, with each SRAM at 3 mW as the specification assumes.
The static IR check then feeds each supply net at the block's M9 pins.

=======  =======================  =========================  ===========  ===============  ===============
release  configuration            run                        power at TT  IR drop VDD      IR drop VSS
=======  =======================  =========================  ===========  ===============  ===============
1.0      ``yapok_fe``             release run 1, route 11    81.9 mW      0.82% (5.71 mV)  0.78% (5.49 mV)
1.0      ``yapok_fe_crc``         release run 1, route 12    83.8 mW      0.82% (5.75 mV)  0.87% (6.07 mV)
1.1      ``yapok_fe_crc_preset``  release run 2              83.9 mW      0.82%            0.87%
1.2      ``yapok_fe_crc_1ghz``    grade record run 2         92.2 mW      0.94%            1.11%
1.3      ``yapok_fe_crc_spares``  record run of release 1.3  83.9 mW      1.08%            1.11%
1.4      ``yapok_fe_crc_rev1``    record run of release 1.4  83.9 mW      1.08%            1.11%
1.5      ``yapok_fe``             record run of release 1.5  81.6 mW      0.88% (6.16 mV)  0.95% (6.66 mV)
1.5      ``yapok_fe_crc_pass``    record run of release 1.5  84.1 mW      0.98% (6.85 mV)  0.90% (6.27 mV)
=======  =======================  =========================  ===========  ===============  ===============

The specification allows 3% of static drop on each rail and shares it between the levels
of a hierarchy, because their drops add. What each release leaves to the levels above is:

=======  =======================  =====  =====
release  configuration            VDD    VSS
=======  =======================  =====  =====
1.0      ``yapok_fe``             2.18%  2.22%
1.0      ``yapok_fe_crc``         2.18%  2.13%
1.1      ``yapok_fe_crc_preset``  2.18%  2.13%
1.2      ``yapok_fe_crc_1ghz``    2.06%  1.89%
1.3      ``yapok_fe_crc_spares``  1.92%  1.89%
1.4      ``yapok_fe_crc_rev1``    1.92%  1.89%
1.5      ``yapok_fe``             2.12%  2.05%
1.5      ``yapok_fe_crc_pass``    2.02%  2.10%
=======  =======================  =====  =====

The chip's grid should be planned against the smallest figure of each rail over the releases
that its site takes. Over all of them that is 1.92% on VDD (releases 1.3 and 1.4) and 1.89%
on VSS (releases 1.2 to 1.4). The check ran at 0.7 V (5.75 mV is 0.82% of it), so that is
13.4 mV and 13.2 mV, and at 84.1 mW the block draws about 120 mA. The mV of the budget and
the current are conversions of the report's figures.

Note that the block's figure holds every M9 strap at the supply along its whole length.
The drop along the M9 straps from the chip's bumps or top straps to the far end of each
block strap is not in it and belongs to the levels above. The SRAM power is the assumed
3 mW, so every figure here that includes it is an estimate.

Clocks
------

Insertion delay and skew. The project's clock report (``flow/report_clocks.tcl``) takes
every register and SRAM clock pin of a clock, from the extraction of the routed database of
the ECO stage, and gives the arrival at each pin counted from the clock port. Skew is the
maximum less the minimum, and the port deviation is the largest distance of a port register
from the mean, which the flow holds within 30 ps.

============  ========  ======  ======  ======  =======  ======  =======  ==============  ===========
revision      clock     corner  sinks   min ps  mean ps  max ps  skew ps  port registers  port dev ps
============  ========  ======  ======  ======  =======  ======  =======  ==============  ===========
yapok_fe      clk_core  SS      14,319  252.4   307.8    328.6   76.2     2,648           16.4
yapok_fe      clk_core  FF      14,319  161.8   193.6    209.3   47.5     2,648           14.8
yapok_fe      clk_reg   SS      83      62.4    63.0     63.6    1.3      80              0.6
yapok_fe      clk_reg   FF      83      36.8    37.4     37.8    0.9      80              0.6
yapok_fe_crc  clk_core  SS      14,731  258.1   273.2    284.1   26.0     2,649           15.1
yapok_fe_crc  clk_core  FF      14,731  162.7   171.5    181.9   19.2     2,649           10.3
yapok_fe_crc  clk_reg   SS      83      66.3    66.8     67.4    1.1      80              0.6
yapok_fe_crc  clk_reg   FF      83      39.4    39.7     39.9    0.5      80              0.3
============  ========  ======  ======  ======  =======  ======  =======  ==============  ===========

The rows are routes 11 and 12, from the clock report of the ECO stage (``clocks_eco.txt``)
made again at release 1.1 with the extracted wires read back. Release 1.0's report had
timed the clock tree without them (``runs/hold-correlation.rst``), and gave means of 184.9
and 163.4 ps at SS, 115.0 and 101.2 ps at FF. The release 1.1 preset ECO's report equals
route 12's line for line. The ten SRAMs are clocked one tree level ahead of the registers.
At SS their clock pins arrive from 55.4 ps ahead of the mean to 2.8 ps ahead of it in the
base, and from 11.1 ps ahead to 10.9 ps behind in the final revision.

The top must balance its own registers that exchange data with the block to the block's
mean register arrival, counted from the clock pin. The port delays of the constraints are
placed at the mean arrival that sign-off measures under those constraints, so that is the
figure to balance to:

============  ========  ========  ========  ========  ===============================
revision      clock     SS        TT        FF        run
============  ========  ========  ========  ========  ===============================
yapok_fe      clk_core  313.0 ps  237.9 ps  197.7 ps  release run 1, route 11
yapok_fe      clk_reg   62.9 ps   46.1 ps   37.4 ps   release run 1, route 11
yapok_fe_crc  clk_core  280.1 ps  212.2 ps  176.2 ps  release run 1, route 12
yapok_fe_crc  clk_reg   68.5 ps   50.0 ps   40.4 ps   release run 1, route 12
============  ========  ========  ========  ========  ===============================

With the wires read back, the clock report's mean is within 7 ps of these figures (route
12: 273.2 against 280.1 ps at SS, 171.5 against 176.2 ps at FF for ``clk_core``). The
difference that release 1.0 could not explain came from its report timing the tree with
no wires. The Liberty views carry
the insertion inside their arcs, but a tree builder at the top needs it as the sink delay
of the block's clock pin. ``clk_reg`` reaches only the register port's 83 registers (82
scan flops and a synchroniser stage) and needs no balancing against ``clk_core``, since the
two are asynchronous.

Port budgets. The block was closed to the specification's interface timing, with every
delay counted from the mean clock arrival at the block's port registers. The outside share
is the top's. The inside share is the period less the outside delay and the 33 ps of setup
uncertainty. Minimum delays are 0 both ways, so the top must not deliver an input before
the block's mean register arrival. Every data input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output loads 5 fF in the block's constraints.

=====================================================  ========  ======  =======  ========
ports                                                  clock     period  outside  inside
=====================================================  ========  ======  =======  ========
``im_valid``, ``im_sop``, ``im_data`` (in)             clk_core  1.111   500 ps   578 ps
``im_credit`` (out)                                    clk_core  1.111   500 ps   578 ps
``om_valid``, ``om_sop``, ``om_data`` (out)            clk_core  1.111   555 ps   523 ps
``om_credit`` (in)                                     clk_core  1.111   445 ps   633 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   clk_reg   10      4 ns     5.967 ns
``reg_ack``, ``reg_rdata``                             clk_reg   10      4 ns     5.967 ns
``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``  clk_core  1.111   500 ps   578 ps
``scan_in[12]``, ``scan_out[12]``                      clk_reg   10      4 ns     5.967 ns
=====================================================  ========  ======  =======  ========

Periods are in ns. The scan ports carry nothing in functional operation and get a link
budget only so that the chain ends stay timed. The resets are asynchronous. Each enters a
two-flop synchroniser, with its delay bounded to one core period (1.111 ns) and no hold
check. Every path between ``clk_core`` and ``clk_reg`` is bounded the same way. The
sign-off port skew check held the port registers of ``clk_core`` within 14.5 ps (SS),
10.6 ps (TT) and 12.8 ps (FF) of the mean in route 12, and within 16.9 ps, 14.9 ps and
16.0 ps in route 11, against 55.6 ps (release run 1).

Constraints by mode. The mode files in ``constraints/`` both source
``yapok_fe.common.sdc``, which places the port delays at the mean clock arrival through
procedures of the sign-off command's SDC setup. They read only where that setup is
installed. The hand-off therefore also writes the constraints of each mode and corner
resolved, as plain SDC, and in these copies the driving cell is set on the data inputs
only, not on the clock ports.

==========  ======================  =========================  =========================
mode        block's file            resolved constraints       timing views
==========  ======================  =========================  =========================
functional  ``yapok_fe.func.sdc``   ``NAME.func.CORNER.sdc``   ``NAME.func.CORNER.lib``
scan shift  ``yapok_fe.shift.sdc``  ``NAME.shift.CORNER.sdc``  ``NAME.shift.CORNER.lib``
==========  ======================  =========================  =========================

In functional mode ``clk_core`` has a period of 1.111 ns and ``clk_reg`` 10 ns, and
``scan_en`` and ``scan_mode`` are held at 0. In shift both clocks run at 10 ns, ``scan_en``
and ``scan_mode`` are held at 1 together with both resets (inactive), and every port gets
4 ns outside the block each way. The two clocks are asynchronous in both modes.

The SRAM has only a typical view, which serves both corners with a derate of 10% instead
of 5%, so timing through the SRAMs is an estimate.

Resets and bring-up
-------------------

Both resets are active low and asynchronous. Each is synchronised by two flip-flops in
every domain that it resets, so it takes effect two to three cycles of that domain's clock
after the pin falls and ends two to three cycles after the pin rises. The clocks must run
during reset, and ``scan_en`` and ``scan_mode`` must be low.

Reset order. The two resets need no order between them. At power-up both clocks are
started, both resets are held low for at least three cycles of their own clock (3.4 ns for
``rst_core_n``, 30 ns for ``rst_reg_n``) and released in either order. A register request
raised while the core is still in reset waits until the core reset ends. The first request
should be raised three ``clk_reg`` cycles (30 ns) after ``rst_reg_n`` rises, when the
``clk_reg`` side has left its reset.

Register sequence. After reset every link and output is disabled and every credit limit
is 0, so the block announces no credit and matches no cell. Software then brings it up as
below, in the order of the bench's bring-up. An access takes about four ``clk_reg`` cycles
from ``reg_req`` to ``reg_ack``.

====  ======================  ======  ===============================================================
step  register                access  value and effect
====  ======================  ======  ===============================================================
1     ``ID`` (0x000)          read    0x59461A00 for the base, 0x59461A01 for the final revision
                                      (0x59461A03 in release 1.4). Bits 15:8 give
                                      ``CELLS_PER_LINK`` (26)
2     ``OUT_CREDIT_LIMIT``    write   for each output ``n``, the far end's buffer count (bits 5:0,
      (0x010+n)                       at most 63). Line rate needs at least ``ceil((14+d)/4)``, where
                                      ``d`` is the far end's round trip in cycles
3     ``OUT_ENABLE`` (0x002)  write   0x3FF, or the outputs in use. An output may be enabled only
                                      while its far end is empty and no credit is on its way
4     ``LINK_ENABLE``         write   0x3FF, or the links in use. Each link then announces 26
      (0x001)                         credits on ``im_credit``, one a cycle, the first within three
                                      core cycles of the write. In release 1.4 bit 16
                                      (``CRC_PASS``) is written too
====  ======================  ======  ===============================================================

The input module starts from zero credits and counts those that it receives. An output
with a limit of 0 is never matched, so the limits go in before the outputs are enabled.
Enabling the links first is also safe, since cells then wait in their queues.

Reset of one domain alone.

* ``rst_core_n`` alone resets the whole core domain except the core side of the register
  handshake. Queues, free lists, counters, enables, credit limits, arbiter pointers and
  in-flight counts return to their reset values. While it lasts, ``im_credit``, ``om_valid``
  and ``om_sop`` are low and ``om_data`` is zero, arriving beats and ``om_credit`` pulses are
  ignored, and no access is acknowledged. A request pending at its end is carried out once afterwards.
* ``rst_reg_n`` alone resets the ``clk_reg`` side of the register port and the core side
  of the handshake. It abandons the access in progress and touches nothing else, so traffic
  goes on.

After a core reset alone, software must:

* have every input module clear the credits that it holds, as after a link disable;
* wait until each output's far end has drained and no ``om_credit`` is on its way, or reset
  that far end, because the far ends keep their cells through the core reset;
* repeat steps 2 to 4 of the register sequence.

Note that an access that is pending when the core reset ends is made once afterwards. A
write to ``OUT_ENABLE`` or ``LINK_ENABLE`` pending at that moment takes effect before the
far ends have drained, so software should not start a core reset with such a write
outstanding.

The register port reset must be at least three ``clk_reg`` cycles (30 ns) long, or its
effect on an access in progress is not defined. After a register port reset alone,
software restarts the access that was in progress and repeats any write whose ``reg_ack``
it did not see. A write that reached the core before the reset is kept and one that had
not is cancelled, and the requester cannot tell which.

Test
----

The block is fully scanned with 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Every
flip-flop is an ``SDFH`` scan flip-flop except the first stage of each of the three reset
synchronisers, which samples an asynchronous pin. The chains are stitched by location after
the first global placement (``flow/scan_stitch.tcl``, SCAN section of
``flow/settings.tcl``). Chain 12 holds the 82 register port flip-flops of ``clk_reg``
alone, so that no chain crosses between the two asynchronous clocks. The other fifteen
chains take the ``clk_core`` flip-flops cut into equal groups from west to east. Each
climbs the western half of its group and comes back down the eastern half, so both of its
ends are near the south edge.

The lengths below are from the scan record (``scan_chains.txt``) of routes 11 and 12. With
the three unscanned synchroniser stages they make 14,392 and 14,804 flip-flops, the
register counts of synthesis. Release run 1 counted the same 14,392 and 14,804 register
clock pins.

============  ==========  =========================================  ========
revision      scan flops  ``clk_core`` chains                        chain 12
============  ==========  =========================================  ========
yapok_fe      14,389      954, except 953 in chains 0, 5 and 10      82
yapok_fe_crc  14,801      981, except 982 in chains 3, 7, 11 and 15  82
============  ==========  =========================================  ========

``SDFH`` has only an inverting output, so each flip-flop inverts the chain. ``scan_out``
repeats ``scan_in`` after as many shift cycles as the chain has flip-flops, inverted when
that number is odd. The scan record lists every chain's flip-flops in order with the
inversion count in front of each.

Shift mode. ``scan_en`` and ``scan_mode`` are held at 1 and both resets at 1, and both
clock pins carry the tester's 10 ns clock. The constraints keep the two clocks asynchronous
in shift too, so one tester clock can drive both pins. ``scan_en`` drives the ``SE`` pins
and the test enables of the clock gates, so gated registers shift, and it has its own
buffer tree. ``scan_mode`` bypasses the reset synchronisers, so in capture the resets
follow their pins. Shift timing is signed off with 4 ns outside the block on every port
each way (the shift entries of ``[[timing.port]]`` in ``signoff/NAME.toml`` and
``constraints/yapok_fe.shift.sdc``).

The shift simulation through every chain (``runs/verification.rst``) ran on the routed
netlists of routes 11 and 12 among the project's checks of the release ``make signoff``.
In both revisions all 16 chains had the lengths and inversion counts above and gave no
error in 200 compared cycles each (``SCAN PASS``). Capture is neither timed nor simulated,
and no test patterns are delivered.

The two revisions
-----------------

The final revision is built from the same RTL with the define ``YAPOK_FE_CRC``
(``designs/yapok_fe_crc.json``, otherwise the same as ``design.json``), which sets the
package parameter ``CRC_CHECK``. It has the same ports and register addresses. What
differs:

===========================  ===========================  ==================================
item                         ``yapok_fe``                 ``yapok_fe_crc_pass``
===========================  ===========================  ==================================
byte 63 of a cell            data                         CRC-8 trailer, checked
``ID``                       0x59461A00                   0x59461A03
``IN_CRC_ERRORS`` (0x130+n)  reads 0, ignores writes      cells with a CRC mismatch on input
                                                          ``n``
``LINK_ENABLE`` bit 16       reads 0, ignores writes      ``CRC_PASS``
cells, routed                73,070                       78,507, of them 780 spare and 14
                                                          revision cells
utilization                  44.26%                       47.42%
sign-off run                 record run of release 1.5    record run of release 1.5
setup slack, SS              +0.138 ns                    +0.095 ns
hold slack, FF               +0.010 ns                    +0.013 ns
clock-pin slew, TT           58.6 ps                      39.0 ps (at most 60)
===========================  ===========================  ==================================

The table gives release 1.5. Cells and utilization are from the targets report of the ECO
stage.
Latency is 17 to 20 cycles in both revisions, because both have the check stage.

Cell trailer. In the final revision byte 63 of every cell carries a CRC-8 of bytes 0 to 62.
Byte 63 is in beat 3, bits 127:120 of the link's 128-bit slice. The polynomial is
x^8 + x^2 + x + 1 (0x07), and there is no reflection and no final inversion. Bytes are
taken in order from byte 0, each with its most significant bit first. The initial value
depends on the release: 0 in release 1.0, whose check value for the ASCII string
"123456789" is 0xF4 (CRC-8/SMBUS) and which passes a cell of 64 zero bytes, and 0xFF in
release 1.1, whose check value is 0xFB and which drops a cell of zeros. The interface note
gives a worked example for each.

A cell that fails is dropped after its last beat, its buffer is freed and its credit
returned, and ``IN_CRC_ERRORS`` of its link counts it. A cell with both a bad destination
and a bad CRC counts as a CRC error only. Good cells leave with byte 63 unchanged. The base
revision ships without the check because the line cards have not yet approved the trailer
format (specification, Final RTL drop).

One outline. Both revisions read ``flow/floorplan_frozen.tcl`` and the same pin and
grid scripts. The final revision's sign-off compares its outline, pins and pin order with
the base's routed DEF (the ``[frozen]`` table of its configuration). It found 0 changes in
each on route 12 against route 11 (release run 1 of route 12), and on ``yapok_fe_crc_pass``
against release 1.5's base (record run of release 1.5).
``make compare-revisions COMPARE_LAYOUT=eco`` (``flow/compare_revisions.py``) compares the
rest, the SRAM places and orientations and the power grid. Among the project's checks of
the release ``make signoff`` it found routes 11 and 12 equal:

::

   PASS macros: 10 macros, 0 differ
   PASS power_grid: 81484 special wires, 0 only in base, 0 only in other

Hand-off views
--------------

``make handoff`` and ``make handoff-pass`` (``flow/flow.mk``) read the routed database of
the ECO stage, the layout that sign-off passed, and write ``build/flow/NAME/handoff/``.
Each mode and corner is written in a session of its own with only that corner loaded,
because with both corners loaded the fast view took the slow clock-to-output.

====================================  ==========================================================
file                                  contents
====================================  ==========================================================
``NAME.lef``                          abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9,
                                      every occupied layer blocked
``NAME.gds``                          the routed layout with the cell layouts merged, SRAMs as
                                      black boxes
``NAME.v``                            the routed netlist, scan chains included
``NAME.pins``                         the pin order file
``NAME.CORNER.spef``                  parasitics. The extraction rules hold one model, so both
                                      corners have the same wires
``NAME.func.CORNER.lib``              functional timing model
``NAME.shift.CORNER.lib``             scan shift timing model
``NAME.MODE.CORNER.sdc``              resolved constraints of each mode
``yapok_fe.{common,func,shift}.sdc``  the mode files as committed
``NAME.manifest.rst``                 every view with its hash, the commit and the database it
                                      came from
====================================  ==========================================================

``CORNER`` is ``slow`` (SS) or ``fast`` (FF), and ``MODE`` is ``func`` or ``shift``.

``make readback`` and ``make readback-pass`` read the views as a top level would. For each
corner they time the routed block at its ports with the corner's SPEF and resolved
functional constraints, then time a top that holds the block as its abstract and Liberty
view to the same budgets, and the worst slacks of each port group must agree. They also
check that the GDS has the abstract's outline, pin shapes and labels. The tolerance of that
comparison is stated in ``runs/handoff-readback.rst``.

The full set with its manifest was written from routes 11 and 12 by the release ``make
signoff`` (commit d970ead, work tree clean), and read back with a pass in both revisions at
both corners: every port group within 2.2 ps (tolerance 5 ps), and the GDS with the LEF's
outline, 2,770 pin shapes and 2,739 labels (``runs/signoff-release1.rst``). Release 1.5's
views of both revisions read back within 1.3 and 4.0 ps (``runs/release-1.5.rst``).

Release 1.1: the CRC preset ECO
-------------------------------

Release 1.1 changes only the final revision. Its CRC-8 register is preset to 0xFF before
byte 0, so a cell of zeros from a link stuck low now fails the check and is dropped,
counted in ``IN_CRC_ERRORS`` and its credit returned at once. Polynomial, bit and byte
order, reflection and final inversion are as before, and a good cell still leaves a
remainder of zero. Line cards must compute byte 63 from the 0xFF preset (interface note,
cell format). The ``ID`` register reads ``0x59461a01`` in both releases, so software cannot
tell them apart by it.

The change is an ECO on route 12, the database the chip team holds, and
``build/flow/yapok_fe_crc_preset/preset.*`` holds the result (``make crc-preset``). For the
chip team:

* 60 ``XOR2x1_ASAP7_75t_R`` cells are added, six in each link's CRC unit, in free sites
  within 1.6 um of the cells they feed. No cell is moved, removed or resized, and no flop
  is added, so the scan chains (the same 16 chains, flushed by ``make -f tools/sim.mk
  scan-shift`` on the ECO netlist) and the clock tree are those of route 12.
* 154 nets are routed again, 130 of them because their pins changed. Wiring elsewhere,
  including the clock nets, is as in route 12.
* The abstract (LEF) and the pin order are byte for byte those of route 12, so the block's
  site, pins and blockages at the top do not change. The GDS, netlist, SPEF and Liberty
  views change and must be taken again (``make handoff-preset``, read back by ``make
  readback-preset``).

Figures that moved, each from the ECO's record run against route 12's release and timing
runs (``runs/crc-preset-eco.rst``):

==============================  ===============  ===============
figure                          route 12         release 1.1
==============================  ===============  ===============
setup slack, func, SS           +0.085 ns        +0.085 ns
hold slack, FF                  +0.011 ns        +0.011 ns
power of the workload, TT       83.8 mW          83.9 mW
IR drop VDD / VSS               0.82% / 0.87%    0.82% / 0.87%
standard cells                  79,960           80,020
utilization                     47.80%           47.84%
==============================  ===============  ===============

Timing at the ports is unchanged: the read-back of the ECO's views puts every port group
within 2.2 ps of the block's own port timing (tolerance 5 ps), as for route 12.

Release 1.2: the 1 GHz grade
----------------------------

``yapok_fe_crc_1ghz`` is the final revision with release 1.1's function, signed off at
1 GHz for the faster grade of the fabric-element chip. It is a new layout from its own
netlist, and it takes release 1.1's site unchanged.

Budgets. ``clk_core`` is 1.000 ns at SS with 33 ps of setup and 8 ps of hold uncertainty;
``clk_reg`` and scan shift stay at 10 ns. The link partners must meet the outside delays
below, each side's 900 MHz share of the cycle (specification, 1 GHz speed grade). The
grade's constraints are ``yapok_fe.func_1ghz.sdc`` and ``yapok_fe.shift_1ghz.sdc``, which
source ``yapok_fe_1ghz.common.sdc``, and the hand-off's resolved SDC and Liberty views are
written from them.

================================  =========  ========  ========
ports                             direction  outside   inside
================================  =========  ========  ========
``im_valid``, ``im_sop``,         in         450 ps    517 ps
``im_data``
``im_credit``                     out        450 ps    517 ps
``om_valid``, ``om_sop``,         out        500 ps    467 ps
``om_data``
``om_credit``                     in         400 ps    567 ps
register port                     both       4 ns      5.967 ns
================================  =========  ========  ========

What stays as in release 1.1:

* The abstract: the grade's LEF and pin order are byte for byte route 12's (``make
  readback-1ghz`` compares them), with the same full-outline obstructions on every layer,
  so the site, pins and blockages at the top do not change.
* The SRAM places and orientations and the power grid (81,484 special wires), equal to
  route 12's by ``make compare-grade``, so the chip's top-level grid connects as before.
* The scan chains: 16 chains of the same lengths, flushed by the scan-shift bench on the
  grade's netlist. The ``ID`` register reads ``0x59461a01``, as in releases 1.0 and 1.1.

Every other view (GDS, netlist, SPEF, Liberty, resolved SDC) is new and must be taken from
``make handoff-1ghz``. Figures that moved, against release 1.1's preset layout:

====================================  ===================  ===================
figure                                release 1.1          1 GHz grade
====================================  ===================  ===================
``clk_core`` period                   1.111 ns             1.000 ns
setup slack, func, SS / TT / FF       +0.085 / +0.262 /    +0.071 / +0.242 /
                                      +0.335 ns            +0.298 ns
hold slack, func, SS / TT / FF        +0.026 / +0.019 /    +0.022 / +0.017 /
                                      +0.011 ns            +0.011 ns
``clk_core`` mean arrival, SS / FF    280.1 / 176.2 ps     342.1 / 212.0 ps
clock skew, sign-off                  24.5 ps              35.8 ps
port registers from the mean, SS      14.5 ps              20.3 ps
clock-pin slew, TT (at most 60)       54.9 ps              58.5 ps
standard cells                        80,020               79,967
utilization                           47.84%               47.83%
LVT / SLVT share of cells             4.36% / 3.67%        5.17% / 4.51%
leakage at TT                         1.349 mW             1.355 mW
power of the workload, TT             83.9 mW              92.2 mW
IR drop VDD / VSS                     0.82% / 0.87%        0.94% / 1.11%
====================================  ===================  ===================

The grade's figures come from its record run (``runs/grade-1ghz.rst``), release 1.1's from
release run 2. The mean arrival is what a top balances its own registers to, as for the
other releases. It is 62 ps later at SS than in release 1.1: the grade's tree was built
anew on its own placement, with clusters of 20 sinks for the clock-pin slew. The SRAM
power is the
assumed 3.34 mW at 1 GHz, so power and IR drop are estimates.

Timing at the ports: the read-back of the grade's views puts every port group within
2.1 ps of the block's own port timing at SS and FF (tolerance 5 ps).

Release 1.3: spare cells and metal revision bits
------------------------------------------------

``yapok_fe_crc_spares`` is the final revision with release 1.1's function, made ready for
changes in metal alone before the chip's base layers are frozen. It is a new layout of its own
netlist in release 1.1's site, with spare cells spread through the logic and a revision code
in ``ID`` that a metal change can set.

What stays as in release 1.1:

* The abstract and pin order (``make readback-spares`` compares the LEF and pin order with
  route 12's), the SRAM places and orientations and the power grid (``make
  compare-spares``), so the site, pins, blockages and top-level grid do not change.
* The function, the bench and the constraints: release 1.1's RTL with the revision cells,
  at 900 MHz, signed off against the final revision's limits. ``ID`` reads ``0x59461A01``, as
  in every release of the final revision, because the revision code of this base layout is
  0.
* The scan chains: 16 chains of the same lengths through the same flops, stitched in another
  order (leaf by leaf of the clock tree), with the ends at the same ports. The chain record
  is written with the layout (``scan_chains.txt``), and the scan-shift bench flushes them.

Every other view is new and must be taken from ``make handoff-spares``, which also writes
``yapok_fe_crc_spares.spares``: each spare and revision cell with its master, origin,
orientation and tile.

Figures that moved, against release 1.1's preset layout (``runs/release-1.3.rst``):

====================================  ===================  ===================
figure                                release 1.1          release 1.3
====================================  ===================  ===================
setup slack, func, SS / TT / FF       +0.085 / +0.262 /    +0.063 / +0.263 /
                                      +0.335 ns            +0.332 ns
hold slack, func, SS / TT / FF        +0.026 / +0.019 /    +0.036 / +0.023 /
                                      +0.011 ns            +0.012 ns
``clk_core`` mean arrival, SS / FF    280.1 / 176.2 ps     275.6 / 174.8 ps
clock skew, sign-off                  24.5 ps              27.1 ps
port registers from the mean, SS      14.5 ps              13.6 ps
SRAM clock pins from the mean, FF     7 early to 2 late    17 to 25 ps early
clock-pin slew, TT (at most 60)       54.9 ps              39.9 ps
standard cells                        80,020               78,579
utilization                           47.84%               47.33%
leakage at TT                         1.349 mW             1.343 mW
power of the workload, TT             83.9 mW              83.9 mW
IR drop VDD / VSS                     0.82% / 0.87%        1.08% / 1.11%
====================================  ===================  ===================

The SRAMs are clocked two tree levels above their nearest leaf, ahead of the registers, so
their inputs need fewer hold cells. A top that times the block flat sees the SRAM clock pins
earlier than the registers by the amounts above.

Metal-only changes. A later change that the spares can absorb is made on this layout's
routed database in metal alone, as a scripted ECO stage like release 1.1's preset ECO:

* Take the cells from the listing, in the tile of the logic to change or the next one. Each
  group has two NAND2x1, two NOR2x1, two INVx1, an AOI22x1, an XOR2x1, a BUFx2, a DFFHQNx1
  on ``clk_core`` and a tie-high, with every input on the group's tie-low.
* Lift dont_touch from the cells used and from their group's tie net, disconnect their inputs
  from it, and connect them. Nothing is placed or resized, so only the wires of the touched
  nets are taken up and routed again.
* The spare flop is already on the clock tree and out of every chain. A change that uses it
  adds a register that scan does not reach, which the change's own test must cover.
* The spare check (``make check-spares``) will then fail on the used cells until it is given
  their names.
* Each change also moves at least one revision bit: the bit's net goes from its tie-low
  (``u_regs.u_revision.g_bit[N].u_low``, pin ``L``) to the tie-high beside it (``u_high``, pin
  ``H``), so ``ID`` bit N+1 reads 1. The RTL of the change instantiates the bit on the tie-high
  in the same way, so that equivalence holds. Software tells the revisions apart by
  ``ID`` bits 7:1 (interface note, section on ``ID``).

Release 1.4: metal revision 1
-----------------------------

``yapok_fe_crc_rev1`` is release 1.3 changed in metal alone, so that the final revision can
also carry traffic from line cards that do not yet append the cell trailer. The change is
made on release 1.3's routed database with its spare cells, and its figures come from its
sign-off runs (run record "Release 1.4").

What stays as in release 1.3:

* The base layers. No cell is added, moved, removed or resized, and fillers and tap cells
  stay where they are, so the base-layer masks are release 1.3's and only metal and via
  layers change.
* The abstract and the pin order, which are route 12's as in release 1.3: outline, LEF pins
  and blockages, pin order, SRAM places and orientations, and power grid. The site, pins,
  blockages and top-level grid do not change.
* The scan chains: 16 chains through the same flops, with the same lengths, inversion counts
  and ends.
* The constraints. No timing exception is added for the change.

The GDS, netlist, SPEF and Liberty views change and must be taken again from the release's
hand-off, together with its spare listing.

Identity. ``ID`` reads 0x59461A03. The revision code is 1 (``ID`` bit 1), set by moving the
net of bit 0 from its tie-low to the tie-high beside it, so software tells release 1.4 from
release 1.3 by it.

CRC pass. Bit 16 of ``LINK_ENABLE`` is ``CRC_PASS`` (reset 0). While it is 1, a cell whose
CRC fails is switched like a good cell, with byte 63 as it arrived, and is still counted in
``IN_CRC_ERRORS`` of its link, so the counters show which links send cells without a valid
trailer. A cell with both a bad destination and a bad CRC is then counted in
``IN_CRC_ERRORS`` and ``IN_ERRORS`` and dropped. The bit serves all ten links at once, so no
link drops cells for a bad CRC while it is set. Software uses it as follows:

* Every write to ``LINK_ENABLE`` loads bit 16, so each write of the link enables carries the
  bit as software wants it. Step 4 of the register sequence writes 0x103FF to enable every
  link with the bit set, and a later change of the enables is a read-modify-write.
* A core reset alone clears the bit with the link enables. Until step 4 is written again,
  cells with a bad CRC are dropped.
* A register port reset alone leaves the bit as it is.

The interface note gives the write timing against a cell in flight (section "Input-module
links").

Software written for releases before 1.4 that writes a 1 to bit 16 of ``LINK_ENABLE``, an
unused bit until now, sets ``CRC_PASS`` on release 1.4. Such software must be checked before
it runs on release 1.4.

Test. The bit is held in a spare flop, which lies outside every scan chain. Scan can neither
set nor observe that flop, so some faults of its cone are not detected by scan patterns: the
gates of its data input, the buffer tree of the inverted bit, and the gates that the bit
feeds in the ten receivers and in the read path. A receiver's accept term stuck at 1, for
example, passes scan test and then lets cells with a bad CRC through with the bit at 0. The
bench verifies the design, not the silicon. The chip's test program must therefore add a
functional test at the register port: a write and read of bit 16, and a cell with a bad CRC
on each link with the bit at 0 and at 1, counted in ``IN_CELLS`` and ``IN_CRC_ERRORS``.

Spares used. The hand-off's spare listing (``yapok_fe_crc_rev1.spares``) gives every spare
cell with its tile and whether the change used it. The change took 41 cells from 13 groups,
where the plan written before it gave about 31 in about 16:

==============================  ================================================  ================
edit point                      spare cells                                       tiles
==============================  ================================================  ================
``CRC_PASS`` register           1 DFFHQNx1, 1 AOI22x1, 2 INVx1, 1 NOR2x1 (the     5_3
                                read-back's AND term), 1 BUFx2 (root of the bit)
read-back of bit 16             1 INVx1, 1 NOR2x1                                 7_1
ten receivers                   10 NAND2x1, 8 NOR2x1, 7 INVx1                     2_6, 3_2, 3_3,
                                                                                  4_2, 4_3, 4_8,
                                                                                  5_8, 6_6
the bit to the receivers        5 BUFx2                                           3_7, 4_7, 4_8,
                                                                                  5_7, 5_8
revision bit 0                  none, one net moved                               5_2
total                           41                                                13 tiles
==============================  ================================================  ================

What remains for later changes. 52 of the 65 groups stay untouched, and the used groups
keep their other cells on their tie-lows. Of the 65 spare flops, 64 stay
free. Bits 1 to 6 of the revision code (``ID`` bits 7:2) stay on their tie-lows, so a later
change made on release 1.4's routed database can still move one of them.

Figures that moved against release 1.3, from release 1.4's record run (run record "Release
1.4", section "Against release 1.3"):

====================================  ===================  ===================
figure                                release 1.3          release 1.4
====================================  ===================  ===================
setup slack, func, SS                 +0.063 ns            +0.047 ns
workload power at TT                  83.872 mW            83.881 mW
spare cells used                      0 of 780             41 of 780
wire length                           871,861 um           872,810 um
masks changed                         n/a                  12 (M2 to M7, V1
                                                           to V6)
====================================  ===================  ===================

Hold, clock arrival, clock-pin slew, IR drop, utilization, the abstract and the pin order
are as in release 1.3.

Release 1.5: both revisions laid out anew
-----------------------------------------

Up to release 1.4 both revisions left one beat on ``om_data`` in the first cycle in which a
core reset acted, with ``om_valid`` already low. Release 1.5 mends it in the shared RTL and
lays out both delivered revisions anew: ``yapok_fe`` and ``yapok_fe_crc_pass``, the final
revision with release 1.4's function (``CRC_PASS``, the CRC preset 0xFF, spare cells and the
revision code). Nothing else changes at the ports or in the registers.

What stays as in release 1.4:

* The outline, pins and pin order, SRAM places and orientations, and power grid. Sign-off
  compares the final revision's outline, pins and pin order with the base's routed DEF, and
  ``make compare-revisions COMPARE_LAYOUT=eco`` compares the SRAMs and the 81,484 grid wires.
  The base's floorplan equals that of tag ``v1.4`` (run record "Release 1.5").
* ``ID``: 0x59461A00 in the base and 0x59461A03 in the final revision, as in release 1.4, so
  software that looks for ``CRC_PASS`` by ``ID`` finds it.
* The register sequence, the constraints and the hand-off view set. No timing exception is
  added.

What changes for the chip:

* Every mask of both revisions, since each is a new layout. The GDS, netlist, SPEF and
  Liberty views must be taken again from ``make handoff`` and ``make handoff-pass``, which
  also lists the final revision's spare cells. The two revisions' LEF and pin order are
  byte for byte equal. They were not compared with the views of earlier releases, which
  this build no longer makes.
* In the final revision ``CRC_PASS`` is an ordinary register in the scan chains, so the
  test gap of release 1.4 (a spare flop outside scan) is gone, and all 65 spare groups are
  free for a later metal-only change.
* The scan chains are stitched anew. Their lengths and ends are as before, and their order
  is in each layout's ``scan_chains.txt``.

Figures of the two layouts, from release 1.5's record runs (run record "Release 1.5"),
against the layouts that they replace:

===============================  ===========  ============  ===========  =====================
figure                           route 11     ``yapok_fe``  release 1.4  ``yapok_fe_crc_pass``
===============================  ===========  ============  ===========  =====================
setup slack, func, SS            +0.126 ns    +0.138 ns     +0.047 ns    +0.095 ns
hold slack, func, FF             +0.010 ns    +0.010 ns     +0.012 ns    +0.013 ns
clock-pin slew, TT (at most 60)  54.2 ps      58.6 ps       39.9 ps      39.0 ps
standard cells                   73,841       73,070        78,579       78,507
utilization                      44.31%       44.26%        47.33%       47.42%
power of the workload, TT        81.9 mW      81.6 mW       83.9 mW      84.1 mW
IR drop, VDD and VSS             0.82, 0.78%  0.88, 0.95%   1.08, 1.11%  0.98, 0.90%
===============================  ===========  ============  ===========  =====================

The final revision's workload power, 84.12 mW, is 0.22 mW over release 1.1's 83.9 mW, which
releases 1.3 and 1.4 met. The chip's power plan for the site must take the higher figure
until a later layout brings it back (README, open items).

Open points
-----------

* No chip-level run has read any hand-off views, and ``make readback`` is the only check of
  them as a top sees them.
* Capture is not timed or simulated, and no test patterns exist.
* The SRAM figures (timing, power and the IR drop that includes it) rest on the macro's
  typical-only view and the assumed 3 mW, and are estimates.
