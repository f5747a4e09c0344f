Release 1.4: metal revision 1 of release 1.3
============================================

Release 1.4 (``yapok_fe_crc_rev1``) adds ``CRC_PASS`` (``LINK_ENABLE`` bit 16) and revision
code 1 to release 1.3 in metal alone, with release 1.3's spare cells, on its routed database
(``eco.def`` ``ebfe6739``). The block specification's section "Metal revision 1: CRC pass"
gives the function and the plan written before the change. The stage is
``eco/rev1/layout.tcl``, run by ``make crc-rev1`` after release 1.3 and its hand-off listing.

Edit points
-----------

The stage finds each edit point by query on the routed netlist and stops with an error where
a query does not give exactly one answer. On release 1.3's database it found:

======================  ==================================================================
edit point              found as
======================  ==================================================================
write enable, hold      ``u_regs._06678_`` and ``u_regs._07492_``, the two inputs that the
                        ten link enables' AO32 gates share; the enable's NOR2 reads the
                        inverted ``LINK_ENABLE`` decode (``u_regs._00008_``), the hold's
                        NOR2 reads the enable
write data bit 16       ``u_regs._03072_``, the inverter on ``wdata[16]``'s output
read-back               pin B of ``u_regs._15851_``, the NOR2 that loads ``core_rdata[16]``
                        from the complement of the read value (``u_regs._07427_``) and the
                        reset term that every bit's cone reaches (``u_regs._04859_``)
check result, 10 links  ``g_link[N].u_rx._1005_`` (the AND5 of the compare) in every link;
                        repair had put buffers or an inverter pair after it in six links.
                        Two loads move to the accept term in each link (the enqueue and the
                        destination-error gates) and one to its complement (the release
                        decision); the error event keeps the raw result through its inverter
revision bit 0          ``u_regs._02466_``, moved from ``g_bit[0].u_low/L`` to
                        ``g_bit[0].u_high/H``
======================  ==================================================================

Spares used
-----------

The stage takes each edit point's cells from the group nearest the point that still has all
the kinds it needs, from release 1.3's hand-off listing. It used 41 cells of 13 groups (plan:
about 31 of about 16). Each receiver took a NOR2 for its release decision beyond the plan,
and each group that serves a receiver an inverter for the bit in true polarity (section
"Where the gates went"). ``make handoff-rev1`` lists every spare as used or free.

====================  ============================================  =====
tile (group)          cells used                                    for
====================  ============================================  =====
5_3                   DFFHQNx1, AOI22x1, 2 INVx1, NOR2x1, BUFx2      register, read term, root of the bit
7_1                   INVx1, NOR2x1                                  read-back
3_2                   2 NAND2x1, 2 NOR2x1, INVx1                     links 0 and 1
4_2, 4_3, 3_3         NAND2x1, NOR2x1, INVx1 each                    links 2, 3, 4
6_6, 2_6, 5_8         NAND2x1, NOR2x1, INVx1 each, BUFx2 in 5_8      links 5, 6, 9; a branch of the bit
4_8                   2 NAND2x1, 2 NOR2x1, INVx1, BUFx2             links 7 and 8; a branch of the bit
3_7, 4_7, 5_7         BUFx2 each                                     branches of the bit
====================  ============================================  =====

The other 52 groups are untouched, and the 64 other spare flops are free. ``make
check-spares-rev1`` passes with the used cells' names (``PASS spares: rev1, 65 of 99 tiles
meet the row share, 65 groups, 780 cells (65 flops on clk_core, 41 used)``), and fails on
the same database without them, on the first used cell (``FAIL spares: input spare_7_1_nor2_0/A is on
crc_pass_read_value, not tied``), and on a name that is no spare (``FAIL spares:
spare_9_9_nand2_0 is listed as used but is no spare cell``).

Nets routed again
-----------------

