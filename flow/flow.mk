# Implementation through global placement: the engine partition, then the top

BUILD ?= build

# Speed grade
# The 800 MHz part unless GRADE is given. GRADE=960 builds the 960 MHz grade from the copy of
# the sources in GRADE_SRC, with its own constraint files, folders and sign-off levels.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ENGINE_LEVEL := cabac_engine$(GRADE_SUFFIX)
TOP_LEVEL := wanaka_cabac$(GRADE_SUFFIX)
ENGINE_DIR := $(BUILD)/$(ENGINE_LEVEL)
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
# The compact derivative (GRADE=compact) runs at 800 MHz under the released constraint files.
SDC_SUFFIX := $(if $(filter compact,$(GRADE)),,$(GRADE_SUFFIX))
ENGINE_SDC := constraints/cabac_engine$(SDC_SUFFIX).sdc
TOP_SDC := constraints/wanaka_cabac$(SDC_SUFFIX).sdc
GRADE_SRC = $(BUILD)/src$(GRADE_SUFFIX)

# Outline of the compact derivative: the widest lane whose die is at most 88% of the 800 MHz
# part's 47,709.5 um2 (flow/sizes.tcl), and the engine's spare grid derived again for that
# core under release 1.2's rule (specification, "The compact derivative"). Both are empty for
# the released parts, whose frozen outline and 15 by 20 um grid stay as they are.
DIE_AREA_MAX ?= $(if $(filter compact,$(GRADE)),41984)
SPARE_ENGINE_GRID ?= $(if $(filter compact,$(GRADE)),12.0 20.0 6.0 12.0)

# The hub's cell area (um2) sizes the band under the lanes, and with it the engine lane
# width. The first hub netlist, with the engines as black boxes, had 1,680 um2 of cells.
HUB_CELL_AREA ?= 2000
# Placement density over the free sites: the SRAM halos and pin-edge room leave the
# engine's cells about 60% of them at 52% core utilization.
PLACE_DENSITY ?= 0.68
# Setup repair at global placement: off for the 800 MHz part, whose layouts are released
PLACE_REPAIR ?= $(if $(GRADE),1,0)

