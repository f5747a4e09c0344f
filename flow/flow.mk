# LAYOUT
# Each stage reads the database of the one before and saves its own, and is
# redone when the hash of its scripts, settings or netlist changes.

FLOW_DESIGN  ?= yapok_fe
FLOW_DIR     ?= $(or $(BUILD),build)/flow/$(FLOW_DESIGN)
FLOW_NETLIST ?= $(or $(BUILD),build)/synth/$(FLOW_DESIGN)/synth.v
FLOW_SDC     ?= constraints/yapok_fe.func.sdc
FLOW_THREADS ?= $(or $(THREADS),4)
OPENROAD     ?= openroad

FLOW_FROZEN     ?=
FLOW_DIE_WIDTH  ?=
# A variant laid out anew on the released floorplan reads flow/settings_$(FLOW_VARIANT).tcl and
# flow/settings_route_$(FLOW_VARIANT).tcl where they exist, after the released settings. The
# 1 GHz grade's sign-off configuration names it FLOW_GRADE. A stage script of the variant's
# own comes in through FLOW_EXTRA_place or FLOW_EXTRA_cts.
FLOW_GRADE      ?=
FLOW_VARIANT    ?= $(FLOW_GRADE)
FLOW_SDC_COMMON ?= constraints/yapok_fe.common.sdc
FLOW_EXTRA_place ?=
FLOW_EXTRA_cts   ?=

export FLOW_DESIGN FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_FROZEN FLOW_DIE_WIDTH FLOW_VARIANT
export FLOW_OUT = $(FLOW_DIR)

FLOW_COMMON  = flow/settings.tcl flow/units.tcl flow/load_stage.tcl tools/pnr.mk \
               $(if $(FLOW_VARIANT),$(wildcard flow/settings_$(FLOW_VARIANT).tcl))
FLOW_INPUTS_floorplan    = flow/setup.tcl flow/floorplan.tcl flow/pins.tcl $(FLOW_NETLIST) \
                           $(FLOW_SDC) $(FLOW_SDC_COMMON) /opt/signoff/sdc.tcl \
                           flow/floorplan_frozen.tcl $(filter-out derive,$(FLOW_FROZEN))
FLOW_INPUTS_pdn          = flow/pdn.tcl
FLOW_INPUTS_scan_swap    = flow/scan_swap.tcl
FLOW_INPUTS_global_place = flow/global_place.tcl
FLOW_INPUTS_scan_stitch  = flow/scan_stitch.tcl
FLOW_INPUTS_place        = flow/place.tcl $(FLOW_EXTRA_place)
FLOW_INPUTS_report_place = flow/report_place.tcl
FLOW_INPUTS_picture      = flow/picture.tcl
FLOW_LATE    = flow/settings_route.tcl flow/load_corners.tcl \
               $(if $(FLOW_VARIANT),$(wildcard flow/settings_route_$(FLOW_VARIANT).tcl))
FLOW_INPUTS_cts          = flow/cts.tcl $(FLOW_LATE) $(FLOW_EXTRA_cts)
FLOW_INPUTS_grt          = flow/grt.tcl $(FLOW_LATE)
FLOW_INPUTS_route        = flow/route.tcl $(FLOW_LATE)
FLOW_INPUTS_final        = flow/final.tcl $(FLOW_LATE)
FLOW_INPUTS_eco          = flow/eco.tcl $(FLOW_LATE)

# FORCE is phony, so a blanket .SECONDARY elsewhere cannot stop the stage hashes from being checked.
.PHONY: floorplan place check-floorplan early-def cts grt route final gds eco FORCE
.PRECIOUS: $(FLOW_DIR)/%.sha256 $(FLOW_DIR)/%.odb

floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place_report.txt $(FLOW_DIR)/place.png
early-def: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/floorplan.sha256: | $(FLOW_NETLIST)
$(FLOW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "die width '$(FLOW_DIE_WIDTH)', frozen floorplan '$(FLOW_FROZEN)'"; \
	   sha256sum $(FLOW_COMMON) $(FLOW_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The ECO works from the sign-off tool's extraction and slew report of the routed layout.
# That run fails while slews are over their limit, so only its report is required.
FLOW_ECO_SIGNOFF = $(FLOW_DIR)/signoff_final
export FLOW_ECO_SPEF_DIR = $(FLOW_ECO_SIGNOFF)/parasitics
export FLOW_ECO_SLEW_REPORT = $(FLOW_ECO_SIGNOFF)/timing/func/SS/max_slew.rpt

# STAGES
define flow_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256 $(2)
	@echo "flow: $(1)"
	@$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; }
	@grep -h '$(PNR_TIMES)' $(FLOW_DIR)/$(1).log | sed 's/^/  /' || true
endef

$(eval $(call flow_stage,floorplan,| $(FLOW_NETLIST)))
$(eval $(call flow_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_DIR)/pdn.odb))
$(eval $(call flow_stage,global_place,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call flow_stage,place,$(FLOW_DIR)/scan_stitch.odb))
$(eval $(call flow_stage,cts,$(FLOW_DIR)/place.odb))
$(eval $(call flow_stage,grt,$(FLOW_DIR)/cts.odb))
$(eval $(call flow_stage,route,$(FLOW_DIR)/grt.odb))
$(eval $(call flow_stage,final,$(FLOW_DIR)/route.odb))
$(eval $(call flow_stage,eco,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final_report.txt $(FLOW_ECO_SIGNOFF)/timing/func/SS/max_slew.rpt))

$(FLOW_ECO_SIGNOFF)/timing/func/SS/max_slew.rpt: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@echo "flow: sign-off extraction and electrical check of the routed layout"
	@signoff run signoff/$(FLOW_DESIGN).toml -D layout=final --only electrical --out $(FLOW_ECO_SIGNOFF) \
	  > $(FLOW_DIR)/signoff_final.log 2>&1 || true
	@test -s $@ && test -s $(FLOW_ECO_SPEF_DIR)/SS.spef && test -s $(FLOW_ECO_SPEF_DIR)/FF.spef \
	  || { tail -n 20 $(FLOW_DIR)/signoff_final.log; exit 1; }

cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_report.txt $(FLOW_DIR)/clocks_final.txt
eco: $(FLOW_DIR)/eco.gds $(FLOW_DIR)/eco_report.txt $(FLOW_DIR)/clocks_eco.txt
gds: $(FLOW_DIR)/final.gds

# ROUTED REPORTS
# Timing, limits and area from an extraction of the routed wires, and the
# clock arrivals of each corner against the sign-off window.
$(FLOW_DIR)/%_report.txt: $(FLOW_DIR)/%.odb flow/report_route.tcl $(FLOW_LATE)
	@echo "flow: report $*"
	@FLOW_REPORT_STAGE=$* $(PNR) $(PNR_FLAGS) flow/report_route.tcl > $(FLOW_DIR)/report_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/report_$*.log; echo "flow: report of $* failed"; exit 1; }
	@cat $@

# Clock pins are also timed at TT against sign-off's clock-pin slew limit.
$(FLOW_DIR)/clocks_%.txt: $(FLOW_DIR)/%.odb flow/report_clocks.tcl flow/units.tcl signoff/$(FLOW_DESIGN).toml $(FLOW_LATE)
	@echo "flow: clocks of $*"
	@FLOW_REPORT_STAGE=$* $(PNR) $(PNR_FLAGS) flow/report_clocks.tcl > $(FLOW_DIR)/report_clocks_$*.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/report_clocks_$*.log; cat $@; echo "flow: clocks of $* outside the window or over the slew limit"; exit 1; }
	@cat $@

# GDS
# The SRAM has no layout in the platform and stays a black box.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_GDS_ARGS = --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
    --gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef --black-box '^fakeram7_'

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.odb flow/merge_gds.py
	@echo "flow: gds of $*"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(FLOW_DIR)/$*.def $(FLOW_GDS_ARGS) --out $@ > $(FLOW_DIR)/gds_$*.log 2>&1 \
	  || { grep -v '^Warning: DEF UNITS' $(FLOW_DIR)/gds_$*.log | tail -n 5; rm -f $@; exit 1; }
	@grep -v '^Warning: DEF UNITS' $(FLOW_DIR)/gds_$*.log

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/place.odb
	@test -s $@ || { echo "flow: place wrote no $@"; exit 1; }
	@touch $@

