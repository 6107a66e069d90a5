# ----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# ----------------------------------------------------------------------------

CHECK_BUILD   := $(BUILD)/checks
CHECK_THREADS ?= 3
STA           := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ROAD    := openroad -exit -no_init -threads $(CHECK_THREADS)
CELL_MODELS   := $(CHECK_BUILD)/cells/asap7_cells.v

# Sign-off output folders, each with layout/final.v and parasitics/CORNER.spef.
# The checks share the machine's cores: run them with make -j1.
SIGNOFF_OUT.dfe_channel   ?= $(BUILD)/signoff/dfe_channel
SIGNOFF_OUT.alabaster_dfe ?= $(BUILD)/signoff/alabaster_dfe
FINAL_ODB.dfe_channel     ?= $(BUILD)/dfe_channel/final.odb
FINAL_ODB.alabaster_dfe   ?= $(BUILD)/alabaster_dfe/final.odb
CHAINS.dfe_channel        ?= $(BUILD)/dfe_channel/scan_chains.json
CHAINS.alabaster_dfe      ?= $(BUILD)/alabaster_dfe/scan_chains.json
RAM_MODELS                := $(CHECK_BUILD)/cells/fakeram7_256x32.v tb/models/fakeram7_64x256.v

.PHONY: checks check-flat-timing check-clock-tree check-scan check-fourstate check-layout check-feed-points \
        test-check-feed-points test-checks test-check-flat-timing test-check-crossing test-check-clock-tree test-check-scan \
        test-check-fourstate test-check-layout test-signoff-gate

checks: check-flat-timing check-clock-tree check-scan check-fourstate check-layout check-feed-points

# ----------------------------------------------------------------------------
# Cell models for netlist simulation
# ----------------------------------------------------------------------------
$(CELL_MODELS): scripts/cell_models.py $(BUILD)/lib/setup.done
	$(PYTHON) scripts/cell_models.py --liberty $(BUILD)/lib $@

$(CHECK_BUILD)/cells/fakeram7_256x32.v: $(CELL_MODELS)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "tests/unit/top"); import run_unit; run_unit.context_ram_model("$(CHECK_BUILD)/cells")'

# ----------------------------------------------------------------------------
# Flat timing and the crossing report
# ----------------------------------------------------------------------------
check-flat-timing: $(BUILD)/lib/setup.done
	@mkdir -p $(CHECK_BUILD); status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) CHANNEL_OUT=$(SIGNOFF_OUT.dfe_channel) \
	    OUT=$(CHECK_BUILD)/flat/$$corner $(STA) scripts/flat_timing.tcl > $(CHECK_BUILD)/flat_$$corner.log 2>&1 || status=1; \
	    grep -h -E '^(PASS|FAIL) ' $(CHECK_BUILD)/flat_$$corner.log; \
	done; \
	$(PYTHON) scripts/crossing_report.py --flat $(CHECK_BUILD)/flat --signoff $(SIGNOFF_OUT.alabaster_dfe) \
	    --report $(CHECK_BUILD)/crossing_report.rst || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock skew and insertion delay, each level and flat
# ----------------------------------------------------------------------------
check-clock-tree: $(BUILD)/lib/setup.done
	@mkdir -p $(CHECK_BUILD); status=0; \
	for corner in SS FF; do \
	    $(foreach level,dfe_channel alabaster_dfe, \
	    LEVEL=$(level) LEVEL_OUT=$(SIGNOFF_OUT.$(level)) CORNER=$$corner OUT=$(CHECK_BUILD)/clock/$(level)/$$corner \
	    $(STA) scripts/clock_tree.tcl > $(CHECK_BUILD)/clock_$(level)_$$corner.log 2>&1 || status=1;) \
	    LEVEL=flat CORNER=$$corner TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) CHANNEL_OUT=$(SIGNOFF_OUT.dfe_channel) \
	    OUT=$(CHECK_BUILD)/clock/flat/$$corner $(STA) scripts/clock_tree.tcl > $(CHECK_BUILD)/clock_flat_$$corner.log 2>&1 || status=1; \
	done; \
	grep -h -E '^(PASS|FAIL|note) ' $(CHECK_BUILD)/clock_*_SS.log $(CHECK_BUILD)/clock_*_FF.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan: $(CELL_MODELS) $(CHECK_BUILD)/cells/fakeram7_256x32.v
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --module dfe_channel --netlist $(SIGNOFF_OUT.dfe_channel)/layout/final.v \
	    --chains $(CHAINS.dfe_channel) --models $(CELL_MODELS) --build $(CHECK_BUILD)/scan/dfe_channel || status=1; \
	$(PYTHON) scripts/scan_shift.py --module alabaster_dfe --netlist $(SIGNOFF_OUT.dfe_channel)/layout/final.v \
	    --netlist $(SIGNOFF_OUT.alabaster_dfe)/layout/final.v $(foreach model,$(RAM_MODELS),--extra $(model)) \
	    --chains $(CHAINS.alabaster_dfe) --block-chains dfe_channel=$(CHAINS.dfe_channel) --models $(CELL_MODELS) \
	    --build $(CHECK_BUILD)/scan/alabaster_dfe || status=1; \
	TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) CHANNEL_OUT=$(SIGNOFF_OUT.dfe_channel) $(STA) scripts/scan_inputs.tcl \
	    > $(CHECK_BUILD)/scan_inputs.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL) ' $(CHECK_BUILD)/scan_inputs.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation after reset, RTL and final netlists