# Every part's top is built from a copy of the sources with release 1.3's drop flags patches
# (make sources, grade-sources or compact-sources), and each grade's engine from its copy.
SOURCE_ENGINE_RTL := $(wildcard rtl/engine/*.v) $(wildcard rtl/common/*.v)
SOURCE_TOP_RTL := rtl/wanaka_cabac.v $(wildcard rtl/hub/*.v) $(sort $(wildcard rtl/common/*.v) $(SOURCE_ENGINE_RTL))
ENGINE_RTL ?= $(if $(GRADE),$(addprefix $(GRADE_SRC)/,$(SOURCE_ENGINE_RTL)),$(SOURCE_ENGINE_RTL))
TOP_RTL ?= $(addprefix $(GRADE_SRC)/,$(SOURCE_TOP_RTL))
DROP_FLAGS_PATCHES := eco/drop_flags_rtl.patch eco/drop_flags_tb.patch
PART_SRC := $(BUILD)/src

SRAMS := fakeram_256x128 fakeram7_64x28
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
# The top is placed against early views of the placed engine until the routed engine's
# views replace them.
ENGINE_LEF ?= $(ENGINE_DIR)/early/cabac_engine.lef
ENGINE_LIB ?= $(ENGINE_DIR)/early/cabac_engine_slow.lib

FLOW_SETUP := flow/read_design.tcl flow/sizes.tcl

# Register clock gating
# Synthesis gates each register enable with the kit's latch-based clock gate, one gate an
# enable, split by the gate's drive. The coder's range and low load on the one-cycle loop of
# the arithmetic coder, whose enable cannot lose a gate's setup time, so they keep their hold
# multiplexers. The other registers listed are banks whose idle cycles on the workload save
# less clock power than a gate draws (run record "Register clock gating, measured").
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_L
ENGINE_UNGATED ?= u_backend.u_coder.range* u_backend.u_coder.low* \
	u_init.stream_waiting_last u_init.word_count[*] u_binarizer.tu_first u_binarizer.sub[*] \
	u_binarizer.u_level.append_valid u_binarizer.u_level.coded_valid_first \
	u_binarizer.u_level.coded_valid_second u_binarizer.u_level.rice_valid_first \
	u_binarizer.u_level.rice_valid_second u_binarizer.u_level.u_code_first.split_valid \
	u_binarizer.u_level.u_code_first.field_valid u_binarizer.u_level.u_code_second.split_valid \
	u_binarizer.u_level.u_code_second.field_valid
TOP_UNGATED ?= u_wavefront_link.gen_source[*].grant_row[*] u_wavefront_link.gen_source[*].grant_consumer[*]

# The gating settings count like sources, so that a changed list synthesizes again.
$(BUILD)/settings/gating-%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(CLOCK_GATE_CELL) $(if $(filter engine,$*),$(ENGINE_UNGATED),$(TOP_UNGATED))' | cmp -s - $@ || \
	  echo '$(CLOCK_GATE_CELL) $(if $(filter engine,$*),$(ENGINE_UNGATED),$(TOP_UNGATED))' > $@

# The outline settings count like sources, so that a changed bound or grid lays out again.
OUTLINE_SETTINGS = $(BUILD)/settings/outline$(GRADE_SUFFIX).txt
$(OUTLINE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo 'die $(DIE_AREA_MAX) spares $(SPARE_ENGINE_GRID)' | cmp -s - $@ || \
	  echo 'die $(DIE_AREA_MAX) spares $(SPARE_ENGINE_GRID)' > $@

# Sources count by their content, so that a fresh checkout over an older build redoes only
# the stages whose sources changed.
content = $(patsubst %,$(BUILD)/content/%.md5,$(1))
$(BUILD)/content/%.md5: FORCE
	@mkdir -p $(@D); md5sum $* | cmp -s - $@ || md5sum $* > $@
$(BUILD)/content/$(PART_SRC)/%.md5: $(PART_SRC)/applied.txt FORCE
	@mkdir -p $(@D); md5sum $(PART_SRC)/$* | cmp -s - $@ || md5sum $(PART_SRC)/$* > $@

# Sources of the 800 MHz part: the RTL and bench with the drop flags patches, applied without
# fuzz
.PHONY: sources
sources: $(PART_SRC)/applied.txt
$(PART_SRC)/applied.txt: $(call content,$(SOURCE_TOP_RTL) tb/wanaka_cabac_tb.sv $(DROP_FLAGS_PATCHES))
	rm -rf $(PART_SRC)
	mkdir -p $(PART_SRC)
	cp -r rtl tb $(PART_SRC)/
	for patch in $(DROP_FLAGS_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -r - -d $(PART_SRC) < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done
	md5sum $(DROP_FLAGS_PATCHES) > $@

# A step that fails, or whose log check fails, leaves no target behind to pass the next run.
.DELETE_ON_ERROR:

stamp = echo "$(1) $$(( $$(date +%s) - $(2) )) s" >> $(BUILD)/run_times.txt

.PHONY: synth-engine place-engine synth-top place-top ir-estimate

synth-engine: $(ENGINE_DIR)/synth/cabac_engine.v
place-engine: $(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.png $(ENGINE_DIR)/early/cabac_engine.lef
synth-top: $(TOP_DIR)/synth/wanaka_cabac.v
place-top: $(TOP_DIR)/place.def $(TOP_DIR)/place.png

# Engine
$(ENGINE_DIR)/synth/cabac_engine.v: $(BUILD)/settings/gating-engine.txt $(call content,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl)
	mkdir -p $(@D)
	start=$$(date +%s); \
	SYNTH_FILES="$(ENGINE_RTL)" SYNTH_BLACKBOXES="$(SRAMS)" SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_MACRO_LEFS="$(SRAM_LEFS)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_UNGATED="$(ENGINE_UNGATED)" \
	$(call synthesize,cabac_engine,$(@D)) && \
	$(call stamp,synth-engine,$$start)

ENGINE_LAYOUT = FLOW_DIR=flow FLOW_OUT=$(ENGINE_DIR) FLOW_TOP=cabac_engine \
	FLOW_NETLIST=$(ENGINE_DIR)/synth/cabac_engine.v FLOW_SDC=$(ENGINE_SDC) \
	FLOW_MACRO_LEFS="$(SRAM_LEFS)" FLOW_MACRO_LIBS="$(SRAM_LIBS)" \
	HUB_CELL_AREA=$(HUB_CELL_AREA) PLACE_DENSITY=$(PLACE_DENSITY) FLOW_PLACE_REPAIR=$(PLACE_REPAIR) \
	FLOW_SUPPLIES="VDD VSS" FLOW_DIE_AREA_MAX=$(DIE_AREA_MAX) FLOW_SPARE_GRID="$(SPARE_ENGINE_GRID)"

$(ENGINE_DIR)/floorplan.def: $(ENGINE_DIR)/synth/cabac_engine.v $(OUTLINE_SETTINGS) \
  $(call content,flow/engine/floorplan.tcl flow/engine/power.tcl flow/scan_swap.tcl $(FLOW_SETUP))
	start=$$(date +%s); \
	$(ENGINE_LAYOUT) $(call layout,flow/engine/floorplan.tcl,$(ENGINE_DIR)/floorplan.log) && \
	$(call stamp,floorplan-engine,$$start)

$(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.v &: $(ENGINE_DIR)/floorplan.def $(call content,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_rule.tcl)
	start=$$(date +%s); \
	$(ENGINE_LAYOUT) FLOW_DB=$(ENGINE_DIR)/floorplan.odb $(call layout,flow/place.tcl,$(ENGINE_DIR)/place.log) && \
	$(call stamp,place-engine,$$start)

# Equivalence of the placed netlist with the RTL
# The scan outputs are tied off in the RTL and driven by the stitched chains in the netlist.
.PHONY: equiv-engine
equiv-engine: $(ENGINE_DIR)/equiv/proved

$(ENGINE_DIR)/equiv/proved: $(ENGINE_DIR)/place.v $(call content,$(ENGINE_RTL) tools/equivalence_cabac_engine.yaml)
	mkdir -p $(@D)
	start=$$(date +%s); \
	PROVE_FILES="$(ENGINE_RTL)" PROVE_BOXES="$(SRAMS)" PROVE_MACRO_LIBS="$(SRAM_LIBS)" PROVE_UNCOMPARED=scan_out \
	$(call prove,cabac_engine,$(@D),$(ENGINE_DIR)/place.v,$(ENGINE_DIR)/synth/stages) && \
	$(call stamp,equiv-engine,$$start)

# Each corner's view is written in a session of its own, since with several corners loaded
# every view would take the slow corner's clock-to-output.
ENGINE_EARLY_VIEWS := $(foreach role,slow typical fast,$(ENGINE_DIR)/early/cabac_engine_$(role).lib)
$(ENGINE_DIR)/early/cabac_engine.lef $(ENGINE_EARLY_VIEWS) &: $(ENGINE_DIR)/place.def $(call content,flow/engine/abstract.tcl)
	mkdir -p $(ENGINE_DIR)/early
	for corner in SS TT FF; do \
	  $(ENGINE_LAYOUT) FLOW_CORNER=$$corner FLOW_DB=$(ENGINE_DIR)/place.odb \
	    $(call layout,flow/engine/abstract.tcl,$(ENGINE_DIR)/abstract_$$corner.log) || exit 1; \
	done

# Sign-off options that point the top's early run at these views
ENGINE_EARLY_VARS = -D engine_lef=$(ENGINE_DIR)/early/cabac_engine.lef \
	$(foreach role,slow typical fast,-D engine_$(role)=$(ENGINE_DIR)/early/cabac_engine_$(role).lib)

# Top, with each engine as a macro by the partition's views
$(TOP_DIR)/synth/wanaka_cabac.v: $(ENGINE_LEF) $(ENGINE_LIB) $(BUILD)/settings/gating-top.txt $(call content,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)
	mkdir -p $(@D)
	start=$$(date +%s); \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="cabac_engine" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACRO_LIBS="$(ENGINE_LIB)" SYNTH_MACRO_LEFS="$(ENGINE_LEF)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_UNGATED="$(TOP_UNGATED)" \
	$(call synthesize,wanaka_cabac,$(@D)) && \
	$(call stamp,synth-top,$$start)

TOP_LAYOUT = FLOW_DIR=flow FLOW_OUT=$(TOP_DIR) FLOW_TOP=wanaka_cabac \
	FLOW_NETLIST=$(TOP_DIR)/synth/wanaka_cabac.v FLOW_SDC=$(TOP_SDC) \
	FLOW_MACRO_LEFS="$(ENGINE_LEF)" FLOW_MACRO_LIBS="$(ENGINE_LIB)" PLACE_DENSITY=$(PLACE_DENSITY) \
	FLOW_PLACE_REPAIR=$(PLACE_REPAIR) FLOW_SUPPLIES="VDD VDD_SW VSS" FLOW_DIE_AREA_MAX=$(DIE_AREA_MAX)

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/top/,floorplan.tcl pins.tcl power.tcl bumps.tcl clamps.tcl clamp_nets.tcl) \
	flow/scan_swap.tcl
$(TOP_DIR)/floorplan.def: $(TOP_DIR)/synth/wanaka_cabac.v $(OUTLINE_SETTINGS) $(call content,$(TOP_FLOORPLAN_SCRIPTS) doc/pin_order.txt $(FLOW_SETUP))
	start=$$(date +%s); \
	$(TOP_LAYOUT) $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log) && \
	$(call stamp,floorplan-top,$$start)

$(TOP_DIR)/place.def: $(TOP_DIR)/floorplan.def $(call content,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_rule.tcl)
	start=$$(date +%s); \
	$(TOP_LAYOUT) FLOW_DB=$(TOP_DIR)/floorplan.odb $(call layout,flow/place.tcl,$(TOP_DIR)/place.log) && \
	$(call stamp,place-top,$$start)

# Pictures
$(BUILD)/%/place.png: $(BUILD)/%/place.def $(call content,flow/picture.tcl)
	PICTURE_DEF=$< PICTURE_FILE=$@ \
	FLOW_MACRO_LEFS="$(if $(filter wanaka_cabac%,$*),$(ENGINE_LEF),$(SRAM_LEFS))" \
	$(call picture,flow/picture.tcl,$(BUILD)/$*/picture.log)

