Slot use of the reference model
===============================

This record measures the share of output slots that carry a cell under sustained uniform full load,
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
round-robin, and priority is used only in the second iteration. The run was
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

Spread between seeds
--------------------

One figure 0.2 points over the limit says little without the spread behind it. The
current rule ran at the design's 24 buffers on sixteen seeds of 40,000 slots each, after 1,000
slots of warm-up, with ``make -f model/model.mk model-seeds``. The target reads
``CELLS_PER_LINK`` from the RTL package and runs::

    python3 model/slot_use.py --sizes 24-24 --rules plan --low-limits "" \
      --first-seed 1 --seeds 16 --slots 40000 --jobs 2 --per-seed

It took 142 s on two processes, with ``MODEL_BUILD`` pointed outside the checkout. The
options ``--first-seed`` and ``--per-seed`` are new. A short run, ``--sizes 24-25 --rules
plan,plain --low-limits 5 --seeds 2 --slots 2000 --warmup 500``, printed the same tables
with the old and the new script, apart from the run time.

======  ============
seed    slot use (%)
======  ============
1       93.15
2       93.23
3       93.16
4       93.35
5       93.24
6       93.19
7       93.19
8       93.22
9       93.14
10      93.20
11      93.13
12      93.40
13      93.16
14      93.34
15      93.14
16      93.07
======  ============

The mean is 93.21%, the lowest seed (16) gives 93.07% and the highest (12) 93.40%, so the
spread is 0.32 points and the standard deviation between seeds 0.088 points. Seeds 1 to 4
give 93.22%, as in the previous section. Every seed meets 93%, the lowest by 0.07 points,
and the sixteen-seed mean places the model's long-run share between about 93.16% and 93.25%
(95%, from a standard error of 0.022 points).

The same target at other sizes, with ``DESIGN_CELLS=N`` on the make command line:

==============  ========  =========  ======  ==================
CELLS_PER_LINK  mean (%)  lowest     spread  standard deviation
==============  ========  =========  ======  ==================
24              93.21     93.07      0.32    0.088
25              93.40     93.25      0.24    0.063
26              93.60     93.49      0.29    0.073
28              93.91     93.79      0.20    0.054
==============  ========  =========  ======  ==================

Bench seeds
-----------

The bench's ``workload`` run counts the cells that leave in 3,000 slots, after 800 cycles of
traffic, and fails below 93%. The bench was built once outside the checkout and run on
seeds 1 to 20, outside sign-off, with every ``seedN`` folder linked to that one build::

    make -f tools/sim.mk tb-build BUILD=/var/cache/yapok-fe/h1 \
      TB_DIR=/var/cache/yapok-fe/h1/tb/base TB_THREADS=2
    make -f tools/sim.mk tb-run-workload BUILD=/var/cache/yapok-fe/h1 \
      TB_DIR=/var/cache/yapok-fe/h1/tb/seedN TB_SEED=N TB_THREADS=2

Seed 1 is the one that sign-off runs. Seeds 1 to 4 were also run over 40,000 slots, each in
a folder ``longN`` of its own::

    make -f tools/sim.mk tb-run-workload BUILD=/var/cache/yapok-fe/h1 \
      TB_DIR=/var/cache/yapok-fe/h1/tb/longN TB_SEED=N TB_THREADS=2 \
      TB_PLUS='+test=$* +seed=$(TB_SEED) +period_ns=1.111 +slots=40000'

A run of 3,000 slots takes about 1.7 s and one of 40,000 slots about 15 s.

======  ===================  ====================
seed    3,000 slots (%)      40,000 slots (%)
======  ===================  ====================
1       93.12                93.23
2       92.68 (fail)         93.11
3       93.44                93.14
4       93.15                93.17
5       92.86 (fail)
6       93.13
7       93.13
8       93.05
9       92.94 (fail)
10      92.80 (fail)
11      93.25
12      92.93 (fail)
13      93.47
14      92.85 (fail)
15      93.06
16      93.22
17      93.05
18      93.52
19      93.03
20      93.27
======  ===================  ====================

Seed 2 ends::

    FIGURE slot_use_pct 92.68
    BENCH FAIL cycle 14043 (15601773): slot use 92.68% below 93%

