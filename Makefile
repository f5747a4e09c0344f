SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS ?= 4

RTL_FILES := rtl/yapok_fe_pkg.sv $(filter-out rtl/yapok_fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: all help test ci ci-layout lint bench signoff signoff-crc signoff-preset signoff-1ghz signoff-spares early check-place \
  equiv-place clean

all: bench synth place eco-spares crc-rev1

help:
	@echo "make test         what CI runs: lock, design and bench checks of both revisions, mutants and"
	@echo "                  coverage of the base, the flow through placement, equivalence, the early"
	@echo "                  sign-off and the floorplan check"
	@echo "make bench        every testbench run in the simulator"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make synth        synthesis of yapok_fe (synth-crc for yapok_fe_crc)"
	@echo "make place        floorplan, grid, scan, placement"
	@echo "make crc-preset   release 1.1: the CRC preset ECO on route 12 (crc-preset-src, -synth"
	@echo "                  and -bench for the patched copy of the checkout)"
	@echo "make signoff      the full sign-off of both revisions, of the preset ECO, of the 1 GHz grade and"
	@echo "                  of releases 1.3 and 1.4"
	@echo "make eco-1ghz     the 1 GHz grade of the final revision (signoff-1ghz signs it off alone)"
	@echo "make eco-spares   release 1.3: spare cells and metal revision bits (signoff-spares alone)"
	@echo "make crc-rev1     release 1.4: the CRC pass bit and revision code 1 in metal on release 1.3"
	@echo "                  (signoff-rev1 alone)"

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a fresh
# checkout with new file dates does not redo a stage whose inputs are the same.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha1sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/stamps/rtl.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) design.json designs/yapok_fe_crc.json)

FORCE:

# Both revisions' testbench runs
bench:
	$(MAKE) -f tools/sim.mk tb
	$(MAKE) -f tools/sim.mk tb REVISION=crc

lint:
	verilator --lint-only -Wall --top-module yapok_fe rtl/lint.vlt $(RTL_FILES) $(SIM_MODELS)
	verilator --lint-only -Wall --top-module yapok_fe +define+YAPOK_FE_CRC rtl/lint.vlt $(RTL_FILES) $(SIM_MODELS)

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include model/model.mk
-include flow/flow.mk
-include eco/copy.mk
-include eco/crc_preset/copy.mk
-include eco/crc_preset/layout.mk
-include eco/spares/copy.mk
-include eco/rev1/copy.mk
-include eco/rev1/layout.mk
-include flow/grade_1ghz.mk
-include flow/spares.mk
-include flow/hold_buffers.mk
-include tests/model/model_crc.mk

# CI LAYOUT CHECKS
# The placed design against its constraints, macros and supplies. A constraint that matches
# nothing is only a warning when the SDC is read, so the log is searched for one.
CHECK_STAGE ?= place
check-place: $(BUILD)/flow/$(or $(FLOW_DESIGN),yapok_fe)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/ci
	@status=0; FLOW_CHECK_STAGE=$(CHECK_STAGE) FLOW_DESIGN=$(or $(FLOW_DESIGN),yapok_fe) \
	  FLOW_OUT=$(BUILD)/flow/$(or $(FLOW_DESIGN),yapok_fe) \
	  $(PNR) $(PNR_FLAGS) flow/check_global_place.tcl > $(BUILD)/ci/check_place.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|global placement check)' $(BUILD)/ci/check_place.log; \
	  if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/ci/check_place.log; then \
	    echo "FAIL a constraint matches nothing"; exit 1; fi; \
	  exit $$status

$(BUILD)/flow/yapok_fe/place.v: $(BUILD)/flow/yapok_fe/place.odb flow/write_netlist.tcl
	@FLOW_NETLIST_STAGE=place FLOW_DESIGN=yapok_fe FLOW_OUT=$(BUILD)/flow/yapok_fe \
	  $(PNR) $(PNR_FLAGS) flow/write_netlist.tcl > $(BUILD)/flow/yapok_fe/write_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/flow/yapok_fe/write_netlist.log; exit 1; }

# The placed netlist carries the scan chains, which the RTL does not: they are proved in
# functional mode with scan_en and scan_mode held low, and scan_out is left out.
equiv-place: $(BUILD)/flow/yapok_fe/place.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en: 0, scan_mode: 0"

