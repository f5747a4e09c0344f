# yapok-fe

yapok-fe is the central-stage switch element of one plane of a Clos router fabric. Ten
input-module links bring 64-byte cells in at the west edge, each link buffers its cells in
its own 64x256 SRAM under ten virtual output queues, a two-iteration request-grant-accept
arbiter matches inputs to outputs once every four-cycle slot, and a 10x10, 128-bit
crossbar drains the matched cells to ten output-module links at the east edge. It is one
flat block in ASAP7 at 900 MHz with ten `fakeram7_64x256` macros, in two revisions:
`yapok_fe`, and the final revision, which adds a CRC-8 check on every arriving cell and is
delivered as `yapok_fe_crc_pass`.

<img src="doc/images/yapok_fe_routed.png" width="240" alt="yapok_fe routed: SRAM columns of 4, 3 and 3 in the west two thirds, the crossbar and transmitters in the east">

The routed base of release 1.5, drawn by `make readme-picture` from `eco.def` and scaled down.

## Current release

Release 1.5 mends `om_data`, which up to release 1.4 carried one beat in the first cycle of
a core reset while `om_valid` was already low: the crossbar's selects are now masked by the
core reset. Both revisions are laid out anew on the committed floorplan: `yapok_fe`, and
`yapok_fe_crc_pass`, the final revision with release 1.4's function (`CRC_PASS`, the CRC
preset 0xFF, spare cells and revision code 1). The bench stays as locked, and release 1.5's
bench patch adds the core reset checks, which fail on release 1.4's RTL in both revisions
(`runs/release-1.5.rst`).

* `yapok_fe`: **SIGNOFF PASS**. Its record run at commit 428f185 failed one of its own faults, whose damage no longer
  reached the floorplan band. The fault was mended (ecc9836), and the release run at ecc9836
  (`signoff run signoff/yapok_fe.toml --release`) ended SIGNOFF PASS (30 checks, faults 18 of
  18, record 18 of 18) with the record run's figures. A clean clone of 428f185 rebuilt the
  base's DEF with the same hash.
* `yapok_fe_crc_pass`: **not signed off**. Its record run at commit 428f185 passed every
  check but the goal `power_mw`, 84.119 mW against release 1.1's 83.9 mW, which stands in
  `signoff/pending`. With the row listed, a full run at commit 2a7e163 ended SIGNOFF OPEN
  (30 checks passed, faults 6 of 6, record 18 of 18; open: goals). No release run was made,
  since the release bars allow nothing open.

The figures below come from those runs. The layouts of route 12, the preset ECO, the grade
and releases 1.3 and 1.4 are no longer built: their scripts, patches and configurations stay
in the tree and run at tag `v1.4` (commit 624103c).

| release | configurations | commit | sign-off |
|---|---|---|---|
| 1.5 | `yapok_fe`, `yapok_fe_crc_pass`, both laid out anew with the core reset mend | main, untagged while the final revision is open | record runs at 428f185; base: release run at ecc9836; final: full run at 2a7e163, SIGNOFF OPEN (power goal) |
| 1.4 | `yapok_fe_crc_rev1`, `CRC_PASS` and revision code 1 in metal on release 1.3 | 624103c (`v1.4`) | record run at 763ec88, release run at 25ba3f6 |
| 1.3 | `yapok_fe_crc_spares`, spares and metal revision bits | e48ad95 (`v1.3`) | record run at 012fc33, release run 3 at 750410a |
| 1.2 | `yapok_fe_crc_1ghz` | fcb918f (`v1.2`) | record run 2, release run 3 |
| 1.1 | `yapok_fe_crc_preset`, the CRC-8 preset 0xFF as an ECO on route 12 | 92356c9 (`v1.1`) | release run 2 |
| 1.0 | `yapok_fe` (route 11), `yapok_fe_crc` (route 12) | a07745e (`v1.0`) | release run 1 |

Releases 1.0 to 1.4 ended **SIGNOFF PASS** with the release bars.
[doc/release_notes.rst](doc/release_notes.rst) says what each release holds and how it was
built, and [doc/integration.rst](doc/integration.rst) has the chip team's notes.

## Targets and results

Figures of release 1.5 name the run that made them, and [runs/table.rst](runs/table.rst)
lists every run. "Base" is `yapok_fe` and "final" is `yapok_fe_crc_pass`, each from its
record run of release 1.5 at commit 428f185. Earlier releases' figures are in the release
notes.

