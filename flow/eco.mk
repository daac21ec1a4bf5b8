# Post-route repair of each level, in every mode at the repair corners

.PHONY: eco-engine eco-top
eco-engine: $(ENGINE_DIR)/eco.def
eco-top: $(TOP_DIR)/eco.def

ENGINE_MODES := func scan_shift
TOP_MODES := func func_sw_off scan_shift

# The stage copies the routed files unchanged where nothing misses, and writes eco_summary.txt
# beside them in either case.
$(foreach kind,odb def v spef,$(ENGINE_DIR)/eco.$(kind)) &: $(ENGINE_DIR)/route.def $(ENGINE_DIR)/route.v \
  $(ENGINE_DIR)/route.spef $(call content,flow/eco.tcl flow/report.tcl)
	start=$$(date +%s); \
	$(ENGINE_LAYOUT) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_MODES="$(ENGINE_MODES)" FLOW_DB=$(ENGINE_DIR)/route.odb \
	  $(call layout,flow/eco.tcl,$(ENGINE_DIR)/eco.log) && \
	$(call stamp,eco-engine,$$start)

# At the top the stage also balances the engines' clock branches by flat timing of the levels.
# At 960 MHz the engines lead the hub by less than a BUFx2's delay, so the grade offers the
# balance stronger buffers as well.
BALANCE_MASTERS ?= $(if $(GRADE),BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
	BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL)
$(foreach kind,odb def v spef,$(TOP_DIR)/eco.$(kind)) &: $(TOP_DIR)/route.def $(TOP_DIR)/route.v \
  $(TOP_DIR)/route.spef $(TOP_DIR)/clock_arrival.tsv $(call content,flow/eco.tcl flow/port_buffers.tcl flow/top/clock_balance.tcl) $(TOP_READ)
	start=$$(date +%s); \
	$(TOP_STAGE) FLOW_MODES="$(TOP_MODES)" FLOW_DB=$(TOP_DIR)/route.odb FLOW_CLOCK_ARRIVAL=$(TOP_DIR)/clock_arrival.tsv \
	  FLOW_BALANCE_MASTERS="$(BALANCE_MASTERS)" \
	  $(call layout,flow/eco.tcl,$(TOP_DIR)/eco.log) && \
	$(call stamp,eco-top,$$start)
