# Bench runs in Verilator (as sign-off builds them) and in Poppy.
#   make -f tools/sim.mk tb                 every run in Verilator, base revision
#   make -f tools/sim.mk tb REVISION=crc    the same for yapok_fe_crc
#   make -f tools/sim.mk tb-run-protocol    one run
#   make -f tools/sim.mk tb-poppy           every run in Poppy
#   make -f tools/sim.mk scan-shift         scan chains of the routed netlist, in Poppy
#   make -f tools/sim.mk four-state         start from X, in Poppy

REVISION   ?= base
TB_SEED    ?= 1
TB_THREADS ?= 4

TB_TOP     := yapok_fe_tb
TB_FILES   := tb/yapok_fe_tb_pkg.sv tb/yapok_fe_tb.sv
RTL_FILES  := rtl/yapok_fe_pkg.sv $(filter-out rtl/yapok_fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TIE_MODELS := sim/TIEHIx1_ASAP7_75t_R.sv sim/TIELOx1_ASAP7_75t_R.sv
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv $(TIE_MODELS)
TB_RUNS    := workload latency idle_beats core_reset reg_reset link_enable protocol limits hot_flows \
              queues registers trace

TB_DIR     := build/tb/$(REVISION)
DEFINES_base :=
DEFINES_crc  := +define+YAPOK_FE_CRC
TB_DEFINES := $(DEFINES_$(REVISION))
TB_PLUS     = +test=$* +seed=$(TB_SEED) +period_ns=1.111

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL. Verilator's own
# closing lines start with '- ' and are left out.
TB_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
           || { echo "FAILED: $(1)"; grep -m 5 'BENCH FAIL' $(1); exit 1; }

.PHONY: tb tb-poppy tb-build
.SECONDARY:

tb: $(addprefix tb-run-,$(TB_RUNS))
tb-poppy: $(addprefix tb-poppy-,$(TB_RUNS))
tb-build: $(TB_DIR)/verilator/V$(TB_TOP)

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_FILES) $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator -o V$(TB_TOP) \
	  $(TB_DEFINES) $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) > $(TB_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(TB_DIR)/verilator.log; exit 1; }

tb-run-%: $(TB_DIR)/%.pass
	@echo "$*: pass ($$(cat $(TB_DIR)/$*.seconds) s)"

# The log is kept whether the run passes or not; only a pass leaves the .pass mark.
$(TB_DIR)/%.pass: $(TB_DIR)/verilator/V$(TB_TOP)
	@rm -f $@; start=$$(date +%s.%N); \
	$(TB_DIR)/verilator/V$(TB_TOP) $(TB_PLUS) > $(TB_DIR)/$*.log 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5 > $(TB_DIR)/$*.seconds; \
	$(call TB_JUDGE,$(TB_DIR)/$*.log)
	@touch $@

$(TB_DIR)/poppy.f: $(TB_FILES) $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(TB_DIR)
	printf '%s\n' $(TB_DEFINES) $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) > $@

tb-poppy-%: $(TB_DIR)/poppy.f
	poppy sim -f $< --top $(TB_TOP) --seed $(TB_SEED) --threads $(TB_THREADS) $(TB_PLUS) \
	  > $(TB_DIR)/poppy-$*.log 2>&1; \
	$(call TB_JUDGE,$(TB_DIR)/poppy-$*.log)
	@echo "poppy $*: pass"

# SCAN SHIFT
# The newer of the routed netlists is shifted from X with every chain loaded through
# scan_in and read on scan_out. Combinational cells are the kit's models, with every
# threshold flavour mapped onto the R cells, since only those are modelled. The flip-flops
# are the project's own (tests/scan/flops.v).
#   make -f tools/sim.mk scan-shift
#   make -f tools/sim.mk scan-shift-bad     the same with one chain cut, which must fail
SCAN_DESIGN   ?= yapok_fe
SCAN_NETLIST  ?= $(firstword $(shell ls -t build/flow/$(SCAN_DESIGN)/eco.v build/flow/$(SCAN_DESIGN)/final.v 2>/dev/null))
SCAN_RECORD   ?= build/flow/$(SCAN_DESIGN)/scan_chains.txt
SCAN_DIR      := build/verif/scan/$(SCAN_DESIGN)
SCAN_KIT      := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                   SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
SCAN_MODELS   := tests/scan/flops.v sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv
SCAN_CUT      ?= 5

define SCAN_RUN
	@test -n "$(SCAN_NETLIST)" || { echo "no routed netlist for $(SCAN_DESIGN)"; exit 1; }
	printf '%s\n' -nospecify --timescale 1ns/1ps $(foreach f,$(SCAN_KIT),-v $(f)) $(SCAN_MODELS) \
	  $(1) tests/scan/scan_shift_tb.sv > $(2).f
	status=0; poppy sim -f $(2).f --top scan_shift_tb --threads $(TB_THREADS) +chains=$(SCAN_RECORD) \
	  > $(2).log 2>&1 || status=$$?; echo "exit $$status" >> $(2).log
endef

.PHONY: scan-shift scan-shift-bad

