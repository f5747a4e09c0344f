Placement 2 to 4: input port registers held to the west strip
==============================================================

In run 2 only 845 of the 1,240 registers loaded by ``im_`` ports stood in the west strip.
The rest were spread up to 75 um inward, mostly into the channel between columns a and b,
because half of each beat goes straight from the port register to the SRAM's write data.
The plan puts the port registers in a strip at the west edge, next to their pins.

Run 3 added two regions: the input port registers in the strip, and the registers behind
the ``om_`` ports in the east. The east group came out empty, because those ports are
driven by the inverter behind the QN of each register, not by the register itself. The
placer then kept every other cell out of the empty east region as well:

::

   region east       x  171.1 to  183.7 um, density 0.0%
   output port drivers in the east region: 882 of 1300

So a region here also keeps out the cells of no group. Run 4 keeps the strip alone, whose
only content is the port registers, and sizes it from their scan area at a density of
0.62 (3.33 um).

===========================  ============  ==============  ============
figure                       run 2         run 3           run 4
===========================  ============  ==============  ============
regions                      none          strip and east  strip
WNS / TNS (ns)               +0.077 / 0    +0.054 / 0      +0.059 / 0
port registers in strip      845 of 1240   1270 of 1270    1273 of 1273
``om_`` drivers in the east  1263 of 1300  882 of 1300     1295 of 1300
strip / east density         50% / 40%     63% / 0%        63% / 39%
===========================  ============  ==============  ============

Input paths keep more than 240 ps of slack either way, so the strip costs nothing in
timing. The counts of port registers differ between runs because repair puts buffers on
some port nets.
