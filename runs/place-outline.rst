Placement 1 and 2: outline and growth factor
============================================

The floorplan script sizes the outline from the netlist. Both runs used the same base
netlist (61,810 cells, 15,914 registers, 9,095.5 um2 of standard cells) and the functional
SDC at SS, with the clock at the specification's 1.111 ns from the start.

Sizing
------

Utilization is standard-cell area (no tap, fill or decap cells) over the core less the
ten SRAM footprints (15,561 um2). The script measures the scan swap by query, every
DFFHQN against its SDFH twin, which adds 1,159.9 um2 (13%, since a sixth of the cells are
flops). It then grows the sum by ``area_growth`` and solves for a die 1.25 times taller
than wide with a 2.16 um core margin, snapped to sites and rows.

Run 1 took ``area_growth`` = 1.08 and placed at 43.2%. That factor only covered what
placement adds, while the specification's 44.5% is the utilization of the finished
layout, and the final revision must stay under 48% on the same outline. Run 2 used 1.12,
derived as:

* placement repair: 1.05 (run 1 placed 10,753 um2 against 10,255 um2 of scan netlist),
* clock tree: 1.01 (about 800 leaf buffers for 15,900 flops),
* hold buffers on the SRAM inputs: 1.055 (about three small hold buffers on each of the
  2,640 SRAM inputs, which need about 50 ps of hold at every corner).

Column positions
----------------

The columns follow from each region's area by query: 376 um2 of input port registers in
the west strip, 1,621 um2 of receivers and read control of the seven links of columns a
and b in the shared channel, 5,427 um2 in the middle (queue managers, arbiter, register
file and the receivers of column c) and 1,525 um2 of crossbar and transmitters in the east.

==================  =================  =================
figure              run 1              run 2
==================  =================  =================
area_growth         1.08               1.12
die (um)            183.762 x 229.770  185.814 x 232.200
aspect              1.2504             1.2496
channel a-b (um)    12.99              13.36
middle (um)         43.48              44.72
WNS / TNS (ns)      +0.056 / 0         +0.077 / 0
utilization placed  43.20%             42.66%
==================  =================  =================

Region densities in run 1 were 46% (strip), 51% (channel), 51% (middle) and 45% (east),
and the global route left one track of overflow. The worst path ran from
``u_regs.link_enable[0]`` through the free-list search to ``g_link[0].u_qm.alloc_buf[0]``.

What is not covered: the 1.055 for hold buffers is an estimate until the clock tree and
hold repair run, so the outline stays a variable (``die_width_um``) until RTL freeze.
