First full sign-off of the final revision: route 10
===================================================

``signoff run signoff/yapok_fe_crc.toml --record`` ran in full on route 10 (layout from
commit 61a0846 on the base's floorplan record, RTL of commit 960fd4c; out folder
``build/signoff/yapok_fe_crc-full1``), with ``signoff/pending`` empty. It took 64 minutes
and ended::

    SIGNOFF PASS yapok_fe_crc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt, started beside the base's full run, was stopped by the kernel's
out-of-memory killer ten minutes in, so full runs are now made one at a time.

Figures
-------

==========================  =====================================================
figure                      route 10
==========================  =====================================================
setup slack, func SS        +0.093 ns (``u_arb.accept_high[3]`` to ``u_arb.in_flight[47]``)
hold slack, worst (FF)      +0.011 ns, both modes
clock-pin slew at TT        58.5 ps (at most 60), 0 of 14,684 pins over
port skew, clk_core         18.4 ps at SS, 13.5 ps at FF (at most 55.6)
power, workload at TT       83.2 mW
IR drop VDD / VSS           1.00% / 0.89% (at most 3%)
DRC, LVS, routing           pass
coverage lines / branches   100% (506 of 506) / 99.35% (152 of 153)
mutants (all / control)     27 of 30 / 20 of 20
slot use in the bench       93.12%
==========================  =====================================================

The clock slew has less margin here than in the base (54.4 ps), since the final revision's
tree drives 412 more registers on the same outline. The recorded line of
``runs/signoff.csv``::

    bench_slot_use_pct=93.12 bench_latency_cycles=20 synth_cells=62561 die_area_um2=41335
    core_area_um2=39586 cell_area_um2=11419 wire_length_um=8.0322e+05 power_mw=83.218
    period_ns=1.111 setup_slack_ns=0.09344 hold_slack_ns=0.010711 timed_endpoints=66957
    exceptions=9 excepted_endpoints=324 max_delays_ns=1.111 outline_aspect=1.2504

The mutants were drawn with the bench of commit 960fd4c, and the same three survivors as in
the base were left (``signoff-full3.rst``). The bench's second-iteration checks that kill
two of them came after this run.

With that bench (commit of the second-iteration checks), ``signoff run
signoff/yapok_fe_crc.toml --only design,bench,coverage,mutants,gatesim`` passed all five
checks on the same RTL and layout (out folder ``build/signoff/yapok_fe_crc-function2``).
Only ``rtl/fe_regs.sv:78`` survived the mutants.
