# Hand-off to chip integration: the views of the last run in $(BUILD) and the checks on them

HANDOFF ?= $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK = $(BUILD)/handoff_work$(GRADE_SUFFIX)
HANDOFF_RECORD = $(HANDOFF_WORK)/checks.tsv
HANDOFF_FILES = $(HANDOFF_WORK)/files.tsv
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := cabac_engine wanaka_cabac
HANDOFF_NETS_cabac_engine := VDD VSS
HANDOFF_NETS_wanaka_cabac := VDD VDD_SW VSS
HANDOFF_MODES_cabac_engine = $(ENGINE_MODES)
HANDOFF_MODES_wanaka_cabac = $(TOP_MODES)

# Top of the hand-off: each part's own final top, in a folder of its own (make handoff,
# handoff-960, handoff-compact), with neither spares used nor masks of a change. The router's
# sessions read HANDOFF_TOP_DB with its extraction beside it, and the final DEF, netlist and
# extraction are copies of the files of the same name beside it.
HANDOFF_TOP_FINAL ?= $(TOP_DIR)/final
HANDOFF_TOP_DB ?= $(TOP_DIR)/eco.odb
HANDOFF_TOP_VIEWS ?= $(TOP_DIR)/views
HANDOFF_TOP_SIGNOFF ?= $(TOP_LEVEL)
HANDOFF_TOP_STEP ?= make final-top$(if $(GRADE),-$(GRADE))
HANDOFF_TOP_VIEWS_STEP ?= make views-top$(if $(GRADE),-$(GRADE))
ifeq ($(GRADE),compact)
HANDOFF_TITLE ?= Wanaka-CABAC hand-off of the compact derivative
else
HANDOFF_TITLE ?= Wanaka-CABAC hand-off of the $(if $(GRADE),$(GRADE),800) MHz part
endif
# A metal-only change's used spares and changed nets go into an eco folder when
# HANDOFF_TOP_USED and HANDOFF_TOP_NETS name them.
HANDOFF_TOP_CHAINS ?= $(TOP_DIR)/scan/chains.txt
HANDOFF_TOP_USED ?=
HANDOFF_TOP_NETS ?=
HANDOFF_MASKS ?=
HANDOFF_TOP_LIMITS ?= signoff/$(HANDOFF_TOP_SIGNOFF).limits.toml

# Files and sign-off run of each level
HANDOFF_FINAL_cabac_engine = $(ENGINE_DIR)/final
HANDOFF_FINAL_wanaka_cabac = $(HANDOFF_TOP_FINAL)
HANDOFF_DB_cabac_engine = $(ENGINE_DIR)/eco.odb
HANDOFF_DB_wanaka_cabac = $(HANDOFF_TOP_DB)
HANDOFF_VIEWS_cabac_engine = $(ENGINE_DIR)/views
HANDOFF_VIEWS_wanaka_cabac = $(HANDOFF_TOP_VIEWS)
HANDOFF_SIGNOFF_cabac_engine = $(ENGINE_LEVEL)
HANDOFF_SIGNOFF_wanaka_cabac = $(HANDOFF_TOP_SIGNOFF)
HANDOFF_LIMITS_cabac_engine = signoff/$(ENGINE_LEVEL).limits.toml
HANDOFF_LIMITS_wanaka_cabac = $(HANDOFF_TOP_LIMITS)
HANDOFF_STEP_cabac_engine = make final-engine$(if $(GRADE),-$(GRADE))
HANDOFF_STEP_wanaka_cabac = $(HANDOFF_TOP_STEP)

# Masks of a metal-only change against its base, by layer, where HANDOFF_MASKS names the
# comparison's table. The comparison's output is kept beside its table with the table's
# checksum, since the hand-off's check needs its placements line.
HANDOFF_MASKS_LOG = $(basename $(HANDOFF_MASKS)).log
HANDOFF_MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
HANDOFF_MASKS_KEPT := M1 V7 M8 V8 M9 V9
handoff_masks_in = $$(awk -F '\t' '$$NF == "$(1)" { list = list sep $$1; sep = " " } END { print list }' $(HANDOFF)/masks/masks.tsv)

# A view and the block may differ by 2 ps at a port. The view's delay tables are interpolated
# between loads of 0.295 and 5.76 fF and its session counts the pin's own capacitance into the
# 5 fF load, which moved clock-to-output arcs by up to 1.4 ps at SS. 2 ps is a fifth of the
# hold uncertainty and 0.16% of the clk period.
HANDOFF_TOLERANCE ?= 2

