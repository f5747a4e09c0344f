yapok-fe interface
==================

yapok-fe switches 64-byte cells from ten input-module links on the west edge to ten
output-module links on the east edge. Every link port and the register file are in the
``clk_core`` domain, except the register port itself, which runs on ``clk_reg``. This note
gives everything that is seen at the ports and in the registers, so that the block can be
verified from it.

Ports
-----

Link ``i`` of a 1280-bit bus uses bits ``128*i+127`` to ``128*i``. Every input port is
captured by a register next to its pin, and every output port is driven by one.

=================  =====  ===  =====  =========  =====================================================
port               width  dir  edge   clock      function
=================  =====  ===  =====  =========  =====================================================
``clk_core``       1      in   south             core clock, 1.111 ns
``clk_reg``        1      in   south             register port clock, 10 ns, asynchronous to the core
``rst_core_n``     1      in   south             core reset, active low, asynchronous
``rst_reg_n``      1      in   south             register port reset, active low, asynchronous
``im_valid``       10     in   west   clk_core   beat valid, one bit a link
``im_sop``         10     in   west   clk_core   first beat of a cell
``im_data``        1280   in   west   clk_core   beat data
``im_credit``      10     out  west   clk_core   one buffer credit a cycle when high
``om_valid``       10     out  east   clk_core   beat valid
``om_sop``         10     out  east   clk_core   first beat of a cell
``om_data``        1280   out  east   clk_core   beat data, zero when ``om_valid`` is low
``om_credit``      10     in   east   clk_core   one far-end credit a cycle when high
``reg_req``        1      in   south  clk_reg    access request level
``reg_we``         1      in   south  clk_reg    write when high, read when low
``reg_addr``       12     in   south  clk_reg    register index (one 32-bit register an index)
``reg_wdata``      32     in   south  clk_reg    write data
``reg_ack``        1      out  south  clk_reg    access acknowledge level
``reg_rdata``      32     out  south  clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``        1      in   south  shift      scan shift enable
``scan_mode``      1      in   south  shift      test mode: reset synchronisers bypassed
``scan_in``        16     in   south  shift      scan chain inputs
``scan_out``       16     out  south  shift      scan chain outputs
=================  =====  ===  =====  =========  =====================================================

``scan_en`` and ``scan_mode`` must be low in functional operation. In the RTL the scan
outputs are driven low and the scan inputs are unused; the chains are stitched in the layout.

Resets
------

Both reset inputs are asynchronous to the clocks. Each is synchronised by two flip-flops
into every domain that it resets, so a reset takes effect two to three cycles of the
domain's clock after the pin falls, and ends two to three cycles after the pin rises.
The clock must run during reset. All flip-flops have synchronous resets.

``rst_core_n`` alone resets the whole core domain except the core side of the register
handshake: the queues and free lists are emptied, every counter is cleared, every link
enable, output enable and credit limit, and ``CRC_PASS`` where it exists, returns to its
reset value, the arbiter pointers
return to 0, and every in-flight count is cleared. Because the link enables reset to 0, no credit is
announced at the end of a core reset; credits are announced only when software enables a
link. The far ends of the output links are not reset with the core and may still hold
cells, whose credits the block no longer counts, so outputs start disabled and software
enables each one only once its far end is empty (see Output enable). While the core is in
reset, from the first cycle in which the reset takes effect, ``im_credit``, ``om_valid`` and
``om_sop`` are low and ``om_data`` is zero, arriving beats and ``om_credit`` pulses are
ignored, and no register access is acknowledged. A request
that is pending when the core reset ends is carried out afterwards, exactly once.

``rst_reg_n`` alone resets the ``clk_reg`` side of the register port and, through its own
synchroniser in ``clk_core``, the core side of the handshake (its acknowledge level and
read-data hold). It must be held low for at least three ``clk_reg`` cycles (30 ns, or 27
``clk_core`` cycles). Through its two synchroniser flip-flops, the port's request register
is cleared up to three ``clk_reg`` cycles after the pin falls, while the core side leaves
its reset two to three ``clk_core`` cycles after the pin rises. The minimum width keeps the
core side in reset until the request register is clear, so a request still held on the
pins cannot start the abandoned access again in the core while the ``clk_reg`` side is in
reset. A shorter pulse can reset one side of the handshake and not the other, and its
effect on an access in progress is not defined.

A register port reset abandons any access in progress. A write takes effect in the core
cycle in which the core side raises its acknowledge. A register port reset that arrives
after that cycle leaves the write in place, and one that arrives before it cancels the
write, so after a register port reset software must repeat any write whose ``reg_ack`` it
did not see. No other state is touched by ``rst_reg_n``.

