Hand-off views by mode, and their read-back at a top level
==========================================================

The hand-off of each revision now holds a Liberty view and the resolved SDC for both timed
modes (functional and scan shift) at both corners, one SPEF per corner, and a manifest.
``make readback`` reads the views back as a chip top would: the Liberty view is timed at a
small top level against the port budgets and compared with the routed block's own port
timing, and the GDS is compared with the LEF abstract.

Both targets ran on copies of the ECO stage's files in a scratch build folder
(``$SCRATCH``, outside the work tree), so that nothing under ``build/flow/`` was rewritten
while another run was using it:

============  =========================  =================================  ====================
revision      ``eco.odb`` written (UTC)  ``eco.odb`` sha256                 ECO report
============  =========================  =================================  ====================
yapok_fe      2026-12-20 08:37:14        ``aec3b8ec0009968310aa7c5a65...``  73,929 cells, 44.54%
yapok_fe_crc  2026-12-20 08:54:17        ``273462feae2a564dcfa06987f8...``  79,075 cells, 47.53%
============  =========================  =================================  ====================

::

   cp -p build/flow/yapok_fe/eco.{odb,def,gds,v} build/flow/yapok_fe/eco_report.txt $SCRATCH/flow/yapok_fe/
   make handoff BUILD=$SCRATCH THREADS=2 -o $SCRATCH/flow/yapok_fe/eco.odb \
     -o $SCRATCH/flow/yapok_fe/eco.gds -o $SCRATCH/flow/yapok_fe/eco_report.txt
   make readback BUILD=$SCRATCH THREADS=2

and the same with ``FLOW_DESIGN=yapok_fe_crc``. Note that make does not pass ``-o`` down
to a recursive make, so ``make handoff-crc -o ...`` would have rebuilt the final revision
from its floorplan. It stopped at once only because the scratch folder had no netlist.

Views
-----

``make handoff`` wrote 17 views and the manifest in 2 minutes 6 s (base) and 2 minutes 1 s
(final revision), in four sessions of one mode and one corner each. The functional session
of a corner extracts and writes its SPEF, and the scan-shift session of the same corner
reads that file, so both Liberty views of a corner rest on the same wires.

