# HOLD BUFFERS
# Hold cells of a routed stage counted by the class of endpoint that they serve,
# with the slack, chain delay and clock skew of each class. Nothing is rebuilt.
FLOW_DESIGN        ?= yapok_fe
FLOW_DIR           ?= $(or $(BUILD),build)/flow/$(FLOW_DESIGN)
HOLD_BUFFERS_STAGE ?= eco
HOLD_BUFFERS_OUT   ?= $(or $(BUILD),build)/hold/$(FLOW_DESIGN)

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_BUFFERS_OUT)
	@FLOW_DESIGN=$(FLOW_DESIGN) FLOW_OUT=$(FLOW_DIR) FLOW_REPORT_STAGE=$(HOLD_BUFFERS_STAGE) \
	  FLOW_HOLD_BUFFERS_OUT=$(HOLD_BUFFERS_OUT) \
	  $(PNR) $(PNR_FLAGS) flow/report_hold_buffers.tcl > $(HOLD_BUFFERS_OUT)/hold_buffers.log 2>&1 \
	  || { tail -n 5 $(HOLD_BUFFERS_OUT)/hold_buffers.log; echo "flow: hold buffers of $(FLOW_DESIGN) failed"; exit 1; }
	@cat $(HOLD_BUFFERS_OUT)/hold_buffers.txt
