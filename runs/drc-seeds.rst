DRC on further window draws
===========================

Sign-off's DRC runs the flow's KLayout deck on windows of 10 um. On this die it checks 88
of the 437 windows in a run, a fifth, and the run's seed decides which. Release run 1
checked one draw of each revision, with the seed that a run takes when none is given. The
DRC of route 11 ran on four more draws, seeds 2, 3, 4 and 5, to see whether the deck
finds anything in windows that the release did not check.

Each run was::

   signoff run signoff/yapok_fe.toml --only drc --seed N -j 4 --out build/signoff/drc-route11-seedN

with sign-off 1.6d and the configuration of commit a1fc2b2, two runs at a time at most. The
runs were made from a clone whose ``build/flow`` links into the build folder of release run
1, so they judged route 11's ``eco.def`` and ``eco.gds`` as built at commit ac43c08, with
the same hashes as in release run 1. Sign-off's help does not say which seed a run takes by
default. None of the four draws is the release run's. Compared by the centre of each
window's layout, they share 24 to 35 of their 88 windows with it.

Route 11
--------

=========  =========  =======  ======  ==============  ===========  ===========  ========
seed       DRC check  windows  judged  stock markers   stock rules  check time   run time
=========  =========  =======  ======  ==============  ===========  ===========  ========
default    pass       88       0       37,471          12           4,218 s      n/a
2          pass       88       0       38,048          12           1,638 s      27 min
3          pass       88       0       36,915          13           1,518 s      25 min
4          pass       88       0       37,573          13           1,608 s      27 min
5          pass       88       0       38,342          13           1,712 s      29 min
=========  =========  =======  ======  ==============  ===========  ===========  ========

The default row is release run 1, whose DRC ran beside the other revision's release run
with six workers. Each of the four runs ended ``SIGNOFF PARTIAL`` because of ``--only``,
with its three DRC items passed (GDS wires, GDS cells, deck). No marker lies outside the
rules that stock blocks break.

The draws of seeds 3, 4 and 5 hold one rule that the release run did not show, ``V1.S.4``,
which sign-off counts among the stock rules and does not judge. It gave the same two
markers in all three draws, one inside each of two first-stage reset synchroniser flops::

   V1.S.4 130.462 6.10175 130.482 6.12025    u_rst_reg.u_sync.meta (DFFHQNx1_ASAP7_75t_R)
   V1.S.4 130.354 8.26175 130.374 8.28025    u_rst_handshake.u_sync.meta (DFFHQNx1_ASAP7_75t_R)

These are two of the three ``DFFHQNx1`` cells in the layout, the synchroniser stages that
stay out of the scan swap. The third, ``u_rst_core.u_sync.meta`` at (125.6, 52.4) um, lies
in no window of the five draws.

Together the five draws checked 232 of the 437 windows, and the four new seeds reached 144
windows that the release run had not checked.

ECO layout of the final revision
--------------------------------

Release 1.1's preset ECO on route 12 (``preset.def`` and ``preset.gds`` of commit 26dbf5e)
was checked with the same four seeds, two runs at a time with two workers each, beside the
clean release run::

   signoff run signoff/yapok_fe_crc_preset.toml --only drc --seed N -j 2 --out build/signoff/drc-preset-seedN

=========  =========  =======  ======  ==============  ===========  ===========
seed       DRC check  windows  judged  stock markers   stock rules  check time
=========  =========  =======  ======  ==============  ===========  ===========
default    pass       88       0       38,080          13           3,466 s
2          pass       88       0       39,289          13           3,252 s
3          pass       88       0       37,669          13           3,178 s
4          pass       88       0       37,892          13           3,314 s
5          pass       88       0       39,116          13           3,420 s
=========  =========  =======  ======  ==============  ===========  ===========

The default row is the ECO's record run (``preset-record``). No marker lies outside the
rules that stock blocks break. Every draw, the default one included, holds ``V1.S.4``, and
its markers are again inside the three first-stage reset synchroniser flops
(``DFFHQNx1_ASAP7_75t_R``), which are placed elsewhere in route 12 than in route 11::

   V1.S.4 128.572 37.96175 128.592 37.98025   u_rst_core.u_sync.meta
   V1.S.4 127.044 3.40175 127.064 3.42025     u_rst_reg.u_sync.meta
   V1.S.4 127.384 4.48175 127.404 4.50025     u_rst_handshake.u_sync.meta

The four seeds share 23 to 35 windows with the default draw, and the five draws together
checked 233 of the 437 windows. None of the 60 new cells' windows was singled out: the
draws are the sign-off command's own.

