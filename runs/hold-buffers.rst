Hold buffers of route 12 by endpoint class
==========================================

Route 12 (``yapok_fe_crc``, the layout of releases 1.0 and 1.1) is at 47.80% of the core
less SRAMs, 0.20 points under the 48% ceiling. Spare cells for metal-only changes need about
0.3 points, and the place to find them is the hold repair. The hold buffers of the
routed database were counted by the endpoint that each one serves, before anything was
changed.

The count is ``make hold-buffers FLOW_DESIGN=yapok_fe_crc`` (``flow/report_hold_buffers.tcl``),
run on route 12's ``eco.odb`` as built at commit e8398e9 (DEF ``5ddbd928``, as released). It
takes every HB cell named ``hold*`` (repair) or ``port_hold*`` (the port chains of the tree
stage), follows each chain down to the pins it serves and up to its start, and times every
endpoint at SS and FF with the functional SDC, and scan inputs with the shift SDC as well. The
parasitics are the ECO stage's own extraction for both corners. A buffer is needed where the
endpoint's slack less the chain's delay would be negative. Skew is the capture clock arrival
less the launch arrival at FF (for a port, less the mean arrival of the capture clock's
registers, where the budgets count from), and the derate is what the hold check adds to it
on the clock paths that launch and capture do not share. The run took 20 s.

Classes
-------

=============================  =======  =====  ========  ===========================  =========  ==========  ============
class                          buffers  ends   area um2  HB1 / HB2 / HB3 / HB4        needed at  skew ps     derate ps
=============================  =======  =====  ========  ===========================  =========  ==========  ============
scan data inputs (SI)          2,686    2,168  158.8     2,544 / 140 / 1 / 1          FF         1.8         15.4
port input paths               2,711    1,368  274.6     47 / 1 / 0 / 2,663           FF and SS  3.5         24.1
register to register (D)       48       47     2.8       48 / 0 / 0 / 0               none       -1.2        16.9
SRAM input pins                2,828    2,600  220.4     629 / 922 / 951 / 326        FF         1.6         13.5
other (SI behind inverters)    8        5      0.5       8 / 0 / 0 / 0                none       7.2         17.2
total                          8,281           656.9
=============================  =======  =====  ========  ===========================  =========  ==========  ============

Skew and derate are medians of the class. The 271 other HB cells of the layout are repair's
(``rebuffer*``, ``load_slew*``), not hold's. One buffer serves both a scan input and an SRAM
pin and is counted with the SRAM.

- Scan links. Every one of the 2,168 buffered SI pins joins two flops on different leaf
  buffers. None of the 7,312 links between flops of one leaf has a hold cell, and 7,269 links
  cross leaves. The nominal skew is small, so the cause is the derate on the clock paths
  that the two flops do not share, about 15 ps. The chains are stitched at global placement,
  before the tree exists, so the stitch cannot know the leaves. Both modes time these links
  alike, at FF only. With routed parasitics only 200 of the 2,168 pins still need their
  cells, and 1,515 are within the flow's 12 ps hold margin.
- Port inputs. 1,358 of 1,368 pins need their cells at FF and 1,317 at SS. The launch is the
  budget's mean arrival, so nothing of the capture clock path is shared and the derates fall
  on the whole insertion, about 24 ps at FF, with the 8 ps uncertainty and the flop's hold
  time on top. Input-module pins carry 2.03 HB4 each. One HB4 (37.8 ps at FF) leaves most of
  them short, and the second gives far more than is missing (median slack 43 ps).
- SRAM inputs. 2,335 of 2,600 pins need their cells at FF, none at SS. The macro's 50 ps
  hold and about 13 ps of derate on the unshared clock paths set them. Almost all are
  ``wd_in`` (2,787 cells). The SRAMs were not clocked ahead of their write-data registers
  (median skew +1.6 ps), although ``sram_clock_lead`` is 1.
- Register to register and the rest are 56 cells, none of them needed any longer.

These classes are the basis of the recovery in ``runs/spares-recovery.rst``. The hold
uncertainty, the FF corner, the 5% derates and the port budgets stay as they are, and no hold
exception is added.
