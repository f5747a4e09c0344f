Hold at the fast corner: the flow's report and sign-off
=======================================================

The flow closes hold in the ECO stage. That stage reads sign-off's own extraction of the
routed layout, ``SS.spef`` for the slow corner and ``FF.spef`` for the fast one, each with
``read_spef -corner``, and repairs hold with no margin. Before its repair it read +10.377 ps
at the fast corner on route 11 and +9.912 ps on route 12, and it added 1 and 8 hold buffers
for ends that met too narrowly. Sign-off then read +0.010 ns (route 11) and +0.011 ns
(route 12) at FF.

The routed report of each stage (``final_report.txt`` and ``eco_report.txt``, written by
``flow/report_route.tcl``) reads hold at the fast corner as -0.012 ns on route 11 and -0.011
ns on route 12, with 33 and 74 ends under zero. This record finds where those 22 ps go.

Runs
----

* Layouts: the ECO databases of routes 11 and 12 in the build folder of release run 1
  (``/var/cache/yapok-fe/rel-build/flow/``), built at commit ac43c08. Sign-off judged the
  same ``eco.def`` as release run 1 (equal hashes). The project's own ``build/flow/`` held
  older layouts with the figures of routes 9 and 10 at the time, so it was not used.
* Sign-off: ``signoff run signoff/yapok_fe.toml --only timing -j 4 --out
  build/signoff/timing-route11``, and the same with ``signoff/yapok_fe_crc.toml`` into
  ``build/signoff/timing-route12``, sign-off 1.6d, configuration of commit a1fc2b2 (the
  configurations are those of release run 1). Each ran from a clone whose ``build/flow``
  and ``build/synth`` are links into the release build. All eight timing checks passed in
  both, in 3,050 s and 3,083 s, and both runs end PARTIAL because of ``--only``.
* Flow: ``make hold-correlation`` (``flow/report_hold_correlation.tcl``, commit 58c3de3)
  in the router, which loads both corners as ``flow/load_corners.tcl`` does::

     make hold-correlation FLOW_DIR=/var/cache/yapok-fe/rel-build/flow/yapok_fe \
       FLOW_HOLD_SIGNOFF=build/signoff/timing-route11 FLOW_HOLD_OUT=build/hold/route11
     make hold-correlation FLOW_DESIGN=yapok_fe_crc FLOW_DIR=/var/cache/yapok-fe/rel-build/flow/yapok_fe_crc \
       FLOW_HOLD_SIGNOFF=build/signoff/timing-route12 FLOW_HOLD_OUT=build/hold/route12

The target times one database three times in one session:

* report: as the routed report does, extraction made and written, nothing read back.
* flow RC: the same extraction read back with ``read_spef -corner`` for both corners.
* sign-off RC: sign-off's ``FF.spef`` read with ``read_spef -corner fast`` on top.

Results
-------

===============  ========  ========  ========  ========
fast corner, ps  route 11  ends < 0  route 12  ends < 0
===============  ========  ========  ========  ========
report           -11.533   33        -11.082   74
flow RC          +10.360   0         +11.274   0
sign-off RC      +10.377   0         +11.161   0
sign-off, FF     +10.364   0         +11.153   0
===============  ========  ========  ========  ========

The report view gives exactly the report's figures (fast TNS -129.185 and -353.279 ps). Read
back, the flow's own extraction lands within 0.12 ps of sign-off on the worst end of both
routes, and sign-off's extraction in the flow's session within 0.013 ps.

Cause
-----

The router keeps its extraction away from the timer until the SPEF is read back, and says
so in its log at every extraction. ``flow/report_route.tcl`` extracts, writes the SPEF and
reads nothing back, so both corners of the report are timed with pin loads alone. The clock
tree loses most of its insertion that way:

====================================================  ========  ========
clock arrival, route 11                               no wires  flow RC
====================================================  ========  ========
mean early arrival of ``clk_core``, 14,319 sinks, FF  105.9 ps  179.8 ps
the same at SS                                        168.0 ps  284.2 ps
launch flop of sign-off's worst path, FF              106.9 ps  181.1 ps
====================================================  ========  ========

Sign-off reads 184.8 ps at that launch flop. Most ends that the report puts worst have data
paths that were padded for hold with their wires counted: port inputs, timed from the mean
clock arrival, and the write-data and address pins of the SRAMs, which need about 50 ps of
hold. Without wires their data arrives earlier by more than the clock does, and they read
20 to 80 ps under their slack with wires. Sign-off's worst ends are scan shifts between
neighbouring flops, which read between +4 and +14 ps in every view.

