Second full sign-off: both revisions on the grown outline
=========================================================

After the fixes of the first full run (``signoff-full.rst``), the base was laid out again
on the grown outline (route 7: die 181.818 x 227.340 um, 44.37%) and the final revision
on the same floorplan record (route 8, 48.42%). ``signoff run
signoff/yapok_fe.toml`` ran in full on route 7 (commit 0693ad7 for the layout, out folder
``build/signoff/yapok_fe-full2``), and the layout and timing groups of
``signoff/yapok_fe_crc.toml`` on route 8.

Base revision, every check passed but ``clocks`` and ``record``:

.. code-block:: text

   PASS  design       14 of 14      PASS  structure     6 of 6
   PASS  placement     4 of 4       PASS  grid          7 of 7
   PASS  bench        16 of 16      PASS  macros        7 of 7
   PASS  coverage      3 of 3       PASS  crossings     5 of 5
   PASS  equiv         6 of 6       PASS  lvs           7 of 7
   PASS  parasitics    3 of 3       PASS  electrical   13 of 13
   PASS  corners      11 of 11      PASS  slack        36 of 36
   PASS  rtl           6 of 6       PASS  gatesim      24 of 24
   PASS  power         4 of 4       PASS  drc           3 of 3
   PASS  mutants       2 of 2       PASS  routing       6 of 6
   PASS  ir            2 of 2

The three faults of the first run are gone: the scan-out nets have one driver each, the
grid's three-row via stacks leave no M6 or V7 marker, and the crossing entries all match.
The static drop passes with the smaller stacks too.

Final revision (``build/signoff/yapok_fe_crc-check``): lock, placement, structure, grid,
macros, crossings, slack, DRC and routing passed, and electrical passed every item of the
layout; it failed only on its three pending rows from the earlier layout, which had
nothing left under them (setup slack 0.136 ns and hold slack 0.011 ns by the sign-off
figures). The ECO stage found no slew over the limit
in the sign-off tool's report of the routed layout, so the pending rows of the earlier
final-revision layout were removed.

Open after this run:

* The final revision's utilization, 48.42% against 48% (``signoff/pending``,
  ``utilization_final_drop``).
* The ``clocks`` check failed on clock-pin slew at TT: 67.4 ps against the 60 ps that
  ASAP7 allows, on 103 of 14,251 sinks (worst ``g_link[9].u_rx.beat[89]``), in both
  modes. The tree builder aims at 50 ps at SS (``flow/settings_route.tcl``), but after
  routing the sign-off extraction reads more on these sinks, so the leaf buffering has to
  be tightened.
  The other 14 items of the check passed, so the port registers lie within the window of
  the mean clock arrival.
* ``record`` failed because ``runs/signoff.csv`` had no row yet; this run was made without
  ``--record``. A later ``signoff run --only bench,placement,goals --record`` on the same
  layout wrote the bench and placement figures; the timing and power figures wait for a
  full run with ``--record``.

The run ended ``SIGNOFF FAIL``, 27 checks passed, with these figures::

    bench_slot_use_pct=93.56 bench_latency_cycles=20 synth_cells=58737
    die_area_um2=41335 core_area_um2=39586 cell_area_um2=10659
    power_mw=81.767 setup_slack_ns=0.05976 hold_slack_ns=0.008882 outline_aspect=1.2504

It took 56 minutes, most of it in the clocks check's audit of the timing exceptions at SS.
Nothing was run for the final revision's function, logic, decks and power groups in this
round, beyond what CI runs (lock, design, bench).
