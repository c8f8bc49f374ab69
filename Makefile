# kvb build
#
# Every stage gets BLOCK (kvb_slice, kvb_centre or kvb_top), BUILD_DIR (build/$(BLOCK), relative) and THREADS.
# $(eval $(call content_stamp,NAME,FILES,SETTINGS)) keeps $(BUILD_DIR)/stamps/NAME.sha, the sha256
# of the files' contents and of the settings, rewritten only when it changes. A stage that depends on
# the stamp is redone when its inputs change in content, never for a newer date alone.
# Partition views for the top: $(SLICE_LEF), $(SLICE_GDS), $(SLICE_LIB_SS), $(SLICE_LIB_TT), $(SLICE_LIB_FF)
# and the same for the centre (CENTRE_*).

BLOCK ?= kvb_slice
BUILD_DIR := build/$(BLOCK)
THREADS ?= 8
export BLOCK BUILD_DIR THREADS

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)
LEVELS := kvb_slice kvb_centre kvb_top

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

FORCE:
.PHONY: FORCE

define content_stamp
$(BUILD_DIR)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum /dev/null $(2); printf '%s\n' '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(BLOCK) $(1) inputs changed"; fi
endef

# RTL per level
# Packages are read ahead of the modules of their folder.
# RTL_DIR names another copy of rtl/, such as the functional ECO's.
rtl_files = $(filter %_pkg.sv,$(sort $(wildcard $(1)/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

RTL_DIR ?= rtl
RTL_COMMON := $(call rtl_files,$(RTL_DIR)/common)
RTL_SLICE := $(call rtl_files,$(RTL_DIR)/slice)
RTL_TOP := $(call rtl_files,$(RTL_DIR)/top)
# The centre partition's own modules, and the top modules that it shares
RTL_CENTRE_OWN := $(addprefix $(RTL_DIR)/top/,kvb_centre.sv kvb_mask_arbiter.sv kvb_score_scale.sv kvb_softmax.sv)
RTL_CENTRE := $(RTL_CENTRE_OWN) $(addprefix $(RTL_DIR)/top/,kvb_event_delay.sv kvb_query_stage.sv)

SLICE_DIR := build/kvb_slice
SLICE_LEF := $(SLICE_DIR)/kvb_slice.lef
SLICE_GDS := $(SLICE_DIR)/kvb_slice.gds
SLICE_LIB_SS := $(SLICE_DIR)/kvb_slice_ss.lib
SLICE_LIB_TT := $(SLICE_DIR)/kvb_slice_tt.lib
SLICE_LIB_FF := $(SLICE_DIR)/kvb_slice_ff.lib
export SLICE_LEF SLICE_GDS SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF

CENTRE_DIR := build/kvb_centre
CENTRE_LEF := $(CENTRE_DIR)/kvb_centre.lef
CENTRE_GDS := $(CENTRE_DIR)/kvb_centre.gds
CENTRE_LIB_SS := $(CENTRE_DIR)/kvb_centre_ss.lib
CENTRE_LIB_TT := $(CENTRE_DIR)/kvb_centre_tt.lib
CENTRE_LIB_FF := $(CENTRE_DIR)/kvb_centre_ff.lib
export CENTRE_LEF CENTRE_GDS CENTRE_LIB_SS CENTRE_LIB_TT CENTRE_LIB_FF

ifeq ($(BLOCK),kvb_slice)
SYNTH_RTL := $(RTL_COMMON) $(RTL_SLICE)
SYNTH_RESETS := rst_n
CLOCK_PORTS := clk
else ifeq ($(BLOCK),kvb_centre)
SYNTH_RTL := $(RTL_COMMON) $(RTL_CENTRE)
SYNTH_RESETS := rst_n
CLOCK_PORTS := clk
else ifeq ($(BLOCK),kvb_top)
SYNTH_RESETS := rst_n reg_rst_n
CLOCK_PORTS := clk reg_clk
# Take each partition as a timed cell once its layout has written one, else as its RTL ports.
SYNTH_RTL := $(RTL_COMMON) $(filter-out $(RTL_CENTRE_OWN),$(RTL_TOP))
ifneq ($(wildcard $(SLICE_LIB_SS)),)
SYNTH_BLOCK_LIBS += $(SLICE_LIB_SS)
else
SYNTH_RTL += $(RTL_DIR)/slice/kvb_slice.sv
SYNTH_BLACKBOXES += kvb_slice
endif
ifneq ($(wildcard $(CENTRE_LIB_SS)),)
SYNTH_BLOCK_LIBS += $(CENTRE_LIB_SS)
else
SYNTH_RTL += $(RTL_DIR)/top/kvb_centre.sv
SYNTH_BLACKBOXES += kvb_centre
endif
else
$(error BLOCK must be one of $(LEVELS))
endif

# Synthesis constraints
# Until the block's functional SDC exists, a clock-only SDC under build/ stands in.
FUNC_SDC := constraints/$(BLOCK).func.sdc
ifneq ($(wildcard $(FUNC_SDC)),)
SYNTH_SDC := $(FUNC_SDC)
else
SYNTH_SDC := $(BUILD_DIR)/synth_min.sdc
endif

$(BUILD_DIR)/synth_min.sdc:
	@mkdir -p $(@D)
	@echo "synth: no $(FUNC_SDC) yet, writing $@"
	@{ echo "# Clock-only stand-in for $(FUNC_SDC), written by make"; \
	   echo "create_clock -name core_clk -period 1111 [get_ports clk]"; \
	   if [ "$(BLOCK)" = kvb_top ]; then echo "create_clock -name reg_clk -period 2222 [get_ports reg_clk]"; fi; \
	   echo "set_clock_uncertainty -setup 33 [all_clocks]"; } > $@

include flow/setup.mk
-include flow/flow.mk
-include flow/handoff.mk
include tools/tools.mk
-include formal/model.mk
-include scripts/checks.mk
-include eco/clock_window/eco.mk
-include eco/functional/functional.mk

.PHONY: synth bench release-check early ci signoff clean-block

synth: $(BUILD_DIR)/synth.v

bench:
	bash tb/run.sh

# Released macros only
release-check:
	$(PYTHON) scripts/check_release.py build

# Early sign-off on every level
# The slice is judged on its placed DEF, the centre and the top on their synthesized netlists.
SLICE_PLACED_DEF ?= build/kvb_slice/5_detail.def

early:
	$(MAKE) BLOCK=kvb_slice $(SLICE_PLACED_DEF)
	$(MAKE) BLOCK=kvb_centre synth
	$(MAKE) BLOCK=kvb_top synth
	$(SIGNOFF_RUN) signoff/kvb_slice.toml --early $(SLICE_PLACED_DEF)
	$(SIGNOFF_RUN) signoff/kvb_centre.toml --early build/kvb_centre/synth.v
	$(SIGNOFF_RUN) signoff/kvb_top.toml --early build/kvb_top/synth.v

# CI sequence
# Each step stops the run on its first failure. Partial sign-off runs write to folders of their own.

ci:
	@echo "ci: [1/7] sign-off lock, design, bench and coverage at every level, on the functional ECO's RTL"
	$(MAKE) --no-print-directory functional-rtl
	$(SIGNOFF_RUN) signoff/kvb_top_functional.toml --only lock,design,bench,coverage --out build/signoff/ci_kvb_top
	$(SIGNOFF_RUN) signoff/kvb_slice_functional.toml --only lock,design,bench,coverage --out build/signoff/ci_kvb_slice
	$(SIGNOFF_RUN) signoff/kvb_centre_functional.toml --only lock,design,bench,coverage --out build/signoff/ci_kvb_centre
	for config in kvb_top kvb_slice kvb_centre kvb_top_clock_window; do $(SIGNOFF) validate signoff/$$config.toml || exit 1; done
	@echo "ci: PASS sign-off lock, design, bench and coverage"
	@echo "ci: [2/7] mutants at the top"
	$(SIGNOFF_RUN) signoff/kvb_top_functional.toml --only mutants --out build/signoff/ci_kvb_top_mutants
	@echo "ci: PASS mutants"
	@echo "ci: [3/7] slice flow through placement and scan stitching"
	$(MAKE) BLOCK=kvb_slice $(SLICE_PLACED_DEF)
	@echo "ci: PASS slice placement"
	@echo "ci: [4/7] equivalence of the placed slice with its RTL"
	$(MAKE) BLOCK=kvb_slice equiv
	@echo "ci: PASS equivalence"
	@echo "ci: [5/7] early sign-off at every level"
	$(MAKE) early
	@echo "ci: PASS early sign-off"
	@echo "ci: [6/7] released macros"
	$(MAKE) release-check
	@echo "ci: PASS release check"
	@echo "ci: [7/7] floorplan and scan targets"
	$(PYTHON) scripts/check_floorplan.py
	@echo "ci: PASS floorplan check"

# Full sign-off, outside CI
# Release 1.1's levels are laid out first, the slice ahead of the centre,
# which reads its abstract, and the top takes the clock window ECO. Each
# level then takes the functional ECO (eco/functional) on its released
# database, the top's after the partitions' because it reads their new
# views, and sign-off judges each level's ECO configuration, the top's last
# because its check of the levels reads the partitions' runs. The released
# levels are not signed off again here: their runs are on record, the ECOs
# start from their databases only when these are the release's to the byte
# (released-top, functional-start), and each ECO's frozen check compares
# its level with the release. Every step runs even after a level fails
# (make -k); each step's exit status and time go to build/signoff/steps,
# the summary names each level's verdict and the wall time, and the target
# fails unless every step passed. Every level's hand-off views are written
# from its extracted routes; a level named in SIGNOFF_HANDOFF_ESTIMATED gets
# them from placement estimates instead (HANDOFF_ESTIMATED, flow/handoff.mk).
SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_PARTITION_JOBS ?= 4
SIGNOFF_PARTITION_RUN ?= $(SIGNOFF) run -j $(SIGNOFF_PARTITION_JOBS)
SIGNOFF_HANDOFF_ESTIMATED ?=
SIGNOFF_CHECKS := release-check released-top check-vt check-reset-x scan-shift flat-timing clock-relation floorplan-check

# Run one step, keep its status, its time and its log, and never stop make
# $(call signoff_step,NAME,COMMAND)
define signoff_step
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); { $(2); } > $(SIGNOFF_STEPS)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_STEPS)/$(1).status; \
	grep -E "^SIGNOFF (PASS|FAIL|OPEN)" $(SIGNOFF_STEPS)/$(1).log | tail -1; \
	echo "signoff: $(1) ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) min"
endef

.PHONY: floorplan-check signoff-steps signoff-layout-kvb_slice signoff-layout-kvb_centre signoff-layout-kvb_top \
    signoff-functional-kvb_slice signoff-functional-kvb_centre signoff-functional-kvb_top \
    signoff-run-kvb_slice_functional signoff-run-kvb_centre_functional signoff-run-kvb_top_functional \
    signoff-handoff $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py

signoff-layout-kvb_slice:
	$(call signoff_step,layout-kvb_slice,$(MAKE) --no-print-directory -j1 BLOCK=kvb_slice THREADS=$(THREADS) gds views)
signoff-layout-kvb_centre: signoff-layout-kvb_slice
	$(call signoff_step,layout-kvb_centre,$(MAKE) --no-print-directory -j1 BLOCK=kvb_centre THREADS=$(THREADS) gds views)
signoff-layout-kvb_top: signoff-layout-kvb_slice signoff-layout-kvb_centre
	$(call signoff_step,layout-kvb_top,$(MAKE) --no-print-directory -j1 BLOCK=kvb_top THREADS=$(THREADS) gds clock-window)
signoff-functional-kvb_slice: signoff-layout-kvb_slice
	$(call signoff_step,functional-kvb_slice,$(MAKE) --no-print-directory -j1 BLOCK=kvb_slice THREADS=$(THREADS) functional functional-equiv)
signoff-functional-kvb_centre: signoff-layout-kvb_centre
	$(call signoff_step,functional-kvb_centre,$(MAKE) --no-print-directory -j1 BLOCK=kvb_centre THREADS=$(THREADS) functional functional-equiv)
signoff-functional-kvb_top: signoff-layout-kvb_top signoff-functional-kvb_slice signoff-functional-kvb_centre
	$(call signoff_step,functional-kvb_top,$(MAKE) --no-print-directory -j1 BLOCK=kvb_top THREADS=$(THREADS) functional)
signoff-run-kvb_slice_functional: signoff-functional-kvb_slice
	$(call signoff_step,signoff-kvb_slice_functional,$(SIGNOFF_PARTITION_RUN) signoff/kvb_slice_functional.toml)
signoff-run-kvb_centre_functional: signoff-functional-kvb_centre
	$(call signoff_step,signoff-kvb_centre_functional,$(SIGNOFF_PARTITION_RUN) signoff/kvb_centre_functional.toml)
signoff-run-kvb_top_functional: signoff-functional-kvb_top signoff-run-kvb_slice_functional signoff-run-kvb_centre_functional
	$(call signoff_step,signoff-kvb_top_functional,$(SIGNOFF_RUN) signoff/kvb_top_functional.toml)
signoff-handoff: signoff-functional-kvb_top
	$(call signoff_step,handoff,$(MAKE) --no-print-directory -j1 THREADS=$(THREADS) handoff HANDOFF_ESTIMATED="$(SIGNOFF_HANDOFF_ESTIMATED)")
# The project's own checks read sign-off's netlists and parasitics
$(addprefix signoff-check-,$(SIGNOFF_CHECKS)): signoff-check-%: signoff-run-kvb_top_functional signoff-handoff
	$(call signoff_step,check-$*,$(MAKE) --no-print-directory -j1 THREADS=$(THREADS) $*)

signoff-steps: signoff-run-kvb_top_functional signoff-handoff $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

signoff:
	@echo "signoff: every level to GDS, sign-off at every level, hand-off views and the project's own checks"
	@$(MAKE) -n BLOCK=kvb_slice gds > /dev/null 2>&1 || \
	    { echo "signoff: FAIL, the layout flow has no GDS stage yet, so no level can be signed off"; exit 1; }
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS) && date +%s > $(SIGNOFF_STEPS)/start
	@$(MAKE) --no-print-directory -k -j4 signoff-steps || true
	@$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_STEPS)

clean-block:
	rm -rf $(BUILD_DIR)
