Release notes
=============

Release 1.5
-----------

Release 1.5 mends ``om_data`` in the first cycle of a core reset. Up to release 1.4 the
crossbar's selects cleared at the same edge as ``om_valid``, so the unreset ``om_data``
registers held one more beat while ``om_valid`` was already low. The shared RTL now masks
the selects with the core reset. Both delivered revisions are laid out anew on the committed
floorplan (outline, pins, pin order, SRAM places and power grid unchanged):

* ``yapok_fe``, the base revision, through its own flow.
* ``yapok_fe_crc_pass``, the final revision with release 1.4's function (``CRC_PASS``, the
  CRC preset 0xFF, spare cells and revision code 1), built from the patches of releases 1.1,
  1.3 and 1.4 in the copy ``build/crc_pass`` and laid out with release 1.3's settings.
  ``CRC_PASS`` is now an ordinary scan register, and all 65 spare groups are free.

``ID`` reads as in release 1.4 (0x59461A00 and 0x59461A03). The bench stays as locked, and
release 1.5's bench patch (``eco/om_reset/3-bench.patch``) checks ``om_data`` in every cycle
of a core reset and pulls the reset in each beat of the leaving cells. On release 1.4's RTL
its ``core_reset`` run fails in both revisions, and with the mend it passes.

=========================  ===============================  ===============================
item                       ``yapok_fe``                     ``yapok_fe_crc_pass``
=========================  ===============================  ===============================
RTL, model and bench       ``rtl/``, bench in               ``build/crc_pass``: releases
                           ``build/base_bench``             1.1, 1.3 and 1.4 and release
                                                            1.5's bench patch
layout                     ``make eco``                     ``make eco-pass``
sign-off                   ``signoff/yapok_fe.toml``        ``signoff/yapok_fe_crc_pass.toml``
setup, SS                  +0.138 ns                        +0.095 ns
hold, FF                   +0.010 ns                        +0.013 ns
workload power, TT         81.57 mW                         84.12 mW (goal 83.9 mW: missed)
IR drop, VDD and VSS       0.88% and 0.95%                  0.98% and 0.90%
cells, utilization         73,070, 44.26%                   78,507, 47.42%
hand-off                   ``make handoff readback``        ``make handoff-pass readback-pass``
=========================  ===============================  ===============================

The base's record run, started at commit 428f185, passed every check but one of its own
faults, whose damage no longer took placement under the floorplan band. The fault was
mended (commit ecc9836), and ``signoff run signoff/yapok_fe.toml --release`` at ecc9836 ended
SIGNOFF PASS (30 checks, faults 18 of 18, record 18 of 18) with the record run's figures. The
final revision's record run passed every check but the goal ``power_mw``: 84.119 mW against
release 1.1's 83.9 mW, listed in ``signoff/pending``. With the row listed, a full run at
commit 2a7e163 ended SIGNOFF OPEN (30 checks passed, faults 6 of 6, record 18 of 18), so the
final revision is not signed off. A clean clone of commit 428f185 rebuilt the base's DEF with the same hash.

The layouts of route 12, the preset ECO, the grade and releases 1.3 and 1.4 leave the build
and CI. Their scripts, patches and configurations stay in the tree and are built at tag
``v1.4`` (commit 624103c).

Release 1.4
-----------

Release 1.4 adds ``yapok_fe_crc_rev1``, metal revision 1 of release 1.3. A register bit,
``CRC_PASS`` (``LINK_ENABLE`` bit 16, reset 0), lets software take cells whose CRC fails as
good, so that the final revision also carries cells from line cards that do not yet append
the cell trailer, while ``IN_CRC_ERRORS`` still counts them. ``ID`` reads 0x59461A03
(revision code 1). The change is made in metal alone on release 1.3's routed database with
its spare cells: no cell is added, moved, removed or resized, and the base-layer masks,
abstract and pin order are release 1.3's. Releases 1.0 to 1.3 are unchanged, and ``make``
still rebuilds routes 11 and 12, the preset ECO, the 1 GHz grade and release 1.3 with their
released DEFs (by hash). ``doc/integration.rst`` has the chip team's notes on the change.