Over the twenty seeds the 3,000-slot figure has a mean of 93.10% and a standard deviation
of 0.22 points, and six seeds fail. Over 40,000 slots seeds 1 to 4 give 93.11% to 93.23%
(mean 93.16%), which agrees with the model's 93.21%.

Where the slots are lost
------------------------

The new option ``--losses`` sorts every idle output slot by what the arbiter saw and did,
and stops if the sorted slots do not add up to the slot-use figure. It ran at 24 and at
28 buffers on the sixteen seeds above, two runs side by side of 190 s each::

    python3 model/slot_use.py --sizes 24-24 --rules plan --low-limits "" \
      --seeds 16 --slots 40000 --jobs 2 --losses

and the same with ``--sizes 28-28``. The slot-use figures (93.21% and 93.91%) equal those of
the seed runs. The check was seen to fail on a scratch copy that left output 3 out of the
count (``1784 idle output slots sorted in 3000 slots, but 2049 idle in 3000``).

Idle slots of each output, in percent of its 640,000 slots:

======  ==========  ==========
output  24 buffers  28 buffers
======  ==========  ==========
0       6.73        6.03
1       6.83        6.18
2       6.80        5.98
3       6.81        6.29
4       6.56        6.05
5       7.01        5.94
6       7.05        6.18
7       6.64        6.17
8       6.72        5.97
9       6.78        6.07
======  ==========  ==========

What the arbiter saw at the idle output slots, in percent of them (434,789 at 24 buffers and
389,595 at 28):

==================================================  ==========  ==========
idle output slot                                    24 buffers  28 buffers
==================================================  ==========  ==========
output closed by its credit limit                   0           0
cells queued for it, none yet in the status         0           0
no cell queued for it                               0.3         0.1
every requesting input matched to another output    81.1        82.6
a requesting input still free after iteration 2     18.6        17.3
==================================================  ==========  ==========

==============================================  ==================  ==================
reading                                         24 buffers          28 buffers
==============================================  ==================  ==================
matches a slot                                  9.32                9.39
matches a slot in the first iteration           8.02                8.22
slots with 10, 9 and 8 matches (%)              38.0, 56.2, 5.7     42.9, 53.3, 3.7
slots whose requests allowed ten matches (%)    99.79               99.94
requests a slot, of 100                         73.7                77.2
requesting inputs of an idle output             5.85                6.29
buffers held a link, at an idle output slot     23.07               27.06
links with every buffer held, same slots        0.69                0.62
==============================================  ==================  ==================

The tables read as follows:

* No output and no period stands out. At 24 buffers every output is idle in 6.6% to 7.1% of
  its slots, 56% of slots leave one output idle and 6% leave two.
* The queues do not run dry. In 99.8% of slots the requests allowed a match for every
  output, an idle output had almost six requesting inputs, and no output was held by its
  credit limit. Cells hidden by the status delay account for no idle slot, and outputs with
  no cell queued for 0.3%.
* The slots are lost in the matching. In 81% of the idle output slots every input that
  requested the idle output had been matched to another output, so only a different grant
  or accept earlier in the slot would have used it. In the other 19% a requesting input was
  still free after the second iteration. A third iteration would have matched it, but the
  specification allows two.
* Buffers help the first iteration. The input modules keep their links nearly full (23.1 of
  24 buffers held), so a link's cells cover about 7.4 of its ten queues. With 28 buffers an
  input requests 7.7 outputs, first-iteration grants collide less often, and the first
  iteration makes 8.22 matches instead of 8.02.

The model with the bench's window of 3,000 slots after 200 of warm-up, on 100 seeds at each
size, took 323 s::

    python3 model/slot_use.py --sizes 24-28 --rules plan --low-limits "" \
      --warmup 200 --slots 3000 --first-seed 101 --seeds 100 --jobs 2 --per-seed

