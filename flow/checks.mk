# Own checks beside sign-off: flat timing and clock arrival across the levels, and supply drop maps

SIGNOFF_OUT ?= build/signoff
STA ?= sta
FLAT_LEVEL ?= wanaka_cabac
FLAT_BUILD ?= $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_DIR = $(FLAT_BUILD)/$(FLAT_LEVEL)
FLAT_CORNERS ?= SS FF
ENGINE_INSTANCES := u_engine_0 u_engine_1 u_engine_2 u_engine_3

# A level's netlist and extraction: sign-off's own when it ran on the flow's final layout,
# else the flow's. Sign-off's report holds the checksum of the DEF it read. Its own copy of
# the DEF is no test, since it lists the supply pins of the spares, which are dont_touch and
# so keep ordinary connections, in its own way.
# Each function takes the level's name and its module's.
signoff_fresh = $(and $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef),$(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef),$(shell python3 scripts/signoff_fresh.py $(SIGNOFF_OUT)/$(1)/report.json $(BUILD)/$(1)/final/$(2).def $(1) $(1)/final/$(2).def))
level_netlist = $(if $(call signoff_fresh,$(1),$(2)),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(BUILD)/$(1)/final/$(2).v)
level_spef = $(if $(call signoff_fresh,$(1),$(2)),$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef,$(BUILD)/$(1)/final/$(2).spef)

ENGINE_NETLIST ?= $(call level_netlist,$(ENGINE_LEVEL),cabac_engine)
ENGINE_SPEF_SS ?= $(call level_spef,$(ENGINE_LEVEL),cabac_engine,SS)
ENGINE_SPEF_FF ?= $(call level_spef,$(ENGINE_LEVEL),cabac_engine,FF)

# The top before its routing: FLAT_TOP_NETLIST=$(TOP_DIR)/place.v FLAT_TOP_SPEF_SS= FLAT_TOP_SPEF_FF=,
# and the engine likewise: ENGINE_NETLIST=$(ENGINE_DIR)/place.v ENGINE_SPEF_SS= ENGINE_SPEF_FF=
FLAT_ENGINE_SDC ?= $(ENGINE_SDC)
FLAT_TOP_SDC ?= $(TOP_SDC)
FLAT_TOP_NETLIST ?= $(call level_netlist,$(TOP_LEVEL),wanaka_cabac)
FLAT_TOP_SPEF_SS ?= $(call level_spef,$(TOP_LEVEL),wanaka_cabac,SS)
FLAT_TOP_SPEF_FF ?= $(call level_spef,$(TOP_LEVEL),wanaka_cabac,FF)
ifeq ($(FLAT_LEVEL),cabac_engine)
FLAT_MODES ?= func scan_shift
SESSION_SDC = $(FLAT_ENGINE_SDC)
SESSION_NETLISTS = $(ENGINE_NETLIST)
SESSION_SPEF_SS = $(ENGINE_SPEF_SS)
SESSION_SPEF_FF = $(ENGINE_SPEF_FF)
SESSION_BLOCKS :=
else
FLAT_MODES ?= func func_sw_off scan_shift
SESSION_SDC = $(FLAT_TOP_SDC)
SESSION_NETLISTS = $(FLAT_TOP_NETLIST) $(ENGINE_NETLIST)
SESSION_SPEF_SS = $(FLAT_TOP_SPEF_SS)
SESSION_SPEF_FF = $(FLAT_TOP_SPEF_FF)
SESSION_BLOCKS := $(ENGINE_INSTANCES)
endif

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))

# flat_session SCRIPT,MODE/CORNER,LOG: one timer session of one mode and corner
flat_session = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_ROOT=$(CURDIR) FLAT_TOP=$(FLAT_LEVEL) \
	FLAT_MODE=$(patsubst %/,%,$(dir $(2))) FLAT_CORNER=$(notdir $(2)) FLAT_OUT=$(FLAT_DIR)/$(2) \
	FLAT_MACRO_LIBS="$(SRAM_LIBS)" FLAT_NETLISTS="$(SESSION_NETLISTS)" FLAT_SDC=$(SESSION_SDC) \
	FLAT_TOP_SPEF="$(SESSION_SPEF_$(notdir $(2)))" \
	FLAT_BLOCK_INSTANCES="$(SESSION_BLOCKS)" FLAT_BLOCK_SPEF="$(ENGINE_SPEF_$(notdir $(2)))" \
	FLAT_BLOCK_INSERTION=$(FLAT_BUILD)/cabac_engine/insertion.tsv \
	$(STA) -no_splash -threads 1 -exit $(1) > $(3) 2>&1