Extracting once for both corners does no harm here. ASAP7 has one set of RC rules, and
sign-off extracts once as well: its ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same
file (equal hashes), and its corners check notes that one set of rules serves both corners.
What moves the fast-corner figure is the missing read, 21.9 ps on route 11 and 22.4 ps on
route 12. On route 11 a single ``read_spef`` without ``-corner`` annotated both corners in
this router, and with one file for both corners it gave the same figures as a read for each
corner.

Parasitics and the rest
-----------------------

Both extractions use ``rcx_patterns.rules``. Sign-off sets the cut resistances before it
extracts (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9).
The flow's extraction takes them from the tech LEF, which has none, and the rules file has
no via entries. That moves the worst end by 0.02 ps on route 11 and 0.11 ps on route 12,
and single ends by up to 6 ps, most at the SRAM inputs of link 4 on route 12, where the
flow's own extraction reads more slack than sign-off.

What is left between the sign-off RC view and sign-off itself is 0.013 ps (route 11) and
0.008 ps (route 12) on the worst end. Among the ends listed below it reaches 2.9 ps, on
port-fed flops, on an SRAM address pin and on ``g_link[0].u_rdctl.beat[29]`` of route 11.
Both sides read the same functional SDC: 5% derates on cells and nets (10% on the SRAM),
8 ps of hold uncertainty, propagated clocks, port budgets that each session takes from its
own mean clock arrival, and clock reconvergence pessimism removed. The differences that remain are in the session. Sign-off loads one corner with
its own Liberty set (it reads its own copy of the sequential libraries), while the flow
loads both corners in one session, links the cells to the slow libraries and warns that the
fast views of XNOR2 and XOR2 have arcs that the slow ones lack.

Ends
----

Fast-corner hold slack in ps of the ten worst ends of each side, in each view. Instance
names drop the ``$_DFF...`` suffixes and ``u_buf.u_sram.u_macro`` is shortened to
``u_sram``.

Route 11:

==================================  ======  =======  ===========  ========  ========
end                                 report  flow RC  sign-off RC  sign-off  worst of
==================================  ======  =======  ===========  ========  ========
``g_link[9].u_rx.high_half[3]/SI``  +13.82  +10.36   +10.38       +10.36    sign-off
``g_link[6].u_qm.next_buf[76]/SI``  +7.19   +11.39   +10.62       +10.62    sign-off
``g_link[1].u_rx.low_half[6]/SI``   +12.76  +11.15   +10.63       +10.64    sign-off
``g_link[1].u_rx.low_half[48]/SI``  +12.28  +11.03   +10.68       +10.70    sign-off
``g_link[0].u_rdctl.beat[29]/SI``   +11.71  +14.46   +13.48       +10.70    sign-off
``g_link[1].u_rx.low_half[75]/SI``  +13.12  +11.57   +11.12       +11.12    sign-off
``g_link[1].u_rx.low_half[55]/SI``  +12.76  +11.64   +11.19       +11.20    sign-off
``g_link[1].u_qm.tail[48]/SI``      +10.94  +12.07   +11.21       +11.20    sign-off
``g_link[1].u_rx.low_half[91]/SI``  +13.12  +12.26   +11.43       +11.44    sign-off
``g_link[1].u_rx.low_half[43]/SI``  +13.34  +11.81   +11.53       +11.54    sign-off
``g_link[7].u_rdctl.beat[109]/SI``  -4.99   +18.06   +18.83       +18.80    report
``g_link[0].u_sram/wd_in[93]``      -10.51  +21.82   +20.69       +19.89    report
``g_link[7].u_rdctl.beat[108]/SI``  -4.99   +19.05   +20.08       +20.05    report
``g_link[7].u_rdctl.beat[112]/SI``  -4.99   +20.63   +21.30       +21.28    report
``g_link[2].u_rx.beat_valid/D``     -7.80   +29.04   +27.32       +24.50    report
``g_link[4].u_sram/wd_in[91]``      -7.70   +25.13   +26.18       +25.37    report
``g_link[4].u_sram/wd_in[59]``      -7.70   +30.74   +26.28       +25.44    report
``g_link[4].u_sram/wd_in[90]``      -9.36   +28.93   +29.17       +28.37    report
``g_link[4].u_sram/wd_in[67]``      -7.36   +29.85   +29.26       +28.47    report
``g_link[5].u_rx.beat_valid/D``     -11.53  +67.25   +61.33       +58.46    report
==================================  ======  =======  ===========  ========  ========

