SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS ?= 4

RTL_FILES := rtl/yapok_fe_pkg.sv $(filter-out rtl/yapok_fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: all help test ci lint model cases bench synth synth-crc floorplan place check-floorplan early signoff signoff-crc clean

all: bench synth place

help:
	@echo "make test         what CI runs: lock, design and bench checks of both revisions, the flow"
	@echo "                  through placement, equivalence, the early sign-off and the floorplan check"
	@echo "make bench        every testbench run in the simulator"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make synth        synthesis of yapok_fe (synth-crc for yapok_fe_crc)"
	@echo "make place        floorplan, grid, scan, placement"
	@echo "make signoff      the full sign-off of both revisions"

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

lint:
	verilator --lint-only -Wall --top-module yapok_fe rtl/lint.vlt $(RTL_FILES) $(SIM_MODELS)
	verilator --lint-only -Wall --top-module yapok_fe +define+YAPOK_FE_CRC rtl/lint.vlt $(RTL_FILES) $(SIM_MODELS)

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include model/model.mk
-include flow/flow.mk

# SIGN-OFF
signoff:
	signoff run signoff/yapok_fe.toml

signoff-crc:
	signoff run signoff/yapok_fe_crc.toml

early: $(BUILD)/flow/yapok_fe/placed.def
	signoff run signoff/yapok_fe.toml --early $<

test ci:
	bash tools/ci.sh

clean:
	rm -rf $(BUILD)/stamps
