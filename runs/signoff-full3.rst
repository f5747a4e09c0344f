Third full sign-off: route 9 of the base
========================================

``signoff run signoff/yapok_fe.toml --record`` ran in full on route 9 (layout from
commit 61a0846, RTL of commit 960fd4c; out folder ``build/signoff/yapok_fe-full3``). It
took 60 minutes.

Every check of the design passed. The run ended ``SIGNOFF FAIL`` only because
``signoff/pending`` still held the two clock-slew rows of route 7 when the run started,
and the ``clocks`` check fails a pending row that has nothing under it:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 3580 s
           fail pending/slew/func/TT: nothing fails under the pending row yapok_fe:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row yapok_fe:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL yapok_fe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed from ``signoff/pending`` two minutes into the run. The other sixteen
items of ``clocks`` passed, among them the slew that failed on route 7:

.. code-block:: text

   slew/func/TT                 pass  54.431 ps (at most 60), g_link[4].u_rx.beat[24]$_DFF_P_/CLK; 0 of 14272 pins over
   port_skew/func/SS/clk_core   pass  0.018868 ns (at most 0.05555), 0 of 2647 port registers over
   port_skew/func/FF/clk_core   pass  0.016419 ns (at most 0.05555), 0 of 2647 port registers over

Figures
-------

==========================  ===============  ===============
figure                      route 7          route 9
==========================  ===============  ===============
clock-pin slew at TT        67.4 ps (fail)   54.4 ps
setup slack, func SS        +0.060 ns        +0.043 ns
hold slack, worst (FF)      +0.009 ns        +0.011 ns
power, workload at TT       81.8 mW          82.0 mW
IR drop VDD / VSS           pass             0.81% / 0.78%
DRC, routing, LVS           pass             pass
mutants (all / control)     29 of 30, 20/20  27 of 30, 20/20
coverage lines / branches   100% / 99.3%     100% / 99.3%
slot use in the bench       93.56%           93.12%
==========================  ===============  ===============

The worst setup path is now a register-file counter's carry chain
(``u_regs.g_counter[2].g_used.g_link[3].value[0]`` to ``value[31]``), 43 ps to spare. The
deeper clock tree took 17 ps from it. The recorded line of ``runs/signoff.csv``::

    bench_slot_use_pct=93.12 bench_latency_cycles=20 synth_cells=58869 die_area_um2=41335
    core_area_um2=39586 cell_area_um2=10701 wire_length_um=7.5563e+05 power_mw=81.975
    period_ns=1.111 setup_slack_ns=0.043026 hold_slack_ns=0.011176 timed_endpoints=65289
    exceptions=9 excepted_endpoints=324 max_delays_ns=1.111 outline_aspect=1.2504

Mutants
-------

The mutant check passed its bars (90% against 85%, and every control mutant caught), with
three survivors:

* ``rtl/fe_arb.sv:140``, the previous slot's match left out of the high-priority flag.
  With priority now only in the second iteration, no run made a second-iteration choice
  turn on a queue of exactly four cells that had just been matched.
* ``rtl/fe_arb.sv:35``, one bit of a round-robin pick in the accept arbiters stuck at 0.
* ``rtl/fe_regs.sv:78``, the known survivor of the register-port reset shorter than one
  core cycle between two steps of a write.

The first two are new with the arbiter change and are answered by better tests in the bench
(see the table of runs).

Not run in this record: the final revision, whose full run is recorded in
``signoff-crc-full1.rst``.