# The release that the top must stay a drop-in for, outline and pins, and its pin table.
# make release-pins RELEASE_HANDOFF=DIR writes the table again from that release's hand-off.
RELEASE ?= 1.0
RELEASE_PINS ?= doc/release_$(subst .,_,$(RELEASE))_pins.tsv

# The compact derivative has an outline of its own (specification, "The compact derivative"),
# so its LEF is held to the release's pins in all but position: the same pins, layers and
# sizes on the same edges in the same order, and its own SIZE.
ifeq ($(GRADE),compact)
HANDOFF_OUTLINE := 241.056 172.26
release_pins_check = python3 scripts/check_pins_against_release.py --table $(RELEASE_PINS) --lef $(1) --macro wanaka_cabac \
	--order-only --size $(HANDOFF_OUTLINE)
else
HANDOFF_OUTLINE := 258.336 184.68
release_pins_check = python3 scripts/check_pins_against_release.py --table $(RELEASE_PINS) --lef $(1) --macro wanaka_cabac
endif

# Inputs whose bounds are path exceptions, which the views cannot carry: the port table shows
# them, and the exceptions table judges them.
HANDOFF_EXCEPTION_PORTS := pwr_iso_en pwr_sw_rst_n

handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_macro_libs = $(if $(filter cabac_engine,$(1)),$(SRAM_LIBS),$(TOP_ENGINE_VIEWS)/cabac_engine_$(call handoff_role,$(2)).lib)

# Commits: the working tree's for what the hand-off writes, a file's last for repository
# files, and the run record's for the build, where the build has one
head_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo +changes)
file_commit = $$(git log -1 --format=%h -- $(1))$$(git diff --quiet HEAD -- $(1) || echo +changes)
build_commit = $$(if [ -f $(RUN_RECORD) ]; then awk -F '\t' '$$1 == "commit" { print $$2 }' $(RUN_RECORD); \
	else echo "not recorded in the build"; fi)

# handoff_file PATH,WHAT,STEP,COMMIT,CHECKS: a file of the hand-off for the manifest
handoff_file = printf '%s\t%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" >> $(HANDOFF_FILES)

# handoff_check NAME,REPORT,COMMAND: one check, its output kept in REPORT, and its result and
# wall time in the check record. A check whose command cannot run fails.
handoff_check = (start=$$(date +%s); ( $(3) ) > $(2) 2>&1; status=$$?; \
	printf '%s\t%s\t%s\t%s\n' "$(1)" "$$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi)" \
	  "$$(( $$(date +%s) - $$start ))" "$(patsubst $(HANDOFF)/%,%,$(2))" >> $(HANDOFF_RECORD); \
	tail -n 2 $(2); exit $$status)

# Wall times of the hand-off's steps. The derivative's hand-off writes nothing in the build
# folder outside its own two folders, so its times stay in its work folder.
HANDOFF_TIMES = $(if $(filter compact,$(GRADE)),$(HANDOFF_WORK)/run_times.txt,$(BUILD)/run_times.txt)
handoff_stamp = echo "$(1) $$(( $$(date +%s) - $(2) )) s" >> $(HANDOFF_TIMES)

.PHONY: handoff handoff-collect handoff-generate handoff-checks handoff-ports-doc
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/ports $(addprefix $(HANDOFF)/,gds lef lib verilog spef sdc upf ir spares checks \
	  $(if $(HANDOFF_MASKS),masks) $(if $(HANDOFF_TOP_NETS),eco))
	: > $(HANDOFF_RECORD)
	: > $(HANDOFF_FILES)
	start=$$(date +%s); $(MAKE) --no-print-directory handoff-collect && $(call handoff_stamp,handoff-collect,$$start)
	start=$$(date +%s); $(MAKE) --no-print-directory handoff-generate && $(call handoff_stamp,handoff-generate,$$start)
	-start=$$(date +%s); $(MAKE) --no-print-directory -k handoff-checks; $(call handoff_stamp,handoff-checks,$$start)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --files $(HANDOFF_FILES) --record $(HANDOFF_RECORD) \
	  --title "$(HANDOFF_TITLE)"; manifest=$$?; \
	cat $(HANDOFF_RECORD); \
	awk -F '\t' '$$2 != "pass" { print "failed: " $$1; failed = 1 } END { exit failed }' $(HANDOFF_RECORD) && \
	test $$manifest -eq 0

