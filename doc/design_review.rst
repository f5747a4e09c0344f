yapok-fe design review
======================

Before any design work, the plan was reviewed against the specification by reviewers who had
no part in it and were given only the specification and the plan. Each looked for one kind of
fault across the whole design (ordinary operation, limits and errors and mode changes,
budgets) by working concrete cases through it and recomputing its budgets. A fault was
reported only with a failing case. A further general review of the same plan found no new
fault and added the two test points noted under R1 and R4. The plan was then corrected, and
the block specification and the interface note follow the corrected plan.

A cover marked "covered" was run and passes; "planned" means it has not been run yet. The
bench runs are named as in ``tb/README.rst``, and the figures come from the runs in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 33 24

   * - id
     - failing case
     - severity
     - fix in this design
     - covered by
   * - R1
     - A slot model of the plan's arbiter at uniform full load with 32 buffers a link filled
       88.4% of output slots (60,000 slots, three seeds), against 93%. Priority grants in the
       first iteration all went to the same long queues.
     - high
     - First-iteration grants are plain round-robin and outputs grant high priority first in
       the second. The model then gave 94.9% (93.0% at 24 buffers), and ``CELLS_PER_LINK``
       is chosen only among values that reach 93%. Since R14, first-iteration accepts are
       plain round-robin too, which gives 93.2% at 24 buffers. At 24 the bench failed six of
       twenty seeds, so ``CELLS_PER_LINK`` is 26, the largest count at which the final
       revision stays under 48% on the frozen outline.
     - Covered: at 26 buffers the reference model gives 93.60% over sixteen seeds of 40,000
       slots (lowest 93.49%), and the workload bench run passes on seeds 1 to 20 (93.27% to
       93.90%, 93.72% on seed 1, which sign-off runs). Two of 100 model windows of the
       bench's 3,000 slots still read under 93% (lowest 92.87%). Runs and figures are in
       ``model-slot-use.rst``, sections "Spread between seeds", "Bench seeds" and "Fix: 26
       buffers".
   * - R2
     - Match at edge M, selects loaded at M+1, beats 2 and 3 crossing at M+5 and M+6, and
       the next match reloading the selects at M+5. Every cell followed by a different match
       lost beats 2 and 3.
     - high
     - The match is staged at ``4S+5``. Selects, ``om_valid`` and ``om_sop`` load from the
       staging register at beat 0 (``4S+8``) and hold for four cycles.
     - Covered: the ``queues`` run (consecutive different matches) and the ``trace`` run,
       which replays the model's ``consecutive_matches`` case beat by beat.
   * - R3
     - Link 3 holds 27 cells and its input module 5 credits. A core reset empties the
       buffers and 32 credits are announced, so the input module holds 37 for 32 buffers and
       the 33rd cell pops an empty free list. Re-enabling a link failed the same way.
     - high
     - Link enables reset to 0. A disable is a link reset in which the input module clears
       its credits. An enable announces ``CELLS_PER_LINK`` less the buffers held. A cell
       that finds no buffer is dropped and counted without a credit.
     - Covered: the ``core_reset`` and ``link_enable`` runs with the credit sum asserted,
       and the credit-loop Murphi model.
   * - R4
     - ``reg_req`` rises at 0 ns, the core acknowledges at 4 ns and ``rst_core_n`` falls at
       10.5 ns. ``reg_ack`` is still high from 30 to 40 ns, the core repeats the access
       after the reset, and every later access is off by one.
     - high
     - The core side of the handshake is reset by ``rst_reg_n`` synchronised into
       ``clk_core``. A core reset only holds off a new access, which is made once after it.
     - Covered: the ``core_reset`` run in each handshake phase, including one to three core
       cycles after the acknowledge rises, with an access in the first cycle after the
       reset and one acknowledge a request.
   * - R5
     - Output 5 has a limit of 16 and 16 cells in flight. Rewriting the limit reloaded the
       counter, so 32 cells went toward 16 buffers. Lowering the limit from 16 to 8 with 12
       in flight allowed 20.
     - high
     - Each output counts cells in flight and compares the count with its limit. A limit
       write never loads the count. A credit with nothing in flight is counted as an error
       and ignored.
     - Covered: the ``limits`` run, with a far end that fails on overflow.
   * - R6
     - In a 174 by 218 um core the western 116 um held three SRAM columns (99.75 um) and
       left 16.5 um for the input strip and three channels, against about 47 um needed
       (513 um2 a link, plus the CRC check and the SRAM hold buffers).
     - high
     - Only the 256-bit paths and the receivers stay beside the SRAM pins (about 250 um2 a
       link, channels of 12 to 16 um). Queue managers move to the middle with the arbiter,
       column positions follow the region areas, and the crossbar's vertical spread runs on
       M5 and M7 over the SRAMs.
     - Covered: the placement runs, with region densities and the congestion map
       (``runs/place-runs.rst``), and the routed layout with no overflow and no router
       marker (``runs/route-runs.rst``).
   * - R7
     - With the base at 44.5%, the 48% ceiling allows 7.9% more cell area. The
       specification's "about 8%" gives 48.06% and a 4,000-cell check 48.4%.
     - high
     - The CRC check is sized against 7.9% (about 787 um2 at the estimate), and both
       revisions are synthesized and placed on the proposed outline before it is frozen.
     - Covered: routes 9 and 10 on the frozen outline, the base at 44.54% and the final
       revision at 47.53% (``runs/route-9-10.rst``, ``make targets-crc``). Three steps led
       there: one CRC network shared by the four beats, the outline grown to hold the base
       at 44.5%, and the network's parity trees shared by bit pattern (6.6% over the base
       at synthesis).
   * - R8
     - A queue count that falls only at the second read leaves a one-cell queue matched in
       slot n showing 1 at the next capture, and the empty queue is matched again. A
       dequeue and an enqueue on a one-cell queue in one cycle lost the new cell.
     - medium
     - The dequeue lands in the status by ``4S+7``, before the capture at ``4S+8``. On a
       one-cell queue the head takes the enqueued cell.
     - Covered: the pipeline Murphi model, which fails with the subtraction or the bypass
       taken out, the ``queues`` run and the model's ``single_cell_queues`` case.
   * - R9
     - Start-up credits from the far end on top of a limit of 32 let 64 cells go toward 32
       buffers. A limit of 4 with a six-slot far-end loop filled 65% of slots.
     - medium
     - The far end sends no start-up credits and the limit is a cap. The specification
       states the minimum limit for line rate.
     - Covered: the credit-loop Murphi model and the ``limits`` run at the minimum limit.
   * - R10
     - With 24 buffers, inputs 1 to 8 each keep a queue at four or more cells while input 0
       holds three cells in each of eight queues, all low priority. Strict priority grants
       never reached input 0, and outputs 8 and 9 idled.
     - medium
     - First-iteration grants are plain round-robin (R1) and reach every request in turn.
     - Covered: the ``hot_flows`` run, in which the input with short queues must progress.
   * - R11
     - A bad-destination drop, a cut-short drop and a read-out free each owed a credit in
       one cycle. ORed onto ``im_credit``, two were lost.
     - medium
     - A pending-credit count a link takes every free and sends one credit a cycle. In this
       design the receiver frees at most one buffer a cycle, so at most two frees meet.
     - Covered: the ``protocol`` run, with two frees in one cycle while a third credit is
       pending.
   * - R12
     - With no via stack over the SRAMs, each SRAM (4.76 mA at 3 mW and 0.63 V) was fed
       along 0.12 um M5 straps from the gaps: 17.9 mV from both ends against 18.9 mV, and
       71 mV from one end.
     - medium
     - M5-to-M8 via stacks under every M8 strap, over the SRAMs too, and an M8 strap across
       every gap. M8 straps at a pitch of 20 um or less over the SRAMs keep the M5 share
       under 2.5 mV.
     - Covered: the sign-off IR check at 3 mW a SRAM passes on the routed base
       (``runs/signoff-full2.rst``).
   * - R13
     - Beats at cycles 0, 3, 6 and 9 add six cycles, which turned the plan's 15 to 19 into
       21 to 25 against 24.
     - medium
     - The bound applies to back-to-back beats, and each idle cycle inside a cell adds one
       to it. This design's 17 to 20 becomes 17 + i to 20 + i.
     - Covered: the ``latency`` run (``latency_cycles`` 20) and the ``idle_beats`` run, which checks
       the latency with idle cycles.
   * - R14
     - Input 0 holds eight cells for output 0, gets one more each slot, and one cell for
       output 1, which inputs 1 and 2 load at full rate. Once output 1's pointer reaches
       input 0, input 0 accepts output 0's high-priority grant in every slot, output 1's
       pointer never moves, the single cell never leaves, and input 1 wins every
       second-iteration grant over input 2. A uniform load does not show it.
     - high
     - First-iteration accepts are plain round-robin, and priority applies only to the
       second iteration's grants and accepts. A standing first-iteration grant is then
       accepted within ten slots. The reference model gives 93.2% slot use at 24 buffers.
     - Covered: the ``hot_flows`` run, second part (starvation).
   * - R15
     - An output's far end holds 8 cells when ``rst_core_n`` alone is asserted. The
       in-flight count returns to 0 while the far end still holds the cells, so once
       software restores the limit up to 8 more cells go into a full buffer, and the old
       cells' credits are later taken for new ones.
     - high
     - Each output has an enable in ``OUT_ENABLE``, reset to 0. A disabled output is not
       matched, holds its count at 0 and ignores ``om_credit`` without counting it.
       Software enables the output once its far end is empty, which also brings an output
       back in step after a reset of its far end alone.
     - Covered: the ``limits`` run, second part (output enable).