Cell format
-----------

A cell is 64 bytes in four 128-bit beats. Byte ``k`` of the cell is in beat ``k/16``,
bits ``8*(k%16)+7`` to ``8*(k%16)``. Bits 3:0 of byte 0 (``im_data[3:0]`` of beat 0)
give the destination output module. The block does not change a cell: the four beats
leave on ``om_data`` exactly as they arrived.

In the final revision (``yapok_fe_crc``), byte 63 carries a CRC-8 of bytes 0 to 62. The
polynomial is x^8 + x^2 + x + 1 (0x07), and there is no reflection and no final inversion.
Bytes are taken in order from byte 0, each with its most significant bit first. The CRC
register is preset before byte 0 as the table below gives for each release of the final
revision. Release 1.1 changed the preset to all ones, so that a cell of zeros from a link
stuck low fails the check. In both releases a good cell leaves a remainder of zero over all
64 bytes. In the base revision byte 63 is ordinary data.

=======  ======  =============================  ==================================
release  preset  CRC of ASCII ``123456789``     byte 63 after 63 bytes of zero
=======  ======  =============================  ==================================
1.0      0x00    0xF4                           0x00
1.1      0xFF    0xFB                           0x9C
=======  ======  =============================  ==================================

The single byte 0x00 can be checked by hand. From a preset of 0 its CRC is 0x00. From
0xFF the register takes the values 0xF9, 0xF5, 0xED, 0xDD, 0xBD, 0x7D, 0xFA and 0xF3 over
the eight bits, so its CRC is 0xF3.

Input-module links
------------------

A beat is transferred in every cycle in which ``im_valid`` is high. The first beat of a cell
has ``im_sop`` high, the other three have it low, and idle cycles (``im_valid`` low) may
stand between the beats of a cell. ``im_sop`` is ignored while ``im_valid`` is low, and
``im_data`` is ignored in idle cycles.

Each cell needs one buffer credit. The input module may send a cell only while it holds a
credit, and spends the credit on the cell's first beat. The block returns a credit for
each freed buffer as a one-cycle pulse on ``im_credit``, at most one a cycle.

Link enable. Each input link has an enable bit in ``LINK_ENABLE`` (reset 0).

* While a link is disabled, every arriving beat is discarded and counted in
  ``IN_DISCARDS``, and no credit is returned. Cells already queued from the link are still
  switched and freed.
* Disabling a link is a link reset. A cell in progress on the link is dropped and its
  buffer freed. The input module must clear the credits it holds, and credits still
  pending inside the block are cancelled: ``im_credit`` stays low from the core cycle after
  the one in which the disabling write is made, including a credit that was already on its
  way to the pin.
* Enabling a link announces ``CELLS_PER_LINK`` minus the buffers still held by the link,
  one credit a cycle, the first on ``im_credit`` within three cycles of the core cycle in
  which the write is made. The input module starts from zero credits and counts what it
  receives.

A ``LINK_ENABLE`` write made in core cycle ``m`` applies to every beat on the ``im_`` pins
from cycle ``m-1`` on, as ``CRC_PASS`` does. A cell whose last beat is on the pins before
``m-1`` is complete, and is handled as if the link had stayed enabled.

The block keeps, for each link, the number of cells held (buffers allocated), the credits
pending (freed but not yet sent on ``im_credit``) and, by the protocol, the credits
outstanding (held by the input module or spent on cells in transit). While a link is
enabled, held plus pending plus outstanding is ``CELLS_PER_LINK``. Up to two buffers of
one link can be freed in one cycle, one by the receiver and one by read control, and each
adds to the pending count, so no credit is lost.

Receiver outcomes. Each valid beat on an enabled link has exactly one of these actions.
The counts follow the table, and the one cell that counts in two places is described
below it.

=============================  =============================================================  ===============================  =============
case                           action                                                         counted in                       credit
=============================  =============================================================  ===============================  =============
complete cell, dest < 10       enqueued on the virtual output queue of its destination        ``IN_CELLS``                     when read out
dest >= 10                     dropped after its last beat, buffer freed                      ``IN_ERRORS``, cause bit 0       yes
cut short                      the cell in progress is dropped when a new ``im_sop`` arrives  ``IN_ERRORS``, cause bit 1       yes
stray beat                     a valid beat without ``im_sop`` outside a cell is discarded    ``IN_ERRORS``, cause bit 2       no
no free buffer                 a cell that starts when no buffer is free is discarded         ``IN_ERRORS``, cause bit 3       no
CRC mismatch (final)           dropped after its last beat, buffer freed                      ``IN_CRC_ERRORS``                yes
CRC mismatch, ``CRC_PASS`` 1   dest < 10, enqueued as a complete cell                         ``IN_CELLS``, ``IN_CRC_ERRORS``  when read out
=============================  =============================================================  ===============================  =============

