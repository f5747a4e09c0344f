# 1 GHZ GRADE
# Release 1.1's function (the patched copy under build/crc_preset), synthesised against the
# grade's constraints and laid out anew on the committed floorplan with the grade's settings.
GRADE_1GHZ_NETLIST = $(CRC_PRESET_DIR)/build/synth/yapok_fe_crc_1ghz/synth.v
GRADE_1GHZ = FLOW_DESIGN=yapok_fe_crc_1ghz FLOW_VARIANT=1ghz FLOW_NETLIST=$(GRADE_1GHZ_NETLIST) \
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

# CHECKS OF THE GRADE
# The grade must be a drop-in for release 1.1, so its SRAM places, orientations and
# power grid are compared with route 12's, and its abstract and pin order with route
# 12's hand-off views. Scan shift runs on its routed netlist, and the four-state start
# on release 1.1's RTL and on the grade's synthesised netlist.
GRADE_1GHZ_DIR     = $(or $(BUILD),build)/flow/yapok_fe_crc_1ghz
GRADE_1GHZ_HANDOFF = $(GRADE_1GHZ_DIR)/handoff/yapok_fe_crc_1ghz
GRADE_1GHZ_ROUTE12 = $(or $(BUILD),build)/flow/yapok_fe_crc/handoff/yapok_fe_crc

.PHONY: check-floorplan-1ghz targets-1ghz pins-1ghz handoff-1ghz readback-1ghz compare-grade \
  compare-grade-views scan-shift-1ghz four-state-1ghz
check-floorplan-1ghz targets-1ghz pins-1ghz handoff-1ghz:
	$(MAKE) $(subst -1ghz,,$@) $(GRADE_1GHZ)

readback-1ghz: compare-grade-views
	$(MAKE) readback $(GRADE_1GHZ)

compare-grade:
	python3 flow/compare_revisions.py --macro 'fakeram7_*' \
	  $(or $(BUILD),build)/flow/yapok_fe_crc/eco.def $(GRADE_1GHZ_DIR)/eco.def

compare-grade-views:
	@status=0; for view in lef pins; do \
	  if cmp -s $(GRADE_1GHZ_ROUTE12).$$view $(GRADE_1GHZ_HANDOFF).$$view; then \
	    echo "PASS $$view equals route 12's"; \
	  elif test -s $(GRADE_1GHZ_ROUTE12).$$view && test -s $(GRADE_1GHZ_HANDOFF).$$view; then \
	    echo "FAIL $$view differs from route 12's"; diff $(GRADE_1GHZ_ROUTE12).$$view $(GRADE_1GHZ_HANDOFF).$$view | head -n 5; status=1; \
	  else echo "FAIL $$view: missing view (make handoff-crc handoff-1ghz)"; status=1; fi; \
	done; exit $$status

scan-shift-1ghz:
	$(MAKE) -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_1ghz SCAN_NETLIST=$(GRADE_1GHZ_DIR)/eco.v

four-state-1ghz: synth-1ghz
	$(MAKE) -C $(CRC_PRESET_DIR) -f tools/sim.mk four-state four-state-netlist REVISION=crc \
	  FOUR_SYNTH=build/synth/yapok_fe_crc_1ghz/synth.v

# PICTURE
# The grade's routed layout, drawn from its ECO stage's DEF and scaled down for the README.
GRADE_1GHZ_PICTURE = doc/images/yapok_fe_crc_1ghz_routed.png

.PHONY: picture-1ghz
picture-1ghz:
	@test -s $(GRADE_1GHZ_DIR)/eco.def || { echo "no $(GRADE_1GHZ_DIR)/eco.def (make eco-1ghz)"; exit 1; }
	@FLOW_PICTURE_DEF=$(GRADE_1GHZ_DIR)/eco.def FLOW_PICTURE=$(GRADE_1GHZ_DIR)/eco.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(GRADE_1GHZ_DIR)/picture_eco.log 2>&1 \
	  || { tail -n 20 $(GRADE_1GHZ_DIR)/picture_eco.log; exit 1; }
	convert $(GRADE_1GHZ_DIR)/eco.png -resize 320x400 -colors 256 $(GRADE_1GHZ_PICTURE)
	@test -s $(GRADE_1GHZ_PICTURE)
