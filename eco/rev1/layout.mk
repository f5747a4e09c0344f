# METAL REVISION 1 ON RELEASE 1.3
# Release 1.4 of the final revision: the CRC pass bit and revision code 1, wired from the
# spare cells of release 1.3's routed database by eco/rev1/layout.tcl, in metal alone. The
# stage is named rev1, beside the flow's own stages of the design yapok_fe_crc_rev1.
CRC_REV1_START    = $(or $(BUILD),build)/flow/yapok_fe_crc_spares
CRC_REV1_FLOW_DIR = $(or $(BUILD),build)/flow/yapok_fe_crc_rev1
CRC_REV1_LIST     = $(CRC_REV1_START)/handoff/yapok_fe_crc_spares.spares
CRC_REV1_USED     = $(CRC_REV1_FLOW_DIR)/rev1_spares_used.txt
CRC_REV1_FLOW     = FLOW_DESIGN=yapok_fe_crc_rev1 FLOW_VARIANT=spares FLOW_HANDOFF_STAGE=rev1 \
  FLOW_HANDOFF_SPARES=1 FLOW_SPARES_USED=$(CRC_REV1_USED)

# For the fault runs: a link whose edit is left out, the revision bit left at 0, and a stop
# before routing.
CRC_REV1_LEAVE_OUT ?=
CRC_REV1_REVISION  ?= 1
CRC_REV1_UNROUTED  ?= 0
export CRC_REV1_LEAVE_OUT CRC_REV1_REVISION CRC_REV1_UNROUTED

CRC_REV1_INPUTS = eco/rev1/layout.tcl flow/load_corners.tcl flow/settings.tcl flow/settings_route.tcl \
  flow/settings_spares.tcl flow/settings_route_spares.tcl flow/units.tcl tools/pnr.mk \
  $(CRC_REV1_START)/eco.odb $(CRC_REV1_START)/eco.spef $(CRC_REV1_START)/scan_chains.txt $(CRC_REV1_LIST)

.PHONY: crc-rev1 crc-rev1-layout check-spares-rev1 targets-rev1 pins-rev1 handoff-rev1 readback-rev1 \
  compare-rev1-views scan-shift-rev1 four-state-rev1 paths-rev1 equiv-rev1 masks-rev1 picture-rev1 signoff-rev1
.PRECIOUS: $(CRC_REV1_FLOW_DIR)/rev1.odb