A cell that is cut short counts once, in the cycle after the new ``im_sop`` is registered;
the new cell starts with that beat. A cell whose destination is bad and whose CRC also
fails counts as a CRC error only while ``CRC_PASS`` is 0. With ``CRC_PASS`` at 1 it counts
in ``IN_CRC_ERRORS`` and in ``IN_ERRORS`` with cause bit 0, and it is dropped after its last
beat with its buffer freed and its credit returned. A cell that found no free buffer and is
then cut short counts once, as cut short. A beat that arrives while the link is disabled
counts only in ``IN_DISCARDS``. A cell in progress when the link is disabled is dropped
without a count.

CRC pass. From release 1.4 the final revision has a bit ``CRC_PASS`` in ``LINK_ENABLE``
(bit 16, reset 0), so that it can carry cells from line cards that do not yet append the
cell trailer. While the bit is 1, a cell on any link whose CRC fails is taken as if it had
passed. It is switched like a good cell with byte 63 as it arrived, and it is still counted
in ``IN_CRC_ERRORS`` of its link. While the bit is 0 the block behaves as in the releases
before 1.4. A cell is judged in the core cycle after its last beat is on the ``im_`` pins.
The bit changes in the core cycle in which the write is made, together with the link
enables of the same access. A cell judged in that cycle or later takes the new value, and a
cell judged in the cycle before takes the old one, so a cell whose last beat is on the pins
in the cycle before the write is made already takes the new value. Every write to
``LINK_ENABLE`` loads bit 16, and software must therefore write it as it wants it, by a
read-modify-write. Software written for releases before 1.4 that writes a 1 to bit 16 of
``LINK_ENABLE`` sets ``CRC_PASS`` from release 1.4 on, so unused bits must be written as 0. A core reset
returns the bit to 0, and cells with a bad CRC are dropped again from the end of the reset
until software sets it again. A register port reset alone leaves the bit as it is.

Output-module links
-------------------

An output cell is four beats in consecutive cycles with ``om_valid`` high, the first with
``om_sop``. Cells to one output leave in the order in which their input received them
from each input link; cells from different inputs have no fixed order. ``om_sop`` is low,
and ``om_data`` zero, while ``om_valid`` is low.

The far end returns one credit a cycle on ``om_credit`` as it frees a buffer, and sends no
credits at start-up. Each output keeps a count of cells in flight, incremented when the
arbiter matches a cell to the output and decremented by each ``om_credit`` pulse. An output
is matched only while it is enabled and its count is below its ``OUT_CREDIT_LIMIT``. A pulse
that arrives with nothing in flight on an enabled output is ignored and counted in
``OUT_CREDIT_ERRORS``. Writing a limit changes
only the comparison: it never loads the count, so lowering a limit under the count stops
new matches until enough credits return.

Output enable. Each output link has an enable bit in ``OUT_ENABLE`` (reset 0).

* While an output is disabled, it is not matched, its in-flight count is held at 0, and
  ``om_credit`` pulses are ignored and not counted.
* Disabling an output is an output link reset. The write stops matches from the first match
  that it decides (see Register map). Cells matched before that still leave, and their
  credits are not counted.
* Software must enable an output only when its far end is empty and no credit is on its way
  to ``om_credit``, because the count starts from 0. This holds after a core reset, and after
  a reset of the far end alone, which is the way to bring the count back in step with it.

Let ``d`` be the far end's round trip, in cycles from the last beat of a cell on the
``om_`` pins to its ``om_credit`` pulse. A credit is reused at best ``ceil((14+d)/4)`` slots
after the match that spent it, so one output carries a cell every slot only with a limit of
at least ``ceil((14+d)/4)``. A slot is four cycles.

Switching and latency
---------------------