.. image:: images/yapok_fe_crc_rev1_eco.png
   :width: 320px
   :alt: yapok_fe_crc_rev1: the nets that the change routed again, in green, over release 1.3's placed cells and SRAM columns

The nets that release 1.4 routed again, drawn by ``make picture-rev1`` from its ``rev1.def``
over the placed cells, with every other wire hidden.

===========================  ======================================================================
item                         ``yapok_fe_crc_rev1`` release 1.4
===========================  ======================================================================
targets                      every limit of the final revision (the locked
                             ``signoff/yapok_fe_crc.limits.toml``), metal only on release 1.3's
                             base layers, at most 180 nets routed again (twice the
                             specification's estimate), workload power at most 83.9 mW
RTL, model and bench         release 1.3's with ``eco/rev1/1-rtl.patch``, ``2-model.patch`` and
                             ``3-bench.patch``, in the patched copy under ``build/crc_rev1``
netlist                      the copy's own synthesis (``make crc-rev1-synth``), which the
                             edited netlist is proved against
layout                       ``eco/rev1/layout.tcl`` on release 1.3's ``eco.odb``: edit points by
                             query, spares from release 1.3's hand-off listing, 41 spares and
                             85 nets routed again, new wires on M2 to M4 (``make crc-rev1``)
sign-off                     ``signoff/yapok_fe_crc_rev1.toml``, with ``[frozen]`` holding base
                             layers, clock tree, pins, pin order and outline to release 1.3,
                             the ECO goals and four faults
hand-off views               ``make handoff-rev1`` (with the spare listing, used and free),
                             ``make readback-rev1``; LEF and pin order compared with route 12's
===========================  ======================================================================

Release 1.4's record run, started at commit 763ec88, ended SIGNOFF PASS (30 checks, faults 4
of 4, goals 12 of 12: power 83.881 of 83.9 mW, no cell added, moved, removed or resized, 85
nets routed again of at most 180). A fresh clone of commit ad3e7d5 with an empty build folder
rebuilt routes 11 and 12, the preset ECO, the grade and release 1.3 with their released DEFs
and, moved to 763ec88, release 1.4 with the DEF of its record run (``runs/release-1.4.rst``).
On that build, moved to commit 25ba3f6 (records and documents only, nothing rebuilt),
``signoff run signoff/yapok_fe_crc_rev1.toml --release`` ended SIGNOFF PASS (31 checks, faults 4 of 4, record 18 of 18, setup +0.047 ns, hold +0.012 ns, power 83.881 mW). The released
configurations were not signed off again, since none of their sign-off inputs moved. Release
1.3's spare check and the script of its spare fault did change, so its faults alone were run
again: 4 of 4 caught. ``signoff/pending`` is empty.

Changes since release 1.3:

* ``CRC_PASS`` and revision code 1, as RTL, model and bench patches, and the ECO stage with
  its own checks on the routed netlist, the slack table before and after
  (``make paths-rev1``), the mask compare (``make masks-rev1``) and the picture.
* The spare check takes the names of the used spares, and the hand-off listing marks each
  spare used or free. The fault that uses a spare output takes a free group.
* The flow's clock report extracts the routed wires of the ``rev1`` stage too.
* Release 1.3's records: the wire length by net class (``flow/wire_by_class.py``), the
  repeat of run C and where runs C and D part.
* The design review has rows R21 to R30 for the change, from a one-reviewer review.

Release 1.3
-----------

Release 1.3 adds ``yapok_fe_crc_spares``, the final revision with release 1.1's function
(CRC-8 preset 0xFF) made ready for changes in metal alone before the chip's base layers are
frozen. Spare cells are spread through its logic, and bits 7:1 of ``ID`` become a metal
revision code on tie-cell pairs, 0 in this base layout, so ``ID`` still reads 0x59461A01. It
is laid out anew from its own netlist as a drop-in for release 1.1, with route 12's outline,
pins, pin order, SRAM places and orientations and power grid, and it stays at or under route
12's 47.80%: the spares are paid for by fewer hold cells. Releases 1.0, 1.1 and 1.2 are
unchanged, and ``make`` still rebuilds routes 11 and 12, the preset ECO and the 1 GHz grade
with their released DEFs (by hash). ``doc/integration.rst`` has the chip team's notes on the
spares and on metal-only changes.

