yapok-fe block specification
============================

yapok-fe is the central-stage switch element of one plane of a Clos router fabric. Ten
input-module links bring 64-byte cells in at the west edge. Each link stores its cells in
its own 64x256 SRAM under ten virtual output queues, a central arbiter matches inputs to
outputs once every four-cycle slot, and a 10x10, 128-bit crossbar drains the matched cells
to ten output-module links at the east edge. The block is built flat in ASAP7 at 900 MHz
(1.111 ns) with ten ``fakeram7_64x256`` macros. What is seen at the ports and registers is
in the interface note (``doc/interface.rst``).

There are two revisions of the one level. ``yapok_fe`` is the base revision.
``yapok_fe_crc`` adds a CRC-8 check on every arriving cell. It is built from the same RTL
with the package parameter ``CRC_CHECK`` set by the compile-time define ``YAPOK_FE_CRC``,
and is laid out on the frozen base floorplan.

Units
-----

=========================  =====  ======================================================================
module                     count  function
=========================  =====  ======================================================================
``yapok_fe``               1      top: units, reset synchronisers, scan ports
``fe_rx``                  10     input port register, framing, write buffer, SRAM writes, enqueue decision
``fe_crc8``                10     CRC-8 of each cell (final revision only)
``fe_buf``                 10     SRAM port schedule around ``fe_sram_64x256``
``fe_sram_64x256``         10     wrapper of one ``fakeram7_64x256``
``fe_qm``                  10     free list, next-pointer array, ten queues, pending credits
``fe_rdctl``               10     two SRAM reads a cell, read register, beat register
``fe_arb``                 1      request capture, two request-grant-accept iterations, pointers, in-flight counts
``fe_xbar``                1      select staging, replicated select registers, AND-OR crossbar
``fe_tx``                  10     output port registers, ``om_credit`` capture
``fe_regs``                1      registers, counters, read mux, core side of the handshake
``fe_regport``             1      ``clk_reg`` side of the handshake
``fe_sync``                       two-flop synchroniser
``fe_rst_sync``                   reset synchroniser with scan bypass
``fe_clkgate``                    clock gate with test enable
=========================  =====  ======================================================================

Slot schedule
-------------

Every unit keeps its own copy of a two-bit slot phase, reset to 0 by the core reset and
counting 0, 1, 2, 3 from the first cycle after it. Below, cycle ``4S+p`` is phase ``p`` of
slot ``S``, and an edge is named after the cycle that it starts. A value "registered at
``n``" is seen from cycle ``n`` on.

The SRAM is read in phases 0 and 2 and written in phases 1 and 3. A read presents address
and ``ce`` in the cycle, and the data is on ``rd_out`` in the next cycle and holds until the
next read.

Input side, for a cell whose beat 3 is in the port register in cycle ``t``:

* Beat ``k`` is in the ``fe_rx`` port register one cycle after it is on the pins.
* Even beats are kept in the low half of the write buffer. An odd beat is written with its
  pair, ``{odd beat, low half}`` at word ``{buffer, pair}``, in the cycle it is in the port
  register if that cycle is an odd phase; otherwise it is kept in the high half and written
  from ``{high half, low half}`` in the next cycle, which is an odd phase. Pair 0 is beats 0
  and 1, pair 1 is beats 2 and 3.
* A buffer is taken from ``fe_qm`` in the cycle that the first beat is in the port register.
* In cycle ``t`` the CRC of the cell is completed and compared. The check stage register
  holds the cell's outcome in cycle ``t+1``, and ``fe_rx`` presents the enqueue or the
  release of the buffer to ``fe_qm`` in that cycle (the enqueue decision). ``fe_qm`` updates
  the queue at ``t+2`` and its registered queue status at ``t+3``.

Arbiter, for slot ``S``:

* At ``4S`` the arbiter registers the queue status (lengths saturated at 5) and the match
  of slot ``S-1`` is in its match register.
* Cycle ``4S`` (phase 0): effective lengths are the status less the match of slot ``S-1``.
  An input requests an output when the effective length is at least 1 and the output is
  enabled with its in-flight count below its limit; the request is high priority when the
  effective length is 4 or more. First-iteration grants, in plain round robin.
* Cycle ``4S+1``: first-iteration accepts, also in plain round robin, and pointer updates.
* Cycle ``4S+2``: second-iteration grants among unmatched inputs and outputs, high priority
  first.
* Cycle ``4S+3``: second-iteration accepts, high priority first. The match is registered at
  ``4S+4``, and the in-flight counts of matched outputs rise at ``4S+4``.

Priority enters only the second iteration. With priority accepts in the first iteration, an
input holding a long queue for one output accepted that output in every slot, so another
output whose pointer stood on the input never had its grant accepted, its pointer never
moved, and its second-iteration grants always went to the same input. The reference model
gives 93.2% slot use at 24 buffers with this rule, against 93.55% with priority accepts in
both iterations, and 93.6% at the design's 26 buffers.

The capture at ``4S`` takes the status seen in cycle ``4S-1``, so a cell whose beat 3 is in the
port register in cycle ``t`` can be matched in slot ``S`` when ``t <= 4S-4``. The in-flight
count used in phase 0 of slot ``S`` is the one seen in cycle ``4S``. An ``om_credit`` pulse on
the pins in cycle ``c`` is registered by ``fe_tx`` (seen in ``c+1``) and lowers the count seen
from ``c+2``.

Because each dequeue lands in the status by ``4S+7``, the status registered at ``4S+8`` holds
every match up to slot ``S``, and only the match of slot ``S+1`` has to be subtracted.

Output side, for a match of slot ``S``:

* ``4S+4``: the match is in the arbiter's match register (one cycle).
* ``4S+5``: ``fe_qm`` and ``fe_xbar`` have registered their copy of the match. ``fe_qm``
  dequeues in this cycle: count, head and buffer out.
* ``4S+6`` (phase 2): the dequeued buffer is registered; ``fe_rdctl`` reads word
  ``{buffer, 0}``.
* ``4S+8`` (phase 0): word 0 is captured, beat 0 is in the beat register, and word
  ``{buffer, 1}`` is read. The crossbar select registers load from the staging register.
* ``4S+9``: beat 0 is in the ``om_`` port register; beats 1 to 3 follow in
  ``4S+10`` to ``4S+12``. Read control releases the buffer to ``fe_qm`` in ``4S+9``.

Credits. ``fe_qm`` keeps a pending count for its link. The buffers freed in cycle ``c``
(``release_valid`` from ``fe_rx``, ``free_valid`` from ``fe_rdctl``) are added in that cycle, and
one credit a cycle is drained into ``fe_qm``'s ``credit`` register, so a lone free in cycle ``c``
gives ``credit`` in ``c+1`` and ``im_credit`` on the pins in ``c+2``. When the link enable rises in
cycle ``c``, the pending count is set at ``c+1`` to the number of free buffers after the frees
and the allocation of cycle ``c``; while the link is disabled the pending count is held at 0. An input module that sees ``im_credit`` high in
cycle ``c`` may start a cell in ``c+1``.