# The routed stages write their DEF beside the database. Named as targets, they are
# looked for only once their stage has run, in a build folder that starts empty.
$(FLOW_DIR)/final.def $(FLOW_DIR)/eco.def: $(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -s $@ || { echo "flow: $* wrote no $@"; exit 1; }
	@touch $@

# REPORTS
$(FLOW_DIR)/place_report.txt: $(FLOW_DIR)/report_place.sha256 $(FLOW_DIR)/place.odb
	@echo "flow: report_place"
	@$(PNR) $(PNR_FLAGS) flow/report_place.tcl > $(FLOW_DIR)/report_place.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/report_place.log; echo "flow: report_place failed"; exit 1; }
	@grep '$(PNR_OVERFLOW)' $(FLOW_DIR)/report_place.log | tail -n 2 >> $@ \
	  || { echo "flow: no overflow summary in $(FLOW_DIR)/report_place.log"; exit 1; }
	@cat $@

# The router draws no pictures, so OpenROAD's viewer renders the placed DEF offscreen.
$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.sha256 $(FLOW_DIR)/placed.def
	@FLOW_PICTURE_DEF=$(FLOW_DIR)/placed.def FLOW_PICTURE=$@ FLOW_CONGESTION_PICTURE=$(FLOW_DIR)/place_congestion.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@ && test -s $(FLOW_DIR)/place_congestion.png

# CHECK
check-floorplan: $(FLOW_DIR)/placed.def
	@status=0; FLOW_CHECK_DEF=$< $(PNR) $(PNR_FLAGS) flow/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	  grep -v '^\[INFO ODB' $(FLOW_DIR)/check_floorplan.log; exit $$status

# FINAL REVISION
# Laid out on the same committed floorplan as the base: die, regions, SRAM places and pins.
# The netlist is named as well: a make that already runs for the base exports its own.
FLOW_CRC = FLOW_DESIGN=yapok_fe_crc FLOW_NETLIST=$(or $(BUILD),build)/synth/yapok_fe_crc/synth.v

.PHONY: place-crc final-crc eco-crc compare-revisions
place-crc:
	$(MAKE) place check-floorplan $(FLOW_CRC)

final-crc:
	$(MAKE) final $(FLOW_CRC)

eco-crc:
	$(MAKE) eco $(FLOW_CRC)

# Sign-off compares the revisions' outline, pins and pin order. This compares the
# rest of what both must share: SRAM places and orientations, and the power grid.
COMPARE_LAYOUT ?= final
COMPARE_FINAL  ?= yapok_fe_crc_pass
compare-revisions:
	python3 flow/compare_revisions.py --macro 'fakeram7_*' \
	  $(or $(BUILD),build)/flow/yapok_fe/$(COMPARE_LAYOUT).def $(or $(BUILD),build)/flow/$(COMPARE_FINAL)/$(COMPARE_LAYOUT).def

# TARGETS AND HAND-OFF
# These read the database of the ECO stage, and rebuild it first when it is out of date.
# The preset ECO of the final revision names its own last stage.
FLOW_HANDOFF_STAGE ?= eco
# The read-back reads the views as they stand: run 'make handoff readback'.
FLOW_HANDOFF ?= $(FLOW_DIR)/handoff
FLOW_READBACK = $(dir $(FLOW_HANDOFF))readback
FLOW_HANDOFF_CORNERS = slow fast
FLOW_HANDOFF_MODES = func shift
FLOW_HANDOFF_SDC ?= yapok_fe.common.sdc yapok_fe.func.sdc yapok_fe.shift.sdc
FLOW_HANDOFF_VIEWS = $(FLOW_DESIGN).lef $(FLOW_DESIGN).gds $(FLOW_DESIGN).v $(FLOW_DESIGN).pins \
  $(foreach corner,$(FLOW_HANDOFF_CORNERS),$(FLOW_DESIGN).$(corner).spef \
    $(foreach mode,$(FLOW_HANDOFF_MODES),$(FLOW_DESIGN).$(mode).$(corner).lib $(FLOW_DESIGN).$(mode).$(corner).sdc)) \
  $(FLOW_HANDOFF_SDC) $(if $(FLOW_HANDOFF_SPARES),$(FLOW_DESIGN).spares)

.PHONY: targets targets-crc pins pins-crc handoff handoff-crc readback readback-crc

# Utilization, threshold mix, outline and pin edges, against the specification.
targets: $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).odb
	@echo "flow: targets of $(FLOW_DESIGN)"
	@mkdir -p $(FLOW_DIR) && rm -f $(FLOW_DIR)/targets.txt
	@status=0; FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) $(PNR) $(PNR_FLAGS) flow/report_targets.tcl > $(FLOW_DIR)/targets.log 2>&1 \
	  || status=$$?; \
	  if ! grep -q '^report_targets: ' $(FLOW_DIR)/targets.txt 2>/dev/null; then \
	    tail -n 20 $(FLOW_DIR)/targets.log; echo "flow: no complete report in $(FLOW_DIR)/targets.txt"; exit 1; fi; \
	  cat $(FLOW_DIR)/targets.txt; exit $$status