The block runs a free slot counter of four cycles from the end of the core reset. Once a
slot, the arbiter matches inputs to outputs over the ten virtual output queues of every
input, with two request-grant-accept iterations. A queue with four or more cells makes a
high-priority request. In the first iteration each output grants and each input accepts in
round-robin order from its pointer, ignoring priority. In the second iteration each still
unmatched output grants high-priority requests first, and each still unmatched input accepts
high-priority grants first, each in round-robin order from its pointer. Pointers move to one
past the granted or accepted link, and only on first-iteration accepts. Round-robin order is
increasing link number from the pointer, wrapping from 9 to 0.

No request waits forever. An output's first-iteration grant stays on one input until that
input accepts it, and while it stands, every first-iteration accept moves the input's pointer
closer to that output, so the grant is accepted within ten slots. An input that also holds a
high-priority queue for another output therefore cannot hold back a one-cell queue, or freeze
the pointer that the second iteration uses.

An output is matched at most once a slot, and an input at most once a slot, so each link
moves one cell a slot.

Latency, from the first beat at the ``im_`` pins to the first beat at the ``om_`` pins, is
between 17 and 20 cycles for a cell whose beats are back to back and that meets no
contention, depending on the slot phase at which it arrives. With ``i`` idle cycles inside
the cell and its first beat on the pins in a cycle of slot phase ``p``, the latency is
``17 + i + ((4 - (p + i) mod 4) mod 4)`` cycles, so the bound of 20 rises by one for each
idle cycle.

Register port
-------------

Accesses use a four-phase level handshake on ``clk_reg``. The requester drives
``reg_addr``, ``reg_we`` and ``reg_wdata``, raises ``reg_req`` and holds all four until
``reg_ack`` rises. It then lowers ``reg_req``, and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high,
and is the read value for a read and undefined for a write.

The request crosses into ``clk_core`` through a two-flop synchroniser, the access is made
there, and the acknowledge returns through a two-flop synchroniser. An access takes about
four ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``. A request that is raised while the
core is in reset waits until the core reset ends.

Register map
------------

Addresses are register indices. Unmapped addresses read 0 and ignore writes, and unused
bits read 0. Counters are 32 bits and wrap. A write to a counter loads the written value,
and events are added to it, so no event is lost. Input counters count an event two cycles
after its beat is on the ``im_`` pins (the last beat of a cell, the ``im_sop`` that cuts a
cell short, a stray or discarded beat). ``OUT_CELLS`` counts in the cycle in which beat 0 is
on the ``om_`` pins, and ``OUT_CREDIT_ERRORS`` two cycles after the pulse is on
``om_credit``. A write made in cycle ``m`` holds the written value plus every event counted
from cycle ``m-1`` on, and the same holds for a bit of ``IN_ERROR_CAUSE`` set against a write
of 1. Per-link registers of link ``n`` are at the base plus ``n``, for ``n`` from 0 to 9.

==========  =====================  ======  =====  ===================================================================
address     name                   access  reset  function
==========  =====================  ======  =====  ===================================================================
0x000       ``ID``                 RO      see    identity, revision code and CRC check, as given below
0x001       ``LINK_ENABLE``        RW      0      bits 9:0, input link enables, and bit 16, ``CRC_PASS`` in the
                                                  final revision from release 1.4, which reads 0 in earlier
                                                  releases and in the base revision
0x002       ``OUT_ENABLE``         RW      0      bits 9:0, output link enables
0x010+n     ``OUT_CREDIT_LIMIT``   RW      0      bits 5:0, cells in flight allowed to output ``n``
0x020+n     ``OUT_IN_FLIGHT``      RO      0      bits 5:0, cells in flight to output ``n``
0x030+n     ``IN_HELD``            RO      0      bits 5:0, buffers held by input ``n``
0x040+n     ``IN_ERROR_CAUSE``     W1C     0      sticky: bit 0 bad destination, bit 1 cut short, bit 2 stray beat, bit 3 no free buffer
0x100+n     ``IN_CELLS``           RW      0      cells enqueued from input ``n``
0x110+n     ``IN_ERRORS``          RW      0      protocol errors on input ``n``
0x120+n     ``IN_DISCARDS``        RW      0      beats discarded while input ``n`` was disabled
0x130+n     ``IN_CRC_ERRORS``      RW      0      cells with a CRC mismatch on input ``n``; reads 0 and ignores writes in the base revision
0x200+n     ``OUT_CELLS``          RW      0      cells sent on output ``n``, counted at the first beat
0x210+n     ``OUT_CREDIT_ERRORS``  RW      0      ``om_credit`` pulses with nothing in flight on output ``n``
==========  =====================  ======  =====  ===================================================================

