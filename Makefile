# ----------------------------------------------------------------------------
# Makefile  Alabaster-DFE flow, sign-off runs and checks
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
THREADS   ?= 8
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD     := build
OPENROAD  := openroad -exit -no_init -threads $(THREADS)
YOSYS     := yosys -q
export FLOW_HOME THREADS

.PHONY: all synth floorplan pdn place abstract ci ci-flow ci-signoff check-floorplan \
        test-check-floorplan early clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------
design_json.dfe_channel   := designs/dfe_channel.json
design_json.alabaster_dfe := design.json
design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

RTL.dfe_channel   ?= $(call design_key,$(design_json.dfe_channel),files)
RTL.alabaster_dfe ?= $(call design_key,$(design_json.alabaster_dfe),files)
INC.dfe_channel   ?= $(call design_key,$(design_json.dfe_channel),inc)
INC.alabaster_dfe ?= $(call design_key,$(design_json.alabaster_dfe),inc)
HEADERS           := $(wildcard rtl/*.vh rtl/*/*.vh)

# Views of a hardened block that the top reads
HARD.alabaster_dfe := $(BUILD)/dfe_channel/dfe_channel.lef \
                      $(foreach corner,SS TT FF,$(BUILD)/dfe_channel/dfe_channel_$(corner).lib)

FLOW_LIB := flow/lib/common.tcl

# Write the inputs' checksums, and touch the stamp only when they change, so
# that a stage is redone when the content of an input changes, not its date.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
$(BUILD)/lib/setup.inputs: flow/lib/setup.tcl FORCE
	$(stamp)

$(BUILD)/lib/setup.done: $(BUILD)/lib/setup.inputs
	tclsh flow/lib/setup.tcl $(BUILD)/lib
	cp $< $@

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------
define block_stages
$(BUILD)/$(1)/synth.inputs: $(RTL.$(1)) $(HEADERS) flow/lib/synth.tcl flow/$(1)/setup.tcl $(BUILD)/lib/setup.done FORCE
	$$(stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	BLOCK=$(1) RTL_FILES="$(RTL.$(1))" RTL_INCLUDES="$(INC.$(1))" yosys -q -l $(BUILD)/$(1)/synth.log -c flow/lib/synth.tcl

$(BUILD)/$(1)/link.inputs: $(BUILD)/$(1)/synth.v $(HARD.$(1)) flow/lib/link.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth.odb: $(BUILD)/$(1)/link.inputs
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/link.log flow/lib/link.tcl

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.odb flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
        flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/floorplan.log flow/lib/floorplan.tcl

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/lib/pdn.tcl flow/$(1)/grid.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/pdn.log flow/lib/pdn.tcl

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/pdn.odb flow/lib/place.tcl flow/lib/report.tcl \
        flow/$(1)/clock.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	BLOCK=$(1) $(OPENROAD) -log $(BUILD)/$(1)/place.log flow/lib/place.tcl

synth-$(1): $(BUILD)/$(1)/synth.odb
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
endef

$(foreach block,dfe_channel alabaster_dfe,$(eval $(call block_stages,$(block))))

synth: synth-dfe_channel synth-alabaster_dfe
floorplan: floorplan-dfe_channel floorplan-alabaster_dfe
pdn: pdn-dfe_channel pdn-alabaster_dfe
place: place-dfe_channel place-alabaster_dfe

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
$(BUILD)/dfe_channel/abstract.inputs: $(BUILD)/dfe_channel/place.odb flow/lib/abstract.tcl \
        constraints/dfe_channel.func.sdc $(FLOW_LIB) FORCE
	$(stamp)

# Each corner's timing model is written in a session of its own.
$(HARD.alabaster_dfe) &: $(BUILD)/dfe_channel/abstract.inputs
	for corner in SS TT FF; do \
	    BLOCK=dfe_channel CORNER=$$corner $(OPENROAD) -log $(BUILD)/dfe_channel/abstract_$$corner.log \
	        flow/lib/abstract.tcl || exit 1; \
	done

abstract: $(HARD.alabaster_dfe)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/dfe_channel/place.odb
	BLOCK=dfe_channel $(OPENROAD) -log $(BUILD)/dfe_channel/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/alabaster_dfe/place.odb
	BLOCK=alabaster_dfe $(OPENROAD) -log $(BUILD)/alabaster_dfe/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a settings file whose plan is wrong.
test-check-floorplan: $(BUILD)/dfe_channel/place.odb
	tests/check_floorplan_fails.sh

.PHONY: check-floorplan-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff run -j $(THREADS)

ci-signoff-channel:
	$(SIGNOFF) signoff/dfe_channel.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-channel

ci-signoff-top:
	$(SIGNOFF) signoff/alabaster_dfe.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-top

early-channel: $(BUILD)/dfe_channel/place.odb
	$(SIGNOFF) signoff/dfe_channel.toml --early $(BUILD)/dfe_channel/place.odb --out $(BUILD)/signoff/early-channel

early-top: $(BUILD)/alabaster_dfe/synth.v $(HARD.alabaster_dfe)
	$(SIGNOFF) signoff/alabaster_dfe.toml --early $(BUILD)/alabaster_dfe/synth.v --out $(BUILD)/signoff/early-top

ci-signoff: ci-signoff-channel ci-signoff-top
early: early-channel early-top

.PHONY: ci-signoff-channel ci-signoff-top early-channel early-top

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci-flow: place-dfe_channel check-floorplan test-check-floorplan

# Run with make -k, so that one failure does not hide the others
ci: ci-signoff ci-flow early

clean-flow:
	rm -rf $(BUILD)/dfe_channel $(BUILD)/alabaster_dfe