The stage took up the wires of 88 nets, against the specification's estimate of about 90 and
its goal of at most 180: the nets whose pins changed, the new nets, each used group's
tie-low and the revision pair's two nets. Sign-off's figure ``nets_rerouted`` reads 85,
since three of those nets carry no wire: the revision pair's open net, and the outputs of
two of repair's inverters (``g_link[2].u_rx._1028_``, ``net11942``) whose loads all moved to
the accept terms, which stay in place with their inputs connected. Global route rerouted them on M2 to M4 and detailed route ended with no marker in
6 s. Nothing was placed: fillers and taps stay, and sign-off's ``[frozen]`` check reads the
same cells in the same places.

One trial ran detailed route with its own top layer set to M4: the router then read the
existing wires above M4 as faults and ended with 185,580 markers. The stage now stops on any
marker in its report. Its lines, run alone on that trial's report, stop with ``detailed route
left 185580 violations``, and pass on the kept run's empty report.

Where the gates went
--------------------

The check result is on each receiver's most critical path, so the receiver edit was built
in three ways and timed with the flow's extraction (worst setup of the block at SS, flow's
report; release 1.3 reads +0.055 ns there):

=====  ===========================================================  ======================
trial  receiver edit                                                 worst setup
=====  ===========================================================  ======================
1      accept = NAND(~check, ~bit), release from INV(accept)         +0.034 ns, new wires
                                                                     on M2 to M7
2      release from NOR(check, bit) on the compare's own output,     -0.067 ns, M2 to M7
       group at the centroid of all the edit's gates
3      release from NOR(copy, bit) on a copy of the check behind     +0.031 ns on M2 to M7,
       repair's buffers, group nearest the enqueue and error gates   +0.026 ns on M2 to M4
kept   trial 3 on M2 to M4, with the bit's tree of the review's      +0.031 ns
       fix (R27)
=====  ===========================================================  ======================

The enqueue and error decisions need the accept term in true polarity, which takes two
inverting stages after the check wherever it is formed, so they keep a NAND2 after the
inverter that already fed the error event. The release decision reads the complement, which
one NOR2 gives in place of its old inverter. In trial 1 the release decisions lost 76 to 138
ps. In trial 2 the compare, an AND5x1 that repair had isolated behind a buffer, took the new
gate's wire itself and slowed every path after it. Kept, the release decisions lose 14 to 64
ps in eight links, and 104 ps in link 4 and 132 ps in link 7, whose check reaches its loads
only through repair's inverter pair, so that the NOR2 reads the pair's second inverter.

Worst setup slack at SS to each check-stage register, from release 1.3's extraction
(before) and the change's (after), by ``make paths-rev1``:

=====  ===============  ===============  ===============  ===============  ===============  ===============
link   enq_valid        ev_enqueue       ev_cause[0]      ev_error         release_valid    ev_crc_error
=====  ===============  ===============  ===============  ===============  ===============  ===============
0      0.154 / 0.057    0.152 / 0.055    0.174 / 0.078    0.149 / 0.052    0.169 / 0.105    0.179 / 0.144
1      0.142 / 0.052    0.134 / 0.044    0.150 / 0.060    0.131 / 0.041    0.141 / 0.082    0.160 / 0.126
2      0.123 / 0.048    0.123 / 0.048    0.156 / 0.080    0.136 / 0.061    0.147 / 0.113    0.152 / 0.129
3      0.143 / 0.064    0.147 / 0.067    0.188 / 0.109    0.169 / 0.090    0.183 / 0.144    0.201 / 0.177
4      0.142 / 0.045    0.169 / 0.073    0.179 / 0.107    0.157 / 0.085    0.194 / 0.090    0.198 / 0.175
5      0.116 / 0.034    0.120 / 0.038    0.143 / 0.061    0.120 / 0.039    0.131 / 0.092    0.147 / 0.122
6      0.178 / 0.115    0.178 / 0.114    0.190 / 0.127    0.158 / 0.095    0.181 / 0.167    0.200 / 0.190
7      0.123 / 0.035    0.124 / 0.037    0.149 / 0.062    0.131 / 0.043    0.163 / 0.031    0.176 / 0.153
8      0.120 / 0.056    0.120 / 0.055    0.120 / 0.055    0.105 / 0.040    0.110 / 0.081    0.131 / 0.115
9      0.153 / 0.105    0.153 / 0.105    0.166 / 0.119    0.151 / 0.104    0.156 / 0.141    0.175 / 0.169
=====  ===============  ===============  ===============  ===============  ===============  ===============

