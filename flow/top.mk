# Clock tree, routing and GDS of the top

.PHONY: cts-top route-top final-top

cts-top: $(TOP_DIR)/cts.def
route-top: $(TOP_DIR)/route.def
final-top: $(TOP_DIR)/final/wanaka_cabac.gds

# The top's tree and repair time the engines by the routed engine's views, one for each
# corner. TOP_ENGINE_VIEWS=$(ENGINE_DIR)/early lets the top go ahead of the engine's routing.
TOP_ENGINE_VIEWS ?= $(ENGINE_DIR)/views
TOP_ENGINE_GDS ?= $(ENGINE_DIR)/final/cabac_engine.gds
TOP_STAGE = $(TOP_LAYOUT) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS)
TOP_READ := $(call content,flow/top/read_top.tcl flow/report.tcl) $(TOP_ENGINE_VIEWS)/cabac_engine_slow.lib

# The tree is built against copies of the views whose clock tree path is the mean arrival of
# the engine's registers, not the latest, so that the engines' registers and the hub's are
# clocked together on the whole. The ECO's balance takes what remains.
TOP_CTS_VIEWS := $(TOP_DIR)/cts_views
$(TOP_CTS_VIEWS)/cabac_engine_%.lib: $(TOP_ENGINE_VIEWS)/cabac_engine_%.lib $(call content,scripts/engine_cts_view.py)
	mkdir -p $(@D)
	python3 scripts/engine_cts_view.py $< $(TOP_ENGINE_VIEWS)/cabac_engine_$*.arrival $@

$(TOP_DIR)/cts.def: $(TOP_DIR)/place.def $(call content,flow/top/cts.tcl flow/port_buffers.tcl) $(TOP_READ) \
  $(foreach role,slow typical fast,$(TOP_CTS_VIEWS)/cabac_engine_$(role).lib)
	start=$$(date +%s); \
	$(TOP_STAGE) FLOW_ENGINE_VIEWS=$(TOP_CTS_VIEWS) FLOW_DB=$(TOP_DIR)/place.odb \
	  $(call layout,flow/top/cts.tcl,$(TOP_DIR)/cts.log) && \
	$(call stamp,cts-top,$$start)

$(TOP_DIR)/route.def $(TOP_DIR)/route.v $(TOP_DIR)/route.spef &: $(TOP_DIR)/cts.def $(call content,flow/top/route.tcl flow/port_buffers.tcl) \
  $(TOP_READ)
	start=$$(date +%s); \
	$(TOP_STAGE) FLOW_DB=$(TOP_DIR)/cts.odb $(call layout,flow/top/route.tcl,$(TOP_DIR)/route.log) && \
	$(call stamp,route-top,$$start)

# Final layout after the ECO: DEF, netlist without physical cells, extracted wires, and the GDS with each
# engine as the engine's own layout
TOP_FINAL := $(TOP_DIR)/final
$(TOP_FINAL)/wanaka_cabac.gds: $(TOP_DIR)/eco.def $(TOP_DIR)/eco.v $(TOP_ENGINE_GDS) $(call content,flow/top/merge_gds.py)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_DIR)/eco.def $(TOP_FINAL)/wanaka_cabac.def
	cp $(TOP_DIR)/eco.v $(TOP_FINAL)/wanaka_cabac.v
	cp $(TOP_DIR)/eco.spef $(TOP_FINAL)/wanaka_cabac.spef
	start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --reference-dir $(TOP_FINAL) --lef-files $(CELL_LEFS) $(ENGINE_LEF) && \
	klayout -zz -rd design_name=wanaka_cabac -rd in_def=$(TOP_FINAL)/wanaka_cabac.def \
	  -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd cell_files="$(CELL_GDS)" -rd macro_files=$(TOP_ENGINE_GDS) \
	  -rd allow_empty='fakeram.*' -rd out_file=$@ -r flow/top/merge_gds.py > $(TOP_FINAL)/wanaka_cabac_stream.log 2>&1 && \
	$(call stamp,final-top,$$start)

# Sign-off of the routed top against the engine's views
.PHONY: signoff-top
TOP_SIGNOFF_CHECKS ?= slack,clocks,electrical,placement,routing
TOP_ENGINE_VARS = -D engine_lef=$(ENGINE_LEF) \
	$(foreach role,slow typical fast,-D engine_$(role)=$(TOP_ENGINE_VIEWS)/cabac_engine_$(role).lib)
signoff-top: $(TOP_FINAL)/wanaka_cabac.gds
	signoff run signoff/wanaka_cabac.toml --only $(TOP_SIGNOFF_CHECKS) $(TOP_ENGINE_VARS) -j $(THREADS) \
	  --out $(BUILD)/signoff-top

# The README's picture of the final top, drawn from its GDS with the engines' layout in it
.PHONY: layout-picture
LAYOUT_PICTURE_GDS ?= $(TOP_FINAL)/wanaka_cabac.gds
LAYOUT_PICTURE ?= doc/images/layout.png
layout-picture: $(LAYOUT_PICTURE_GDS) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(LAYOUT_PICTURE)

# The top's views for the chip, each corner in a session of its own, without the SDC's
# driving cell, from the top after the ECO timed against the engine's views of the same corner
TOP_VIEWS := $(foreach role,slow typical fast,$(TOP_DIR)/views/wanaka_cabac_$(role).lib)
.PHONY: views-top
views-top: $(TOP_DIR)/views/wanaka_cabac.lef
$(TOP_DIR)/views/wanaka_cabac.lef $(TOP_VIEWS) &: $(TOP_DIR)/eco.def $(call content,flow/top/abstract.tcl) $(TOP_READ)
	mkdir -p $(TOP_DIR)/views
	start=$$(date +%s); \
	for corner in SS TT FF; do \
	  $(TOP_LAYOUT) FLOW_CORNERS=$$corner FLOW_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) SDC_NO_DRIVING_CELL=1 FLOW_DB=$(TOP_DIR)/eco.odb \
	    $(call layout,flow/top/abstract.tcl,$(TOP_DIR)/views_$$corner.log) || exit 1; \
	done && \
	$(call stamp,views-top,$$start)

# Mean clock arrival of every level's registers, flat, on the routed top and the final engine,
# for the ECO's balance of the engines' clock branches
$(TOP_DIR)/clock_arrival.tsv: $(TOP_DIR)/route.v $(TOP_DIR)/route.spef $(ENGINE_FINAL)/cabac_engine.gds \
  $(call content,scripts/clock_tree_report.tcl scripts/flat_read.tcl)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory FLAT_LEVEL=wanaka_cabac FLAT_BUILD=$(TOP_DIR)/balance CLOCK_AIM_CHECK=0 \
	  FLAT_TOP_NETLIST=$(TOP_DIR)/route.v FLAT_TOP_SPEF_SS=$(TOP_DIR)/route.spef \
	  ENGINE_NETLIST=$(ENGINE_FINAL)/cabac_engine.v ENGINE_SPEF_SS=$(ENGINE_FINAL)/cabac_engine.spef \
	  $(TOP_DIR)/balance/wanaka_cabac/func/SS/clock_arrival.tsv && \
	cp $(TOP_DIR)/balance/wanaka_cabac/func/SS/clock_arrival.tsv $@ && \
	$(call stamp,clock-arrival-top,$$start)
