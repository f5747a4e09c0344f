GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_DIR ?= $(or $(BUILD),build)/synth
SYNTH_THREADS ?= $(or $(THREADS),4)

# SYNTHESIS

# The netlist depends on a hash of its inputs' content, never on their dates.
SYNTH_INPUTS = $(wildcard design.json designs/*.json) $(sort $(wildcard rtl/*.sv)) \
               constraints/yapok_fe.func.sdc constraints/yapok_fe.common.sdc /opt/signoff/sdc.tcl \
               tools/synth.tcl tools/sources.tcl

.PHONY: synth synth-crc equiv synth-stamp-FORCE

SYNTH_REVISIONS = yapok_fe yapok_fe_crc

synth: $(SYNTH_DIR)/yapok_fe/synth.v
synth-crc: $(SYNTH_DIR)/yapok_fe_crc/synth.v

$(SYNTH_REVISIONS:%=$(SYNTH_DIR)/%/inputs.sha256): $(SYNTH_DIR)/%/inputs.sha256: synth-stamp-FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo "revision $*"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_REVISIONS:%=$(SYNTH_DIR)/%/synth.v): $(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	rm -f $@
	$(GATESYN) tools/synth.tcl -revision $* -out $(SYNTH_DIR)/$* -threads $(SYNTH_THREADS) > $(SYNTH_DIR)/$*/synth.log 2>&1 \
	  || { grep -m 20 'ERROR' $(SYNTH_DIR)/$*/synth.log || true; echo "synthesis of $* failed: $(SYNTH_DIR)/$*/synth.log"; exit 1; }
	@grep -q 'FLOW-040' $(SYNTH_DIR)/$*/synth.log || { echo "$*: no FLOW-040 summary in synth.log"; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/$*/synth.log | cut -c1-200
	@cat $(SYNTH_DIR)/$*/reports/vt.txt

# SPEED GRADES
# The 1 GHz grade of the final revision: its RTL against the grade's constraints. Run in
# release 1.1's patched copy (make synth-crc-1ghz there), whose RTL the grade keeps.
SYNTH_GRADE_1GHZ_SDC = constraints/yapok_fe.func_1ghz.sdc constraints/yapok_fe_1ghz.common.sdc
SYNTH_GRADE_1GHZ_OPTIONS = -revision yapok_fe_crc -sdc yapok_fe.func_1ghz.sdc -slvt_price 0.3 -aim 0.9

.PHONY: synth-crc-1ghz
synth-crc-1ghz: $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.v

$(SYNTH_DIR)/yapok_fe_crc_1ghz/inputs.sha256: synth-stamp-FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo "options $(SYNTH_GRADE_1GHZ_OPTIONS)"; \
	   sha256sum $(SYNTH_INPUTS) $(SYNTH_GRADE_1GHZ_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.v: $(SYNTH_DIR)/yapok_fe_crc_1ghz/inputs.sha256
	rm -f $@
	$(GATESYN) tools/synth.tcl $(SYNTH_GRADE_1GHZ_OPTIONS) -out $(SYNTH_DIR)/yapok_fe_crc_1ghz -threads $(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.log 2>&1 \
	  || { grep -m 20 'ERROR' $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.log || true; \
	       echo "synthesis of yapok_fe_crc_1ghz failed: $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.log"; exit 1; }
	@grep -q 'FLOW-040' $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.log || { echo "yapok_fe_crc_1ghz: no FLOW-040 summary in synth.log"; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/yapok_fe_crc_1ghz/synth.log | cut -c1-200
	@cat $(SYNTH_DIR)/yapok_fe_crc_1ghz/reports/vt.txt

# EQUIVALENCE

# The netlist under proof; the layout's netlist goes here once it exists. With scan chains stitched,
# set EQUIV_REMOVE_PORTS = scan_out and EQUIV_CONSTANTS = scan_en: 0, scan_mode: 0.
EQUIV_REVISION ?= yapok_fe
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(EQUIV_REVISION)/synth.v
EQUIV_STAGES ?= $(SYNTH_DIR)/$(EQUIV_REVISION)/stages
EQUIV_REMOVE_PORTS ?=
EQUIV_CONSTANTS ?=
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= $(SYNTH_THREADS)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with every input one level below.
EQUIV_WORK ?= $(realpath $(SYNTH_DIR))/$(EQUIV_REVISION)/equiv

equiv: $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "no stages folder $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	$(GATESYN) tools/equiv/reference.tcl -revision $(EQUIV_REVISION) -out $(EQUIV_WORK)/in/ref.v \
	  $(if $(EQUIV_REMOVE_PORTS),-remove_ports "$(EQUIV_REMOVE_PORTS)") > $(EQUIV_WORK)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_WORK)/reference.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_WORK)/in/net.v $(EQUIV_REMOVE_PORTS)
	cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/st
	$(GATESYN) tools/equiv/job.tcl -out $(EQUIV_WORK)/job.yaml -constants "$(EQUIV_CONSTANTS)" \
	  -threads $(EQUIV_THREADS) -wall_s $(EQUIV_WALL_S) 2> $(EQUIV_WORK)/job.log || { cat $(EQUIV_WORK)/job.log; exit 1; }
	cd $(EQUIV_WORK) && code=0 && { $(EQCHECK) --config job.yaml > run.log 2>&1 || code=$$?; } && echo $$code > exit_code
	@tail -n 5 $(EQUIV_WORK)/run.log
	@code=$$(cat $(EQUIV_WORK)/exit_code); test "$$code" = 0 \
	  || { echo "equivalence of $(EQUIV_NETLIST): eqcheck exit $$code (0 equal, 1 differ, 2 no answer, 3-5 refused)"; exit 1; }
