# yapok-fe

yapok-fe is the central-stage switch element of one plane of a Clos router fabric. Ten
input-module links bring 64-byte cells in at the west edge, each link buffers its cells in
its own 64x256 SRAM under ten virtual output queues, a two-iteration request-grant-accept
arbiter matches inputs to outputs once every four-cycle slot, and a 10x10, 128-bit
crossbar drains the matched cells to ten output-module links at the east edge. It is one
flat block in ASAP7 at 900 MHz with ten `fakeram7_64x256` macros, in two revisions:
`yapok_fe` and `yapok_fe_crc`, which adds a CRC-8 check on every arriving cell.

<img src="doc/images/yapok_fe_routed.png" width="240" alt="yapok_fe routed: SRAM columns of 4, 3 and 3 in the west two thirds, the crossbar and transmitters in the east">

The routed base (route 11), drawn by `make readme-picture` from `eco.def` and scaled down.

## Current release

Release 1.4 (tag `v1.4`) adds `yapok_fe_crc_rev1`, metal revision 1 of release 1.3: a
register bit, `CRC_PASS` (`LINK_ENABLE` bit 16), lets software take cells whose CRC fails
as good while `IN_CRC_ERRORS` still counts them, and `ID` reads 0x59461A03. It is made in
metal alone on release 1.3's routed database by a scripted ECO stage (`make crc-rev1`), with
41 of release 1.3's spare cells and 85 nets routed again: no cell added, moved, removed or
resized. Its figures come from the record run started at commit 763ec88, which ended
SIGNOFF PASS (30 checks, faults 4 of 4). A clean build of commit ad3e7d5, moved to 763ec88 for the stage's last fix, gave release
1.4's DEF of that run and the released DEFs of releases 1.0 to 1.3 by hash, and on that
build, moved to commit 25ba3f6,
the release run (`signoff run signoff/yapok_fe_crc_rev1.toml --release`) ended SIGNOFF PASS (31 checks, faults 4 of 4, record 18 of 18, the record run's figures)
(`runs/release-1.4.rst`).

| release | configurations | commit | sign-off |
|---|---|---|---|
| 1.4 | `yapok_fe_crc_rev1`, `CRC_PASS` and revision code 1 in metal on release 1.3 | `v1.4` | record run at 763ec88, release run at 25ba3f6 |
| 1.3 | `yapok_fe_crc_spares`, spares and metal revision bits | e48ad95 (`v1.3`) | record run at 012fc33, release run 3 at 750410a |
| 1.2 | `yapok_fe_crc_1ghz` | fcb918f (`v1.2`) | record run 2, release run 3 |
| 1.1 | `yapok_fe_crc_preset`, the CRC-8 preset 0xFF as an ECO on route 12 | 92356c9 (`v1.1`) | release run 2 |
| 1.0 | `yapok_fe` (route 11), `yapok_fe_crc` (route 12) | a07745e (`v1.0`) | release run 1 |

Releases 1.0 to 1.3 ended **SIGNOFF PASS** with the release bars, and release 1.4 ended **SIGNOFF PASS** too. `signoff/pending`, the
list of failing sign-off items, is empty. The project's own open points are listed below.
[doc/release_notes.rst](doc/release_notes.rst) says what each release holds and how it was
built, and [doc/integration.rst](doc/integration.rst) has the chip team's notes, metal-only
changes among them.

## Targets and results

Figures name the run that made them, and [runs/table.rst](runs/table.rst) lists every run.
Release run 1 (`runs/signoff-release1.rst`) judged routes 11 and 12, built from an empty
build folder at commit ac43c08. Release run 2 (`runs/signoff-release2.rst`) built release
1.1 the same way at commit 87fb5fd and gave the same figures for routes 11 and 12.

| target (specification) | measured | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps uncertainty | setup +0.126 ns (base), +0.085 ns (final and ECO), func at SS, positive in both modes at SS, TT and FF | release runs 1 and 2 (ECO: run 2) |
| hold at FF, 8 ps uncertainty | +0.010 ns (base), +0.011 ns (final and ECO), positive in both modes at every corner | release runs 1 and 2 (ECO: run 2) |
| slot use at uniform full load at least 93% | bench 93.72% (seed 1, both revisions), 93.27% to 93.90% on seeds 1 to 20; model 93.60% over sixteen seeds of 40,000 slots (lowest 93.49%) | release run 1, `runs/model-slot-use.rst` |
| latency, first beat in to first beat out, at most 24 cycles | 20 | release run 1, bench run `latency` |
| about 50,000 cells (54,000 with the CRC check) | 59,614 and 63,333 at synthesis (`CELLS_PER_LINK` = 26), 73,841 and 79,960 routed, 80,020 in the ECO | release run 1, `runs/route-11-12.rst`; `make crc-preset` |
| utilization 44.5% with the base netlist | 44.31% | route 11, `make targets` |
| at most 48% with the final drop | 47.80%, 47.84% in the ECO | route 12, `make targets-crc`; `make targets-preset` |
| outline 1.25 times taller than wide, fixed at RTL freeze | die 181.818 x 227.340 um (41,334.5 um2), 1.2504 | `make targets`, sign-off goals |
| one outline, pin order, SRAM places and grid in both revisions | `[frozen]` of route 12 against route 11: 0 changes in outline, pins and pin order; 10 SRAMs and 81,484 grid wires equal | release run 1, `make compare-revisions` |
| SLVT at most 25% of cells | 3.78% (base), 3.68% (final) | `make targets`, `make targets-crc` |
| links west and east on M4/M6, other pins south on M5/M7, signals M1 to M7 | 2,737 pins on their edges and layers; sign-off routing passes with M8 and M9 for power only | `make targets`, release run 1 |
| static IR drop at most 3% per rail, 3 mW a SRAM | VDD and VSS 0.82% and 0.78% (base), 0.82% and 0.87% (final and ECO) | release runs 1 and 2 (ECO: run 2) |
| DRC and LVS | pass in both revisions and the ECO; four further window draws of route 11 and of the ECO show no marker beyond the stock rules | release runs 1 and 2 (ECO: run 2), `runs/drc-seeds.rst` |
| clock-pin slew at TT at most 60 ps | 54.2 ps (base), 54.9 ps (final and ECO) | release runs 1 and 2 (ECO: run 2) |
| clock insertion and skew (own report, SS and FF) | `clk_core` mean 307.8 and 193.6 ps (base), 273.2 and 171.5 ps (final and ECO); port registers within 16.4 and 15.1 ps of the mean at SS. Release 1.0's report had timed the tree without wires (184.9 and 163.4 ps at SS) | `clocks_eco.txt` of routes 11 and 12 and `clocks_preset.txt`, made again at commit 5f669e4 |
| power of the bench's uniform full load | 81.9 mW (base), 83.8 mW (final), 83.9 mW (ECO) at TT | release runs 1 and 2 (ECO: run 2) |
| equivalence, gate-level simulation, mutants, coverage | pass; mutants 29 of 30 in each revision and in the ECO's patched RTL, control mutants 20 of 20; 100% of lines, 99.3% of branches; the ECO's hand edit proved against the patched RTL's netlist (14,804 registers) | release runs 1 and 2 (ECO: run 2) |
| faults planted by sign-off | 17 of 17 (base, with the floorplan band) and 15 of 15 (final) caught by failing bench runs and own checks; ECO 2 of 2 (link 4's edit left out fails equivalence, release 1.0's RTL fails the bench) | release run 2 |
| hand-off views read back as a top would | every port group within 2.2 ps at SS and FF (5 ps allowed); GDS and LEF agree in outline, 2,770 pin shapes and 2,739 labels; the ECO's LEF and pin order equal route 12's | `make readback`, `readback-crc`, `readback-preset` |
| ECO on route 12: at most 120 cells added, none moved or removed, at most 1,000 nets rerouted | 60 added, 0 moved, 0 removed, 0 resized, 154 nets rerouted; outline, pins, pin order, clock tree and placement unchanged | release run 2, sign-off `[frozen]` and goals |
| grade: `clk_core` 1.000 ns at SS, 33 ps setup and 8 ps hold uncertainty | setup +0.071 ns (func, SS), +0.242 at TT, +0.298 at FF; hold +0.011 ns at FF; positive in both modes at every corner | grade record run 2 |
| grade link budgets: `im_` 450 ps both ways, `om_` cells out 500 ps, credits in 400 ps | every port path met; read-back within 2.1 ps at SS and FF | grade record run 2, `make readback-1ghz` |
| grade: at most 108,000 cells, SLVT at most 25%, utilization at most 48% | 63,277 at synthesis, 79,967 routed; SLVT 4.51%, LVT 5.17%; 47.83% | grade record run 2, `make targets-1ghz` |
| grade: drop-in for release 1.1 | `[frozen]` against route 12: outline, pins and pin order unchanged; 10 SRAMs and 81,484 grid wires equal; LEF and pin order byte for byte route 12's | grade record run 2, `make compare-grade`, `make readback-1ghz` |
| grade: IR drop at most 3% per rail (SRAMs at 3.34 mW), DRC, LVS, equivalence, scan | 0.94% (VDD), 1.11% (VSS); DRC, LVS, equivalence and gate-level simulation pass; 16 chains shift | grade record run 2, `make scan-shift-1ghz` |
| grade: slot use and latency (release 1.1's bench at 1.0 ns) | 93.44%, 20 cycles | grade record run 2 |
| grade: workload power, clock insertion | 92.2 mW at TT (leakage 1.355 mW); `clk_core` mean 342.1 ps at SS, skew 35.8 ps, clock-pin slew 58.5 ps at TT | grade record run 2 |
| release 1.3: every limit of the final revision | setup +0.063 ns (func, SS), +0.263 at TT, +0.332 at FF; hold +0.012 ns at FF; ports, IR drop (1.08% and 1.11%), clock-pin slew (39.9 ps at TT), DRC, LVS, equivalence, gate-level simulation pass | record run and release run 3 of release 1.3 |
| release 1.3: utilization at most 47.80% with the spares in | 47.33%; 78,579 cells, of them 780 spare and 14 revision cells (79.3 um2, 0.33 points) | run D, `make targets-spares` |
| release 1.3: workload power at most release 1.1's 83.9 mW | 83.87 mW at TT (leakage 1.343 mW) | record run and release run 3 of release 1.3, goal `power_mw` |
| release 1.3: one spare group in every 20 x 20 um tile, kept, tied, open, out of the chains | 65 groups in the 65 tiles of 19.72 x 20.27 um with a quarter of their area in rows; 7 revision pairs side by side | `make check-spares`, `make handoff-spares` |
| release 1.3: drop-in for release 1.1, bench unchanged, `ID` as in release 1.1 | `[frozen]` against route 12: outline, pins and pin order unchanged; 10 SRAMs and the grid equal; LEF and pin order equal route 12's; bench 16 of 16, `ID` 0x59461A01 | record run, `make compare-spares`, `make readback-spares` |
| release 1.4: every limit of the final revision, no timing exception | setup +0.047 ns (func, SS), hold +0.012 ns at FF; ports, slew, capacitance, IR drop (1.08% and 1.11%), clock-pin slew, DRC, LVS, equivalence, gate-level simulation pass | record run of release 1.4 |
| release 1.4: metal only, no cell added, moved, removed or resized, at most 180 nets routed again | `[frozen]` base layers, clock tree, pins, pin order and outline against release 1.3: 0 cells added, moved, removed or resized; 85 nets routed again (estimate about 90); every layer below M1 equal, 12 masks changed (M2 to M7, V1 to V6; M5 to M7 and V4 to V6 by removed wires alone) | record run, `make masks-rev1` |
| release 1.4: workload power at most 83.9 mW | 83.88 mW at TT | record run of release 1.4, goal `power_mw` |
| release 1.4: `CRC_PASS` and `ID` 0x59461A03, bench patch with the new tests, slot use at least 93% | bench 16 of 16 (12 runs), slot use 93.72%, mutants 29 of 30 and 20 of 20; `ID` 0x59461A03; the bit reads 0 after reset in the four-state runs | record run, `make four-state-rev1` |
| release 1.4: spares used by name, used flop out of the chains | 41 spares in 13 of 65 groups, the spare check passes with their names; 16 chains shift on the edited netlist | `make check-spares-rev1`, `make scan-shift-rev1` |

## Use

The project needs the machine's synthesis, place-and-route, simulation and equivalence
tools (named in [tools/README.rst](tools/README.rst), which also says which tool runs each
step), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which it does not ship. `build/` holds every product and may be
a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs from a fresh clone with an empty build folder (`.ci/run`, 23 minutes on four threads at commit 3286789 with an empty HOME, beside a sign-off run and two DRC runs; 14 minutes alone at b44805e before release 1.3's checks): lint, the model's CRC-8, the design and bench checks of every configuration, release 1.4's patched copy among them, the base's mutants and coverage, synthesis, placement of the base, the grade and release 1.3, the spare check, equivalence, the floorplan checks and early sign-off |
| `make bench` | both revisions' testbench runs in the simulator |
| `make synth`, `place`, `eco` (and `-crc`) | the base (or the final revision) through synthesis, placement, or routing and the ECO stage |
| `make crc-preset` | release 1.1's preset ECO on route 12, after `crc-preset-src`, `crc-preset-synth` and `crc-preset-bench` (the patched copy in `build/crc_preset`) |
| `make synth-1ghz`, `place-1ghz`, `eco-1ghz` | release 1.2's grade, synthesised in the patched copy and laid out anew (`build/flow/yapok_fe_crc_1ghz/`) |
| `make synth-spares`, `place-spares`, `eco-spares`, `check-spares` | release 1.3, synthesised in its patched copy (`build/crc_spares`), laid out anew with spares, and its spare check |
| `make crc-rev1`, `check-spares-rev1`, `paths-rev1`, `masks-rev1`, `equiv-rev1` | release 1.4: the metal-only ECO stage on release 1.3 (after `crc-rev1-src` and `crc-rev1-synth`, the patched copy in `build/crc_rev1`), its spare check with the used cells, the slack through the change before and after, the masks changed against release 1.3, and the own equivalence step |
| `make hold-buffers FLOW_DESIGN=NAME` | a routed layout's hold cells by endpoint class (`runs/hold-buffers.rst`) |
| `make signoff SIGNOFF_FLAGS=...` | both revisions to GDS and the preset ECO, the own checks, the sign-off command on each configuration in turn (`--record` or `--release` passed through), hand-off views and read-back |
| `make signoff-preset`, `signoff-1ghz`, `signoff-spares`, `signoff-rev1` | the same for the preset ECO, the grade, release 1.3 or release 1.4 alone |
| `make targets`, `targets-crc`, `targets-preset`, `targets-1ghz`, `targets-spares`, `targets-rev1` | utilization, SLVT share, outline and pin edges against the specification |
| `make compare-revisions COMPARE_LAYOUT=eco`, `compare-grade`, `compare-spares` | SRAM places, orientations and power grid against route 11, or the grade's or release 1.3's against route 12 |
| `make handoff`, `readback` (and `-crc`, `-preset`, `-1ghz`, `-spares`, `-rev1`) | hand-off views in `build/flow/NAME/handoff/`, and their read-back as a top level would |
| `make model-crc`; `make -f tools/sim.mk scan-shift`, `four-state` | the model's CRC-8 against the interface note; the scan-shift and four-state benches |
| `make -f model/model.mk model`, `model-seeds` | the Murphi models, and the slot-use model over sixteen seeds (outside CI) |
| `make hold-correlation` | the flow's fast-corner hold against sign-off's FF run (`runs/hold-correlation.rst`) |
| `make readme-picture`, `picture-1ghz`, `picture-spares`, `picture-rev1` | the pictures of the routed base, the grade, release 1.3 and release 1.4's edit |

## Open items

* Global routing of routes 11 and 12 ends with 9 and 6 gcell edges one track over the
  adjusted capacity, all at SRAM pin edges and with no 2.3 um window over 100%. Detailed
  routing is clean (`runs/route-11-12.rst`).
* At 26 buffers, 2 of 100 model windows of the bench's 3,000 slots read under 93% (lowest
  92.87%). 28 buffers would put the final revision at 48.09% (`runs/model-slot-use.rst`).
* The base's utilization, 44.31%, is 0.19 points under the 44.5% at which the outline was
  frozen. The later SRAM clock lead removed hold cells, and the outline may not move
  (`runs/route-11-12.rst`).
* Mutant `fe_regs.sv:78` survives in each revision. It is equivalent within the interface,
  which holds `rst_reg_n` low for at least three `clk_reg` cycles (`runs/verification.rst`).
* The read-back does not time a top in scan-shift mode, leaves reset and clock ports out of
  its groups, and reads no netlist or SPEF at a top (`runs/handoff-readback.rst`).
* SRAM timing, power and IR drop rest on the macro's typical-only view and the assumed 3 mW
  (3.34 mW in the grade), so those figures are estimates (`doc/integration.rst`).
* Releases 1.0 to 1.3 of the final revision read `ID` 0x59461A01: the CRC preset and the
  speed grade do not show in it. Release 1.4 reads 0x59461A03 (revision code 1). The preset
  ECO's and release 1.4's equivalence cover functional mode only, and shift mode rests on
  the scan-shift bench (`runs/crc-preset-eco.rst`, `runs/release-1.4.rst`).
* The floorplan check's top for the final revision (44.41%, `flow/check_floorplan.tcl`) is
  met with 0.03 points to spare by route 12 and 0.12 by the grade. The band fault is not
  planted for `yapok_fe_crc`, left as released, and the check was seen failing on its DEF
  by hand.
* The grade's worst clock pin reads 58.5 ps at TT against 60 ps. The flow's clock report now
  times clock pins at TT and reads it 59.0 ps, so the margin shows before sign-off.
* The grade's utilization is 47.83%, 0.17 points under the 48% ceiling (`runs/grade-1ghz.rst`).
* Sign-off's DRC has judged 232 of route 11's 437 windows over five draws, 233 of the ECO's,
  238 of the grade's, 290 of release 1.3's over eleven and 240 of release 1.4's over five. The
  147 and 197 that no draw of releases 1.3 and 1.4 reached lie mostly over the SRAMs
  (`runs/drc-seeds.rst`).
* Release 1.3's workload power is 83.87 mW and release 1.4's 83.88 mW, against the goal of
  83.9 mW (release 1.1's), with 0.03 and 0.02 mW to spare. Clock power fell by 0.31 mW and the wire length grew by 6%
  (`runs/release-1.3.rst`).
* Two runs of release 1.3 that differed only in whether the spares were locked after
  legalisation came out 0.41 points apart in utilization (47.74% and 47.33%). A repeat of the
  first shows that they part at placement's buffer removal, which one kept and the other took
  back (`runs/spares-recovery.rst`, section "Runs C and D"). Release 1.3 holds 0.47 points.
* Release 1.3's port hold cells grew from route 12's 274.6 to 297.8 um2, and its wire length
  by 6%, nearly all of it in the restitched chain links. What a next layout would try is in
  `runs/release-1.3.rst` (sections "Wire length by class" and "Port input hold"); the base
  layers are frozen, so release 1.4 keeps both.
* Release 1.4's flop for `CRC_PASS` is a spare outside the scan chains, so scan misses some
  faults of its cone (an accept term stuck at 1 among them). The chip's test program needs a
  functional test of the bit, which does not exist yet (`doc/integration.rst`).
* Release 1.4 changes twelve masks, M2 to M7 and V1 to V6. Its new wires lie on M2 to M4, and
  the upper six change only where nets that lost pins had run there (`runs/release-1.4.rst`).
* Release 1.4's setup margin at SS is +0.047 ns, against release 1.3's +0.063 ns: the
  accept term adds two gates after each receiver's check (`runs/release-1.4.rst`, section
  "Where the gates went").
* The own equivalence step on release 1.4's edited netlist (`make equiv-rev1`) ends
  undecided (exit 2): it finds no partner in the RTL for the spare flop that holds `CRC_PASS`,
  also with the resets named (`tools/logs/equiv-rev1.txt`). Sign-off's `equiv` and `rtl`
  checks prove the netlist.
* Release 1.3's global route ends with 13 gcell edges one track over (route 12: 6), and its
  IR drop is 1.11% (route 12: 0.87%), both within limits.
