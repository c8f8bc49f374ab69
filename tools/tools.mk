# Tool commands
#
# SYNTH    runs tools/synth.tcl in the synthesis tool, settings from the environment
# PNR_RUN  runs the Tcl script named after it in the place-and-route tool, no GUI,
#          $(THREADS) threads, and exits (non-zero on a Tcl error)
# SIM      four-state simulator: $(SIM) -f LIST.f --top TOP [--seed N] [+plusargs]
# EQUIV    equivalence checker, given a job file
# Rules    $(BUILD_DIR)/synth.v with synth.stat (cells per instance), and eqcheck
# Needs    BLOCK BUILD_DIR THREADS SYNTH_RTL SYNTH_SDC SYNTH_BLACKBOXES SYNTH_BLOCK_LIBS
#          SYNTH_RESETS CLOCK_PORTS EQ_NETLIST, and content_stamp from the Makefile

SYNTH := gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := tools/sim
EQUIV := eqcheck --config

# Synthesis
SYNTH_MACRO_LIBS = $(MACRO_LIBS_SS) $(SYNTH_BLOCK_LIBS)

$(eval $(call content_stamp,synth,tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) $(LIB_SS) $(SYNTH_MACRO_LIBS),$(SYNTH_BLACKBOXES) $(SYNTH_RESETS) $(DONT_USE_CELLS) $(THREADS)))

# A netlist equal to the last one keeps its date, so the layout stages after it are not redone.
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/stamps/synth.sha
	@echo "synth: $(BLOCK) from $(words $(SYNTH_RTL)) RTL files"
	@mkdir -p $(@D)
	@if [ -f $@ ]; then mv $@ $@.last; fi
	@SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH) > $(BUILD_DIR)/synth.log 2>&1 || { rm -f $@.last; tail -30 $(BUILD_DIR)/synth.log; exit 1; }
	@if [ -f $@.last ] && cmp -s $@ $@.last; then \
	    mv $@.last $@; touch -r $@ $<; echo "synth: netlist unchanged"; else rm -f $@.last; fi
	@grep -E '^(Warning|Note): \[(FLOW-04[0-2]|SDC-00[2-6]|PROOF-001)\]' $(BUILD_DIR)/synth.log || true
	@cat $(BUILD_DIR)/synth.stat

$(BUILD_DIR)/synth.stat: $(BUILD_DIR)/synth.v

# Equivalence of the last netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# build folder with its inputs in in/. Scan outputs are taken off both sides and scan_en is held at 0.
EQ_NETLIST ?= $(BUILD_DIR)/synth.v
EQ_BUDGET ?= 1500

.PHONY: eqcheck equiv
equiv: eqcheck
eqcheck: $(EQ_NETLIST) $(BUILD_DIR)/synth.v
	@echo "eqcheck: $(EQ_NETLIST) against the RTL of $(BLOCK)"
	@rm -rf $(BUILD_DIR)/eqcheck
	@mkdir -p $(BUILD_DIR)/eqcheck/in
	@gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(LIB_SS) $(SYNTH_MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(BUILD_DIR)/eqcheck/in/ref.findings -o $(BUILD_DIR)/eqcheck/in/ref.v $(SYNTH_RTL) \
	    > $(BUILD_DIR)/eqcheck/ref.log 2>&1 || { tail -20 $(BUILD_DIR)/eqcheck/ref.log; exit 1; }
	@cp -r $(BUILD_DIR)/synth_stages $(BUILD_DIR)/eqcheck/in/stages
	@python3 tools/equiv_job.py --netlist $(EQ_NETLIST) --top $(BLOCK) \
	    --folder $$(realpath $(BUILD_DIR))/eqcheck --clocks "$(CLOCK_PORTS)" --remove-port scan_out \
	    --hold scan_en=0 --libs "$(LIB_SS) $(REPAIR_LIB_SS) $(SYNTH_MACRO_LIBS)" --threads $(THREADS) --budget $(EQ_BUDGET)
	@cd $$(realpath $(BUILD_DIR))/eqcheck && $(EQUIV) job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status, only 0 passes)"; exit 1; fi
	@echo "eqcheck: PASS $(BLOCK)"
