# SPARES COPY
# Release 1.3 of the final revision: release 1.1's copy with the metal revision bits.
CRC_SPARES_DIR     := $(or $(BUILD),build)/crc_spares
CRC_SPARES_PATCHES := $(sort $(wildcard eco/crc_preset/*.patch)) $(sort $(wildcard eco/spares/*.patch))

.PHONY: crc-spares-src crc-spares-synth crc-spares-bench

crc-spares-src:
	$(call patched_copy,$(CRC_SPARES_DIR),$(CRC_SPARES_PATCHES))

crc-spares-synth: crc-spares-src
	$(MAKE) -C $(CRC_SPARES_DIR) synth-crc BUILD=build

crc-spares-bench: crc-spares-src
	$(MAKE) -C $(CRC_SPARES_DIR) -f tools/sim.mk tb REVISION=crc