# SIGN-OFF
# Each revision is rebuilt to its ECO layout first, and release 1.1's preset ECO is made
# on route 12. Then the project's own checks run: floorplan, revision compare, targets,
# scan shift and four-state. The sign-off command judges each configuration in turn,
# since two runs side by side come close to the machine's memory. The hand-off views
# are written and read back last. SIGNOFF_FLAGS passes --record or --release to every
# sign-off run.
SIGNOFF_FLAGS ?=
PRESET_SCAN = SCAN_DESIGN=yapok_fe_crc_preset SCAN_NETLIST=$(BUILD)/flow/yapok_fe_crc_preset/preset.v \
  SCAN_RECORD=$(BUILD)/flow/yapok_fe_crc/scan_chains.txt
signoff: synth synth-crc
	$(MAKE) eco
	$(MAKE) eco-crc
	$(MAKE) crc-preset-synth
	$(MAKE) crc-preset
	$(MAKE) check-floorplan compare-revisions COMPARE_LAYOUT=eco
	$(MAKE) targets targets-crc targets-preset
	$(MAKE) -f tools/sim.mk scan-shift four-state
	$(MAKE) -f tools/sim.mk scan-shift four-state SCAN_DESIGN=yapok_fe_crc REVISION=crc
	$(MAKE) -f tools/sim.mk scan-shift $(PRESET_SCAN)
	signoff run signoff/yapok_fe.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe
	signoff run signoff/yapok_fe_crc.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc
	signoff run signoff/yapok_fe_crc_preset.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_preset
	$(MAKE) handoff handoff-crc handoff-preset
	$(MAKE) readback readback-crc readback-preset
	$(MAKE) signoff-1ghz
	$(MAKE) signoff-spares
	$(MAKE) signoff-rev1

# The 1 GHz grade of the final revision, laid out anew on the released floorplan. Route 12
# and its hand-off views are brought up to date first, since the grade is compared with them.
signoff-1ghz: synth-crc
	$(MAKE) eco-crc
	$(MAKE) pins-crc handoff-crc
	$(MAKE) eco-1ghz
	$(MAKE) check-floorplan-1ghz compare-grade targets-1ghz scan-shift-1ghz four-state-1ghz
	signoff run signoff/yapok_fe_crc_1ghz.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_1ghz
	$(MAKE) handoff-1ghz
	$(MAKE) readback-1ghz

# Release 1.3: the final revision with spare cells and metal revision bits, laid out anew on
# the released floorplan and compared with route 12 and its hand-off views.
signoff-spares: synth-crc
	$(MAKE) eco-crc
	$(MAKE) pins-crc handoff-crc
	$(MAKE) eco-spares
	$(MAKE) check-floorplan-spares compare-spares targets-spares check-spares scan-shift-spares four-state-spares
	signoff run signoff/yapok_fe_crc_spares.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_spares
	$(MAKE) handoff-spares
	$(MAKE) readback-spares

signoff-crc: synth-crc
	$(MAKE) eco
	$(MAKE) eco-crc
	signoff run signoff/yapok_fe_crc.toml --out $(BUILD)/signoff/yapok_fe_crc

signoff-preset: synth-crc
	$(MAKE) eco
	$(MAKE) eco-crc
	$(MAKE) crc-preset-synth
	$(MAKE) crc-preset
	signoff run signoff/yapok_fe_crc_preset.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_preset

early: $(BUILD)/flow/yapok_fe/placed.def
	signoff run signoff/yapok_fe.toml --early $<