| target (specification) | measured | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps uncertainty | setup +0.138 ns (base), +0.095 ns (final), func at SS, positive in both modes at SS, TT and FF | record runs |
| hold at FF, 8 ps uncertainty | +0.010 ns (base), +0.013 ns (final), positive in both modes at every corner | record runs |
| slot use at uniform full load at least 93% | bench 93.72% (seed 1, both revisions); model 93.60% over sixteen seeds of 40,000 slots (lowest 93.49%) | record runs, `runs/model-slot-use.rst` |
| latency, first beat in to first beat out, at most 24 cycles | 20 | record runs, bench run `latency` |
| about 50,000 cells (54,000 with the CRC check) | 58,926 and 63,302 at synthesis (`CELLS_PER_LINK` = 26), 73,070 and 78,507 routed (the final with 780 spare and 14 revision cells) | record runs, `make targets`, `targets-pass` |
| utilization 44.5% with the base netlist | 44.26% | `make targets` |
| at most 48% with the final drop | 47.42% | `make targets-pass` |
| outline 1.25 times taller than wide, fixed at RTL freeze | die 181.818 x 227.340 um (41,334.5 um2), 1.2504 | `make targets`, sign-off goals |
| one outline, pin order, SRAM places and grid in both revisions | `[frozen]` of the final against the base: 0 changes in outline, pins and pin order; 10 SRAMs and 81,484 grid wires equal; the base's floorplan equals that of `v1.4` (pins byte for byte) | record run of the final, `make compare-revisions COMPARE_LAYOUT=eco`, `runs/release-1.5.rst` |
| SLVT at most 25% of cells | 4.14% (base), 3.69% (final) | `make targets`, `targets-pass` |
| links west and east on M4/M6, other pins south on M5/M7, signals M1 to M7 | 2,737 pins on their edges and layers; sign-off routing passes with M8 and M9 for power only | `make targets`, record runs |
| static IR drop at most 3% per rail, 3 mW a SRAM | VDD and VSS 0.88% and 0.95% (base), 0.98% and 0.90% (final) | record runs |
| DRC and LVS | pass in both revisions; DRC also on seeds 2 and 3 of each, 186 and 187 of 437 windows judged in all | record runs, `runs/release-1.5.rst` |
| clock-pin slew at TT at most 60 ps | 58.6 ps (base), 39.0 ps (final) | record runs |
| power of the bench's uniform full load | 81.57 mW (base); 84.12 mW (final) against release 1.1's 83.9 mW: **missed** | record runs |
| equivalence, gate-level simulation, mutants, coverage | pass; mutants 29 of 30 and control 20 of 20 in each revision; lines 100%, branches 99.3% (base) and 99.4% (final) | record runs |
| faults planted by sign-off | 18 of 18 (base, after the band fault's mend), 6 of 6 (final); release 1.4's crossbar fails the `core_reset` run in both | record runs, release run of the base |
| `om_data` zero whenever `om_valid` is low, core reset included | release 1.5's bench patch: 0 failures with the mend, 41 on release 1.4's RTL, in both revisions; cells cut after 1, 2 and 3 beats: 35, 35, 34 | `runs/release-1.5.rst` |
| final revision: spares and revision cells | 65 groups in the 65 tiles, 780 cells, none used; 7 revision pairs; `ID` 0x59461A03 | `make check-spares-pass`, bench |
| hand-off views read back as a top would | every port group within 1.3 ps (base) and 4.0 ps (final) at SS and FF (5 ps allowed); GDS and LEF agree in outline, 2,770 pin shapes and 2,739 labels; the two revisions' LEF and pin order are byte for byte equal | `make readback`, `readback-pass` |

## Use

The project needs the machine's synthesis, place-and-route, simulation and equivalence
tools (named in [tools/README.rst](tools/README.rst), which also says which tool runs each
step), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and the
sign-off command `signoff`, which it does not ship. `build/` holds every product and may be
a link to a cache folder.

| command | what it does |
|---|---|
| `make test` | what CI runs from a fresh clone with an empty build folder (`.ci/run`, 11 minutes on four threads at commit 32b6652 with an empty HOME, beside the last minutes of a sign-off run): lint, the model's CRC-8, the design and bench checks of both revisions in their copies, the base's mutants and coverage, synthesis, placement of both revisions, the spare check, equivalence, the floorplan checks and early sign-off |
| `make bench` | both revisions' testbench runs in the simulator, each in its copy (`base-bench`, `crc-pass-bench`) |
| `make synth`, `place`, `eco` | the base through synthesis, placement, or routing and the ECO stage |
| `make synth-pass`, `place-pass`, `eco-pass` | the final revision, synthesised in the copy `build/crc_pass` and laid out with spares (`build/flow/yapok_fe_crc_pass/`) |
| `make signoff SIGNOFF_FLAGS=...` | both revisions to GDS, the own checks, the sign-off command on each in turn (`--record` or `--release` passed through), hand-off views and read-back; `signoff-base` and `signoff-pass` do one revision |
| `make targets`, `targets-pass`, `check-spares-pass` | utilization, SLVT share, outline and pin edges against the specification; the final revision's spare check |
| `make compare-revisions COMPARE_LAYOUT=eco` | SRAM places, orientations and power grid of the final revision against the base |
| `make handoff`, `readback` (and `-pass`) | hand-off views in `build/flow/NAME/handoff/`, and their read-back as a top level would |
| `make model-crc`; `make -f tools/sim.mk scan-shift`, `four-state`; `make scan-shift-pass`, `four-state-pass` | the model's CRC-8 against the interface note; the scan-shift and four-state benches |
| `make -f model/model.mk model`, `model-seeds` | the Murphi models, and the slot-use model over sixteen seeds (outside CI) |
| `make hold-buffers FLOW_DESIGN=NAME`, `hold-correlation` | a routed layout's hold cells by endpoint class, and the flow's fast-corner hold against sign-off's |
| `make readme-picture` | the picture above |

The make targets of releases 1.1 to 1.4 (`crc-preset`, `eco-1ghz`, `eco-spares`, `crc-rev1`
and their checks) are built at tag `v1.4`, where the RTL is theirs. `make eco-crc` still lays
out `yapok_fe_crc` with release 1.0's function, which is no longer delivered; route 12 itself
is built at `v1.4`.

## Open items

* The final revision's workload power is 84.119 mW at TT, 0.22 mW over release 1.1's 83.9 mW,
  which releases 1.3 and 1.4 met (83.87 and 83.88 mW) and which `yapok_fe_crc_pass` keeps as
  a goal. It stands in `signoff/pending`, so the final revision is not signed off. The
  crossbar with the new mask draws 0.21 mW, so the mend does not explain the rise. The
  clock buffers and gates (5.25 mW) and leakage (1.349 mW) read as in release 1.3's record,
  so the rise lies in the registers and logic of the new layout; it was not traced further.
  The layout was made once with release 1.3's settings, and no attempt to bring the power
  down has been made yet.
* The base's clock-pin slew at TT is 58.6 ps against 60 ps (route 11: 54.2 ps).
* Global routing ends with 4 (base) and 15 (final) gcell edges over the adjusted capacity.
  Detailed routing is clean in both.
* Sign-off's DRC passed on three window draws of each layout (the record run's and seeds 2
  and 3), which judged 186 (base) and 187 (final) of the 437 windows. The other windows were
  never judged (`runs/release-1.5.rst`).
