# Project checks beyond sign-off
#
# check-reset-x   the RTL and the functional ECO's RTL, then each netlist in RESET_NETLISTS with
#                 the slices as RTL
# check-vt        each netlist in VT_NETLISTS, the functional ECO's among them
# scan-shift      each partition in SCAN_LEVELS from its newest stitched netlist and from each
#                 netlist in SCAN_PARTITION_NETLISTS, and the top from each netlist in
#                 SCAN_TOP_NETLISTS
# flat-timing     the functional ECO's levels from their sign-off runs (FLAT_TOP_RUN and the
#                 partitions' runs); FLAT_ESTIMATE=1 times the placed netlists without parasitics,
#                 FLAT_ARGS adds options
# clock-relation  the top's core_clk and reg_clk crossings at the edges of reg_clk's window

CHECKS_PYTHON ?= python3

.PHONY: check-reset-x check-vt scan-shift flat-timing flat-timing-sessions clock-relation clock-relation-sessions

RESET_NETLISTS ?= $(wildcard build/kvb_top/synth.v build/functional/kvb_top/synth.v)

RESET_FUNCTIONAL_LIST ?= build/functional/rtl.f

check-reset-x: functional-rtl
	@status=0; bash scripts/check_reset_x.sh || status=1; \
	bash scripts/check_reset_x.sh --design $(RESET_FUNCTIONAL_LIST) --out build/checks/reset_x_functional || status=1; \
	for netlist in $(RESET_NETLISTS); do \
	    bash scripts/check_reset_x.sh --netlist $$netlist --out build/checks/reset_x_netlist || status=1; \
	done; exit $$status

# The functional ECO's routed levels and their sign-off netlists are
# required: they are handed off.
VT_NETLISTS ?= build/kvb_slice/synth.v build/kvb_centre/synth.v build/kvb_top/synth.v \
    $(wildcard build/signoff/kvb_slice/layout/final.v build/signoff/kvb_centre/layout/final.v \
    build/signoff/kvb_top/layout/final.v build/kvb_top/11_clock_window.v \
    build/signoff/kvb_top_clock_window/layout/final.v) \
    build/functional/kvb_slice/11_functional.v build/functional/kvb_centre/11_functional.v \
    build/functional/kvb_top/12_functional.v build/signoff/kvb_slice_functional/layout/final.v \
    build/signoff/kvb_centre_functional/layout/final.v build/signoff/kvb_top_functional/layout/final.v

check-vt:
	@status=0; for netlist in $(VT_NETLISTS); do \
	    $(CHECKS_PYTHON) scripts/check_vt.py $$netlist || status=1; \
	done; exit $$status

# Each netlist named here is shifted in a folder of its own. The functional
# top is shifted with the partitions' functional netlists.
SCAN_LEVELS ?= kvb_slice kvb_centre
SCAN_PARTITION_NETLISTS ?= kvb_slice=build/functional/kvb_slice/11_functional.v \
    kvb_centre=build/functional/kvb_centre/11_functional.v
SCAN_TOP_NETLISTS ?= build/kvb_top/10_final.v build/kvb_top/11_clock_window.v
SCAN_FUNCTIONAL_TOP ?= build/functional/kvb_top/12_functional.v

scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	    $(CHECKS_PYTHON) scripts/scan_shift.py $$level || status=1; \
	done; \
	for item in $(SCAN_PARTITION_NETLISTS); do \
	    level=$${item%%=*}; netlist=$${item#*=}; \
	    $(CHECKS_PYTHON) scripts/scan_shift.py $$level --netlist $$netlist \
	        --out build/checks/scan/$${level}_$$(basename $$netlist .v) || status=1; \
	done; \
	for netlist in $(SCAN_TOP_NETLISTS); do \
	    $(CHECKS_PYTHON) scripts/scan_shift.py kvb_top --netlist $$netlist \
	        --out build/checks/scan/kvb_top_$$(basename $$netlist .v) || status=1; \
	done; \
	$(CHECKS_PYTHON) scripts/scan_shift.py kvb_top --netlist $(SCAN_FUNCTIONAL_TOP) \
	    $(addprefix --block ,$(SCAN_PARTITION_NETLISTS)) \
	    --out build/checks/scan/kvb_top_$$(basename $(SCAN_FUNCTIONAL_TOP) .v) || status=1; \
	exit $$status

# The place-and-route tool times the flat design far faster than sta, so it runs the sessions.
FLAT_JOBS ?= 3

# The functional ECO's levels are timed from their own sign-off runs, with
# the window's constraints in the functional mode. For the released top:
#   make flat-timing FLAT_TOP_RUN=build/signoff/kvb_top FLAT_SLICE_RUN=build/signoff/kvb_slice \
#       FLAT_CENTRE_RUN=build/signoff/kvb_centre FLAT_FUNC_SDC=constraints/kvb_top.func.sdc
FLAT_TOP_RUN ?= build/signoff/kvb_top_functional
FLAT_SLICE_RUN ?= build/signoff/kvb_slice_functional
FLAT_CENTRE_RUN ?= build/signoff/kvb_centre_functional
FLAT_FUNC_SDC ?= constraints/kvb_top.func.sdc eco/clock_window/clock_window.sdc
# The functional mode's port budgets are moved by the arrivals of the top's
# sign-off reference registers (make BLOCK=kvb_top functional writes them);
# an empty FLAT_REFERENCE_PREFIX reads the SDC's own references.
FLAT_REFERENCE_PREFIX ?= build/functional/kvb_top/12_functional.reference
FLAT_PARTITIONS = SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v CENTRE_NETLIST=$(FLAT_CENTRE_RUN)/layout/final.v \
    $(foreach corner,SS FF,SLICE_SPEF_$(corner)=$(FLAT_SLICE_RUN)/parasitics/$(corner).spef \
    CENTRE_SPEF_$(corner)=$(FLAT_CENTRE_RUN)/parasitics/$(corner).spef)

# The top's settings give the views of its repair-only SLVT cells too.
flat-timing:
	$(MAKE) BLOCK=kvb_top THREADS=1 flat-timing-sessions

flat-timing-sessions:
	FLAT_TIMER="$(PNR_RUN)" FLAT_JOBS=$(FLAT_JOBS) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_FUNC_SDC="$(FLAT_FUNC_SDC)" \
	    FLAT_REFERENCE_PREFIX="$(if $(filter 1,$(FLAT_ESTIMATE)),,$(FLAT_REFERENCE_PREFIX))" \
	    $(if $(filter 1,$(FLAT_ESTIMATE)),,$(FLAT_PARTITIONS)) \
	    bash scripts/flat_timing.sh $(if $(filter 1,$(FLAT_ESTIMATE)),--estimate) $(FLAT_ARGS)

# Clock relation of the top (design review B-4)
# The crossings between core_clk and reg_clk are timed on the routed top and
# its extraction with reg_clk's source latency moved by each offset, one
# corner a session. The check fails on a negative setup or hold slack at
# either edge of the window, -W and +W, and when a session can't time the
# crossings. W is the ECO's reg_clk_window unless CLOCK_WINDOW gives it.
# The functional ECO's top is timed by default, with the partitions' new
# views. CLOCK_BUILD_DIR=build/kvb_top CLOCK_STAGE=10_final times the
# released top, and CLOCK_STAGE=11_clock_window the clock window ECO's.
CLOCK_RELATION_OFFSETS ?= -60 -40 -30 -20 -10 0 10 15 20 30 40
CLOCK_BUILD_DIR ?= build/functional/kvb_top
CLOCK_STAGE ?= 12_functional
CLOCK_VIEWS = $(if $(filter build/functional/%,$(CLOCK_BUILD_DIR)),SLICE_DIR=build/functional/kvb_slice \
    CENTRE_DIR=build/functional/kvb_centre)
CLOCK_WINDOW ?=
CLOCK_WINDOW_SDC ?= eco/clock_window/clock_window.sdc
CLOCK_LOGS := build/checks/clock_relation
clock_log = $(CLOCK_LOGS)/$(CLOCK_STAGE)$(if $(CLOCK_WINDOW),_window_$(CLOCK_WINDOW))_$(1).log

clock-relation:
	$(MAKE) BLOCK=kvb_top THREADS=1 BUILD_DIR=$(CLOCK_BUILD_DIR) $(CLOCK_VIEWS) clock-relation-sessions

clock-relation-sessions:
	@mkdir -p $(CLOCK_LOGS)
	@echo "clock-relation: $(CLOCK_BUILD_DIR)/$(CLOCK_STAGE).odb at ss and ff, window $(or $(CLOCK_WINDOW),from $(CLOCK_WINDOW_SDC))"
	@status=0; for corner in ss ff; do \
	    log=$(call clock_log,$$corner); \
	    CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_WINDOW=$(CLOCK_WINDOW) CLOCK_WINDOW_SDC=$(CLOCK_WINDOW_SDC) \
	    CLOCK_OFFSETS="$(CLOCK_RELATION_OFFSETS)" $(PNR_RUN) scripts/clock_relation.tcl > $$log 2>&1; \
	    result=$$?; \
	    grep "^clock-relation:" $$log; \
	    if [ $$result -ne 0 ]; then \
	        status=1; \
	        grep -q "^clock-relation: FAIL $$corner " $$log || \
	            echo "clock-relation: FAIL $$corner session ended without a verdict (exit $$result): $$(grep -E '^(ERROR|Error|\[ERROR)' $$log | tail -1), see $$log"; \
	    elif ! grep -q "^clock-relation: PASS $$corner " $$log; then \
	        status=1; echo "clock-relation: FAIL $$corner session gave no verdict, see $$log"; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "clock-relation: PASS $(CLOCK_BUILD_DIR)/$(CLOCK_STAGE).odb at ss and ff"; \
	else \
	    echo "clock-relation: FAIL $(CLOCK_BUILD_DIR)/$(CLOCK_STAGE).odb, see $(CLOCK_LOGS)"; \
	fi; \
	exit $$status