.. image:: images/yapok_fe_crc_spares_routed.png
   :width: 240px
   :alt: yapok_fe_crc_spares routed: route 12's SRAM columns and grid, with its own placement and routing

The routed layout of release 1.3, drawn by ``make picture-spares`` from its ``eco.def`` and
scaled down.

===========================  ======================================================================
item                         ``yapok_fe_crc_spares`` release 1.3
===========================  ======================================================================
targets                      the final revision's locked limits, utilization at most 47.80% with
                             the spares in (``make targets-spares``), workload power at most
                             release 1.1's 83.9 mW (a goal of the configuration), release 1.1's
                             bench unchanged
RTL, model and bench         release 1.1's with ``eco/spares/1-rtl.patch`` (``fe_revision``), in
                             the patched copy under ``build/crc_spares``
netlist                      synthesised in the copy (``make synth-spares``), revision cells kept
layout                       the released flow and floorplan with the variant's settings
                             (``flow/settings_spares.tcl``, ``flow/settings_route_spares.tcl``):
                             spare groups, chains restitched by clock leaf, port hold steps,
                             SRAMs two tree levels ahead, clusters of 20 sinks
sign-off                     ``signoff/yapok_fe_crc_spares.toml``, with ``[frozen]`` holding pins,
                             pin order and outline to route 12, and four faults
hand-off views               ``make handoff-spares`` (with the spare listing), ``make
                             readback-spares``; LEF and pin order compared with route 12's
===========================  ======================================================================

Release 1.3's record run, started at commit 012fc33, ended SIGNOFF PASS (30 checks, faults 4
of 4, power goal 83.87 of 83.9 mW). A fresh clone of commit 012fc33 with an empty build folder
rebuilt routes 11 and 12, the preset ECO and the grade with their released DEFs, and release
1.3 with the DEF of its record run (``runs/release-1.3.rst``). On that build, moved to commit
750410a (records and documents only, nothing rebuilt), ``signoff run
signoff/yapok_fe_crc_spares.toml --release`` ended SIGNOFF PASS (release run 3: 31 checks,
faults 4 of 4, record 18 of 18, setup +0.063 ns, hold +0.012 ns, power 83.872 mW). Two
earlier release runs left no verdict: the first was killed by the machine's memory limit
after 21 passed checks, and the second was stopped by the end of a session after 18. The
released configurations were not signed off again, since
none of their sign-off inputs moved: their netlists and DEFs are the released ones by hash,
and their configurations, limits, constraints, RTL and bench are unchanged. Scripts that
their faults call did change (the floorplan and targets checks, the simulator's make include,
the patched-copy recipe), so their faults alone were run again on that build: 17 of 17 for
the base, 15 of 15 for the final revision, 2 of 2 for the preset ECO and 4 of 4 for the
grade, all caught. ``signoff/pending`` is empty.

Changes since release 1.2:

* Hold cells of route 12 counted by endpoint class (``make hold-buffers``,
  ``runs/hold-buffers.rst``), and three of their causes reduced in the spares variant
  (``runs/spares-recovery.rst``).
* Spare cells and revision pairs for a variant (``flow/spare_cells.tcl``), the spare check and
  listing (``flow/check_spares.tcl``, ``make check-spares``), with a fault that uses a spare
  output.
* The metal revision code: RTL patch, tie-cell models for the simulator, synthesis keeps
  instantiated tie cells (the released netlists are unchanged by hash), and the interface
  note's ``ID`` table of every release.
* A variant's settings files are optional (``FLOW_VARIANT``, ``FLOW_GRADE`` for the grade), so
  the grade's empty ``flow/settings_1ghz.tcl`` is gone.
* The flow's clock report times register clock pins at TT with the platform's TT views and
  its own extraction, against sign-off's limit, in place of the hand-run 76 ps at SS.