The latency from the first beat on the ``im_`` pins to the first beat on the ``om_`` pins
is 17 to 20 cycles for back-to-back beats, against the specification's 24.

Unit connections
----------------

Signals are named from the driving unit. All are single-cycle unless marked as levels.

``fe_rx`` (per link) to and from ``fe_qm``:

==================  ========  ===  ==================================================================
signal              width     dir  meaning
==================  ========  ===  ==================================================================
``alloc_valid``     1         in   a free buffer is offered (level, registered in ``fe_qm``;
                                   a buffer freed in cycle ``c`` is offered from ``c+2``)
``alloc_buf``       5         in   the offered buffer
``alloc_take``      1         out  the offered buffer is taken this cycle
``enq_valid``       1         out  enqueue ``enq_buf`` on queue ``enq_dest`` this cycle
``enq_dest``        4         out  destination, below 10
``enq_buf``         5         out  buffer holding the cell
``release_valid``   1         out  return ``release_buf`` to the free list this cycle
``release_buf``     5         out  buffer of a dropped cell
``credit``          1         in   one credit to send on ``im_credit`` (registered by ``fe_rx``)
==================  ========  ===  ==================================================================

``fe_rx`` to ``fe_buf``: ``wr_req``, ``wr_addr[5:0]``, ``wr_data[255:0]``, asserted only in
odd phases. ``fe_rx`` to ``fe_regs``: ``ev_enqueue``, ``ev_error``, ``ev_cause[3:0]``,
``ev_discard``, ``ev_crc_error``, at most one each a cycle. ``fe_regs`` to ``fe_rx`` and
``fe_qm``: ``link_enable`` (level).

``fe_qm`` (per link) to and from ``fe_arb``, ``fe_rdctl`` and ``fe_regs``:

==================  ========  ===  ==================================================================
signal              width     dir  meaning
==================  ========  ===  ==================================================================
``voq_status``      10 x 3    out  registered queue lengths, saturated at 5
``match_valid``     1         in   the arbiter's match of this input (one cycle, at ``4S+4``)
``match_dest``      4         in   the matched output
``deq_valid``       1         out  a dequeued buffer (registered, at ``4S+6``)
``deq_buf``         5         out  the dequeued buffer
``free_valid``      1         in   from ``fe_rdctl``: return ``free_buf`` to the free list
``free_buf``        5         in   the buffer read out
``held``            6         out  buffers held (level)
==================  ========  ===  ==================================================================

``fe_rdctl`` (per link) to ``fe_buf``: ``rd_req``, ``rd_addr[5:0]`` in even phases;
from ``fe_buf``: ``rd_data[255:0]``. To ``fe_xbar``: ``beat[127:0]``, registered.

``fe_arb`` outputs: per input ``match_valid``, ``match_dest[3:0]``; per output
``grant_valid``, ``grant_src[3:0]``, all in the match register for one cycle at ``4S+4``;
per output ``in_flight[5:0]`` (level) and ``ev_credit_error``. Inputs: ``voq_status`` of
every input, per output ``credit_limit[5:0]`` from ``fe_regs`` and ``credit_return`` from
``fe_tx``.

``fe_xbar`` to ``fe_tx`` per output: ``data[127:0]``, ``valid``, ``sop``, combinational
from the select and beat registers, registered at the ``om_`` pins by ``fe_tx``. The
selects are masked by the core reset before they drive the legs. ``fe_tx``
sends ``credit_return`` (its registered ``om_credit``) to ``fe_arb`` and ``ev_cell`` to
``fe_regs`` with the first beat.

Register port. ``fe_regport`` registers ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata`` on ``clk_reg``. ``fe_regs`` synchronises the request level, and when it sees it
high with its acknowledge low and the core out of reset it makes the access, holds the read
data and raises its acknowledge; when it sees the request low it lowers the acknowledge.
``fe_regport`` synchronises the acknowledge, loads ``reg_rdata`` from the held read data in
the cycle the synchronised acknowledge rises, and drives ``reg_ack`` from a register.

Clocking and resets
-------------------

The block has two clocks, both entering on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - clock
     - period
     - mode
     - sinks
   * - ``clk_core``
     - 1.111 ns
     - ``func``
     - all units except ``fe_regport``, the ten SRAM clock pins, two reset synchronisers
   * - ``clk_reg``
     - 10 ns
     - ``func``
     - ``fe_regport`` and its reset synchroniser, fewer than a hundred flip-flops
   * - both
     - 10 ns
     - ``shift``
     - the scan chains, with ``scan_en`` and ``scan_mode`` at 1

``clk_core`` enters at the centre of the south edge, which is about as far from the west
strip as from the east transmitters, and one tree drives all its sinks. ``clk_reg`` is
asynchronous to it and stays local to the register port pins. In shift mode both clock pins
carry the tester's 10 ns clock, and the two clocks stay asynchronous to each other. No chain
crosses between them: the ``clk_reg`` flip-flops fill a chain of their own (chain 12).

Resets. Each reset pin is synchronised by ``fe_rst_sync`` into each domain that it resets.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - instance
     - pin
     - clock
     - resets
   * - ``u_rst_core``
     - ``rst_core_n``
     - ``clk_core``
     - the core domain, except the core side of the handshake
   * - ``u_rst_reg``
     - ``rst_reg_n``
     - ``clk_reg``
     - ``fe_regport``
   * - ``u_rst_handshake``
     - ``rst_reg_n``
     - ``clk_core``
     - the core side of the handshake in ``fe_regs`` (acknowledge level, read-data hold)

The synchroniser is two flip-flops without reset that sample the pin level, so a reset
starts and ends two to three cycles of its clock after the pin changes, and the clock must
run during reset. Its output is an active-high synchronous reset. No other flip-flop sees a
reset pin, because no ASAP7 scan flip-flop has an asynchronous reset. In ``scan_mode`` the
synchroniser is bypassed and the reset follows the pin, so the tester controls it.

* A core reset alone empties the queues and clears the core registers, counters, pointers
  and in-flight counts. All links are left disabled, so no credit is announced until
  software enables a link. A register request held during the reset is made once after it.
* The ``om_data`` port registers have no reset, and rely on the crossbar giving zero data.
  Its selects clear at the same edge as ``om_valid``, so the core reset also masks them
  before they drive the AND legs, and ``om_data`` is zero from the first cycle of the reset.
* The far ends of the output links keep their cells through a core reset, and the credits
  for them no longer match any in-flight count. Outputs are therefore left disabled too. A
  disabled output is not matched, holds its count at 0 and ignores ``om_credit``, and
  software enables it once its far end is empty. The same disable and enable brings an
  output back in step after a reset of its far end alone.
