# Tools behind the flow's steps (see tools/README.rst)

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# synthesize TOP,OUT: the environment variables SYNTH_* name files, boxes and macros
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1

# layout SCRIPT,LOG: an OpenROAD-command script run by the router
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# picture SCRIPT,LOG: the router draws none, so OpenROAD reads the DEF and saves an image
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Gate-level run of the scan shift check; the check fills in {files} and {top}
export SCAN_SIMULATOR = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}
