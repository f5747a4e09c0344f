Frozen floorplan as a committed input
=====================================

Until now only the die width was fixed. Every run derived the region boxes and SRAM origins
again from the base netlist's unit areas, and the final revision read the base's floorplan
record from the build folder. An ECO, another synthesis version or a derivative would have
moved SRAMs, regions and pins.

The floorplan record of the frozen base netlist (die and core boxes, region boxes, and each
SRAM's link, column, orientation and origin, rounded to the 1 nm grid) is committed as
``flow/floorplan_frozen.tcl``. Both revisions read it by default. ``FLOW_FROZEN=derive`` keeps
the derivation for a new outline. Pins are placed from the pin plan and the committed die,
so nothing in their places comes from the netlist.

Same floorplan as routes 9 and 10
---------------------------------

Routes 9 and 10 were built with the derivation at commit 7654658. The floorplan
and power grid stages of both revisions were rebuilt with that commit (the reference) and
with commit efe7153, which reads the committed file, and the grid stage's DEFs compared with
``flow/compare_revisions.py`` as it stood then (die, every pin's shapes and place, SRAM
masters, places and orientations, every special wire):

================================  ===========  ========  ==========  ================
compare                           die          pins      SRAMs       grid wires
================================  ===========  ========  ==========  ================
base, derived vs committed        same         2,739 /0  10 /0       81,484 /0
final, derived vs committed       same         2,739 /0  10 /0       81,484 /0
base derived vs final committed   same         2,739 /0  10 /0       81,484 /0
================================  ===========  ========  ==========  ================

The two base DEFs are also equal line for line (``diff`` is empty). A third floorplan with
``FLOW_FROZEN=derive FLOW_DIE_WIDTH=181.818`` at efe7153 gave the same DEF again, so the
derivation still reproduces the committed numbers.

::

   die 181.818 x 227.340 um (aspect 1.2504), core 177.498 x 223.020 um
   floorplan frozen from flow/floorplan_frozen.tcl
   PASS die_area: (0.000, 0.000) (181.818, 227.340)
   PASS pins: 2739 pins, 0 differ
   PASS macros: 10 macros, 0 differ
   PASS power_grid: 81484 special wires, 0 only in base, 0 only in other

On the routed layouts, the final revision's sign-off now compares outline, pins and pin
order with the base's routed DEF (its ``[frozen]`` table), and the revision compare covers
SRAM places and the power grid. Their results on routes 11 and 12 are in the sign-off
records.

Not checked: the routed DEFs of routes 9 and 10 themselves are not in the build folder any
more, so the comparison is made at the grid stage, after which neither pins nor SRAMs move.
