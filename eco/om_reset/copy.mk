# CORE RESET MEND COPIES
# Release 1.5: the bench with the core reset checks of om_data, for the base revision on the
# checkout's RTL, and for the final revision on release 1.4's copy, whose RTL carries CRC_PASS.
OM_RESET_PATCHES := $(sort $(wildcard eco/om_reset/*.patch))
BASE_BENCH_DIR   := $(or $(BUILD),build)/base_bench
CRC_PASS_DIR     := $(or $(BUILD),build)/crc_pass
CRC_PASS_PATCHES := $(sort $(wildcard eco/crc_preset/*.patch)) $(sort $(wildcard eco/spares/*.patch)) \
  $(sort $(wildcard eco/rev1/*.patch)) $(OM_RESET_PATCHES)

.PHONY: base-bench-src base-bench crc-pass-src crc-pass-synth crc-pass-bench

base-bench-src:
	$(call patched_copy,$(BASE_BENCH_DIR),$(OM_RESET_PATCHES))

base-bench: base-bench-src
	$(MAKE) -C $(BASE_BENCH_DIR) -f tools/sim.mk tb

crc-pass-src:
	$(call patched_copy,$(CRC_PASS_DIR),$(CRC_PASS_PATCHES))

crc-pass-synth: crc-pass-src
	$(MAKE) -C $(CRC_PASS_DIR) synth-crc BUILD=build

crc-pass-bench: crc-pass-src
	$(MAKE) -C $(CRC_PASS_DIR) -f tools/sim.mk tb REVISION=crc