# Congestion map of the engine after the clock tree, the stage that routing starts from
# (make congestion-map-compact). The picture's global route is OpenROAD's own, on the flow's
# layers.
CONGESTION_STAGE ?= cts
CONGESTION_MAP ?= $(ENGINE_DIR)/congestion_$(CONGESTION_STAGE).png
.PHONY: congestion-map
congestion-map: $(ENGINE_DIR)/$(CONGESTION_STAGE).def $(call content,flow/congestion.tcl scripts/congestion_map.py)
	CONGESTION_DEF=$< CONGESTION_TABLE=$(ENGINE_DIR)/congestion_$(CONGESTION_STAGE).csv FLOW_MACRO_LEFS="$(SRAM_LEFS)" \
	  $(call picture,flow/congestion.tcl,$(ENGINE_DIR)/congestion_$(CONGESTION_STAGE).log)
	grep -E 'GRT-0096|^M[2-7] |^Total ' -A0 $(ENGINE_DIR)/congestion_$(CONGESTION_STAGE).log
	python3 scripts/congestion_map.py $(ENGINE_DIR)/congestion_$(CONGESTION_STAGE).csv $(CONGESTION_MAP)

# Static drop on the top's M8 and M9 grid from estimated currents
ir-estimate: $(TOP_DIR)/floorplan.def
	python3 scripts/ir_estimate.py --def $(TOP_DIR)/floorplan.def --engine-lef $(ENGINE_LEF) \
	  --bumps $(TOP_DIR)/bumps.tsv > $(TOP_DIR)/ir_estimate.txt
	cat $(TOP_DIR)/ir_estimate.txt

