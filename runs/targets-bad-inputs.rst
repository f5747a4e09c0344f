Targets, pin order and hand-off views
=====================================

The routed base revision was measured against the specification's targets with
``make targets``, its pin order was written with ``make pins``, and its hand-off views with
``make handoff``. All runs read copies of the routed databases in ``build/handoff-dev/``,
made from ``build/flow/yapok_fe/eco.odb`` and ``build/flow/yapok_fe_crc/eco.odb``, so that
nothing upstream was rebuilt.

Figures
-------

The figures below come from the copy of ``build/flow/yapok_fe/eco.odb`` (base revision,
after the ECO) and of ``build/flow/yapok_fe_crc/eco.odb`` (final revision).

====================  ===========================  ===========================
target                yapok_fe                     yapok_fe_crc
====================  ===========================  ===========================
die                   181.818 x 227.340 um         181.818 x 227.340 um
die area              41,334.5 um2                 41,334.5 um2
core                  177.498 x 223.020 um         177.498 x 223.020 um
core area             39,585.6 um2                 39,585.6 um2
aspect (1.245-1.255)  1.2504                       1.2504
cells                 73,111                       80,962
cell area             10,658.9 um2                 11,632.3 um2
utilization           44.37% (target 44.5%)        **48.42%** (at most 48%)
SLVT (at most 25%)    2.30% (1,684)                3.79% (3,066)
LVT                   3.68% (2,688)                4.15% (3,356)
RVT                   94.02% (68,739)              92.07% (74,540)
pins on their edges   2,737                        2,737
====================  ===========================  ===========================

Utilization is taken over the core less the ten SRAMs (24,024.6 um2), without tap, fill and
decap cells. The base sits 0.13 points under its target. The final revision is 0.42 points
over its ceiling, so ``make targets-crc`` fails:

::

   FAIL utilization: 48.42% (11632.3 um2 of cells in 24024.6 um2 of core less SRAMs), ceiling 48.0%
   report_targets: 1 failed

After the RTL changes of the second session, ``make targets`` and ``make targets-crc`` on
the ECO databases of routes 9 and 10 (layout from commit 61a0846) gave:

====================  ===========================  ===========================
target                yapok_fe (route 9)           yapok_fe_crc (route 10)
====================  ===========================  ===========================
cells                 73,929                       79,075
cell area             10,701.0 um2                 11,418.5 um2
utilization           44.54% (target 44.5%)        47.53% (at most 48%)
SLVT (at most 25%)    2.77% (2,051)                3.83% (3,030)
LVT                   2.13% (1,574)                4.89% (3,865)
RVT                   95.10% (70,304)              91.28% (72,180)
aspect                1.2504                       1.2504
pins on their edges   2,737                        2,737
====================  ===========================  ===========================

``make compare-pins`` gave ``PASS pin_order: 2737 pins, 0 differences`` on routes 9 and
10, and ``make handoff`` and ``make handoff-crc`` wrote 13 views each, now with the
resolved functional SDC of each corner.

Pins are counted by group and layer. The west and east edges each hold 660 pins on M4 and
650 on M6, the register port 79 pins on M5, and the clocks, resets and scan ports 38 on M7.
The pin order files of the two revisions are the same line for line
(``make compare-pins``: ``PASS pin_order: 2737 pins, 0 differences``).

Hand-off views
--------------

``make handoff`` wrote eleven files into ``handoff/`` in about a minute: the abstract LEF,
the GDS, the netlist, the pin order, SPEF and Liberty of the slow and fast corners, and the
three SDC files. ``make handoff-crc`` wrote the same set for the final revision. Each corner's Liberty view is written in a run with only that corner loaded,
from a copy of the SDC in which ``set_driving_cell`` names ``all_inputs -no_clocks``.

Both choices were compared on the base:

* The slow view written with the BUFx2 still on the clock ports was the same file, byte for
  byte, as the one written without it. Only the session's slack moved (setup 59.8 ps with the
  driver, 65.2 ps without), so the rewrite is kept as a guard.
* The fast view written with both corners loaded had arcs within 0.2 ps of the one-corner
  view, but its minimum period for ``clk_core`` was 1,111.0 ps, the slow view's figure,
  against 556.0 ps.

The extraction behind the two SPEF files uses the platform's rules, which hold one model, so
both corners get the same wires. The two corner runs extract the database separately, and
their SPEF files differ in 782 lines, in coupling values and in the order of some couplings.

Bad inputs
----------

Each check was run once on an input with a fault made by hand, and exited non-zero.

Pin ``im_data[5]`` moved from the west edge into the die, on a copy of the base database:

::

   $ make targets BUILD=build/handoff-dev/bad
   FAIL pin_edges: 1 problems, first im_data[5] at (20.042, 10.012) on no edge, not on the west edge alone
   report_targets: 1 failed

   $ make pins BUILD=build/handoff-dev/bad
   Error: write_pins.tcl, 54 1 pins off the edges, first im_data[5] at (20.042, 10.012) touches 0 edges
   flow: pin order of yapok_fe failed

25,000 RVT cells swapped to their SLVT twins and the die made 10 um taller:

::

   $ make targets BUILD=build/handoff-dev/bad_mix
   FAIL outline_aspect: die height over width 1.3054 (1.245 to 1.255)
   FAIL slvt_share: 36.50% of 73111 cells (at most 25%)
   report_targets: 2 failed

No database in the folder:

::

   $ make targets BUILD=build/handoff-dev/missing
   FAIL database: no database at build/handoff-dev/missing/flow/yapok_fe/eco.odb
   report_targets: 1 failed

The final revision's pin file with ``im_data[5]`` 48 nm further north, with two lines
swapped, and cut short with an incomplete last line:

::

   $ python3 flow/compare_revisions.py --pins BASE.pins bad_pins/moved.pins
   FAIL pin_order: 2737 pins, 1 differences, first line 10 of base has im_data[5] west M4 0.042 2.412, line 10 of other has im_data[5] west M4 0.042 2.46

   $ python3 flow/compare_revisions.py --pins BASE.pins bad_pins/swapped.pins
   FAIL pin_order: 2737 pins, 2 differences, first line 10 of base has im_data[5] west M4 0.042 2.412, line 10 of other has im_data[6] west M6 0.035 2.576

   $ python3 flow/compare_revisions.py --pins BASE.pins bad_pins/short.pins
   FAIL read: bad_pins/short.pins:101: expected pin, edge, layer, x and y, got 'im_data[99] west M4 0.042'

An SDC whose ``set_driving_cell`` names ``clk_core`` directly, and an empty ``eco.gds``:

::

   $ make handoff BUILD=build/handoff-dev/bad_gds FLOW_SDC=build/handoff-dev/bad_sdc/yapok_fe.func.sdc
   Error: write_corner_views.tcl, 56 build/handoff-dev/bad_sdc/yapok_fe.common.sdc: set_driving_cell on ports other than [all_inputs]: ...
   flow: slow views of yapok_fe failed

   $ make handoff BUILD=build/handoff-dev/bad_gds
   flow: hand-off view build/handoff-dev/bad_gds/flow/yapok_fe/handoff/yapok_fe.gds is missing or empty

Not checked
-----------

* A database with standard cells of no threshold class was not built, so that failure of
  ``slvt_share`` has not been seen.
* The hand-off views were not read back by a top-level run.
