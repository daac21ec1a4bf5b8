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