Release 1.3: metal revision bits and spare cells
------------------------------------------------

The change of release 1.3 is architectural, since ``ID`` gains a field, so it was reviewed
against the specification by one reviewer who was given only the specification, the change's
requirements and the change itself: the RTL patch, the tie-cell models, the block
specification's section "Metal revision and spare cells", the ``ID`` part of the interface
note and the spare plan's settings. The reviewer worked cases of one kind at a time (reads of
``ID``, reset and test modes, what a later metal-only change needs, and what synthesis,
equivalence and layout do to the cells) and reported five faults, each with its failing case.
The cases that found nothing were the ``ID`` value and its bit positions, reset, the four-state
start, scan shift and capture, crossings, timing of the constant paths, and the metal edit of
a bit.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 33 24

   * - id
     - failing case
     - severity
     - fix in this design
     - covered by
   * - R16
     - Synthesis keeps the tie cells but passes the tie-low's constant 0 forward into the read
       mux. The bench and the equivalence proof still pass, while a later metal change of a
       bit no longer reaches ``ID``.
     - medium
     - Synthesis sets dont_touch on the instantiated tie cells. Each tie-low of the netlist
       drives one inverter into the read mux, and no other constant lies in the cones of
       ``core_rdata[7:1]``.
     - Covered: the netlist of the copy was read for the fourteen cells and their loads, and
       the equivalence proof fails at ``reg_rdata[4]`` when bit 3's net is moved to its
       tie-high. The spare check requires exactly one loaded cell in each pair of the routed
       layout.
   * - R17
     - With groups only in tiles that are half rows, the input strip's tiles (47% rows) get
       none, and a change in the receivers must reach a group 20 to 40 um away.
     - medium
     - A tile holds a group when a quarter of its area is rows: 65 of 99 tiles, the input
       strip's among them. The other 34 lie inside SRAM columns and their halos.
     - Covered: the spare check counts one group in each of the 65 tiles of the routed
       layout.
   * - R18
     - The spare gates were the xp cells that repair may not use, and a metal-only change
       cannot upsize a cell. A NOR2xp33 driving 40 um of new wire at SS is likely to miss
       slew or setup.
     - medium
     - NAND2x1, NOR2x1, AOI22x1 and XOR2x1, the smallest drives that repair uses.
     - Covered: the spare check holds each group to the mix of the settings.
   * - R19
     - One tie-low holds 18 inputs in each group, and a change that needs a constant 1 must
       spend a spare inverter on it.
     - low
     - Each group has a tie-high of its own, with its output open. The tie-low's 18 pins carry
       no transitions.
     - Covered: the group mix in the spare check; sign-off's electrical checks judge the
       tie nets with the rest.
   * - R20
     - The 65 spare flops clock every cycle on the ungated tree and leak with the other spare
       cells, against a power target equal to release 1.1's 83.9 mW.
     - low
     - The hold recovery that pays for the spares' area also removes about 2,700 cells of
       switching and leakage. The power is measured at sign-off against the goal.
     - Covered: the sign-off goal ``power_mw`` at most 83.9 passed at 83.87 mW in the record
       run of release 1.3 (``runs/release-1.3.rst``), with 0.03 mW to spare.

