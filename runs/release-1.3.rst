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
restitched by leaf jump between leaves, and the SRAMs' clock runs from higher in the tree,
but how much of the wire either one adds was not measured. The worst IR drop of either rail lies at a clock buffer at the west
edge, at a third of the 3% limit. The overflow edges are each one track over the adjusted
capacity, and detailed routing is clean.