# Flat timing: setup and hold in every mode and corner, with the paths across the engine pins.
# A mode and corner passes when neither slack is negative. One whose session failed, or whose
# top connects an engine port that the engine's netlist lacks, counts as failed.
.PHONY: flat-timing flat-timing-runs
flat-timing:
	-$(MAKE) --no-print-directory -k -j$(THREADS) flat-timing-runs
	@passed=0; failed=0; \
	for run in $(FLAT_RUNS); do \
	  result=$(FLAT_DIR)/$$run/result.txt; \
	  if grep -q '^PASS ' $$result 2>/dev/null; then passed=$$((passed + 1)); cat $$result; \
	  elif [ -s $$result ]; then failed=$$((failed + 1)); cat $$result; \
	  else failed=$$((failed + 1)); echo "FAIL $$run did not finish, see $(FLAT_DIR)/$$run/timing.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

flat-timing-runs: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/result.txt)

$(FLAT_DIR)/%/result.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	start=$$(date +%s); \
	$(call flat_session,scripts/flat_timing.tcl,$*,$(@D)/timing.log) && \
	if grep -q '^Warning 201:' $(@D)/timing.log; then \
	  sed -i 's/^PASS /FAIL /; s/$$/, a block port is missing in its netlist (see timing.log)/' $@; \
	fi && \
	echo "flat-timing $(FLAT_LEVEL) $* $$(( $$(date +%s) - $$start )) s" >> $(FLAT_DIR)/run_times.txt

# Clock arrival at every register, flat. The engine's own insertion delay comes from the engine
# timed alone, so that run goes first. The report fails only where it cannot run.
.PHONY: clock-tree-report clock-tree-runs
clock-tree-report:
ifneq ($(FLAT_LEVEL),cabac_engine)
	$(MAKE) --no-print-directory clock-tree-report FLAT_LEVEL=cabac_engine FLAT_MODES=func
endif
	$(MAKE) --no-print-directory -j$(THREADS) clock-tree-runs
	@for run in $(FLAT_RUNS); do \
	  sed -n '/^Clock /,$$p' $(FLAT_DIR)/$$run/clocks.log | grep -v '^clock report of'; \
	done
ifeq ($(FLAT_LEVEL),cabac_engine)
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/insertion.tsv) > $(FLAT_DIR)/insertion.tsv
endif

# The report fails where an engine's registers are more than 10 ps from the hub's at SS, or where
# a register is reached by no clock, except where the ECO reads it to balance them (CLOCK_AIM_CHECK=0).
CLOCK_AIM_CHECK ?= 1
clock-tree-runs: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/clock_arrival.tsv)

$(FLAT_DIR)/%/clock_arrival.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(call flat_session,scripts/clock_tree_report.tcl,$*,$(@D)/clocks.log) && \
	grep -q '^clock report of' $(@D)/clocks.log && \
	if [ "$(CLOCK_AIM_CHECK)" = 1 ]; then ! grep '^FAIL ' $(@D)/clocks.log; fi

# Maps of the static drop on each supply net from sign-off's ir results: make ir-maps LEVEL=NAME
LEVEL ?= wanaka_cabac
IR_MAPS ?= $(BUILD)/ir_maps/$(LEVEL)
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_maps.py --ir $(SIGNOFF_OUT)/$(LEVEL)/ir --def $(SIGNOFF_OUT)/$(LEVEL)/layout/final.def \
	  --out $(IR_MAPS)

.PHONY: FORCE
FORCE:

# Idle fraction of every inferred register clock gate on the workload, from the synthesized
# netlists of both levels
.PHONY: enable-activity
enable-activity: $(TOP_DIR)/synth/wanaka_cabac.v $(ENGINE_DIR)/synth/cabac_engine.v
	python3 scripts/enable_activity.py --build $(BUILD)

# Every register clock gate over registers with a synchronous reset reads the engine's reset
# in its enable, so that a reset always reaches them
RESET_GATES_NETLIST ?= $(ENGINE_DIR)/final/cabac_engine.v
.PHONY: reset-gates
reset-gates:
	python3 scripts/check_reset_gates.py --netlist $(RESET_GATES_NETLIST) --reset rst_n

# Worst setup and hold through the cells that a metal-only change used, flat, in every mode
# and corner: make changed-paths CHANGED_CELLS=FILE with the flat variables of the changed top
CHANGED_CELLS ?= $(BUILD)/drop_flags/final/spares_used.tsv
.PHONY: changed-paths
changed-paths:
	$(MAKE) --no-print-directory -k -j$(THREADS) $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/changed_paths.txt)
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/changed_paths.txt)

$(FLAT_DIR)/%/changed_paths.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	CHANGED_CELLS=$(CHANGED_CELLS) $(call flat_session,scripts/changed_paths.tcl,$*,$(@D)/changed_paths.log)
