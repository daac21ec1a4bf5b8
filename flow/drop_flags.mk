# Release 1.3's drop flags change, made in metal only on the release 1.2 top, and the rebuilds
# of releases 1.2, 1.3 and 1.4 against their recorded checksums. The Makefile does not include
# this file: the 800 MHz part is now laid out with the drop flags in its RTL, and the rebuilds
# need the sources of those releases. It runs with the rest of the tree at commit 461a216
# (make signoff there).

DROP_FLAGS_DIR := $(BUILD)/drop_flags
DROP_FLAGS_SRC := $(DROP_FLAGS_DIR)/src
DROP_FLAGS_PATCHES := eco/drop_flags_rtl.patch $(wildcard eco/drop_flags_tb.patch)

# Patched copies of the RTL and the testbench. Every hunk must apply as written, without fuzz.
.PHONY: drop-flags-sources
drop-flags-sources: $(DROP_FLAGS_SRC)/applied.txt
$(DROP_FLAGS_SRC)/applied.txt: $(call content,$(TOP_RTL) tb/wanaka_cabac_tb.sv $(DROP_FLAGS_PATCHES))
	rm -rf $(DROP_FLAGS_SRC)
	mkdir -p $(DROP_FLAGS_SRC)
	cp -r rtl tb $(DROP_FLAGS_SRC)/
	for patch in $(DROP_FLAGS_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -r - -d $(DROP_FLAGS_SRC) < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done
	md5sum $(DROP_FLAGS_PATCHES) > $@

# The patched RTL by the top's own synthesis script and settings, for sign-off's equivalence
DROP_FLAGS_RTL = $(patsubst %,$(DROP_FLAGS_SRC)/%,$(TOP_RTL))
.PHONY: synth-drop-flags
synth-drop-flags: $(DROP_FLAGS_DIR)/synth/wanaka_cabac.v
$(DROP_FLAGS_DIR)/synth/wanaka_cabac.v: $(DROP_FLAGS_SRC)/applied.txt $(ENGINE_LEF) $(ENGINE_LIB) \
  $(BUILD)/settings/gating-top.txt $(call content,constraints/wanaka_cabac.sdc tools/synth.tcl)
	mkdir -p $(@D)
	start=$$(date +%s); \
	SYNTH_FILES="$(DROP_FLAGS_RTL)" SYNTH_BLACKBOXES="cabac_engine" SYNTH_SDC=constraints/wanaka_cabac.sdc \
	SYNTH_MACRO_LIBS="$(ENGINE_LIB)" SYNTH_MACRO_LEFS="$(ENGINE_LEF)" \
	SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_UNGATED="$(TOP_UNGATED)" \
	$(call synthesize,wanaka_cabac,$(@D)) && \
	$(call stamp,synth-drop-flags,$$start)

# The change on the final 1.2 top database, the one after the post-route ECO stage that the
# released GDS is streamed from
DROP_FLAGS_LAYOUT := $(DROP_FLAGS_DIR)/layout
DROP_FLAGS_FINAL := $(DROP_FLAGS_DIR)/final
DROP_FLAGS_STAGE = FLOW_DIR=flow FLOW_ROOT=$(CURDIR) FLOW_OUT=$(DROP_FLAGS_LAYOUT) FLOW_MACRO_LEFS="$(ENGINE_LEF)"

.PHONY: drop-flags-layout final-drop-flags
drop-flags-layout: $(DROP_FLAGS_LAYOUT)/wanaka_cabac.spef
final-drop-flags: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds

# Netlist edit: spares joined, their ties cut, the changed nets' wires taken off
$(addprefix $(DROP_FLAGS_LAYOUT)/,edit.odb edit.def changed_nets.tsv chains.txt spares_used.tsv floorplan.txt) &: \
  $(TOP_DIR)/eco.def $(TOP_DIR)/scan/chains.txt $(call content,flow/drop_flags/edit.tcl scripts/spare_groups.tcl)
	mkdir -p $(DROP_FLAGS_LAYOUT)
	start=$$(date +%s); \
	$(DROP_FLAGS_STAGE) FLOW_DB=$(TOP_DIR)/eco.odb FLOW_CHAINS=$(TOP_DIR)/scan/chains.txt \
	  $(call layout,flow/drop_flags/edit.tcl,$(DROP_FLAGS_LAYOUT)/edit.log) && \
	$(call stamp,edit-drop-flags,$$start)

# The changed nets alone, routed in a scratch session, and their wiring put into the edited DEF
$(DROP_FLAGS_LAYOUT)/spliced.def: $(DROP_FLAGS_LAYOUT)/edit.def $(call content,flow/drop_flags/route.tcl scripts/splice_nets.py)
	start=$$(date +%s); \
	$(DROP_FLAGS_STAGE) $(call layout,flow/drop_flags/route.tcl,$(DROP_FLAGS_LAYOUT)/route.log) && \
	python3 scripts/splice_nets.py --edited $(DROP_FLAGS_LAYOUT)/edit.def --routed $(DROP_FLAGS_LAYOUT)/scratch.def \
	  --changed $(DROP_FLAGS_LAYOUT)/changed_nets.tsv --out $@ && \
	$(call stamp,route-drop-flags,$$start)

$(addprefix $(DROP_FLAGS_LAYOUT)/wanaka_cabac.,odb def v) &: $(DROP_FLAGS_LAYOUT)/spliced.def $(call content,flow/drop_flags/finish.tcl)
	$(DROP_FLAGS_STAGE) $(call layout,flow/drop_flags/finish.tcl,$(DROP_FLAGS_LAYOUT)/finish.log) && \
	cp $(DROP_FLAGS_LAYOUT)/spliced.def $(DROP_FLAGS_LAYOUT)/wanaka_cabac.def

$(DROP_FLAGS_LAYOUT)/wanaka_cabac.spef: $(DROP_FLAGS_LAYOUT)/wanaka_cabac.odb $(call content,flow/drop_flags/extract.tcl) $(TOP_READ)
	$(TOP_STAGE) FLOW_ROOT=$(CURDIR) FLOW_OUT=$(DROP_FLAGS_LAYOUT) FLOW_DB=$(DROP_FLAGS_LAYOUT)/wanaka_cabac.odb \
	  $(call layout,flow/drop_flags/extract.tcl,$(DROP_FLAGS_LAYOUT)/extract.log)

# Final files of the changed top, and its GDS with each engine as the engine's own layout
$(DROP_FLAGS_FINAL)/wanaka_cabac.gds: $(DROP_FLAGS_LAYOUT)/wanaka_cabac.spef $(TOP_ENGINE_GDS) $(call content,flow/top/merge_gds.py)
	mkdir -p $(DROP_FLAGS_FINAL)
	for kind in def v spef; do cp $(DROP_FLAGS_LAYOUT)/wanaka_cabac.$$kind $(DROP_FLAGS_FINAL)/; done
	cp $(DROP_FLAGS_LAYOUT)/chains.txt $(DROP_FLAGS_LAYOUT)/changed_nets.tsv $(DROP_FLAGS_LAYOUT)/spares_used.tsv $(DROP_FLAGS_FINAL)/
	start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(DROP_FLAGS_FINAL)/klayout.lyt --reference-dir $(DROP_FLAGS_FINAL) --lef-files $(CELL_LEFS) $(ENGINE_LEF) && \
	klayout -zz -rd design_name=wanaka_cabac -rd in_def=$(DROP_FLAGS_FINAL)/wanaka_cabac.def \
	  -rd tech_file=$(DROP_FLAGS_FINAL)/klayout.lyt -rd cell_files="$(CELL_GDS)" -rd macro_files=$(TOP_ENGINE_GDS) \
	  -rd allow_empty='fakeram.*' -rd out_file=$@ -r flow/top/merge_gds.py > $(DROP_FLAGS_FINAL)/wanaka_cabac_stream.log 2>&1 && \
	$(call stamp,final-drop-flags,$$start)

# Rebuilds against their releases: the rebuilt 1.2 top's and the rebuilt change's final DEF and
# GDS against the checksums recorded for releases 1.2 and 1.3, then changed copies of each,
# which must fail. make base-record and make change-record write the tables from a rebuild of
# the release's commit.
BASE_RECORD := doc/release_1_2_base.tsv
BASE_FAULTS := $(DROP_FLAGS_DIR)/base_faults
CHANGE_RECORD := doc/release_1_3_final.tsv
CHANGE_FAULTS := $(DROP_FLAGS_DIR)/change_faults

# rebuild_check RECORD,RELEASE,DEF,GDS,FAULTS
rebuild_check = \
	python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --def $(3) --gds $(4) && \
	mkdir -p $(5) && \
	sed '1s/^/\# changed copy\n/' $(3) > $(5)/changed.def && \
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(4) $(5)/changed.gds && \
	! python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --def $(5)/changed.def --gds $(4) > $(5)/def.log && \
	grep '^FAIL rebuild def: ' $(5)/def.log && \
	! python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --def $(3) --gds $(5)/changed.gds > $(5)/gds.log && \
	grep '^FAIL rebuild gds: ' $(5)/gds.log

# record_checksums RECORD,DEF,GDS,WHAT: the table of one release's final DEF and GDS
record_checksums = \
	{ echo "\# Checksums of $(4), written by make $@ from a rebuild of $$(awk -F '\t' '$$1 == "commit" { print $$2 }' $(RUN_RECORD))"; \
	  echo "\# The stream step writes the GDS without time stamps."; \
	  printf 'def\t%s\t%s\n' "$$(sha256sum $(2) | cut -d' ' -f1)" "final DEF of the top"; \
	  printf 'gds\t%s\t%s\n' "$$(sha256sum $(3) | cut -d' ' -f1)" "merged GDS of the top"; } > $(1)

.PHONY: base-rebuild-check base-record change-rebuild-check change-record
base-rebuild-check: $(TOP_FINAL)/wanaka_cabac.gds
	$(call rebuild_check,$(BASE_RECORD),1.2,$(TOP_FINAL)/wanaka_cabac.def,$(TOP_FINAL)/wanaka_cabac.gds,$(BASE_FAULTS))

base-record: $(TOP_FINAL)/wanaka_cabac.gds
	$(call record_checksums,$(BASE_RECORD),$(TOP_FINAL)/wanaka_cabac.def,$(TOP_FINAL)/wanaka_cabac.gds,release 1.2's final top)

change-rebuild-check: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds
	$(call rebuild_check,$(CHANGE_RECORD),1.3,$(DROP_FLAGS_FINAL)/wanaka_cabac.def,$(DROP_FLAGS_FINAL)/wanaka_cabac.gds,$(CHANGE_FAULTS))

change-record: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds
	$(call record_checksums,$(CHANGE_RECORD),$(DROP_FLAGS_FINAL)/wanaka_cabac.def,$(DROP_FLAGS_FINAL)/wanaka_cabac.gds,release 1.3's changed top)

# The route of the changed nets repeats exactly only at one thread count, and the except list of
# the change's frozen table names the nets whose vias it moved.
$(DROP_FLAGS_LAYOUT)/spliced.def: THREADS := 8

# Views of the changed top, each corner in a session of its own, as the top's views are written
DROP_FLAGS_VIEWS := $(foreach role,slow typical fast,$(DROP_FLAGS_DIR)/views/wanaka_cabac_$(role).lib)
.PHONY: views-drop-flags
views-drop-flags: $(DROP_FLAGS_DIR)/views/wanaka_cabac.lef
$(DROP_FLAGS_DIR)/views/wanaka_cabac.lef $(DROP_FLAGS_VIEWS) &: $(DROP_FLAGS_LAYOUT)/wanaka_cabac.spef \
  $(call content,flow/top/abstract.tcl) $(TOP_READ)
	mkdir -p $(DROP_FLAGS_DIR)/views
	start=$$(date +%s); \
	for corner in SS TT FF; do \
	  $(TOP_LAYOUT) FLOW_OUT=$(DROP_FLAGS_DIR) FLOW_CORNERS=$$corner FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	    SDC_NO_DRIVING_CELL=1 FLOW_DB=$(DROP_FLAGS_LAYOUT)/wanaka_cabac.odb \
	    $(call layout,flow/top/abstract.tcl,$(DROP_FLAGS_DIR)/views_$$corner.log) || exit 1; \
	done && \
	$(call stamp,views-drop-flags,$$start)

# Own checks on the changed top
# Sign-off's netlist and extraction of the change when it judged the final DEF as it is now,
# else the change's own
DROP_FLAGS_SIGNOFF = $(SIGNOFF_OUT)/wanaka_cabac_drop_flags
drop_flags_fresh = $(and $(wildcard $(DROP_FLAGS_SIGNOFF)/parasitics/SS.spef),$(wildcard $(DROP_FLAGS_SIGNOFF)/parasitics/FF.spef),$(shell python3 scripts/signoff_fresh.py $(DROP_FLAGS_SIGNOFF)/report.json $(DROP_FLAGS_FINAL)/wanaka_cabac.def wanaka_cabac drop_flags/final/wanaka_cabac.def))
drop_flags_netlist = $(if $(call drop_flags_fresh),$(DROP_FLAGS_SIGNOFF)/layout/final.v,$(DROP_FLAGS_FINAL)/wanaka_cabac.v)
drop_flags_spef = $(if $(call drop_flags_fresh),$(DROP_FLAGS_SIGNOFF)/parasitics/$(1).spef,$(DROP_FLAGS_FINAL)/wanaka_cabac.spef)
DROP_FLAGS_FLAT_VARS = FLAT_TOP_NETLIST=$(call drop_flags_netlist) FLAT_TOP_SPEF_SS=$(call drop_flags_spef,SS) \
	FLAT_TOP_SPEF_FF=$(call drop_flags_spef,FF) FLAT_BUILD=$(BUILD)/flat-drop-flags
DROP_FLAGS_CHECK_VARS = FLOOR_TOP_DB=$(DROP_FLAGS_LAYOUT)/wanaka_cabac.odb FLOOR_TOP_CHAINS=$(DROP_FLAGS_FINAL)/chains.txt \
	FLOOR_TOP_USED=$(DROP_FLAGS_FINAL)/spares_used.tsv SPARE_TOP_DB=$(DROP_FLAGS_LAYOUT)/wanaka_cabac.odb \
	SPARE_TOP_CHAINS=$(DROP_FLAGS_FINAL)/chains.txt SPARE_TOP_USED=$(DROP_FLAGS_FINAL)/spares_used.tsv

# Scan shift through every chain of the changed top, with the new lengths and inversions
.PHONY: scan-check-drop-flags
scan-check-drop-flags: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds $(ENGINE_DIR)/place.def
	scripts/scan_shift_check wanaka_cabac --build $(BUILD) --netlist $(DROP_FLAGS_FINAL)/wanaka_cabac.v \
	  --chains $(DROP_FLAGS_FINAL)/chains.txt --work $(DROP_FLAGS_DIR)/scan_check

# The nets whose wiring changed against the change's own list, the clock nets among them
# against the leaves of the used spare flops, and the frozen table's except list
.PHONY: drop-flags-nets-check
drop-flags-nets-check: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds
	python3 scripts/check_rerouted.py --base $(TOP_FINAL)/wanaka_cabac.def --changed $(DROP_FLAGS_FINAL)/wanaka_cabac.def \
	  --list $(DROP_FLAGS_FINAL)/changed_nets.tsv --used $(DROP_FLAGS_FINAL)/spares_used.tsv \
	  --config signoff/wanaka_cabac_drop_flags.toml
	python3 scripts/frozen_except.py --check --base $(TOP_FINAL)/wanaka_cabac.def --changed $(DROP_FLAGS_FINAL)/wanaka_cabac.def \
	  --list $(DROP_FLAGS_FINAL)/changed_nets.tsv --used $(DROP_FLAGS_FINAL)/spares_used.tsv \
	  --config signoff/wanaka_cabac_drop_flags.toml

# Writes the frozen table's except list again after a change to the edit or the route
.PHONY: drop-flags-except
drop-flags-except: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds
	python3 scripts/frozen_except.py --base $(TOP_FINAL)/wanaka_cabac.def --changed $(DROP_FLAGS_FINAL)/wanaka_cabac.def \
	  --list $(DROP_FLAGS_FINAL)/changed_nets.tsv --used $(DROP_FLAGS_FINAL)/spares_used.tsv \
	  --config signoff/wanaka_cabac_drop_flags.toml

# Masks of the changed top against the 1.2 top's: the same cell placements, and M1 with every
# layer above M7 unchanged
DROP_FLAGS_KEPT_LAYERS := M1 V7 M8 V8 M9 V9
.PHONY: drop-flags-masks
drop-flags-masks: $(DROP_FLAGS_DIR)/masks.tsv
$(DROP_FLAGS_DIR)/masks.tsv: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds $(TOP_FINAL)/wanaka_cabac.gds $(call content,scripts/mask_compare.py)
	$(PYTHON_EXE) scripts/mask_compare.py --old $(TOP_FINAL)/wanaka_cabac.gds --new $(DROP_FLAGS_FINAL)/wanaka_cabac.gds \
	  --top wanaka_cabac --kept $(DROP_FLAGS_KEPT_LAYERS) --out $@.partial > $(DROP_FLAGS_DIR)/masks.log 2>&1; \
	status=$$?; cat $(DROP_FLAGS_DIR)/masks.log; test $$status -eq 0 && mv $@.partial $@ && sha256sum $@ >> $(DROP_FLAGS_DIR)/masks.log

# Flat timing, the clock report and the paths through the change on the changed top. These
# targets choose sign-off's extraction when they run, after sign-off of the change.
.PHONY: flat-timing-drop-flags clock-tree-report-drop-flags changed-paths-drop-flags
flat-timing-drop-flags:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=wanaka_cabac $(DROP_FLAGS_FLAT_VARS)
clock-tree-report-drop-flags:
	$(MAKE) --no-print-directory clock-tree-report FLAT_CORNERS=SS $(DROP_FLAGS_FLAT_VARS)
changed-paths-drop-flags:
	$(MAKE) --no-print-directory changed-paths FLAT_LEVEL=wanaka_cabac $(DROP_FLAGS_FLAT_VARS)

# Picture of the change for the run record "Release 1.3": the wiring around the used spares, the change's own in
# red and what it took away in blue
.PHONY: change-picture
change-picture: $(DROP_FLAGS_FINAL)/wanaka_cabac.gds $(TOP_FINAL)/wanaka_cabac.gds scripts/change_picture.py
	$(PYTHON_EXE) scripts/change_picture.py $(TOP_FINAL)/wanaka_cabac.gds $(DROP_FLAGS_FINAL)/wanaka_cabac.gds \
	  wanaka_cabac $(DROP_FLAGS_FINAL)/spares_used.tsv doc/images/drop_flags_change.png

# Rebuild of the grade against release 1.4: the final DEF and GDS of both grade levels against
# the checksums recorded from a rebuild of the release's commit, then changed copies of each,
# which must fail. make grade-record writes the table from the final files of a build folder as
# they stand (BUILD=, GRADE_RECORD_COMMIT= the commit that built them), without building.
GRADE_RECORD := doc/release_1_4_grade.tsv
GRADE_FAULTS := $(BUILD)/grade_960_faults
GRADE_ENGINE_FINAL := $(BUILD)/cabac_engine_960/final
GRADE_TOP_FINAL := $(BUILD)/wanaka_cabac_960/final

# level_rebuild_check RECORD,RELEASE,LEVEL,DEF,GDS,FAULTS: rebuild_check for one level's rows
level_rebuild_check = \
	python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --level $(3) --def $(4) --gds $(5) && \
	mkdir -p $(6) && \
	sed '1s/^/\# changed copy\n/' $(4) > $(6)/$(3)_changed.def && \
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(5) $(6)/$(3)_changed.gds && \
	! python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --level $(3) --def $(6)/$(3)_changed.def --gds $(5) \
	  > $(6)/$(3)_def.log && \
	grep '^FAIL rebuild $(3)_def: ' $(6)/$(3)_def.log && \
	! python3 scripts/check_base_rebuild.py --record $(1) --release $(2) --level $(3) --def $(4) --gds $(6)/$(3)_changed.gds \
	  > $(6)/$(3)_gds.log && \
	grep '^FAIL rebuild $(3)_gds: ' $(6)/$(3)_gds.log

.PHONY: grade-rebuild-check grade-record
grade-rebuild-check: grade-sources
	$(GRADE_960_MAKE) final-engine final-top
	$(call level_rebuild_check,$(GRADE_RECORD),1.4,engine,$(GRADE_ENGINE_FINAL)/cabac_engine.def,$(GRADE_ENGINE_FINAL)/cabac_engine.gds,$(GRADE_FAULTS))
	$(call level_rebuild_check,$(GRADE_RECORD),1.4,top,$(GRADE_TOP_FINAL)/wanaka_cabac.def,$(GRADE_TOP_FINAL)/wanaka_cabac.gds,$(GRADE_FAULTS))

GRADE_RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
grade-record:
	{ echo "# Checksums of release 1.4's final grade levels, written by make grade-record from a rebuild of $(GRADE_RECORD_COMMIT)"; \
	  echo "# The stream step writes the GDS without time stamps."; \
	  printf 'engine_def\t%s\t%s\n' "$$(sha256sum $(GRADE_ENGINE_FINAL)/cabac_engine.def | cut -d' ' -f1)" "final DEF of cabac_engine_960"; \
	  printf 'engine_gds\t%s\t%s\n' "$$(sha256sum $(GRADE_ENGINE_FINAL)/cabac_engine.gds | cut -d' ' -f1)" "GDS of cabac_engine_960"; \
	  printf 'top_def\t%s\t%s\n' "$$(sha256sum $(GRADE_TOP_FINAL)/wanaka_cabac.def | cut -d' ' -f1)" "final DEF of wanaka_cabac_960"; \
	  printf 'top_gds\t%s\t%s\n' "$$(sha256sum $(GRADE_TOP_FINAL)/wanaka_cabac.gds | cut -d' ' -f1)" "merged GDS of wanaka_cabac_960"; } > $(GRADE_RECORD)
