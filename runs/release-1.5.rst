Release 1.5: the core reset mend, both revisions laid out anew
==============================================================

Up to release 1.4, both revisions left one beat on ``om_data`` in the first cycle in which a
core reset acted, while ``om_valid`` was already low. Release 1.5 mends it in the shared RTL
and lays out both delivered revisions anew on the committed floorplan: ``yapok_fe`` and
``yapok_fe_crc_pass``, the final revision with release 1.4's function.

Cause
-----

``fe_tx`` registers ``om_data`` with no reset and relies on the crossbar giving zero data
while no cell crosses. The crossbar's select registers, which drive the AND legs, are
cleared by the same synchronous reset edge that clears ``om_valid`` in ``fe_tx``. In the
cycle before that edge the selects still routed the next beat, so ``om_data`` held it for one
cycle with ``om_valid`` low, and reached zero one cycle later.

The bench did not see it, because its framing check skips the outputs from the fall of
``rst_core_n`` to a few cycles after its rise (``in_reset_window`` in ``tb/yapok_fe_tb.sv``),
and the bench is locked.

The other outputs were read for the same pattern, an idle or reset value that rests on a
register of another unit cleared by the same reset. ``om_valid``, ``om_sop`` and
``credit_return`` are cleared by ``fe_tx``'s own reset, ``im_credit`` by ``fe_rx``'s, and
``reg_ack`` and ``reg_rdata`` by the register port's own reset in ``clk_reg``. The scan
outputs are chain ends. None but ``om_data`` has the pattern.

Mend
----

The 400 select copies (ten outputs, four 32-bit slices, ten inputs) are ANDed with the
inverted core reset before they drive the legs (``leg_enable`` in ``fe_xbar``). The reset
is a register output, as the selects are, so the mask adds one gate on the select path and
none on the beat path from the channels to the east edge, which is the longer one. Masking
the 1,280 port registers instead would have put a gate on every beat path.

Synthesis gives 58,936 cells (area 23,575.9 um2) for the base against 59,624 (23,586.6 um2)
at tag ``v1.4``. Synthesis maps the masked AND-OR differently, so the mend costs no area.

Test
----

The bench stays as locked, so the checks go into release 1.5's bench patch
(``eco/om_reset/3-bench.patch``), applied in the copy of each revision. In every cycle of a
core reset window in which ``om_valid`` is low, ``om_data`` must be zero. The ``core_reset``
run first pulls ``rst_core_n`` low under full load sixteen times, each time 1 to 4 cycles
after an ``om_sop`` on some output, so the reset falls in every beat of the leaving cells.
It counts the cells that the reset cuts short after one, two and three beats and fails if
any count is 0.

============================  ==========================  ==========================
``core_reset`` run, seed 1    ``yapok_fe``                ``yapok_fe_crc_pass``
============================  ==========================  ==========================
release 1.4's crossbar        41 failures                 41 failures
with the mend                 pass                        pass
cells cut after 1, 2, 3       35, 35, 34                  35, 35, 34
============================  ==========================  ==========================

On release 1.4's crossbar the first failure in both revisions is "om_data of output 0 not
zero while om_valid is low in a core reset", at cycle 1547. Release 1.4's crossbar is the
fault patch ``tests/cases/faults/select_not_masked_by_reset.patch``,
which both sign-off configurations plant and which must fail the ``core_reset`` run.

Layouts
-------

Both layouts were made once, at four threads, from commit 428f185's inputs: the base by
``make eco``, the final revision by ``make eco-pass`` with release 1.3's settings and spare
groups. Figures are the flow's routed report of the ECO stage.

=====================  ==============  ==============  =====================  =====================
figure                 route 11        ``yapok_fe``    release 1.4            ``yapok_fe_crc_pass``
=====================  ==============  ==============  =====================  =====================
cells at synthesis     59,624 (v1.4)   58,926          63,232 (release 1.3)   63,302
routed cells           73,841          73,070          78,579                 78,507
utilization            44.31%          44.26%          47.33%                 47.42%
setup, slow corner     +0.118 ns       +0.130 ns       +0.031 ns              +0.082 ns
hold, fast corner      +0.010 ns       +0.010 ns       +0.013 ns              +0.013 ns
global route overflow  9 edges         4 edges         13 edges (1.3)         15 edges
=====================  ==============  ==============  =====================  =====================

The floorplan is the committed one. A floorplan and grid stage run at tag ``v1.4`` in a
separate clone gave a ``pdn.def`` whose PINS section is byte for byte the base's, with the
same die area, and ``flow/compare_revisions.py`` found its 10 SRAMs and 81,484 grid wires
equal to the base's:

::

   PASS macros: 10 macros, 0 differ
   PASS power_grid: 81484 special wires, 0 only in base, 0 only in other

In the final revision the spare check passes with 65 groups, 780 cells and none used, and
the scan-shift bench flushes 16 chains (14,802 flops, ``CRC_PASS`` among them).

A clean clone of commit 428f185 with an empty build folder rebuilt the base's synthesis and
``eco.def`` with the same hashes (``eco.def`` 2d03c454). Its final revision was stopped before
layout to give memory to the record runs (below), and was not built again.

Sign-off
--------

Both record runs started at commit 428f185, side by side, beside the clean build. The
final revision's first run was killed by the kernel's out-of-memory killer after 14 minutes
(its main process held 10.4 GB), and was started again once the clean build was stopped.

=================================  ==========================  ==========================
figure                             ``yapok_fe``                ``yapok_fe_crc_pass``
=================================  ==========================  ==========================
verdict of the record run          FAIL: faults 17 of 18       FAIL: goal ``power_mw``
setup, func, SS / TT / FF          +0.138 / +0.300 / +0.376    +0.095 / +0.300 / +0.382
hold, func, SS / TT / FF           +0.026 / +0.019 / +0.010    +0.033 / +0.023 / +0.013
clock-pin slew, TT                 58.6 ps                     39.0 ps
port register skew, SS             23.6 ps                     17.8 ps
workload power, TT                 81.571 mW                   84.119 mW (goal 83.9)
IR drop, VDD and VSS               0.88% and 0.95%             0.98% and 0.90%
wire length                        767,540 um                  877,870 um
mutants, control mutants           29 of 30, 20 of 20          29 of 30, 20 of 20
lines, branches                    100%, 99.3%                 100%, 99.4%
DRC windows judged                 88 of 437                   88 of 437
``[frozen]`` against the base      n/a                         0 changes (pins, pin order,
                                                               outline)
=================================  ==========================  ==========================

Base. The fault ``utilization_under_band`` removes every OA332x1 from the placed DEF and
expects the floorplan check to fail. Release 1.5's netlist holds 1,158 of them, and without
them placement reads 40.79%, still inside the band of 40.50% to 45.50%, so the check passed
and the fault was not caught. The fault now removes the AO332x1 cells too, and the check
was seen failing at 38.90% on the damaged DEF (commit ecc9836).

Final revision. Every check passed but the goal ``power_mw``: 84.119 mW against release
1.1's 83.9 mW, which releases 1.3 (83.872 mW) and 1.4 (83.881 mW) met. By the run's instance
listing the crossbar, with the mask, draws 0.21 mW, the clock buffers and gates 5.25 mW and
leakage 1.349 mW. Release 1.3's record gives 5.25 mW of clock power and 1.343 mW of
leakage, so the rise lies in the registers and logic of the new layout. It was not traced
further, and no layout change was tried against it. The item stands in ``signoff/pending``.

The sign-off's faults of the final revision caught all six: release 1.4's crossbar and
release 1.3's RTL fail the bench, release 1.0's preset fails the registers run, and the
spare, SRAM and scan damages fail their own checks.

Base release run. At commit ecc9836, with the fault mended, ``signoff run
signoff/yapok_fe.toml --release`` ended SIGNOFF PASS on the same build, beside the final
revision's second run:

::

   PASS  faults       18 of 18 items passed, 1281 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS yapok_fe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Hand-off. ``make handoff readback`` and ``make handoff-pass readback-pass`` passed. Every port
group of the read-back lies within 1.3 ps (base) and 4.0 ps (final) of the block's own
timing at SS and FF (5 ps allowed), and GDS and LEF agree in outline, 2,770 pin shapes and
2,739 labels. The two revisions' LEF and pin order are byte for byte equal.

Final revision, full run. With the power goal listed in ``signoff/pending``, ``signoff run
signoff/yapok_fe_crc_pass.toml`` at commit 2a7e163 ended SIGNOFF OPEN with the record run's
figures. No release run was made, since the release bars allow nothing open:

::

   PASS  faults       6 of 6 items passed, 1126 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 84.119 (at most 83.9) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN yapok_fe_crc_pass (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

DRC draws. ``signoff run ... --only drc --seed N`` with seeds 2 and 3 passed on both layouts,
four runs side by side after the sign-off runs, with 38,295 and 36,946 markers of the stock
rules (base) and 42,162 and 39,919 (final) left unjudged. With the record run's draw,
``flow/drc_windows.py`` counts 186 of the 437 windows judged in the base and 187 in the final
revision, and 251 and 250 never judged.

Not run: the final revision's layout in the clean clone, and any layout change against the
power goal.
