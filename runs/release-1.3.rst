Release 1.3: sign-off of yapok_fe_crc_spares
=============================================

Release 1.3 is the final revision with release 1.1's function, spare cells and a metal
revision code, laid out anew on the released floorplan (``runs/spares-recovery.rst``, run D).

Record run
----------

``signoff run signoff/yapok_fe_crc_spares.toml --record`` ran on the working build, started at
commit 012fc33 with layout run D (``eco.def`` ``ebfe6739``, ``eco.gds`` ``c8e7d417``, netlist
``c5aa07c1``, by sha256), and took 78 minutes beside the clean build below and two DRC draws.

::

   PASS  equiv        6 of 6 items passed, 515 s
   PASS  bench        16 of 16 items passed, 587 s
   PASS  slack        36 of 36 items passed, 868 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  ir           2 of 2 items passed, 2861 s
   PASS  sdc          21 of 21 items passed, 4355 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 685 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yapok_fe_crc_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

The goal on power read ``power_mw | pass | 83.872 (at most 83.9)``, and the faults were
caught as planned: a used spare output (``FAIL spares: output``), a cut chain (``SCAN FAIL
chain 7``), a moved SRAM (``FAIL macros``) and release 1.0's preset (``BENCH FAIL`` in the
registers run). The row was committed as 333a97f.

Clean build and release run
---------------------------

A fresh clone of commit 012fc33 with an empty build folder (``build`` a link to an empty
cache folder, the locked limits beside the clone for the lock check) rebuilt everything at
four threads, one layout at a time: synthesis of both revisions and of the three patched copies' netlists,
then route 12, release 1.3, route 11, the 1 GHz grade and the preset ECO. Every DEF came out
as released or as recorded, by sha256:

============================  ========  ==========================
layout                        DEF       as
============================  ========  ==========================
route 11 (``make eco``)       e25ded83  released (release 1.0)
route 12 (``make eco-crc``)   5ddbd928  released (release 1.0)
preset ECO                    04a4d31e  released (release 1.1)
1 GHz grade                   f9d6ffe4  released (release 1.2)
release 1.3                   ebfe6739  the record run's
============================  ========  ==========================

Release 1.3's own checks passed on that build: the floorplan check (44.87% placed, in the
band of 40.50 to 45.50%, chains, keep-outs, pins, layers), ``compare-spares`` (10 SRAMs and
the grid equal to route 12's), ``targets-spares`` (47.33%), ``check-spares`` (65 groups, 7
pairs), the scan shift of all 16 chains and the four-state run (``ID 59461a01``). ``make
handoff-spares`` wrote 18 views, the spare listing among them (794 cells), and ``make
readback-spares`` found the LEF and pin order equal to route 12's and every port group
within 2.2 ps at SS and FF.

The clone was then moved to commit 333a97f, which adds the record run's row and documents
and no input of synthesis, layout or sign-off, and the release run was started on the same
build folder, with nothing built again::

   signoff run signoff/yapok_fe_crc_spares.toml --release --out build/signoff/yapok_fe_crc_spares

Release run 1 passed 21 checks, the last of them ``ir`` at 3,690 s, and was then killed by
the machine's out-of-memory killer (``Out of memory: Killed process 758 (python3)``, 9.1 GB
resident), while four ``--only faults`` runs of the released configurations and four DRC
draws ran beside it. It left no verdict. Release run 2 was started on the same build at
09:55 with nothing else heavy beside it, and had passed 18 checks (``lvs`` at 1,106 s) when
the session's six-hour limit stopped it.

Release run 3 ran on the same build folder with the clone moved to commit 750410a, which
adds only records and documents to 333a97f. ``make crc-spares-src synth-spares eco-spares``
rebuilt nothing first (the patched copy took 12 changed documents, and synthesis and
layout found their inputs unchanged). The run took 59 minutes from 10:37, its faults included,
with nothing else heavy beside it (13 to 15 GB of memory in use when looked at)::

   PASS  equiv        6 of 6 items passed, 347 s
   PASS  bench        16 of 16 items passed, 388 s
   PASS  slack        36 of 36 items passed, 556 s
   PASS  frozen       3 of 3 items passed, 579 s
   PASS  lvs          7 of 7 items passed, 821 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  sdc          21 of 21 items passed, 2916 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 580 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS yapok_fe_crc_spares: 31 passed; not applicable: antenna, rebuilt, levels