* The README is short, and the release narratives are here.
* The design review has rows R16 to R20 for the change, from a one-reviewer review.

Release 1.2
-----------

Release 1.2 is commit fcb918f (tag ``v1.2``). It adds a 1 GHz speed grade of the final
revision, ``yapok_fe_crc_1ghz``, for the chip's faster grade, which runs every block at
1 GHz. The grade is a drop-in for release 1.1. It has release 1.1's function (CRC-8 preset
0xFF), RTL and bench, and is laid out anew from its own netlist on the committed floorplan,
with route 12's outline, pins, pin order, SRAM places and orientations and power grid.
Releases 1.0 and 1.1 are unchanged, and ``make`` still rebuilds routes 11 and 12 and the
preset ECO with their released DEFs (by hash). ``doc/integration.rst`` has the chip team's
notes on the grade.

.. image:: images/yapok_fe_crc_1ghz_routed.png
   :width: 240px
   :alt: yapok_fe_crc_1ghz routed: the same SRAM columns and grid as route 12, with the grade's own placement and routing

The routed grade (the layout of record run 2, commit 1b049a5), drawn by ``make
picture-1ghz`` from its ``eco.def`` and scaled down.

===========================  ======================================================================
item                         ``yapok_fe_crc_1ghz`` release 1.2
===========================  ======================================================================
targets                      the specification's section on the 1 GHz grade and the locked
                             ``signoff/yapok_fe_crc_1ghz.limits.toml``: ``clk_core`` 1.000 ns,
                             link budgets at each side's 900 MHz share, SRAMs at 3.34 mW
RTL, model and bench         release 1.1's (the patched copy under ``build/crc_preset``)
constraints                  ``constraints/yapok_fe.func_1ghz.sdc``, ``yapok_fe.shift_1ghz.sdc``
                             and ``yapok_fe_1ghz.common.sdc``
netlist                      synthesised against the grade's constraints (``make synth-1ghz``)
layout                       the released flow and floorplan with the grade's settings files
                             (``make eco-1ghz``), which set clock clusters of 20 sinks
sign-off                     ``signoff/yapok_fe_crc_1ghz.toml``, with ``[frozen]`` holding pins,
                             pin order and outline to route 12
hand-off views               ``make handoff-1ghz``, ``make readback-1ghz``; LEF and pin order
                             byte for byte route 12's
===========================  ======================================================================

Record run 2 at commit 1b049a5 ended SIGNOFF PASS, and every figure of the grade comes from
it or from release run 3 (``runs/grade-1ghz.rst``). Release run 3 built everything from a
fresh clone of 1b049a5 with an empty build folder. Routes 11 and 12 and the preset ECO came
out with their released DEFs (by hash), the grade with the DEF of its record run, and the
grade's own checks passed. Its release run passed 30 checks and failed ``record``, because
the row that record run 2 wrote was committed after 1b049a5. The same build folder was then
moved to commit b44805e, which adds that row, records and a log excerpt and no input of
synthesis, layout or sign-off. Make rebuilt nothing, and ``signoff run
signoff/yapok_fe_crc_1ghz.toml --release`` ended SIGNOFF PASS (31 checks, faults 4 of 4,
record 18 of 18). The grade's hand-off views were written and read back.

The three released configurations were not signed off again, since none of their sign-off
inputs moved. Their netlists and DEFs are the released ones by hash, and their
configurations, limits, constraints, RTL and bench are unchanged. Of the scripts that their
faults call, only the floorplan check changed, and for them only in how it names the final
revision (by prefix, so that the grade gets the same 44.41% top). ``signoff/pending`` is
empty.

Changes since release 1.1:

* The 1 GHz grade. Release 1.1's layout missed 1 ns by 26 ps at SS on the arbiter's and
  the CRC check's gate-bound paths. A netlist and layout built against the grade's own
  constraints closed it at the first attempt, with more LVT and SLVT on those paths, no RTL
  change and no new timing exception. The grade's clock tree has clusters of 20 sinks,
  where the released flow has 24, since in the first record run one leaf of 24 broke
  sign-off's clock-pin slew at TT by 1.5 ps.
