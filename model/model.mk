PYTHON       ?= python3
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_SRC    := $(CURDIR)/model
MODEL_BUILD  := $(CURDIR)/build/model
MODEL_LIMIT  := 300
MURPHI       := credit_loop pipeline

.PHONY: model model-figures model-seeds cases cases-check model-force

# MURPHI MODELS
# Every state of both models is explored. A verifier that reports an error, runs past
# five minutes or cannot be built fails the target.

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MURPHI)))

$(MODEL_BUILD)/%.pass: $(MODEL_SRC)/%.m model-force
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	$(RUMUR) --deadlock-detection stuck --threads 4 --colour off --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep "states, " $(MODEL_BUILD)/$*.log | sed "s/^\s*/$*: /" | tee $@

# SLOT USE

model-figures:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/slot_use.py --jobs 6 > $(MODEL_BUILD)/slot_use.txt
	cat $(MODEL_BUILD)/slot_use.txt

# Spread between seeds at the design's buffer count
SEED_COUNT   ?= 16
FIRST_SEED   ?= 1
SEED_SLOTS   ?= 40000
SEED_JOBS    ?= 2
DESIGN_CELLS := $(shell sed -n 's/.*CELLS_PER_LINK *= *\([0-9]*\).*/\1/p' rtl/yapok_fe_pkg.sv)

model-seeds:
	@test -n "$(DESIGN_CELLS)" || { echo "no CELLS_PER_LINK in rtl/yapok_fe_pkg.sv"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/slot_use.py --sizes $(DESIGN_CELLS)-$(DESIGN_CELLS) --rules plan --low-limits "" \
	  --first-seed $(FIRST_SEED) --seeds $(SEED_COUNT) --slots $(SEED_SLOTS) --jobs $(SEED_JOBS) --per-seed \
	  > $(MODEL_BUILD)/slot_use_seeds.txt
	cat $(MODEL_BUILD)/slot_use_seeds.txt

# BENCH CASES

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	@names=$$(grep -v '^#' tests/cases/index.txt) && test -n "$$names" || { echo "no cases listed"; exit 1; }; \
	for name in $$names; do \
	  $(PYTHON) model/yapok_fe_model.py tests/cases/$$name --check || exit 1; \
	done