* A register port reset alone abandons the handshake on both sides and touches nothing
  else. The core side leaves this reset within three core cycles (3.3 ns) of the pin
  rising and the ``clk_reg`` side only after 20 to 30 ns, so a request raised in the first
  ``clk_reg`` cycle after the reset always finds the core side ready.

The interface note gives what each reset does at the ports.

Clock gates. ``fe_clkgate`` wraps the kit's integrated clock gate (``ICGx1``, which latches
its enable while the clock is low) and ties its test enable to ``scan_en``, so gated
registers shift in shift mode. Gates are used on wide registers that load in few cycles:

* ``fe_rx``: the low and high halves of the write buffer
* ``fe_rdctl``: the upper half of the read register
* ``fe_qm``: the next-pointer array
* ``fe_arb``: the status capture and the request registers, once a slot
* ``fe_xbar``: the staging and select registers of each output, once a slot
* ``fe_regs``: the credit limits, each counter, the request capture and the read-data hold

A gate's enable includes the reset of the registers behind it. Their resets are
synchronous, so a closed gate would otherwise hold them through a reset.

Clock tree. The port registers (data, valid, start and credit registers of both link
sides, and the ``fe_regport`` registers) are balanced to the mean clock arrival of their
clock, because the specification's port delays count from that arrival. The sign-off check
holds each of them within 5% of the period or 30 ps of the mean. The SRAM clock pins are
sinks of the register tree with no branch of their own, so the read data and the registers
that capture it share the skew budget of any register pair.

Crossings. Four groups of paths cross between the clocks: the request level into its
synchroniser, the address, write enable and write data into the core's request capture,
the acknowledge level into its synchroniser, and the held read data into ``reg_rdata``. Each
is bounded at one core period (1.111 ns) with no hold check. The core takes the address and
data two core cycles after the first synchroniser stage sees the request, and the
``clk_reg`` side loads ``reg_rdata`` two ``clk_reg`` cycles after its first stage sees the
acknowledge. A data path of at most one core period is therefore settled at least a core
cycle before it is used. The reset pins reach only the first stage of their
synchronisers and get the same bound. In shift mode they reach the flip-flops through the
bypass and are timed as inputs.

Latency
-------

The table counts from cycle ``f``, in which beat 0 is on the ``im_`` pins, for a cell
whose beats are back to back and which meets no contention (an empty queue, a free output
with a credit). Cycle names are those of the slot schedule.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - step
     - cycles
     - seen from
   * - beat 0 in the ``fe_rx`` port register
     - 1
     - ``f+1``
   * - beats 1 to 3 in the port register
     - 3
     - ``t = f+4``
   * - CRC completed and compared, check stage register
     - 1
     - ``t+1``
   * - enqueue applied by ``fe_qm``
     - 1
     - ``t+2``
   * - registered queue status
     - 1
     - ``t+3``
   * - capture at the next slot boundary
     - 1 to 4
     - ``4S >= t+4``
   * - grant and accept, two iterations, match register
     - 4
     - ``4S+4``
   * - match copied by ``fe_qm`` and ``fe_xbar``, dequeue
     - 1
     - ``4S+5``
   * - dequeued buffer registered, read of word 0 (phase 2)
     - 1
     - ``4S+6``
   * - word 0 on the SRAM output
     - 1
     - ``4S+7``
   * - beat 0 in the beat register, select registers loaded
     - 1
     - ``4S+8``
   * - beat 0 in the ``om_`` port register and on the pins
     - 1
     - ``4S+9``
   * - total
     - 17 to 20
     -

The wait for the slot boundary depends on the phase ``p`` of cycle ``f``. The latency is
``17 + ((4 - p) mod 4)`` cycles, that is 17, 20, 19 and 18 for ``p`` = 0, 1, 2 and 3. The
specification's bound of 24 leaves four cycles. Both revisions have the check stage, so
their latencies are the same.

Idle cycles. With ``i`` idle cycles between beat 0 and beat 3, ``t = f+4+i`` and the
latency is ``17 + i + ((4 - (p+i) mod 4) mod 4)``. The bound of 20 rises by one for each
idle cycle, and the bound of 24 applies to back-to-back beats only. Note that one more idle
cycle can leave a given cell's latency unchanged or raise it by four, because the cell
moves into the next slot only when its status misses the capture.

Output credit loop. The same schedule gives the credit limit that an output needs to carry
a cell every slot. Let ``d`` be the cycles from the last beat of a cell on the ``om_`` pins
to its ``om_credit`` pulse on the pins. A match in slot ``S`` raises the in-flight count at
``4S+4``, the last beat is on the pins at ``4S+12``, and the pulse lowers the count from
``4S+14+d``, in time for slot ``S + ceil((14+d)/4)``. Line rate therefore needs a limit of
at least ``ceil((14+d)/4)``, which is 4 for ``d`` up to 2 and 5 for ``d`` from 3 to 6. The
interface note's rule (the round trip in slots plus four) gives the same or one more.

Port budgets
------------

The specification's delays outside the block and 33 ps of setup uncertainty leave the
budgets below inside it, counted from the mean clock arrival at the port registers. Each
port has a register at its pin, so a budget holds only the pin wire, its buffers and the
register's setup or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - ports
     - period
     - outside
     - inside
     - register at the pin
   * - ``im_valid``, ``im_sop``, ``im_data``
     - 1.111 ns
     - 500 ps
     - 578 ps
     - ``fe_rx`` port register, west strip
   * - ``im_credit``
     - 1.111 ns
     - 500 ps
     - 578 ps
     - ``fe_rx`` credit register, west strip
   * - ``om_valid``, ``om_sop``, ``om_data``
     - 1.111 ns
     - 555 ps
     - 523 ps
     - ``fe_tx`` port register, east
   * - ``om_credit``
     - 1.111 ns
     - 445 ps
     - 633 ps
     - ``fe_tx`` credit register, east
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 10 ns
     - 4 ns
     - 5.967 ns
     - ``fe_regport`` input registers
   * - ``reg_ack``, ``reg_rdata``
     - 10 ns
     - 4 ns
     - 5.967 ns
     - ``fe_regport`` output registers
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - 4 ns
     - 5.967 ns
     - first and last flip-flop of each chain

The inside budget is the period less the outside delay and the uncertainty, for example
1,111 - 555 - 33 = 523 ps for ``om_`` outputs. The scan ports' 4 ns is the project's choice,
the register port's figure. The specification's minimum delays are 0, so a port register
that clocks later than the mean needs that much hold delay on its input. Keeping the port
registers at the mean keeps these hold buffers few.

Critical paths
--------------

Each path below has one cycle, 1,111 - 33 = 1,078 ps at the slow corner before clock-to-output,
setup and OCV, and the RTL cuts it so that nothing else shares that cycle.