* The shift view is timed with ``scan_en``, ``scan_mode`` and both resets held high, so it
  has 1,372 setup arcs against 1,375 in the functional view (the resets' arcs are gone),
  and its other arcs are timed under those case values.
* ``scan_en`` and ``scan_mode`` have no arcs in either view, because both modes hold them.
  Capture is not a timed mode of the block, so it has no view.

The manifest names the commit, whether the tree was clean, the database with its date and
hash, and each view with its size, hash and source. From the base run:

::

   :commit: ``efe7153c1c5f6e164e202e92ab1e4b91e13c10fc``, work tree with 10 uncommitted changes to tracked files
   :database: ``$SCRATCH/flow/yapok_fe/eco.odb``, written 2026-12-20 08:37:14 UTC, sha256 ``aec3b8ec...``
   yapok_fe.func.slow.lib   7367919    6afe9a47f3191bce5d00d23a9992828c98c255cfb58dd4a4db3f09d61cd4a170  .../eco.odb

Two commits landed after that run (``455a832``, ``9cbf3e7``), with a make rule for the
routed DEF files and new placement settings, neither of which the hand-off reads. The final
revision's run and a second run of the base both name ``9cbf3e7``. The second run of the
base rewrote all 17 views with the same sha256 as the first, so the views are reproducible
from the database. Every tree held this record's uncommitted scripts.

Read-back of the timing view
----------------------------

For each corner, ``flow/readback_timing.tcl`` runs twice in the router:

#. The block: the routed database, that corner's SPEF from the hand-off, and the resolved
   functional SDC. It reports the worst setup and hold slack of each port group (``im_*``,
   ``om_*``, ``reg_*``, ``scan_*``) by direction and by the clock of the registers inside,
   and the clock arrival of each register that the budgets are placed against.
#. The top: the technology and cell LEFs, the block's abstract and its functional Liberty
   view of that corner, and a generated netlist with every block pin wired to a top port of
   the same name. The resolved SDC is applied at the top with each reference register
   replaced by the block's clock pin, and the budget moved by that register's arrival
   (early for minimum input and maximum output delays, late for the others). The same
   groups are reported and compared.

Both revisions passed at both corners, each group within the 5 ps tolerance. The largest
difference of each group:

==============  ==========  ======================  ======================
revision        group       SS                      FF
==============  ==========  ======================  ======================
yapok_fe        ``im_*``    -2.955 ps (in setup)    -3.562 ps (in setup)
yapok_fe        ``om_*``    -0.339 ps (out setup)   -0.165 ps (out hold)
yapok_fe        ``reg_*``   -0.756 ps (out hold)    -0.456 ps (out hold)
yapok_fe        ``scan_*``  +1.346 ps (in hold)     +2.475 ps (in hold)
yapok_fe_crc    ``im_*``    -2.565 ps (in setup)    -3.204 ps (in setup)
yapok_fe_crc    ``om_*``    +1.463 ps (in hold)     +1.666 ps (in hold)
yapok_fe_crc    ``reg_*``   -0.764 ps (out hold)    -0.461 ps (out hold)
yapok_fe_crc    ``scan_*``  -0.212 ps (out setup)   -0.235 ps (out setup)
==============  ==========  ======================  ======================

A difference is the top's slack less the block's. The base at SS:

::

   block slow: reference g_link[5].u_rx.high_half[41]$_DFF_P_/CLK of clk_core arrives 262.087 early, 308.005 late
     im   in  clk_core hold  block    67.750 im_data[121]    top    68.898 im_data[121]    difference  +1.148 ps
     im   in  clk_core setup block    98.343 im_data[1179]   top    95.387 im_data[1179]   difference  -2.955 ps
     im   out clk_core hold  block    81.918 im_credit[3]    top    81.522 im_credit[3]    difference  -0.397 ps
     im   out clk_core setup block   246.583 im_credit[8]    top   246.399 im_credit[8]    difference  -0.184 ps
   PASS yapok_fe slow im_*: 4 slacks, largest difference 2.955 ps (tolerance 5.0 ps)
     om   out clk_core setup block   160.709 om_data[3]      top   160.370 om_data[3]      difference  -0.339 ps
   PASS yapok_fe slow om_*: 4 slacks, largest difference 0.339 ps (tolerance 5.0 ps)

The GDS check passed in both revisions:

::

   PASS outline: GDS die (0.000, 0.000, 181.818, 227.340), LEF size 181.818 x 227.340 um
   PASS LEF pin shapes in the GDS: 2770 of 2770 found
   PASS GDS pin shapes in the LEF: 2770 of 2770 found
   PASS labels of LEF pins: 2739 of 2739 pins labelled
   PASS GDS labels on their pins: 2739 of 2739 labels on a shape of their pin

Tolerance
---------

The Liberty view is a table of the block's boundary arcs. Each input pin's wire is lumped
into the pin capacitance, so the top times its BUFx2 driver into one capacitor, where the
block timed it into the extracted wire. On ``im_data[1179]`` at SS the driver took 38.6 ps
at the top and 36.0 ps in the block, and on ``im_valid[4]`` in a trial on the routed
(pre-ECO) base 39.1 ps against 33.8 ps. The tolerance is set at 5 ps. Every input group
differed by less than 3.6 ps, and every output group by less than 0.8 ps.

Two effects are larger than that and are taken out of the comparison on purpose:

* **Derates.** The view's delay arcs come out without the 5% derates, and its setup and
  hold arcs with them, so the top must keep the derates of the SDC on the block's arcs. In
  the first trial, on a copy of the routed base (before the ECO), the top set the block's
  derate to 1.0. Clock to ``om_data[5]`` then read 507.8 ps at the top against 534.1 ps in
  the block (1.05 times as much), and the output groups came out 7.6 to 29.4 ps better
  than the block (``om`` out setup +29.415 ps). With the SDC's derates left in place the
  same group differed by -0.334 ps.
* **Clock reconvergence.** The block's own output slacks take credit for the part of the
  clock tree that the launching register shares with the budget's reference register. A
  top has no such common path, so the block is timed here with that credit off. The
  credit on the base (the larger of setup and hold), from a run of the block session with
  it on:

  ==============  ==========  ==========
  group           SS          FF
  ==============  ==========  ==========
  ``om`` out      25.0 ps     9.4 ps
  ``im`` out      17.4 ps     9.4 ps
  ``scan`` out    8.4 ps      6.0 ps
  ``reg`` out     2.5 ps      1.8 ps
  inputs          0           0
  ==============  ==========  ==========

  A top that reads this view therefore sees the output groups up to 25 ps below the
  block's own slack with that credit at SS, on the safe side.

The view's clock-tree-path arcs give ``clk_core`` 255.2 ps (minimum) and 304.0 ps
(maximum) at SS and zero input slew, a few ps below the reference register's 262.1 and 308.0 ps, so the top
takes the reference arrival from the block session rather than from the view.

Bad inputs
----------

Each check was run once on a copy of the base's hand-off folder with one view damaged by
hand, through ``make readback BUILD=$SCRATCH FLOW_HANDOFF=$BAD/CASE/handoff``. Each copy
links the good views and holds the damaged one as a file of its own. The damage to the
Liberty, LEF, SDC and GDS views was made with short scripts, for example:

::

   grep -v -E '^set_(input|output)_delay .*get_ports \{reg_' $GOOD/yapok_fe.func.slow.sdc \
     > $BAD/no_paths/handoff/yapok_fe.func.slow.sdc
   awk '/^  PIN im_data\[5\]$/{p=1} p && /^ +RECT /{$2=$2; $3=sprintf("%.3f",$3+0.048);
     $5=sprintf("%.3f",$5+0.048); $0="        "$0; p=0} {print}' $GOOD/yapok_fe.lef > $BAD/lef_pin/handoff/yapok_fe.lef
   head -c 1048576 $GOOD/yapok_fe.gds > $BAD/gds_cut/handoff/yapok_fe.gds

