First full sign-off of the routed base
======================================

``signoff run signoff/yapok_fe.toml`` ran in full on the routed base after the ECO
stage (commit 9b7e2b5, layout of run 6 in ``table.rst``: die 181.116 x 226.260 um,
utilization 45.09%). Every group ran. Function, logic, timing and most layout checks
passed:

.. code-block:: text

   PASS  design       14 of 14      PASS  bench        16 of 16
   PASS  size          2 of 2       PASS  coverage      3 of 3
   PASS  placement     4 of 4       PASS  grid          7 of 7
   PASS  macros        7 of 7       PASS  equiv         6 of 6
   PASS  rtl           6 of 6       PASS  lvs           7 of 7
   PASS  parasitics    3 of 3       PASS  corners      11 of 11
   PASS  slack        36 of 36      PASS  gatesim      24 of 24
   PASS  power         4 of 4       PASS  routing       6 of 6
   PASS  mutants       2 of 2       PASS  ir            2 of 2

Four checks failed, each for a fault that was then fixed in the flow or the
configuration (commit 0693ad7):

* structure, ``drivers``: every ``scan_out`` net had two drivers. The scan stitch had
  given the port a new net from its own buffer but left the RTL's constant buffer on the
  port's old net, which the netlist writer names after the port. The stitch now removes
  that buffer and its tie cell.
* drc, ``M6.W.2`` (289 markers) and ``V7.M7.EN.1`` (51): each M5-to-M8 via stack under an
  M8 strap left an M6 pad 1.536 um tall, against the 0.64 um that M6 allows, and some V7
  cuts lacked their enclosure. The stacks now keep three rows of cuts. The static drop
  passed with the full stacks; it has to be read again with the smaller ones.
* crossings: the shift-mode entry for the resets matched nothing, because the crossing
  check does not search a mode that only shifts chains. The entry is gone.
* electrical: the three pending rows of the routed layout before the ECO (slew on 32 pins,
  three unbuffered input pins) had nothing left under them. The ECO's upsizing from the
  sign-off slew report and its port buffers fixed them, and the rows are gone.

The ``clocks`` check ran for over 40 minutes in its per-port audit at SS, and its result
is in ``signoff-full2.rst`` when it came in. The routed utilization of 45.09% was above
the 44.5% target, so the outline was grown (area growth 1.12 to 1.135) in the same
commit; the new layout is routed at 44.37%.