# The start database is not a prerequisite, so that this stage never rebuilds release 1.3.
# make crc-rev1 brings release 1.3 and its spare listing up to date first.
$(CRC_REV1_FLOW_DIR)/rev1.sha256: FORCE
	@mkdir -p $(@D)
	@for input in $(CRC_REV1_INPUTS); do \
	  test -s $$input || { echo "flow: rev1: no $$input (make eco-spares handoff-spares first)"; exit 1; }; done
	@{ echo "leave out '$(CRC_REV1_LEAVE_OUT)', revision '$(CRC_REV1_REVISION)', unrouted '$(CRC_REV1_UNROUTED)'"; \
	   sha256sum $(CRC_REV1_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CRC_REV1_FLOW_DIR)/rev1.odb: $(CRC_REV1_FLOW_DIR)/rev1.sha256
	@echo "flow: metal revision 1 on release 1.3"
	@FLOW_OUT=$(CRC_REV1_START) FLOW_DESIGN=yapok_fe_crc_spares FLOW_VARIANT=spares CRC_REV1_OUT=$(CRC_REV1_FLOW_DIR) \
	  CRC_REV1_SPARES=$(CRC_REV1_LIST) \
	  $(PNR) $(PNR_FLAGS) eco/rev1/layout.tcl > $(CRC_REV1_FLOW_DIR)/rev1.log 2>&1 \
	  || { tail -n 20 $(CRC_REV1_FLOW_DIR)/rev1.log; echo "flow: metal revision 1 failed, see $(CRC_REV1_FLOW_DIR)/rev1.log"; exit 1; }
	@cp $(CRC_REV1_START)/scan_chains.txt $(CRC_REV1_FLOW_DIR)/scan_chains.txt
	@grep -h '$(PNR_TIMES)' $(CRC_REV1_FLOW_DIR)/rev1.log | sed 's/^/  /' || true
	@grep -E '^(before|spares used|nets taken)' $(CRC_REV1_FLOW_DIR)/rev1_eco.txt

$(CRC_REV1_FLOW_DIR)/rev1.def $(CRC_REV1_FLOW_DIR)/rev1.v $(CRC_REV1_USED): $(CRC_REV1_FLOW_DIR)/rev1.odb
	@test -s $@ || { echo "flow: rev1 wrote no $@"; exit 1; }
	@touch $@

crc-rev1-layout: $(CRC_REV1_FLOW_DIR)/rev1.def $(CRC_REV1_FLOW_DIR)/rev1.v

# Release 1.3 and its spare listing, the change, then the flow's GDS, extraction, timing and
# clock reports of it, and the paths through the new gates.
crc-rev1:
	$(MAKE) eco-spares
	$(MAKE) handoff-spares
	$(MAKE) crc-rev1-layout
	$(MAKE) $(CRC_REV1_FLOW_DIR)/rev1.gds $(CRC_REV1_FLOW_DIR)/rev1_report.txt $(CRC_REV1_FLOW_DIR)/clocks_rev1.txt \
	  $(CRC_REV1_FLOW)
	$(MAKE) paths-rev1

# PATHS THROUGH THE CHANGE
# The worst setup path through each receiver's check result on release 1.3, and through its
# accept term after the change, each from its own stage's extraction.
paths-rev1: $(CRC_REV1_FLOW_DIR)/rev1_report.txt
	@FLOW_OUT=$(CRC_REV1_FLOW_DIR) FLOW_DESIGN=yapok_fe_crc_rev1 FLOW_VARIANT=spares FLOW_REPORT_STAGE=rev1 \
	  CRC_REV1_BEFORE=$(CRC_REV1_FLOW_DIR)/rev1_eco.txt \
	  $(PNR) $(PNR_FLAGS) eco/rev1/report_paths.tcl > $(CRC_REV1_FLOW_DIR)/report_paths_rev1.log 2>&1 \
	  || { tail -n 20 $(CRC_REV1_FLOW_DIR)/report_paths_rev1.log; echo "flow: paths of rev1 failed"; exit 1; }
	@cat $(CRC_REV1_FLOW_DIR)/rev1_paths.txt

# CHECKS
# The spare check knows the cells that the change used, and passes on all the others.
check-spares-rev1: $(CRC_REV1_FLOW_DIR)/rev1.odb
	@FLOW_DESIGN=yapok_fe_crc_rev1 FLOW_VARIANT=spares FLOW_OUT=$(CRC_REV1_FLOW_DIR) FLOW_REPORT_STAGE=rev1 \
	  FLOW_SCAN_RECORD=$(CRC_REV1_FLOW_DIR)/scan_chains.txt FLOW_SPARES_USED=$(CRC_REV1_USED) \
	  $(PNR) $(PNR_FLAGS) flow/check_spares.tcl > $(CRC_REV1_FLOW_DIR)/check_spares.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) spares' $(CRC_REV1_FLOW_DIR)/check_spares.log \
	    || { tail -n 5 $(CRC_REV1_FLOW_DIR)/check_spares.log; echo "FAIL spares: no verdict in $(CRC_REV1_FLOW_DIR)/check_spares.log"; exit 1; }; \
	  exit $${status:-0}

# Hand-off views as for release 1.3; the abstract and pin order must still equal route 12's.
CRC_REV1_HANDOFF = $(CRC_REV1_FLOW_DIR)/handoff/yapok_fe_crc_rev1
CRC_REV1_ROUTE12 = $(or $(BUILD),build)/flow/yapok_fe_crc/handoff/yapok_fe_crc

targets-rev1 pins-rev1 handoff-rev1:
	$(MAKE) $(subst -rev1,,$@) $(CRC_REV1_FLOW)

readback-rev1: compare-rev1-views
	$(MAKE) readback $(CRC_REV1_FLOW)