Every recorded figure was measured again within its tolerance, and setup, hold, power,
cell area and exceptions came out equal to the record run's: setup +0.063494 ns, hold
+0.012418 ns, power 83.872 mW (goal: at most 83.9), 11,371 um2 of cells, 9 exceptions on 324
endpoints. The four faults were caught as in the record run. The netlist it read is
``c5aa07c1`` and the DEF ``ebfe6739``, by sha256, as recorded. The GDS reads ``2d0cee56``
against the record run's ``c8e7d417``: the two differ only in the write dates of the
library and its 207 structures, and with those records' dates zeroed both read ``eb134402``
(a short Python comparison of the two files, not committed). Release 1.3 is signed off by
this run.

Against release 1.1
-------------------

Release 1.1's figures are its preset ECO's sign-off (release run 2) and, for hold cells and
overflow, route 12, on which that ECO added 60 cells and no hold cell. Release 1.3's come from
the record run, the flow's reports of run D and ``make hold-buffers``.

==================================  =========================  =========================
figure                              release 1.1                release 1.3
==================================  =========================  =========================
hold cells, scan data inputs        2,686 (158.8 um2)          238 (14.0 um2)
hold cells, port input paths        2,711 (274.6 um2)          3,746 (297.8 um2)
hold cells, SRAM input pins         2,828 (220.4 um2)          1,593 (101.7 um2)
hold cells, other                   56 (3.3 um2)               6 (0.4 um2)
hold cells, all                     8,281 (656.9 um2)          5,583 (413.9 um2)
standard cells                      80,020                     78,579
spare and revision cells            0                          780 and 14 (79.3 um2)
utilization (core less SRAMs)       47.84%                     47.33%
cell area                           11,494.5 um2               11,371.3 um2
setup slack, func, SS / TT / FF     +0.085 / +0.262 / +0.335   +0.063 / +0.263 / +0.332 ns
hold slack, func, SS / TT / FF      +0.026 / +0.019 / +0.011   +0.036 / +0.023 / +0.012 ns
workload power at TT                83.87 mW                   83.87 mW
leakage at TT, clock power          1.349 mW, 5.56 mW          1.343 mW, 5.25 mW
SRAM power (assumed)                55.71 mW                   55.71 mW
wire length                         820,731 um                 871,861 um
``clk_core`` mean arrival, SS / FF  280.1 / 176.2 ps           275.6 / 174.8 ps
clock skew, port registers (SS)     24.5 ps, 14.5 ps           27.1 ps, 13.6 ps
clock-pin slew at TT (at most 60)   54.9 ps                    39.9 ps
IR drop VDD / VSS                   0.82% / 0.87%              1.08% / 1.11%
global-route overflow               6 edges                    13 edges
DRC windows judged                  233 of 437 (five draws)    290 of 437 (eleven draws)
==================================  =========================  =========================

Power came out at release 1.1's figure (83.8717 against 83.8671 mW), just under the goal of
83.9 mW. Clock power fell by 0.31 mW and leakage by 0.006 mW with 2,700 fewer hold cells, and the
logic's own power rose by about as much, while the wire length grew by 6%. The chains
restitched by leaf jump between leaves, and the SRAMs' clock runs from higher in the tree.
What each of these adds is measured in section "Wire length by class". The worst IR drop of either rail lies at a clock buffer at the west
edge, at a third of the 3% limit. The overflow edges are each one track over the adjusted
capacity, and detailed routing is clean.

Wire length by class
--------------------

The routed wire of both releases was split by the class of each net with
``flow/wire_by_class.py``, on release 1.1's ``preset.def`` (``04a4d31e``) and release 1.3's
``eco.def`` (``ebfe6739``), both rebuilt with their released hashes::

   python3 flow/wire_by_class.py --layers \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
     release-1.1=build/flow/yapok_fe_crc_preset/preset.def \
     release-1.3=build/flow/yapok_fe_crc_spares/eco.def

The script sums the drawn segments of every routed path in the DEF's nets and sorts each
net by what it connects:

- scan: the chain links from a flop's output through any buffers to the next SI pin, the
  scan enable tree from ``scan_en`` to the SE pins, and the nets at the chains' own ports
  (``scan_mode`` also drives logic, so its nets count with the other nets);
- SRAM clock: the nets from each SRAM's own clock buffer to its clock pin;
- clock: the rest of the trees of ``clk_core`` and ``clk_reg``, traced from the ports through
  buffers, inverters and clock gates;
- other: every other signal net.

Every chain flop's output also drives logic, so most links share their net with the
function. On such a net only the branch to the SI pin counts as scan (the wire that would be
left hanging if the pin were taken off), and the rest stays with the other nets. The tree
nets that feed the SRAMs' buffers are split in the same way. The LEF files give only the
cell outlines that tell which end of a wire reaches which pin.

