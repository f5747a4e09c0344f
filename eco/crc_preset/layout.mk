# PRESET ECO ON ROUTE 12
# Release 1.1 of the final revision: the CRC-8 preset to all ones, edited into
# the routed database of release 1.0 by eco/crc_preset/layout.tcl. The stage is
# named preset, beside the flow's own stages of the design yapok_fe_crc_preset.
CRC_PRESET_START = $(or $(BUILD),build)/flow/yapok_fe_crc
CRC_PRESET_FLOW_DIR   = $(or $(BUILD),build)/flow/yapok_fe_crc_preset
CRC_PRESET_FLOW  = FLOW_DESIGN=yapok_fe_crc_preset FLOW_HANDOFF_STAGE=preset

# For the fault runs: a link whose edit is left out, and a stop before routing.
CRC_PRESET_LEAVE_OUT ?=
CRC_PRESET_UNROUTED  ?= 0
export CRC_PRESET_LEAVE_OUT CRC_PRESET_UNROUTED

CRC_PRESET_INPUTS = eco/crc_preset/layout.tcl flow/load_corners.tcl flow/settings.tcl \
  flow/settings_route.tcl flow/units.tcl tools/pnr.mk \
  $(CRC_PRESET_START)/eco.odb $(CRC_PRESET_START)/eco.spef

.PHONY: crc-preset crc-preset-layout
.PRECIOUS: $(CRC_PRESET_FLOW_DIR)/preset.odb

# The start database is not a prerequisite, so that this stage never rebuilds
# route 12. make crc-preset brings route 12 up to date first.
$(CRC_PRESET_FLOW_DIR)/preset.sha256: FORCE
	@mkdir -p $(@D)
	@for input in $(CRC_PRESET_INPUTS); do \
	  test -s $$input || { echo "flow: preset: no $$input (make eco-crc first)"; exit 1; }; done
	@{ echo "leave out '$(CRC_PRESET_LEAVE_OUT)', unrouted '$(CRC_PRESET_UNROUTED)'"; \
	   sha256sum $(CRC_PRESET_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CRC_PRESET_FLOW_DIR)/preset.odb: $(CRC_PRESET_FLOW_DIR)/preset.sha256
	@echo "flow: preset ECO on route 12"
	@FLOW_OUT=$(CRC_PRESET_START) FLOW_DESIGN=yapok_fe_crc CRC_PRESET_OUT=$(CRC_PRESET_FLOW_DIR) \
	  $(PNR) $(PNR_FLAGS) eco/crc_preset/layout.tcl > $(CRC_PRESET_FLOW_DIR)/preset.log 2>&1 \
	  || { tail -n 20 $(CRC_PRESET_FLOW_DIR)/preset.log; echo "flow: preset ECO failed, see $(CRC_PRESET_FLOW_DIR)/preset.log"; exit 1; }
	@grep -h '$(PNR_TIMES)' $(CRC_PRESET_FLOW_DIR)/preset.log | sed 's/^/  /' || true
	@grep -E '^(before|cells added|nets taken)' $(CRC_PRESET_FLOW_DIR)/preset_eco.txt

$(CRC_PRESET_FLOW_DIR)/preset.def $(CRC_PRESET_FLOW_DIR)/preset.v: $(CRC_PRESET_FLOW_DIR)/preset.odb
	@test -s $@ || { echo "flow: preset wrote no $@"; exit 1; }
	@touch $@

crc-preset-layout: $(CRC_PRESET_FLOW_DIR)/preset.def $(CRC_PRESET_FLOW_DIR)/preset.v

# Route 12, the ECO, then the flow's GDS, extraction, timing and clock reports of it
crc-preset:
	$(MAKE) eco-crc
	$(MAKE) crc-preset-layout
	$(MAKE) $(CRC_PRESET_FLOW_DIR)/preset.gds $(CRC_PRESET_FLOW_DIR)/preset_report.txt $(CRC_PRESET_FLOW_DIR)/clocks_preset.txt \
	  $(CRC_PRESET_FLOW)

# Targets, pin order, hand-off views and their read-back, as for the two revisions.
# The ECO's abstract and pin order must also equal route 12's, which the chip team holds.
CRC_PRESET_HANDOFF = $(CRC_PRESET_FLOW_DIR)/handoff/yapok_fe_crc_preset
CRC_PRESET_ROUTE12 = $(CRC_PRESET_START)/handoff/yapok_fe_crc

.PHONY: targets-preset pins-preset handoff-preset readback-preset compare-preset-views
targets-preset pins-preset handoff-preset:
	$(MAKE) $(subst -preset,,$@) $(CRC_PRESET_FLOW)

readback-preset: compare-preset-views
	$(MAKE) readback $(CRC_PRESET_FLOW)

compare-preset-views:
	@status=0; for view in lef pins; do \
	  if cmp -s $(CRC_PRESET_ROUTE12).$$view $(CRC_PRESET_HANDOFF).$$view; then \
	    echo "PASS $$view equals route 12's"; \
	  elif test -s $(CRC_PRESET_ROUTE12).$$view && test -s $(CRC_PRESET_HANDOFF).$$view; then \
	    echo "FAIL $$view differs from route 12's"; diff $(CRC_PRESET_ROUTE12).$$view $(CRC_PRESET_HANDOFF).$$view | head -n 5; status=1; \
	  else echo "FAIL $$view: missing view (make handoff-crc handoff-preset)"; status=1; fi; \
	done; exit $$status