compare-rev1-views:
	@status=0; for view in lef pins; do \
	  if cmp -s $(CRC_REV1_ROUTE12).$$view $(CRC_REV1_HANDOFF).$$view; then \
	    echo "PASS $$view equals route 12's"; \
	  elif test -s $(CRC_REV1_ROUTE12).$$view && test -s $(CRC_REV1_HANDOFF).$$view; then \
	    echo "FAIL $$view differs from route 12's"; diff $(CRC_REV1_ROUTE12).$$view $(CRC_REV1_HANDOFF).$$view | head -n 5; status=1; \
	  else echo "FAIL $$view: missing view (make handoff-crc handoff-rev1)"; status=1; fi; \
	done; exit $$status

# The spare flop is outside the chains, which stay release 1.3's.
scan-shift-rev1:
	$(MAKE) -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_rev1 SCAN_NETLIST=$(CRC_REV1_FLOW_DIR)/rev1.v \
	  SCAN_RECORD=$(CRC_REV1_FLOW_DIR)/scan_chains.txt

# The RTL and the copy's netlist, then the edited netlist, which must know the bit after reset.
four-state-rev1: crc-rev1-synth $(CRC_REV1_FLOW_DIR)/rev1.v
	$(MAKE) -C $(CRC_REV1_DIR) -f tools/sim.mk four-state four-state-netlist REVISION=crc
	$(MAKE) -C $(CRC_REV1_DIR) -f tools/sim.mk four-state-netlist REVISION=crc \
	  FOUR_SYNTH=$(abspath $(CRC_REV1_FLOW_DIR)/rev1.v) FOUR_DIR=build/verif/fourstate/eco

# The edited netlist against the patched copy's RTL, in functional mode. On release 1.4 the
# proof ends undecided (exit 2), so it stays out of signoff-rev1, whose sign-off run proves
# the netlist against the copy's netlist and RTL.
equiv-rev1: $(CRC_REV1_FLOW_DIR)/rev1.v crc-rev1-synth
	$(MAKE) -C $(CRC_REV1_DIR) equiv BUILD=build EQUIV_REVISION=yapok_fe_crc \
	  EQUIV_NETLIST=$(abspath $(CRC_REV1_FLOW_DIR)/rev1.v) EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_CONSTANTS="scan_en: 0, scan_mode: 0"

# Masks that the change touched: release 1.3's GDS against release 1.4's, layer by layer.
masks-rev1: $(CRC_REV1_FLOW_DIR)/rev1.gds
	$(PYTHON_EXE) flow/compare_masks.py --before $(CRC_REV1_START)/eco.gds --after $(CRC_REV1_FLOW_DIR)/rev1.gds \
	  --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt --base-below M1 --jobs $(THREADS) --out $(CRC_REV1_FLOW_DIR)/rev1_masks.txt

# PICTURE
CRC_REV1_PICTURE = doc/images/yapok_fe_crc_rev1_eco.png

picture-rev1: $(CRC_REV1_FLOW_DIR)/rev1.def
	@FLOW_PICTURE_DEF=$(CRC_REV1_FLOW_DIR)/rev1.def FLOW_PICTURE=$(CRC_REV1_FLOW_DIR)/rev1.png \
	  FLOW_PICTURE_NETS=$(CRC_REV1_FLOW_DIR)/rev1_nets.txt FLOW_PICTURE_CELLS=$(CRC_REV1_USED) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui eco/rev1/picture.tcl > $(CRC_REV1_FLOW_DIR)/picture_rev1.log 2>&1 \
	  || { tail -n 20 $(CRC_REV1_FLOW_DIR)/picture_rev1.log; exit 1; }
	convert $(CRC_REV1_FLOW_DIR)/rev1.png -resize 480x600 -colors 256 $(CRC_REV1_PICTURE)
	@test -s $(CRC_REV1_PICTURE)

# SIGN-OFF
signoff-rev1: synth-crc
	$(MAKE) eco-crc
	$(MAKE) handoff-crc
	$(MAKE) crc-rev1-synth
	$(MAKE) crc-rev1
	$(MAKE) check-spares-rev1 targets-rev1 scan-shift-rev1 four-state-rev1 masks-rev1
	signoff run signoff/yapok_fe_crc_rev1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/yapok_fe_crc_rev1
	$(MAKE) handoff-rev1
	$(MAKE) readback-rev1