# Scan shift through every chain of the placed netlists
.PHONY: scan-check-engine scan-check-top
scan-check-engine: $(ENGINE_DIR)/place.def
	scripts/scan_shift_check cabac_engine --build $(BUILD)
scan-check-top: $(TOP_DIR)/place.def $(ENGINE_DIR)/place.def
	scripts/scan_shift_check wanaka_cabac --build $(BUILD)

# Floorplan and scan targets on the placed levels, and the Vt mix over all levels
# The top may be given as another database with its chain file and the list of spares that a
# change used (FLOOR_TOP_DB, FLOOR_TOP_CHAINS, FLOOR_TOP_USED).
FLOOR_TOP_DB ?= $(TOP_DIR)/place.odb
FLOOR_TOP_CHAINS ?= $(TOP_DIR)/scan/chains.txt
FLOOR_TOP_USED ?=
.PHONY: check-floorplan slvt-share
check-floorplan: $(ENGINE_DIR)/place.def $(TOP_DIR)/place.def doc/pin_order.txt scripts/check_floorplan.tcl
	FLOW_DIR=flow FLOW_DIE_AREA_MAX=$(DIE_AREA_MAX) CHECK_PIN_ORDER=doc/pin_order.txt \
	CHECK_ENGINE_DB=$(ENGINE_DIR)/place.odb CHECK_ENGINE_CHAINS=$(ENGINE_DIR)/scan/chains.txt \
	CHECK_TOP_DB=$(FLOOR_TOP_DB) CHECK_TOP_CHAINS=$(FLOOR_TOP_CHAINS) CHECK_TOP_USED=$(FLOOR_TOP_USED) \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan$(GRADE_SUFFIX).log); \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/check_floorplan$(GRADE_SUFFIX).log; \
	exit $$status

