First synthesis
===============

This is the first synthesis of both revisions on the complete RTL, at the slow corner
(SS, 0.63 V, 100 C) against the functional-mode constraints. All four runs below were
made from one unchanged copy of the RTL and constraints, with ``make synth``,
``make synth-crc`` and two runs of the synthesis script on scratch copies of the package.
Tool versions and settings are in ``tools/README.rst``.

Cell counts
-----------

Counts include the ten SRAM macros. Standard-cell area is the total less the macros'
15,174.1 um2. Slack is the synthesis estimate of the layout (wires, clock tree and port
buffers), not a sign-off figure.

==============  ==============  ======  =========  ==================  =========
revision        CELLS_PER_LINK  cells   registers  std-cell area um2   slack ps
==============  ==============  ======  =========  ==================  =========
yapok_fe        32              60,036  14,634     8,593.1             +42
yapok_fe_crc    32              65,880  15,045     9,635.0             0
yapok_fe        28              59,719  14,394     8,536.6             +7
yapok_fe        24              58,355  14,154     8,369.1             +4
==============  ==============  ======  =========  ==================  =========

``CELLS_PER_LINK`` moves the base by only 1,700 cells over its whole range, because it
sizes the free map and the next-pointer array of each queue manager and nothing else. The
value nearest 50,000 cells is 24, and even there the base is 8,400 cells over the plan.
The count is not monotonic at 28 because a buffer index that is not a power of two needs
range logic in the free-list search.

About 2,800 of the top-level cells are inverters between QN flop outputs and the output
ports. The only rising-edge flops with a scan twin (DFFHQN, swapped for SDFH later) have
no Q output, so every registered output pays one inverter. Keeping every register for
the register-level checks adds about 5% more.

The final revision adds 12.1% to the base's standard-cell area (1,042 um2). That is over
the 7.9% that the 48% utilization ceiling allows with the base at 44.5%, before any
layout growth. Most of it is in the receivers (CRC datapath and check stage, +787 um2)
and in ``u_regs`` (ten 32-bit ``IN_CRC_ERRORS`` counters, +286 um2).

Area by unit
------------

Cells are assigned to the first ``u_*`` instance on their path, summed over the ten links.
Logic is optimised across unit borders, so a few cells sit on the other side of a border
(the crossbar's AND-OR legs are grouped with ``u_tx``, and the SRAM-side write logic with
``u_buf``).

=============  =======  ========  ============  ========
unit           base     base um2  final         final um2
=============  =======  ========  ============  ========
``u_rx``       4,710    1,277.8   9,816         2,065.2
``u_buf``      3,976    274.4     3,988         276.5
``u_qm``       18,730   2,556.7   17,889        2,530.0
``u_rdctl``    5,311    726.0     5,184         723.9
``u_arb``      5,983    787.7     6,319         806.1
``u_xbar``     866      188.0     879           188.8
``u_tx``       8,669    1,288.8   7,803         1,263.9
``u_regs``     8,491    1,316.7   10,713        1,602.2
``u_regport``  157      29.6      157           29.6
reset syncs    9        1.8       9             1.8
top            3,124    145.5     3,113         147.2
=============  =======  ========  ============  ========

Threshold mix
-------------

SLVT is priced 30% above its twins, so it only goes where timing needs it. The share is
far below the specification's 25%.

============  ======  ======  ======
revision      LVT     RVT     SLVT
============  ======  ======  ======
yapok_fe      2.78%   97.17%  0.05%
yapok_fe_crc  3.07%   96.88%  0.05%
============  ======  ======  ======

Worst paths
-----------

By the layout estimate both revisions just meet 1,111 ps:

The synthesis log lines are kept in ``tools/logs/synthesis-first.txt``.

The plain timing report (ideal clocks, wires by fan-out, high-fan-out nets not yet
buffered) is more pessimistic, and it names the paths to watch:

============================================================  ================  ================
path                                                          base ps           final ps
============================================================  ================  ================
``u_arb.phase[1]`` to ``u_arb.grant[*]``                      -74               better than -34
``g_link[n].u_rx.enq_buf`` to ``g_link[n].u_qm.alloc_buf``    -42               -98
``u_rst_core`` synchronised reset to ``u_regs`` counters      -57               better than -34
``u_regs`` counters, ``value[0]`` to ``value[31]``            better than -42   -54
``g_link[n].u_rx.late_write`` to the SRAM address             -52               better than -34
============================================================  ================  ================

- The arbiter's slot phase register ``u_arb.phase[1]`` drives 106 loads (93 fF) and takes
  460 ps before the grant logic starts. A copy of the phase decode for each output's
  grant, or a one-hot phase register, would remove most of that.
- In each queue manager the offered buffer ``alloc_buf`` is the lowest free buffer after
  this cycle's take and frees. The release index from the receiver (``enq_buf``, 22 loads)
  is decoded into ``free_map_next`` and then runs a 32-way lowest-bit search, eight AO331
  levels deep. It has 0.1 ps left by the estimate in the final revision.
- The 32-bit counters in ``u_regs`` carry an increment and the register-port load in one
  cycle, about 1,050 ps with 3 ps left by the estimate.
- In each receiver ``late_write`` selects the upper half of the 256-bit write word and
  the pair bit of the SRAM address, so its wide fan-out reaches ``addr_in`` late.
- The synchronised core reset reaches about 14,000 flops and arrives at 400 ps by the
  estimate, so every path that also sees the reset starts late. A local reset register in
  each unit would take this off the logic paths.

None of these misses by far, but none has margin for layout, which is expected to lose
100 ps or more. They are handed back to the RTL owners in that order.

Equivalence
-----------

``make equiv`` proved the base netlist equal to its RTL (exit 0, 38 s), and the
same job on the final revision also passed (44 s). Both ran in mode ``replace`` with the
stages as hints and ``control_rule: off``, so clock-domain crossings and glitches are not
covered by the proof. A netlist with one AND2 changed to an OR2 in ``g_link[0].u_tx``
failed the same target with exit 1 (``NOT-EQUIVALENT``), as it should. The job's scan form
(``scan_out`` removed, ``scan_en`` and ``scan_mode`` held at 0), which the layout's netlist
will need, also passed on the base netlist.

Constraints
-----------

An early sign-off run on the base netlist, from a scratch configuration with both modes,
passed the ``sdc``, ``constrained`` and ``exceptions`` checks (4 minutes) once two changes
were made:

- The sign-off configuration needs ``[[timing.port]]`` entries for ``im_*``, ``om_*`` and
  ``reg_*`` in mode ``shift`` (input and output 0 to 4 ns). Without them every functional
  port failed ``input_delay/shift`` and ``output_delay/shift``, since the specification's
  budgets name mode ``func`` only.
- The reset bound now ends at the clocks rather than at register data pins. In this
  netlist the scan bypass mux was merged into later gates, so ``rst_core_n`` reached the
  SRAM and clock-gate pins outside the bound and lost its hold check (``port_hold``).

Not run or not checked
----------------------

- No placement, so every slack above is an estimate. Hold is not timed by synthesis.
- The shift-mode constraints were checked only by the early run. Scan chains do not
  exist yet, and they must not cross between ``clk_core`` and ``clk_reg``, because the
  constraints drop hold checks between the two clocks in both modes.
- The RTL was still changing during these runs. The counts above are from one snapshot;
  an earlier snapshot gave 61,810 cells for the base.