# CI
# The function checks of both revisions, of the 1 GHz grade and of the patched copies of
# releases 1.1 and 1.3 run beside the layout steps. Mutants take about seven minutes a revision, so CI draws them and measures
# coverage in the base revision, which holds every unit but the CRC check; make signoff-crc
# covers the final revision's. Each sign-off run gets its own folder, since a run empties
# the folder it writes.
CI_DIR = $(BUILD)/ci
test ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) lint
	$(MAKE) model-crc
	$(MAKE) crc-spares-src
	$(MAKE) crc-rev1-src
	signoff run signoff/yapok_fe.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/yapok_fe \
	  > $(CI_DIR)/function-yapok_fe.log 2>&1 & base=$$!; \
	signoff run signoff/yapok_fe_crc.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc \
	  > $(CI_DIR)/function-yapok_fe_crc.log 2>&1 & crc=$$!; \
	signoff run signoff/yapok_fe_crc_preset.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc_preset \
	  > $(CI_DIR)/function-yapok_fe_crc_preset.log 2>&1 & preset=$$!; \
	signoff run signoff/yapok_fe_crc_1ghz.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc_1ghz \
	  > $(CI_DIR)/function-yapok_fe_crc_1ghz.log 2>&1 & grade=$$!; \
	signoff run signoff/yapok_fe_crc_spares.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc_spares \
	  > $(CI_DIR)/function-yapok_fe_crc_spares.log 2>&1 & spares=$$!; \
	signoff run signoff/yapok_fe_crc_rev1.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc_rev1 \
	  > $(CI_DIR)/function-yapok_fe_crc_rev1.log 2>&1 & rev1=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$base; base=$$?; wait $$crc; crc=$$?; wait $$preset; preset=$$?; wait $$grade; grade=$$?; \
	wait $$spares; spares=$$?; wait $$rev1; rev1=$$?; \
	cat $(CI_DIR)/function-yapok_fe.log $(CI_DIR)/function-yapok_fe_crc.log $(CI_DIR)/function-yapok_fe_crc_preset.log \
	  $(CI_DIR)/function-yapok_fe_crc_1ghz.log $(CI_DIR)/function-yapok_fe_crc_spares.log \
	  $(CI_DIR)/function-yapok_fe_crc_rev1.log; \
	echo "function checks: yapok_fe exit $$base, yapok_fe_crc exit $$crc, yapok_fe_crc_preset exit $$preset," \
	  "yapok_fe_crc_1ghz exit $$grade, yapok_fe_crc_spares exit $$spares, yapok_fe_crc_rev1 exit $$rev1;" \
	  "layout exit $$layout"; \
	test $$base = 0 && test $$crc = 0 && test $$preset = 0 && test $$grade = 0 && test $$spares = 0 \
	  && test $$rev1 = 0 && test $$layout = 0

# The final revision's early run reads its netlist, so it starts once synthesis is done. The
# 1 GHz grade and release 1.3 are placed beside the base, each with its floorplan check and
# early run, and release 1.3 with its spare-cell check.
ci-layout:
	$(MAKE) synth synth-crc
	signoff run signoff/yapok_fe_crc.toml --early $(BUILD)/synth/yapok_fe_crc/synth.v --out $(CI_DIR)/early-yapok_fe_crc \
	  > $(CI_DIR)/early-yapok_fe_crc.log 2>&1 & crc=$$!; \
	{ $(MAKE) place-1ghz && signoff run signoff/yapok_fe_crc_1ghz.toml --early $(BUILD)/flow/yapok_fe_crc_1ghz/placed.def \
	    --out $(CI_DIR)/early-yapok_fe_crc_1ghz; } > $(CI_DIR)/layout-yapok_fe_crc_1ghz.log 2>&1 & grade=$$!; \
	{ $(MAKE) place-spares && $(MAKE) check-spares SPARES_CHECK_STAGE=place \
	  && signoff run signoff/yapok_fe_crc_spares.toml --early $(BUILD)/flow/yapok_fe_crc_spares/placed.def \
	    --out $(CI_DIR)/early-yapok_fe_crc_spares; } > $(CI_DIR)/layout-yapok_fe_crc_spares.log 2>&1 & spares=$$!; \
	$(MAKE) place check-place equiv-place check-floorplan \
	  && signoff run signoff/yapok_fe.toml --early $(BUILD)/flow/yapok_fe/placed.def --out $(CI_DIR)/early-yapok_fe; \
	base=$$?; wait $$crc; crc=$$?; wait $$grade; grade=$$?; wait $$spares; spares=$$?; \
	cat $(CI_DIR)/early-yapok_fe_crc.log $(CI_DIR)/layout-yapok_fe_crc_1ghz.log $(CI_DIR)/layout-yapok_fe_crc_spares.log; \
	echo "layout: yapok_fe exit $$base, early yapok_fe_crc exit $$crc, yapok_fe_crc_1ghz placement exit $$grade," \
	  "yapok_fe_crc_spares placement exit $$spares"; \
	test $$base = 0 && test $$crc = 0 && test $$grade = 0 && test $$spares = 0

clean:
	rm -rf $(BUILD)/stamps
