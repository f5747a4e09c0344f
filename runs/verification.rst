Verification runs
=================

We ran the sign-off's mutant and coverage checks on both revisions, added bench checks
for the survivors, and ran two benches of our own: a scan shift through the routed
netlist and a start from unknown state. Everything ran on commit 9b7e2b5 and the layout
and synthesis products of that commit. Round 1 used the bench as committed, round 2 the
bench with the checks below.

Mutants
-------

``signoff run signoff/NAME.toml --only mutants``, 4 cores each, both revisions side by side
on a machine shared with layout jobs (load 15 to 18 on 15 cores). The draw is the default
one and did not move between the two rounds.

================  ======  ==============  ==============  ========  ==========
revision          round   all (bar 26)    control (14)    check     wall time
================  ======  ==============  ==============  ========  ==========
yapok_fe          1       27 of 30        19 of 20        515 s     8 min 39 s
yapok_fe          2       29 of 30        20 of 20        455 s     7 min 41 s
yapok_fe_crc      1       27 of 30        17 of 20        583 s     9 min 47 s
yapok_fe_crc      2       29 of 30        20 of 20        497 s     8 min 23 s
================  ======  ==============  ==============  ========  ==========

Round 1 already met both bars. In each revision 23 or 24 draws were set aside by the
tool's rule (RAM idle pins, unused reads, word order or scan mode) and drawn again. Most
of the time goes into bench runs with a mutant on, so it grows with the bench's own run
time. A third run of the base revision with no other job of ours beside it (load about 10
from the layout jobs) took 6 min 59 s, with the same result as round 2. Both revisions one
after the other take about 14 minutes, which leaves too little of a 20-minute CI for the
rest. CI should run the mutant check of one revision per landing, or both on a schedule.

Survivors of round 1 and what answers them:

=====================================================  ==============================================  ==================
mutant                                                 what it changes                                 answer
=====================================================  ==============================================  ==================
``fe_arb.sv:139`` ``~last_match`` stuck at 0 in        a queue of exactly four cells (input 3 to       queues: four-cell
``high_now`` (both)                                    output 8) no longer requests at high priority   priority trials
``fe_rst_sync.sv:20`` ``~rst_n`` stuck at 0 (both)     the core reset never acts while ``scan_mode``   registers: core
                                                       is high                                         reset in scan mode
``fe_qm.sv:82`` ``|free_map`` stuck at 1 in            on link 1, ``alloc_valid`` rises again a cycle  protocol: no free
``alloc_valid`` (both)                                 after the last buffer is taken                  buffer on every link
``fe_rx.sv:227`` ``last`` stuck at 1 in                on link 0, a bad destination with a zero CRC    protocol: bad
``cell_dest_error`` (final)                            remainder counts an error in every idle cycle   destination on every
                                                                                                       link
``fe_rx.sv:231`` reset of ``ev_crc_error`` lost        on link 0, a cell with a bad CRC that ends in   registers: one-cycle
(final)                                                a one-cycle core reset is counted after it      core resets
``fe_regs.sv:76`` ``rst_handshake`` stuck at 0 in      see below                                       none
``rst || rst_handshake`` (both)
=====================================================  ==============================================  ==================

Before round 2 we rebuilt the sign-off's mutated design with the new bench and ran all 12
runs with each of these mutants on. Every check above fails its mutant, and all runs pass
with no mutant on.

The one survivor left is the loss of the register-port reset from ``decode_step`` and
``commit_step``. ``commit`` is still gated by ``rst_handshake``, and the request
synchroniser is cleared by it, so an access in flight dies within two cycles either way.
Only a ``rst_handshake`` pulse of a single core cycle, which needs ``rst_reg_n`` low across
exactly one ``clk_core`` edge (a pulse under 2.2 ns), landing between the decode and commit
steps of a write lets the mutant complete a write that the design cancels. Software must
repeat a write whose acknowledge it did not see, and the bench accepts old or new data for
an abandoned write because it cannot see the commit cycle, so no port check tells the two
apart. The survivor stays within the bars and is not listed in ``signoff/pending``.

Bench changes
-------------

All in ``tb/yapok_fe_tb.sv``, within the existing twelve runs, and no existing check was
removed.

* protocol: one cell with a bad destination on every link, followed by zero idle data,
  and the no-free-buffer case on all ten links instead of link 4 alone.
* queues: for every input, two trials in which the input holds exactly four cells for
  one output and one cell for another, both outputs blocked by a limit of 1 until their
  credits return in the same cycle. The four-cell queue must leave first. The second
  trial puts the one-cell queue first in round-robin order, so it does not depend on
  where the accept pointer stood.
* registers: one-cycle core resets swept over eight offsets around the last beat of a cell
  with a bad CRC on link 0, and a core reset with ``scan_mode`` high. ``core_reset`` takes
  a second argument that lets the input modules finish the cells they have started.

