Placement 4 and 5: taps in the west strip
=========================================

The early sign-off of run 4 failed the tap rule:

::

   fail tapped_rows: 3.4175 % (at most 2), of the rows lie over 30 um from a tap, as a row at (2.16, 2.43)
   fail taps: 1155 cells lie over 30 um from a tap: g_link[0].u_rx.beat[100]$_DFF_P_ at (4.779, 18.36), ...

The tap pattern (a tap every 25 um, staggered) leaves out row pieces shorter than its
step. Every row of the west strip is such a piece, since the SRAMs of column a and their
halo cut it to 3.3 um, so none of its 1,270 port registers had a tap.

The grid script now puts a tap into each row piece that has none, one every 50 um from
half a step in, so every cell is within 25 um of a tap in its own row. That added 750
taps. In run 5 the early sign-off passed placement:

::

   PASS  placement    2 of 2 items passed, 24 s

Run 5 also fixed the chain of the register port flops to chain 12 (``reg_chain``), whose
pins stand below the register port, so that the constraints can name its ports. WNS was
+0.036 ns and utilization 42.04%.

The same early run failed ``sdc`` on the scan ports in mode func (no port budget is given
for ``scan_in`` and ``scan_out``) and noted that ``scan_in[12]`` and ``scan_out[12]`` are
timed by ``set_max_delay`` alone, because the SDC refers them to ``clk_core`` while
chain 12 is on ``clk_reg``. Both belong to the constraints and the sign-off
configuration, not to the placement.
