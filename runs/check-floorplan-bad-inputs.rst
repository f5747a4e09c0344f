Floorplan check on altered layouts
==================================

The floorplan check was run on two copies of the placed DEF of run 5, each with one fault
made by hand, to see it fail.

SRAM ``g_link[4]`` turned from R0 to R180:

::

   FAIL srams: g_link[4].u_buf.u_sram.u_macro: orientation R180
   check_floorplan: 1 failed

Pin ``im_data[5]`` moved from the west edge to the north edge:

::

   FAIL pin_edges: 1 problems, first {im_data[5] at (90.000, 232.158) is not on the west edge}
   FAIL pin_order: 2 out of order, first {im_data[5] at 232.158 um along the west edge, ...}
   check_floorplan: 2 failed

Both runs exited with status 1, and the unaltered DEF passed all eleven checks.