A write to ``LINK_ENABLE`` takes effect in the core cycle of the access (see Link enable),
and announcing credits starts in the next cycle. A write to ``OUT_ENABLE`` clears or frees
the in-flight count from the next core cycle. A write of ``OUT_ENABLE`` or
``OUT_CREDIT_LIMIT`` made in phase 0 of a slot decides that slot's match, and one made in
phases 1 to 3 decides the next slot's. The phases are those of the latency formula, in
which beat 0 of an output cell is on the ``om_`` pins in phase 1.

``ID`` has the following fields. A write to it is ignored.

=====  ==================  ==================================================================
bits   field               value
=====  ==================  ==================================================================
31:16  identity            0x5946
15:8   ``CELLS_PER_LINK``  26 (0x1A)
7:1    revision code       0 up to release 1.3, 1 from release 1.4 (``CRC_PASS``)
0      CRC check           1 in the final revision, 0 in the base revision
=====  ==================  ==================================================================

The revision code comes from tie cells in the layout, not from registers. A later change to
the metal layers alone can move any of its bits to 1, so software can tell such a change
apart from the base layout it was made on. The code was added in release 1.3, and bits 7:1
read 0 in every earlier release. Release 1.4 set bit 0 in metal. Release 1.5 lays release
1.4's function out anew with bit 0 already on its tie-high, so the code names the function
that software sees and not the masks. The releases read the following values at 0x000.

=======  =========================  ===============  =============  ===============
release  configuration              ``CRC_CHECK``    revision code  ``ID``
=======  =========================  ===============  =============  ===============
1.0      ``yapok_fe`` (base)        0                0              0x59461A00
1.0      ``yapok_fe_crc`` (final)   1                0              0x59461A01
1.1      ``yapok_fe_crc_preset``    1                0              0x59461A01
1.2      ``yapok_fe_crc_1ghz``      1                0              0x59461A01
1.3      ``yapok_fe_crc_spares``    1                0              0x59461A01
1.4      ``yapok_fe_crc_rev1``      1                1              0x59461A03
1.5      ``yapok_fe`` (base)        0                0              0x59461A00
1.5      ``yapok_fe_crc_pass``      1                1              0x59461A03
=======  =========================  ===============  =============  ===============

Every release of the final revision up to 1.3 reads 0x59461A01. ``ID`` does not show the
CRC preset or the speed grade, and the revision code of release 1.3 is 0. Release 1.4 is
metal revision 1 of release 1.3's layout, with ``ID`` bit 1 set. Release 1.5 differs from
releases 1.0 and 1.4 only in the first cycle of a core reset, which ``ID`` does not show.

Meeting requests
----------------

Where requests meet on one resource, the outcome is fixed as follows.

* Enqueue and dequeue on one queue in the same cycle: both take effect. On a queue of one
  cell the dequeued cell is the old one and the enqueued cell becomes the head.
* A buffer freed in cycle ``c`` can be taken by a cell whose first beat is on the ``im_``
  pins from ``c+1``. Read control frees a buffer in the cycle in which beat 0 of its cell is
  on the ``om_`` pins. The receiver frees the buffer of a dropped or cut-short cell in the
  cycle in which it counts the cell, two cycles after the last beat, or the cutting
  ``im_sop``, is on the pins. Which buffer a cell takes is not visible at the ports.
* A credit freed by the receiver and one freed by read control in the same cycle, or a
  credit freed while another is being sent: each adds to the pending count, which sends one
  a cycle.
* A counter written in cycle ``m``: the written value plus every event counted from cycle
  ``m-1`` on.
* A credit limit written while cells are in flight: only the comparison changes.
* A link disabled in the middle of a cell: the cell is dropped, its buffer freed without a
  credit, and the later beats are discarded and counted in ``IN_DISCARDS``.
* A link enabled and disabled again before all announced credits are sent: the rest are
  cancelled.
* ``om_credit`` in the same cycle as a match to that output: both apply, except that a pulse
  that finds nothing in flight is ignored and counted in ``OUT_CREDIT_ERRORS`` while the
  match still counts.
* ``om_credit`` on a disabled output: ignored and not counted. A pulse within two cycles of
  the write that disables the output may still be taken, or counted in
  ``OUT_CREDIT_ERRORS``, before the count is cleared.
* A write of ``CRC_PASS`` in the core cycle in which a cell with a bad CRC is judged: the
  new value decides for that cell, and the old value for a cell judged in the cycle before.
* A register access during a core reset: held until the reset ends, then made once.
* A register access abandoned by a register port reset: as described under Resets.
* Order between outputs, and between cells of different inputs to one output: free.
