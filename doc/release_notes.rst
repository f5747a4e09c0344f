Release notes
=============

Release 1.2
-----------

Release 1.2 adds a 1 GHz speed grade of the final revision, ``yapok_fe_crc_1ghz``, as a
drop-in for release 1.1. It has release 1.1's function (CRC-8 preset 0xFF) and bench, and
is laid out anew from its own netlist on the committed floorplan, with route 12's outline,
pins, pin order, SRAM places and orientations and power grid. Releases 1.0 and 1.1 are
unchanged, and ``make`` still rebuilds routes 11 and 12 and the preset ECO with their
released DEFs. The grade's record run at commit 1b049a5 and its release run on a build from
an empty folder ended SIGNOFF PASS (``runs/grade-1ghz.rst``).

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
                             equal route 12's
===========================  ======================================================================

Changes since release 1.1:

* The 1 GHz grade (``runs/grade-1ghz.rst``). Release 1.1's layout missed 1 ns by 26 ps at
  SS on the arbiter's and the CRC check's gate-bound paths. A netlist and layout built
  against the grade's own constraints closed it at the first attempt, with no RTL change
  and no new timing exception. The grade's clock tree has clusters of 20 sinks, where the
  released flow has 24, since one leaf of 24 broke sign-off's clock-pin slew at TT by
  1.5 ps.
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
* Tag ``v1.1`` names release 1.1's commit again (92356c9). It had been moved to a later
  commit that only added records.
* CI adds the grade's lock, design and bench checks, and places it with its floorplan check
  and early sign-off.

Release 1.1
-----------

Release 1.1 changes the final revision only: its CRC-8 register is preset to 0xFF, so a
cell of zeros fails the check. Release run 2 built it from an empty build folder at commit
87fb5fd and signed off all three configurations with the release bars: SIGNOFF PASS each
(``runs/signoff-release2.rst``). The base revision is release 1.0's, unchanged. The final
revision's new layout is an ECO on route 12 and not a new route, and release 1.0's RTL,
scripts and routes 11 and 12 are still what ``make`` builds.

===========================  ======================================================================
item                         ``yapok_fe_crc`` release 1.1
===========================  ======================================================================
RTL, model and bench         release 1.0's with ``eco/crc_preset/*.patch`` applied, in the copy
                             that ``make crc-preset-src`` writes to ``build/crc_preset``
layout                       route 12 with the ECO of ``eco/crc_preset/layout.tcl``
                             (``make crc-preset``): 60 XOR2 cells, 154 nets routed again
sign-off                     ``signoff/yapok_fe_crc_preset.toml``, the final revision's locked
                             limits, with ``[frozen]`` holding pins, pin order, outline, clock
                             tree and placement to route 12, and the ECO's cell and net goals
hand-off views               ``make handoff-preset``, ``make readback-preset``; LEF and pin order
                             equal route 12's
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

Release 1.0 is the commit that adds these notes, with layouts built at commit ac43c08. Both revisions share one outline, pin order, SRAM places
and power grid, so a chip reserves one site and takes either revision into it.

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
sign-off result              SIGNOFF PASS, release run 1                     SIGNOFF PASS, release run 1
hand-off views               ``make handoff``, ``make readback``             ``make handoff-crc``, ``make readback-crc``
===========================  ==============================================  ==============================================

Changes since the sign-off of routes 9 and 10:

* ``CELLS_PER_LINK`` is 26, for slot-use margin over 93% (``runs/model-slot-use.rst``).
* The floorplan is a committed input, and neither revision derives it from its netlist
  (``runs/floorplan-frozen.rst``).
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