# Views and figures of the build and of sign-off, as they stand
handoff-collect:
	cp $(HANDOFF_TOP_FINAL)/wanaka_cabac.gds $(HANDOFF)/gds/
	$(call handoff_file,gds/wanaka_cabac.gds,merged GDS of the top with the engines' layout in it and the SRAMs as empty cells,$(HANDOFF_TOP_STEP),$(build_commit),signoff-wanaka_cabac build-wanaka_cabac $(if $(HANDOFF_MASKS),masks))
	cp $(HANDOFF_TOP_VIEWS)/wanaka_cabac.lef $(HANDOFF)/lef/
	$(call handoff_file,lef/wanaka_cabac.lef,LEF abstract of the top,$(HANDOFF_TOP_VIEWS_STEP),$(build_commit),lef-pins release-pins build-wanaka_cabac)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_TOP_VIEWS)/wanaka_cabac_$(call handoff_role,$(corner)).lib $(HANDOFF)/lib/ && \
	  $(call handoff_file,lib/wanaka_cabac_$(call handoff_role,$(corner)).lib,Liberty of the top at $(corner) without the driving cell,$(HANDOFF_TOP_VIEWS_STEP),$(build_commit),port-timing exceptions build-wanaka_cabac) && ) true
	$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_FINAL_$(level))/$(level).v $(HANDOFF)/verilog/ && \
	  $(call handoff_file,verilog/$(level).v,final netlist of $(level) without physical cells,$(HANDOFF_STEP_$(level)),$(build_commit),build-$(level) $(foreach corner,$(HANDOFF_CORNERS),spef-$(level)-$(corner)) $(foreach mode,$(HANDOFF_MODES_$(level)),sdc-$(level)-$(mode))) && ) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(level))/parasitics/$(corner).spef $(HANDOFF)/spef/$(level)_$(corner).spef && \
	  $(call handoff_file,spef/$(level)_$(corner).spef,sign-off's extraction of $(level) read at $(corner),signoff run signoff/$(HANDOFF_SIGNOFF_$(level)).toml,$(build_commit),spef-$(level)-$(corner) signoff-$(level)) && )) true
	cp upf/wanaka_cabac.upf $(HANDOFF)/upf/
	$(call handoff_file,upf/wanaka_cabac.upf,power intent with PD_AON and PD_SW,repository file,$(call file_commit,upf/wanaka_cabac.upf),power-intent-wanaka_cabac)
	cp doc/pin_order.txt $(HANDOFF)/
	$(call handoff_file,pin_order.txt,edge and order of every signal pin,make pin-order,$(call file_commit,doc/pin_order.txt),lef-pins pin-order-file)
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory ir-maps LEVEL=$(HANDOFF_SIGNOFF_$(level)) IR_MAPS=$(HANDOFF_WORK)/ir/$(level) && \
	  $(foreach net,$(HANDOFF_NETS_$(level)),cp $(HANDOFF_WORK)/ir/$(level)/$(net).png $(HANDOFF)/ir/$(level)_$(net).png && \
	    $(call handoff_file,ir/$(level)_$(net).png,static drop map of $(net) in $(level) from sign-off,make ir-maps LEVEL=$(HANDOFF_SIGNOFF_$(level)),$(head_commit),signoff-$(level) ir-share) && ) ) true
	$(call handoff_file,ir/drop.tsv,worst drop of each supply net against the level's share from sign-off's report,make handoff,$(head_commit),ir-share $(foreach level,$(HANDOFF_LEVELS),signoff-$(level)))
ifneq ($(HANDOFF_TOP_NETS),)
	cp $(HANDOFF_TOP_NETS) $(HANDOFF)/eco/changed_nets.tsv
	$(call handoff_file,eco/changed_nets.tsv,nets that the change added or rewired with the reason for each,$(HANDOFF_TOP_STEP),$(build_commit),signoff-wanaka_cabac)
	cp $(HANDOFF_TOP_USED) $(HANDOFF)/eco/spares_used.tsv
	$(call handoff_file,eco/spares_used.tsv,spare cells that the change used with the function of each,$(HANDOFF_TOP_STEP),$(build_commit),spares)
	cp $(HANDOFF_TOP_CHAINS) $(HANDOFF)/eco/chains.txt
	$(call handoff_file,eco/chains.txt,scan chains of the changed top with the used spare flops on them,$(HANDOFF_TOP_STEP),$(build_commit),spares)
