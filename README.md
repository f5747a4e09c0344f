# yapok-fe

yapok-fe is the central-stage switch element of one plane of a Clos router fabric. Ten
input-module links bring 64-byte cells in at the west edge, each link buffers its cells in
its own 64x256 SRAM under ten virtual output queues, a two-iteration request-grant-accept
arbiter matches inputs to outputs once every four-cycle slot, and a 10x10, 128-bit
crossbar drains the matched cells to ten output-module links at the east edge. It is one
flat block in ASAP7 at 900 MHz with ten `fakeram7_64x256` macros, in two revisions:
`yapok_fe` and `yapok_fe_crc`, which adds a CRC-8 check on every arriving cell. Release 1.1
presets that check to all ones, as an ECO on the final revision's routed layout, and release
1.2 adds a 1 GHz grade of the final revision that drops into release 1.1's site.

<img src="doc/images/yapok_fe_routed.png" width="240" alt="yapok_fe routed: SRAM columns of 4, 3 and 3 in the west two thirds, the crossbar and transmitters in the east">

The routed base (route 11), drawn by `make readme-picture` from `eco.def` and scaled down.

## Release 1.2

**Release 1.2 adds the 1 GHz grade of the final revision, `yapok_fe_crc_1ghz`; releases
1.0 and 1.1 are unchanged.** The faster grade of the fabric-element chip runs every block at
1 GHz (specification, 1 GHz speed grade). The grade has release 1.1's function (CRC-8
preset 0xFF), RTL and bench, synthesised against its own constraints
(`constraints/yapok_fe.func_1ghz.sdc`, link budgets at each side's 900 MHz share of the
cycle) and laid out anew on the committed floorplan by `make eco-1ghz`. It is a drop-in
for release 1.1: its LEF and pin order are byte for byte route 12's, and its SRAM places,
orientations and power grid equal route 12's. `make` still rebuilds routes 11 and 12 and
the preset ECO with their released DEFs (by hash).

<img src="doc/images/yapok_fe_crc_1ghz_routed.png" width="240" alt="yapok_fe_crc_1ghz routed: the same SRAM columns and grid as route 12, with the grade's own placement and routing">

The routed grade, drawn by `make picture-1ghz` from its `eco.def` and scaled down.

Release 1.1's layout missed 1 ns by 26 ps at SS on the arbiter's and the CRC check's
gate-bound paths. A netlist and layout built against the grade's own constraints closed
timing at the first attempt, with more LVT and SLVT on those paths and no RTL change or new
timing exception. Its first record run then failed sign-off's clock-pin slew at TT by
1.5 ps on one leaf, which clock clusters of 20 sinks cured (`runs/grade-1ghz.rst`).
`signoff/yapok_fe_crc_1ghz.toml` judges the grade with its locked limits and keeps route
12's pins, pin order and outline under `[frozen]`.

Release run 3 (`runs/grade-1ghz.rst`) built everything from a fresh clone of commit 1b049a5
with an empty build folder: routes 11 and 12 and the preset ECO came out with their released
DEFs (by hash), the grade with the DEF of its record run, and the grade's own checks
passed. Its release run passed 30 checks and failed `record`, since the row that record run
2 wrote was committed after 1b049a5. On the same build folder, moved to commit b44805e,
which adds that row, records and a log excerpt and no input of synthesis, layout or
sign-off, make rebuilt nothing and `signoff run signoff/yapok_fe_crc_1ghz.toml --release`
ended **SIGNOFF PASS** (31 checks, faults 4 of 4, record 18 of 18); the grade's hand-off
views were written and read back.
The three released configurations were not signed off again, since none of their sign-off
inputs moved: their netlists and DEFs are the released ones by hash, and their
configurations, limits, constraints, RTL and bench are unchanged. Of the scripts that their
faults call, only the floorplan check changed, and for them only in how it names the final
revision (by prefix, so that the grade gets the same 44.41% top). `signoff/pending` is
empty.

