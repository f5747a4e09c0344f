Verification runs
=================

The sign-off's mutant and coverage checks ran on both revisions, bench checks were added
for the survivors, and two benches of the project's own ran: a scan shift through the routed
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
``fe_regs.sv:76`` ``rst_handshake`` stuck at 0 in      see below                                       equivalent within
``rst || rst_handshake`` (both)                                                                        the interface
=====================================================  ==============================================  ==================

Before round 2 the sign-off's mutated design was rebuilt with the new bench, and all 12
runs ran with each of these mutants on. Every check above fails its mutant, and all runs pass
with no mutant on.

The one survivor left is the loss of the register-port reset from ``decode_step`` and
``commit_step`` (line 78 of ``fe_regs.sv`` since the output enables were added). ``commit``
is still gated by ``rst_handshake``, and the request synchroniser is cleared by it, so with
the mutant an access in flight is still dropped once ``rst_handshake`` has been high for
three core cycles. Only a ``rst_handshake`` pulse of one or two core cycles that lands on
the start or decode step of a write lets the mutant complete a write that the design
cancels, and such a pulse comes from ``rst_reg_n`` held low for less than about three core
cycles (3.3 ns).

The interface note requires ``rst_reg_n`` to be held low for at least three ``clk_reg``
cycles, because the core side of the handshake must stay in reset until the ``clk_reg``
side has cleared its request register. That holds ``rst_handshake`` high for at least 26
core cycles, so the survivor is equivalent to the design within the interface, and no bench
run that keeps to it can tell the two apart. Every ``rst_reg_n`` pulse of the reg_reset run
lasts at least three cycles of the bench's ``clk_reg``. The survivor stays within the bars
and is not listed in ``signoff/pending``.

On the RTL of commit efe7153 (``fe_regs.sv`` has not changed since), ``fe_regs`` was compared
with a copy that carries the mutant, in a throwaway Verilator bench that is not kept in the
repository. Both copies got the same random port levels, addresses, write data, events and
core resets, with ``rst_handshake`` pulses every 31 cycles on average, and their outputs
were compared in every cycle for a million core cycles a setting:

=====================================  ==========================================
``rst_handshake`` pulse, core cycles   result
=====================================  ==========================================
1                                      outputs differ from cycle 91
2                                      outputs differ from cycle 543
3 (29,301 pulses)                      no difference
3 to 30 (21,039 pulses)                no difference
26 to 60 (13,617 pulses)               no difference
=====================================  ==========================================

No proof of the equivalence was run.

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
kit's models with every threshold flavour mapped to its R twin. The flip-flops are the project's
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

Planted faults
--------------

Sign-off's faults check plants each fault below in a copy of the project and its build,
and requires a named item to go from pass to fail. The RTL faults are patches in
``tests/cases/faults/``, one for each design review case that has a directed bench run and
one for each survivor of the first mutant round above. Each must fail the bench run that
answers it. The project's own checks each get an input damaged by
``tests/cases/faults/damage.mk`` and must print their own failure line.

Before the patches went into sign-off, each was applied to a scratch copy of commit
efe7153 (``CELLS_PER_LINK`` 24) and all twelve bench runs were made in Verilator. Every
patch failed the run that its configuration names. The eight review patches and
``destination_error_every_cycle`` were run in both revisions, with the same runs failing in
each, and the other four in the revision whose configuration holds them:

===================================  =====================  ===========  ==================================
patch                                case                   named run    runs that failed
===================================  =====================  ===========  ==================================
``first_iteration_priority_grant``   R1, R10                hot_flows    workload, link_enable, hot_flows,
                                                                         trace
``enable_ignores_held``              R3                     link_enable  link_enable
``handshake_cleared_by_core_reset``  R4                     core_reset   core_reset
``limit_change_clears_count``        R5                     limits       reg_reset, limits
``one_cell_queue_without_bypass``    R8                     queues       workload, core_reset, reg_reset,
                                                                         link_enable, protocol, limits,
                                                                         queues, trace
``simultaneous_frees_ored``          R11                    protocol     protocol
``first_iteration_priority_accept``  R14                    hot_flows    hot_flows, queues, trace
``in_flight_without_hold``           R15                    limits       limits
``four_cells_not_high_priority``     ``fe_arb.sv:139``      queues       queues, trace
``scan_mode_blocks_reset``           ``fe_rst_sync.sv:20``  registers    registers
``buffer_offered_when_none_free``    ``fe_qm.sv:82``        protocol     workload, reg_reset, link_enable,
                                                                         protocol, limits, hot_flows, trace
``destination_error_every_cycle``    ``fe_rx.sv:227``       protocol     protocol, registers
``crc_error_event_not_reset``        ``fe_rx.sv:231``       registers    registers (final revision only)
===================================  =====================  ===========  ==================================

