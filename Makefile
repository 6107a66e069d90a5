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

.PHONY: all synth floorplan pdn place cts route final gds abstract signoff ci ci-flow ci-signoff check-floorplan \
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
KLAYOUT  ?= klayout

# Layout views for the GDS
ASAP7     := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_FILES := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_MACROS.alabaster_dfe := $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram7_64x256.lef $(BUILD)/dfe_channel/dfe_channel.lef
GDS_BLOCKS.alabaster_dfe := $(BUILD)/dfe_channel/final.gds

# The top's tree is aligned with the partition's registers, whose latency
# its routed run reports
CLOCK_REF.alabaster_dfe := $(BUILD)/dfe_channel/final_clocks.txt $(BUILD)/dfe_channel/dfe_channel_SS.lib

# The top repairs after the tree one corner a session (flow/lib/repair.tcl)
REPAIR_BY_CORNER.alabaster_dfe := 1

# The top's routed hold ECO judges hold one mode and one corner a session
# (flow/lib/eco_slack.sh) before its repair session, which closure.tcl turns
# on with eco_hold_fix.
HOLD_ECO.alabaster_dfe := 1

# The final stage starts from the routed ECO's database; at the top, from
# the markers stage after it, which removes the grid's via stacks that the
# last route's markers name (flow/lib/markers.tcl).
FINISH_FROM.dfe_channel   := eco
FINISH_FROM.alabaster_dfe := markers

# The top repairs hold on the global route as well, with margins for what
# the detailed route loses (closure.tcl), so that it is routed in detail once.
HOLD_AT_ROUTE.alabaster_dfe := 1

# Threads of each level's flow and sign-off, pinned so that a run repeats.
# The partition's flow runs alone. The top's runs beside the partition's
# sign-off until its tree is built, and its own sign-off runs alone.
FLOW_THREADS.dfe_channel      ?= 14
FLOW_THREADS.alabaster_dfe    ?= 12
SIGNOFF_THREADS.dfe_channel   ?= 3
SIGNOFF_THREADS.alabaster_dfe ?= 12
OPENROAD.dfe_channel          := THREADS=$(FLOW_THREADS.dfe_channel) openroad -exit -no_init -threads $(FLOW_THREADS.dfe_channel)
OPENROAD.alabaster_dfe        := THREADS=$(FLOW_THREADS.alabaster_dfe) openroad -exit -no_init -threads $(FLOW_THREADS.alabaster_dfe)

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
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/link.log flow/lib/link.tcl

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.odb flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
        flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/floorplan.log flow/lib/floorplan.tcl

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/floorplan.odb flow/lib/pdn.tcl flow/$(1)/grid.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/pdn.log flow/lib/pdn.tcl

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/pdn.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/report.tcl \
        flow/lib/mirror.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc $(FLOW_LIB) FORCE
	$$(stamp)

# Mirroring runs in a session of its own with one thread (flow/lib/mirror.tcl)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/place.log flow/lib/place.tcl
	BLOCK=$(1) THREADS=1 openroad -exit -no_init -threads 1 -log $(BUILD)/$(1)/mirror.log flow/lib/mirror.tcl

# Clock tree, then setup and hold repair in functional mode, then hold repair
# in shift mode
$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.odb flow/lib/cts.tcl flow/lib/repair.tcl flow/lib/report.tcl \
        flow/$(1)/clock.tcl $(wildcard flow/$(1)/trunk.tcl) $(CLOCK_REF.$(1)) flow/$(1)/setup.tcl flow/$(1)/closure.tcl \
        constraints/$(1).func.sdc constraints/$(1).shift.sdc $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/cts.log flow/lib/cts.tcl
	$(if $(REPAIR_BY_CORNER.$(1)),\
	BLOCK=$(1) MODE=func CORNER=slow $(OPENROAD.$(1)) -log $(BUILD)/$(1)/repair_slow.log flow/lib/repair.tcl && \
	BLOCK=$(1) MODE=func CORNER=fast $(OPENROAD.$(1)) -log $(BUILD)/$(1)/repair.log flow/lib/repair.tcl,\
	BLOCK=$(1) MODE=func $(OPENROAD.$(1)) -log $(BUILD)/$(1)/repair.log flow/lib/repair.tcl)
	BLOCK=$(1) MODE=shift CORNER=slow $(OPENROAD.$(1)) -log $(BUILD)/$(1)/repair_shift_slow.log flow/lib/repair.tcl
	BLOCK=$(1) MODE=shift CORNER=fast $(OPENROAD.$(1)) -log $(BUILD)/$(1)/repair_shift.log flow/lib/repair.tcl

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.odb flow/lib/route.tcl flow/lib/report.tcl flow/$(1)/setup.tcl flow/$(1)/closure.tcl \
        constraints/$(1).func.sdc $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/route.log flow/lib/route.tcl

