# Project checks beyond sign-off
#
# check-reset-x   the RTL, then each netlist in RESET_NETLISTS with the slices as RTL
# check-vt        each netlist in VT_NETLISTS
# scan-shift      each level in SCAN_LEVELS, from its newest stitched netlist
# flat-timing     FLAT_ESTIMATE=1 times the placed netlists without parasitics, FLAT_ARGS adds options
# clock-relation  the top's core_clk and reg_clk crossings against reg_clk's source latency (a measurement)

CHECKS_PYTHON ?= python3

.PHONY: check-reset-x check-vt scan-shift flat-timing flat-timing-sessions clock-relation clock-relation-sessions

RESET_NETLISTS ?= $(wildcard build/kvb_top/synth.v)

check-reset-x:
	@status=0; bash scripts/check_reset_x.sh || status=1; \
	for netlist in $(RESET_NETLISTS); do \
	    bash scripts/check_reset_x.sh --netlist $$netlist --out build/checks/reset_x_netlist || status=1; \
	done; exit $$status

VT_NETLISTS ?= build/kvb_slice/synth.v build/kvb_centre/synth.v build/kvb_top/synth.v \
    $(wildcard build/signoff/kvb_slice/layout/final.v build/signoff/kvb_centre/layout/final.v \
    build/signoff/kvb_top/layout/final.v)

check-vt:
	@status=0; for netlist in $(VT_NETLISTS); do \
	    $(CHECKS_PYTHON) scripts/check_vt.py $$netlist || status=1; \
	done; exit $$status

SCAN_LEVELS ?= kvb_slice kvb_centre kvb_top

scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	    $(CHECKS_PYTHON) scripts/scan_shift.py $$level || status=1; \
	done; exit $$status

# The place-and-route tool times the flat design far faster than sta, so it runs the sessions.
FLAT_JOBS ?= 3

# The top's settings give the views of its repair-only SLVT cells too.
flat-timing:
	$(MAKE) BLOCK=kvb_top THREADS=1 flat-timing-sessions

flat-timing-sessions:
	FLAT_TIMER="$(PNR_RUN)" FLAT_JOBS=$(FLAT_JOBS) bash scripts/flat_timing.sh $(if $(filter 1,$(FLAT_ESTIMATE)),--estimate) $(FLAT_ARGS)

# Crossings between the top's clocks with reg_clk's source latency moved
# (design review B-4), on the top's routed database and its extraction, one
# corner a session. A measurement with no bar: it prints a table and fails
# only when a session can't time the crossings.
CLOCK_RELATION_OFFSETS ?= -60 -40 -30 -20 -10 0 10 15 20 30 40

clock-relation:
	$(MAKE) BLOCK=kvb_top THREADS=1 clock-relation-sessions

clock-relation-sessions:
	@mkdir -p build/checks
	@status=0; for corner in ss ff; do \
	    CLOCK_CORNER=$$corner CLOCK_OFFSETS="$(CLOCK_RELATION_OFFSETS)" $(PNR_RUN) scripts/clock_relation.tcl \
	        > build/checks/clock_relation_$$corner.log 2>&1 || { status=1; tail -3 build/checks/clock_relation_$$corner.log; }; \
	    grep "^clock-relation:" build/checks/clock_relation_$$corner.log; \
	done; exit $$status