Grant. In phases 0 and 2 each output picks one requesting input. The request is formed in
the same cycle as the first grant, from the registered status, the registered match of the
previous slot and the in-flight count against the limit. An effective length of at least
one means a status of 2 or more, or 1 without the previous match, so the request adds only
a few gate levels before the round-robin pick. The second-iteration grant adds the
high-priority level and the mask of unmatched inputs and outputs.

Accept. In phases 1 and 3 each input picks one granting output, high priority first in
phase 3, and in phase 1 the pointers of accepted pairs move and the masks for the second iteration are
formed. The output pointer depends on the accept, so this is the longer of the two arbiter
paths. The arbiter, the queue managers and the register file sit together in the middle
region to keep these wires short.

Crossbar. The beat registers in the channels drive the ten-way AND-OR to the ``om_`` port
registers at the east edge, up to about 330 um of wire across the block. The beat register
is the last register before the crossbar and the crossbar has only AND-OR gates, so the cycle
holds wire, buffers and about five gate levels.

Match fan-out. The match register (``4S+4``) is copied by ``fe_qm`` and by the ``fe_xbar``
staging register (``4S+5``), fifty wires to each from the middle region. The staging
register loads the select registers at ``4S+8``. Each output's one-hot select drives 1,280
AND legs (ten inputs of 128 bits), so it is kept in four copies, one for each 32-bit slice
of the beat, and a select flip-flop drives 32 legs. The dequeued buffer register in
``fe_qm`` drives the read address of its SRAM in ``4S+6``, from the middle region to a
channel.

SRAM read. The macro's clock-to-output is 218 ps in its only (typical) view, 240 ps with the
10% derate that applies to such instances, so 838 ps remain for the wire to the read and
beat registers beside the pins, the beat-select mux and setup. The macro's input setup and
hold are 50 ps (55 ps derated). With its input registers in the channel next to the pins,
each SRAM needs hold delay on its 264 data and control inputs, estimated at about 500 hold
buffers a SRAM. The SRAM figures rest on the typical-only model and are estimates.

CRC. One 128-bit network serves all four beats. The running remainder is added into byte
0 of each beat, and beat 3 is folded in whole, byte 63 included. Because the CRC has no
reflection and no final inversion, a good cell leaves a remainder of zero, so no separate
compare with byte 63 is needed. Release 1.0 starts from 0. Release 1.1 presets the register
to 0xFF, which is added into byte 0 of beat 0 in place of the running remainder. Each of the eight next-state bits is
the XOR of 64 to 69 of the 136 beat and state bits, seven levels of two-input XOR. The
result of beat 3 (in the port register in cycle ``t``) is registered in the check stage at
``t+1``, where it meets the enqueue decision.
The check sits in the channels beside the receivers, fed from the port registers in the
west strip.

1 GHz speed grade
-----------------

A faster grade of the fabric-element chip runs every block at 1 GHz. Its yapok-fe is the final
revision with release 1.1's function (CRC-8 preset 0xFF), laid out anew from its own netlist as
a drop-in for release 1.1: the same outline, pins, pin order, SRAM places and orientations and
power grid. At 1 GHz one element moves 1.28 Tb/s (ten links, one 64-byte cell a link every four
cycles) and sixteen planes 20.5 Tb/s, against 1.15 and 18.4 Tb/s at 900 MHz. Latency and slot
use in cycles are those of release 1.1.