* Speed grades in the flow: ``FLOW_GRADE`` reads ``flow/settings_GRADE.tcl`` and
  ``flow/settings_route_GRADE.tcl`` after the released settings. Synthesis takes the mode
  file (``-sdc``) and mapping aim (``-aim``) as options. The released netlists and routes
  came out the same by hash.
* ``flow/report_paths.tcl`` groups failing paths by class, and
  ``flow/report_thresholds.py`` counts threshold flavours by kind of cell and by unit.
* ``tests/model/check_crc.py`` checks each release's model CRC-8 against the interface
  note's check values (``make model-crc``, in ``make test``). Run against the other
  release's values it fails on all four.
* The floorplan check's band fault is planted in the grade's configuration as well.
* Tag ``v1.1`` names release 1.1's commit again. It had been moved to a later commit that
  only added records.
* CI adds the grade's lock, design and bench checks, and places it with its floorplan check
  and early sign-off.

Release 1.1
-----------

Release 1.1 is commit 92356c9 (tag ``v1.1``). It changes the final revision only, whose
CRC-8 register is preset to 0xFF before byte 0, so a cell of zeros from a link stuck low
fails the check. The base revision is release 1.0's, unchanged. Route 12 is the database
the chip team holds, so the final revision's new layout is an ECO on route 12 and not a new
route, and release 1.0's RTL, scripts and routes 11 and 12 are still what ``make`` builds.

Release run 2 (``runs/signoff-release2.rst``) built release 1.1 from a fresh clone of commit
87fb5fd with an empty build folder, in one ``make signoff SIGNOFF_FLAGS="--release -j 12"``.
Routes 11 and 12 came out with release 1.0's DEFs, followed by the ECO, the own checks and
the three sign-off runs one after another with the release bars. All three ended SIGNOFF
PASS, ``yapok_fe`` with 30 checks, ``yapok_fe_crc`` with 31 and ``yapok_fe_crc_preset`` with
31, and every fault was caught (17, 15 and 2). The hand-off views of all three were written
and read back, and ``signoff/pending`` is empty. The ECO's figures in the README name
release run 2 and come from that commit, and the ECO's own record run (commit 26dbf5e) gave
the same figures. The commits after 87fb5fd change records, documents and the flow's report
scripts (which now read their extraction back), not the layouts or any sign-off input.

===========================  ======================================================================
item                         ``yapok_fe_crc`` release 1.1
===========================  ======================================================================
RTL, model and bench         release 1.0's with ``eco/crc_preset/*.patch`` applied, in the copy
                             that ``make crc-preset-src`` writes to ``build/crc_preset``
layout                       route 12 with the ECO of ``eco/crc_preset/layout.tcl``
                             (``make crc-preset``): 60 XOR2 cells in free sites, six in each
                             link's CRC unit, 154 nets routed again, nothing moved or removed
                             and no flop added
sign-off                     ``signoff/yapok_fe_crc_preset.toml``, the final revision's locked
                             limits, with ``[frozen]`` holding pins, pin order, outline, clock
                             tree and placement to route 12, and the ECO's cell and net goals;
                             the hand edit is proved against the patched RTL's netlist
hand-off views               ``make handoff-preset``, ``make readback-preset``; LEF and pin order
                             byte for byte route 12's
===========================  ======================================================================

Changes since release 1.0:

* CRC-8 preset 0xFF in the final revision (interface note, cell format), as an ECO on route
  12 (``runs/crc-preset-eco.rst``). The bench has directed cases that tell the two presets
  apart, in its ``registers`` run.
* The floorplan check holds a placed layout to the utilization band whenever the committed
  outline is used, with its own top for the final revision, and sign-off plants a placed
  DEF under the band as a base fault.
* The hold column of the table of runs reads FF throughout, and
  ``runs/hold-correlation.rst`` explains why the flow's fast corner reads a few picoseconds
  negative where sign-off passes.
* Sign-off's DRC was run on four further draws of windows on route 11 and on the ECO layout
  (``runs/drc-seeds.rst``).
