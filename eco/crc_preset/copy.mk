# CRC PRESET COPY
# Release 1.1 of the final revision: the checkout with the preset patches applied.
CRC_PRESET_DIR     := $(or $(BUILD),build)/crc_preset
CRC_PRESET_PATCHES := $(sort $(wildcard eco/crc_preset/*.patch))

.PHONY: crc-preset-src crc-preset-synth crc-preset-bench

crc-preset-src:
	$(call patched_copy,$(CRC_PRESET_DIR),$(CRC_PRESET_PATCHES))

crc-preset-synth: crc-preset-src
	$(MAKE) -C $(CRC_PRESET_DIR) synth-crc BUILD=build

crc-preset-bench: crc-preset-src
	$(MAKE) -C $(CRC_PRESET_DIR) -f tools/sim.mk tb REVISION=crc
