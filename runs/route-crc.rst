Final revision on the base floorplan
====================================

The final revision (CRC check on) was taken from placement to the ECO stage on the base
revision's floorplan record, the one with the 0.2 um gap between the SRAM columns b and c
(column c at x 89.478 um, the middle region from 124.728 um). The record was read, not
rebuilt: its hash file matches the committed floorplan inputs, and the gap in it is
0.230 um, the setting rounded up to the site grid.

The netlist was synthesized again first, because the receiver RTL and the common
constraints had changed since the last netlist of this revision. It has 63,619 cells and
8,690.7 um2 of standard cells, 8.8% more than the base netlist of the same inputs
(7,990.0 um2). The stages were run with::

    make synth-crc
    make place check-floorplan FLOW_DESIGN=yapok_fe_crc FLOW_FROZEN=build/flow/yapok_fe/floorplan_record.tcl
    make final-crc
    make eco-crc
    make compare-revisions
    make compare-revisions COMPARE_LAYOUT=eco

``final-crc`` and ``eco-crc`` pass the same two variables as the placement. The base
databases were only read.

Results
-------

Setup is read at SS and hold at FF as in ``route-runs.rst``. The tree and global-route
rows are the router's estimates, the final and ECO rows its extraction of the routed wires.

==============  ==========  ========  ======================  ==========  =======  =======================
stage           WNS ns      TNS ns    hold ns                 overflow    DRC      area um2 (utilization)
==============  ==========  ========  ======================  ==========  =======  =======================
placement       +0.138      0         not run                 4 tracks    n/a      10,759.2 (45.44%)
clock tree      +0.049      0         +0.012                  n/a         n/a      not read
global route    +0.054      0         +0.012                  0           n/a      not read
route           n/a         n/a       n/a                     n/a         0        n/a
final           +0.180      0         -0.004 SS, -0.014 FF    0           0        11,638.7 (49.16%)
eco             +0.180      0         -0.004 SS, -0.014 FF    0           0        11,639.9 (49.16%)
==============  ==========  ========  ======================  ==========  =======  =======================

The floorplan check passed all eleven items on the placed DEF, with the utilization item
at 45.44% of the core less the SRAMs. The comparison of the routed DEFs passed on both
layouts::

    PASS die_area: (0.000, 0.000) (181.116, 226.260)
    PASS pins: 2739 pins, 0 differ
    PASS macros: 10 macros, 0 differ
    PASS power_grid: 81083 special wires, 0 only in base, 0 only in other
    compare_revisions: 0 failed (build/flow/yapok_fe/final.def against build/flow/yapok_fe_crc/final.def)

The comparison failed, with exit status 1, on a copy of the base's final DEF with pin
``im_data[5]`` moved 0.216 um north (``FAIL pins: ... 1 differ``), on a copy with the SRAM
of link 4 moved one row north (``FAIL macros``), on a DEF cut off inside its components,
and when the macro pattern matched no component.

Clocks and congestion
---------------------

The tree builder estimated an insertion of 305 to 336 ps, and 2,840 hold cells went in
front of the input registers (2,825 in the base). After extraction the insertion of
clk_core is 133 to 183 ps at SS and 84 to 111 ps at FF. The port registers lie within
19.8 ps of the mean at SS and 10.5 ps at FF, inside the 30 ps window, and every SRAM clock
pin is within 6.2 ps of the mean.

The CRC logic fills the receiver channels more than the base does. At placement the
regions stand at:

============  ========  =======
region        base      final
============  ========  =======
strip         63.5%     66.1%
channel_ab    48.0%     49.6%
middle        48.3%     51.9%
east          41.7%     48.0%
============  ========  =======

The global route still closes. It left 28 tracks over the derated capacity against 23 in
the base, and no edge short of real tracks. The tightest spot is the east edge of the
middle region at (161.9, 102.6) um, at 105% of what detailed routing can fill, where the
base had 104% at (161.9, 114.0). The congestion report lists 4 edges in the channel between
columns a and b (3 in the base). Detailed routing left no marker.