Release 1.4: CRC pass bit
-------------------------

The change of release 1.4 is architectural, since ``LINK_ENABLE`` gains a bit that changes
what the receivers do with a cell whose CRC fails. It was reviewed against the specification
by one reviewer who was given only the specification, the change's requirements and the
change itself: the RTL patch on release 1.3's RTL, the metal change's script, the block
specification's section "Metal revision 1: CRC pass" and the interface note. The reviewer
worked cases of one kind at a time (ordinary writes, reads and cells; limits, resets and mode
changes; what the script does to the routed netlist; test and timing) and reported ten
faults, each with its failing case. The cases that found nothing were the reads and writes of
the bit, every receiver outcome at both values of the bit, write against judgement in the
RTL, each reset alone, the first access after each reset, a link disabled in mid-cell, the
netlist's reset and four-state start, the metal-only rules, the scan chains, timing
exceptions and lint.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 33 24

   * - id
     - failing case
     - severity
     - fix in this design
     - covered by
   * - R21
     - The interface note calls the first cycle with the new link enables the cycle in which
       a write is made, yet said that a cell judged in that cycle takes the old value of
       ``CRC_PASS``. The RTL gives it the new value, as the specification did.
     - medium
     - Both documents state the order against the commit cycle ``c``: judged in ``c`` or
       earlier, old value; from ``c+1``, new. The specification gives it as a table of the
       last beat's cycle on the pins.
     - Covered: the bench's write-timing case times the bit against the link enables
       written by the same access (``registers`` run).
   * - R22
     - The patch set the revision code to 1 in every configuration, so a base revision built
       from the patched RTL would read ``ID`` 0x59461A02 against the interface note's
       0x59461A00.
     - medium
     - ``CODE`` is 1 only where ``CRC_CHECK`` is 1.
     - Not covered by a run: the patched copy builds and simulates the final revision only.
       Checked by reading the patched ``fe_regs``.
   * - R23
     - The script took the check result's polarity from structure alone. A netlist whose
       compare yields ``crc_bad`` with an inverter after it would have been edited into
       ``crc_bad | pass``, dropping every cell with the bit at 1.
     - medium
     - The stage stops unless the error event reads the result through an odd number of
       inverters and the enqueue decision through an even number. Sign-off proves the edited
       netlist against the copy's netlist (``equiv``) and RTL (``rtl``). The own step ``make
       equiv-rev1`` ends undecided on it (exit 2) and is listed as a miss.
     - Covered: sign-off's ``equiv`` and ``rtl`` pass on the change (release 1.4 record); the
       fault with link 4's edit left out fails sign-off's equivalence.
   * - R24
     - Nothing checked that the release decision left the raw check. With the error term
       shared into the release logic, or the compare cloned by repair, the release would keep
       ``crc_ok``, and a passed cell would be enqueued and freed in one cycle.
     - medium
     - The stage stops on a clone of the compare, on an error term with any load but the
       error event's flop, and, after the edit, on any load of the raw check but the error
       event and the new gates.
     - Covered: the stage's own checks hold on release 1.3's database (release 1.4 record),
       and the equivalence proofs.
   * - R25
     - The write enable and the hold term were told apart only by which gate reads the other.
       A netlist that builds the enable from the hold would have swapped them, and the bit
       would follow ``reg_wdata[16]`` of every access.
     - medium
     - The write enable's gate must read the inverted ``LINK_ENABLE`` decode register and the
       hold term's must not, or the stage stops.
     - Covered: the stage's check on release 1.3's database, and the equivalence proofs.
   * - R26
     - Scan can neither set nor observe the bit's flop, so faults of its cone escape scan
       test. An accept term stuck at 1 passes scan and then lets bad cells through with the
       bit at 0. The specification said the bench covers the cone.
     - medium
     - The specification and the integration note say which faults scan misses and that the
       chip's test program must add a functional test of the bit at the register port.
     - Not covered: no test pattern exists for the block (integration note, open points).
   * - R27
     - The bit's buffer tree put both halves of a set that failed its span limit on one net
       when each half fitted alone, and it never measured the wire from a driver to a branch
       buffer. The specification said the tree ran along the input strip.
     - low
     - A half joins its driver's net only if it fits together with the loads already taken;
       otherwise it gets a buffer. The comment and the specification say what is limited,
       and the specification where the receivers lie.
     - Covered: the change's slew and capacitance pass sign-off's electrical check (release
       1.4 record).
   * - R28
     - The script reported the slack through the check result before the edit only.
     - low
     - ``make paths-rev1`` reports, from the change's own extraction, the slack through each
       accept term and to each check-stage register, before and after.
     - Covered: the table in the release 1.4 record.
   * - R29
     - Software written for release 1.3 may write ones to bit 16 of ``LINK_ENABLE``, an
       unused bit, and would set ``CRC_PASS`` on release 1.4.
     - low
     - The interface and integration notes say so, and that unused bits must be written as 0.
     - Not a design check: the software's own.
   * - R30
     - The interface note said every beat has exactly one outcome, while with the bit at 1 a
       cell with a bad destination and a bad CRC counts in two places.
     - low
     - The note speaks of one action per beat and points to the cell that counts twice.
     - Covered by reading; the bench's ``registers`` run checks both counts.