endif
ifneq ($(HANDOFF_MASKS),)
	test -f $(HANDOFF_MASKS) && grep -qxF "$$(sha256sum $(HANDOFF_MASKS))" $(HANDOFF_MASKS_LOG) || \
	  { $(MAKE) --no-print-directory -W $(HANDOFF_TOP_FINAL)/wanaka_cabac.gds $(HANDOFF_MASKS) > $(HANDOFF_MASKS_LOG) 2>&1; \
	    tail -n 3 $(HANDOFF_MASKS_LOG); ! test -f $(HANDOFF_MASKS) || sha256sum $(HANDOFF_MASKS) >> $(HANDOFF_MASKS_LOG); }
	! test -f $(HANDOFF_MASKS) || cp $(HANDOFF_MASKS) $(HANDOFF)/masks/masks.tsv
	$(call handoff_file,masks/masks.tsv,masks of the change against the 1.2 top by layer (the change alters $(call handoff_masks_in,altered) and keeps $(call handoff_masks_in,kept)),make drop-flags-masks,$(build_commit),masks)
endif

# Netlists with supply connections, and each mode's constraints resolved on the final layout
handoff-generate:
	$(ENGINE_LAYOUT) FLOW_DB=$(ENGINE_DIR)/eco.odb HANDOFF_NETLIST=$(HANDOFF)/verilog/cabac_engine.pg.v \
	  $(call layout,scripts/handoff_pg_netlist.tcl,$(HANDOFF_WORK)/pg_cabac_engine.log)
	$(call handoff_file,verilog/cabac_engine.pg.v,netlist of cabac_engine with supply ports and connections without physical cells,make handoff,$(head_commit),power-intent-cabac_engine)
	$(TOP_LAYOUT) FLOW_DB=$(HANDOFF_TOP_DB) HANDOFF_NETLIST=$(HANDOFF)/verilog/wanaka_cabac.pg.v \
	  $(call layout,scripts/handoff_pg_netlist.tcl,$(HANDOFF_WORK)/pg_wanaka_cabac.log)
	$(call handoff_file,verilog/wanaka_cabac.pg.v,netlist of the top with supply ports and connections without physical cells,make handoff,$(head_commit),power-intent-wanaka_cabac)
	FLOW_DIR=flow SPARE_ENGINE_DB=$(ENGINE_DIR)/eco.odb SPARE_TOP_DB=$(HANDOFF_TOP_DB) SPARE_USED=$(HANDOFF_TOP_USED) \
	SPARE_UPF=upf/wanaka_cabac.upf SPARE_TABLE=$(HANDOFF)/spares/spare_groups.tsv \
	  $(call layout,scripts/spare_table.tcl,$(HANDOFF_WORK)/spare_table.log)
	tail -n 1 $(HANDOFF_WORK)/spare_table.log
	$(call handoff_file,spares/spare_groups.tsv,spare groups of both levels with place and rail and cells (the used ones with their function) and the nearest ungated leaf of each clock,make handoff,$(head_commit),spares)
	for mode in $(ENGINE_MODES); do \
	  $(ENGINE_LAYOUT) FLOW_CORNERS="$(HANDOFF_CORNERS)" FLOW_DB=$(ENGINE_DIR)/eco.odb HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(HANDOFF)/sdc/cabac_engine_$$mode.sdc \
	    $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_cabac_engine_$$mode.log) || exit 1; \
	  $(call handoff_file,sdc/cabac_engine_$$mode.sdc,constraints of cabac_engine in mode $$mode as plain SDC,make handoff,$(head_commit),sdc-cabac_engine-$$mode); \
	done
	for mode in $(TOP_MODES); do \
	  $(TOP_LAYOUT) FLOW_CORNERS="$(HANDOFF_CORNERS)" FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) FLOW_DB=$(HANDOFF_TOP_DB) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/sdc/wanaka_cabac_$$mode.sdc \
	    $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_wanaka_cabac_$$mode.log) || exit 1; \
	  $(call handoff_file,sdc/wanaka_cabac_$$mode.sdc,constraints of the top in mode $$mode as plain SDC,make handoff,$(head_commit),sdc-wanaka_cabac-$$mode); \
	done

