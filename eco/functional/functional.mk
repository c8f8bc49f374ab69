# Functional ECO
#
# The mends of release 1.3 go into the released layouts of every level as
# one functional ECO. build/functional/rtl is rtl/ with rtl.patch applied.
# For each level, make BLOCK=LEVEL functional synthesizes the patched RTL
# (the netlist that sign-off's equivalence check reads), runs eco.tcl with
# the level's own patch on the released database, and writes the result,
# its GDS and, for a partition, its views under build/functional/LEVEL.
# The top's ECO reads the partitions' new views. The start of each level
# must be its release's database to the byte (functional-start).

FUNCTIONAL_ROOT := build/functional
FUNCTIONAL_RTL_DIR := $(FUNCTIONAL_ROOT)/rtl
FUNCTIONAL_DIR := $(FUNCTIONAL_ROOT)/$(BLOCK)
FUNCTIONAL_LOGS := $(FUNCTIONAL_DIR)/logs
FUNCTIONAL_PATCH := eco/functional/rtl.patch
FUNCTIONAL_RTL_SOURCES := $(sort $(wildcard rtl/*/*.sv))

# Released starts
ifeq ($(BLOCK),kvb_top)
FUNCTIONAL_START := 11_clock_window
FUNCTIONAL_STAGE := 12_functional
FUNCTIONAL_SDC := eco/clock_window/clock_window.sdc
FUNCTIONAL_START_SHA256 := c1d71878a21852aecc4544561bc0242581a0ed23177e71636f55734623972d89
else
FUNCTIONAL_START := 10_final
FUNCTIONAL_STAGE := 11_functional
FUNCTIONAL_SDC :=
endif
ifeq ($(BLOCK),kvb_slice)
FUNCTIONAL_START_SHA256 := e2c3cb622d71799bcb5409eb570f823012948b123678594416eaaec0ec846ee7
endif
ifeq ($(BLOCK),kvb_centre)
FUNCTIONAL_START_SHA256 := e7ca9004ace1bbe0185cc48401a0d2794631108d62cef2e948ed36fa548bfe4c
endif

# The partitions' new views, which the top's ECO and sign-off read
FUNCTIONAL_SLICE := $(FUNCTIONAL_ROOT)/kvb_slice
FUNCTIONAL_CENTRE := $(FUNCTIONAL_ROOT)/kvb_centre
FUNCTIONAL_VIEWS_ENV := SLICE_LEF=$(FUNCTIONAL_SLICE)/kvb_slice.lef \
    SLICE_LIB_SS=$(FUNCTIONAL_SLICE)/kvb_slice_ss.lib SLICE_LIB_TT=$(FUNCTIONAL_SLICE)/kvb_slice_tt.lib \
    SLICE_LIB_FF=$(FUNCTIONAL_SLICE)/kvb_slice_ff.lib \
    CENTRE_LEF=$(FUNCTIONAL_CENTRE)/kvb_centre.lef \
    CENTRE_LIB_SS=$(FUNCTIONAL_CENTRE)/kvb_centre_ss.lib CENTRE_LIB_TT=$(FUNCTIONAL_CENTRE)/kvb_centre_tt.lib \
    CENTRE_LIB_FF=$(FUNCTIONAL_CENTRE)/kvb_centre_ff.lib
ifeq ($(BLOCK),kvb_top)
FUNCTIONAL_BLOCK_VIEWS := $(FUNCTIONAL_SLICE)/kvb_slice.lef $(FUNCTIONAL_SLICE)/kvb_slice_ss.lib \
    $(FUNCTIONAL_CENTRE)/kvb_centre.lef $(FUNCTIONAL_CENTRE)/kvb_centre_ss.lib
FUNCTIONAL_BLOCK_LEFS := $(FUNCTIONAL_SLICE)/kvb_slice.lef $(FUNCTIONAL_CENTRE)/kvb_centre.lef
FUNCTIONAL_BLOCK_GDS := $(FUNCTIONAL_SLICE)/kvb_slice.gds $(FUNCTIONAL_CENTRE)/kvb_centre.gds
else
FUNCTIONAL_BLOCK_VIEWS :=
FUNCTIONAL_BLOCK_LEFS := $(BLOCK_LEFS)
FUNCTIONAL_BLOCK_GDS :=
endif

.PHONY: functional functional-rtl functional-synth functional-start functional-equiv

# The rules below are left out of the sub-make that checks equivalence in
# the ECO's folder.
ifeq ($(BUILD_DIR),build/$(BLOCK))

# Patched RTL
# The copy is written beside and then moved in, so that a level never reads half a copy.
$(FUNCTIONAL_ROOT)/rtl.sha: $(FUNCTIONAL_RTL_SOURCES) $(FUNCTIONAL_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FUNCTIONAL_RTL_SOURCES) $(FUNCTIONAL_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FUNCTIONAL_ROOT)/rtl.done: $(FUNCTIONAL_ROOT)/rtl.sha
	@echo "functional: applying $(FUNCTIONAL_PATCH) to a copy of rtl/"
	@rm -rf $(FUNCTIONAL_ROOT)/rtl.new && mkdir -p $(FUNCTIONAL_ROOT)/rtl.new
	@cp -r rtl $(FUNCTIONAL_ROOT)/rtl.new/
	@patch -s -p1 -d $(FUNCTIONAL_ROOT)/rtl.new < $(FUNCTIONAL_PATCH)
	@rm -rf $(FUNCTIONAL_RTL_DIR) && mv $(FUNCTIONAL_ROOT)/rtl.new/rtl $(FUNCTIONAL_RTL_DIR) && rmdir $(FUNCTIONAL_ROOT)/rtl.new
	@for design in design.json designs/kvb_slice.json designs/kvb_centre.json; do \
	    sed 's#"rtl/#"$(FUNCTIONAL_RTL_DIR)/#g' $$design > $(FUNCTIONAL_ROOT)/$$(basename $$design); done
	@for folder in common models slice top; do \
	    ls $(FUNCTIONAL_RTL_DIR)/$$folder/*_pkg.sv 2>/dev/null; \
	    ls $(FUNCTIONAL_RTL_DIR)/$$folder/*.sv | grep -v '_pkg\.sv$$'; done > $(FUNCTIONAL_ROOT)/rtl.f
	@touch $@

functional-rtl: $(FUNCTIONAL_ROOT)/rtl.done

# Patched netlist
FUNCTIONAL_SYNTH_RTL := $(patsubst rtl/%,$(FUNCTIONAL_RTL_DIR)/%,$(SYNTH_RTL))

$(FUNCTIONAL_DIR)/stamps/functional_synth.sha: $(FUNCTIONAL_ROOT)/rtl.done tools/synth.tcl $(SYNTH_SDC) FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $(SYNTH_SDC) $(FUNCTIONAL_SYNTH_RTL) $(LIB_SS) $(SYNTH_MACRO_LIBS); \
	   printf '%s\n' '$(SYNTH_BLACKBOXES) $(SYNTH_RESETS) $(DONT_USE_CELLS) $(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FUNCTIONAL_DIR)/synth.v: $(FUNCTIONAL_DIR)/stamps/functional_synth.sha
	@echo "functional: synthesizing $(BLOCK) from the patched RTL"
	@BUILD_DIR=$(FUNCTIONAL_DIR) SYNTH_RTL="$(FUNCTIONAL_SYNTH_RTL)" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH) > $(FUNCTIONAL_DIR)/synth.log 2>&1 || { tail -30 $(FUNCTIONAL_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(FLOW-04[0-2]|SDC-00[2-6]|PROOF-001)\]' $(FUNCTIONAL_DIR)/synth.log || true

functional-synth: $(FUNCTIONAL_DIR)/synth.v

# Released start, linked in
functional-start:
	@test -f build/$(BLOCK)/$(FUNCTIONAL_START).def || { echo "functional-start: FAIL, no build/$(BLOCK)/$(FUNCTIONAL_START).def"; exit 1; }
	@sum=$$(sha256sum build/$(BLOCK)/$(FUNCTIONAL_START).def | cut -d' ' -f1); \
	if [ "$$sum" = "$(FUNCTIONAL_START_SHA256)" ]; then echo "functional-start: PASS, $(BLOCK) $(FUNCTIONAL_START) is the released layout ($$sum)"; \
	else echo "functional-start: FAIL, build/$(BLOCK)/$(FUNCTIONAL_START).def has sha256 $$sum, the release's is $(FUNCTIONAL_START_SHA256)"; exit 1; fi
	@mkdir -p $(FUNCTIONAL_DIR)
	@for suffix in odb spef; do \
	    ln -sfn ../../$(BLOCK)/$(FUNCTIONAL_START).$$suffix $(FUNCTIONAL_DIR)/$(FUNCTIONAL_START).$$suffix; done

# The ECO stage
$(FUNCTIONAL_DIR)/stamps/eco.sha: eco/functional/eco.tcl eco/functional/$(BLOCK).tcl $(FLOW_COMMON) flow/lib/timing.tcl \
    $(FLOW_SETUP) $(FUNC_SDC) $(FUNCTIONAL_SDC) build/$(BLOCK)/$(FUNCTIONAL_START).def $(FUNCTIONAL_BLOCK_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(FLOW_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).odb: $(FUNCTIONAL_DIR)/stamps/eco.sha
	@$(MAKE) --no-print-directory functional-start
	@mkdir -p $(FUNCTIONAL_LOGS)
	@echo "layout: $(BLOCK) functional ECO from $(FUNCTIONAL_START)"
	@BUILD_DIR=$(FUNCTIONAL_DIR) ECO_START=$(FUNCTIONAL_START) ECO_STAGE=$(FUNCTIONAL_STAGE) ECO_SDC="$(FUNCTIONAL_SDC)" \
	    $(if $(filter kvb_top,$(BLOCK)),$(FUNCTIONAL_VIEWS_ENV)) \
	    $(PNR_RUN) eco/functional/eco.tcl > $(FUNCTIONAL_LOGS)/$(FUNCTIONAL_STAGE).log 2>&1 || \
	    { grep -E "^(ERROR|Error)" $(FUNCTIONAL_LOGS)/$(FUNCTIONAL_STAGE).log | tail -5; \
	      echo "layout: $(BLOCK) functional ECO failed, see $(FUNCTIONAL_LOGS)/$(FUNCTIONAL_STAGE).log"; exit 1; }
	@grep -E "^(Patch|Cells added|$(FUNCTIONAL_STAGE)(\.before)?: )|^\[INFO DRT-0198\]" $(FUNCTIONAL_LOGS)/$(FUNCTIONAL_STAGE).log || true

$(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).def $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).v $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).spef: \
    $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).odb ;

$(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).gds: $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).def flow/gds_merge.py $(FUNCTIONAL_BLOCK_GDS)
	@echo "gds: $(BLOCK) $(FUNCTIONAL_STAGE)"
	@$(PYTHON) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(FUNCTIONAL_BLOCK_LEFS) \
	    --gds $(SC_GDS) $(FUNCTIONAL_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	    > $(FUNCTIONAL_LOGS)/gds_$(FUNCTIONAL_STAGE).log 2>&1 || { tail -5 $(FUNCTIONAL_LOGS)/gds_$(FUNCTIONAL_STAGE).log; exit 1; }
	@tail -2 $(FUNCTIONAL_LOGS)/gds_$(FUNCTIONAL_STAGE).log

# Partition views of the ECO's layout, one corner a session
ifneq ($(filter $(BLOCK),$(PARTITIONS)),)
$(FUNCTIONAL_DIR)/$(BLOCK)_%.lib: $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).odb flow/views.tcl $(FUNC_SDC)
	@echo "layout: $(BLOCK) $* view from $(FUNCTIONAL_STAGE)"
	@BUILD_DIR=$(FUNCTIONAL_DIR) VIEW_CORNER=$* VIEW_STAGE=$(FUNCTIONAL_STAGE) $(PNR_RUN) flow/views.tcl \
	    > $(FUNCTIONAL_LOGS)/views_$*.log 2>&1 || { tail -5 $(FUNCTIONAL_LOGS)/views_$*.log; exit 1; }

$(FUNCTIONAL_DIR)/$(BLOCK).lef: $(FUNCTIONAL_DIR)/$(BLOCK)_ss.lib ;

$(FUNCTIONAL_DIR)/$(BLOCK).gds: $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).gds
	cp $< $@

FUNCTIONAL_OUTPUTS := $(FUNCTIONAL_DIR)/$(BLOCK).lef $(foreach corner,ss tt ff,$(FUNCTIONAL_DIR)/$(BLOCK)_$(corner).lib) \
    $(FUNCTIONAL_DIR)/$(BLOCK).gds
else
FUNCTIONAL_OUTPUTS := $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).gds $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).v \
    $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).spef
endif

functional: $(FUNCTIONAL_DIR)/synth.v $(FUNCTIONAL_OUTPUTS)
ifeq ($(BLOCK),kvb_top)
	@$(MAKE) --no-print-directory functional-timing
endif

# The top's ECO timed at sign-off's port references, one corner a session,
# with the clock window and the partitions' new views
.PHONY: functional-timing
functional-timing: $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).odb
	@$(MAKE) --no-print-directory BLOCK=kvb_top BUILD_DIR=$(FUNCTIONAL_DIR) SLICE_DIR=$(FUNCTIONAL_SLICE) \
	    CENTRE_DIR=$(FUNCTIONAL_CENTRE) TIMING_STAGE=$(FUNCTIONAL_STAGE) TIMING_SDC="$(FUNC_SDC) $(FUNCTIONAL_SDC)" \
	    reference-timing

# Picture of the ECO's layout
.PHONY: functional-image
functional-image: $(FUNCTIONAL_DIR)/images/$(FUNCTIONAL_STAGE).png

$(FUNCTIONAL_DIR)/images/$(FUNCTIONAL_STAGE).png: $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).def flow/picture.tcl
	@mkdir -p $(@D) $(FUNCTIONAL_LOGS)
	@echo "picture: $@"
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) BLOCK_LEFS="$(FUNCTIONAL_BLOCK_LEFS)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	    > $(FUNCTIONAL_LOGS)/picture_$(FUNCTIONAL_STAGE).log 2>&1 || { tail -5 $(FUNCTIONAL_LOGS)/picture_$(FUNCTIONAL_STAGE).log; exit 1; }

# Equivalence of a partition's ECO netlist with the patched RTL
functional-equiv: $(FUNCTIONAL_DIR)/synth.v $(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).v
	@$(MAKE) --no-print-directory BLOCK=$(BLOCK) RTL_DIR=$(FUNCTIONAL_RTL_DIR) BUILD_DIR=$(FUNCTIONAL_DIR) \
	    EQ_NETLIST=$(FUNCTIONAL_DIR)/$(FUNCTIONAL_STAGE).v equiv

endif