The Liberty tables were scaled by a Python loop over the pin's ``setup_rising`` groups, and
the GDS label and die box were edited with KLayout's Python module. Every run exited
non-zero (make exit 2), and the checks that the damage did not reach passed.

Setup tables of ``im_data[1179]`` in the slow functional Liberty scaled by 1.5:

::

     im   in  clk_core setup block    98.343 im_data[1179]   top    27.410 im_data[1179]   difference -70.932 ps
   FAIL yapok_fe slow im_*: in clk_core setup differs by -70.932 ps

The resolved slow SDC without the input and output delays of the register port:

::

   FAIL yapok_fe slow reg_*: no constrained path at the block or at the top

No functional Liberty view of the fast corner:

::

   FAIL yapok_fe fast: $BAD/missing/handoff/yapok_fe.func.fast.lib is missing or empty

Pin ``im_data[5]`` moved 48 nm north in the LEF abstract:

::

   FAIL LEF pin shapes in the GDS: 2769 of 2770 found, missing im_data[5] M4 (0.000, 2.448, 0.084, 2.472)
   FAIL GDS pin shapes in the LEF: 2769 of 2770 found, not in the LEF im_data[5] M4 (0.000, 2.400, 0.084, 2.424)
   FAIL labels of LEF pins: 2738 of 2739 pins labelled, no label on im_data[5]
   FAIL GDS labels on their pins: 2738 of 2739 labels on a shape of their pin, off their pin im_data[5] on M4 at (0.042, 2.412)

The label of ``om_credit[3]`` removed from the GDS:

::

   FAIL labels of LEF pins: 2738 of 2739 pins labelled, no label on om_credit[3]

The die area box of the GDS made 1 um narrower:

::

   FAIL outline: GDS die (0.000, 0.000, 180.818, 227.340), LEF size 181.818 x 227.340 um

The GDS cut off after its first MiB:

::

   FAIL read: $BAD/gds_cut/handoff/yapok_fe.gds: Unexpected end-of-file (position=1048544, record number=82687, cell=AND5x1_ASAP7_75t_L) ...

``flow/write_manifest.py``, given a folder in which ``yapok_fe.v`` is empty (exit 1):

::

   manifest: view $BAD/manifest_empty/handoff/yapok_fe.v is missing or empty

Not checked
-----------

* The scan-shift views are written and their pin lists are compared with the abstract,
  but no top was timed with them.
* Only the worst slack of each group is compared, so a wrong arc on a port that is not the
  worst of its group goes unseen. The resets and clock ports are in no group.
* The netlist view, the SPEF (read only by the block session) and the manifest's hashes are
  not read back, and the pin order file is compared only by ``make compare-pins``.
* The hand-off and read-back were not run into ``build/flow/NAME/handoff``, and
  ``make signoff`` does not run the read-back yet.
