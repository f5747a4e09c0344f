Final revision on the base outline
==================================

The final revision's netlist (CRC check on, 9,635.0 um2 of standard cells against 9,095.5
for the base netlist of the same day) was placed on the base revision's outline, as the
plan requires before the outline is frozen.

The first try set only the die width. The script then derived the column positions from
the final revision's own region areas, and the wider channel (14.51 um against 13.36)
moved columns b and c by 1.2 um. The final revision must keep the base's macro places, so
the floorplan script now takes a floorplan record of another run (``FLOW_FROZEN``): die,
regions and SRAM places come from it and only the netlist changes.

==========================  ==============  =================  =================
figure                      base, run 5     final, derived     final, frozen
==========================  ==============  =================  =================
cells placed                69,419          74,974             75,112
cell area (um2)             10,845.7        11,419.0           11,432.3
utilization placed          42.04%          44.26%             44.31%
WNS / TNS (ns)              +0.036 / 0      +0.050 / 0         +0.114 / 0
check of the floorplan      pass            columns moved      pass
==========================  ==============  =================  =================

With the frozen record, die area, SRAM places and orientations and every pin place in the
placed DEF of the final revision are the same as in the base's (equal hashes of the
DIEAREA line, the SRAM components and the pin section).

The final revision places 5.4% more cell area than the base. If the base ends at 44.5%
after layout, the final revision would reach about 46.9%, under the specification's 48%.
That is an estimate: both netlists change further before RTL freeze, and the ratio must be
read again on the routed databases.