# The spare items of the floorplan check on the final databases, where the clock tree and its
# leaves are the ones that a metal-only change joins
SPARE_TOP_DB ?= $(TOP_DIR)/eco.odb
SPARE_TOP_CHAINS ?= $(TOP_DIR)/scan/chains.txt
SPARE_TOP_USED ?=
.PHONY: spare-check
spare-check: $(ENGINE_DIR)/eco.def $(TOP_DIR)/eco.def
	FLOW_DIR=flow CHECK_PIN_ORDER=doc/pin_order.txt CHECK_ONLY_SPARES=1 \
	CHECK_ENGINE_DB=$(ENGINE_DIR)/eco.odb CHECK_ENGINE_CHAINS=$(ENGINE_DIR)/scan/chains.txt \
	CHECK_TOP_DB=$(SPARE_TOP_DB) CHECK_TOP_CHAINS=$(SPARE_TOP_CHAINS) CHECK_TOP_USED=$(SPARE_TOP_USED) \
	$(call layout,scripts/check_floorplan.tcl,$(BUILD)/spare_check$(GRADE_SUFFIX).log); \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/spare_check$(GRADE_SUFFIX).log; \
	exit $$status

# The floorplan check on bad copies of the placed databases, each with the other level's good
# one. Every bad copy must fail its item by a line that gives the measure or the fault, which a
# check that could not run does not. The copy without an inner group must still pass the reach,
# and a used spare flop, on no chain, must fail the chain check.
SPARE_FAULT_DIR = $(BUILD)/spare_faults$(GRADE_SUFFIX)
FLOOR_CHECK_VARS = FLOW_DIR=flow FLOW_DIE_AREA_MAX=$(DIE_AREA_MAX) CHECK_PIN_ORDER=doc/pin_order.txt \
	CHECK_ENGINE_CHAINS=$(ENGINE_DIR)/scan/chains.txt CHECK_TOP_CHAINS=$(TOP_DIR)/scan/chains.txt

# spare_fault NAME,LEVEL,FAULT,CELL,PATTERN[,USED]: the bad copy of the level's placed database,
# the check on it with the list of spares that a change used, and the line that the check's log
# must hold
spare_fault = \
	FLOW_DIR=flow SPARE_FAULT=$(3) SPARE_FAULT_CELL="$(4)" SPARE_FAULT_IN=$(if $(filter cabac_engine,$(2)),$(ENGINE_DIR),$(TOP_DIR))/place.odb \
	  SPARE_FAULT_OUT=$(SPARE_FAULT_DIR)/$(1).odb \
	  $(call layout,scripts/spare_faults.tcl,$(SPARE_FAULT_DIR)/$(1)_make.log) && \
	{ $(FLOOR_CHECK_VARS) \
	  CHECK_ENGINE_DB=$(if $(filter cabac_engine,$(2)),$(SPARE_FAULT_DIR)/$(1).odb,$(ENGINE_DIR)/place.odb) \
	  CHECK_TOP_DB=$(if $(filter wanaka_cabac,$(2)),$(SPARE_FAULT_DIR)/$(1).odb,$(TOP_DIR)/place.odb) \
	  $(if $(6),$(if $(filter wanaka_cabac,$(2)),CHECK_TOP_USED,CHECK_ENGINE_USED)=$(6)) \
	  $(call layout,scripts/check_floorplan.tcl,$(SPARE_FAULT_DIR)/$(1).log); \
	  grep -E '$(5)' $(SPARE_FAULT_DIR)/$(1).log || \
	  { echo "$(1): $(SPARE_FAULT_DIR)/$(1).log holds no line like $(5)"; exit 1; }; }

.PHONY: check-floorplan-faults
check-floorplan-faults: $(ENGINE_DIR)/place.odb $(TOP_DIR)/place.odb scripts/check_floorplan.tcl \
  scripts/spare_faults.tcl scripts/spare_groups.tcl
	mkdir -p $(SPARE_FAULT_DIR)
	$(call spare_fault,engine_corner,cabac_engine,corner,,^FAIL engine spare reach: [0-9.]+ um from)
	$(call spare_fault,engine_inner,cabac_engine,inner,,^PASS engine spare reach: )
	$(call spare_fault,engine_missing,cabac_engine,missing,spare_g10_xor2,^FAIL engine spare mix: .*spare_g10 has no xor2)
	$(call spare_fault,engine_used,cabac_engine,used,spare_g05_nand2/A,^FAIL engine spare mix: .*spare_g05_nand2 is used)
	$(call spare_fault,engine_used_flop,cabac_engine,used,spare_g07_dff0/D,^FAIL engine scan chains: .*1 scan flops on no chain)
	$(call spare_fault,engine_sparse,cabac_engine,sparse,,^FAIL engine spare amount: [0-9.]+%)
	$(call spare_fault,top_taps,wanaka_cabac,taps,,^FAIL top spare clock leaves: [0-9]+ farther)
	printf 'spare_g07_dff0\nspare_g07_dff1\n' > $(SPARE_FAULT_DIR)/both_flops.tsv
	$(call spare_fault,engine_both_flops,cabac_engine,used,spare_g07_dff0/D spare_g07_dff1/D,^FAIL engine spare mix: .*spare_g07 has no unused flop,$(SPARE_FAULT_DIR)/both_flops.tsv)
	printf 'spare_g00_nand2\nspare_g00_nor2\n' > $(SPARE_FAULT_DIR)/listed.tsv
	$(call spare_fault,top_listed,wanaka_cabac,used,spare_g00_nand2/A,^FAIL top spare mix: .*spare_g00_nor2 is listed as used but is unused,$(SPARE_FAULT_DIR)/listed.tsv)