``clk_core`` has 1.000 ns at SS, 0.63 V, 100 C with 5% OCV, 33 ps of setup and 8 ps of hold
uncertainty, and hold is also met at FF. ``clk_reg`` and scan shift keep their 10 ns. The link
partners run at 1 GHz too, and each side of a link keeps its 900 MHz share of the cycle, rounded
to 10 ps. The inside budgets follow as at 900 MHz (period less outside delay less 33 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 12 12

   * - ports
     - 900 MHz outside
     - share of 1,111 ps
     - outside
     - inside
   * - ``im_valid``, ``im_sop``, ``im_data``
     - 500 ps
     - 45.0%
     - 450 ps
     - 517 ps
   * - ``im_credit``
     - 500 ps
     - 45.0%
     - 450 ps
     - 517 ps
   * - ``om_valid``, ``om_sop``, ``om_data``
     - 555 ps
     - 50.0%
     - 500 ps
     - 467 ps
   * - ``om_credit``
     - 445 ps
     - 40.1%
     - 400 ps
     - 567 ps
   * - register port, scan ports (shift)
     - 4 ns
     - of 10 ns
     - 4 ns
     - 5.967 ns

In functional mode the scan ports take the input-module budget of 450 ps. Paths between the
two clocks and from the resets are bounded to one core period, 1,000 ps.

Each critical path above has 1,000 - 33 = 967 ps before clock-to-output, setup and OCV, 111 ps
less than at 900 MHz. The SRAM read keeps its 240 ps of derated clock-to-output, so 727 ps
remain for the wire, the beat-select mux and setup. Each SRAM at full access is taken as
3.34 mW for IR drop (3 mW at 900 MHz scaled by 1,000/900 at the same energy per access),
4.8 mA at 0.7 V. The static drop limit stays at 3% a rail. Every other target of the final
revision holds unchanged: at most 108,000 cells, SLVT at most 25% of cells (LVT is
unrestricted), utilization at most 48% in the released outline, pins on their edges and layers,
signals on M1 to M7, at least 93% slot use under uniform full load and at most 24 cycles of
latency.

Metal revision and spare cells
------------------------------

Release 1.3 of the final revision (``yapok_fe_crc_spares``) prepares the block for later
changes made in metal alone. It keeps release 1.1's function and adds a revision code that
software reads, and spare cells that such a change can wire in.

Revision cells. Bits 7:1 of ``ID`` are the metal revision code. Each bit is read from a pair
of cells placed side by side, a tie-high (``TIEHIx1_ASAP7_75t_R``, output ``H``) and a
tie-low (``TIELOx1_ASAP7_75t_R``, output ``L``). The bit's net is on one cell of the pair and
the other cell's output is left open. To set a bit, a metal change moves its net from the
tie-low to the tie-high beside it. In this base layout every net is on its tie-low, so the
code is 0.

* The seven pairs are in ``fe_revision``, instance ``u_regs.u_revision``, as
  ``g_bit[0].u_high`` and ``g_bit[0].u_low`` up to ``g_bit[6]``. Bit ``n`` of the code is
  ``ID`` bit ``n+1``.
* The pairs are placed beside the register file's read path, where the read mux takes them
  to ``core_rdata[7:1]``.
* All fourteen cells are kept (dont_touch) through synthesis and layout, so that no
  tie-low is folded into the read mux as a constant and no tie-high is removed for its
  open output.
* In the four-state simulation, on the RTL and on the synthesized netlist, every bit of
  ``ID`` must read 0 or 1 after reset.

Spare cells. The core is cut into 9 by 11 equal tiles of 19.72 x 20.27 um, and every tile
with at least a quarter of its area in cell rows holds one spare group, 65 groups in all. The
34 other tiles lie inside SRAM columns and their halos. Each group contains:

* two NAND2x1, two NOR2x1 and two INVx1
* one AOI22x1
* one XOR2x1, since the preset ECO of release 1.1 needed XOR2 cells
* one BUFx2
* one DFFHQNx1
* one tie-high, a spare constant 1
* one tie-low, which the group's inputs are tied to

The gates have the smallest drive that timing repair may use, because a metal-only change
cannot resize them. The inputs of a group, the flop's data input among them, are tied to the
group's tie-low, and the outputs are left open. The flop's clock pin alone is on ``clk_core``,
left free for the tree builder to take into the clock tree. Spare flops are plain (non-scan)
flops placed after the scan chains are stitched, so they stay out of the chains. Every spare
cell but the flop is dont_touch from placement on. The spares serve later metal-only changes
and take no part in the function, and ``make handoff-spares`` lists each one with its cell
and place.

Metal revision 1: CRC pass
--------------------------

Release 1.4 (``yapok_fe_crc_rev1``) is the first metal revision of release 1.3. The final
revision must also carry traffic from line cards that do not yet append the cell trailer,
and every cell from such a card fails the CRC check. A register bit, ``CRC_PASS``, lets
software stop the check from dropping cells, while ``IN_CRC_ERRORS`` still counts them.
Release 1.3 froze its base layers, so the change is made in metal alone on release 1.3's
routed database, with its spare cells. The release's RTL, model and bench are built in the
patched copy ``build/crc_rev1``, from release 1.3's patches followed by those of
``eco/rev1``, and release 1.3's RTL, netlist and layout stay as they are.

Function. ``fe_regs`` drives one level, ``crc_pass``, to the ``fe_rx`` of every link. With
it at 0 the block behaves exactly as in releases 1.1 and 1.3. With it at 1, a cell that
fails the check is taken as if it had passed. It is enqueued and switched like a good cell,
with byte 63 as it arrived, and its buffer is freed and its credit returned when it is read
out. It is counted in ``IN_CELLS`` and still in ``IN_CRC_ERRORS`` of its link. In the check
stage, ``crc_accept = crc_ok | crc_pass`` takes the place of ``crc_ok`` in ``cell_good``,
``cell_dest_error`` and the release decision, while ``cell_crc_bad`` (``ev_crc_error``)
keeps the raw ``crc_ok``.

A cell whose destination and CRC are both bad is therefore counted as a CRC error only
while the bit is 0, as before. With the bit at 1 it is also counted as a bad destination
(``IN_ERRORS``, ``IN_ERROR_CAUSE`` bit 0), and it is dropped after its last beat with its
buffer freed and its credit returned. Every other outcome is unchanged. The one bit serves
all ten links, and the counters still tell which links fail the check.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - ``CRC_PASS``
   * - place
     - ``LINK_ENABLE`` (0x001) bit 16, register ``crc_pass`` in ``fe_regs``
   * - access
     - RW, read back in bit 16
   * - load
     - every write of ``LINK_ENABLE``, by the link enables' strobe
       (``write_commit & group[LINK_ENABLE]``)
   * - reset
     - 0, by the synchronised core reset (``rst`` in ``fe_regs``), not by ``rst_reg_n``
   * - where present
     - only where ``CRC_CHECK`` is 1. In the base revision and in releases before 1.4, bit
       16 reads 0 and ignores writes

Because every write of ``LINK_ENABLE`` loads the bit, software writes bit 16 as it wants it
each time, by a read-modify-write.

Reset. In the RTL, ``crc_pass`` is reset as the link enables are, by a synchronous reset
through its data input. The spare flop that holds it in the layout has no reset pin, and
the metal change gives it the same function. Its data input is the sum of a write term and
a hold term, both taken from nets that the synchronised core reset holds low, so a core
reset loads 0 and the RTL and the netlist agree. Before the first core reset the flop is
unknown, as every register of the block is.

Write timing. Let ``c`` be the commit cycle of a write (``write_commit`` high). The register
loads at the end of ``c``, together with the link enables of the same access, and holds the
new value from ``c+1``, the first cycle in which ``core_ack`` is high. A cell is judged in the
cycle in which the receiver's check stage sees its last beat (``last`` high), one cycle after
that beat is on the ``im_`` pins. A cell judged in ``c`` or earlier takes the old value, and
a cell judged from ``c+1`` on the new value, so the order is fixed:

===============================  ===========  ===========
last beat on the ``im_`` pins    judged in    value used
===============================  ===========  ===========
``c-1``                          ``c``        old
``c``                            ``c+1``      new
``c+1``                          ``c+2``      new
===============================  ===========  ===========

The interface note calls ``c+1`` the core cycle in which the write is made.

Reset of one domain. A reset of the ``clk_core`` domain alone (``rst_core_n`` low with
``rst_reg_n`` held high) returns the bit to 0 with the rest of the core. From the end of the
reset, cells with a bad CRC are dropped again until software sets the bit again. A reset of
the register port alone does not touch the bit.

Revision code. The metal revision code becomes 1. Bit 0 of the code (``ID`` bit 1) moves from
its tie-low to the tie-high beside it, ``u_regs.u_revision.g_bit[0].u_high``, so ``ID`` reads
0x59461A03. The RTL of the release instantiates ``fe_revision`` with bit 0 on its tie-high.
Both cells of every pair stay in the netlist, so equivalence holds.

Spare cells. The plan below is an estimate made before the ECO is written, and its counts
may change once the routed database has been read. Each edit point takes its cells from one
group in its own tile or the next.

.. list-table::
   :header-rows: 1
   :widths: 20 24 10 46

   * - edit point
     - spare cells
     - groups
     - use
   * - ``crc_pass`` register
     - 1 DFFHQNx1, 1 AOI22x1, 2 INVx1
     - 1
     - beside the link-enable registers. The data input is INV(AOI22(write enable, write
       data bit 16, bit, hold)) and the bit is INV(QN). The link enables' write-enable and
       hold nets and the true write-data bit 16, which an inverter already forms from its
       flop's ``QN``, are reused
   * - read-back
     - 2 NOR2x1, 1 INVx1
     - 1
     - beside ``core_rdata[16]``, the bit ANDed with the ``LINK_ENABLE`` select and ORed
       into the read data
   * - receiver, each of ten
     - 1 NAND2x1, 1 INVx1
     - 10
     - in the receiver's own tile. The NAND2 forms ``crc_ok | crc_pass`` from the existing
       inverted ``crc_ok`` and the inverted bit, and the INV its complement for the release
       decision
   * - inverted bit
     - about 4 BUFx2
     - about 4
     - along the input strip, carrying ``QN`` to the ten receivers
   * - revision bit 0
     - none
     - none
     - one net moved from ``g_bit[0].u_low`` to ``g_bit[0].u_high``
   * - total
     - about 31
     - about 16
     -

As built, the change takes 41 cells from 13 groups: 1 DFFHQNx1, 1 AOI22x1, 11 INVx1,
10 NAND2x1, 12 NOR2x1 and 6 BUFx2. Each receiver also takes a NOR2 of the check result and
the bit for its release decision, in place of an INV after the NAND2, and each group that
serves a receiver an INV for the bit in true polarity. Through the NAND2 and an INV the
release decision lost up to 110 ps at SS on a first build, and through the NOR2 it keeps one
gate after the check. The read-back's AND term sits with the register, and the inverted bit
reaches the receivers through six buffers. The listing of release 1.4's hand-off gives every
cell used and free, tile by tile.

Nets routed again. The ECO is estimated to route about 90 nets again: about six a receiver
(the check result, its complement, two new nets, the bit's branch and the group's tie-low),
about fifteen for the register and the read-back, about ten for the buffers, and the
revision bit's net. The goal is at most twice the estimate, 180 nets.

Scan. The register is a spare flop and lies outside every scan chain. Test loses one flop
and its cone: the AOI22 and INV of its data input, the buffer tree of the inverted bit, and
the gates that the bit feeds in the ten receivers and in the read path. Scan can neither set
the flop nor observe it, so some faults of that cone are not detected by the scan patterns.
A receiver's accept term stuck at 1, for example, passes scan test and then lets cells with a
bad CRC through with the bit at 0. The bench verifies the design, not the silicon, so the
chip's test program must add a functional test of the bit at the register port: a write and
read of bit 16, and a cell with a bad CRC on each link with the bit at 0 and at 1. The
chains keep release 1.3's flops and lengths.

Timing. No timing exception is added on the bit's paths. The bit is a ``clk_core`` register
like the link enables and its paths are single-cycle. The receivers' check stages lie beside
their SRAM columns, up to 110 um from the register, so the inverted bit reaches them through
a tree of spare buffers rather than a multicycle or false path. In each receiver the NAND2 adds a gate between the
CRC compare and the check stage, on the CRC path of section "Critical paths", so the ECO's
timing run must show that path's slack.

Metal only. No cell is added, moved, removed or resized, and fillers and tap cells stay
where they are. The base-layer masks are release 1.3's.

Release 1.5: core reset mend
----------------------------

Up to release 1.4 both revisions left one beat on ``om_data`` in the first cycle in which a
core reset acted, with ``om_valid`` already low. The ``om_data`` registers have no reset and
the crossbar's selects cleared at the same edge as ``om_valid``, so that cycle still saw the
beat. The shared RTL now masks the selects with the core reset (section "Clocking and
resets"). The mask sits on the 400 select copies and not on the 1,280 port registers, so the
beat path from the channels to the east edge keeps its gates. Both delivered revisions take
the mend and are laid out anew on the committed floorplan, whose outline, pins, pin order,
SRAM places and power grid stay as they are.

* ``yapok_fe``, the base revision, goes through its own flow unchanged.
* ``yapok_fe_crc_pass`` is the final revision with release 1.4's function. Its RTL, model and
  bench are built in the patched copy ``build/crc_pass`` from the patches of releases 1.1,
  1.3 and 1.4 and then release 1.5's bench patch, and it is laid out with release 1.3's
  settings, spare groups and revision cells. ``CRC_PASS`` is an ordinary register in the
  scan chains, every spare group is free, and revision bit 0 is on its tie-high from the RTL,
  so ``ID`` reads 0x59461A03 as in release 1.4.

The layouts of releases 1.0 to 1.4 (route 12, the preset ECO, the grade, release 1.3 and the
metal change of release 1.4) are not built from this RTL. Their scripts and patches stay in
the tree and are built at tag ``v1.4``.

Floorplan
---------

Utilization is the standard-cell area (all placed cells except fill, tap and decap cells)
over the core area less the SRAM footprints. The specification's 44.5% and 48% apply to
this figure, and the project's floorplan check computes it. The sign-off report's
``utilisation_pct`` also counts taps and macros and is not the same figure.

Outline. The core area is the cell area over 0.445 plus the ten SRAMs, and the height is
1.25 times the width.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - estimate
     - from
   * - standard cells after layout
     - 10,000 um2
     - the plan's unit estimates
   * - area for cells at 44.5%
     - 22,472 um2
     - 10,000 / 0.445
   * - ten SRAMs of 33.25 x 46.8 um
     - 15,561 um2
     - 10 x 1,556.1
   * - core
     - 38,033 um2
     - sum
   * - core width and height
     - 174.4 x 218.0 um
     - width = sqrt(38,033 / 1.25)

These are estimates. The measured cell area of the base revision replaces them at RTL
freeze, when the outline is fixed and joins the limits. The ratio is held on the die. The
margins from core to die are 1.25 times larger at top and bottom than at the sides, so die
and core have the same ratio.

RTL freeze. The RTL is frozen at commit 960fd4c. The floorplan of that netlist is fixed in
``flow/floorplan_frozen.tcl``, which both revisions read: die and core boxes, the region
boxes and each SRAM's link, orientation and origin.

============  ===================  ==========
outline       width x height um    area um2
============  ===================  ==========
die           181.818 x 227.340    41,334.5
core          177.498 x 223.020    39,585.6
============  ===================  ==========

The die is 1.2504 times taller than wide. Measured on the routed ECO databases of route 9
(base) and route 10 (final revision), utilization was 44.54% for the base and 47.53% for
the final revision at the freeze. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message. One has been made since:
``CELLS_PER_LINK`` went from 24 to 26, because the bench's workload run fell below 93% on
six of twenty seeds at 24 (``runs/model-slot-use.rst``). Both revisions keep the committed
floorplan.

The committed numbers are the floorplan record that ``flow/floorplan.tcl`` wrote for the
frozen base netlist, rounded to the 1 nm grid. The derivation above still runs with
``FLOW_FROZEN=derive`` (and ``FLOW_DIE_WIDTH=181.818`` for this die). It sizes the regions
from each unit's synthesized area and spaces the SRAM rows evenly over the core height, and
for the frozen netlist it gives the same floorplan DEF as the committed file. Pins take
their places from the pin plan and the committed die alone, so no later netlist moves them.

SRAMs. Each macro has all signal pins on one vertical edge on M4 (read data at the bottom,
write data in the middle, address and clock at the top) and blocks M1 to M4. Macros are
placed in R0 or MY only, with the pin edge facing the channel of their links.

* One column of four SRAMs takes 187.2 um of the 218.0 um, which leaves halos of 3.8 um
  above and below each macro.
* Two columns of three take 163.2 um with the same halos and stand against the north edge,
  so a band of about 55 um under them joins the middle region near the south pins.
* Three columns take 99.75 um of the width.

Channels. Only the 256-bit paths and the receivers hug the SRAM pins. Each pin edge faces a
channel that holds its links' receivers, write buffers, read and beat registers, about 250
um2 of cells a link, and in the final revision their CRC check. A channel is 16 um wide
beside four SRAMs (29% dense at the estimate) and 12 um beside three (38%). The rest of its
room takes the hold buffers on the SRAM inputs and the CRC check.

Regions. From west to east: the input strip, the column of four with its channel, the two
columns of three with theirs, the middle and the east. The cell areas below are the plan's
unit estimates scaled to 10,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - region
     - contents
     - cells
     - room at 44.5%
   * - west strip
     - ``im_`` port and credit registers
     - 470 um2
     - 1,070 um2, 4.9 um wide
   * - channels
     - receivers, write buffers, read control
     - 2,550 um2
     - 5,720 um2
   * - middle
     - queue managers, arbiter, register file, register port
     - 5,230 um2
     - 11,750 um2
   * - east
     - crossbar, transmitters
     - 1,750 um2
     - 3,930 um2, 18.0 um wide

The channels are set by their wires rather than their cells, at 16, 12 and 12 um. The
width left for a full-height middle is 174.4 - 4.9 - 99.75 - 40 - 18.0 = 11.7 um,
which with the band under the short columns gives about 7,500 um2. At these estimates the
middle would run near 70% while the channels run near 30 to 40%. Halos leave about 19,900
um2 for cells, so the cells average 50% there, and a region that runs lighter pushes
another above it. The column positions are set from the area of each region, and the first
placement reports each region's density and the congestion map before the positions are
frozen.

Routing. Signals route on M2 to M7, and M8 and M9 carry power. Input data and read data
cross the SRAM columns on M6, and the crossbar's vertical spread runs on M5 and M7, over the
SRAMs where needed.

Pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 10 20

   * - edge
     - layers
     - ports
     - pins
     - order
   * - west
     - M4, M6
     - ``im_valid``, ``im_sop``, ``im_data``, ``im_credit``
     - 1,310
     - a band of about 21.8 um a link, facing its SRAM
   * - east
     - M4, M6
     - ``om_valid``, ``om_sop``, ``om_data``, ``om_credit``
     - 1,310
     - a band a link, link 0 at the south
   * - south
     - M5, M7
     - clocks, resets, ``reg_``, ``scan_``
     - 117
     - ``clk_core`` at the centre

With the west and east pins split between two layers, each layer has a pin about
once in 0.33 um, on one M4 track in seven (0.048 um) or one M6 track in five (0.064 um).

Final drop. The final revision is placed on the frozen base floorplan (outline, pin order,
macro placement and power grid). With the base at 44.5%, the 48% ceiling allows
48 / 44.5 = 1.079, at most 7.9% more cell area than the base. At the estimate that is 787
um2, about 79 um2 a link including its error counter. The specification's "about 8%" would
give 48.06%, and a check of 4,000 cells on the base's 46,000 would give 48.4%. The check is
therefore sized against 7.9%, and both revisions are synthesized and placed on the proposed
outline before it is frozen.

The check's network is most of its area. Each of the eight remainder bits is the parity of
about half of a beat's 128 bits, which as eight separate trees takes about 500 two-input
XORs a link. The remainder is split into two halves of four bits. Within a half, every beat
bit has a 4-bit pattern (the remainder bits that it enters), the bits of each of the 15
patterns are added first, and each remainder bit is the parity of the eight pattern sums
that contain it. That takes about 280 XORs a link, and brought the final revision's
overhead at synthesis from 8.4% to 6.6% of the base's cell area.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - followpins on every row
   * - M5
     - vertical
     - straps over the whole core, over the SRAMs too, where they reach the macros' M4 supply stripes
   * - M6, M7
     -
     - signals only, crossed by the M5-to-M8 via stacks
   * - M8
     - horizontal
     - straps, with a via stack to M5 under every strap, over the SRAMs too, and a strap across every gap between SRAMs
   * - M9
     - vertical
     - straps, carrying the block's supply pins

The specification allows a static drop of 3% a rail. The sign-off power and IR checks run
at the typical corner, whose ASAP7 libraries state 0.7 V, so the limit is 21 mV on VDD and
21 mV on VSS. The first power run's report will confirm the supply it used. Each SRAM is
taken at 3 mW at full access, 4.3 mA at 0.7 V.

Thin M5 straps fed only from the gaps above and below an SRAM were estimated at 17.9 mV fed
from both ends and 71 mV from one end, at 0.63 V and 4.76 mA, against 18.9 mV allowed at
that voltage. The drop of a uniformly loaded strap fed from both ends grows with the square
of its length (about 54 um for an SRAM and its halos), so M8 straps at a pitch of 20 um or
less over the SRAMs bring the M5 share under 2.5 mV and leave the rest of the 21 mV to the
followpins, the via stacks and the M8 and M9 mesh. The logic's power is not known until the
workload runs on the netlist, and the block's drop is read from the first power run.

The specification shares the IR limit between levels in a hierarchy. This block is flat, so
the whole 3% is its own. The IR check feeds each net at its M9 pins, where the chip's bumps
connect, and the drop above M9 belongs to the chip.

Scan and test
-------------

The block is fully scanned. All flip-flops except the first stage of each reset
synchroniser are ``SDFH`` scan flip-flops. These have an inverting output (``QN``), so
each stage of a chain inverts the data. The flip-flops are swapped to scan flip-flops after
the floorplan and stitched by location after a first global placement.

* 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), balanced to within one flip-flop. At
  the plan's 16,000 flip-flops a chain holds about 1,000, and a load takes about 10 us at
  10 ns.
* ``scan_en`` drives the ``SE`` pins and the test enables of the clock gates, so gated
  registers shift. It gets its own buffer tree after placement and is 0 in ``func``.
* ``scan_mode`` bypasses the reset synchronisers. Their first stages sample an
  asynchronous pin and are left out of the chains.
* The chain ports are on the south edge on M5 and M7, and shift runs at 10 ns.
* A shift simulation through each chain expects ``scan_out`` to repeat ``scan_in`` after as
  many cycles as the chain has flip-flops, inverted when that number is odd.

Spare flops are plain flops outside the chains. In release 1.4 one of them holds
``CRC_PASS`` (section "Metal revision 1: CRC pass"), so one functional flop and its cone are
outside scan and are covered by that change's bench cases. Release 1.5 holds the bit in an
ordinary scan flip-flop.

Verification plan
-----------------

The reference model (``model/yapok_fe_model.py``) predicts, for a given stimulus, each
output cell, credit and counter, including the match of each slot.
``model/slot_use.py`` runs it under sustained uniform full load to choose
``CELLS_PER_LINK`` among the values at which at least 93% of output slots carry a cell.

Two Murphi models check what the RTL has to get right around the credit loop and the
arbiter pipeline. Both are to be written, and run by ``make model`` outside CI.

* Messages: one input link with two buffers, two outputs and their far ends, with cells,
  credits, drops, link enable and disable and a core reset as messages. An unexpected
  message is an error. It checks the credit sum, that no cell is lost, repeated or
  reordered between an input and an output, and that the loop cannot deadlock.
* Pipeline: two inputs and two outputs, cycle by cycle, with the status capture, the match
  register, the in-flight counts, the dequeue timing and the one-cell queue bypass of the
  slot schedule. It checks that no empty queue and no output without a credit is matched,
  that queue order holds, and that no state deadlocks.

Their findings go into this specification, and each counterexample becomes a bench case.

Testbench. The self-checking testbench is written from this specification and the interface
note. The sign-off command takes at most twelve runs, under 40 s together, so these are its
runs, by purpose:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - workload
     - sustained uniform full load, stating its far-end credit limit and round trip. Prints
       ``FIGURE slot_use_pct`` (at least 93) and gives the activity for power
   * - latency
     - single uncontended cells at each slot phase. Prints ``FIGURE latency_cycles`` and checks
       17, 20, 19 and 18 cycles by phase
   * - idle beats
     - cells with idle cycles between beats, checked against the latency with ``i`` idle
       cycles. It prints no latency figure
   * - core reset
     - a core reset alone in mid-traffic and during each handshake phase, including one to
       three cycles after ``reg_ack`` rises, then an access in the first cycle after it ends.
       Each request gets one acknowledge, each write lands once, and no credit is announced
   * - register port reset
     - a register port reset alone in mid-traffic, before and after a write takes effect,
       then an access in the first ``clk_reg`` cycle after it ends
   * - link enable
     - a link disabled and enabled again in mid-traffic, with the credit sum checked
   * - protocol errors
     - each receiver outcome, with a receiver drop and a read-out free in one cycle while a
       third credit is pending, and the credits counted on ``im_credit``
   * - credit limits
     - limits rewritten and lowered under load against a far end that fails on overflow,
       the minimum limit for line rate, and ``om_credit`` with nothing in flight
   * - hot flows
     - eight inputs with long queues and one with only short ones, which must make progress
   * - starvation (second part of hot flows)
     - an input with a long queue to one output and a single cell for a second output, which
       two other inputs load with long queues. The single cell must leave within the bound
       of the round-robin pointers, and both other inputs must share the second output
   * - output enable (second part of credit limits)
     - a core reset alone while a far end holds a full limit of cells, outputs enabled only
       after the far end has drained, an output disabled and enabled in mid-traffic, and a
       far end reset alone brought back in step by disabling and enabling its output
   * - single-cell queues
     - enqueues at every slot phase onto queues of one cell, and consecutive different
       matches of each output, checked beat by beat
   * - register map
     - every address, reset value, access type and counter write with an event, and the CRC
       check in the final revision (error counters read 0 in the base)
   * - model traces
     - random stimuli checked cell by cell, credit by credit and counter by counter against
       the reference model

Both revisions run all cases. Coverage (lines and branches) is measured from RTL freeze on
and mutants from the first landing whose testbench passes. A surviving mutant is answered
with a better test.

Release 1.4. The cases of ``CRC_PASS`` join the runs named below, so that the sign-off
keeps at most twelve runs. They run on ``yapok_fe_crc_rev1``. In the base revision the same
cases expect bit 16 of ``LINK_ENABLE`` to read 0, but the patched copy is built and run for
the final revision only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - register map
     - ``CRC_PASS`` reads 0 after reset and reads back each value written, with bits 9:0
       written beside it, and a write of the link enables with bit 16 at 0 clears it. ``ID``
       reads 0x59461A03. On every link, cells with a bad CRC dropped with the bit at 0 and
       delivered beat by beat at 1, with ``IN_CRC_ERRORS`` counting them in both and
       ``IN_CELLS`` at 1, and a cell with a bad destination and a bad CRC at 1 counted in
       both and dropped with its credit returned. Writes of the bit timed against the link
       enables of the same access, so that a bad cell is judged in the commit cycle, one
       cycle before it and one after it: judged in the commit cycle or earlier, the old
       value; later, the new value
   * - core reset
     - a core reset alone in mid-traffic with the bit at 1 and bad cells arriving. The bit
       reads 0 afterwards and bad cells are dropped until software sets it again. An access
       is made in the first cycle after the reset ends
   * - register port reset
     - a register port reset alone with the bit at 1, which leaves it at 1, then an access in
       the first ``clk_reg`` cycle after the reset ends
   * - workload
     - slot use still 93% or more

Release 1.5. The bench stays as locked, so the checks of the core reset mend are a patch
applied in the copy of each revision (``build/base_bench`` and ``build/crc_pass``). In every
cycle of a core reset window in which ``om_valid`` is low, ``om_data`` must be zero. The
core reset run first pulls ``rst_core_n`` low under full load in each beat of the cells on
the pins, sixteen times, and must see the reset cut cells short after one, two and three
beats.

Sign-off proves the routed netlist of the metal change equal to the copy's netlist and to
the release's RTL. The four-state simulation, on the RTL, the copy's netlist and the edited
netlist, requires ``CRC_PASS`` and every bit of ``ID`` to be known after the core reset.

Equivalence. The last netlist of the CI flow, and the routed netlist of each revision, are
proved equal to the RTL with ``scan_en`` at 0 and the scan outputs left out.

Gate level. The bench runs are repeated on the synthesized and routed netlists by the
sign-off command. The project's own scripts add a four-state simulation in which no control output is
unknown after reset, and the shift simulation through each chain.

Own target checks. ``make targets`` reports what the sign-off command does not measure:
utilization against 44.5% and 48%, the SLVT share against 25%, the outline's aspect, and the
edge and layer of every pin. The final revision's sign-off compares its outline, pins and
pin order with the base's routed layout (its ``[frozen]`` table), and ``make
compare-revisions`` compares what that leaves, the SRAM places and orientations and the
power grid. The clock report of each routed stage gives insertion delay and skew of each
clock at SS and FF. The block is implemented flat, in one level, so there is no timing
across levels to check and no flat-timing script.

Sign-off. CI runs ``signoff run --only lock,design,bench`` on both configurations, with
mutants and coverage in the base's run, the flow through placement, the equivalence proof,
the early sign-off and the floorplan check (utilization of both revisions, keep-outs, pin
sides, macro orientation, chains and routing layers). ``make signoff`` rebuilds both
revisions from a clean checkout to GDS, runs the project's checks, the full sign-off of
``signoff/yapok_fe.toml`` and then of ``signoff/yapok_fe_crc.toml``, and writes and reads
back the hand-off views. The runs and their results are in ``runs/``.
