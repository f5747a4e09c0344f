# Bench runs in Verilator (as sign-off builds them) and in Poppy.
#   make -f tools/sim.mk tb                 every run in Verilator, base revision
#   make -f tools/sim.mk tb REVISION=crc    the same for yapok_fe_crc
#   make -f tools/sim.mk tb-run-protocol    one run
#   make -f tools/sim.mk tb-poppy           every run in Poppy

REVISION   ?= base
TB_SEED    ?= 1
TB_THREADS ?= 4

TB_TOP     := yapok_fe_tb
TB_FILES   := tb/yapok_fe_tb_pkg.sv tb/yapok_fe_tb.sv
RTL_FILES  := rtl/yapok_fe_pkg.sv $(filter-out rtl/yapok_fe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_R.sv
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