The worst path of the block after the change is link 7's release decision (+0.031 ns in the
flow's report), and link 5's enqueue decision follows at +0.034 ns. The paths of the bit
itself have 0.39 to 0.45 ns to spare at SS, and the read-back 0.13 ns. No path got a timing
exception.

The two paths, before and after (flow's extraction, SS, delay and arrival in ps)::

   link 5, enqueue  before  g_link[5].u_rx._1794_/Y (AND5x1)       35.2  1095.1
                            rebuffer11894/Y (BUFx3)                 34.1  1129.1
                            g_link[5].u_rx._1822_/Y (AND4x2)        62.4  1191.5   slack 116
                    after   g_link[5].u_rx._1794_/Y (AND5x1)       35.2  1095.1
                            rebuffer11894/Y (BUFx3)                 31.0  1126.1
                            rebuffer8147/Y (INVx1, the error's)     48.0  1174.1
                            spare_6_6_nand2_0/Y (NAND2x1)           45.1  1219.2
                            g_link[5].u_rx._1822_/Y (AND4x2)        54.3  1273.5   slack 34
   link 7, release  before  g_link[7].u_rx._1794_/Y (AND5x1)       49.2  1087.4
                            rebuffer6755/Y (INVx3)                  25.4  1112.8
                            g_link[7].u_rx._1819_/Y (OA331x1)       51.2  1164.0   slack 163
                    after   g_link[7].u_rx._1794_/Y (AND5x1)       49.2  1087.4
                            rebuffer6755/Y (INVx3)                  28.5  1115.9
                            rebuffer6754/Y (INVx1)                  66.8  1182.7
                            spare_4_8_nor2_0/Y (NOR2x1)             63.6  1246.3
                            g_link[7].u_rx._1819_/Y (OA331x1)       49.1  1295.4   slack 31

Masks changed
-------------

``make masks-rev1`` compares release 1.3's ``eco.gds`` with release 1.4's ``rev1.gds`` layer by
layer, flattened (``flow/compare_masks.py``, about 5 minutes with two workers). Every layer
below M1 is equal, and so are M1, V7 to V9, M8, M9 and every pin and label layer:

========  =========  =========  ===========  =========  ==============================
layer     shapes     shapes     shapes in    XOR area   change
          1.3        1.4        the XOR      um2
========  =========  =========  ===========  =========  ==============================
M2        1,071,794  1,072,397  465          6.873      new and removed wires
V1        2,729,269  2,729,305  234          0.076      new and removed vias
V2        376,224    376,578    700          0.227      new and removed vias
M3        781,079    782,072    507          11.840     new and removed wires
V3        158,264    158,575    411          0.178      new and removed vias
M4        349,078    349,506    210          14.279     new and removed wires
V4        109,594    109,568    26           0.015      removed only
M5        213,692    213,612    21           0.651      removed only
V5        40,022     40,006     16           0.012      removed only
M6        92,967     92,937     10           11.912     removed only
V6        25,578     25,574     4            0.004      removed only
M7        35,574     35,568     2            1.068      removed only
========  =========  =========  ===========  =========  ==============================

Twelve masks change: M2 to M7 and V1 to V6. The new wires lie on M2 to M4 (and M1 pin
access), so V1 to V3 and M2 to M4 carry the edit. M5 to M7 and V4 to V6 change only where
eleven touched nets lost wires that ran there: five of the compares' outputs, four outputs
of repair's buffers and inverters after them, and the write enable and hold term, which repair and the router had taken to
the upper metals for their length. Keeping those masks would mean keeping the old wires of
nets whose pins change, which the router cannot do in part. The compare was seen to fail on a
bad input: release 1.3's ``final.gds`` against its ``eco.gds``, whose ECO stage added hold
cells, gives ``FAIL masks: layers below M1 differ: GCut_drawing, Active_drawing,
LIG_drawing, LISD_drawing, V0, SDT_drawing, LVT_drawing`` and exit status 1.

Record run
----------

``signoff run signoff/yapok_fe_crc_rev1.toml --record`` ran on the working build, started at
commit 763ec88 with the kept layout (``rev1.def`` ``36a43e16``), beside two DRC draws, the
clean build below and a CI run, and took 115 minutes::

   PASS  bench        16 of 16 items passed, 561 s
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 1743 s
   PASS  gatesim      24 of 24 items passed, 2084 s
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed, 2543 s
   PASS  ir           2 of 2 items passed, 3230 s
   PASS  sdc          21 of 21 items passed, 4582 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       4 of 4 items passed, 2123 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yapok_fe_crc_rev1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +0.046787 ns at SS (``g_link[7].u_rx.beat[72]`` to
``g_link[7].u_rx.enq_valid``), +0.327 ns at TT and +0.404 ns at FF, hold +0.012418 ns at FF,
workload power 83.881 mW at TT (goal at most 83.9), IR drop 1.08% (VDD) and 1.11% (VSS),
clock-pin slew 39.9 ps at TT, port registers within 14.3 ps of the mean, wire 872,810 um,
and the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
and ``nets_rerouted`` at 85 of at most 180 (sign-off's count; the stage's list of 88 also
holds nets without wires). The faults were caught as planned:

* the revision bit left at 0, by gate-level simulation of the final netlist (``ID reads
  59461a01``, from every start);
* link 4's edit left out, by equivalence (``5 of 14805 registers' next states differ from the
  synthesised netlist: g_link[4].u_rx.enq_valid, g_link[4].u_rx.ev_cause[0]``);
* release 1.3's RTL, by the bench (``registers`` run, ``ID reads 59461a01``);
* a used spare output, by the spare check (``FAIL spares: output``).

Record run 1, at commit 57e6143 on the layout before the review's fixes, failed the goal
``cells_removed`` (1, at most 0): with its net moved to the tie-high, ``g_bit[0].u_low`` had
no net at all. It was stopped in its faults, and the stage now swaps the pair's nets.

Clean build
-----------

A fresh clone of commit ad3e7d5 with an empty build folder (``build`` a link to an empty
cache folder, the locked limits beside the clone for the lock check) rebuilt at four
threads, two layouts at a time, routes 12 and 11, the preset ECO, the 1 GHz grade, release
1.3 with its hand-off listing and release 1.4. Moved to commit 763ec88, it rebuilt release
1.4 alone. Every DEF came out as released or as recorded, by sha256:

============================  ========  ==========================
layout                        DEF       as
============================  ========  ==========================
route 11 (``make eco``)       e25ded83  released (release 1.0)
route 12 (``make eco-crc``)   5ddbd928  released (release 1.0)
preset ECO                    04a4d31e  released (release 1.1)
1 GHz grade                   f9d6ffe4  released (release 1.2)
release 1.3                   ebfe6739  released (release 1.3)
release 1.4                   36a43e16  the record run's
============================  ========  ==========================

Release run
-----------

The clean clone was moved to commit 25ba3f6, which adds the record run's row and documents
and no input of synthesis, layout or sign-off, and ``signoff run
signoff/yapok_fe_crc_rev1.toml --release`` ran on that build alone, in 97 minutes::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed, 2007 s
   PASS  ir           2 of 2 items passed, 2210 s
   PASS  sdc          21 of 21 items passed, 3251 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS yapok_fe_crc_rev1: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal the record run's: setup +0.046787 ns, hold +0.012418 ns, power 83.881 mW,
wire 872,810 um. On the same build the own checks passed (section "Own checks"), ``make
handoff-rev1`` wrote 18 views with the spare listing (41 used, 739 free) and ``make
readback-rev1`` passed.

Against release 1.3
-------------------

Sign-off figures of release 1.3's record run and release 1.4's (worst of the register and
output paths at each corner):

====================================  ==========================  ==========================
figure                                release 1.3                 release 1.4
====================================  ==========================  ==========================
setup slack, func, SS / TT / FF       +0.063 / +0.263 / +0.332    +0.047 / +0.264 / +0.332 ns
hold slack, func, SS / TT / FF        +0.036 / +0.023 / +0.012    +0.036 / +0.023 / +0.012 ns
``clk_core`` mean arrival, SS / FF    275.6 / 174.8 ps            275.6 / 174.9 ps
clock-pin slew at TT (at most 60)     39.9 ps                     39.9 ps
workload power at TT (at most 83.9)   83.872 mW                   83.881 mW
IR drop VDD / VSS                     1.08% / 1.11%               1.08% / 1.11%
standard cells, utilization           78,579, 47.33%              78,579, 47.33%
spare cells used                      0 of 780                    41 of 780, in 13 groups
wire length                           871,861 um                  872,810 um
nets routed again                     n/a                         85 (at most 180)
masks changed                         n/a                         12 (M2 to M7, V1 to V6)
``ID``                                0x59461A01                  0x59461A03
DRC windows judged                    290 of 437 (eleven draws)   240 of 437 (five draws)
====================================  ==========================  ==========================

What failed or was not checked
------------------------------

* The own equivalence step (``make equiv-rev1``) ended undecided twice; sign-off's proofs
  stand in (section "Own checks").
* Scan cannot set or observe the spare flop, and no functional test pattern for the chip's
  tester exists (integration note, "Release 1.4: metal revision 1").
* 197 of the 437 DRC windows were judged by no draw, most over the SRAM columns.
* Masks M5 to M7 and V4 to V6 change by removed wires alone; keeping them would need the
  router to keep part of a net's old wire, which it cannot.
* Two of repair's inverters (in the trees of links 2 and 7) now drive nothing, since every load
  they had moved to an accept term; a metal-only change cannot remove them, and they still
  switch with their input.
* The patched copy runs the final revision only, so the base revision's code of 0 from the
  patched RTL (review R22) is checked by reading.
* Timing of the new paths rests, as every figure, on the SRAM's typical-only view where a
  path touches an SRAM; none of the edited paths does.

Own checks
----------

On the working build and again on the clean build below:

* ``make four-state-rev1``: the four-state bench passes on the copy's RTL, on its netlist and
  on the edited netlist ``rev1.v``, which reads ``LINK_ENABLE 00000000 after the first
  resets``, ``000103ff with the links enabled`` and ``00000000 after the second core reset``,
  and ``ID 59461a03``.
* ``make scan-shift-rev1``: all 16 chains of the edited netlist shift (``SCAN PASS``), with
  release 1.3's chain record, since the spare flop is outside every chain.
* ``make targets-rev1``: 47.33%, 78,579 cells of which 780 spare and 14 revision cells, SLVT
  3.06%, outline and pin edges as released.
* ``make readback-rev1``: the LEF and the pin order equal route 12's byte for byte, every
  port group of the views within 2.2 ps of the routed block at SS and FF (5 ps allowed),
  and the GDS and LEF agree in outline, 2,770 pin shapes and 2,739 labels.
* ``make equiv-rev1``: the own proof of the edited netlist against the copy's RTL ends
  undecided (exit 2), twice, and is a listed miss (``tools/logs/equiv-rev1.txt``). The spare
  flop finds no partner in the RTL, also with the resets named. Sign-off's ``equiv`` (against
  the copy's netlist) and ``rtl`` (against the RTL) prove it.