# Hold repair on the global route, judged one mode and corner a session,
# where HOLD_AT_ROUTE is set; elsewhere the global route passes unchanged
$(BUILD)/$(1)/hold.inputs: $(BUILD)/$(1)/route.odb flow/lib/hold.tcl flow/lib/hold_eco.tcl flow/lib/clock_slew_route.tcl flow/lib/eco_slack.sh \
        flow/lib/report.tcl flow/$(1)/setup.tcl flow/$(1)/closure.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
        $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/hold.odb: $(BUILD)/$(1)/hold.inputs
	$(if $(HOLD_AT_ROUTE.$(1)),\
	flow/lib/eco_slack.sh $(1) route && \
	BLOCK=$(1) ECO_STEP=repair $(OPENROAD.$(1)) -log $(BUILD)/$(1)/hold.log flow/lib/hold.tcl,\
	cp $(BUILD)/$(1)/route.odb $$@)

$(BUILD)/$(1)/detail.inputs: $(BUILD)/$(1)/hold.odb flow/lib/detail.tcl flow/$(1)/setup.tcl flow/$(1)/closure.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/detail.odb: $(BUILD)/$(1)/detail.inputs
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/detail.log flow/lib/detail.tcl

# Routed-database ECO, a scripted stage that may change nothing. Where
# flow/BLOCK/crossings.tcl exists, a session after the extraction chooses
# delay cells for the crossing registers' clock pins, which the later
# sessions put in.
# A repair session whose route stops on a pin without access point in a
# worker (DRT-1231) exits with status 3 after listing that pin's net in
# eco_reroute.txt, or its instance in eco_move.txt where the net is routed
# anew already (flow/lib/eco_access.tcl), and runs again with the listed
# nets' wires destroyed and the listed instances moved as well.
$(BUILD)/$(1)/eco.inputs: $(BUILD)/$(1)/detail.odb flow/lib/eco.tcl flow/lib/eco_access.tcl flow/lib/hold_eco.tcl flow/lib/eco_slack.sh \
        $(wildcard flow/$(1)/crossings.tcl) flow/$(1)/setup.tcl flow/$(1)/closure.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.inputs
	rm -f $(BUILD)/$(1)/eco_reroute.txt $(BUILD)/$(1)/eco_move.txt
	BLOCK=$(1) ECO_STEP=extract $(OPENROAD.$(1)) -log $(BUILD)/$(1)/eco_extract.log flow/lib/eco.tcl
	$(if $(wildcard flow/$(1)/crossings.tcl),BLOCK=$(1) ECO_STEP=crossings $(OPENROAD.$(1)) -log $(BUILD)/$(1)/eco_crossings.log flow/lib/eco.tcl)
	$(if $(HOLD_ECO.$(1)),flow/lib/eco_slack.sh $(1))
	for try in 1 2 3 4 5 6; do \
	    BLOCK=$(1) ECO_STEP=repair $(OPENROAD.$(1)) -log $(BUILD)/$(1)/eco.log flow/lib/eco.tcl; status=$$$$?; \
	    [ $$$$status -eq 3 ] || exit $$$$status; \
	    cp $(BUILD)/$(1)/eco.log $(BUILD)/$(1)/eco_try$$$$try.log; \
	done; \
	echo "ECO reroute: the route still stops after six sessions"; exit 1

# Markers of the last route against the power grid (flow/lib/markers.tcl),
# where FINISH_FROM names that stage
$(BUILD)/$(1)/markers.inputs: $(BUILD)/$(1)/eco.odb flow/lib/markers.tcl $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/markers.odb: $(BUILD)/$(1)/markers.inputs
	BLOCK=$(1) MARKERS_STEP=extract $(OPENROAD.$(1)) -log $(BUILD)/$(1)/markers_extract.log flow/lib/markers.tcl
	BLOCK=$(1) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/markers.log flow/lib/markers.tcl