# Checks, in this order, since the exceptions read the port timing's tables
handoff-checks: handoff-check-build handoff-check-signoff handoff-check-pins handoff-check-ports \
  handoff-check-exceptions handoff-check-spef handoff-check-sdc handoff-check-power handoff-check-ir \
  handoff-check-spares $(if $(HANDOFF_MASKS),handoff-check-masks)

comma := ,

# Reach, amount, mix and clock leaves of the spare groups in the final databases. The
# derivative's check runs the spare items of the floorplan check as make spare-check does, on
# the same databases, but keeps its log in the work folder and never starts the layout steps
# that spare-check depends on.
.PHONY: handoff-check-spares
handoff-check-spares:
ifeq ($(GRADE),compact)
	-$(call handoff_check,spares,$(HANDOFF)/checks/spares.txt,\
	  FLOW_DIR=flow CHECK_PIN_ORDER=doc/pin_order.txt CHECK_ONLY_SPARES=1 \
	  CHECK_ENGINE_DB=$(ENGINE_DIR)/eco.odb CHECK_ENGINE_CHAINS=$(ENGINE_DIR)/scan/chains.txt \
	  CHECK_TOP_DB=$(HANDOFF_TOP_DB) CHECK_TOP_CHAINS=$(HANDOFF_TOP_CHAINS) CHECK_TOP_USED=$(HANDOFF_TOP_USED) \
	  $(call layout,scripts/check_floorplan.tcl,$(HANDOFF_WORK)/spare_check.log); \
	  status=$$?; grep -E '^(PASS|FAIL) |^[0-9]+ passed$(comma) [0-9]+ failed$$' $(HANDOFF_WORK)/spare_check.log; exit $$status)
else
	-$(call handoff_check,spares,$(HANDOFF)/checks/spares.txt,$(MAKE) --no-print-directory spare-check \
	  SPARE_TOP_DB=$(HANDOFF_TOP_DB) SPARE_TOP_CHAINS=$(HANDOFF_TOP_CHAINS) SPARE_TOP_USED=$(HANDOFF_TOP_USED))
endif

# Kept masks of the change, every layer in the table, and the same cell placements
.PHONY: handoff-check-masks
handoff-check-masks:
	-$(call handoff_check,masks,$(HANDOFF)/checks/masks.txt,\
	  python3 scripts/check_masks.py --table $(HANDOFF)/masks/masks.tsv --log $(HANDOFF_MASKS_LOG) \
	    --layers $(HANDOFF_MASK_LAYERS) --kept $(HANDOFF_MASKS_KEPT))

