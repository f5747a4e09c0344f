Release notes
=============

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
