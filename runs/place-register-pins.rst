Placement 5 and 6: register port pins moved east of the SRAMs
==============================================================

The global route after run 5 left 5 tracks of overflow on 5 gcell edges, all along the south
edge, with the tightest spot at 117% of what detailed routing can fill (the router's lines
are in ``tools/logs/place-register-pins.txt``).

The congestion map showed a hot band under the bottom SRAMs of columns b and c. The
register port pins (0.58 to 0.86 of the south edge) stood partly under those SRAMs, and
their wires could reach the register file in the middle only along the 2 um of rows
below the macros, where M1 to M4 are free.

Run 6 moves the ``reg_`` band to 0.70 to 0.90 of the width and ``clk_reg`` to 0.69, all
under the middle region.

=================================  ==================  ====================
figure                             run 5               run 6
=================================  ==================  ====================
overflow after global route        5 tracks, 5 edges   1 track, 1 edge
tightest gcell                     117% at (122, 5)    115% at (121, 135)
WNS / TNS (ns)                     +0.036 / 0          +0.061 / 0
utilization placed                 42.04%              42.38%
=================================  ==================  ====================

The tightest gcell is now at the pin edge of column c, where 512 data pins of its SRAM
meet the middle region. Routing demand is 20% of the resources overall, with M4 (31%)
and M6 (27%) the fullest layers.

Worst paths in run 6 are the 32-bit counters of ``u_regs`` (``value[0]`` to
``value[31]``, +61 ps) and the in-flight counts of ``u_arb``. All slacks are with ideal
clocks and placement parasitics. The clock tree, hold repair and routing are not run yet.