# The final files and views of each level come from its final database, and sign-off passed
# on that layout.
.PHONY: handoff-check-build handoff-check-signoff
handoff-check-build:
	-$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,build-$(level),$(HANDOFF)/checks/build_$(level).txt,\
	  python3 scripts/check_final_copies.py --database $(HANDOFF_DB_$(level)) --final $(HANDOFF_FINAL_$(level)) \
	    --level $(level) --views $(wildcard $(HANDOFF_VIEWS_$(level))/*)); )
handoff-check-signoff:
	-$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,signoff-$(level),$(HANDOFF)/checks/signoff_$(level).txt,\
	  python3 scripts/check_signoff_current.py --report $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(level))/report.json \
	    --layout $(HANDOFF_FINAL_$(level))/$(level).def $(HANDOFF_FINAL_$(level))/$(level).gds); )

# Pins of the LEF against the pin order file and against the release's pin table, and the
# file against the RTL's ports
.PHONY: handoff-check-pins release-pins
handoff-check-pins:
	-$(call handoff_check,lef-pins,$(HANDOFF)/checks/lef_pins.txt,\
	  python3 scripts/check_lef_pins.py --lef $(HANDOFF)/lef/wanaka_cabac.lef --macro wanaka_cabac \
	    --order $(HANDOFF)/pin_order.txt --supplies $(HANDOFF_NETS_wanaka_cabac) --supply-layers M8 M9 --strap-layer M9)
	-$(call handoff_check,release-pins,$(HANDOFF)/checks/release_pins.txt,\
	  $(call release_pins_check,$(HANDOFF)/lef/wanaka_cabac.lef))
	-$(call handoff_check,pin-order-file,$(HANDOFF)/checks/pin_order_file.txt,\
	  $(HANDOFF_PIN_ORDER_CHECK))

# The derivative's ports are those of its patched copy of the sources, whose file names that
# copy in its title line, so only the pin lines are compared.
ifeq ($(GRADE),compact)
HANDOFF_PIN_ORDER_CHECK = python3 scripts/write_pin_order.py --rtl $(GRADE_SRC)/rtl/wanaka_cabac.v --out $(HANDOFF_WORK)/pin_order.txt && \
	grep -v '^\#' $(HANDOFF)/pin_order.txt > $(HANDOFF_WORK)/pin_order_handed.txt && \
	grep -v '^\#' $(HANDOFF_WORK)/pin_order.txt | cmp - $(HANDOFF_WORK)/pin_order_handed.txt && \
	echo "pin order: as the ports of $(GRADE_SRC)/rtl/wanaka_cabac.v give"
else
HANDOFF_PIN_ORDER_CHECK = python3 scripts/write_pin_order.py --rtl rtl/wanaka_cabac.v --out $(HANDOFF_WORK)/pin_order.txt && \
	cmp $(HANDOFF)/pin_order.txt $(HANDOFF_WORK)/pin_order.txt && echo "pin order: as the RTL's ports give"
endif

# The release pins check on bad copies of the top's LEF, each of which must fail by the line
# that names its fault: two neighbours on the south edge swapped, a south pin moved to the
# north edge, and a SIZE one row taller. The good LEF must pass first.
HANDOFF_PINS_FAULTS = $(HANDOFF_WORK)/pins_faults
ifeq ($(GRADE),compact)
HANDOFF_PINS_FAULT_swap = ^FAIL south edge order, west to east: place 1 holds ss0_ready, the release has ss0_valid there
HANDOFF_PINS_FAULT_north = ^FAIL pin ss3_last: on the north edge, release has it on the south edge$$
HANDOFF_PINS_FAULT_taller = ^FAIL outline SIZE: $(word 1,$(HANDOFF_OUTLINE)) BY [0-9.]+, the derivative.s outline is $(word 1,$(HANDOFF_OUTLINE)) BY $(word 2,$(HANDOFF_OUTLINE))$$
else
HANDOFF_PINS_FAULT_swap = ^FAIL pin ss0_valid port 1: M5 RECT .* moved by [0-9.]+ 0 to
HANDOFF_PINS_FAULT_north = ^FAIL pin ss3_last port 1: M5 RECT .* moved by 0 [0-9.]+ to
HANDOFF_PINS_FAULT_taller = ^FAIL outline SIZE: $(word 1,$(HANDOFF_OUTLINE)) BY [0-9.]+, release has
endif

# pins_fault NAME,FAULT: the bad copy, the check on it, and the line that its log must hold
pins_fault = \
	python3 scripts/lef_pin_fault.py --lef $(HANDOFF_TOP_VIEWS)/wanaka_cabac.lef --macro wanaka_cabac \
	  --out $(HANDOFF_PINS_FAULTS)/$(1).lef $(2) && \
	{ ! $(call release_pins_check,$(HANDOFF_PINS_FAULTS)/$(1).lef) > $(HANDOFF_PINS_FAULTS)/$(1).log || \
	  { echo "$(1): the bad copy passed, see $(HANDOFF_PINS_FAULTS)/$(1).log"; exit 1; }; } && \
	{ grep -E '$(HANDOFF_PINS_FAULT_$(1))' $(HANDOFF_PINS_FAULTS)/$(1).log || \
	  { echo "$(1): $(HANDOFF_PINS_FAULTS)/$(1).log holds no line like $(HANDOFF_PINS_FAULT_$(1))"; exit 1; }; }

.PHONY: handoff-pins-faults
handoff-pins-faults:
	rm -rf $(HANDOFF_PINS_FAULTS)
	mkdir -p $(HANDOFF_PINS_FAULTS)
	$(call release_pins_check,$(HANDOFF_TOP_VIEWS)/wanaka_cabac.lef) > $(HANDOFF_PINS_FAULTS)/good.log; \
	  status=$$?; tail -n 1 $(HANDOFF_PINS_FAULTS)/good.log; exit $$status
	$(call pins_fault,swap,--swap ss0_valid ss0_ready)
	$(call pins_fault,north,--north ss3_last)
	$(call pins_fault,taller,--taller 0.27)
	@echo "release pins faults: 3 bad copies of $(HANDOFF_TOP_VIEWS)/wanaka_cabac.lef, each failed by its line"

release-pins:
	@test -n "$(RELEASE_HANDOFF)" || { echo "release-pins: set RELEASE_HANDOFF to the hand-off folder of release $(RELEASE)"; exit 1; }
	python3 scripts/write_lef_pin_table.py --handoff $(RELEASE_HANDOFF) --lef lef/wanaka_cabac.lef --macro wanaka_cabac \
	  --release $(RELEASE) --out $(RELEASE_PINS)

# The Liberty views against the top's own timing at its ports, corner by corner, in the
# session that the views step builds; then each path exception of that session
.PHONY: handoff-port-times handoff-check-ports handoff-check-exceptions
handoff-port-times:
	python3 scripts/handoff_view_harness.py --netlist $(HANDOFF_TOP_FINAL)/wanaka_cabac.v --module wanaka_cabac \
	  --out $(HANDOFF_WORK)/ports/harness.v
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(TOP_LAYOUT) FLOW_CORNERS=$(corner) FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) SDC_NO_DRIVING_CELL=1 FLOW_DB=$(HANDOFF_TOP_DB) \
	    HANDOFF_PORT_TIMES=$(HANDOFF_WORK)/ports/block_$(corner).tsv \
	    $(call layout,scripts/handoff_port_timing.tcl,$(HANDOFF_WORK)/ports/block_$(corner).log) && \
	  HANDOFF_VIEW=$(HANDOFF)/lib/wanaka_cabac_$(call handoff_role,$(corner)).lib HANDOFF_TOP=wanaka_cabac \
	    HANDOFF_HARNESS=$(HANDOFF_WORK)/ports/harness.v HANDOFF_PORT_TIMES=$(HANDOFF_WORK)/ports/block_$(corner).tsv \
	    HANDOFF_VIEW_TIMES=$(HANDOFF_WORK)/ports/view_$(corner).tsv \
	    $(STA) -no_splash -threads 1 -exit scripts/handoff_view_timing.tcl > $(HANDOFF_WORK)/ports/view_$(corner).log 2>&1 && ) true
handoff-check-ports:
	-$(call handoff_check,port-timing,$(HANDOFF)/checks/port_timing.txt,\
	  $(MAKE) --no-print-directory handoff-port-times && \
	  python3 scripts/handoff_port_compare.py --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF)/checks/port_timing.rst \
	    --exception-ports $(HANDOFF_EXCEPTION_PORTS) \
	    --run "the top's final layout (DEF sha256 $$(sha256sum $(HANDOFF_TOP_FINAL)/wanaka_cabac.def | cut -c1-12)) at commit $(head_commit)" \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/ports/block_$(corner).tsv $(HANDOFF_WORK)/ports/view_$(corner).tsv))
handoff-check-exceptions:
	-$(call handoff_check,exceptions,$(HANDOFF)/checks/exceptions.txt,\
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    $(TOP_LAYOUT) FLOW_CORNERS=$(corner) FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) SDC_NO_DRIVING_CELL=1 FLOW_DB=$(HANDOFF_TOP_DB) \
	      HANDOFF_EXCEPTIONS=$(HANDOFF_WORK)/ports/exceptions_$(corner).tsv \
	      $(call layout,scripts/handoff_exceptions.tcl,$(HANDOFF_WORK)/ports/exceptions_$(corner).log) && ) \
	  python3 scripts/handoff_exception_table.py --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF)/checks/exceptions.rst \
	    --run "the top's final layout (DEF sha256 $$(sha256sum $(HANDOFF_TOP_FINAL)/wanaka_cabac.def | cut -c1-12)) at commit $(head_commit)" \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/ports/exceptions_$(corner).tsv \
	      $(HANDOFF_WORK)/ports/view_$(corner).tsv $(HANDOFF)/lib/wanaka_cabac_$(call handoff_role,$(corner)).lib))

# Each level's extraction at each corner read back onto its netlist, and each written SDC
# read back alone, side by side in one-thread timer sessions
HANDOFF_SPEF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-spef-$(level)-$(corner)))
HANDOFF_SDC_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),handoff-sdc-$(level)-$(mode)))
.PHONY: handoff-check-spef handoff-check-sdc
handoff-check-spef:
	-$(MAKE) --no-print-directory -k -j$(THREADS) $(HANDOFF_SPEF_CHECKS)
handoff-check-sdc:
	-$(MAKE) --no-print-directory -k -j$(THREADS) $(HANDOFF_SDC_CHECKS)

handoff-spef-%:
	$(call handoff_check,spef-$*,$(HANDOFF)/checks/spef_$*.txt,\
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=$(lastword $(subst -, ,$*)) CHECK_TOP=$(firstword $(subst -, ,$*)) \
	    CHECK_MACRO_LIBS="$(call handoff_macro_libs,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))" \
	    CHECK_NETLIST=$(HANDOFF)/verilog/$(firstword $(subst -, ,$*)).v \
	    CHECK_SPEF=$(HANDOFF)/spef/$(firstword $(subst -, ,$*))_$(lastword $(subst -, ,$*)).spef \
	    $(STA) -no_splash -threads 1 -exit scripts/check_spef_annotation.tcl)
handoff-sdc-%:
	$(call handoff_check,sdc-$*,$(HANDOFF)/checks/sdc_$*.txt,\
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=$(firstword $(subst -, ,$*)) \
	    CHECK_MACRO_LIBS="$(call handoff_macro_libs,$(firstword $(subst -, ,$*)),SS)" \
	    CHECK_NETLIST=$(HANDOFF)/verilog/$(firstword $(subst -, ,$*)).v \
	    CHECK_SDC=$(HANDOFF)/sdc/$(firstword $(subst -, ,$*))_$(lastword $(subst -, ,$*)).sdc \
	    $(STA) -no_splash -threads 1 -exit scripts/check_sdc_readback.tcl)

# The netlists with supply connections against the power intent, read by the router, since
# OpenROAD's reader lacks the UPF's supply commands. The engine has no UPF of its own and keeps
# every cell on VDD and VSS.
.PHONY: handoff-check-power
handoff-check-power:
	-$(call handoff_check,power-intent-cabac_engine,$(HANDOFF)/checks/power_intent_cabac_engine.txt,\
	  CHECK_TOP=cabac_engine CHECK_NETLIST=$(HANDOFF)/verilog/cabac_engine.pg.v CHECK_MACRO_LEFS="$(SRAM_LEFS)" \
	    CHECK_MACRO_LIBS="$(SRAM_LIBS)" CHECK_UPF= CHECK_SUPPLIES="$(HANDOFF_NETS_cabac_engine)" \
	    $(call layout,scripts/check_power_intent.tcl,$(HANDOFF_WORK)/power_intent_cabac_engine.log); \
	  status=$$?; grep -E '^(power intent:|PASS |FAIL )|[0-9]+ passed' $(HANDOFF_WORK)/power_intent_cabac_engine.log; exit $$status)
	-$(call handoff_check,power-intent-wanaka_cabac,$(HANDOFF)/checks/power_intent_wanaka_cabac.txt,\
	  CHECK_TOP=wanaka_cabac CHECK_NETLIST=$(HANDOFF)/verilog/wanaka_cabac.pg.v CHECK_MACRO_LEFS="$(ENGINE_DIR)/views/cabac_engine.lef" \
	    CHECK_MACRO_LIBS="$(TOP_ENGINE_VIEWS)/cabac_engine_slow.lib" CHECK_UPF=$(HANDOFF)/upf/wanaka_cabac.upf CHECK_SUPPLIES= \
	    $(call layout,scripts/check_power_intent.tcl,$(HANDOFF_WORK)/power_intent_wanaka_cabac.log); \
	  status=$$?; grep -E '^(power intent:|PASS |FAIL )|[0-9]+ passed' $(HANDOFF_WORK)/power_intent_wanaka_cabac.log; exit $$status)

# Each supply net's drop in sign-off's report against the level's share
.PHONY: handoff-check-ir
handoff-check-ir:
	-$(call handoff_check,ir-share,$(HANDOFF)/checks/ir_share.txt,\
	  python3 scripts/handoff_ir_figures.py --out $(HANDOFF)/ir/drop.tsv \
	    $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(level))/report.json \
	      $(HANDOFF_LIMITS_$(level)) "$(HANDOFF_NETS_$(level))"))

# The port and exception tables of the last hand-off, for the integration notes
HANDOFF_PORTS_DOC ?= doc/handoff_ports$(GRADE_SUFFIX).rst
handoff-ports-doc:
	cat $(HANDOFF)/checks/port_timing.rst > $(HANDOFF_PORTS_DOC)
	echo >> $(HANDOFF_PORTS_DOC)
	cat $(HANDOFF)/checks/exceptions.rst >> $(HANDOFF_PORTS_DOC)
