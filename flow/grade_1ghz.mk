# 1 GHZ GRADE
# Release 1.1's function (the patched copy under build/crc_preset), synthesised against the
# grade's constraints and laid out anew on the committed floorplan with the grade's settings.
GRADE_1GHZ_NETLIST = $(CRC_PRESET_DIR)/build/synth/yapok_fe_crc_1ghz/synth.v
GRADE_1GHZ = FLOW_DESIGN=yapok_fe_crc_1ghz FLOW_GRADE=1ghz FLOW_NETLIST=$(GRADE_1GHZ_NETLIST) \
  FLOW_SDC=constraints/yapok_fe.func_1ghz.sdc FLOW_SDC_COMMON=constraints/yapok_fe_1ghz.common.sdc \
  FLOW_HANDOFF_SDC="yapok_fe_1ghz.common.sdc yapok_fe.func_1ghz.sdc yapok_fe.shift_1ghz.sdc"

.PHONY: synth-1ghz place-1ghz grt-1ghz final-1ghz eco-1ghz
synth-1ghz: crc-preset-src
	$(MAKE) -C $(CRC_PRESET_DIR) synth-crc-1ghz BUILD=build

place-1ghz: synth-1ghz
	$(MAKE) place check-floorplan $(GRADE_1GHZ)

grt-1ghz: synth-1ghz
	$(MAKE) grt $(GRADE_1GHZ)

final-1ghz: synth-1ghz
	$(MAKE) final $(GRADE_1GHZ)

eco-1ghz: synth-1ghz
	$(MAKE) eco $(GRADE_1GHZ)
