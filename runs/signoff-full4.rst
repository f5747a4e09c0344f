Fourth full sign-off: route 9 of the base
=========================================

``signoff run signoff/yapok_fe.toml --record`` ran in full again on route 9 (layout from
commit 61a0846, RTL of commit 960fd4c), with ``signoff/pending`` empty and the bench of the
second-iteration checks (out folder ``build/signoff/yapok_fe-full4``). It took 55 minutes,
mostly in the timing-exception audit of ``clocks`` and ``sdc`` at SS, and ended::

    SIGNOFF PASS yapok_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout figures are those of the third run (``signoff-full3.rst``), since the layout did
not change: setup +0.043 ns at SS, hold +0.011 ns at FF, clock-pin slew 54.4 ps at TT with
0 of 14,272 pins over, port skew 18.9 ps, 82.0 mW on the workload at TT, IR drop 0.81% and
0.78%. The mutants now read 29 of 30 (96.7%, against 85%) and 20 of 20 control mutants.
The two arbiter survivors of the third run are caught by the queues run, and only
``rtl/fe_regs.sv:78`` survives. It changes the outcome only for a register-port reset pulse
of under about three core cycles during a write, which the interface's synchroniser ranges
leave free, so no port check that the specification supports can see it.

``runs/signoff.csv`` was written again by this run, with the same figures as the third.

Not run here: the final revision, signed off on route 10 in ``signoff-crc-full1.rst``.