$(SCAN_DIR)/netlist.v: $(SCAN_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "no routed netlist for $(SCAN_DESIGN)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

scan-shift: $(SCAN_DIR)/netlist.v
	$(call SCAN_RUN,$<,$(SCAN_DIR)/shift)
	@grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift.log
	@grep -qx 'exit 0' $(SCAN_DIR)/shift.log && grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log \
	  && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/shift.log || { echo "scan-shift: FAILED"; exit 1; }

# The bad input disconnects the scan input of the middle flop of chain SCAN_CUT. The run
# must report that chain and no other.
scan-shift-bad: $(SCAN_DIR)/netlist.v
	python3 tests/scan/cut_chain.py $< $(SCAN_RECORD) $(SCAN_CUT) > $(SCAN_DIR)/netlist_cut.v
	$(call SCAN_RUN,$(SCAN_DIR)/netlist_cut.v,$(SCAN_DIR)/shift_cut)
	@grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift_cut.log
	@! grep -qx 'SCAN PASS' $(SCAN_DIR)/shift_cut.log \
	  && grep -Eq '^chain +$(SCAN_CUT) .* errors +[1-9]' $(SCAN_DIR)/shift_cut.log \
	  || { echo "scan-shift-bad: the cut chain was not caught"; exit 1; }
	@echo "scan-shift-bad: the cut in chain $(SCAN_CUT) was caught"

# FOUR-STATE START
# The RTL from unknown state through both resets, a link enable and one cell a link.
#   make -f tools/sim.mk four-state                   base revision (REVISION=crc for the final)
#   make -f tools/sim.mk four-state-bad               a copy without the om_valid reset, which must fail
FOUR_DIR   := build/verif/fourstate/$(REVISION)
FOUR_FILES := tb/yapok_fe_tb_pkg.sv tests/fourstate/fourstate_tb.sv
FOUR_MODELS = $(SIM_MODELS)

define FOUR_RUN
	mkdir -p $(FOUR_DIR)
	printf '%s\n' $(TB_DEFINES) $(1) $(FOUR_MODELS) $(FOUR_FILES) > $(2).f
	status=0; poppy sim -f $(2).f --top fourstate_tb --seed $(TB_SEED) --threads $(TB_THREADS) \
	  > $(2).log 2>&1 || status=$$?; echo "exit $$status" >> $(2).log
	@grep -E '^(ID|FOURSTATE)' $(2).log | head -n 12
endef

# The same bench on the synthesized netlist, with the cell models of the scan-shift run.
FOUR_SYNTH := build/synth/$(if $(filter crc,$(REVISION)),yapok_fe_crc,yapok_fe)/synth.v

.PHONY: four-state four-state-bad four-state-netlist

four-state: $(FOUR_FILES) $(RTL_FILES) $(SIM_MODELS)
	$(call FOUR_RUN,$(RTL_FILES),$(FOUR_DIR)/run)
	@grep -qx 'exit 0' $(FOUR_DIR)/run.log && grep -qx 'FOURSTATE PASS' $(FOUR_DIR)/run.log \
	  && ! grep -q 'FOURSTATE FAIL' $(FOUR_DIR)/run.log || { echo "four-state: FAILED"; exit 1; }

four-state-bad: $(FOUR_FILES) $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(FOUR_DIR)/rtl
	cp $(RTL_FILES) $(FOUR_DIR)/rtl/
	python3 tests/fourstate/drop_reset.py $(FOUR_DIR)/rtl/fe_tx.sv om_valid
	$(call FOUR_RUN,$(addprefix $(FOUR_DIR)/rtl/,$(notdir $(RTL_FILES))),$(FOUR_DIR)/bad)
	@! grep -qx 'FOURSTATE PASS' $(FOUR_DIR)/bad.log && grep -q 'FOURSTATE FAIL.*om_valid' $(FOUR_DIR)/bad.log \
	  || { echo "four-state-bad: the missing reset was not caught"; exit 1; }
	@echo "four-state-bad: the missing om_valid reset was caught"

# The simulator takes a module from the project's files ahead of the kit's library, so the
# tie-cell models are left out here and the netlist's tie cells run on the kit's own models.
four-state-netlist: FOUR_MODELS = $(filter-out $(TIE_MODELS),$(SIM_MODELS))
four-state-netlist: $(FOUR_FILES) $(FOUR_SYNTH) tests/scan/flops.v
	mkdir -p $(FOUR_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(FOUR_SYNTH) > $(FOUR_DIR)/synth.v
	$(call FOUR_RUN,-nospecify --timescale 1ns/1ps $(foreach f,$(SCAN_KIT),-v $(f)) tests/scan/flops.v $(FOUR_DIR)/synth.v,$(FOUR_DIR)/netlist)
	@grep -qx 'exit 0' $(FOUR_DIR)/netlist.log && grep -qx 'FOURSTATE PASS' $(FOUR_DIR)/netlist.log \
	  && ! grep -q 'FOURSTATE FAIL' $(FOUR_DIR)/netlist.log || { echo "four-state-netlist: FAILED"; exit 1; }