Release 1.2 is the commit that adds this section (tag `v1.2`); `doc/release_notes.rst`
lists what it holds and what changed since 1.1, and `doc/integration.rst` has the chip
team's notes on the grade. Tag `v1.1` names release 1.1's commit (92356c9) again.

## Release 1.1

**Release 1.1 is the ECO revision of `yapok_fe_crc`, with release 1.0's base unchanged.**
The final revision's CRC-8 register is preset to 0xFF before byte 0, so that a cell of
zeros from a link stuck low fails the check (interface note, cell format). Route 12 is the
database the chip team holds, so the change is an ECO on it (`make crc-preset`,
`eco/crc_preset/layout.tcl`): 60 XOR2 cells in free sites, six in each link's CRC unit,
154 nets routed again, nothing moved or removed, no flop added, and the LEF and pin order
byte for byte route 12's. The RTL, model and bench of release 1.1 are release 1.0's with
`eco/crc_preset/*.patch` applied in a copy under `build/crc_preset`, so `make` still
rebuilds routes 11 and 12 of release 1.0 unchanged. `signoff/yapok_fe_crc_preset.toml`
judges the ECO with the final revision's locked limits, proves the hand edit against the
patched RTL's netlist, and holds pins, pin order, outline, clock tree and placement to
route 12 (`runs/crc-preset-eco.rst`). Release 1.1 is the commit that adds this section
(tag `v1.1`); `doc/release_notes.rst` lists what it holds and what changed since 1.0.

Release run 2 (`runs/signoff-release2.rst`) built release 1.1 from a fresh clone of commit
87fb5fd with an empty build folder, in one `make signoff SIGNOFF_FLAGS="--release -j 12"`:
routes 11 and 12 came out with the same DEFs as release 1.0's, then the ECO, the own
checks, and the three sign-off runs one after another with the release bars. All three
ended **SIGNOFF PASS**: `yapok_fe` with 30 checks, `yapok_fe_crc` with 31 and
`yapok_fe_crc_preset` with 31, every fault caught (17, 15 and 2), and the hand-off views of
all three were written and read back. `signoff/pending` is empty. The ECO's figures below
name release run 2 and come from that commit; the ECO's own record run (commit 26dbf5e)
gave the same figures. The commits after 87fb5fd change records, documents and the flow's
report scripts (which now read their extraction back), not the layouts or any sign-off
input.

## Release 1.0

**Release 1.0 of both revisions.** Both revisions ended **SIGNOFF PASS** with the release
bars (`signoff run --release`), the base with 30 checks passed and the final revision with
31, and `signoff/pending` is empty. They are laid out on one committed floorplan as routes
11 (base, 44.31%) and 12 (final revision, 47.80%), built from an empty build folder at
commit ac43c08 (`runs/route-11-12.rst`). Release run 1 judged them at commits 3bbd223
(base) and d970ead (final revision), whose layout inputs are those of ac43c08, and every
sign-off figure below comes from it (`runs/signoff-release1.rst`).

Release 1.0 is the commit that adds this section. It holds, for each revision, the RTL,
constraints, layout scripts, sign-off configuration and the records in `runs/`. The views that a chip
team takes (GDS, LEF, netlist, SPEF, Liberty and resolved SDC for each mode and corner,
pin order, manifest) are not committed: `make signoff` writes them into
`build/flow/NAME/handoff/` and reads them back. `doc/integration.rst` has the notes for
placing, connecting, timing, testing and programming the block, and `doc/release_notes.rst`
lists what the release holds and what changed since the previous sign-off.

The RTL was frozen at commit 960fd4c. One change has been made since, with its reason:
`CELLS_PER_LINK` went from 24 to 26 (commit 769d766) because the bench's slot use fell
below 93% on six of twenty seeds at 24 (`runs/model-slot-use.rst`). The floorplan of the
frozen netlist is a committed input, `flow/floorplan_frozen.tcl` (die 181.818 x 227.340
um, core 177.498 x 223.020 um, region boxes and SRAM places), which both revisions read.