1 GHz grade
-----------

The grade's layout (``eco.def`` ``f9d6ffe4``, as released in release 1.2) was checked on four
more draws, seeds 2 to 5, two runs at a time with four workers each, beside the layout work of
release 1.3::

   signoff run signoff/yapok_fe_crc_1ghz.toml --only drc --seed N -j 4 --out build/signoff/drc-grade-seedN

=========  =========  =======  ======  ==============  ===========  ===========
seed       DRC check  windows  judged  stock markers   stock rules  check time
=========  =========  =======  ======  ==============  ===========  ===========
default    pass       88       0       39,188          13           2,016 s
2          pass       88       0       39,103          13           2,000 s
3          pass       88       0       37,919          13           1,959 s
4          pass       88       0       38,533          13           1,943 s
5          pass       88       0       39,160          13           2,023 s
=========  =========  =======  ======  ==============  ===========  ===========

The default row is the grade's release run 3. No marker lies outside the rules that stock
blocks break, and every draw holds ``V1.S.4``, as route 12's do. Which windows each draw
judged was read from its clips by ``flow/drc_windows.py`` (the clips keep the die outline,
so a window is found by where its shapes lie, on a grid of 19 by 23 windows of 9.569 x
9.884 um). The four seeds share 20 to 33 windows with the release draw, more than random
draws would, since the draws favour the denser east side. The five draws judged 238 of the
437 windows, and 199 were never judged, most of them in columns 1 to 3 and 6 to 12. The
release draw's GDS differs from today's by hash (both are streamed from the same DEF).
Route 11's four seeds alone come to 217 windows, and the same seed draws 80 to 83 of the
same 88 windows on both layouts.

Release 1.3
-----------

Release 1.3's layout (``eco.def`` ``ebfe6739``), meant for tapeout, was checked on ten draws,
seeds 2 to 11, beside the record and release runs, two runs at a time with three workers for
seeds 2 to 7, and seeds 8 to 11 four at a time with two workers once the other runs had
eased::

   signoff run signoff/yapok_fe_crc_spares.toml --only drc --seed N -j 3 --out build/signoff/drc-spares-seedN

=========  =========  =======  ======  ==============  ===========  ===========
seed       DRC check  windows  judged  stock markers   stock rules  check time
=========  =========  =======  ======  ==============  ===========  ===========
default    pass       88       0       40,052          14           2,738 s
2          pass       88       0       40,669          14           3,552 s
3          pass       88       0       39,556          14           3,457 s
4          pass       88       0       39,820          14           2,782 s
5          pass       88       0       40,855          14           2,901 s
6          pass       88       0       41,392          14           4,126 s
7          pass       88       0       40,903          14           4,100 s
8          pass       88       0       41,804          14           4,293 s
9          pass       88       0       38,920          14           4,141 s
10         pass       88       0       40,435          13           4,217 s
11         pass       88       0       41,029          14           4,356 s
=========  =========  =======  ======  ==============  ===========  ===========

The default row is release 1.3's record run, whose draw the release run repeats. No marker
lies outside the rules that stock blocks break. Two stock rules gain markers from the spare
groups, and sign-off judges neither:

* ``LIG.LISD.S.7`` (164 to 236 markers a draw), which the earlier layouts did not show. Each
  of seed 2's 236 markers lies within 1.5 um of a spare cell, 212 of them nearest a tie-high
  or tie-low of a group.
* ``V1.S.4`` (16 to 29 a draw) lies inside the spare flops (``DFFHQNx1``), as it did inside
  the plain synchroniser flops of routes 11 and 12.

``flow/drc_windows.py`` finds that the eleven draws judged 290 of the 437 windows. The 147
never judged lie mostly over SRAM column a (columns 1 to 3) and over the SRAMs of columns b
and c (columns 6 to 12, rows 0 to 4 and 9 to 13), where the black-box macros leave little
layout. The map below is the script's output, north up, with '#' for a window judged by some
draw::

     22 #...#........######
     21 #...##..#....######
     20 ##..###..#.########
     19 #.#.#....#...######
     18 #...##......#######
     17 ##################.
     16 #...###############
     15 #...#####.#########
     14 #..################
     13 #..###.#..#.#######
     12 #..###.....########
     11 ##.###.......######
     10 ##..##.......######
      9 #...##.#....#######
      8 #...###############
      7 ##..###############
      6 #...###############
      5 ##.##.#############
      4 #...##........#####
      3 #...##.....#.######
      2 ##..##.#....#######
      1 #.#.##.......######
      0 ...####......#####.

