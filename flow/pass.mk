# FINAL REVISION OF RELEASE 1.5
# Release 1.4's function (CRC_PASS and revision code 1 in the RTL, the patched copy under
# build/crc_pass) with the core reset mend, laid out anew on the committed floorplan with
# spare cells and release 1.3's settings.
PASS_NETLIST = $(CRC_PASS_DIR)/build/synth/yapok_fe_crc/synth.v
PASS = FLOW_DESIGN=yapok_fe_crc_pass FLOW_VARIANT=spares FLOW_NETLIST=$(PASS_NETLIST) \
  FLOW_EXTRA_place=flow/spare_cells.tcl FLOW_EXTRA_cts=flow/scan_restitch.tcl FLOW_HANDOFF_SPARES=1

.PHONY: synth-pass place-pass grt-pass final-pass eco-pass
synth-pass: crc-pass-synth

place-pass: synth-pass
	$(MAKE) place check-floorplan $(PASS)

grt-pass: synth-pass
	$(MAKE) grt $(PASS)

final-pass: synth-pass
	$(MAKE) final $(PASS)

eco-pass: synth-pass
	$(MAKE) eco $(PASS)

# CHECKS
# The floorplan is the base's: SRAM places, orientations and grid are compared with the base
# by make compare-revisions, and outline, pins and pin order by sign-off. Scan shift runs on
# the routed netlist, and the four-state start on the patched RTL and its synthesised netlist.
PASS_DIR = $(or $(BUILD),build)/flow/yapok_fe_crc_pass

.PHONY: check-floorplan-pass targets-pass pins-pass handoff-pass readback-pass scan-shift-pass \
  four-state-pass check-spares-pass
check-floorplan-pass targets-pass pins-pass handoff-pass readback-pass:
	$(MAKE) $(subst -pass,,$@) $(PASS)

scan-shift-pass:
	$(MAKE) -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_pass SCAN_NETLIST=$(PASS_DIR)/eco.v

four-state-pass: synth-pass
	$(MAKE) -C $(CRC_PASS_DIR) -f tools/sim.mk four-state four-state-netlist REVISION=crc

PASS_CHECK_STAGE ?= eco
check-spares-pass: $(PASS_DIR)/$(PASS_CHECK_STAGE).odb
	@FLOW_DESIGN=yapok_fe_crc_pass FLOW_VARIANT=spares FLOW_OUT=$(PASS_DIR) FLOW_REPORT_STAGE=$(PASS_CHECK_STAGE) \
	  FLOW_SCAN_RECORD=$(PASS_DIR)/scan_chains.txt \
	  $(PNR) $(PNR_FLAGS) flow/check_spares.tcl > $(PASS_DIR)/check_spares.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) spares' $(PASS_DIR)/check_spares.log \
	    || { tail -n 5 $(PASS_DIR)/check_spares.log; echo "FAIL spares: no verdict in $(PASS_DIR)/check_spares.log"; exit 1; }; \
	  exit $${status:-0}
