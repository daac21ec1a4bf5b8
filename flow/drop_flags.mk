# Release 1.3: the drop flags change, made in metal only on the release 1.2 top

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
$(addprefix $(DROP_FLAGS_LAYOUT)/,edit.odb edit.def changed_nets.tsv chains.txt spares_used.tsv) &: \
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
	$(DROP_FLAGS_STAGE) $(call layout,flow/drop_flags/finish.tcl,$(DROP_FLAGS_LAYOUT)/finish.log)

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