The windows never judged, as column_row::

   0_0 1_0 1_1 1_3 1_4 1_6 1_8 1_9 1_12 1_13 1_14 1_15 1_16 1_18
   1_19 1_21 1_22 2_0 2_2 2_3 2_4 2_5 2_6 2_7 2_8 2_9 2_10 2_11
   2_12 2_13 2_14 2_15 2_16 2_18 2_20 2_21 2_22 3_1 3_2 3_3 3_4 3_6
   3_7 3_8 3_9 3_10 3_15 3_16 3_18 3_19 3_20 3_21 3_22 5_5 5_19 5_22
   6_1 6_2 6_3 6_4 6_9 6_10 6_11 6_12 6_13 6_18 6_19 6_21 6_22 7_0
   7_1 7_3 7_4 7_10 7_11 7_12 7_18 7_19 7_20 7_21 7_22 8_0 8_1 8_2
   8_3 8_4 8_9 8_10 8_11 8_12 8_13 8_18 8_19 8_20 8_22 9_0 9_1 9_2
   9_3 9_4 9_9 9_10 9_11 9_12 9_13 9_15 9_18 9_21 9_22 10_0 10_1 10_2
   10_3 10_4 10_9 10_10 10_11 10_12 10_18 10_19 10_20 10_21 10_22 11_0 11_1 11_2
   11_4 11_9 11_10 11_11 11_13 11_18 11_19 11_21 11_22 12_0 12_1 12_3 12_4 12_10
   12_11 12_19 12_21 12_22 13_4 18_0 18_17

Two more draws, seeds 12 and 13, ran after the release run on the clean build of commit
750410a, with four workers each and the clone at commit 93cdf01, which adds only
documents::

   signoff run signoff/yapok_fe_crc_spares.toml --only drc --seed N -j 4 --out build/signoff/drc-spares-seedN

Both passed DRC, with 39,413 and 42,253 stock markers under 14 stock rules. The machine
was then restarted, its cache folder emptied, and their run folders went with it before
``flow/drc_windows.py`` had read them, so they are not in the union above, which stays at
the eleven draws. Seeds 14 and up were not run: the draw favours windows with logic, and
the windows left lie mostly over the SRAMs, so a draw of about an hour, after a rebuild of
the layout, would add few.

Release 1.4
-----------

Release 1.4's layout (``rev1.def`` ``36a43e16``, ``rev1.gds``) was checked on four draws,
seeds 2 to 5, two at a time with two workers each beside its record run::

   signoff run signoff/yapok_fe_crc_rev1.toml --only drc --seed N -j 2 --out /var/cache/yapok-fe/signoff/drc-rev1-seedN

Seeds 2 and 3 read the GDS of the stage's run before its last fix, which moved only an
unrouted net of the revision pair. ``flow/compare_masks.py`` finds every layer of that GDS
equal to the released one (``changed layers: 0``).

=========  =========  =======  ======  ==============  ===========  ===========
seed       DRC check  windows  judged  stock markers   stock rules  check time
=========  =========  =======  ======  ==============  ===========  ===========
default    pass       88       0       40,058          14           3,031 s
2          pass       88       0       40,670          14           5,127 s
3          pass       88       0       39,554          14           4,973 s
4          pass       88       0       39,821          14           4,632 s
5          pass       88       0       40,860          14           4,691 s
=========  =========  =======  ======  ==============  ===========  ===========

The default row is release 1.4's record run. No marker lies outside the rules that stock
blocks break, and each draw's markers fall in 14 such rules, as release 1.3's did. ``flow/drc_windows.py``
finds that the five draws judged 240 of the 437 windows, and 197 were never judged, most of
them over the SRAM columns as for release 1.3:

::

   22 #...#........##.###
   21 #...##.......######
   20 ##..###..#...######
   19 #.#.#....#...####.#
   18 ....#........#.###.
   17 ##.###############.
   16 #....###########.#.
   15 ....#####.#.######.
   14 #...###############
   13 #....#......####.##
   12 #...##......#######
   11 #..###.......######
   10 ##..##.......######
    9 #...#.......#####..
    8 #...#.##.#########.
    7 ....##.########.##.
    6 #...###.###########
    5 ##.##.#############
    4 #...#.........#####
    3 #...##.....#.##.###
    2 ##...#.......######
    1 #...##.......#.####
    0 ......#......#.###.


Not checked
-----------

* Route 12 as released, on any seed but the default.
* The 205 windows of route 11 and the 204 of the preset ECO that no draw reached, the 199 of
  the grade, the 147 of release 1.3 and the 197 of release 1.4.