All twelve runs of the base revision, one after another in Verilator, took 12.0 s
before and 13.4 s after. The queues run grew by about 1.4 s and registers by about 1.2 s,
and the other runs are unchanged. Four at a time on the loaded machine, the twelve runs
add up to 16.7 s (base) and 16.9 s (final). ``signoff run ... --only design,bench`` passes
on both revisions with the new bench (16 of 16 bench items, 2.5 minutes each with the
build).

Coverage
--------

``signoff run signoff/NAME.toml --only coverage``, about 3 minutes each.

================  ======  =================  ====================
revision          round   lines              branches
================  ======  =================  ====================
yapok_fe          1       479 of 479, 100%   140 of 142, 98.6%
yapok_fe_crc      1       485 of 485, 100%   142 of 144, 98.6%
yapok_fe          2       479 of 479, 100%   141 of 142, 99.3%
yapok_fe_crc      2       485 of 485, 100%   143 of 144, 99.3%
================  ======  =================  ====================

Round 1 missed two branches in both revisions. The scan bypass in ``fe_rst_sync.sv:20`` is
reached by the new scan-mode reset. ``fe_qm.sv:219`` stays unreached: a cell taking a
buffer in the first cycle after its link is enabled needs a cell sent without a credit in
exactly the cycle in which the enable lands. No exclusion was written and nothing was added
to ``signoff/pending``, since both bars are met.

Scan shift
----------

``make scan-shift`` simulates ``build/flow/yapok_fe/eco.v`` (the newer routed netlist,
SHA-1 e94e6cc1d3c2, 14,248 scan flops) from unknown state. Combinational cells are the
kit's models with every threshold flavour mapped to its R twin. The flip-flops are our
own models in ``tests/scan/flops.v``, which hold the new state back by 10 ps, because the
netlist's clock tree has zero delay in simulation and a flop at the end of a deeper
branch would otherwise take its neighbour's new value. ``scan_en`` and ``scan_mode`` are
held high, both clocks run from one 100 MHz shift clock, and a random pattern enters all
16 chains. Lengths and inversion counts are read from the layout's scan record, and each
``scan_out`` bit is compared for 200 cycles after its chain has filled.

==================  ========  ==========  ========  ======
chains              length    inversions  compared  errors
==================  ========  ==========  ========  ======
15 on clk_core      944, 945  as length   200 each  0
12 (on clk_reg)     82        82          200       0
==================  ========  ==========  ========  ======

``make scan-shift SCAN_DESIGN=yapok_fe_crc`` gives the same result on the final revision's
``eco.v`` (SHA-1 bc82cf06374f, 14,660 scan flops), whose chains hold 971 and 972 flops, with
chain 12 again at 82. Each run takes about 4 s.

``make scan-shift-bad`` leaves open the scan input of the middle flop of chain 5
(``g_link[9].u_rx.cell_dest[0]``) in a copy of the base netlist. Chain 5 then reads X in
all 200 compared cycles, the other 15 chains still pass, and the bench ends in
``SCAN FAIL``. The capture cycle of scan is not simulated.

Start from unknown state
------------------------

``make four-state`` (``REVISION=crc`` for the final revision) runs
``tests/fourstate/fourstate_tb.sv`` on the RTL in four states. Every flop and the SRAM
contents start unknown, both reset pins are low from time zero with both clocks running,
and ``im_sop``, ``im_data``, ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``scan_in`` are
unknown whenever the interface lets them be ignored. From the fifth cycle of each clock,
``im_credit``, ``om_valid``, ``om_sop`` and ``reg_ack`` must never be unknown. The run reads
``ID``, writes the limits and ``LINK_ENABLE``, counts ``CELLS_PER_LINK`` credits on every
link, sends one cell from each link and sees it leave, then applies a second core reset.

============================  ============  ============================================
input                         revision      result
============================  ============  ============================================
RTL                           base, final   pass
synthesis netlist             base, final   pass
RTL, no ``om_valid`` reset    base, final   fails as it should, ``om_valid`` X from 5.0 ns
============================  ============  ============================================

``make four-state-netlist`` runs the same bench on the synthesis netlist with the cell models
of the scan-shift run. Each run takes under 2 s.

One finding for the RTL: the assertion at ``fe_regs.sv:322`` ("incremented write data is
stale") fails in four-state simulation when ``reg_wdata`` is unknown during a read,
because ``wdata`` is compared on every commit, reads included. The interface does not say
that write data must be driven for a read. The hardware is unaffected, since the
incremented data is only used by counter writes. Qualifying the assertion with ``write``
would remove it. The four-state bench drives zero write data on reads, like the main bench.

Not run
-------

* Gate-level runs of the bench (``gatesim``), equivalence and every other sign-off group.
* Scan capture in any form, and the bad-input run on the final revision's netlist.
* Four-state runs of the routed netlist.
* Mutants with another ``--seed``.