## Targets and results

Figures name the run that made them; runs are listed in `runs/table.rst`. Release run 1 is
`runs/signoff-release1.rst`, on routes 11 (base) and 12 (final revision), built from an
empty build folder at commit ac43c08. Release run 2 is `runs/signoff-release2.rst`, the
whole of release 1.1 from an empty build folder at commit 87fb5fd, which gave the same
figures for routes 11 and 12. The 1 GHz grade's figures come from its record run 2 at
commit 1b049a5 and release run 3 (`runs/grade-1ghz.rst`).

| target (specification) | measured | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps uncertainty | setup slack +0.126 ns (base) and +0.085 ns (final), func at SS; positive in both modes at SS, TT and FF. Release 1.1 ECO: +0.085 ns | release runs 1 and 2; ECO: release run 2 |
| hold at FF, 8 ps uncertainty | +0.010 ns (base) and +0.011 ns (final), positive in both modes at every corner. ECO: +0.011 ns | release runs 1 and 2; ECO: release run 2 |
| output slots carrying a cell, uniform full load: at least 93% | 93.72% in the bench (seed 1, both revisions); 93.27% to 93.90% on bench seeds 1 to 20; 93.60% in the model over sixteen seeds of 40,000 slots (lowest 93.49%) | release run 1, `runs/model-slot-use.rst` |
| latency, first beat in to first beat out: at most 24 cycles | 20 | release run 1, bench run `latency` |
| about 50,000 cells (54,000 with the CRC check) | 59,614 and 63,333 at synthesis with `CELLS_PER_LINK` = 26; 73,841 and 79,960 routed; 80,020 in the ECO | release run 1, `runs/route-11-12.rst`; `make crc-preset` |
| utilization 44.5% with the base netlist | 44.31% | route 11, `make targets` |
| at most 48% with the final drop | 47.80%; 47.84% in the ECO | route 12, `make targets-crc`; `make targets-preset` |
| outline 1.25 times taller than wide, fixed at RTL freeze | die 181.818 x 227.340 um (41,334.5 um2), 1.2504, from `flow/floorplan_frozen.tcl` | `make targets`, sign-off goals |
| one outline, pin order, SRAM places and grid in both revisions | sign-off's `[frozen]` check of route 12 against route 11: 0 changes in outline, pins and pin order; `make compare-revisions`: 10 SRAMs and 81,484 grid wires equal | release run 1, `make signoff` |
| SLVT at most 25% of cells | 3.78% (base), 3.68% (final) | `make targets`, `make targets-crc` |
| pins: links west and east on M4/M6, the rest south on M5/M7; signals M1 to M7 | 2,737 pins on their edges and layers; sign-off routing passes with M8 and M9 for power only | `make targets`, release run 1 |
| static IR drop at most 3% per rail, 3 mW a SRAM | 0.82% and 0.78% (base), 0.82% and 0.87% (final and ECO), VDD and VSS | release runs 1 and 2; ECO: release run 2 |
| DRC and LVS | pass in both revisions and the ECO; four further window draws of route 11 and of the ECO: no marker beyond the stock rules | release runs 1 and 2; ECO: release run 2; `runs/drc-seeds.rst` |
| clock-pin slew at TT at most 60 ps (ASAP7) | 54.2 ps (base), 54.9 ps (final and ECO) | release runs 1 and 2; ECO: release run 2 |
| clock insertion and skew (own report, SS and FF) | clk_core mean 307.8 and 193.6 ps (base), 273.2 and 171.5 ps (final and ECO); port registers within 16.4 and 15.1 ps of the mean at SS. Release 1.0's report had timed the tree without wires (184.9 and 163.4 ps at SS) | `clocks_eco.txt` of routes 11 and 12 and `clocks_preset.txt`, made again at commit 5f669e4 |
| power of the workload (the bench's uniform full load) | 81.9 mW (base), 83.8 mW (final), 83.9 mW (ECO) at TT | release runs 1 and 2; ECO: release run 2 |
| equivalence, gate-level simulation, mutants, coverage | pass; mutants 29 of 30 in each revision and in the ECO's patched RTL, 20 of 20 control mutants; 100% of lines, 99.3% of branches. The ECO's hand edit is proved against the patched RTL's netlist (14,804 registers) | release runs 1 and 2; ECO: release run 2 |
| faults planted by sign-off (review cases and own checks) | 17 of 17 (base, with the floorplan band) and 15 of 15 (final) caught: the RTL patches of the design review cases fail their bench runs, and damaged inputs make the own checks print their failure lines. ECO: 2 of 2, link 4's edit left out fails equivalence and release 1.0's RTL fails the bench | release run 2 |
| hand-off views read back as a top would | every port group within 2.2 ps at SS and FF (5 ps allowed); GDS and LEF agree in outline, 2,770 pin shapes and 2,739 labels; the ECO's LEF and pin order equal route 12's | `make readback`, `make readback-crc`, `make readback-preset` |
| ECO on route 12 (release 1.1): at most 120 cells added, none moved or removed, at most 1,000 nets rerouted | 60 added, 0 moved, 0 removed, 0 resized, 154 nets rerouted; outline, pins, pin order, clock tree and placement unchanged | ECO: release run 2, sign-off `[frozen]` and goals |
| 1 GHz grade (release 1.2): `clk_core` 1.000 ns at SS, 33 ps setup and 8 ps hold uncertainty | setup +0.071 ns (func, SS), +0.242 at TT, +0.298 at FF; hold +0.011 ns at FF; positive in both modes at every corner | grade record run 2, `runs/grade-1ghz.rst` |
| grade link budgets: `im_` 450 ps both ways, `om_` cells out 500 ps, credits in 400 ps | every port path met in sign-off; read-back within 2.1 ps at SS and FF | grade record run 2, `make readback-1ghz` |
| grade: at most 108,000 cells, SLVT at most 25%, utilization at most 48% | 63,277 at synthesis, 79,967 routed; SLVT 4.51%, LVT 5.17%; 47.83% | grade record run 2, `make targets-1ghz` |
| grade: drop-in for release 1.1 (outline, pins, pin order, SRAM places, grid) | sign-off `[frozen]` against route 12: outline, pins and pin order unchanged; `make compare-grade`: 10 SRAMs and 81,484 grid wires equal; LEF and pin order byte for byte route 12's | grade record run 2, `make readback-1ghz` |
| grade: IR drop at most 3% per rail, SRAMs at 3.34 mW; DRC, LVS, equivalence, scan | 0.94% (VDD) and 1.11% (VSS); DRC and LVS pass; equivalence and gate-level simulation pass; 16 chains shift | grade record run 2, `make scan-shift-1ghz` |
| grade: slot use at least 93%, latency at most 24 cycles (release 1.1's bench at 1.0 ns) | 93.44%, 20 cycles | grade record run 2 |
| grade: power of the workload, clock insertion | 92.2 mW at TT (leakage 1.355 mW); `clk_core` mean 342.1 ps at SS, skew 35.8 ps, clock-pin slew 58.5 ps at TT | grade record run 2 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `yapok_fe_pkg.sv` holds the sizes and `CELLS_PER_LINK` |
| `sim/` | behavioural models of the SRAM macro and the clock-gate cell for simulation |
| `designs/` | design descriptions of the final revision and of the 1 GHz grade (the base's is `design.json`) |
| `tb/` | the self-checking top-level testbench and its runs |
| `tests/` | bench cases generated by the reference model (`cases/`), the faults that sign-off plants (`cases/faults/`), the scan-shift and four-state benches |
| `model/` | the cycle-exact reference model, the slot-use study and two Murphi models |
| `constraints/` | SDC of the functional and scan-shift modes, at 900 MHz and for the 1 GHz grade (`*_1ghz.sdc`) |
| `flow/` | layout scripts by stage, the committed floorplan (`floorplan_frozen.tcl`), the pin plan (`pins.tcl`), the floorplan and revision checks, the hand-off views and their read-back, the 1 GHz grade's settings and targets (`settings_1ghz.tcl`, `settings_route_1ghz.tcl`, `grade_1ghz.mk`) |
| `signoff/` | sign-off configurations, the locked limits and `pending`, the list of open items |
| `doc/` | specification notes, interface note, integration notes, design review table, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | release 1.1's preset ECO: the patches of the RTL, model and bench, the patched copy's make include and design description, and the layout ECO script |
| `tools/` | everything that names a particular tool: make includes, the synthesis script, the equivalence job, log excerpts; `tools/README.rst` says which tool runs each step |

## Use

The project needs the machine's synthesis, place-and-route, simulation and equivalence
tools (named in `tools/README.rst`), OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and the sign-off command `signoff`, which it does not ship.
`build/` holds every product and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run` from a fresh clone with an empty build folder: 14 minutes on four threads at commit b44805e, beside a sign-off run): lint; the model's CRC-8 check; the sign-off tool's lock, design and bench checks of both revisions, of release 1.1's patched copy and of the 1 GHz grade, and the base revision's mutants and coverage; synthesis; the flow through placement of the base and of the grade; the placed-database check; equivalence of the placed netlist; the floorplan checks; the early sign-off of both revisions and of the grade |
| `make bench` | both revisions' testbench runs in the simulator |
| `make synth`, `make synth-crc` | synthesis of each revision |
| `make place`, `make eco` | the base through placement, or through routing and the ECO stage |
| `make place-crc`, `make eco-crc` | the same for the final revision, on the same committed floorplan |
| `make compare-revisions COMPARE_LAYOUT=eco` | SRAM places and orientations and the power grid of both revisions (sign-off compares outline, pins and pin order) |
| `make -f tools/sim.mk scan-shift`, `four-state` | the scan-shift and four-state benches |
| `make -f model/model.mk model`, `model-seeds` | the Murphi models, and the slot-use model over sixteen seeds (outside CI) |
| `make crc-preset` | release 1.1: route 12 brought up to date, the preset ECO on it (`build/flow/yapok_fe_crc_preset/preset.*`), its GDS, extraction, timing and clock reports |
| `make crc-preset-src`, `crc-preset-synth`, `crc-preset-bench` | the patched copy of the checkout in `build/crc_preset`, its synthesis and its bench runs |
| `make signoff SIGNOFF_FLAGS=...` | both revisions to GDS and the preset ECO on route 12, the project's own checks, the sign-off command on each of the three configurations in turn (`--record` or `--release` passed through), then the hand-off views and their read-back |
| `make signoff-preset` | the same for the preset ECO alone |
| `make eco-1ghz`, `place-1ghz`, `synth-1ghz` | release 1.2: the 1 GHz grade of the final revision, synthesised in the patched copy and laid out anew on the committed floorplan (`build/flow/yapok_fe_crc_1ghz/`) |
| `make signoff-1ghz SIGNOFF_FLAGS=...` | route 12 and its views brought up to date, the grade built, its own checks (floorplan, compare with route 12, targets, scan shift, four-state), its sign-off, hand-off views and read-back |
| `make compare-grade`, `targets-1ghz`, `handoff-1ghz`, `readback-1ghz` | the grade's SRAM places and grid against route 12's, its targets, its hand-off views, and their read-back with its LEF and pin order against route 12's |
| `make model-crc` | the model's CRC-8 of each release against the check values of the interface note |
| `make targets`, `make targets-crc`, `make targets-preset` | utilization, SLVT share, outline and pin edges against the specification |
| `make handoff`, `make handoff-crc`, `make handoff-preset` | hand-off views in `build/flow/NAME/handoff/`: LEF, GDS, netlist, pin order, SPEF for each corner, Liberty and resolved SDC for each mode (functional, scan shift) and corner, and a manifest with sizes, hashes, the commit and the source database |
| `make readback`, `make readback-crc`, `make readback-preset` | the views read back as a top level would: the Liberty view's boundary slacks against the routed block's, and the GDS against the LEF; for the ECO also its LEF and pin order against route 12's |
| `make hold-correlation` | the ECO stage's fast-corner hold in the flow's parasitic views against sign-off's FF run (`runs/hold-correlation.rst`) |
| `make readme-picture` | the layout picture above, from the routed base |

## Open items

`signoff/pending` holds every sign-off item that fails, with its figure and cause; it is
empty. The project's own open points:

* Global routing of routes 11 and 12 ends with 9 and 6 gcell edges one track over the
  adjusted capacity, all at SRAM pin edges, with no 2.3 um window over 100%; detailed
  routing is clean. The third attempt at the cause (placement) lowered the final
  revision's count from 16 and removed every window over 100%, but did not reach zero, and
  the base's count rose from 4 after the later clock-tree and SRAM-clock changes
  (`runs/route-11-12.rst`).
* Slot use: at 26 buffers, 2 of 100 model windows of the bench's 3,000 slots read under 93%
  (lowest 92.87%), though every one of twenty bench seeds passes and the long-run share is
  93.6%. 28 buffers would give more margin, but put the final revision at 48.09%, over its
  ceiling (`runs/model-slot-use.rst`).
* The base's utilization, 44.31%, is 0.19 points under the 44.5% at which the outline was
  frozen. The later SRAM clock lead removed hold cells, and the outline may not move.
* One mutant survives in each revision, `fe_regs.sv:78`. It changes an output only when
  `rst_reg_n` is low for less than about three core cycles, and the interface requires at
  least three `clk_reg` cycles, so it is equivalent within the interface
  (`runs/verification.rst`).
* The read-back does not time a top in scan-shift mode, leaves reset and clock ports out of
  its groups, and does not read the netlist or SPEF at a top (`runs/handoff-readback.rst`).
* SRAM timing, power and IR drop rest on the macro's typical-only view and the assumed 3 mW,
  so those figures are estimates.
* Release 1.1: the `ID` register reads the same as in release 1.0 (and in the 1 GHz grade),
  so software cannot tell the presets or grades apart by it. Equivalence of the ECO covers
  functional mode only; shift mode rests on the scan-shift bench on the ECO's netlist. The
  model's CRC-8 is now checked against the interface note's values by `make model-crc`,
  outside the bench, which builds its own cells.
* The floorplan check's top for the final revision (44.41%) is met by route 12's placement
  with 0.03 points to spare and by the grade's with 0.12. Its band fault is planted in the
  base's and the grade's configurations, not in `yapok_fe_crc`'s, whose sign-off inputs we
  left as released (the check was seen failing on that revision's DEF by hand).
* The 1 GHz grade's worst register clock pin reads 58.6 ps at TT against sign-off's 60 ps,
  by our own timing with sign-off's TT extraction. The flow times only SS and FF, and
  `flow/report_clock_slew.tcl` holds the pins to 76 ps at SS as a stand-in, which is a
  ratio read off one layout, not a rule.
* The grade's utilization is 47.83%, 0.17 points under the 48% ceiling, after the smaller
  clock clusters that its clock-pin slew needed (`runs/grade-1ghz.rst`).
* Sign-off's DRC has judged 232 of the die's 437 windows of route 11 over five draws, and
  233 of the ECO layout's; the rest were never checked (`runs/drc-seeds.rst`). The grade's
  layout had the default draw of 88 windows, and no further draws were made.