$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/$(FINISH_FROM.$(1)).odb flow/lib/finish.tcl flow/lib/report.tcl flow/$(1)/setup.tcl flow/$(1)/closure.tcl \
        constraints/$(1).func.sdc $(FLOW_LIB) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final_clocks.txt &: $(BUILD)/$(1)/final.inputs
	BLOCK=$(1) FINISH_FROM=$(FINISH_FROM.$(1)) $(OPENROAD.$(1)) -log $(BUILD)/$(1)/final.log flow/lib/finish.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/lib/stream.py $(GDS_BLOCKS.$(1))
	$(KLAYOUT) -b -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lef_files="$(LEF_FILES) $(LEF_MACROS.$(1))" -rd def_file=$(BUILD)/$(1)/final.def -rd top=$(1) \
	    -rd block_gds="$(GDS_BLOCKS.$(1))" -rd cell_gds="$(GDS_FILES)" -rd out_file=$$@ \
	    -r flow/lib/stream.py > $(BUILD)/$(1)/stream.log 2>&1 || { tail $(BUILD)/$(1)/stream.log; exit 1; }

synth-$(1): $(BUILD)/$(1)/synth.odb
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
hold-$(1): $(BUILD)/$(1)/hold.odb
detail-$(1): $(BUILD)/$(1)/detail.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) hold-$(1) detail-$(1) eco-$(1) final-$(1) gds-$(1)
endef

$(foreach block,dfe_channel alabaster_dfe,$(eval $(call block_stages,$(block))))

synth: synth-dfe_channel synth-alabaster_dfe
floorplan: floorplan-dfe_channel floorplan-alabaster_dfe
pdn: pdn-dfe_channel pdn-alabaster_dfe
place: place-dfe_channel place-alabaster_dfe
cts: cts-dfe_channel cts-alabaster_dfe
route: route-dfe_channel route-alabaster_dfe
final: final-dfe_channel final-alabaster_dfe
gds: gds-dfe_channel gds-alabaster_dfe

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The top reads views of the routed partition with extracted parasitics.
# CI's early run of the top reads views of the placed partition, kept apart
# in early/, so that CI routes nothing.
EARLY.alabaster_dfe := $(BUILD)/dfe_channel/early/dfe_channel.lef \
                       $(foreach corner,SS TT FF,$(BUILD)/dfe_channel/early/dfe_channel_$(corner).lib)

$(BUILD)/dfe_channel/abstract.inputs: $(BUILD)/dfe_channel/final.odb $(BUILD)/dfe_channel/final.spef flow/lib/abstract.tcl \
        constraints/dfe_channel.func.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(BUILD)/dfe_channel/early/abstract.inputs: $(BUILD)/dfe_channel/place.odb flow/lib/abstract.tcl \
        constraints/dfe_channel.func.sdc $(FLOW_LIB) FORCE
	$(stamp)

# Each corner's timing model is written in a session of its own.
$(HARD.alabaster_dfe) &: $(BUILD)/dfe_channel/abstract.inputs
	for corner in SS TT FF; do \
	    BLOCK=dfe_channel CORNER=$$corner VIEW_STAGE=final VIEW_DIR=$(BUILD)/dfe_channel \
	        $(OPENROAD.dfe_channel) -log $(BUILD)/dfe_channel/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

$(EARLY.alabaster_dfe) &: $(BUILD)/dfe_channel/early/abstract.inputs
	for corner in SS TT FF; do \
	    BLOCK=dfe_channel CORNER=$$corner VIEW_STAGE=place VIEW_DIR=$(BUILD)/dfe_channel/early \
	        $(OPENROAD.dfe_channel) -log $(BUILD)/dfe_channel/early/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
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
	$(SIGNOFF) signoff/dfe_channel.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-channel

ci-signoff-top:
	$(SIGNOFF) signoff/alabaster_dfe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-top

early-channel: $(BUILD)/dfe_channel/place.odb
	$(SIGNOFF) signoff/dfe_channel.toml --early $(BUILD)/dfe_channel/place.odb --out $(BUILD)/signoff/early-channel

early-top: $(BUILD)/alabaster_dfe/synth.v $(EARLY.alabaster_dfe)
	$(SIGNOFF) signoff/alabaster_dfe.toml --early $(BUILD)/alabaster_dfe/synth.v -D views=$(BUILD)/dfe_channel/early \
	    --out $(BUILD)/signoff/early-top