* At 26 buffers, 2 of 100 model windows of the bench's 3,000 slots read under 93% (lowest
  92.87%). 28 buffers would put the final revision over 48% (`runs/model-slot-use.rst`).
* The base's utilization, 44.26%, is 0.24 points under the 44.5% at which the outline was
  frozen, and the outline may not move (`runs/route-11-12.rst`).
* Mutant `fe_regs.sv:78` survives in each revision. It is equivalent within the interface,
  which holds `rst_reg_n` low for at least three `clk_reg` cycles (`runs/verification.rst`).
* The read-back does not time a top in scan-shift mode, leaves reset and clock ports out of
  its groups, and reads no netlist or SPEF at a top (`runs/handoff-readback.rst`).
* SRAM timing, power and IR drop rest on the macro's typical-only view and the assumed 3 mW,
  so those figures are estimates (`doc/integration.rst`).
* `ID` does not show the CRC preset, the speed grade or the core reset mend: releases 1.0 to
  1.3 of the final revision read 0x59461A01, and releases 1.4 and 1.5 read 0x59461A03.
* The final revision keeps release 1.3's settings, so what `runs/release-1.3.rst` says a next
  layout would try against the port hold cells and the restitched chain links (wire length
  877,870 um against release 1.1's 820,731 um) was not tried.
* The pass layout of the clean clone was not built, so only the base's DEF was reproduced
  from a clean checkout (`runs/release-1.5.rst`).
* Releases 1.0 to 1.4 keep their own open items at tag `v1.4`, among them release 1.4's
  `CRC_PASS` flop outside scan and its own equivalence step that ended undecided. Release
  1.5 holds the bit in a scan flop.
