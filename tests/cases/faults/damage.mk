THREADS ?= 2
include tools/pnr.mk

DESIGN   ?= yapok_fe
FLOW_DIR := build/flow/$(DESIGN)
export FLOW_DESIGN = $(DESIGN)
export FLOW_OUT = $(FLOW_DIR)
export FLOW_THREADS = $(THREADS)

.PHONY: scan-chain-cut reset-dropped pin-off-edge spare-output-used sram-moved grid-wire-dropped cells-removed

# ROUTED NETLIST
CHAIN ?= 12

scan-chain-cut:
	python3 tests/scan/cut_chain.py $(FLOW_DIR)/eco.v $(FLOW_DIR)/scan_chains.txt $(CHAIN) > $(FLOW_DIR)/eco.cut.v
	mv $(FLOW_DIR)/eco.cut.v $(FLOW_DIR)/eco.v

# RTL
RTL_FILE ?= rtl/fe_rx.sv
REGISTER ?= im_credit

reset-dropped:
	python3 tests/fourstate/drop_reset.py $(RTL_FILE) $(REGISTER)

# ROUTED DATABASE
PIN      ?= im_data[5]
LOCATION ?= 20 10

pin-off-edge:
	FAULT_PIN='$(PIN)' FAULT_LOCATION='$(LOCATION)' $(PNR) $(PNR_FLAGS) tests/cases/faults/move_pin.tcl \
	  > $(FLOW_DIR)/fault_pin.log 2>&1 || { tail -n 5 $(FLOW_DIR)/fault_pin.log; exit 1; }

# A spare NAND2 of the variant with spare cells is put to use, in the database that the
# spare check reads.
spare-output-used:
	FAULT_STAGE='$(STAGE)' $(PNR) $(PNR_FLAGS) tests/cases/faults/use_spare_output.tcl \
	  > $(FLOW_DIR)/fault_spare.log 2>&1 || { tail -n 5 $(FLOW_DIR)/fault_spare.log; exit 1; }

# LAYOUT DEF
STAGE    ?= eco
SRAM     ?= g_link[4].u_buf.u_sram.u_macro
SHIFT_UM ?= 0.54
NET      ?= VDD
LAYER    ?= M8

sram-moved:
	python3 tests/cases/faults/edit_def.py $(FLOW_DIR)/$(STAGE).def --component '$(SRAM)' --shift-um $(SHIFT_UM)

grid-wire-dropped:
	python3 tests/cases/faults/edit_def.py $(FLOW_DIR)/$(STAGE).def --drop-wire $(NET) --layer $(LAYER)

# Every cell of the given masters leaves the DEF, with its pins on the nets, so the
# DEF still reads and only the cell area falls.
CELLS ?= OA332x1_ASAP7_75t_R

cells-removed:
	awk -v cells='$(CELLS)' ' \
	  BEGIN { split(cells, list, " "); for (i in list) wanted[list[i]] = 1 } \
	  NR == FNR { if ($$1 == "-" && ($$3 in wanted)) { removed[$$2] = 1; count++ } next } \
	  /^COMPONENTS / { print "COMPONENTS", $$2 - count, ";"; section = "COMPONENTS"; next } \
	  /^NETS / { print; section = "NETS"; next } \
	  /^END / { section = "" } \
	  section == "COMPONENTS" && $$1 == "-" && ($$2 in removed) { next } \
	  section == "NETS" { \
	    line = "   "; \
	    for (i = 1; i <= NF; i++) { if ($$i == "(" && ($$(i + 1) in removed)) i += 3; else line = line " " $$i } \
	    $$0 = line } \
	  { print } \
	  END { print count " cells removed" > "/dev/stderr"; if (count == 0) exit 1 }' \
	  $(FLOW_DIR)/$(STAGE).def $(FLOW_DIR)/$(STAGE).def > $(FLOW_DIR)/$(STAGE).cut.def
	mv $(FLOW_DIR)/$(STAGE).cut.def $(FLOW_DIR)/$(STAGE).def
