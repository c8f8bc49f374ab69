# kvb_top clock window ECO
#
# The ECO starts from the released routed top (10_final) and writes
# 11_clock_window beside it. make BLOCK=kvb_top clock-window builds it with
# its GDS; reference-timing times a routed stage (TIMING_STAGE) one corner a
# session at sign-off's port references.

ifeq ($(BLOCK),kvb_top)

ECO_START := 10_final
ECO_STAGE := 11_clock_window
ECO_SDC := eco/clock_window/clock_window.sdc
ECO_LOG := $(FLOW_LOGS)/$(ECO_STAGE).log

.PHONY: clock-window reference-timing

# Port budget references of a routed stage at one corner
# $(call port_reference_rule,corner,CORNER)
define port_reference_rule
$(BUILD_DIR)/%.reference_$(1).tcl: $(BUILD_DIR)/%.def $(BUILD_DIR)/%.spef flow/port_reference.tcl $(FUNC_SDC)
	@mkdir -p $(FLOW_LOGS)
	@echo "timing: $(BLOCK) port references of $$* at $(1)"
	@REFERENCE_CORNER=$(1) REFERENCE_DEF=$$(word 1,$$^) REFERENCE_SPEF=$$(word 2,$$^) \
	    REFERENCE_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(BLOCK_LEFS)" \
	    REFERENCE_LIBS="$(LIB_$(2)) $(REPAIR_LIB_$(2)) $(MACRO_LIBS_$(2)) $(SLICE_LIB_$(2)) $(CENTRE_LIB_$(2))" \
	    REFERENCE_SDC=$(FUNC_SDC) REFERENCE_OUT=$$@ \
	    openroad -no_init -no_splash -exit flow/port_reference.tcl > $(FLOW_LOGS)/$$*.reference_$(1).log 2>&1 || \
	    { tail -5 $(FLOW_LOGS)/$$*.reference_$(1).log; rm -f $$@; exit 1; }
	@grep "^Reference" $(FLOW_LOGS)/$$*.reference_$(1).log
endef
$(eval $(call port_reference_rule,ss,SS))
$(eval $(call port_reference_rule,tt,TT))
$(eval $(call port_reference_rule,ff,FF))

# The ECO stage
$(eval $(call content_stamp,clock_window,$(FLOW_COMMON) flow/lib/timing.tcl eco/clock_window/eco.tcl $(ECO_SDC) $(FLOW_SETUP) $(FUNC_SDC),$(FLOW_SETTINGS)))

$(BUILD_DIR)/$(ECO_STAGE).odb: $(BUILD_DIR)/$(ECO_START).odb $(BUILD_DIR)/$(ECO_START).reference_ff.tcl $(BUILD_DIR)/stamps/clock_window.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "layout: $(BLOCK) clock window ECO from $(ECO_START)"
	@ECO_START=$(ECO_START) ECO_STAGE=$(ECO_STAGE) $(PNR_RUN) eco/clock_window/eco.tcl > $(ECO_LOG) 2>&1 || \
	    { grep -E "^(ERROR|Error)" $(ECO_LOG) | tail -5; echo "layout: $(BLOCK) clock window ECO failed, see $(ECO_LOG)"; exit 1; }
	@grep -E "^(Hold misses|Cells added|$(ECO_STAGE)(\.before)?: )|^\[INFO DRT-0198\]" $(ECO_LOG) || true

$(BUILD_DIR)/$(ECO_STAGE).v $(BUILD_DIR)/$(ECO_STAGE).spef: $(BUILD_DIR)/$(ECO_STAGE).odb ;

$(BUILD_DIR)/$(ECO_STAGE).gds: $(BUILD_DIR)/$(ECO_STAGE).def flow/gds_merge.py
	@echo "gds: $(BLOCK) $(ECO_STAGE)"
	@$(PYTHON) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(BLOCK_LEFS) \
	    --gds $(SC_GDS) $(BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(FLOW_LOGS)/gds_$(ECO_STAGE).log 2>&1 || { tail -5 $(FLOW_LOGS)/gds_$(ECO_STAGE).log; exit 1; }
	@tail -2 $(FLOW_LOGS)/gds_$(ECO_STAGE).log

clock-window: $(BUILD_DIR)/$(ECO_STAGE).gds $(BUILD_DIR)/$(ECO_STAGE).v $(BUILD_DIR)/$(ECO_STAGE).spef
	@$(MAKE) --no-print-directory reference-timing TIMING_STAGE=$(ECO_STAGE)

# Timing of a routed stage at sign-off's references, functional mode
# The ECO's stage is timed with the window, any other without it.
TIMING_STAGE ?= $(ECO_STAGE)
TIMING_SDC ?= $(FUNC_SDC) $(if $(filter $(ECO_STAGE),$(TIMING_STAGE)),$(ECO_SDC))
TIMING_LABEL ?= $(TIMING_STAGE).reference

reference-timing: $(foreach corner,ss tt ff,$(BUILD_DIR)/$(TIMING_STAGE).reference_$(corner).tcl)
	@for corner in ss tt ff; do \
	    echo "timing: $(BLOCK) $(TIMING_STAGE) at $$corner"; \
	    TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$$corner TIMING_SDC="$(TIMING_SDC)" TIMING_LABEL=$(TIMING_LABEL) \
	        $(PNR_RUN) flow/reference_timing.tcl > $(FLOW_LOGS)/$(TIMING_LABEL).$$corner.log 2>&1 || \
	        { tail -5 $(FLOW_LOGS)/$(TIMING_LABEL).$$corner.log; exit 1; }; \
	    grep -E "^$(TIMING_LABEL)\." $(FLOW_LOGS)/$(TIMING_LABEL).$$corner.log; \
	done
	@if grep -h " WNS -" $(foreach corner,ss tt ff,$(BUILD_DIR)/reports/$(TIMING_LABEL).$(corner).summary.rpt); then \
	    echo "timing: FAIL, $(TIMING_STAGE) misses setup or hold at sign-off's port budgets"; exit 1; fi
	@echo "timing: PASS, $(TIMING_STAGE) meets setup and hold at SS, TT and FF at sign-off's port budgets"

endif

# Released top under the ECO
# The ECO is judged against release 1.1's routed top, whose own sign-off is
# on record, so its DEF must be that release's to the byte.
RELEASED_TOP_DEF := build/kvb_top/10_final.def
RELEASED_TOP_SHA256 := ded3fac6ff696580637514ed195553c08031328df1c8c592dee8bcc5ed18e61c

.PHONY: released-top

released-top:
	@test -f $(RELEASED_TOP_DEF) || { echo "released-top: FAIL, no $(RELEASED_TOP_DEF)"; exit 1; }
	@sum=$$(sha256sum $(RELEASED_TOP_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASED_TOP_SHA256)" ]; then echo "released-top: PASS, $(RELEASED_TOP_DEF) is release 1.1's ($$sum)"; \
	else echo "released-top: FAIL, $(RELEASED_TOP_DEF) has sha256 $$sum, release 1.1's is $(RELEASED_TOP_SHA256)"; exit 1; fi
