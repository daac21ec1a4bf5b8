include tools/tools.mk
include flow/flow.mk
include flow/checks.mk

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci_steps

# One testbench case on the RTL: make bench TEST=name [SEED=n]
.PHONY: bench
bench:
	$(bench_run)

# Every level from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff
signoff:
	$(MAKE) final-engine views-engine
	signoff run signoff/cabac_engine.toml -j $(THREADS)
	$(MAKE) final-top
	signoff run signoff/wanaka_cabac.toml -j $(THREADS)
	$(MAKE) check-floorplan scan-check-engine scan-check-top equiv-engine
	$(MAKE) slvt-share SLVT_TOP_NETLIST=$(BUILD)/wanaka_cabac/final/wanaka_cabac.v \
	  SLVT_ENGINE_NETLIST=$(BUILD)/cabac_engine/final/cabac_engine.v
	$(MAKE) isolation-check reset-check CHECK_TOP_NETLIST=$(BUILD)/wanaka_cabac/final/wanaka_cabac.v \
	  CHECK_ENGINE_NETLIST=$(BUILD)/cabac_engine/final/cabac_engine.v
	$(MAKE) flat-timing FLAT_LEVEL=cabac_engine
	$(MAKE) flat-timing FLAT_LEVEL=wanaka_cabac
	$(MAKE) ir-maps LEVEL=cabac_engine
	$(MAKE) ir-maps LEVEL=wanaka_cabac