# The floorplan check on bad copies of the grade's placed databases, engine chain file and flow
# folder, each with every other input good. Every bad copy must fail its item by a line that
# gives the measure or the fault. The filled copies stand a tenth of a point above the level's
# utilization limit, so that the four engines' extra cells keep the top within its own.
FLOOR_FAULT_DIR = $(BUILD)/floorplan_faults$(GRADE_SUFFIX)
FLOOR_FAULT_ENGINE_FILL = $(if $(DIE_AREA_MAX),0.681,0.601)
FLOOR_FAULT_TOP_FILL = $(if $(DIE_AREA_MAX),0.601,0.541)

# What each kind of bad copy starts from, the check's variable that takes it and its suffix
FLOOR_FAULT_engine = $(ENGINE_DIR)/place.odb CHECK_ENGINE_DB .odb
FLOOR_FAULT_top = $(TOP_DIR)/place.odb CHECK_TOP_DB .odb
FLOOR_FAULT_chains = $(ENGINE_DIR)/scan/chains.txt CHECK_ENGINE_CHAINS .txt
FLOOR_FAULT_flow = flow FLOW_DIR

# floor_fault NAME,FAULT,KIND,PATTERN[,VARIABLES]: the bad copy, the check on it and the line
# that the check's log must hold
floor_fault_copy = $(FLOOR_FAULT_DIR)/$(1)$(word 3,$(FLOOR_FAULT_$(2)))
floor_fault = \
	FLOW_DIR=flow FLOW_DIE_AREA_MAX=$(DIE_AREA_MAX) FLOOR_FAULT=$(2) FLOOR_FAULT_IN=$(word 1,$(FLOOR_FAULT_$(3))) \
	  FLOOR_FAULT_OUT=$(call floor_fault_copy,$(1),$(3)) $(5) \
	  $(call layout,scripts/floorplan_faults.tcl,$(FLOOR_FAULT_DIR)/$(1)_make.log) && \
	{ $(FLOOR_CHECK_VARS) CHECK_ENGINE_DB=$(ENGINE_DIR)/place.odb CHECK_TOP_DB=$(TOP_DIR)/place.odb \
	  $(word 2,$(FLOOR_FAULT_$(3)))=$(call floor_fault_copy,$(1),$(3)) \
	  $(call layout,scripts/check_floorplan.tcl,$(FLOOR_FAULT_DIR)/$(1).log); \
	  grep -E '$(4)' $(FLOOR_FAULT_DIR)/$(1).log || \
	  { echo "$(1): $(FLOOR_FAULT_DIR)/$(1).log holds no line like $(4)"; exit 1; }; }

# The die's area bound is tried where the grade has one.
.PHONY: check-floorplan-outline-faults
check-floorplan-outline-faults: $(ENGINE_DIR)/place.odb $(TOP_DIR)/place.odb $(ENGINE_DIR)/scan/chains.txt \
  scripts/check_floorplan.tcl scripts/floorplan_faults.tcl
	rm -rf $(FLOOR_FAULT_DIR)
	mkdir -p $(FLOOR_FAULT_DIR)
	$(call floor_fault,engine_fill,fill,engine,^FAIL engine utilization: [0-9.]+% .* at most [0-9]+%$$,FLOOR_FAULT_UTILIZATION=$(FLOOR_FAULT_ENGINE_FILL))
	$(call floor_fault,top_fill,fill,top,^FAIL top utilization: [0-9.]+% .* points against the,FLOOR_FAULT_UTILIZATION=$(FLOOR_FAULT_TOP_FILL) FLOOR_FAULT_ENGINE_DB=$(ENGINE_DIR)/place.odb)
	$(call floor_fault,top_aspect,aspect,top,^FAIL top aspect: die [0-9.]+ x [0-9.]+ um. 1\.3[0-9]+:1)
	$(call floor_fault,top_die_wider,die_wider,top,^FAIL top die: die [0-9.]+ x [0-9.]+ um.*; not the outline$$)
	$(if $(DIE_AREA_MAX),$(call floor_fault,top_die_bound,die_bound,top,^FAIL top die: .*area at most $(DIE_AREA_MAX) um2; .*above the bound$$))
	$(call floor_fault,engine_keepout,keepout,engine,^FAIL engine SRAM keep-outs: .* stands in the halo of )
	$(call floor_fault,top_pin_north,pin_north,top,^FAIL top pin sides: 1 pins off their side: .* on north. rule south)
	$(call floor_fault,engine_sram_mirror,sram_mirror,engine,^FAIL engine SRAM orientation: not R0: .* MY$$)
	$(call floor_fault,top_engine_swap,engine_swap,top,^FAIL top engine orientation and lanes: lanes west to east u_engine_2. u_engine_0)
	$(call floor_fault,top_engine_mirror,engine_mirror,top,^FAIL top engine orientation and lanes: orientations MY. R0$$)
	$(call floor_fault,engine_chain_swap,chain_swap,chains,^FAIL engine scan chains: chain 0 breaks at )
	$(call floor_fault,engine_chain_drop,chain_drop,chains,^FAIL engine scan chains: chain 0 lists [0-9]+ flops. [0-9]+ stated)
	$(call floor_fault,flow_routing_layers,routing_layers,flow,^FAIL flow routing layers: route.tcl: signals on M2-M8)