==============  ========  ==================  ======  ==================
CELLS_PER_LINK  mean (%)  standard deviation  lowest  seeds below 93%
==============  ========  ==================  ======  ==================
24              93.20     0.21                92.64   18 of 100
25              93.41     0.25                92.49   5 of 100
26              93.56     0.22                92.87   2 of 100
27              93.77     0.25                93.10   0 of 100
28              93.94     0.20                93.41   0 of 100
==============  ========  ==================  ======  ==================

The cause is therefore the margin, not a fault in the RTL. At 24 buffers the long-run share
meets 93% in the model (93.21%) and in the RTL (93.11% to 93.23% over 40,000 slots), by
about 0.2 points. A window of 3,000 slots varies by 0.21 points (model) to 0.22 points
(bench), so about one seed in five falls below 93%: 18 of 100 in the model and 6 of 20 in
the bench. Seed 1, which sign-off runs, is one of those that pass.

Proposed fix
------------

The specification fixes most of the arbiter: two request-grant-accept iterations in
round-robin order, pointers updated on first-iteration accepts only, and high priority from
four cells. What it leaves open is where priority applies. Priority grants in the first
iteration give about 89% (first table), and priority accepts in the first iteration bring
back the starvation of design review R14. The remaining choices ran on a scratch copy of
the model's arbiter, kept outside the repository, at 24 buffers on seeds 1 to 4 of 20,000
slots:

======================================================  ============
rule                                                    slot use (%)
======================================================  ============
plan's rule (priority grants and accepts, iteration 2)  93.24
priority grants in iteration 2 only                     92.84
priority accepts in iteration 2 only                    92.60
plan's rule, priority judged before the last match      93.18
======================================================  ============

No rule that the specification allows does better than the current one, so the margin has
to come from the buffers. The model alone points to ``CELLS_PER_LINK`` 28, within the accepted 24 to 32.
The model then gives 93.91%, with 93.79% from the lowest of sixteen seeds, and every one of
100 windows of the bench's length stays above 93% (lowest 93.41%, 4.7 standard deviations
of margin). With 26 buffers 2 of 100 windows still fall below 93%. The SRAMs already hold 32
cells a link (64 words of 256 bits, two a cell), so the change grows only ``fe_qm``'s free
map and next-pointer array, by one and five bits a buffer in each link. It is an RTL change
after the freeze, with synthesis, layout and sign-off to follow, and it has not been made.
No bench or layout run exists at 28 buffers. The model needs no new option for it, since
``--sizes`` sets the buffer count.

Fix: 26 buffers
---------------

Both revisions were synthesized and laid out at 26 and at 28 buffers on the frozen floorplan,
in scratch work trees from commit 9cbf3e7 (four threads, to the final stage), and the
bench's workload run ran at each size on seeds outside sign-off:

==============  ==============  ==============  ===========================================
CELLS_PER_LINK  base util.      final util.     bench, 3,000 slots
==============  ==============  ==============  ===========================================
24              44.52%          47.46%          93.12% (seed 1), 6 of 20 seeds below 93%
26              44.80%          47.90%          93.27% to 93.90% on seeds 1 to 20, mean 93.58%
28              45.18%          48.09%          93.58% to 94.07% on seeds 1 to 10
==============  ==============  ==============  ===========================================

Utilization is the flow's figure at the final stage. At 28 buffers the final revision is
over its 48% ceiling, and 27 would land within a few hundredths of it, so 26 is the largest
count that fits both revisions on the frozen outline. ``CELLS_PER_LINK`` is set to 26. At
26 the model gives 93.60% over sixteen seeds of 40,000 slots (lowest 93.49%), every one of
twenty bench seeds passes, and the bench cases were written again by the model
(``make -f model/model.mk cases``). Both revisions' bench runs pass, and seed 1 reads 93.72%.

What remains is the window: 2 of 100 model windows of 3,000 slots fall below 93% at 26
buffers (lowest 92.87%), so a bench seed outside the twenty run here can still read under
93% while the long-run share stays at 93.6%.

Whatever the buffer count, a 3,000-slot bench window judges the long-run share only to
about 0.2 points. Over 40,000 slots (about 15 s in the bench) the model's figure varies by
0.09 points.

Not run: the final revision's bench on any seed but the sign-off's, and
``make -f model/model.mk model-figures`` after the script change (the short comparison above
stands in for it).