The script stops with exit status 1 and a message when a file is missing, when a line of the
NETS section cannot be read, or when a class comes out empty. It was run once on each of
these: a DEF path that does not exist, a copy of release 1.3's ``final.def`` with a line
``+ SHIELD VDD`` put into a net's wiring, and release 1.3's ``eco.def`` with the SRAM clock
pin given as ``CLK``, which the SRAM macro does not have::

   wire_by_class: no such DEF file: build/flow/yapok_fe_crc_preset/missing.def
   wire_by_class: /var/cache/yapok-fe/runC/wire/bad_line.def:530894: cannot read line: + SHIELD VDD
   wire_by_class: build/flow/yapok_fe_crc_spares/eco.def: class 'sram clock' is empty

========================  ==============  ==============  ================
class                     release 1.1 um  release 1.3 um  change um
========================  ==============  ==============  ================
scan chain links          24,956          67,079          +42,122 (+169%)
scan enable               21,067          23,033          +1,966 (+9%)
scan ports                1,051           1,131           +80
SRAM clock                195             197             +2
rest of the clock tree    27,269          26,680          -589 (-2%)
other signal nets         746,192         753,741         +7,549 (+1.0%)
total                     820,731         871,861         +51,130 (+6.2%)
========================  ==============  ==============  ================

The totals are the sign-off figures to the micrometre. Those come from sign-off's routing
check, which sums the drawn wire of the signal nets in the routed DEF, on release 1.1's
release run 2 and release 1.3's record run, which read DEFs of the same hashes.

Most of the growth, 42,122 of 51,130 um, is in the chain links. Release 1.3 restitches each chain after the tree so that
neighbours share a leaf buffer, which took the scan hold cells from 2,686 to 238. The
restitch takes a chain's leaves in the order of the mean stitched place of their flops. A
chain was stitched as a snake, up the west half of its band and down the east half, so a
leaf whose flops lie on both halves gets a mean place near the top of the snake wherever it
sits, and the chain runs up and down its band to reach such leaves. Of the 1,582 leaf groups,
454 lie on both halves of their chain. A short Python count of the links on the same DEFs
(not committed) gives the distance from each flop to the next:

- the links' flop-to-flop distance grew from 34,250 to 75,208 um;
- links longer than 20 um went from 93 (3,118 um) to 648 (47,565 um), and 45,465 um of the
  latter run north and south;
- the scan wire on M5 and M7 grew from 4,640 to 45,799 um;
- design repair put buffers on 193 of the links, and their nets from those buffers to the SI
  pins hold 18,785 um.

The SRAMs' clock adds no wire to speak of. Each SRAM's buffer sits at its clock pin in both
releases, and the branches of the tree that reach the ten buffers come to 160 um in release
1.1 and 172 um with the feed two levels higher. The rest of the tree is 2% shorter, and the
other signal nets, placed anew, grew by 1%.

Every chain link hangs on a flop's output, which switches in functional mode as well, so
the 42,000 um of longer links load switching nets. That agrees with the logic's power
rising by about what the clock saved, although the scan wire's own share of the power was
not measured.

A later layout would order each chain's leaves along the chain's own path, taking them by
their centres up the west half and down the east half, with each leaf's flops nearest
first. On release 1.3's placement that gives 25,947 um from flop to flop, below release
1.1's 34,250 um, with the same 1,566 links across leaves, and the 16 chains end 117 um in all
from where they end now. That figure is an estimate from the placed flops, not a layout,
and it leaves out the rule that a chain must not end on a synchroniser's first stage. Feeding
the SRAMs two levels higher needs no change for wire.

Port input hold
---------------

The port class is release 1.3's largest, 3,746 cells and 297.8 um2 of its 413.9 um2 of hold
cells, and 1,035 cells more than release 1.1's. Its cause is recorded in "Hold-buffer recovery
for the spare cells", section "Full runs": the inputs arrive at the mean clock arrival with
no minimum delay, so the derates fall on the whole insertion of the input registers, and the
check skew at FF is 34.5 ps. Run C's tree, with the same clock settings, read 24.4 ps with 239
fewer port cells (same record, section "Runs C and D"). A next layout would first try to
clock the input-strip registers ahead of the mean, fed a level above their leaf buffers as
the SRAMs are, which takes hold off the port paths at the cost of the same time of their
setup (not measured here). It would also compare the port check skew of a few placements at
the tree stage, before hold repair, and keep the lowest, and it would keep the port hold
chains inside the input strip, whose spill moved a spare group out of its tile in run C. A
minimum input delay agreed with the top level would cover what the chains now pad, but it
changes the port budgets of the integration notes and is not the layout's to make. Nothing
of this is done in release 1.3, whose base layers are frozen.