# Table of the spare groups of both levels, from the placed databases unless SPARE_TABLE_DB
# names others of the same folders (eco.odb). The databases are read as they stand, so that
# the table never starts a layout run.
SPARE_TABLE_DB ?= place.odb
SPARE_TABLE_FILE ?= $(BUILD)/spare_groups.tsv
.PHONY: spare-table
spare-table:
	FLOW_DIR=flow SPARE_ENGINE_DB=$(ENGINE_DIR)/$(SPARE_TABLE_DB) SPARE_TOP_DB=$(TOP_DIR)/$(SPARE_TABLE_DB) \
	SPARE_UPF=upf/wanaka_cabac.upf SPARE_TABLE=$(SPARE_TABLE_FILE) \
	$(call layout,scripts/spare_table.tcl,$(BUILD)/spare_table.log)
	tail -n 1 $(BUILD)/spare_table.log

# The SLVT share counts the placed netlists unless the final ones are given.
SLVT_ENGINE_NETLIST ?= $(ENGINE_DIR)/place.v
SLVT_TOP_NETLIST ?= $(TOP_DIR)/place.v
slvt-share: $(SLVT_ENGINE_NETLIST) $(SLVT_TOP_NETLIST)
	python3 scripts/slvt_share.py --engine $(SLVT_ENGINE_NETLIST) --top $(SLVT_TOP_NETLIST)

# Generated hand-off files, committed with their generators
.PHONY: pin-order power-sources
pin-order:
	python3 scripts/write_pin_order.py --rtl rtl/wanaka_cabac.v --out doc/pin_order.txt

# The committed pin order file against the one that the RTL's ports give now
PIN_ORDER_RTL ?= rtl/wanaka_cabac.v
.PHONY: pin-order-check
pin-order-check:
	mkdir -p $(BUILD)
	python3 scripts/write_pin_order.py --rtl $(PIN_ORDER_RTL) --out $(BUILD)/pin_order.txt
	grep -v '^#' doc/pin_order.txt > $(BUILD)/pin_order_committed.txt
	grep -v '^#' $(BUILD)/pin_order.txt | cmp - $(BUILD)/pin_order_committed.txt
	@echo "pin order: doc/pin_order.txt is the one that the ports of $(PIN_ORDER_RTL) give"

# The bumps of the top's floorplan as sign-off's feed points (make power-sources-compact)
# The released feed points, which the 1.2 top, the 1.3 change and the 1.4 grade include, are
# locked, so only the derivative writes a file, of its own.
POWER_SOURCES_FILE := $(if $(filter compact,$(GRADE)),signoff/wanaka_cabac_compact.power.toml)
power-sources: $(TOP_DIR)/place.def
	@test -n "$(POWER_SOURCES_FILE)" || { echo "power-sources: the released feed points are locked; make power-sources-compact writes the derivative's"; exit 1; }
	python3 scripts/power_sources.py --def $(TOP_DIR)/place.def --bumps $(TOP_DIR)/bumps.tsv \
	  --out $(POWER_SOURCES_FILE) --target power-sources$(if $(GRADE),-$(GRADE))

# Early sign-off of constraints and taps on the placed levels
.PHONY: early-engine early-top
early-engine: $(ENGINE_DIR)/place.def
	signoff run signoff/$(ENGINE_LEVEL).toml --early $(ENGINE_DIR)/place.def -j $(THREADS) --out $(BUILD)/early-$(ENGINE_LEVEL)
