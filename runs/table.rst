Runs
====

One row for each run that decided something, newest last. Setup is read at SS (0.63 V,
100 C) with the functional SDC, 5% derates and 33 ps of uncertainty, and hold at FF with
8 ps. In final and ECO rows hold is the fast line of the flow's routed report of the
stage. Until release 1.1 that report timed the layout without its extracted wires, setup
as well as hold, and on routes 11 and 12 its hold read about 22 ps under sign-off's
(``hold-correlation.rst``). It now reads the wires back, and gives for routes 11 and 12
setup +0.118 and +0.075 ns, hold +0.010 and +0.011 ns, against sign-off's +0.126 and
+0.085 ns, +0.010 and +0.011 ns. The rows keep the figures as they were reported. Before the clock
tree the clocks are ideal and hold is not judged. Area is standard-cell area without taps,
fill and decap, and utilization is that area over the core less the SRAMs. The record
named in the last column has the paths, the causes and what followed. In sign-off rows the
DRC column counts the KLayout deck's markers, and slack is the sign-off figure at the worst
corner.

==========================  ============  ============  ========  =======  =============  ==========  =====  =====================  =============================
run                         revision      stage         WNS ns    TNS ns   hold ns        overflow    DRC    area um2 (util.)       record
==========================  ============  ============  ========  =======  =============  ==========  =====  =====================  =============================
first synthesis, 32         yapok_fe      synthesis     +0.042    n/a      n/a            n/a         n/a    8,593                  ``synthesis.rst``
first synthesis, 32         yapok_fe_crc  synthesis     0.000     n/a      n/a            n/a         n/a    9,635 (+12.1%)         ``synthesis.rst``
RTL fixes, 24, 90% aim      yapok_fe      synthesis     +0.113    n/a      n/a            n/a         n/a    8,382                  commit b353ce7, f6c32c7
RTL fixes, 24, 90% aim      yapok_fe_crc  synthesis     +0.116    n/a      n/a            n/a         n/a    9,017 (+7.6%)          commit b353ce7, f6c32c7
place 1 to 6                yapok_fe      placement     +0.061    0        n/a            1 track     n/a    10,932 (42.4%)         ``place-runs.rst``
place, frozen outline       yapok_fe_crc  placement     +0.098    0        n/a            3 tracks    n/a    11,383 (44.1%)         ``place-crc-outline.rst``
route 1, netlist at 24      yapok_fe      placement     +0.099    0        n/a            1 track     n/a    9,861 (41.7%)          ``route-runs.rst``
route 3, SLVT tree          yapok_fe      global route  +0.051    0        +0.012         0           n/a    n/a                    ``route-clock-tree.rst``
route 4, SRAM gap           yapok_fe      final         +0.183    0        -0.013         0           0      10,673 (45.08%)        ``route-sram-gap.rst``
route 4 sign-off timing     yapok_fe      final         pass      0        pass           n/a         n/a    n/a                    ``signoff-route-timing.rst``
route 5                     yapok_fe_crc  final         +0.180    0        -0.014         0           0      11,639 (49.16%)        ``route-crc.rst``
route 6, report-driven ECO  yapok_fe      eco           +0.183    0        -0.006         0           0      10,677 (45.09%)        ``signoff-full.rst``
route 7, outline 1.135      yapok_fe      eco           +0.115    0        -0.015         0           0      10,659 (44.37%)        ``signoff-full2.rst``
route 8, outline 1.135      yapok_fe_crc  eco           +0.169    0        -0.007         0           0      11,632 (48.42%)        ``signoff-full2.rst``
full sign-off 1, route 6    yapok_fe      sign-off      pass      0        pass           n/a         340    10,677 (45.09%)        ``signoff-full.rst``
full sign-off 2, route 7    yapok_fe      sign-off      +0.060    0        +0.009         n/a         0      10,659 (44.37%)        ``signoff-full2.rst``
sign-off checks, route 8    yapok_fe_crc  sign-off      +0.136    0        +0.011         n/a         0      11,632 (48.42%)        ``signoff-full2.rst``
RTL 960fd4c, shared CRC     yapok_fe      synthesis     +0.114    n/a      n/a            n/a         n/a    8,381                  ``route-9-10.rst``
RTL 960fd4c, shared CRC     yapok_fe_crc  synthesis     +0.079    n/a      n/a            n/a         n/a    8,933 (+6.6%)          ``route-9-10.rst``
route 9, leaf slew 75 ps    yapok_fe      eco           +0.100    0        -0.017         4 edges     0      10,701 (44.54%)        ``route-9-10.rst``
route 10, leaf slew 75 ps   yapok_fe_crc  eco           +0.171    0        -0.009         16 edges    0      11,419 (47.53%)        ``route-9-10.rst``
grt trial, M6 at 0.15       yapok_fe      global route  n/a       n/a      n/a            2 edges     n/a    n/a                    ``route-9-10.rst``
grt trial, all at 0.2       yapok_fe      global route  n/a       n/a      n/a            1 edge      n/a    n/a                    ``route-9-10.rst``
full sign-off 3, route 9    yapok_fe      sign-off      +0.043    0        +0.011         n/a         0      10,701 (44.54%)        ``signoff-full3.rst``
sign-off 1a, route 10       yapok_fe_crc  sign-off      killed    n/a      n/a            n/a         n/a    n/a                    ``signoff-crc-full1.rst``
full sign-off 1, route 10   yapok_fe_crc  sign-off      +0.093    0        +0.011         n/a         0      11,419 (47.53%)        ``signoff-crc-full1.rst``
full sign-off 4, route 9    yapok_fe      sign-off      +0.043    0        +0.011         n/a         0      10,701 (44.54%)        ``signoff-full4.rst``
function checks 2, rte 10   yapok_fe_crc  sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``signoff-crc-full1.rst``
slot use, seeds, 24 cells   yapok_fe      model, bench  n/a       n/a      n/a            n/a         n/a    n/a                    ``model-slot-use.rst``
hand-off read-back          yapok_fe      hand-off      n/a       n/a      n/a            n/a         n/a    10,701 (44.54%)        ``handoff-readback.rst``
hand-off read-back          yapok_fe_crc  hand-off      n/a       n/a      n/a            n/a         n/a    11,419 (47.53%)        ``handoff-readback.rst``
grt trials, placement       yapok_fe      global route  n/a       n/a      n/a            3 to 14     n/a    n/a                    ``route-11-12.rst``
swelling 0.9, dens. 0.52    yapok_fe      final         +0.173    0        -0.026         3 edges     0      10,695 (44.52%)        ``route-11-12.rst``
swelling 0.9, dens. 0.52    yapok_fe_crc  final         +0.170    0        -0.026         12 edges    0      11,403 (47.46%)        ``route-11-12.rst``
26 cells, clusters 32       yapok_fe_crc  final         +0.170    0        -0.025         n/a         0      11,509 (47.90%)        ``model-slot-use.rst``
28 cells, clusters 32       yapok_fe_crc  final         +0.169    0        -0.021         n/a         n/a    11,554 (48.09%)        ``model-slot-use.rst``
26 cells, clusters 24       yapok_fe_crc  final         +0.175    0        -0.018         6 edges     n/a    11,574 (48.17%)        ``route-11-12.rst``
route 11, SRAM clock lead   yapok_fe      eco           +0.166    0        -0.012         9 edges     0      10,646 (44.31%)        ``route-11-12.rst``
route 12, SRAM clock lead   yapok_fe_crc  eco           +0.172    0        -0.011         6 edges     0      11,484 (47.80%)        ``route-11-12.rst``
faults only, 26 cells       yapok_fe      sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``verification.rst``
faults only, 26 cells       yapok_fe_crc  sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``verification.rst``
release with --record       both          sign-off      refused   n/a      n/a            n/a         n/a    n/a                    ``signoff-release1.rst``
release 1, first start      yapok_fe      sign-off      stopped   n/a      n/a            n/a         n/a    n/a                    ``signoff-release1.rst``
full sign-off, route 12     yapok_fe_crc  sign-off      +0.085    0        +0.011         n/a         0      11,484 (47.80%)        ``signoff-release1.rst``
record run, route 11        yapok_fe      sign-off      +0.126    0        +0.010         n/a         n/a    10,646 (44.31%)        ``signoff-release1.rst``
release run 1, route 11     yapok_fe      sign-off      +0.126    0        +0.010         n/a         0      10,646 (44.31%)        ``signoff-release1.rst``
release run 1, route 12     yapok_fe_crc  sign-off      +0.085    0        +0.011         n/a         0      11,484 (47.80%)        ``signoff-release1.rst``
timing only, route 11       yapok_fe      sign-off      +0.126    0        +0.010         n/a         n/a    10,646 (44.31%)        ``hold-correlation.rst``
timing only, route 12       yapok_fe_crc  sign-off      +0.085    0        +0.011         n/a         n/a    11,484 (47.80%)        ``hold-correlation.rst``
DRC seeds 2 to 5, route 11  yapok_fe      sign-off      n/a       n/a      n/a            n/a         0      10,646 (44.31%)        ``drc-seeds.rst``
preset ECO, first attempt   crc_preset    eco           n/a       n/a      n/a            n/a         0      11,494 (47.84%)        ``crc-preset-eco.rst``
preset ECO on route 12      crc_preset    eco           +0.075    0        +0.011         n/a         0      11,494 (47.84%)        ``crc-preset-eco.rst``
record run, preset ECO      crc_preset    sign-off      +0.085    0        +0.011         n/a         0      11,494 (47.84%)        ``crc-preset-eco.rst``
faults only, base, 1.1      yapok_fe      sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``crc-preset-eco.rst``
faults only, preset ECO     crc_preset    sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``crc-preset-eco.rst``
DRC seeds 2 to 5, preset    crc_preset    sign-off      n/a       n/a      n/a            n/a         0      11,494 (47.84%)        ``drc-seeds.rst``
release run 2, route 11     yapok_fe      sign-off      +0.126    0        +0.010         n/a         0      10,646 (44.31%)        ``signoff-release2.rst``
release run 2, route 12     yapok_fe_crc  sign-off      +0.085    0        +0.011         n/a         0      11,484 (47.80%)        ``signoff-release2.rst``
release run 2, preset ECO   crc_preset    sign-off      +0.085    0        +0.011         n/a         0      11,494 (47.84%)        ``signoff-release2.rst``
1 GHz gap, preset layout    grade_1ghz    eco           -0.036    -0.601   +0.011         n/a         n/a    11,494 (47.84%)        ``grade-1ghz.rst``
1 GHz gap, sign-off timing  grade_1ghz    sign-off      -0.026    -0.263   pass           n/a         n/a    n/a                    ``grade-1ghz.rst``
grade attempt 1             grade_1ghz    placement     +0.093    0        n/a            24 tracks   n/a    10,641 (44.29%)        ``grade-1ghz.rst``
grade attempt 1             grade_1ghz    global route  +0.028    0        +0.012         4 tracks    n/a    n/a                    ``grade-1ghz.rst``
grade attempt 1             grade_1ghz    eco           +0.041    0        +0.011         n/a         0      11,391 (47.41%)        ``grade-1ghz.rst``
record run 1, grade         grade_1ghz    sign-off      +0.048    0        +0.011         n/a         0      11,391 (47.41%)        ``grade-1ghz.rst``
sink-slew aim 65 ps         grade_1ghz    final         +0.041    0        +0.006         4 tracks    0      11,389 (47.41%)        ``grade-1ghz.rst``
clusters of 20 sinks        grade_1ghz    global route  +0.048    0        +0.012         4 tracks    n/a    n/a                    ``grade-1ghz.rst``
clusters of 20 sinks        grade_1ghz    eco           +0.067    0        +0.011         n/a         0      11,491 (47.83%)        ``grade-1ghz.rst``
record run 2, grade         grade_1ghz    sign-off      +0.071    0        +0.011         n/a         0      11,491 (47.83%)        ``grade-1ghz.rst``
release run 3, 1b049a5      grade_1ghz    sign-off      +0.071    0        +0.011         n/a         0      11,491 (47.83%)        ``grade-1ghz.rst``
release run 3, b44805e      grade_1ghz    sign-off      +0.071    0        +0.011         n/a         0      11,491 (47.83%)        ``grade-1ghz.rst``
DRC seeds 2 to 5, grade     grade_1ghz    sign-off      n/a       n/a      n/a            n/a         0      11,491 (47.83%)        ``drc-seeds.rst``
hold classes, route 12      yapok_fe_crc  eco           n/a       n/a      n/a            n/a         n/a    656.9 of hold cells    ``hold-buffers.rst``
spares exp0, released       spares        global route  +0.105    0        +0.012         15 tracks   n/a    11,421 (47.54%)        ``spares-recovery.rst``
spares exp1, chain order    spares        global route  +0.039    0        +0.012         20 tracks   n/a    11,336 (47.18%)        ``spares-recovery.rst``
spares exp2, port steps     spares        global route  +0.032    0        +0.012         12 tracks   n/a    11,378 (47.36%)        ``spares-recovery.rst``
spares exp3, SRAM feed      spares        global route  +0.026    0        +0.012         22 tracks   n/a    11,581 (48.20%)        ``spares-recovery.rst``
spares exp4, SRAM lead 2    spares        global route  +0.057    0        +0.013         12 tracks   n/a    11,302 (47.04%)        ``spares-recovery.rst``
spares exp5, all three      spares        global route  +0.027    0        +0.012         12 tracks   n/a    11,299 (47.03%)        ``spares-recovery.rst``
spares run A                spares        eco           +0.044    0        +0.013         n/a         0      11,364 (47.30%)        ``spares-recovery.rst``
spares run B                spares        eco           +0.032    0        +0.013         n/a         0      11,409 (47.49%)        ``spares-recovery.rst``
spares run C                spares        eco           +0.049    0        +0.012         n/a         0      11,470 (47.74%)        ``spares-recovery.rst``
spares run D                spares        global route  +0.039    0        +0.012         13 tracks   n/a    n/a                    ``spares-recovery.rst``
spares run D                spares        eco           +0.055    0        +0.013         n/a         0      11,371 (47.33%)        ``spares-recovery.rst``
record run, spares          spares        sign-off      +0.063    0        +0.012         n/a         0      11,371 (47.33%)        ``release-1.3.rst``
release run 1, spares       spares        sign-off      killed    n/a      n/a            n/a         0      11,371 (47.33%)        ``release-1.3.rst``
release run 2, spares       spares        sign-off      stopped   n/a      n/a            n/a         n/a    11,371 (47.33%)        ``release-1.3.rst``
release run 3, spares       spares        sign-off      +0.063    0        +0.012         n/a         0      11,371 (47.33%)        ``release-1.3.rst``
DRC seeds 2 to 11, spares   spares        sign-off      n/a       n/a      n/a            n/a         0      11,371 (47.33%)        ``drc-seeds.rst``
DRC seeds 12, 13, spares    spares        sign-off      n/a       n/a      n/a            n/a         0      11,371 (47.33%)        ``drc-seeds.rst``
run C at 012fc33, no lock   spares        eco           +0.049    0        +0.012         n/a         0      11,470 (47.74%)        Hold-buffer recovery
rev1 trial 1, NAND and INV  rev1          rev1          +0.034    0        +0.013         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
rev1 trial 2, NOR on AND5   rev1          rev1          -0.067    -0.260   +0.013         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
rev1 trial 3, M2 to M7      rev1          rev1          +0.031    0        +0.013         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
rev1 trial 3, M2 to M4      rev1          rev1          +0.026    0        +0.013         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
rev1 trial 3, timing        rev1          sign-off      +0.043    0        pass           n/a         n/a    11,371 (47.33%)        ``release-1.4.rst``
rev1 kept, review fixes     rev1          rev1          +0.031    0        +0.013         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
record run 1, rev1          rev1          sign-off      stopped   n/a      n/a            n/a         0      11,371 (47.33%)        ``release-1.4.rst``
record run 2, rev1          rev1          sign-off      +0.047    0        +0.012         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
release run, rev1           rev1          sign-off      +0.047    0        +0.012         n/a         0      11,371 (47.33%)        ``release-1.4.rst``
DRC seeds 2 to 5, rev1      rev1          sign-off      n/a       n/a      n/a            n/a         0      11,371 (47.33%)        ``drc-seeds.rst``
own equivalence, rev1       rev1          equivalence   no proof  n/a      n/a            n/a         n/a    n/a                    ``release-1.4.rst``
faults only, spares, 1.4    spares        sign-off      n/a       n/a      n/a            n/a         n/a    n/a                    ``release-1.4.rst``
1.5 layout, core reset      yapok_fe      eco           +0.130    0        +0.010         4 edges     0      10,634 (44.26%)        ``release-1.5.rst``
1.5 layout, core reset      crc_pass      eco           +0.082    0        +0.013         15 edges    0      11,392 (47.42%)        ``release-1.5.rst``
record run 1.5, base        yapok_fe      sign-off      +0.138    0        +0.010         n/a         0      10,634 (44.26%)        ``release-1.5.rst``
record run 1.5, 1           crc_pass      sign-off      killed    n/a      n/a            n/a         n/a    11,392 (47.42%)        ``release-1.5.rst``
record run 1.5, 2           crc_pass      sign-off      +0.095    0        +0.013         n/a         0      11,392 (47.42%)        ``release-1.5.rst``
release run 1.5, base       yapok_fe      sign-off      +0.138    0        +0.010         n/a         0      10,634 (44.26%)        ``release-1.5.rst``
full run 1.5, pending row   crc_pass      sign-off      +0.095    0        +0.013         n/a         0      11,392 (47.42%)        ``release-1.5.rst``
DRC seeds 2, 3, base 1.5    yapok_fe      sign-off      n/a       n/a      n/a            n/a         0      10,634 (44.26%)        ``release-1.5.rst``
DRC seeds 2, 3, final 1.5   crc_pass      sign-off      n/a       n/a      n/a            n/a         0      11,392 (47.42%)        ``release-1.5.rst``
bench, reset test, 1.4 RTL  yapok_fe      bench         fail      n/a      n/a            n/a         n/a    n/a                    ``release-1.5.rst``
bench, reset test, 1.4 RTL  crc_pass      bench         fail      n/a      n/a            n/a         n/a    n/a                    ``release-1.5.rst``
bench, reset test, mended   yapok_fe      bench         pass      n/a      n/a            n/a         n/a    n/a                    ``release-1.5.rst``
bench, reset test, mended   crc_pass      bench         pass      n/a      n/a            n/a         n/a    n/a                    ``release-1.5.rst``
floorplan at v1.4, compare  yapok_fe      floorplan     n/a       n/a      n/a            n/a         n/a    n/a                    ``release-1.5.rst``
clean clone 428f185, base   yapok_fe      eco           +0.130    0        +0.010         4 edges     n/a    10,634 (44.26%)        ``release-1.5.rst``
hand-off read-back 1.5      yapok_fe      hand-off      n/a       n/a      n/a            n/a         n/a    10,634 (44.26%)        ``release-1.5.rst``
hand-off read-back 1.5      crc_pass      hand-off      n/a       n/a      n/a            n/a         n/a    11,392 (47.42%)        ``release-1.5.rst``
CI 1.5, first attempt       both          CI            fail      n/a      n/a            n/a         n/a    n/a                    README (Use)
CI 1.5 at 32b6652           both          CI            pass      n/a      n/a            n/a         n/a    n/a                    README (Use)
==========================  ============  ============  ========  =======  =============  ==========  =====  =====================  =============================