ci-signoff: ci-signoff-channel ci-signoff-top
early: early-channel early-top

# Full runs on the routed levels. The top's run needs the partition's, whose
# report its levels check reads. A level's FAIL does not stop the other level
# or the checks: its verdict stays in its report.json, and the summary below
# turns it into the exit status.
signoff-channel: $(BUILD)/dfe_channel/final.gds
	@date -u +"signoff dfe_channel: start %FT%TZ"
	-signoff run -j $(SIGNOFF_THREADS.dfe_channel) signoff/dfe_channel.toml --out $(BUILD)/signoff/dfe_channel
	@date -u +"signoff dfe_channel: end %FT%TZ"

signoff-top: $(BUILD)/alabaster_dfe/final.gds | signoff-channel
	@date -u +"signoff alabaster_dfe: start %FT%TZ"
	-signoff run -j $(SIGNOFF_THREADS.alabaster_dfe) signoff/alabaster_dfe.toml --out $(BUILD)/signoff/alabaster_dfe
	@date -u +"signoff alabaster_dfe: end %FT%TZ"

signoff-levels: signoff-channel signoff-top

# The project's own checks come from their own fragment, when it exists.
-include scripts/checks.mk
CHECKS ?= $(if $(wildcard scripts/checks.mk),checks)

# Hand-off views for chip integration and their read-back
-include scripts/handoff.mk

# Sub-makes of the sign-off run, which tests/checks/signoff_gate_fails.sh
# replaces by stubs
SIGNOFF_LEVELS  ?= signoff-levels
HANDOFF_TARGETS ?= handoff

# Levels first (make -j2 runs the partition's sign-off beside the top's
# flow), then the checks one at a time beside the hand-off views (3 and 12
# threads), then a verdict line per level. Only SIGNOFF PASS at both levels, with the checks
# and the hand-off views passing, signs the design off; anything else exits 1
# and the last line names what stopped it. A failed levels' make stops it
# too, since its report.json files may then be an earlier run's.
signoff:
	@$(MAKE) --no-print-directory -k $(SIGNOFF_LEVELS); levels=$$?; \
	date -u +"project checks: start %FT%TZ"; checks_job=; checks=1; \
	$(if $(strip $(CHECKS)),$(MAKE) --no-print-directory -k -j1 $(CHECKS) & checks_job=$$!;,echo "project checks: none configured";) \
	date -u +"hand-off views: start %FT%TZ"; \
	$(MAKE) --no-print-directory -j1 $(HANDOFF_TARGETS); handoff=$$?; \
	date -u +"hand-off views: end %FT%TZ"; \
	if [ -n "$$checks_job" ]; then wait $$checks_job; checks=$$?; fi; \
	date -u +"project checks: end %FT%TZ"; \
	stopped=; \
	[ $$levels -eq 0 ] || stopped="sign-off levels (make FAIL)"; \
	for level in dfe_channel alabaster_dfe; do \
	    verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	        $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	    echo "signoff $$level: $$verdict"; \
	    case "$$verdict" in \
	        PASS) ;; \
	        "no report") stopped="$${stopped:+$$stopped, }$$level (no report.json)" ;; \
	        *) stopped="$${stopped:+$$stopped, }$$level (SIGNOFF $$verdict)" ;; \
	    esac; \
	done; \
	echo "project checks: $$([ $$checks -eq 0 ] && echo PASS || echo FAIL)"; \
	echo "hand-off views: $$([ $$handoff -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$checks -eq 0 ] || stopped="$${stopped:+$$stopped, }project checks (FAIL)"; \
	[ $$handoff -eq 0 ] || stopped="$${stopped:+$$stopped, }hand-off views (FAIL)"; \
	if [ -n "$$stopped" ]; then echo "signoff: stopped by $$stopped"; exit 1; fi; \
	echo "signoff: PASS"

.PHONY: ci-signoff-channel ci-signoff-top early-channel early-top signoff-channel signoff-top signoff-levels

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci-flow: place-dfe_channel check-floorplan test-check-floorplan

# Run with make -k, so that one failure does not hide the others
ci: ci-signoff ci-flow early test-signoff-gate

clean-flow:
	rm -rf $(BUILD)/dfe_channel $(BUILD)/alabaster_dfe