Utilization
-----------

The final layout uses 49.16% of the core less the SRAMs, above the specification's 48%.
The ceiling allows 11,365.0 um2, so the layout is 273.7 um2 over. Placement ends at
45.44% and the clock tree, hold repair and routing repair add 879.5 um2, against 812 um2 in
the base. By cell names in the final DEFs:

============================  ==========  ==========
cells                         base um2    final um2
============================  ==========  ==========
scan flops                    5,193.5     5,343.6
logic                         4,040.8     4,615.9
setup and slew buffers        426.2       538.5
hold buffers                  381.1       492.1
port hold chains              287.7       289.7
clock tree                    141.2       159.0
other                         202.7       199.9
total                         10,673.1    11,638.7
============================  ==========  ==========

Logic grows by 14%, more than the netlist's 8.8%. Hold repair at the global-route stage
added 2,583 buffers here against 1,099 in the base, and its last worst end was a scan input
of a receiver register.

Area recovery was tried on a copy of the final database (``repair_timing -recover_power
100``). It gave back 2.1 um2 with threshold swaps and nothing without them, while the
worst setup slack read in that session fell from 79 to 18 ps, so it is not in the flow.

Not tried: a lower hold margin at the tree and global-route stages, fewer setup buffers
at placement, and a smaller CRC in the RTL. The first two would change the base
revision's layout as well.

Sign-off timing
---------------

``signoff run signoff/yapok_fe_crc.toml --only slack,electrical,clocks`` ran on the
final layout and again with ``-D layout=eco``. Slack passed all 36 items on both. The
electrical check failed on slew on both, and on port buffers on the final layout only::

    FAIL  electrical   11 of 13 items passed, 561 s
            fail slew/func/SS: 10 pins over; worst rebuffer434/A 0.3511 ns (at most 0.32), rebuffer437/A 0.3509 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst rebuffer434/A 0.3511 ns (at most 0.32), rebuffer437/A 0.3509 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 563 s

All ten pins are on one net, ``net432``, where an INVx1 (``rebuffer432``) drives nine
inverters, five of them INVx4. The flow's extraction reports no slew violation there, so
the ECO's 15% margin does not reach it. Upsizing that driver is the likely fix and was
not tried. The final layout also had ``im_valid[5]``, ``im_valid[8]`` and ``rst_reg_n``
reaching logic with no buffer at the pin, which the ECO stage buffers. Both items stand in
``signoff/pending``.

==============  =========  =============  ============  ==============
layout          slack      slew (SS)      port buffers  clocks
==============  =========  =============  ============  ==============
final           36 of 36   10 pins over   3 ports       not finished
eco             36 of 36   10 pins over   pass          not finished
==============  =========  =============  ============  ==============

The clocks check of both runs had not finished when this record was written. The flow's
own clock report puts every port register inside the window (see above).

Notes
-----

The stages from the clock tree on ran twice. Scripts of the clock tree and the ECO stage
changed in the working tree while the first pass was running (the SRAM clock buffers were
renamed and the ECO stage learned to read an outside extraction), so ``make eco`` redid
them. Both passes gave the same figures. ``final.gds`` is from the first pass and was not
merged again.

A bare ``.SECONDARY:`` in the simulation include made every target secondary, and make then
skipped the ``FORCE`` prerequisite of the stage hashes, so a changed record or netlist did
not redo the floorplan. ``flow.mk`` now declares ``FORCE`` phony. The first placement call
of this run checked an old placed DEF before this was found, and its result was dropped.

The ECO stage added 7 hold buffers, but the report stage still reads the SRAM write-data
pins of link 8 at FF at -13.8 ps, before and after it (``eco_hold.txt``). The base's ECO
layout ends at -6 ps at FF on other ends.

``make final`` from the placed database took 5 min 13 s on four threads, the second pass
through the ECO stage 6 min 50 s, and the placement with its check 2 min 9 s.