Other records: ``model-slot-use.rst`` (the slot-use study that set ``CELLS_PER_LINK``),
``place-outline.rst``, ``place-input-strip.rst``, ``place-taps.rst``,
``place-register-pins.rst``, ``check-floorplan-bad-inputs.rst``, ``targets-bad-inputs.rst``.
Sign-off 1a of route 10 was stopped by the out-of-memory killer ten minutes in, beside the
base's run, and gave no verdict. Function checks 2 repeated design, bench, coverage,
mutants and gatesim of the final revision with the later bench, all passed. The slot-use
row has no timing or layout figures. In it the model gave 93.21% over sixteen seeds of
40,000 slots (lowest 93.07%), and the bench's 3,000-slot workload run fell below 93% on six
of twenty seeds (92.68% on seed 2). The overflow of routes 9 and 10 is over the adjusted
capacity only, with free tracks on every edge (``route-9-10.rst``). The full sign-off of
route 12 without the release bars passed every check but the record, and the record runs
judged only the checks whose figures they renewed. The faults-only runs failed one fault
each (the floorplan check printed nothing on failure, fixed since). The release run with
``--record`` was refused by the sign-off command, and the first start of the base's release
run was stopped after five minutes because its clone had no locked files beside it (lock
N/A). In the release 1.1 rows, ``crc_preset`` is the configuration
``yapok_fe_crc_preset``. The preset ECO's first attempt failed equivalence on one register,
and its row's figures are the flow report's with the wires read back. The record run of the
preset ECO passed every check but ``faults``, whose entries had no names yet, and the two
faults-only runs then caught every fault (16 of 16 in the base, after the floorplan
check's change and before its band fault was added, and 2 of 2 in the preset ECO).
In the release 1.2 rows, ``grade_1ghz`` is the configuration ``yapok_fe_crc_1ghz``, and
the two gap rows time release 1.1's preset layout at the grade's limits. The gap's
sign-off run judged only slack, clocks, electrical and sdc, and its clocks and sdc checks
were stopped unfinished. TNS in the sign-off gap row is the sum of the 24 failing
endpoints' slacks that sign-off reports. Record run 1 of the grade failed clock-pin slew at
TT and its band fault, and record run 2 passed every check (``grade-1ghz.rst``). Release
run 3 at 1b049a5 failed only ``record``, whose row was committed later, and passed at
b44805e on the same build. The sink-slew aim of 65 ps gave the first tree again, and its
run was stopped at the sign-off extraction. Two further runs were stopped without a
verdict: a first release run from a clone of 843fbf1, once record run 1 had shown that
layout's clock-pin slew to fail, and a sign-off run of the clocks check alone on the
layout with clusters of 20, since that check waits for the hour-long SDC audit and record
run 2 gave its answer as soon.

In the release 1.3 rows, ``spares`` is the configuration ``yapok_fe_crc_spares``. The six
``exp`` runs laid out release 1.1's netlist up to global route on one shared placement, each
with one recovery setting, and runs A to D the release 1.3 netlist in full
(``spares-recovery.rst``). Run B failed the flow's clock report at TT and run C the spare
check and the floorplan band; neither went to sign-off. Release run 1 of release 1.3 was
killed by the machine's memory limit after 21 passed checks, DRC among them, and release
run 2 was stopped by the end of the session after 18. Release run 3, on the same build with
the clone at commit 750410a, ended SIGNOFF PASS (31 checks).

In the release 1.4 rows, ``rev1`` is the configuration ``yapok_fe_crc_rev1`` and its stage,
the metal-only ECO on release 1.3's routed database. Trials 1 to 3 built the receiver edit
in three ways, and the kept run adds the review's fixes; their figures are the flow's routed
report of the stage. The timing row is sign-off's timing checks alone on trial 3. Record run
1 failed the goal ``cells_removed`` and was stopped in its faults; record run 2, at commit
763ec88, ended SIGNOFF PASS (30 checks), and the release run, on the clean build at commit
25ba3f6, ended SIGNOFF PASS (31 checks).

In the release 1.5 rows, ``crc_pass`` is the configuration ``yapok_fe_crc_pass``. Both
layouts are new, from the core reset mend, and their rows are the flow's routed report of
the ECO stage. Record run 1 of the final revision was killed by the out-of-memory killer;
record run 2 failed only the power goal (84.119 mW against 83.9), and the base's record
run only the fault ``utilization_under_band``, since mended. The base's release run ended
SIGNOFF PASS, and the final revision's full run, with the power goal listed in
``signoff/pending``, SIGNOFF OPEN. In the bench rows WNS holds the run's verdict: the
``core_reset`` run with release 1.5's bench patch on release 1.4's RTL and on the mended RTL.
The first CI attempt stopped at the model's CRC check, which needed release 1.1's copy
target; the second passed in 10 min 43 s.
