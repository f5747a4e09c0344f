SRAM column gap
===============

The first detailed route left 12 spacing markers that it could not remove, all between
the back-to-back SRAM columns b and c::

    violation type: Metal Spacing
        srcs: inst:g_link\[1\].u_buf.u_sram.u_macro inst:g_link\[2\].u_buf.u_sram.u_macro
        bbox = (89.2480, 2.1600) - (89.2620, 48.9600) on Layer M1
    [WARNING DRT-9910] 12 violations are left after 12 rounds; this layout does not close.

The floorplan placed column c on the first site after column b, so the two SRAMs'
obstructions on M1 to M4 stood 14 nm apart along each pair. One more site (68 nm) still
left one marker on M4 at each pair. The floorplan now keeps ``sram_pair_gap`` (0.2 um)
between them, rounded up to the site grid. Column c and the middle region move east
by 0.216 um, and the middle loses that much width.

=============  ===============  ==============
gap            route markers    layers
=============  ===============  ==============
14 nm          12               M1 to M4
68 nm          3                M4
0.230 um       0                none
=============  ===============  ==============

The die, the pins and the other columns are unchanged. The floorplan record of the base
revision changes with column c, so the final revision must be placed again on it.