Route 12:

========================================  ======  =======  ===========  ========  ========
end                                       report  flow RC  sign-off RC  sign-off  worst of
========================================  ======  =======  ===========  ========  ========
``g_link[9].u_rdctl.beat[57]/SI``         +9.82   +12.07   +11.16       +11.15    sign-off
``g_link[9].u_rdctl.beat[38]/SI``         +9.82   +11.27   +11.23       +11.22    sign-off
``g_link[0].u_qm.alloc_buf[2]/SI``        +9.62   +11.76   +11.25       +11.24    sign-off
``g_link[0].u_rx.cell_dest[3]/SI``        +9.83   +11.95   +11.56       +11.55    sign-off
``g_link[7].u_qm.match_copy_dest[2]/SI``  +9.89   +11.91   +11.66       +11.65    sign-off
``u_regs...g_link[1].value[26]/SI``       +13.72  +12.15   +11.88       +11.87    sign-off
``g_link[4].u_qm.voq_status[15]/SI``      +9.65   +13.21   +12.04       +12.03    sign-off
``g_link[3].u_qm.tail[47]/SI``            +9.36   +12.35   +12.10       +12.10    sign-off
``g_link[2].u_rx.low_half[33]/SI``        +3.94   +12.60   +12.12       +12.13    sign-off
``g_link[0].u_rdctl.beat[11]/SI``         +12.48  +12.94   +12.20       +12.21    sign-off
``g_link[2].u_rx.beat[126]/D``            -9.80   +22.96   +21.35       +23.01    report
``g_link[4].u_sram/wd_in[92]``            -10.11  +29.61   +27.48       +27.42    report
``g_link[5].u_sram/addr_in[5]``           -9.52   +31.06   +28.71       +28.97    report
``g_link[4].u_sram/wd_in[91]``            -10.11  +31.32   +30.02       +29.96    report
``g_link[4].u_sram/wd_in[85]``            -10.11  +36.11   +30.17       +30.12    report
``g_link[4].u_sram/wd_in[87]``            -10.11  +35.67   +30.27       +30.25    report
``g_link[4].u_sram/wd_in[76]``            -10.11  +32.40   +31.70       +31.68    report
``g_link[6].u_rx.beat[118]/D``            -11.08  +31.71   +31.00       +32.64    report
``g_link[4].u_sram/wd_in[60]``            -9.74   +39.56   +35.69       +35.68    report
``g_link[4].u_sram/wd_in[96]``            -9.92   +39.31   +36.74       +36.75    report
========================================  ======  =======  ===========  ========  ========

The ``u_regs`` end of route 12 is ``u_regs.g_counter[2].g_used.g_link[1].value[26]/SI``.

Hand-off views
--------------

``flow/write_corner_views.tcl`` (``make handoff``) defines only the corner that it writes
and reads only that corner's Liberty, so each view is written with one corner loaded. The
functional session of a corner extracts, writes the corner's SPEF and reads it back with
``read_spef -corner``, and the shift session reads the same file, so the views carry their
wires. That script was left as it is.

Open
----

* ``flow/report_route.tcl`` is unchanged, so the fast line of ``final_report.txt`` and
  ``eco_report.txt`` still reads about 22 ps under sign-off. A ``read_spef`` of the SPEF
  that it writes, one for each corner, would give the flow RC view above.
* The same report's setup at SS is without wires too: +0.166 ns (route 11) and +0.172 ns
  (route 12) in the report, +0.118 ns and +0.075 ns with the flow's extraction read back,
  against sign-off's +0.126 ns and +0.085 ns. The WNS column of the table of runs quotes the
  report.
* ``flow/report_clocks.tcl`` extracts and reads nothing back either. Its ``clocks_eco.txt``
  gives a ``clk_core`` mean of 115.0 ps at FF and 184.9 ps at SS for route 11, close to the
  no-wire arrivals above and far from the 179.8 and 284.2 ps with wires. It was not run
  again here.
* Routes 4 to 8 in the table of runs were not checked against their reports, which are no
  longer on the machine.