The base revision's configuration holds the eight review patches and the three survivors
in units that both revisions share. The final revision's holds the review patches and the
two survivors in the receiver. Most named runs fail on the bench's own checks, for example
``link 2 re-enabled with 3 held announces 24 credits, not 21`` (R3) and ``register 026
after output 6 is disabled reads 0000001e, expected 00000000`` (R15). Two patches are
stopped first by assertions in ``fe_qm.sv``: ``one_cell_queue_without_bypass`` frees a
free buffer, and ``buffer_offered_when_none_free`` offers a buffer that is not free.

The own checks and their damaged inputs, with the final revision's choice in parentheses
where it differs:

========================  ====================================  =====================  ========================
fault                     damage                                check                  line it prints
========================  ====================================  =====================  ========================
``scan_chain_cut``        the scan input of a flop in chain 12  ``scan-shift``         ``SCAN FAIL chain 12``
                          (7) left open in ``eco.v``                                   (``chain 7``)
``credit_reset_dropped``  the reset of ``im_credit`` taken out  ``four-state``         ``im_credit xxxxxxxxxx``
                          of the RTL (base only)
``ack_reset_dropped``     the reset of ``reg_ack`` taken out    ``four-state``         ``reg_ack x``
                          of the RTL (final only)
``pin_off_edge``          ``im_data[5]`` (``om_credit[7]``)     ``targets``            ``FAIL pin_edges``
                          moved into the die in ``eco.odb``
``grid_wire_dropped``     an M8 strap of VDD removed from the   ``compare-revisions``  ``FAIL power_grid``
                          base's ``eco.def`` (base only)
``sram_moved``            the SRAM of link 4 moved 0.54 um      ``compare-revisions``  ``FAIL macros``
                          east in the final revision's
                          ``eco.def`` (final only)
``sram_off_grid``         the SRAM of link 4 (7) moved 0.1 um   ``check-floorplan``    ``FAIL srams``
                          east in ``placed.def``
========================  ====================================  =====================  ========================

The layout checks read their files as built (``make -o FILE``), because the copy holds
none of the stages behind them.

Both configurations were then run with ``signoff run signoff/NAME.toml --only faults -j 2``
on the RTL with ``CELLS_PER_LINK`` 26 (commit 769d766 and later) and the ECO layouts in
``build/flow/`` at the time:

::

   FAIL  faults       15 of 16 items passed, 2321 s
           fail sram_off_grid: the command exited with 2 and did not print 'FAIL srams: g_link[4].u_buf.u_sram.u_macro: off the placement grid'

   FAIL  faults       14 of 15 items passed, 2154 s
           fail sram_off_grid: the command exited with 2 and did not print 'FAIL srams: g_link[7].u_buf.u_sram.u_macro: off the placement grid'

Each patch took about three minutes, nearly all of it the bench build, and the
own checks took about a minute together, so no fault is kept for release runs only. Every
patch was caught by its named run, and every own check but one printed its line.

Run by hand in a scratch copy with the same damage, the floorplan check finds the fault,
and its log ends with ``FAIL srams: g_link[4].u_buf.u_sram.u_macro: off the placement
grid`` and ``check_floorplan: 1 failed``, but ``make check-floorplan`` prints nothing. The Makefile runs recipes with
``.SHELLFLAGS := -eo pipefail -c``, so the shell stops at the failing check before the
recipe's ``grep`` prints the log. Taking the status with ``|| status=$$?``, as the targets
recipe does, prints the log, as seen in a scratch copy of ``flow/flow.mk`` run by hand
(not through sign-off). The change was then made (commit "Checks print their log when they
fail"), and ``make check-floorplan`` on the same damaged DEF prints ``FAIL srams:
g_link[4].u_buf.u_sram.u_macro: off the placement grid`` and exits 2. The faults check of
the release runs has the result with it (``signoff-release1.rst``).

Mutants at 26 buffers
---------------------

The full sign-off of route 12 (final revision, ``CELLS_PER_LINK`` 26) drew a new set of
mutants. ``fe_regs.sv:78`` survived as before, and one more: ``rtl/fe_sync.sv:11``, the
first stage of the register port's reset synchroniser (``u_rst_reg.u_sync.meta``) stuck at
1, so the ``clk_reg`` side of the port is never reset. Every reg_reset scenario dropped
``reg_req`` with the reset, and the core side's own reset then cleared ``reg_ack`` within
the three ``clk_reg`` edges that the monitor allows, so no run saw it. The reg_reset run
now has a tenth scenario in which the pin falls half a nanosecond before a ``clk_reg`` edge
while ``reg_ack`` is high. The port's own reset must then clear ``reg_ack`` at the third
edge, and the core side's would clear it at the fourth. A scratch copy with the mutant
fails (``BENCH FAIL ... reg_ack high during a register port reset``), and both revisions
pass.

Not run
-------

* Gate-level runs of the bench (``gatesim``), equivalence and every other sign-off group.
* Scan capture in any form.
* Four-state runs of the routed netlist.
* Mutants with another ``--seed``.
