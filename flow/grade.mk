# Release 1.4: the 960 MHz grade, built by the same stages from a patched copy of the sources

GRADE_960_SRC := $(BUILD)/src_960
GRADE_960_PATCHES := $(DROP_FLAGS_PATCHES) $(sort $(wildcard eco/grade_960_*.patch))

# The 1.2 sources with the drop flags patches and any patch of the grade's own, applied
# without fuzz
.PHONY: grade-sources
grade-sources: $(GRADE_960_SRC)/applied.txt
$(GRADE_960_SRC)/applied.txt: $(call content,$(SOURCE_TOP_RTL) tb/wanaka_cabac_tb.sv $(GRADE_960_PATCHES))
	rm -rf $(GRADE_960_SRC)
	mkdir -p $(GRADE_960_SRC)
	cp -r rtl tb $(GRADE_960_SRC)/
	for patch in $(GRADE_960_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -r - -d $(GRADE_960_SRC) < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done
	md5sum $(GRADE_960_PATCHES) > $@

# Any flow target of the grade: make place-engine-960, final-top-960, views-engine-960 and so on
GRADE_960_MAKE = $(MAKE) --no-print-directory GRADE=960
%-960: grade-sources
	$(GRADE_960_MAKE) $*

# Worst setup slack by path group of both levels at one stage (make path-groups-960). The
# top may be given as another database with its extraction (PATH_GROUPS_TOP_DB, _SPEF), such
# as the 1.3 change's.
PATH_GROUPS_STAGE ?= place
PATH_GROUPS_TOP_DB ?= $(TOP_DIR)/$(PATH_GROUPS_STAGE).odb
PATH_GROUPS_TOP_SPEF ?= $(wildcard $(TOP_DIR)/$(PATH_GROUPS_STAGE).spef)
.PHONY: path-groups
path-groups:
	$(ENGINE_LAYOUT) FLOW_DB=$(ENGINE_DIR)/$(PATH_GROUPS_STAGE).odb PATH_GROUPS_STAGE=$(PATH_GROUPS_STAGE) \
	  PATH_GROUPS_SPEF=$(wildcard $(ENGINE_DIR)/$(PATH_GROUPS_STAGE).spef) \
	  PATH_GROUPS_OUT=$(ENGINE_DIR)/path_groups_$(PATH_GROUPS_STAGE).tsv \
	  $(call layout,scripts/path_groups.tcl,$(ENGINE_DIR)/path_groups_$(PATH_GROUPS_STAGE).log)
	$(TOP_LAYOUT) FLOW_DB=$(PATH_GROUPS_TOP_DB) PATH_GROUPS_STAGE=$(PATH_GROUPS_STAGE) \
	  $(if $(filter place,$(PATH_GROUPS_STAGE)),,FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS)) \
	  PATH_GROUPS_SPEF=$(PATH_GROUPS_TOP_SPEF) \
	  PATH_GROUPS_OUT=$(TOP_DIR)/path_groups_$(PATH_GROUPS_STAGE).tsv \
	  $(call layout,scripts/path_groups.tcl,$(TOP_DIR)/path_groups_$(PATH_GROUPS_STAGE).log)
	cat $(ENGINE_DIR)/path_groups_$(PATH_GROUPS_STAGE).tsv $(TOP_DIR)/path_groups_$(PATH_GROUPS_STAGE).tsv

# Own checks on a level pair's final layouts (make NAME-960 for the grade), each naming in its
# log the netlists, extraction and chain files that it read
.PHONY: scan-check-final isolation-check-final reset-check-final slvt-share-final
scan-check-final:
	scripts/scan_shift_check cabac_engine --build $(BUILD) --netlist $(ENGINE_DIR)/final/cabac_engine.v \
	  --chains $(ENGINE_DIR)/scan/chains.txt --work $(ENGINE_DIR)/scan_check_final
	scripts/scan_shift_check wanaka_cabac --build $(BUILD) --netlist $(TOP_DIR)/final/wanaka_cabac.v \
	  --chains $(TOP_DIR)/scan/chains.txt --block-netlist $(ENGINE_DIR)/final/cabac_engine.v \
	  --block-chains $(ENGINE_DIR)/scan/chains.txt --work $(TOP_DIR)/scan_check_final
isolation-check-final:
	$(MAKE) --no-print-directory isolation-check CHECK_TOP_NETLIST=$(TOP_DIR)/final/wanaka_cabac.v \
	  CHECK_ENGINE_NETLIST=$(ENGINE_DIR)/final/cabac_engine.v
reset-check-final:
	$(MAKE) --no-print-directory reset-check CHECK_TOP_NETLIST=$(TOP_DIR)/final/wanaka_cabac.v \
	  CHECK_ENGINE_NETLIST=$(ENGINE_DIR)/final/cabac_engine.v
slvt-share-final:
	$(MAKE) --no-print-directory slvt-share SLVT_TOP_NETLIST=$(TOP_DIR)/final/wanaka_cabac.v \
	  SLVT_ENGINE_NETLIST=$(ENGINE_DIR)/final/cabac_engine.v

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
