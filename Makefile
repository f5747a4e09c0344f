SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS ?= 4

RTL_FILES := rtl/yapok_fe_pkg.sv $(filter-out rtl/yapok_fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: all help test ci ci-layout lint bench signoff signoff-base signoff-pass early check-place equiv-place clean

all: bench eco eco-pass

help:
	@echo "make test         what CI runs: lock, design and bench checks of both revisions, mutants and"
	@echo "                  coverage of the base, synthesis, placement, equivalence, the early sign-off"
	@echo "                  and the floorplan and spare checks"
	@echo "make bench        every testbench run of both revisions in the simulator"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make synth        synthesis of yapok_fe (synth-pass for yapok_fe_crc_pass)"
	@echo "make place        floorplan, grid, scan, placement (place-pass for yapok_fe_crc_pass)"
	@echo "make eco          yapok_fe through routing and the ECO stage (eco-pass for yapok_fe_crc_pass)"
	@echo "make signoff      the full sign-off of both revisions (signoff-base and signoff-pass alone)"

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

# Both revisions' testbench runs, each in its patched copy
bench:
	$(MAKE) base-bench
	$(MAKE) crc-pass-bench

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
-include eco/om_reset/copy.mk
-include flow/pass.mk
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
# Each revision is rebuilt to its ECO layout first. Then the project's own checks run:
# floorplan, revision compare, targets, spares, scan shift and four-state. The sign-off command
# judges each revision in turn, since two runs side by side come close to the machine's memory.
# The hand-off views are written and read back last. SIGNOFF_FLAGS passes --record or
# --release to every sign-off run.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) signoff-base
	$(MAKE) signoff-pass

signoff-base: synth base-bench-src
	$(MAKE) eco
	$(MAKE) eco-pass
	$(MAKE) check-floorplan compare-revisions COMPARE_LAYOUT=eco targets
	$(MAKE) -f tools/sim.mk scan-shift four-state
	signoff run signoff/yapok_fe.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe
	$(MAKE) handoff
	$(MAKE) readback

signoff-pass: synth-pass
	$(MAKE) eco
	$(MAKE) eco-pass
	$(MAKE) check-floorplan-pass compare-revisions COMPARE_LAYOUT=eco targets-pass check-spares-pass
	$(MAKE) scan-shift-pass four-state-pass
	signoff run signoff/yapok_fe_crc_pass.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_pass
	$(MAKE) handoff-pass
	$(MAKE) readback-pass

early: $(BUILD)/flow/yapok_fe/placed.def
	signoff run signoff/yapok_fe.toml --early $<

# CI
# The function checks of both revisions run beside the layout steps. Mutants take about seven
# minutes a revision, so CI draws them and measures coverage in the base revision, which holds
# every unit but the CRC check; make signoff-pass covers the final revision's. Each sign-off
# run gets its own folder, since a run empties the folder it writes.
CI_DIR = $(BUILD)/ci
test ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) lint
	$(MAKE) model-crc
	$(MAKE) base-bench-src
	$(MAKE) crc-pass-src
	signoff run signoff/yapok_fe.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/yapok_fe \
	  > $(CI_DIR)/function-yapok_fe.log 2>&1 & base=$$!; \
	signoff run signoff/yapok_fe_crc_pass.toml --only lock,design,bench --out $(CI_DIR)/yapok_fe_crc_pass \
	  > $(CI_DIR)/function-yapok_fe_crc_pass.log 2>&1 & pass=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$base; base=$$?; wait $$pass; pass=$$?; \
	cat $(CI_DIR)/function-yapok_fe.log $(CI_DIR)/function-yapok_fe_crc_pass.log; \
	echo "function checks: yapok_fe exit $$base, yapok_fe_crc_pass exit $$pass; layout exit $$layout"; \
	test $$base = 0 && test $$pass = 0 && test $$layout = 0

# The final revision is placed beside the base, with its floorplan and spare checks and its
# early run.
ci-layout:
	$(MAKE) synth synth-pass
	{ $(MAKE) place-pass && $(MAKE) check-spares-pass PASS_CHECK_STAGE=place \
	  && signoff run signoff/yapok_fe_crc_pass.toml --early $(BUILD)/flow/yapok_fe_crc_pass/placed.def \
	    --out $(CI_DIR)/early-yapok_fe_crc_pass; } > $(CI_DIR)/layout-yapok_fe_crc_pass.log 2>&1 & pass=$$!; \
	$(MAKE) place check-place equiv-place check-floorplan \
	  && signoff run signoff/yapok_fe.toml --early $(BUILD)/flow/yapok_fe/placed.def --out $(CI_DIR)/early-yapok_fe; \
	base=$$?; wait $$pass; pass=$$?; \
	cat $(CI_DIR)/layout-yapok_fe_crc_pass.log; \
	echo "layout: yapok_fe exit $$base, yapok_fe_crc_pass placement exit $$pass"; \
	test $$base = 0 && test $$pass = 0

clean:
	rm -rf $(BUILD)/stamps
