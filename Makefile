include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
include flow/grade.mk
include flow/compact.mk

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci_steps

# One testbench case on the RTL: make bench TEST=name [SEED=n]
.PHONY: bench
bench:
	$(bench_run)

# Every level from a clean checkout to GDS, then sign-off and the own checks. Each step's
# wall time and exit status go to $(RUN_RECORD); the run fails at the end if any step failed,
# so that every own check runs even after one of them fails.
RUN_RECORD = $(BUILD)/signoff_run.tsv
SIGNOFF_RECORD ?= --record
timed = start=$$(date +%s); $(2); status=$$?; \
	printf '%s\t%s\t%s\n' "$(1)" "$$(( $$(date +%s) - $$start ))" "$$status" >> $(RUN_RECORD); \
	exit $$status

# Each part's engine and top, each built and signed off in turn: the 800 MHz part, the 960 MHz
# grade and the compact derivative. The own checks read each part's final levels and name in
# their logs the files they read.
.PHONY: signoff
signoff:
	mkdir -p $(BUILD)
	printf 'commit\t%s\t%s threads\n' "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo +changes)" "$(THREADS)" > $(RUN_RECORD)
	$(call timed,flow-engine,$(MAKE) final-engine views-engine)
	$(call timed,signoff-engine,signoff run signoff/cabac_engine.toml -j $(THREADS) $(SIGNOFF_RECORD))
	$(call timed,flow-top,$(MAKE) sources final-top views-top)
	$(call timed,signoff-top,signoff run signoff/wanaka_cabac.toml -j $(THREADS) $(SIGNOFF_RECORD))
	$(call timed,flow-engine-960,$(MAKE) final-engine-960 views-engine-960)
	$(call timed,signoff-engine-960,signoff run signoff/cabac_engine_960.toml -j $(THREADS) $(SIGNOFF_RECORD))
	$(call timed,flow-top-960,$(MAKE) final-top-960 views-top-960)
	$(call timed,signoff-top-960,signoff run signoff/wanaka_cabac_960.toml -j $(THREADS) $(SIGNOFF_RECORD))
	$(call timed,flow-engine-compact,$(MAKE) final-engine-compact views-engine-compact)
	$(call timed,signoff-engine-compact,signoff run signoff/cabac_engine_compact.toml -j $(THREADS) $(SIGNOFF_RECORD))
	$(call timed,flow-top-compact,$(MAKE) final-top-compact views-top-compact)
	$(call timed,signoff-top-compact,signoff run signoff/wanaka_cabac_compact.toml -j $(THREADS) $(SIGNOFF_RECORD))
	-$(call timed,check-floorplan,$(MAKE) check-floorplan)
	-$(call timed,spare-check,$(MAKE) spare-check)
	-$(call timed,pin-order,$(MAKE) pin-order-check PIN_ORDER_RTL=$(PART_SRC)/rtl/wanaka_cabac.v)
	-$(call timed,scan-shift,$(MAKE) scan-check-final)
	-$(call timed,equivalence-engine,$(MAKE) equiv-engine)
	-$(call timed,slvt-share,$(MAKE) slvt-share-final)
	-$(call timed,isolation,$(MAKE) isolation-check-final)
	-$(call timed,reset,$(MAKE) reset-check-final)
	-$(call timed,reset-gates,$(MAKE) reset-gates)
	-$(call timed,flat-timing-engine,$(MAKE) flat-timing FLAT_LEVEL=cabac_engine)
	-$(call timed,flat-timing-top,$(MAKE) flat-timing)
	-$(call timed,clock-tree-report,$(MAKE) clock-tree-report FLAT_CORNERS=SS)
	-$(call timed,ir-maps-engine,$(MAKE) ir-maps LEVEL=cabac_engine)
	-$(call timed,ir-maps-top,$(MAKE) ir-maps LEVEL=wanaka_cabac)
	-$(call timed,check-floorplan-960,$(MAKE) check-floorplan-960)
	-$(call timed,spare-check-960,$(MAKE) spare-check-960)
	-$(call timed,pin-order-960,$(MAKE) pin-order-check PIN_ORDER_RTL=$(GRADE_960_SRC)/rtl/wanaka_cabac.v)
	-$(call timed,scan-shift-960,$(MAKE) scan-check-final-960)
	-$(call timed,equivalence-engine-960,$(MAKE) equiv-engine-960)
	-$(call timed,slvt-share-960,$(MAKE) slvt-share-final-960)
	-$(call timed,isolation-960,$(MAKE) isolation-check-final-960)
	-$(call timed,reset-960,$(MAKE) reset-check-final-960)
	-$(call timed,reset-gates-960,$(MAKE) reset-gates-960)
	-$(call timed,flat-timing-engine-960,$(MAKE) flat-timing-960 FLAT_LEVEL=cabac_engine)
	-$(call timed,flat-timing-top-960,$(MAKE) flat-timing-960)
	-$(call timed,clock-tree-report-960,$(MAKE) clock-tree-report-960 FLAT_CORNERS=SS)
	-$(call timed,ir-maps-engine-960,$(MAKE) ir-maps LEVEL=cabac_engine_960)
	-$(call timed,ir-maps-top-960,$(MAKE) ir-maps LEVEL=wanaka_cabac_960)
	-$(call timed,check-floorplan-compact,$(MAKE) check-floorplan-compact)
	-$(call timed,spare-check-compact,$(MAKE) spare-check-compact)
	-$(call timed,pin-order-compact,$(MAKE) pin-order-check PIN_ORDER_RTL=$(COMPACT_SRC)/rtl/wanaka_cabac.v)
	-$(call timed,scan-shift-compact,$(MAKE) scan-check-final-compact)
	-$(call timed,equivalence-engine-compact,$(MAKE) equiv-engine-compact)
	-$(call timed,slvt-share-compact,$(MAKE) slvt-share-final-compact)
	-$(call timed,isolation-compact,$(MAKE) isolation-check-final-compact)
	-$(call timed,reset-compact,$(MAKE) reset-check-final-compact)
	-$(call timed,reset-gates-compact,$(MAKE) reset-gates-compact)
	-$(call timed,flat-timing-engine-compact,$(MAKE) flat-timing-compact FLAT_LEVEL=cabac_engine)
	-$(call timed,flat-timing-top-compact,$(MAKE) flat-timing-compact)
	-$(call timed,clock-tree-report-compact,$(MAKE) clock-tree-report-compact FLAT_CORNERS=SS)
	-$(call timed,ir-maps-engine-compact,$(MAKE) ir-maps LEVEL=cabac_engine_compact)
	-$(call timed,ir-maps-top-compact,$(MAKE) ir-maps LEVEL=wanaka_cabac_compact)
	cat $(RUN_RECORD)
	! awk -F '\t' 'NR > 1 && $$3 != 0 { print "failed: " $$1; found = 1 } END { exit !found }' $(RUN_RECORD)
