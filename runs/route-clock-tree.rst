Clock tree and port hold
========================

The first tree used LVT buffers (BUFx4, BUFx8, BUFx12f, with BUFx16f at the root) on M5
wire values, with the SRAM clock pins taken off before the tree and each hung on its
nearest leaf net after it. Its insertion was 342 to 377 ps at SS by the tree builder's
estimate. Hold repair then stopped at its buffer limit with 13,591 buffers in and the
worst endpoint almost where it began: insertion 341.7 to 376.6 ps, skew 34.9 ps, 13,591
hold buffers, and the worst hold endpoint still at -98.6 ps on ``g_link[4].u_rx.beat[11]``
(the tool's lines are in ``tools/logs/route-clock-tree.txt``).

The worst endpoints were all input registers fed straight from a pin. An input arrives at
the mean clock arrival with a minimum delay of 0, so such a register misses hold by the
5% derates on both clock paths (a tenth of the insertion, 30 ps at SS), its hold time
and the 8 ps uncertainty, about 55 ps in all. Hold repair does not buffer these port nets.
The SRAMs hung on leaf nets also slowed those leaves, and arrived up to 64 ps after the
mean.

Three changes were made:

* SLVT clock buffers, which cut the estimated insertion to 288 to 315 ps.
* A buffer of its own for each SRAM clock pin, fed from the input of the nearest leaf
  buffer, so the SRAM sits at the depth of the registers (within 27 ps of the mean at
  the tree stage, within 15 ps once extracted).
* Chains of HB4xp67 cells in front of every pin-fed register, added one cell a round
  until the pin meets the hold margin. Three rounds placed 2,733 cells. The input strip
  region was dissolved for them, because its neighbours are SRAMs and the region had too
  few free sites (DPL-0036, 1,383 sites short).

With these, hold repair on the other endpoints added 4,106 buffers in 2 s instead of
11 minutes, and the tree stage ended with setup +68 ps and hold +12 ps (the margin).

================================  ===========  ============  ============  =============
run                               insertion    setup ns      hold ns       hold cells
================================  ===========  ============  ============  =============
LVT tree, SRAMs on leaf nets      342-377 ps   +0.057        -0.099        13,591
SLVT tree, SRAM buffers, chains   288-315 ps   +0.068        +0.012        2,733 + 4,106
================================  ===========  ============  ============  =============

The tree builder's estimate is pessimistic. After routing and extraction the insertion of
clk_core is 134 to 180 ps at SS and 84 to 107 ps at FF (``clocks_final.txt``), and the
port registers lie within 27 ps of the mean at SS and 15 ps at FF.

Not tried: clocking the input registers early on purpose, which would shorten the
chains.
