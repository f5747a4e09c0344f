# METAL REVISION 1 COPY
# Release 1.4 of the final revision: release 1.3's copy with the CRC pass bit and revision code 1.
CRC_REV1_DIR     := $(or $(BUILD),build)/crc_rev1
CRC_REV1_PATCHES := $(sort $(wildcard eco/crc_preset/*.patch)) $(sort $(wildcard eco/spares/*.patch)) \
  $(sort $(wildcard eco/rev1/*.patch))

.PHONY: crc-rev1-src crc-rev1-synth crc-rev1-bench

crc-rev1-src:
	$(call patched_copy,$(CRC_REV1_DIR),$(CRC_REV1_PATCHES))

crc-rev1-synth: crc-rev1-src
	$(MAKE) -C $(CRC_REV1_DIR) synth-crc BUILD=build

crc-rev1-bench: crc-rev1-src
	$(MAKE) -C $(CRC_REV1_DIR) -f tools/sim.mk tb REVISION=crc
