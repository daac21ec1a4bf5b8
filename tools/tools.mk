# Tools behind the flow's steps (see tools/README.rst)

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# synthesize TOP,OUT: the environment variables SYNTH_* name files, boxes and macros
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# layout SCRIPT,LOG: an OpenROAD-command script run by the router
# The router only warns where a constraint matches nothing, so its log is searched for that.
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 && tools/check_layout_log $(2)

# picture SCRIPT,LOG: the router draws none, so OpenROAD reads the DEF and saves an image
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Gate-level run of the scan shift check; the check fills in {files} and {top}
export SCAN_SIMULATOR = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}

include tools/equivalence.mk

# One testbench case on the RTL in the four-state simulator
TEST ?= workload
SEED ?= 1
bench_run = poppy sim -f tb/bench.f --top wanaka_cabac_tb --seed $(SEED) +test=$(TEST) +period_ns=1.25