early-top: $(TOP_DIR)/place.def $(ENGINE_EARLY_VIEWS)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/place.def $(ENGINE_EARLY_VARS) -j $(THREADS) --out $(BUILD)/early-$(TOP_LEVEL)

# Clock tree, routing and hand-off views of the engine
.PHONY: cts-engine route-engine final-engine views-engine
cts-engine: $(ENGINE_DIR)/cts.def
route-engine: $(ENGINE_DIR)/route.def
final-engine: $(ENGINE_DIR)/final/cabac_engine.gds
views-engine: $(ENGINE_DIR)/views/cabac_engine.lef

# Hold is repaired at the slow and the fast corner together.
REPAIR_CORNERS := SS FF

$(ENGINE_DIR)/cts.def: $(ENGINE_DIR)/place.def $(call content,flow/cts.tcl flow/report.tcl)
	start=$$(date +%s); \
	$(ENGINE_LAYOUT) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_DB=$(ENGINE_DIR)/place.odb \
	  $(call layout,flow/cts.tcl,$(ENGINE_DIR)/cts.log) && \
	$(call stamp,cts-engine,$$start)

$(ENGINE_DIR)/route.def $(ENGINE_DIR)/route.v $(ENGINE_DIR)/route.spef &: $(ENGINE_DIR)/cts.def \
  $(call content,flow/route.tcl flow/report.tcl)
	start=$$(date +%s); \
	$(ENGINE_LAYOUT) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_DB=$(ENGINE_DIR)/cts.odb \
	  $(call layout,flow/route.tcl,$(ENGINE_DIR)/route.log) && \
	$(call stamp,route-engine,$$start)

# Final layout after the ECO: DEF, netlist without physical cells, extracted wires and GDS
ENGINE_FINAL := $(ENGINE_DIR)/final
$(ENGINE_FINAL)/cabac_engine.gds: $(ENGINE_DIR)/eco.def $(ENGINE_DIR)/eco.v $(call content,flow/gds_without_timestamps.py)
	mkdir -p $(ENGINE_FINAL)
	cp $(ENGINE_DIR)/eco.def $(ENGINE_FINAL)/cabac_engine.def
	cp $(ENGINE_DIR)/eco.v $(ENGINE_FINAL)/cabac_engine.v
	cp $(ENGINE_DIR)/eco.spef $(ENGINE_FINAL)/cabac_engine.spef
	start=$$(date +%s); \
	$(call stream,cabac_engine,$(ENGINE_FINAL)/cabac_engine.def,$@,$(SRAM_LEFS)) && \
	klayout -zz -rd gds=$@ -r flow/gds_without_timestamps.py >> $(ENGINE_FINAL)/cabac_engine_stream.log 2>&1 && \
	$(call stamp,final-engine,$$start)

# Final views from the partition after the ECO, each corner in a session of its own, without the
# SDC's driving cell
ENGINE_VIEWS := $(foreach role,slow typical fast,$(ENGINE_DIR)/views/cabac_engine_$(role).lib \
	$(ENGINE_DIR)/views/cabac_engine_$(role).arrival)
$(ENGINE_DIR)/views/cabac_engine.lef $(ENGINE_VIEWS) &: $(ENGINE_DIR)/eco.def $(call content,flow/engine/abstract.tcl)
	mkdir -p $(ENGINE_DIR)/views
	start=$$(date +%s); \
	for corner in SS TT FF; do \
	  $(ENGINE_LAYOUT) FLOW_CORNER=$$corner FLOW_ROUTED=1 SDC_NO_DRIVING_CELL=1 FLOW_DB=$(ENGINE_DIR)/eco.odb \
	    $(call layout,flow/engine/abstract.tcl,$(ENGINE_DIR)/views_$$corner.log) || exit 1; \
	done && \
	$(call stamp,views-engine,$$start)

include flow/top.mk

# Four-state checks of isolation and reset on the netlists; the routed ones may be given instead
CHECK_TOP_NETLIST ?= $(TOP_DIR)/place.v
CHECK_ENGINE_NETLIST ?= $(ENGINE_DIR)/place.v
.PHONY: isolation-check reset-check
isolation-check:
	scripts/isolation_check --netlist $(CHECK_TOP_NETLIST) --engine-netlist $(CHECK_ENGINE_NETLIST) \
	  --work $(TOP_DIR)/isolation
reset-check:
	scripts/reset_x_check --netlist $(CHECK_TOP_NETLIST) --engine-netlist $(CHECK_ENGINE_NETLIST) \
	  --work $(TOP_DIR)/reset
