# SPARES AND REVISION BITS
# Release 1.3 of the final revision: release 1.1's function with the metal revision bits (the
# patched copy under build/crc_spares), laid out anew on the committed floorplan with spare
# cells and the variant's own settings.
SPARES_NETLIST = $(CRC_SPARES_DIR)/build/synth/yapok_fe_crc/synth.v
SPARES = FLOW_DESIGN=yapok_fe_crc_spares FLOW_VARIANT=spares FLOW_NETLIST=$(SPARES_NETLIST) \
  FLOW_EXTRA_place=flow/spare_cells.tcl FLOW_EXTRA_cts=flow/scan_restitch.tcl FLOW_HANDOFF_SPARES=1

.PHONY: synth-spares place-spares grt-spares final-spares eco-spares
synth-spares: crc-spares-synth

place-spares: synth-spares
	$(MAKE) place check-floorplan $(SPARES)

grt-spares: synth-spares
	$(MAKE) grt $(SPARES)

final-spares: synth-spares
	$(MAKE) final $(SPARES)

eco-spares: synth-spares
	$(MAKE) eco $(SPARES)

# CHECKS
# A drop-in for release 1.1: SRAM places, orientations and grid are compared with route 12's,
# and the abstract and pin order with route 12's hand-off views. Scan shift runs on the routed
# netlist, and the four-state start on the patched RTL and its synthesised netlist.
SPARES_DIR     = $(or $(BUILD),build)/flow/yapok_fe_crc_spares
SPARES_HANDOFF = $(SPARES_DIR)/handoff/yapok_fe_crc_spares
SPARES_ROUTE12 = $(or $(BUILD),build)/flow/yapok_fe_crc/handoff/yapok_fe_crc

.PHONY: check-floorplan-spares targets-spares pins-spares handoff-spares readback-spares compare-spares \
  compare-spares-views scan-shift-spares four-state-spares check-spares
check-floorplan-spares targets-spares pins-spares handoff-spares:
	$(MAKE) $(subst -spares,,$@) $(SPARES)

readback-spares: compare-spares-views
	$(MAKE) readback $(SPARES)

compare-spares:
	python3 flow/compare_revisions.py --macro 'fakeram7_*' \
	  $(or $(BUILD),build)/flow/yapok_fe_crc/eco.def $(SPARES_DIR)/eco.def

compare-spares-views:
	@status=0; for view in lef pins; do \
	  if cmp -s $(SPARES_ROUTE12).$$view $(SPARES_HANDOFF).$$view; then \
	    echo "PASS $$view equals route 12's"; \
	  elif test -s $(SPARES_ROUTE12).$$view && test -s $(SPARES_HANDOFF).$$view; then \
	    echo "FAIL $$view differs from route 12's"; diff $(SPARES_ROUTE12).$$view $(SPARES_HANDOFF).$$view | head -n 5; status=1; \
	  else echo "FAIL $$view: missing view (make handoff-crc handoff-spares)"; status=1; fi; \
	done; exit $$status

scan-shift-spares:
	$(MAKE) -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_spares SCAN_NETLIST=$(SPARES_DIR)/eco.v

four-state-spares: synth-spares
	$(MAKE) -C $(CRC_SPARES_DIR) -f tools/sim.mk four-state four-state-netlist REVISION=crc

SPARES_CHECK_STAGE ?= eco
check-spares: $(SPARES_DIR)/$(SPARES_CHECK_STAGE).odb
	@FLOW_DESIGN=yapok_fe_crc_spares FLOW_VARIANT=spares FLOW_OUT=$(SPARES_DIR) FLOW_REPORT_STAGE=$(SPARES_CHECK_STAGE) \
	  FLOW_SCAN_RECORD=$(SPARES_DIR)/scan_chains.txt \
	  $(PNR) $(PNR_FLAGS) flow/check_spares.tcl > $(SPARES_DIR)/check_spares.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) spares' $(SPARES_DIR)/check_spares.log \
	    || { tail -n 5 $(SPARES_DIR)/check_spares.log; echo "FAIL spares: no verdict in $(SPARES_DIR)/check_spares.log"; exit 1; }; \
	  exit $${status:-0}

# PICTURE
SPARES_PICTURE = doc/images/yapok_fe_crc_spares_routed.png

.PHONY: picture-spares
picture-spares:
	@test -s $(SPARES_DIR)/eco.def || { echo "no $(SPARES_DIR)/eco.def (make eco-spares)"; exit 1; }
	@FLOW_PICTURE_DEF=$(SPARES_DIR)/eco.def FLOW_PICTURE=$(SPARES_DIR)/eco.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(SPARES_DIR)/picture_eco.log 2>&1 \
	  || { tail -n 20 $(SPARES_DIR)/picture_eco.log; exit 1; }
	convert $(SPARES_DIR)/eco.png -resize 320x400 -colors 256 $(SPARES_PICTURE)
	@test -s $(SPARES_PICTURE)