# ----------------------------------------------------------------------------
# The top's three runs go side by side, CHECK_THREADS at a time: each takes
# 15 to 19 min on the final netlists, against seconds on RTL.
check-fourstate: $(CELL_MODELS) $(CHECK_BUILD)/cells/fakeram7_256x32.v
	@status=0; \
	$(PYTHON) scripts/fourstate.py --level dfe_channel --build $(CHECK_BUILD)/fourstate/dfe_channel_rtl || status=1; \
	$(PYTHON) scripts/fourstate.py --level alabaster_dfe --jobs $(CHECK_THREADS) --build $(CHECK_BUILD)/fourstate/alabaster_dfe_rtl \
	    || status=1; \
	$(PYTHON) scripts/fourstate.py --level dfe_channel --netlist $(SIGNOFF_OUT.dfe_channel)/layout/final.v \
	    --models $(CELL_MODELS) --build $(CHECK_BUILD)/fourstate/dfe_channel_final || status=1; \
	$(PYTHON) scripts/fourstate.py --level alabaster_dfe --netlist $(SIGNOFF_OUT.dfe_channel)/layout/final.v \
	    --netlist $(SIGNOFF_OUT.alabaster_dfe)/layout/final.v $(foreach model,$(RAM_MODELS),--extra $(model)) \
	    --models $(CELL_MODELS) --jobs $(CHECK_THREADS) --build $(CHECK_BUILD)/fourstate/alabaster_dfe_final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share, utilization and channels of the final databases
# ----------------------------------------------------------------------------
check-layout:
	@mkdir -p $(CHECK_BUILD); status=0; \
	$(foreach level,dfe_channel alabaster_dfe, \
	BLOCK=$(level) DATABASE=$(FINAL_ODB.$(level)) $(CHECK_ROAD) scripts/check_layout.tcl \
	    > $(CHECK_BUILD)/layout_$(level).log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL) ' $(CHECK_BUILD)/layout_$(level).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Feed points in the top's sign-off settings, from the grid and the outline
# ----------------------------------------------------------------------------
check-feed-points: $(BUILD)/dfe_channel/dfe_channel.lef
	$(PYTHON) scripts/feed_points.py --partition-lef $< --check

# ----------------------------------------------------------------------------
# Each check fails on a bad input
# ----------------------------------------------------------------------------
test-checks: test-check-flat-timing test-check-crossing test-check-clock-tree test-check-scan \
             test-check-fourstate test-check-layout test-check-feed-points test-signoff-gate

test-check-flat-timing: $(BUILD)/lib/setup.done
	TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) CHANNEL_OUT=$(SIGNOFF_OUT.dfe_channel) THREADS=$(CHECK_THREADS) \
	    tests/checks/flat_timing_fails.sh

test-check-crossing:
	TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) tests/checks/crossing_fails.sh

test-check-clock-tree:
	THREADS=$(CHECK_THREADS) tests/checks/clock_tree_fails.sh

test-check-scan: $(CELL_MODELS)
	CHANNEL_NETLIST=$(SIGNOFF_OUT.dfe_channel)/layout/final.v CHANNEL_CHAINS=$(CHAINS.dfe_channel) \
	    CELL_MODELS=$(CELL_MODELS) tests/checks/scan_shift_fails.sh
	TOP_OUT=$(SIGNOFF_OUT.alabaster_dfe) CHANNEL_OUT=$(SIGNOFF_OUT.dfe_channel) THREADS=$(CHECK_THREADS) \
	    tests/checks/scan_inputs_fails.sh

test-check-fourstate: $(CELL_MODELS)
	CHANNEL_NETLIST=$(SIGNOFF_OUT.dfe_channel)/layout/final.v CELL_MODELS=$(CELL_MODELS) tests/checks/fourstate_fails.sh

test-check-layout:
	TOP_DATABASE=$(FINAL_ODB.alabaster_dfe) THREADS=$(CHECK_THREADS) tests/checks/layout_fails.sh

test-check-feed-points:
	tests/checks/feed_points_fails.sh

test-signoff-gate:
	tests/checks/signoff_gate_fails.sh
