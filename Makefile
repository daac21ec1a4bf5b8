include tools/tools.mk
include flow/flow.mk

# Integration checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci_steps

# One testbench case on the RTL: make bench TEST=name [SEED=n]
.PHONY: bench
bench:
	$(bench_run)