targets-crc:
	$(MAKE) targets $(FLOW_CRC)

# Pin order, one line a pin along each edge.
pins: $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).odb
	@echo "flow: pin order of $(FLOW_DESIGN)"
	@mkdir -p $(FLOW_DIR) && rm -f $(FLOW_DIR)/$(FLOW_DESIGN).pins
	@FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) $(PNR) $(PNR_FLAGS) flow/write_pins.tcl > $(FLOW_DIR)/pins.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/pins.log; echo "flow: pin order of $(FLOW_DESIGN) failed"; exit 1; }
	@test -s $(FLOW_DIR)/$(FLOW_DESIGN).pins || { echo "flow: no $(FLOW_DIR)/$(FLOW_DESIGN).pins"; exit 1; }
	@tail -n 1 $(FLOW_DIR)/pins.log

pins-crc:
	$(MAKE) pins $(FLOW_CRC)

# Abstract, layout, netlist, pin order, and for each corner its parasitics and for each mode
# and corner its timing view and resolved constraints. A layout with spare cells also lists
# them (FLOW_HANDOFF_SPARES). Each mode and corner is written in a
# run of its own, the functional mode first, since its run writes the corner's SPEF. The
# manifest lists every view with its hash, the commit and the database it came from.
handoff: pins $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).gds $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE)_report.txt
	@echo "flow: hand-off views of $(FLOW_DESIGN)"
	@rm -rf $(FLOW_HANDOFF) && mkdir -p $(FLOW_HANDOFF)
	@FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) FLOW_HANDOFF=$(FLOW_HANDOFF) $(PNR) $(PNR_FLAGS) flow/write_abstract.tcl \
	  > $(FLOW_DIR)/handoff_abstract.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/handoff_abstract.log; echo "flow: abstract of $(FLOW_DESIGN) failed"; exit 1; }
	@for corner in $(FLOW_HANDOFF_CORNERS); do \
	  for mode in $(FLOW_HANDOFF_MODES); do \
	    FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) FLOW_HANDOFF=$(FLOW_HANDOFF) FLOW_HANDOFF_CORNER=$$corner FLOW_HANDOFF_MODE=$$mode \
	      $(PNR) $(PNR_FLAGS) flow/write_corner_views.tcl > $(FLOW_DIR)/handoff_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(FLOW_DIR)/handoff_$${mode}_$$corner.log; \
	           echo "flow: $$mode $$corner views of $(FLOW_DESIGN) failed"; exit 1; }; \
	  done; \
	done
	@if [ -n "$(FLOW_HANDOFF_SPARES)" ]; then \
	  FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) FLOW_SPARES_LIST=$(FLOW_HANDOFF)/$(FLOW_DESIGN).spares \
	    $(PNR) $(PNR_FLAGS) flow/check_spares.tcl > $(FLOW_DIR)/handoff_spares.log 2>&1 \
	    || { grep -E '^FAIL' $(FLOW_DIR)/handoff_spares.log || tail -n 5 $(FLOW_DIR)/handoff_spares.log; \
	         echo "flow: spare cells of $(FLOW_DESIGN) failed their check"; exit 1; }; \
	fi
	@cp $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).gds $(FLOW_HANDOFF)/$(FLOW_DESIGN).gds
	@cp $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).v $(FLOW_HANDOFF)/$(FLOW_DESIGN).v
	@cp $(FLOW_DIR)/$(FLOW_DESIGN).pins $(addprefix constraints/,$(FLOW_HANDOFF_SDC)) $(FLOW_HANDOFF)/
	@for view in $(FLOW_HANDOFF_VIEWS); do \
	  test -s $(FLOW_HANDOFF)/$$view || { echo "flow: hand-off view $(FLOW_HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@python3 flow/write_manifest.py --handoff $(FLOW_HANDOFF) --design $(FLOW_DESIGN) --database $(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).odb \
	  --source $(FLOW_DESIGN).gds=$(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).gds --source $(FLOW_DESIGN).v=$(FLOW_DIR)/$(FLOW_HANDOFF_STAGE).v \
	  $(foreach sdc,$(FLOW_HANDOFF_SDC),--source $(sdc)=constraints/$(sdc)) \
	  --out $(FLOW_HANDOFF)/$(FLOW_DESIGN).manifest.rst $(FLOW_HANDOFF_VIEWS)
	@echo "flow: $(words $(FLOW_HANDOFF_VIEWS)) views in $(FLOW_HANDOFF)"

handoff-crc:
	$(MAKE) handoff $(FLOW_CRC)

# READ-BACK
# The views as a top level reads them. For each corner the routed block is timed at its ports
# with that corner's SPEF and resolved functional SDC, and then a top that holds the block as
# its abstract and Liberty view is timed to the same budgets. Their worst slacks must agree
# for each port group. The GDS must also have the abstract's outline, pin shapes and labels.
readback:
	@echo "flow: read-back of the hand-off views of $(FLOW_DESIGN)"
	@mkdir -p $(FLOW_READBACK)
	@status=0; \
	for corner in $(FLOW_HANDOFF_CORNERS); do \
	  for side in block top; do \
	    log=$(FLOW_READBACK)/$${side}_$$corner.log; code=0; \
	    FLOW_REPORT_STAGE=$(FLOW_HANDOFF_STAGE) FLOW_HANDOFF=$(FLOW_HANDOFF) FLOW_READBACK_CORNER=$$corner FLOW_READBACK_SIDE=$$side \
	      $(PNR) $(PNR_FLAGS) flow/readback_timing.tcl > $$log 2>&1 || code=$$?; \
	    grep -E '^(PASS|FAIL|block [a-z]+:|  [a-z]+ +(in|out) )' $$log || true; \
	    if [ $$code != 0 ]; then \
	      status=1; \
	      grep -q '^FAIL' $$log || { tail -n 5 $$log; echo "FAIL $(FLOW_DESIGN) $$corner: $$side run ended with exit $$code"; }; \
	      break; \
	    fi; \
	  done; \
	done; \
	$(PYTHON_EXE) flow/readback_gds.py --gds $(FLOW_HANDOFF)/$(FLOW_DESIGN).gds --lef $(FLOW_HANDOFF)/$(FLOW_DESIGN).lef \
	  --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt || status=1; \
	exit $$status

readback-crc:
	$(MAKE) readback $(FLOW_CRC)

# HOLD CORRELATION
# The ECO stage's fast corner as the routed report reads it, with its own
# extraction read back and with sign-off's, against sign-off's FF run of the
# same layout. Nothing is rebuilt: the database and the sign-off run must exist.
FLOW_HOLD_SIGNOFF ?= $(or $(BUILD),build)/signoff/$(FLOW_DESIGN)
FLOW_HOLD_OUT     ?= $(or $(BUILD),build)/hold/$(FLOW_DESIGN)

.PHONY: hold-correlation
hold-correlation:
	@test -s $(FLOW_DIR)/eco.odb || { echo "flow: no $(FLOW_DIR)/eco.odb"; exit 1; }
	@mkdir -p $(FLOW_HOLD_OUT)
	@FLOW_REPORT_STAGE=eco FLOW_HOLD_SIGNOFF=$(FLOW_HOLD_SIGNOFF) FLOW_HOLD_OUT=$(FLOW_HOLD_OUT) \
	  $(PNR) $(PNR_FLAGS) flow/report_hold_correlation.tcl > $(FLOW_HOLD_OUT)/hold_correlation.log 2>&1 \
	  || { tail -n 5 $(FLOW_HOLD_OUT)/hold_correlation.log; echo "flow: hold correlation of $(FLOW_DESIGN) failed"; exit 1; }
	@cat $(FLOW_HOLD_OUT)/hold_correlation.txt

# README PICTURE
# The routed base, drawn from the ECO stage's DEF and scaled down for the README.
FLOW_README_PICTURE = doc/images/yapok_fe_routed.png

.PHONY: readme-picture
readme-picture: $(FLOW_DIR)/eco.odb
	@FLOW_PICTURE_DEF=$(FLOW_DIR)/eco.def FLOW_PICTURE=$(FLOW_DIR)/eco.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl > $(FLOW_DIR)/picture_eco.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture_eco.log; exit 1; }
	convert $(FLOW_DIR)/eco.png -resize 320x400 -colors 256 $(FLOW_README_PICTURE)
	@test -s $(FLOW_README_PICTURE)
