Timing sign-off of the routed base revision
===========================================

``signoff run signoff/yapok_fe.toml --only slack,electrical,clocks`` ran on the run 4
layout (``final.def``, before the ECO stage). Slack passed in both modes at both corners.
Electrical failed on slew and on port buffers::

    FAIL  electrical   10 of 13 items passed, 481 s
            fail slew/func/SS: 32 pins over; worst rebuffer358/A 0.3509 ns (at most 0.32), rebuffer355/A 0.3507 ns (at most 0.32)
            fail slew/shift/SS: 32 pins over; worst rebuffer358/A 0.3509 ns (at most 0.32), rebuffer355/A 0.3507 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: im_valid[1], om_credit[9], rst_reg_n
    PASS  slack        36 of 36 items passed, 482 s

The router's own extraction found no slew violation on these nets (``eco_limits_before.txt``
is empty), so sign-off's extraction reads them at least 10% slower. The three inputs
drive a logic gate beside their hold chains or synchroniser.

Hold. The router's extraction read hold at FF as -13 ps on four input registers
(``final_report.txt``). Sign-off found no hold miss, so the flow's reading is the more
pessimistic one here.

Fixes, in the ECO stage (``flow/eco.tcl``): a buffer at each input pin whose net reaches
anything but a buffer, ``repair_design`` with a 15% margin on slew and capacitance, and
hold repair without margin. The ECO layout routed with no router marker:

==============  ========  =======  ============  ============  =====  =======================
layout          WNS ns    TNS ns   hold SS ns    hold FF ns    DRC    area um2 (utilization)
==============  ========  =======  ============  ============  =====  =======================
final           +0.183    0        -0.005        -0.013        0      10,673 (45.08%)
eco             +0.183    0        +0.004        -0.006        0      10,676 (45.09%)
==============  ========  =======  ============  ============  =====  =======================

Figures in the table are the router's extraction. The clocks check of this run, the
timing run on the ECO layout (``-D layout=eco``) and the full sign-off had not finished
when this record was written, so the rows in ``signoff/pending`` stand for the final
layout.
