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

# Gate-level runs of the reset and isolation checks; the checks fill in {files}, {top} and {seed}.
# The reset check starts every flop at X. The isolation check starts them at random values, as
# silicon does, so that any X it sees comes from the unpowered engines.
export NETLIST_SIMULATOR = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}
export NETLIST_SIMULATOR_RANDOM_START = poppy sim -nospecify --threads $(THREADS) -initreg random:{seed} -f {files} --top {top}

include tools/equivalence.mk

# One testbench case on the RTL in the four-state simulator
TEST ?= workload
SEED ?= 1
bench_run = poppy sim -f tb/bench.f --top wanaka_cabac_tb --seed $(SEED) +test=$(TEST) +period_ns=1.25

# stream TOP,DEF,GDS,LEFS: KLayout writes the DEF as GDS with the kit's cell layouts as
# instances, by the platform's merge script and its technology's layer map. The technology
# file names its LEFs relative to the DEF's folder, so a copy is written there. The SRAMs
# have no layout in the platform and stay empty cells.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(dir $(2))klayout.lyt --reference-dir $(dir $(2)) --lef-files $(CELL_LEFS) $(4) && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(3) -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(basename $(3))_stream.log 2>&1