* ``make signoff`` builds and signs off the ECO after the two revisions, and CI runs the
  patched copy's lock, design and bench checks.

Release 1.0
-----------

Release 1.0 is the commit that adds these notes (a07745e, tag ``v1.0``). Both revisions
share one outline, pin order, SRAM places and power grid, so a chip reserves one site and
takes either revision into it. They are laid out on one committed floorplan as routes 11
(base, 44.31%) and 12 (final revision, 47.80%), built from an empty build folder at commit
ac43c08 (``runs/route-11-12.rst``). Release run 1 judged them with the release bars
(``signoff run --release``) at commits 3bbd223 (base) and d970ead (final revision), whose
layout inputs are those of ac43c08, and every sign-off figure of release 1.0 comes from it
(``runs/signoff-release1.rst``). ``signoff/pending`` is empty.

The release holds the sources, scripts, sign-off configurations and the records in
``runs/``. The views that a chip team takes (GDS, LEF, netlist, SPEF, Liberty and resolved
SDC for each mode and corner, pin order, manifest) are not committed. ``make signoff``
writes them into ``build/flow/NAME/handoff/`` and reads them back. ``doc/integration.rst``
has the notes for placing, connecting, timing, testing and programming the block.

What each revision holds:

===========================  ==============================================  ==============================================
item                         ``yapok_fe``                                    ``yapok_fe_crc``
===========================  ==============================================  ==============================================
RTL                          ``rtl/``, ``design.json``                       ``rtl/`` with ``YAPOK_FE_CRC``,
                                                                             ``designs/yapok_fe_crc.json``
``CELLS_PER_LINK``           26                                              26
``ID`` register              ``0x59461a00``                                  ``0x59461a01``
constraints                  ``constraints/*.sdc`` (two modes)               the same files
floorplan                    ``flow/floorplan_frozen.tcl``                   the same file
layout                       route 11                                        route 12
sign-off                     ``signoff/yapok_fe.toml``                       ``signoff/yapok_fe_crc.toml``, whose
                                                                             ``[frozen]`` table holds outline, pins and
                                                                             pin order to the base
sign-off result              SIGNOFF PASS, 30 checks, release run 1          SIGNOFF PASS, 31 checks, release run 1
hand-off views               ``make handoff``, ``make readback``             ``make handoff-crc``, ``make readback-crc``
===========================  ==============================================  ==============================================

Changes since the sign-off of routes 9 and 10:

* The RTL was frozen at commit 960fd4c, and one change has been made since.
  ``CELLS_PER_LINK`` went from 24 to 26 (commit 769d766), because the bench's slot use fell
  below 93% on six of twenty seeds at 24 (``runs/model-slot-use.rst``).
* The floorplan of the frozen netlist is a committed input, ``flow/floorplan_frozen.tcl``
  (die 181.818 x 227.340 um, core 177.498 x 223.020 um, region boxes and SRAM places), which
  both revisions read and neither derives from its netlist (``runs/floorplan-frozen.rst``).
* Placement swells cells where the router's estimate passes 0.9 of capacity, at a target
  density of 0.52. Clock-tree leaves drive at most 24 sinks, and the SRAMs are clocked one
  tree level ahead of the registers (``runs/route-11-12.rst``).
* The final revision's sign-off judges its outline, pins and pin order against the base's
  routed layout.
* Sign-off plants the design review cases and the project's own checks as faults in every
  full run (``runs/verification.rst``).
* ``rst_reg_n`` must be held low for at least three ``clk_reg`` cycles (interface note).
* The hand-off writes scan-shift views and a manifest, and reads the views back as a top
  level would (``runs/handoff-readback.rst``).

Open at this release, as the README lists them with their figures:

* global-route overflow of 9 and 6 gcell edges, one track each, at SRAM pin edges
* slot-use margin of the bench's 3,000-slot window at 26 buffers
* the base's utilization 0.19 points under 44.5%
* the surviving mutant ``fe_regs.sv:78``, equivalent within the interface
* the parts of the hand-off that no top-level run reads back
