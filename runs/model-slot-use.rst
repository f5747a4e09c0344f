Slot use of the reference model
===============================

We measured the share of output slots that carry a cell under sustained uniform full load,
for every accepted ``CELLS_PER_LINK`` from 24 to 32, with the arbitration rule of the
specification and with two alternatives. The specification asks for at least 93%.

What was run
------------

``make -f model/model.mk model-figures``, which runs ``python3 model/slot_use.py --jobs 6``.
Every point is the cycle-exact reference model (the one that writes the bench cases) over
21,000 slots. The first 1,000 slots are dropped as warm-up and the next 20,000 are counted,
for seeds 1, 2 and 3, and the table gives the mean of the three seeds. The whole table took
238 s on six processes.

The load is as follows:

* every input module has an unbounded backlog and sends its next cell in the first cycle in
  which its link is free and it holds a credit, so a link sends back to back while credits
  last;
* destinations are independent and uniform over the ten outputs;
* every output has ``OUT_CREDIT_LIMIT`` 32, and the far end pulses ``om_credit`` 8 cycles
  after the last beat of each cell, as in the bench's workload run.

A match spends a far-end credit at ``4S+4``, and the capture of slot ``S+6`` is the first to
see it returned, so the round trip is six slots and at most five cells are in flight to an
output. A limit of 32 therefore never holds a request, and the figures measure the arbiter
and the input buffers alone.

Results
-------

Share of output slots carrying a cell, in percent:

==============  ============  =============  ===========
CELLS_PER_LINK  plan's rule   priority both  no priority
==============  ============  =============  ===========
24              93.55         88.90          92.25
25              93.71         88.87          92.31
26              94.04         88.87          92.77
27              94.21         89.00          92.96
28              94.34         89.14          93.16
29              94.56         89.28          93.44
30              94.65         89.32          93.42
31              94.87         89.48          93.66
32              95.03         89.63          93.82
==============  ============  =============  ===========

The largest 95% half-width, from the 60 batch means of 1,000 slots at each point, is 0.14
points, and no two seeds of one point differ by more than 0.33 points.

* The plan's rule (plain round-robin grants in iteration 1, high-priority accepts in both
  iterations, high-priority grants in iteration 2) meets 93% at every size, with 0.55
  points to spare at 24 buffers.
* Priority grants in both iterations stay near 89% at every size, because every output
  grants the same few long queues in iteration 1.
* Without priority, sizes below 28 miss 93%.

With 32 buffers, the plan's rule and the same load, lower limits give:

=====  =============  ======================
limit  slot use (%)   requests held by limit
=====  =============  ======================
4      65.49          197,677
5      81.19          93,778
6      95.03          0
32     95.03          0
=====  =============  ======================

A limit of 6 is the smallest that keeps line rate with this far end, in line with the
round trip in slots plus four of the interface note (8 cycles are two slots).

Assumptions and limits
----------------------

* The figures rest on the model, not on the RTL. The bench's workload run prints
  ``FIGURE slot_use_pct`` from the RTL for comparison.
* Priority uses the effective length (status less the last match), saturated at 5.
* The model starts from empty queues with every credit at the input modules. In a check
  run at 24 buffers, the first 100 slots filled 84.5% and every later block of 100 slots
  stayed between 91.4% and 94.8%, so the 1,000 slots of warm-up are ample.
* Nothing else was varied: the far-end delay, non-uniform traffic and bursty arrivals were
  not run.

Plain first-iteration accepts
-----------------------------

The rule changed after a review case in which priority accepts in the first iteration froze
an output's pointer (design review R14). First-iteration accepts are now plain
round-robin, and priority is used only in the second iteration. We ran
``python3 model/slot_use.py --sizes 24-32 --rules plan,accept_both,plain --low-limits ""
--jobs 12 --seeds 4 --slots 40000``, with the new rule as ``plan`` and the earlier one as
``accept_both``, on four seeds of 40,000 slots each after 1,000 of warm-up:

==============  ============  =============  ===========
CELLS_PER_LINK  plan (new)    accept_both    no priority
==============  ============  =============  ===========
24              93.22         93.55          92.24
25              93.35         93.72          92.37
26              93.62         94.02          92.78
28              93.89         94.32          93.11
32              94.46         95.05          93.83
==============  ============  =============  ===========

The largest 95% half-width from 1,000-slot batch means was 0.10 points, and seeds spread
by 0.30 at most. The new rule costs about a third of a point and still meets 93% at 24
buffers, with about 0.2 points to spare. The bench's workload run reads 93.12% with it.
